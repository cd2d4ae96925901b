.. ============================================================================
.. integration.rst   Griffin-XAE integration notes for the chip
.. ============================================================================

===============================
Griffin-XAE Integration Notes
===============================

1. Design
=========

Griffin-XAE is the exchange acknowledgment engine of the four-port 64GFC host
adapter, delivered as one flat hard block, ``griffin_xae``, in ASAP7 at
1.0 GHz. It is handed over as GDS, an abstract LEF, Liberty timing models at
the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners, the routed
netlist, DEF, SPEF and the SDC of its three modes (``func``, ``shift`` and
``capture``). Ports, formats, registers and reset behaviour are specified in
the Griffin-XAE Interface Specification.

The figures of sections 3.3, 4.2, 6 and 7.1 were measured on run r18,
the release run of release 1.2, which built the hand-off views. The pins,
straps and bumps of sections 2.2, 3.1 and 3.2 were read on run r08, whose
floorplan and pins runs r12, r15 and r18 keep; the sign-off's frozen check of
run r18 compared ports, pin shapes, pin order and outline with release
1.0's floorplan. Its grid differs from run r08's only over the ready queue,
which has M5 straps of its own at a 0.432 um pitch.
The outline is fixed. The kit's extraction rules have one corner, so one
SPEF serves both timing corners.

1.1 Views
---------

``make views`` writes the views below into ``build/views`` from the final
database, after the timing ECO. ``make signoff`` builds them from a clean
checkout, and ``make open-views`` reads the abstract and both timing models
in OpenROAD and the GDS in KLayout.

=================================== =========================================================
File                                 Contents
=================================== =========================================================
``griffin_xae.gds``                  layout, fill included
``griffin_xae.lef``                  abstract, pins on M4 and M5, M1 to M9 obstructed
``griffin_xae_slow.lib``             timing model at SS, func mode
``griffin_xae_fast.lib``             timing model at FF, func mode
``griffin_xae_func.sdc``,            constraints of each mode, with the port budgets resolved
``griffin_xae_shift.sdc``,           against the layout's clock arrivals
``griffin_xae_capture.sdc``
``griffin_xae_func_slow.arrivals``,  each functional clock's reference register and its early
``griffin_xae_func_fast.arrivals``   and late clock arrival at SS and FF (section 6)
``griffin_xae.v``                    routed netlist
``griffin_xae.def``                  routed DEF
``griffin_xae.spef``                 parasitics of the kit's single extraction corner
=================================== =========================================================

Each timing model is written in a session that loads its own corner only,
so the fast model carries no slow arcs. The models are written from
constraints without the port driving cell, since that cell would enter
every arc. Three limits of the models must be kept in mind at the chip.

- The models hold no on-chip variation derate. The chip applies its own.
- A clock-to-output arc is the latest path to the port. No earliest arc is
  kept, so hold at the chip's receiving registers must be judged with the
  block's netlist and SPEF, or with the margins of section 6.
- Input arcs are characterized at an ideal input slew.

1.2 Release 1.1
---------------

Release 1.1 changes the block's logic for one defect of release 1.0: an
entry of the ready queue that was queued before an OPEN replaced its
exchange's context gave a frame that mixed the old entry's port and remote
port with the new context's fields, or a response for an exchange that had
only just been opened. The changes seen at the chip are listed below, as
the Griffin-XAE Interface Specification gives them.

================================= ==================================================================
Item                               Change in release 1.1
================================= ==================================================================
Frames of a replaced context       sent whole from the old context or not at all (section 3.3)
STALE_DROPPED, offset 0x03C        new RC counter of entries that gave no frame (section 4.1);
                                   release 1.0 read 0 there
Completion record [21:19]          ``tag`` of the frame's entry, 0 for a rejected command; reserved
                                   and 0 in release 1.0 (section 2.4)
Context [127:125], entry [22:20]   incarnation ``tag``, inside the block only
================================= ==================================================================

The command processor can tell a completion record of an exchange's old
incarnation from one of the new by the tag, which advances by one, modulo
8, with every OPEN of the exchange that is not rejected. Ports, pin shapes,
pin order and outline are those of release 1.0, which the sign-off's frozen
check compares with release 1.0's floorplan. Three completion record bits
now toggle, so ``cmd_cpl_data[21:19]`` have timing arcs in the models.

Release 1.1 is signed off by run r15 (``runs/r15_release.rst``), whose
views replace release 1.0's. Ports and pins are unchanged, but the clock
trees were rebuilt: the insertion delays and the reference registers of
section 4.2 differ from release 1.0's, so the chip balances its clocks to
the block with release 1.1's ``.arrivals`` files, and the port margins of
section 6 are those of run r15. The scan chains hold 102 more flops
(section 7.1).

1.3 Release 1.2
---------------

Release 1.2 prepares the block for fixes in metal alone. It adds spare
cells in clusters over the standard-cell area and a read-only REVISION
register whose metal revision bits come from tie cells in the base layers,
so that software can tell one metal revision of the block from another.
Function, ports, pin shapes, pin order and outline are otherwise those of
release 1.1. The changes seen at the chip are listed below.

================================= ==================================================================
Item                               Change in release 1.2
================================= ==================================================================
REVISION, offset 0x00C             new RO register (Interface Specification 4.1 and 4.2): RELEASE
                                   [15:8] = 0x12, METAL [7:0] = 0; release 1.1 read 0 there
Spare cells                        994 cells in 71 units (section 8.1), tied and unused
Metal-only fixes                   a change request and a scripted stage (section 8.2)
================================= ==================================================================

Release 1.2 is signed off by run r18 (``runs/r18_release.rst``), whose
views replace release 1.1's. The clock trees were rebuilt with the spares
in place, so the insertion delays, reference registers and port margins of
sections 4.2 and 6 are those of run r18.

1.4 Release 1.3, in progress
----------------------------

Release 1.3 adds a built-in self-test of the ten SRAMs (Griffin-XAE
Specification, section 16). It is not signed off yet, and release 1.2's
views remain the ones to integrate. Ports, pin shapes, pin order and
outline stay those of release 1.0. The changes that the chip will see are
listed below.

================================= ==================================================================
Item                               Change in release 1.3
================================= ==================================================================
MBIST registers, 0x040 to 0x05C    new (Interface Specification 4.1 and 4.4); release 1.2 read 0
                                   there and ignored writes
REVISION, offset 0x00C             RELEASE [15:8] = 0x13, METAL [7:0] = 0
Behaviour during a test            ``desc_ready`` and ``cmd_ready`` 0 from the start until DONE,
                                   descriptors taken meanwhile dropped and counted, every context
                                   cleared afterwards, the template store left with the test's
                                   pattern
POST_STATUS of an FC-NVMe          new fields ``status_upper`` [54:48], ``command_id`` [79:64] and
exchange                           ``sq_head`` [95:80] (Interface Specification 2.3), sent in the
                                   ERSP's completion entry; the command processor fills them
ERSP payload                       bytes 16 to 31 are the NVMe completion queue entry (SQHD, CID,
                                   status field); the response sequence number and SQID are 0
FCP_RSP with ``error`` set         eight beats: FCP_RSP_LEN_VALID, FCP_RSP_LEN 8 and FCP_RSP_INFO
                                   with RSP_CODE 01h or 03h (Interface Specification 3.3)
Response kind                      FCP_RSP or ERSP, and the completion record's kind, follow the
                                   ``nvme`` of the context that the frame is built from
Transmit bus at a core reset       an offered beat stays until it is taken, then the abort beat
AHB transfer at a core reset       OKAY when its access was made, ERROR with no effect otherwise
================================= ==================================================================

The chip's test program runs the test in functional mode, with core_clk at
1.0 GHz and link_clk and hclk running. After the three resets and the
reset walk (STATUS bit 0 reads 1), it writes 0x800003FF to MBIST_CONTROL,
waits 50 us or polls MBIST_STATUS until DONE reads 1, and passes the block
when FAIL and MEMORY_FAIL read 0. On a fail it logs MBIST_FAIL and
MBIST_FAIL_BITS0 to 3. The test takes 47,622 core cycles from the start
on an idle block. Every template must be rewritten before functional use
(Specification 16.5). The test logic is in the scan chains like every other
flop, and its registers that take the SRAMs' outputs must be treated as
unknown in capture.

1.5 Register map
----------------

The registers are reached over the AHB-Lite port on hclk and lie in the
core domain. Their fields, reset values and access rules are given in the
Griffin-XAE Interface Specification, section 4. Release 1.2's map is below,
with the registers that release 1.3 adds.

======== ================== ====== ==============================================
Offset    Name               Type   Since
======== ================== ====== ==============================================
0x000     ID                 RO     release 1.0
0x004     STATUS             RO     release 1.0
0x008     MAX_BURST          RW     release 1.0
0x00C     REVISION           RO     release 1.2, RELEASE 0x12 and METAL 0
0x020     DESC_MERGED        RC     release 1.0
0x024     DESC_DROPPED       RC     release 1.0
0x028     DESC_ERRORS        RC     release 1.0
0x02C     XFER_SENT          RC     release 1.0
0x030     RSP_SENT           RC     release 1.0
0x034     FRAMES_CUT         RC     release 1.0
0x038     CMD_REJECTED       RC     release 1.0
0x03C     STALE_DROPPED      RC     release 1.1
0x040     MBIST_CONTROL      RW     release 1.3
0x044     MBIST_STATUS       RO     release 1.3
0x048     MBIST_FAIL         RO     release 1.3
0x04C     MBIST_CYCLES       RO     release 1.3
0x050     MBIST_FAIL_BITS0   RO     release 1.3, and BITS1 to 3 at 0x054 to 0x05C
0x800     header templates   RW     release 1.0, to 0xFFF
======== ================== ====== ==============================================

2. Outline and pins
===================

2.1 Outline and keep-outs
-------------------------

The die is 255.906 x 161.46 um (41,318.6 um2) with its origin at the
south-west corner. The core is inset 2.16 um on every side (251.586 x
157.14 um), and that ring holds only the signal pins. The abstract declares
no symmetry, so the block is placed in its own orientation. The payload bus
runs west to east, so the block stands with its west edge towards the
receive DMA.

Signals route on M1 to M7 and the power grid takes M8 and M9, so the
abstract obstructs M1 to M9 over the whole outline. The chip routes no
signal and no grid across the block. It connects at the edge pins and at the
M9 supply straps under the bumps (section 3).

2.2 Signal pins
---------------

The signal pins of run r08 are listed below by interface. Positions are pin
centres along the edge, x for the north and south edges and y for the west
and east edges, in um from the die origin. West and east pins are on M4 and
north and south pins on M5. Every pin is 0.024 um wide, reaches 0.084 um into
the die, and lies on a 0.096 um pitch within its group.

============================================ ======= ======= ======= ===================
Ports                                         Pins    Edge    Layer   Position (um)
============================================ ======= ======= ======= ===================
``pld_in_valid``, ``pld_in_data``             577     west    M4      y 92.41 to 147.71
``pld_out_valid``, ``pld_out_data``           577     east    M4      y 92.32 to 147.61
``scan_en``, ``scan_in``, ``test_mode``,      20      west    M4      y 76.86 to 78.68
``test_occ_core_en``, ``test_occ_link_en``
``scan_out``                                  16      east    M4      y 76.09 to 77.53
``desc_*``                                    98      north   M5      x 52.76 to 62.08
``core_clk``, ``core_rst_n``, ``link_clk``,   5       north   M5      x 127.36 to 127.74
``link_rst_n``, ``scan_clk``
``tx_*``                                      71      north   M5      x 197.72 to 204.44
``cmd_*``, ``cmd_cpl_*``                      164     south   M5      x 25.40 to 41.05
``ahb_*``, ``hclk``, ``hresetn``              88      south   M5      x 211.84 to 220.19
============================================ ======= ======= ======= ===================

Payload bit *i* lies at y = 92.412 + 0.096 *i* um on the west edge and one
pitch lower on the east edge, with the valid bit above bit 575. The three
clocks and two resets of the north edge are neighbours on the 0.096 um pitch
in the order of the table, and the chip should shield or space them where it
routes them in parallel.

3. Power
========

3.1 Grid and supply pins
------------------------

The block has one supply, VDD and VSS, and no power switch. Its grid is
listed below by layer.

======= =============================== =========== ===============================
Layer    Use                             Width (um)  Pitch per net (um)
======= =============================== =========== ===============================
M1, M2   rails along the cell rows       0.018       0.54
M5       straps, north-south             0.12        5.4, and 2.7 over the SRAMs
M7       straps, north-south             0.544       21.6
M8       mesh, east-west                 1.6         8 over the SRAM field, 25 above
M9       bump straps, north-south        1.6         50, and two more under each
                                                     pad that crosses the SRAM field
======= =============================== =========== ===============================

The supply pins are the M9 straps, 11 for each net, each running the height
of the core from y = 2.15 to 159.31 um. Their centres are given below.

======= ==========================================================================
Net      Strap centres, x (um)
======= ==========================================================================
VDD      15.45, 60.45, 65.45, 70.45, 110.45, 115.45, 120.45, 160.45, 165.45,
         170.45, 215.45
VSS      40.45, 85.45, 90.45, 95.45, 135.45, 140.45, 145.45, 185.45, 190.45,
         195.45, 240.45
======= ==========================================================================

3.2 Bumps
---------

The grid was designed and analysed for 16 um bump pads at a 50 um pitch on
each net, with the VDD and VSS columns 25 um apart and centred on the
outline. The chip's bump map must put a pad of the right net over each
position below. A pad covers its column's strap and, over the SRAM field,
the two straps 5 um to either side.

======= ======================================= ======================== =======
Net      Pad centres, x (um)                     Pad centres, y (um)      Pads
======= ======================================= ======================== =======
VDD      15.45, 65.45, 115.45, 165.45, 215.45    30.73, 80.73, 130.73     15
VSS      40.45, 90.45, 140.45, 190.45, 240.45    30.73, 80.73, 130.73     15
======= ======================================= ======================== =======

3.3 Static IR drop
------------------

The drop limit is 3% of 0.63 V (18.9 mV) on each net at SS, counted from the
M9 straps under the pads to every cell. The analysis feeds each strap under
a pad at four points 4 um apart, 132 points on each net, and treats them as
ideal supplies. The block is flat and uses the whole 3% itself, with no
share held back for a level above it. Any drop in the package, the bumps or a
chip grid above M9 must therefore be budgeted from what the chip's own limit
leaves beyond the block's 3%.

The sign-off figures of run r18 are given below. Power is from the
sustained workload at SS. The SRAM share rests on the typical-only SRAM
models, with the specified estimates added, and is an estimate.

========================= ================ ================================================
Figure                     Run r18          Where
========================= ================ ================================================
Power                      86.3 mW          64.2 mW of it in the SRAMs
VDD drop                   17.1 mV, 2.71%   template store, (245.4, 23.0) um
VSS drop                   17.6 mV, 2.80%   ready queue, (115.6, 90.0) um
========================= ================ ================================================

4. Clocks
=========

4.1 Sources and controllers
---------------------------

The block takes the four clocks below, which are asynchronous to each other.
core_clk and link_clk each pass an on-chip clock controller (OCC) at the
centre of the outline, which ends in one select cell between the PLL clock,
scan_clk and a capture gate. hclk passes a select on ``test_mode`` alone.

============ ============ =============== ================ ===============================
Clock         Period       Source          Controller       Drives
============ ============ =============== ================ ===============================
core_clk      1.000 ns     chip PLL        ``u_occ_core``   core domain, SRAMs, payload
link_clk      1.1111 ns    link-side PLL   ``u_occ_link``   descriptor and transmit ports
hclk          2.500 ns     fabric          ``u_hclk_mux``   AHB slave
scan_clk      10.00 ns     tester          all three        every flop in shift, the AHB
                                                            slave in capture
============ ============ =============== ================ ===============================

The block's constraints keep 3% of each period for setup uncertainty (30 ps
at core_clk) and 8 ps for hold. Jitter at the block's clock pins must fit in
them. core_clk and link_clk must keep running in shift and capture, because
the controllers count their edges (section 7.3). hclk may stop in the test
modes.

4.2 Insertion delay
-------------------

The insertion delay of each clock, counted from the block's clock pin to
every register and SRAM clock pin with the controller included, is listed
below as the project's clock report measured it on run r18, on extracted
parasitics with the 5% OCV derate of the constraints. Skew is the spread of
those arrivals within one clock. The controllers' own control flops are not
sinks. In shift the rising edge is measured through the clock gates, which
are then open.

=========== ========= ======== ======= ============= ===========
Clock        Mode      Corner   Sinks   Latest (ps)   Skew (ps)
=========== ========= ======== ======= ============= ===========
core_clk     func      SS       7722    301.2         58.6
core_clk     func      FF       7722    205.0         41.1
core_clk     capture   SS       7722    313.3         58.6
core_clk     capture   FF       7722    210.3         41.1
link_clk     func      SS       752     227.6         27.7
link_clk     func      FF       752     159.0         29.8
link_clk     capture   SS       752     269.2         27.7
link_clk     capture   FF       752     183.5         29.8
hclk         func      SS       91      153.7         13.3
hclk         func      FF       91      97.3          10.9
scan_clk     shift     SS       8565    312.5         58.6
scan_clk     shift     FF       8565    209.4         41.4
scan_clk     capture   SS       91      270.3         13.3
scan_clk     capture   FF       91      189.4         10.9
=========== ========= ======== ======= ============= ===========

The earliest core_clk sink is the clock pin of SRAM bank 0 at both
corners, and the latest is ``u_exchange.u_inflight.entry[6].context_q[91]``
at SS and ``u_exchange.u_bank_xbar.bank[4].u_bank.wdata[42]`` at FF. The
link tree runs from ``u_ingress.entries[6][59]`` at SS and
``u_ingress.entries[7][19]`` at FF to ``u_rst_link.stage[0]``, and the hclk
tree from ``u_ahb.hold_addr[10]`` at SS and ``u_ahb.hold_addr[3]`` at FF to
``u_rst_core_h.stage[2]``. In shift the three trees run on scan_clk from
SRAM bank 0, and end at core_clk's latest sink at SS and at
``u_rst_link.stage[0]`` at FF.

The port budgets of section 6 are counted from the clock at one reference
register of each clock, the one nearest the mean register arrival. The
views name it and give its early and late arrival (the
``.arrivals`` files), which are listed below for func. To balance to the
block, the chip gives the registers that exchange data with it a clock that
arrives that much later than the clock at the block's pin.

========== ======== =================================================== ============ ===========
Clock      Corner   Reference register                                  Early (ps)   Late (ps)
========== ======== =================================================== ============ ===========
core_clk   SS       ``pld_out_data[241]``                               229.6        271.9
core_clk   FF       ``u_tx.u_write_sync.d[1]``                          159.4        184.4
link_clk   SS       ``u_ingress.entries[0][25]``                        167.1        195.7
link_clk   FF       ``u_ingress.entries[2][71]``                        113.9        131.9
hclk       SS       ``u_ahb.hold_wdata[27]``                            102.9        120.6
hclk       FF       ``u_ahb.hold_wdata[30]``                            68.3         79.4
========== ======== =================================================== ============ ===========

5. Resets
=========

Each reset is active low and may be asserted and released at any time. It is
synchronized on both edges by three flops in every domain that it reaches,
and the logic behind the synchronizers is reset synchronously, so the clocks
of those domains must run while a reset is asserted. The table gives each
reset's domains, its minimum length and the effect of that reset alone, as
the Griffin-XAE Interface Specification, section 6, specifies them.

============== ========================= ========= ==============================================
Reset           Domains                   Minimum   Effect when asserted alone
============== ========================= ========= ==============================================
``core_rst_n``  core_clk, link_clk, hclk  20 ns     Both crossing FIFOs are emptied, a frame in
                                                    flight ends with an abort beat, queued frames
                                                    and completions are lost, and every context is
                                                    cleared by a walk of 256 core_clk cycles.
                                                    ``desc_ready`` and ``cmd_ready`` stay 0 and AHB
                                                    transfers end with ERROR until the walk ends.
                                                    The payload stages keep passing data.
``link_rst_n``  link_clk                  10 ns     ``desc_ready`` and ``tx_valid`` are 0. Nothing
                                                    accepted or queued is lost. A frame already
                                                    started on the transmit bus is cut, counted in
                                                    FRAMES_CUT and reported with ``cut`` = 1.
``hresetn``     hclk, core_clk            20 ns     The AHB slave returns to idle with
                                                    ``ahb_hreadyout`` at 1, and a transfer in
                                                    progress is lost. Registers keep their values.
============== ========================= ========= ==============================================

In the test modes the reset ports bypass their synchronizers and the tester
holds them high (section 7).

6. Port budgets
===============

Each interface may take the part of the period below outside the block. An
input budget is the time from the launching clock edge to the block's pin,
and an output budget the time from the block's pin to the capturing register,
setup included. Both are counted from the clock edge at the block's
reference register (section 4.2). The minimum external delay is 0 on every
port, and the block meets hold against it on its own side.

============== ==================================== ======= =============== ======== =========
Interface       Ports                                Edge    Clock           Input    Output
============== ==================================== ======= =============== ======== =========
Payload in      ``pld_in_*``                         west    core_clk        550 ps
Payload out     ``pld_out_*``                        east    core_clk                 550 ps
Descriptor      ``desc_*``                           north   link_clk        450 ps   450 ps
Transmit        ``tx_*``                             north   link_clk        500 ps   500 ps
Command         ``cmd_*``, ``cmd_cpl_*``             south   core_clk        400 ps   400 ps
AHB-Lite        ``ahb_*``                            south   hclk            1.0 ns   1.0 ns
Scan and test   ``scan_*``, ``test_*``, and in       west,   scan_clk        4.0 ns   4.0 ns
                shift every port                     east
============== ==================================== ======= =============== ======== =========

In capture the AHB ports are timed against scan_clk with the same 1.0 ns,
because the AHB slave runs on scan_clk there. Scan and test ports are static
outside shift. Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R``
and every output as loaded with 10 fF.

The timing models were compared with these budgets on run r18 (``make
check-ports``). For every port the model's setup or clock-to-output arc at
SS, and its hold arc at FF, fit the budget with the margins below, counted
from the reference register's late arrival where it launches an input and
its early arrival where it captures an output. The output hold margins rest
on the latest clock-to-output arc and are therefore upper bounds (section
1.1).

============= =========== ======= ================ =============== ===============================
Interface     Direction   Ports   Setup, SS (ps)   Hold, FF (ps)   Worst setup port
============= =========== ======= ================ =============== ===============================
Payload in    input       577     204.4            25.0            ``pld_in_valid``
Payload out   output      577     19.8             100.9           ``pld_out_data[16]``
Descriptor    input       79      162.5            18.0            ``desc_valid``
Descriptor    output      1       195.8            223.3           ``desc_ready``
Transmit      input       1       119.5            50.0            ``tx_ready``
Transmit      output      70      225.8            89.2            ``tx_valid``
Command       input       83      64.7             25.1            ``cmd_valid``
Command       output      24      60.7             164.9           ``cmd_ready``
AHB-Lite      input       49      1063.6           51.5            ``ahb_hsel``
AHB-Lite      output      34      1036.9           64.4            ``ahb_hreadyout``
AHB-Lite      through     6       16.9             149.1           ``ahb_hsel`` to ``ahb_hreadyout``
============= =========== ======= ================ =============== ===============================

7. Scan and test
================

7.1 Scan chains
---------------

The block has 16 scan chains, chain *n* running from ``scan_in[n]`` to
``scan_out[n]``. The chains of run r18 are listed below with their lengths
and polarity, as the shift simulation of the routed netlist found them. Each
chain stays in one clock domain, so no chain of run r18 needs a lockup latch.
A chain that changed domain would pass a ``DLLx1`` lockup latch.

======== ========== ======== =============== ======== ========== ======== ===============
Chain     Domain     Flops    Polarity        Chain     Domain     Flops    Polarity
======== ========== ======== =============== ======== ========== ======== ===============
0         core_clk   592      not inverting   8         core_clk   593      inverting
1         hclk       85       inverting       9         core_clk   592      not inverting
2         core_clk   593      inverting       10        core_clk   593      inverting
3         core_clk   593      inverting       11        core_clk   593      inverting
4         core_clk   593      inverting       12        core_clk   593      inverting
5         core_clk   592      not inverting   13        link_clk   373      inverting
6         core_clk   593      inverting       14        core_clk   593      inverting
7         core_clk   593      inverting       15        link_clk   373      inverting
======== ========== ======== =============== ======== ========== ======== ===============

The chains hold 8,537 flops. Besides the SRAMs, the OCC control flops and
latches and the reset synchronizers are the only storage outside them. The
SRAMs have no built-in test.

7.2 Shift
---------

Shift runs at 100 MHz on scan_clk with ``test_mode`` and ``scan_en`` at 1, and
every flop of the block is clocked by scan_clk. One load takes as many
cycles as the longest chain (593 in run r18). ``scan_in`` is read only while
``scan_en`` is 1, and ``scan_out`` is 0 while ``scan_en`` is 0. Inputs must
arrive and outputs are valid within the 4.0 ns budgets of section 6.

7.3 Capture procedure
---------------------

A pattern is applied in the steps below. The rules on the OCC enables and on
the length of the capture window are those of the Griffin-XAE Interface
Specification, section 5, and times are counted from the fall of
``scan_en``.

====== ================================================================ =======================
Step    Action                                                          Time
====== ================================================================ =======================
1       Shift the pattern in with ``test_mode`` = 1, ``scan_en`` = 1
        and the three resets high. core_clk and link_clk run at
        their functional periods.
2       Set ``test_occ_core_en`` and ``test_occ_link_en`` to the        at least one scan_clk
        domains to be captured.                                         cycle before step 3
3       Lower ``scan_en`` while scan_clk is low.                        0
4       The core controller gives two core_clk pulses.                  ends by 7.5 ns
5       Once the core controller's done flag has crossed into           ends by 14.2 ns
        link_clk, the link controller gives two link_clk pulses.
6       The AHB slave's flops capture at every rising edge of           two edges in the
        scan_clk while ``scan_en`` is 0.                                shortest window
7       Raise ``scan_en`` while scan_clk is low, after at least two     15 ns or later
        rising edges of scan_clk. The enables may then change.
8       Shift the result out while the next pattern shifts in.
====== ================================================================ =======================

The core window always comes first. With only one controller enabled, that
controller starts at once, and the link controller's pulses then end by
8.3 ns. These times include one extra cycle for each synchronizer to
resolve. The shortest window that step 7 allows keeps the controllers in
capture for 15 ns, which the netlist check of the clock controllers applies
(``make check-occ``).

Paths between the AHB slave and the core domain remain synchronizer
crossings in capture, since scan_clk is asynchronous to core_clk, and the
pattern generator must treat what they capture as unknown. Paths from core
to link registers are safe, because the link window opens only after the
core window has closed.

7.4 Return to functional mode
-----------------------------

After the last pattern, the three resets are asserted while ``test_mode`` is
still 1 and held for at least four scan_clk cycles, which fills the reset
synchronizers. ``test_mode``, ``scan_en`` and both enables are then set to 0,
and the resets are released no sooner than their minimum lengths (section 5)
later, with the functional clocks running.

8. Metal-only fixes
===================

8.1 Spare cells
---------------

The spare cells stand in clusters, each holding one unit of the mix below,
so a small fix of the logic can be made by changing metal and vias alone.
Every input of a unit is tied to the unit's own tie-low cell and every
output is open. The cells are named ``spare_sNN_uK_KIND_C`` (cluster NN, unit
K, kind and copy), and the tie cell and its net ``spare_sNN_uK_tielo`` and
``spare_sNN_uK_tie``.

========= ========================== ============ ==========================================
Kind       Cell                        Per unit     Block
========= ========================== ============ ==========================================
nand2      ``NAND2x1_ASAP7_75t_L``     2            142
nor2       ``NOR2x1_ASAP7_75t_L``      2            142
inv        ``INVx1_ASAP7_75t_L``       2            142
buf        ``BUFx2_ASAP7_75t_L``       1            71
aoi21      ``AOI21x1_ASAP7_75t_L``     1            71
oai21      ``OAI21x1_ASAP7_75t_L``     1            71
ao22       ``AO22x1_ASAP7_75t_L``      1            71 (two-input multiplexer with an inverter)
xor2       ``XOR2x2_ASAP7_75t_L``      1            71
flop       ``SDFHx1_ASAP7_75t_L``      1            71
tiehi      ``TIEHIx1_ASAP7_75t_R``     1            71
tielo      ``TIELOx1_ASAP7_75t_R``     1            71, one holding each unit's inputs
========= ========================== ============ ==========================================

Run r18 placed 994 spare cells in 71 units on 54 sites, 1.99% of the
49,996 logic cells (taps and fill aside), and every register lies within
22.0 um (Manhattan) of a whole unit, the farthest being
``u_tx.frame_tail[0]``. The sites lie on a staggered lattice 20 um apart
over the standard-cell area, with sites in the bank channels and along
the edges where registers stand, and the seventeen units beyond one a site
stand over the merge pipeline, the scheduler and the frame builder. The
names and places of all spares are in the DEF and netlist views.
``make check-spares`` lists them by type.

A spare flop's CLK, D, SE and SI are tied, so it is no clock sink and is in
no scan chain. A fix that uses it moves CLK to a leaf net of the wanted
clock. SE and SI stay tied, so a used spare flop is not scanned, and the
pattern set does not cover its logic.

8.2 Asking for a fix
--------------------

The chip asks for a metal-only fix with a change request: the RTL change
(and the testbench change that shows it), and the list of netlist edits
that make the same change from spare cells, revision bits and existing
nets, each a connect or a disconnect of a named pin. The block team writes
the edits from the resynthesised netlist and runs ``make metal-eco
ECO_REQUEST=folder`` on release 1.2's routed database. The stage reroutes
only the nets whose pins changed, writes new views, and signs off with
``signoff/griffin_xae_eco.toml``, whose frozen check keeps the base layers
(every cell and fill cell in its place), ports, pins, pin order and outline
of release 1.2. A fix is delivered only with SIGNOFF PASS of that
configuration. The new views replace release 1.2's, and REVISION's METAL
field is raised in the same change so that software can tell the revisions
apart.

8.3 Qualification
-----------------

The stage was qualified on release 1.2's build with the two changes below.
They are qualification changes, not fixes, and neither is released.

============================ =========================== ===========================
Figure                        METAL from 0 to 1           Sticky cut flag on METAL[7]
============================ =========================== ===========================
Spare cells used              none (bit 0's tie cells)    1 flop, 1 AOI21, 1 INV
Sign-off                      SIGNOFF PASS, 29 passed     SIGNOFF PASS, 29 passed
Cells added, moved            0, 0                        0, 0
Nets rerouted                 1                           7
Setup at SS, hold at FF       +9.9 ps, +2.8 ps            +9.0 ps, +2.8 ps
============================ =========================== ===========================

Both ran on run r18's build, and the same edits with one cell moved or
added failed the frozen check's base layers (``runs/r18_eco.rst``).

9. Estimates
============

The SRAMs are the platform's fakeram macros, whose Liberty views are typical
only. The slow and fast analyses read them derated by 10% instead of the 5%
used for cells. The figures below rest on them and are estimates.

================================================ ================================================
Figure                                            Reason
================================================ ================================================
Setup and hold of paths that start or end at      SRAM access, setup and hold arcs are typical
an SRAM, at SS and FF                             values derated by 10%
Clock insertion and skew at the ten SRAM clock    typical pin loads of the macros
pins (section 4.2)
Power and static IR drop (section 3.3)            the SRAM power is taken from the fakeram views
                                                  and the specified estimates of 4.0 mW per
                                                  256x128, 2.5 mW for the 256x64 and 1.0 mW for
                                                  the 64x28
================================================ ================================================

10. Open items
==============

At run r18 every sign-off check and every own check of the block passes,
and the items below remain for the chip.

- The SRAMs have no test of their own in release 1.2. Release 1.3 adds the
  memory test but is not signed off yet (section 1.4). Even then, the
  functional legs of the SRAM input selects and the read data's way from
  each macro to its functional loads are covered neither by the memory
  test nor by scan (design review MR-1).
- The figures of section 9 rest on typical-only SRAM models.
- The timing models keep no earliest clock-to-output arc and no derate
  (section 1.1). Hold at the chip's registers that receive the block's
  outputs is best checked with the routed netlist and SPEF.
- An exchange opened eight more times while one of its entries waits
  meets that entry's tag again, and the entry then gives a whole frame of
  the latest context (Interface Specification 3.3). A transfer-ready entry
  gives that context's transfer-ready. A response entry gives that
  context's response, in its kind, if its status has been posted and its
  response queued, and is dropped otherwise.
- The ERSP sends the response sequence number and the submission queue
  identifier as 0, because the 128-bit context has no room for them. A
  host that checks either sees a wrong value.
- The ERSP of an FC-NVMe read reports as its transferred length the OPEN's
  ``length``, which the command processor sets to the read data bytes that
  it sends to the host for the command (Interface Specification 2.3). The
  block sees no read data and cannot check that number.
- A stale entry costs the frame builder four core cycles. The
  transfer-ready rate with stale entries in the stream was not measured.
- A used spare flop is in no scan chain, so the pattern generator must
  treat its output as unknown in capture (section 8.1).
- A fix that needs two or three spare flops finds its second unit up to
  47.5 um from some bank registers; the 25 um reach holds for one whole
  unit only.
