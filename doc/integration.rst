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

The figures of sections 3.3 and 4.2 were measured on run r09e, the
hand-off layout. The pins, straps, bumps and chains of sections 2.2, 3.1,
3.2 and 7.1 were read on run r08, whose floorplan, pins and chains run r09e
keeps. Its grid differs only over the ready queue, which has M5 straps of
its own at a 0.432 um pitch. The outline is fixed. The kit's extraction
rules have one corner, so one SPEF serves both timing corners.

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

The sign-off figures of run r09e are given below. Power is from the
sustained workload at SS. The SRAM share rests on the typical-only SRAM
models, with the specified estimates added, and is an estimate.

========================= ================ ================================================
Figure                     Run r09e         Where
========================= ================ ================================================
Power                      85.9 mW          64.1 mW of it in the SRAMs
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
below as measured on run r09e. Latest and skew come from the project's own
clock report, and the mean from the sign-off's clock arrival figures. The
controllers' own control flops are not sinks. In shift the skew of 110.1 ps
at SS and 88.0 ps at FF is over the 80 ps target (section 9).

=========== ========= ======== ======= ============= =========== ===========
Clock        Mode      Corner   Sinks   Latest (ps)   Skew (ps)   Mean (ps)
=========== ========= ======== ======= ============= =========== ===========
core_clk     func      SS       7620    338.3         75.2        280.3
core_clk     func      FF       7620    244.3         63.2        193.9
core_clk     capture   SS       7620    348.2         75.2        288.8
core_clk     capture   FF       7620    247.9         63.2        196.6
link_clk     func      SS       752     259.7         65.8        193.7
link_clk     func      FF       752     176.4         51.2        128.7
link_clk     capture   SS       752     321.1         65.8        250.1
link_clk     capture   FF       752     214.0         51.2        162.8
hclk         func      SS       91      144.5         10.6        128.1
hclk         func      FF       91      90.7          8.6         79.7
scan_clk     shift     SS       8463    374.0         110.1       282.2
scan_clk     shift     FF       8463    264.3         88.0        189.9
scan_clk     capture   SS       91      283.0         10.6        254.2
scan_clk     capture   FF       91      199.3         8.6         179.0
=========== ========= ======== ======= ============= =========== ===========

The port budgets of section 6 are counted from the clock at the block's
register nearest the mean arrival. To balance to the block, the chip gives
the registers that exchange data with it a clock that arrives the mean
insertion later than the clock at the block's pin, for each clock and mode.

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
setup included. Both are counted from the clock edge at the block's mean
register arrival (section 4.2). The minimum external delay is 0 on every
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

7. Scan and test
================

7.1 Scan chains
---------------

The block has 16 scan chains, chain *n* running from ``scan_in[n]`` to
``scan_out[n]``. The chains of run r08 are listed below with their lengths
and polarity, as the shift simulation of the routed netlist found them. Each
chain stays in one clock domain, so no chain of run r08 needs a lockup latch.
A chain that changed domain would pass a ``DLLx1`` lockup latch.

======== ========== ======== =============== ======== ========== ======== ===============
Chain     Domain     Flops    Polarity        Chain     Domain     Flops    Polarity
======== ========== ======== =============== ======== ========== ======== ===============
0         core_clk   584      not inverting   8         core_clk   585      inverting
1         hclk       85       inverting       9         core_clk   585      inverting
2         core_clk   585      inverting       10        core_clk   585      inverting
3         core_clk   585      inverting       11        core_clk   585      inverting
4         core_clk   585      inverting       12        core_clk   585      inverting
5         core_clk   585      inverting       13        link_clk   373      inverting
6         core_clk   585      inverting       14        core_clk   585      inverting
7         core_clk   585      inverting       15        link_clk   373      inverting
======== ========== ======== =============== ======== ========== ======== ===============

The chains hold 8,435 flops. Besides the SRAMs, the OCC control flops and
latches and the reset synchronizers are the only storage outside them. The
SRAMs have no built-in test.

7.2 Shift
---------

Shift runs at 100 MHz on scan_clk with ``test_mode`` and ``scan_en`` at 1, and
every flop of the block is clocked by scan_clk. One load takes as many
cycles as the longest chain (585 in run r08). ``scan_in`` is read only while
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

8. Estimates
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

9. Open items
=============

The items below are open at run r09e.

- scan_clk reaches its registers in shift with 110.1 ps of skew at SS and
  88.0 ps at FF, against 80 ps. Shift runs at 100 MHz, and sign-off finds
  hold met in shift with 5.0 ps to spare at FF, but the skew target is
  missed.
- The block has not yet been rebuilt and signed off by ``make signoff`` from
  a clean checkout.
- The SRAMs have no test of their own in the scan patterns.
