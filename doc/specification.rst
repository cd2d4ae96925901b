.. ============================================================================
.. specification.rst   Griffin-XAE block specification and physical plan
.. ============================================================================

=============================
Griffin-XAE Specification
=============================

1. Design
=========

Griffin-XAE is the target-mode exchange acknowledgment engine of a four-port
64GFC Fibre Channel host adapter. One engine serves two ports and 2,048 open
FCP and FC-NVMe exchanges. It merges every received data-frame descriptor into
the 128-bit context of its exchange at one descriptor a core cycle, queues the
exchanges that are owed an FCP_XFER_RDY or a response, and builds and sends
those frames with their CRC-32. It also carries the receive DMA's 576-bit
payload bus from the west edge to the east edge in exactly two core cycles.
The block is implemented flat in ASAP7 at 1.0 GHz, with about 48,000 placed
cells (estimate) and ten SRAM macros, and the top module and sign-off level
are both ``griffin_xae``. Ports, formats, registers, merge and command rules,
frames and reset behaviour are given in the Griffin-XAE Interface
Specification and are not repeated here.

2. Units and clocks
===================

The block is split into the units below, one module per file.
``xae_exchange`` contains the merge pipeline, the in-flight table, the bank
crossbar and the scheduler, which are listed directly under it.

====================== ==================== ============= ================================ ==========================
Module                  Instance             Clock         Function                         Main storage
====================== ==================== ============= ================================ ==========================
``xae_ingress``         ``u_ingress``        link, core    descriptor port, crossing FIFO   8 x 96 flops
``xae_exchange``        ``u_exchange``       core          the four units below
``xae_merge``           in ``u_exchange``    core          pipeline D0 to D5                stage registers
``xae_inflight``        in ``u_exchange``    core          in-flight table, forwarding      ``INFLIGHT_ENTRIES`` x 139
``xae_bank_xbar``       in ``u_exchange``    core          bank arbitration, crossbar       8 x 256x128 SRAM
``xae_sched``           in ``u_exchange``    core          commands, completions, queue     64x28 SRAM
``xae_frame``           ``u_frame``          core          frame builder, ``xae_crc32``     256x64 SRAM
``xae_tx``              ``u_tx``             core, link    transmit crossing FIFO, port     8 x 68 flops
``xae_payload_pipe``    ``u_payload_pipe``   core          two-stage pass-through           2 x 577 flops
``xae_ahb``             ``u_ahb``            hclk, core    AHB-Lite slave and bridge        handshake flags
``xae_regs``            ``u_regs``           core          registers, counters, templates   registers
``xae_occ``             ``u_occ_core``,      core or link  clock controller                 control flops, latch
                        ``u_occ_link``
====================== ==================== ============= ================================ ==========================

Every SRAM, clock gate, clock select and synchronizer has its own wrapper
(``xae_sram_*``, ``xae_clock_gate``, ``xae_clock_mux``, ``xae_sync``,
``xae_reset_sync``). The hclk test select and the six reset synchronizers sit
in the top.

3. Merge pipeline
=================

3.1 Stages
----------

Descriptors from the crossing FIFO and commands from the command port enter
one pipeline at D0, and both are called operations here. The pipeline takes
one operation a core cycle through the stages below.

====== ===================================================================
Stage   Work
====== ===================================================================
D0      take a descriptor or a command, in turn when both wait, and register it
D1      look the exchange up in the in-flight table and in D2 to D4, and
        start the bank read on a miss
D2      select the context from the bank, the table or a later stage, and
        register whether D3 holds the same exchange
D3      merge or apply the command (Interface Specification 3.1 and 3.2)
D4      write the result into the in-flight table and decide the frame owed
D5      push the entry into the ready queue
====== ===================================================================

The bank is ``xid[2:0]`` and the row ``xid[10:3]``. D0 to D5 is six cycles,
one inside the seven of Interface Specification 3.4. No stage can be added
without removing another.

3.2 One-cycle loop
------------------

Operations on one exchange in consecutive cycles are the normal case, because
the frames of a burst all belong to one exchange. The second operation must
see the first one's result at D3 in the next cycle, and D3's result register
is fed back to D3's input for it. The same-exchange match is registered in D2,
and the loop holds only a 2:1 select, the 22-bit adders and subtractors, the
offset and length compares and the rule 4 update of Interface Specification
3.1. The new burst, min(MAX_BURST, ``residual`` - ``length``), is formed
beside the zero test of ``burst_remaining``, which keeps at most two carry
chains in series. Older results reach D2 from D4 and the table, outside the
loop.

3.3 In-flight table
-------------------

The in-flight table is a coalescing write-back buffer of merged contexts,
with at most one entry for each exchange. An entry holds the 128-bit context
and the 11-bit exchange ID, with valid, dirty and hold state. It follows the
rules below.

#. Hit. An operation in D1, or a frame read, whose exchange is in the table
   takes the table's copy and reads no bank.
#. Hold. Every operation holds its entry from D1, whether it hit or took the
   entry on a miss, until its own D4 write. A frame read that hits copies the
   entry in the cycle of the hit, through a read port that it shares with
   write-backs, so it takes no hold. An entry is never freed under a hold,
   not even in the cycle in which the hold starts.
#. Drain. One dirty entry a cycle is picked and, in the next cycle, copied
   into the write-back register of its bank, where it becomes clean, unheld
   entries first. The register writes the bank in a cycle when the bank has
   no read. A D4 write in the cycle of the copy leaves the entry dirty.
#. Free. An entry is freed in every cycle in which it is clean, has no
   write-back in flight and is unheld, whichever of these came last. The
   assertion ``no_idle_entry`` in ``xae_inflight`` checks that no valid entry
   is ever clean, idle and unheld.
#. Admission. A miss takes a free entry at D1. D0 takes an operation only
   while the free entries outnumber the one that an operation in D1 may take,
   so every miss finds an entry and D1 never stalls.
#. Priority. A merge read in D1 always has its bank. A frame read goes
   before a write-back until two or fewer entries are free, and then the
   write-back goes first. Admission, not bank priority, is what hands the
   banks to write-backs when the table fills.

D0 takes an operation only when all of these hold: the contexts are ready
(reset and reset walk over); the table admits it (rule 5); the ready-queue
SRAM entries plus the operations in D1 to D5 number fewer than 64; and, for a
command, the completion FIFO entries plus the commands in D1 to D5 number six
or fewer, since the FIFO is eight deep and one place is kept for frame
completions. When a descriptor and a command both wait, they alternate.

``INFLIGHT_ENTRIES`` is 16 and may be set from 8 to 24 after the first
placement (section 13.4).

3.4 Ready queue
---------------

The ready queue is the 64x28 SRAM used as a FIFO behind a two-entry register
stage, because the macro has one port. D5 pushes own the SRAM port, and the
register stage refills from the SRAM in the other cycles, or straight from D5
when the SRAM part is empty. An operation queues at most one entry, so the
admission rule of section 3.3 keeps 64 + 2 entries at most, and a full queue
stalls D0 without dropping anything.

The Murphi pipeline model (Griffin-XAE Protocol and Pipeline Models)
checks these rules at two exchanges and one or two entries. It showed the
leak that the rule "a drain frees only an unheld entry" causes under a frame
read, that every operation in D2 to D4 must hold its exchange's entry, and
that only SRAM places of the ready queue may be reserved. The rules above
take all three.

3.5 Frame builder
-----------------

The frame builder pops the ready queue, reads the context through the
in-flight table and three template words, and writes the beats into the
transmit FIFO. FCP_XFER_RDY frames leave every six link cycles (6.67 ns, or
6.67 core cycles). The builder has five beats and one spare core cycle a
frame, and the reads for the next frame overlap the beats of the current one.
A frame's beats are written on consecutive core cycles unless the FIFO is
full, because the link side starts a frame once its first beat is seen.

Each context carries a three-bit incarnation ``tag`` that every OPEN which is
not rejected advances in D3, and D4 copies it into the ready-queue entry. The
builder keeps the entry's tag, and whether it is a response, in its frame
slot, and takes every field of the frame, port, remote port and the
response's kind (FCP_RSP or ERSP, from ``nvme``) included, from the context
as it arrives. The slot is marked stale when the two tags differ, or when a
response entry finds ``rsp_queued`` clear. No frame may mix fields of two
contexts, so a stale slot starts no template run and no beats. It is freed
without a frame once both the template run and the emission have reached
it, because dropping it earlier would let the run step onto a slot that is
still being emitted. ``ev_stale`` follows the drop by one cycle, and
STALE_DROPPED shows it one cycle after that. No completion record is
returned.

The context request waits while an operation of its exchange is in D1 to
D4, so an OPEN taken at D0 before the request is taken always reaches the
context first and the entry is dropped. An OPEN taken in the same cycle or
later is usually missed by the read, but a bank read that waits behind a
write-back can see it. Either outcome is allowed. The tag is exact while
fewer than eight OPENs of one exchange are applied at D3 after the
operation that queued the entry and before the context is sampled for it
(the table copy, or the bank read's grant). The command processor cannot
see that window, which the queue and ``tx_ready`` can stretch without limit.
Beyond it an entry can meet its own tag in a later context. Because every
field comes from the one context read, it then gives a whole frame of that
context, and the ``rsp_queued`` test keeps a response entry from being sent
for an exchange whose status has not been posted. The testbench asserts the
bound on every entry that it does not take beyond it on purpose, counting
from the entry's queuing to its frame or drop, which is a longer window.

A stale slot costs the builder four core cycles, because one context read
is outstanding at a time. A frame between stale entries can start seven or
eight core cycles after the one before, against five in a stream. The
transfer-ready rate of Interface Specification 3.4 is for a stream without
stale entries.

The top parameter ``TAG_CHECK`` holds the tag at zero, takes port and remote
port from the entry and turns the drop off when it is 0. That setting serves
only the equivalence check against release 1.0 (``make equiv-release``) and
is never built.

4. Memories
===========

The ten SRAMs are the platform's fakeram macros, with the sizes of the
platform LEFs. All their pins lie on the west edge in M4, with read data at
the south end of the pin column and address and controls at the north end.

=================== ===================== ============== ====== =====================================
Instance             Macro                 Size (um)      Count  Users
=================== ===================== ============== ====== =====================================
``u_bank[0..7]``     ``fakeram_256x128``   16.72 x 84.0   8      merge, frames, write-back, reset walk
``u_template``       ``fakeram_256x64``    16.72 x 42.0   1      frame builder, AHB
``u_ready_queue``    ``fakeram7_64x28``    14.63 x 6.0    1      scheduler
=================== ===================== ============== ====== =====================================

Each macro has only a typical Liberty view (0.7 V, 25 C), with 218 ps from
clock to output and 50 ps of setup and hold on every input. Derated by 10% at
both corners, these become 240 ps and 55 ps. A hold of 55 ps plus the 8 ps
uncertainty is more than a flop and a short wire give at FF, so hold buffers
on the SRAM inputs are expected, in the pin channels. The 64x28 macro ships
no simulation model, and the project's own (``sim/fakeram7_64x28.sv``) is
used instead.

5. Clocks, modes and corners
============================

5.1 Clocks
----------

The block has the four clock ports below. Setup uncertainty is 3% of each
period, and hold uncertainty is 8 ps.

============ ============ ================= ============ ========== ==============================
Port          Period       Source            Setup unc.   Hold unc.  Reaches
============ ============ ================= ============ ========== ==============================
core_clk      1.000 ns     chip PLL          30.0 ps      8 ps       core OCC
link_clk      1.1111 ns    link-side PLL     33.3 ps      8 ps       link OCC
hclk          2.500 ns     fabric            75.0 ps      8 ps       hclk test select
scan_clk      10.00 ns     tester            300 ps       8 ps       both OCCs, hclk test select
============ ============ ================= ============ ========== ==============================

core_clk, link_clk and hclk are asynchronous to each other. The SDC creates no
generated clock, and every clock keeps its port's name through the selects.

5.2 Modes and case analysis
---------------------------

The three modes and the values that their SDC holds by case analysis are
listed below. The OCC select latches are held too, at the values the mode
implies, and ``shift`` leaves ``scan_en`` free so that its net is timed.

========= =========== ========= ================== ================== ======================================
Mode       test_mode   scan_en   test_occ_core_en   test_occ_link_en   Clocks at the flops
========= =========== ========= ================== ================== ======================================
func       0           0         0                  0                  core_clk, link_clk, hclk
shift      1           timed     0                  0                  scan_clk everywhere
capture    1           0         1                  1                  core_clk and link_clk through the
                                                                       capture gates, scan_clk at hclk flops
========= =========== ========= ================== ================== ======================================

``scan_in`` and ``scan_out`` are gated by ``scan_en`` at the ports. Every
scan and test port is therefore constant in ``func`` and ``capture``. In
``shift`` the scan data ports and ``scan_en`` are timed against scan_clk,
while ``test_mode`` and the OCC enables, which are static through a whole
pattern, stay held. Capture starts no earlier than four core_clk cycles
after ``scan_en`` falls, and the next shift edge of scan_clk follows its
rise, so ``scan_en`` is given 4.0 ns from the port to every scan flop's SE
pin and every clock gate: its input delay is 6.0 ns of the 10 ns scan_clk
period, and the tester changes it no later than that after a scan_clk
edge. In ``capture`` the SDC also holds ``core_rst_n``,
``link_rst_n`` and ``hresetn`` at 1, since the tester keeps them deasserted
through every pattern (Interface Specification 5) and in the test modes they
bypass their synchronizers.

Case analysis alone leaves every register with two clocks in OpenSTA's clock
network, which is traced through constants. Each mode's SDC therefore also
cuts the select legs that the mode does not use, so that a register sees
only the clock listed above.

========= ================================================= ==================
Mode       Legs cut by ``set_disable_timing``                 Live leg
========= ================================================= ==================
func       OCC selects B1 and C1, hclk select B1              PLL clock, hclk
shift      OCC selects A1 and C1, hclk select A1              scan_clk
capture    OCC selects A1 and B1, hclk select A1              capture gate,
                                                              scan_clk for hclk
========= ================================================= ==================

5.3 Corners
-----------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C)
in all three modes, with 5% early and late derates on cells and nets and 10%
on the SRAM macros.

6. Clock controllers
====================

Each of core_clk and link_clk passes an OCC that ends in one 3:1 select level,
an ``AO222x2`` cell, since ASAP7 has no clock mux. Its legs are the raw PLL
clock, scan_clk and the capture gate. The functional leg holds no clock gate,
so case analysis never has to hold a gate's enable in ``func``. The capture
leg is an ``ICGx1`` opened for exactly two PLL cycles by control flops on the
raw PLL clock, which count once the fall of ``scan_en`` has been synchronized.

The select follows ``scan_en`` through a ``DLLx1`` latch on scan_clk, so it
changes only while scan_clk is low and the capture gate is closed, and a
change of ``scan_en`` at any other time adds no clock edge. When both
controllers are enabled, the link OCC fires only after the core OCC's done
flag, synchronized to link_clk, has risen, and the capture windows never
overlap. hclk passes a static select on ``test_mode`` (``u_hclk_mux``, the
same cell with its third leg tied off). The OCC control flops and latches and
the reset synchronizers are the only storage outside the scan chains.

The OCC's share of the insertion delay is estimated at 11 ps of wire from the
pin, 22 ps for the capture gate and 35 ps for the select, 46 ps in ``func``
and ``shift`` and 68 ps in ``capture`` (section 13.3).

7. Resets
=========

The behaviour of each reset and the domains it reaches are given in
Interface Specification 6. Every reset passes ``xae_reset_sync``, three flops
on both edges, into each of those domains, and the logic behind it uses
synchronous reset, because no ASAP7 scan flop has an asynchronous one. In
``shift`` and ``capture`` the port drives the reset directly, so that the
patterns control it.

A reset pin must stay low until every domain that it reaches has seen it and
cleared what it must. In each domain that takes eight cycles: three for the
synchronizer, one that the first flop can lose to metastability, three to
flush the two-flop pointer and flag synchronizers behind the reset and the
register they feed, and one spare. The minimum is eight cycles of the slowest
domain reached, rounded up.

============== ============================ =============== ====================== ==========
Reset           Domains reached              Slowest clock   Eight cycles            Minimum
============== ============================ =============== ====================== ==========
core_rst_n      core_clk, link_clk, hclk     hclk, 2.5 ns    8 x 2.5 = 20.0 ns       20 ns
link_rst_n      link_clk                     link, 1.111 ns  8 x 1.111 = 8.9 ns      10 ns
hresetn         hclk, core_clk               hclk, 2.5 ns    8 x 2.5 = 20.0 ns       20 ns
============== ============================ =============== ====================== ==========

Because both edges pass the synchronizer, a reset takes effect, and ends, two
to four cycles of each domain after the pin changes, and the ports follow the
synchronized reset, except ``ahb_hreadyout``, which ``hresetn`` forces to 1
directly. The context walk of 256 core cycles starts after the synchronized
release and is not part of the minimum length.

8. Crossings
============

The functional-mode crossings are listed below. Each is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``.

================================ =============== ==============================================
Crossing                          Direction       Scheme
================================ =============== ==============================================
descriptor FIFO, ``u_ingress``    link to core    8 entries, Gray pointers, two-flop
                                                  synchronizers, data qualified by the pointers
transmit FIFO, ``u_tx``           core to link    8 entries, as above
frame results, ``u_tx``           link to core    8 entries, as above, one for each frame
AHB request and response          hclk and core   flags through two-flop synchronizers, data
                                                  held until the flag is seen
OCC start flag                    core to link    two-flop synchronizer, capture only
resets                            pin to domain   three flops on both edges
================================ =============== ==============================================

The bound is the shorter period on either side (core_clk, 1.0 ns), so the
bits of a Gray pointer arrive within one destination cycle of each other, and
a data word has settled before the pointer that qualifies it has passed its
two destination flops. A FIFO's round trip, from a write through the other
side's synchronizer and back to its full or empty flag, is about three link
and three core cycles, 3 x 1.111 + 3 x 1.0 = 6.3 ns or 5.7 link cycles. Eight
entries cover it, and neither FIFO limits the sustained rates. Frame results
come at most once every six link cycles (6.67 ns), which their own FIFO takes
without a stall, where a toggle handshake with the same round trip would
only just keep up.

In ``capture`` the core-to-link paths keep the same bound, with the reason
that the OCC windows never overlap. Scan chain hops between domains pass a
lockup latch and are bounded the same way in ``func`` and ``capture``, with
the reason that the scan input is not selected there.

Every path exception of the three modes is listed below with the number of
endpoints that it covers, as the sign-off audit counted them on the layout of
run r15, the release run of release 1.1 (``runs/r15_release.rst``). Run
r14, the first release run of release 1.1, gave the same counts.
Each ``set_max_delay`` of 1.0 ns is paired with a ``set_false_path -hold``
over the same clocks, which covers the same endpoints. ``shift`` has no path
exception.

========= ======================================= ========== ==================================================
Mode       Exception                               Endpoints  Reason
========= ======================================= ========== ==================================================
func       link_clk to core_clk, 1.0 ns, no hold   276        descriptor FIFO and transmit FIFO return path,
                                                              Gray pointers and qualified words
func       core_clk to link_clk, 1.0 ns, no hold   105        transmit FIFO and descriptor FIFO read pointer
func       hclk to core_clk, 1.0 ns, no hold       44         AHB request flag and held request
func       core_clk to hclk, 1.0 ns, no hold       34         AHB acknowledge flag, read data, contexts ready
func       reset ports, 1.0 ns, no hold            11         first stages of the reset synchronizers
func       hresetn to ahb_hreadyout, false path    1          HREADYOUT is forced high by hresetn itself
capture    core_clk to link_clk, 1.0 ns, no hold   106        the OCC windows never overlap
capture    link_clk to core_clk, 1.0 ns, no hold   276        synchronized as in func, windows apart
capture    scan_clk to core_clk, 1.0 ns, no hold   44         AHB request on the hclk flops, which run on
                                                              scan_clk in capture
capture    core_clk to scan_clk, 1.0 ns, no hold   34         AHB response, synchronized as in func
========= ======================================= ========== ==================================================

9. Interfaces
=============

Port signals and protocols are given in Interface Specification 1. Every port
is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the SDC. Budgets
count from the mean clock arrival at the port registers, and the time left
inside is the period less the setup uncertainty and the outside budget. The
inside paths are estimated at about 3 ps/um for repeated M4 and M6 wire at SS
(from the 400 ps estimated for the 130 um payload hop) and 60 ps for the flop.

============ ================== ======== ======= ========== ========== ================================
Interface     Prefix             Edge     Clock   Outside    Inside     Inside path (estimate)
============ ================== ======== ======= ========== ========== ================================
Payload in    ``pld_in_``        west     core    550 ps     420 ps     60 um and a buffer, 150 ps
Payload out   ``pld_out_``       east     core    550 ps     420 ps     60 um and a buffer, 150 ps
Descriptor    ``desc_``          north    link    450 ps     628 ps     FIFO near the pins, 150 ps
Transmit      ``tx_``            north    link    500 ps     578 ps     FIFO near the pins, 150 ps
Command       ``cmd_``           south    core    400 ps     570 ps     registers within 100 um, 360 ps
AHB-Lite      ``ahb_``           south    hclk    1000 ps    1425 ps    slave near the pins, 200 ps
Test          ``scan_``,         west,    scan    4000 ps    5700 ps    ``shift`` only
              ``test_``          east
============ ================== ======== ======= ========== ========== ================================

Each budget applies both ways where the interface has inputs and outputs. The
command port has the least margin. Its pins are at the west end of the SRAM
row, about 230 um from the centre of the north band, so its input and output
registers are placed within about 100 um of the pins, in the west spare of
the SRAM row or the west end of the north band, and a full cycle carries a
command on to D0.

10. Floorplan
=============

10.1 Outline
------------

The core outline is (cell and macro area) / 0.46 at 1.6:1, long east-west.
The macros take 8 x 16.72 x 84.0 + 16.72 x 42.0 + 14.63 x 6.0 = 11,235.8 +
702.2 + 87.8 = 12,026 um2. With about 6,000 um2 of cells (estimate, replaced
by the first synthesis) the core is 18,026 / 0.46 = 39,190 um2. Its width
is sqrt(39,190 x 1.6) = 250.4 um and its height 156.5 um. The cells fill only
about 22% of the area beside the macros (6,000 / 27,160 um2). The low density
is intended, because the payload bus and the bank crossbar make the block
bound by its wiring.

Run r02 measured 5,988 um2 of cells after scan replacement with 18 in-flight
entries, and 5,391 tap cells. The floorplan script sizes the core from those
figures at 0.46, which gave a core of 251.75 x 157.41 um, a utilization of
45.9% at the floorplan and 46.1% after placement.

10.2 SRAM row
-------------

The eight banks stand on the south core edge in four back-to-back pairs. The
west bank of a pair is placed FS, with its pins west, and the east bank S,
with its pins east, so read data leaves at the north end of every pin column,
nearest the merge pipeline. Neighbouring pairs share a 10 um pin channel,
which holds the per-bank address, write-data and hold buffers. The template
store is placed FS east of the last pair and shares its channel. The row is
checked against the core width below, from west to east, with the central
channel centred on the outline.

============================== ============= ================
Element                         Width (um)    x span (um)
============================== ============= ================
command pins and port logic     33.3          0 to 33.3
channel                         10.0          33.3 to 43.3
banks 0 and 1                   33.4          43.3 to 76.8
channel                         10.0          76.8 to 86.8
banks 2 and 3                   33.4          86.8 to 120.2
central channel, OCCs           10.0          120.2 to 130.2
banks 4 and 5                   33.4          130.2 to 163.6
channel                         10.0          163.6 to 173.6
banks 6 and 7                   33.4          173.6 to 207.1
channel                         10.0          207.1 to 217.1
template store                  16.7          217.1 to 233.8
AHB pins and slave              16.6          233.8 to 250.4
============================== ============= ================

The banks and channels take 8 x 16.72 + 5 x 10 = 183.8 um, or 200.5 um with
the template store, which leaves 49.9 um of the 250.4 um width. The row is 84
um tall, which leaves a north band of 156.5 - 84 = 72.5 um. The ready queue
stands on the north edge of the SRAM field near the scheduler.

10.3 North band and pins
------------------------

The north band holds the ingress FIFO and descriptor pins at the north-west,
the transmit FIFO and its pins at the north-east, and the merge pipeline and
in-flight table at the centre, above the bank crossbar. core_clk, link_clk,
scan_clk, core_rst_n and link_rst_n enter at the middle of the north edge.
The OCCs, the roots of the core and link trees, stand at mid-height in the
central channel, the centre of the outline. The scan and test ports take the
south half of the west and east edges, and the AHB, hclk and hresetn pins the
south edge east of the template store.

The payload pins take the north half of the west and east edges, 78 um each,
alternating between M4 and M6. That is 289 pins a layer over 78 um, a 0.27 um
pitch or 5.6 M4 tracks. Stage one is placed about 60 um in from the west edge
and stage two as far in from the east edge, 130 um apart, to keep both near
the OCCs. The bus crosses the north band on M4 and M6, where it takes 577 of
the 72.5 / 0.048 + 72.5 / 0.064 = 2,640 horizontal tracks (22%). It never
passes over the SRAM field, whose M5 to M7 tracks are left to the bank
crossbar. Signals route on M1 to M7, and M8 and M9 carry power only.

A frame waits while its exchange is in D1 to D4, so the frame builder's
slot registers compare their exchange IDs with the stage IDs and the
in-flight table's tags. With nothing holding either end, the command port
pulled the stage IDs and tags to the west and the template store pulled
the slots to the east, and the compare path ran 380 um in run r18, where it
lost 17.5 ps of setup against run r15. Global placement therefore holds the
231 stage ID and tag registers at the centre of the north band, where the
plan puts the merge pipeline, and the path then runs about 70 um.

11. Power grid
==============

The grid uses the M1 and M2 rails, M5 straps that are denser over the SRAM
field and pick up the macros' M4 supply pins, sparse M7 straps, and an M8 and
M9 mesh widened over the SRAM field. Each rail is fed by 16 um bump pads at a
50 um pitch, each modelled as points along the M9 straps under it. The block
is flat, and the whole drop limit is its own.

The static drop limit is 3% of 0.63 V, 18.9 mV on each of VDD and VSS. The
SRAMs draw 8 x 4.0 + 2.5 + 1.0 = 35.5 mW, or 56 mA at 0.63 V, over a field of
200.5 x 84 um (16,840 um2), which is 2.1 W/mm2. The rest of the block draws
an estimated 24.5 to 44.5 mW over the remaining 22,350 um2, 1.1 to 2.0
W/mm2. The SRAM field therefore sets the drop. With pad-wide feeds the drop is
estimated at 2.4% (15.1 mV), leaving 3.8 mV. With one feed point per bump it
was estimated at about 5%, which is why the pads are modelled along their
straps.

12. Scan and test
=================

Scan is inserted by the project's own script after synthesis. It builds 16
chains of at most 800 flops, 12,800 places in all, stitched by placement and
kept in one domain where possible. A chain that changes domain passes a
``DLLx1`` lockup latch, and no chain ends on a synchronizer's first stage.
``SDFHx1`` has only QN, so chains invert and the shift simulation allows for
it. Clock gates are ``ICGx*`` cells with SE on ``scan_en``. The scan flops are
estimated at 7,600 to 8,700 with 16 in-flight entries, and each further entry
adds 139. With 24 entries that is about 9,800 flops, 77% of the places or 613 a
chain.

The link controller's select reads the retimed ``scan_en`` while its
capture gate is open. Under the capture procedure of Interface
Specification 5, ``scan_en`` stays low until both controllers have given
their pulses, so that input never changes while the gate is open and a fault
that holds it at 0 cannot be seen at the ports. The mutant run lists this
fault (``u_occ_link``, ``scan_en_retimed`` stuck at 0 in ``select_capture``)
as a survivor for that reason. It shows only with ``scan_en`` rising
9 to 10 ns after its fall, which the procedure forbids: the design then
gives 0 or 1 link pulses and the faulty one 2.

With the memory test, the mutant run of run r19 lists a second survivor in
control logic, ``banks_held`` stuck at 0 in the bank crossbar's
``functional`` term. That term keeps functional accesses off the banks
while the test runs them, but the wait phase ends only once the merge
pipeline, the ready queue, the frame builder and the write-back picks are
idle, so no functional access is asked for during the run and the fault
cannot be seen at the ports. The guard is kept, since the wait phase's
conditions are the kind of logic that a later change breaks.

A third survivor, ``frame_read_valid`` stuck at 1 in bank 0's
``frame_here``, makes bank 0's write-backs wait for an urgent table while
no frame read is pending. In the merge run the bank-0 entries then stay in
the table and later descriptors hit them, so the rate stays at 1,000
cycles per 1,000 descriptors. No test catches it yet. A stream in which
every descriptor misses the table, or a check of frame-read latency, is
the next candidate, and the survivor is an open item until then.

13. Budgets
===========

13.1 Time per stage
-------------------

The time left in a register-to-register stage at SS is given below for each
clock, in ps. Under the 5% late derate a path fits when its un-derated delay
is at most the left time divided by 1.05, and a capture clock that arrives
the full 80 ps skew early takes another 80 ps.

=========== ========= ============= ========= ============ ================
Clock        Period    Uncertainty   Left      After 5%     With 80 ps skew
=========== ========= ============= ========= ============ ================
core_clk     1000      30            970       924          848
link_clk     1111      33            1078      1026         950
hclk         2500      75            2425      2310         2233
scan_clk     10000     300           9700      9238         9162
=========== ========= ============= ========= ============ ================

An SRAM read takes 240 ps of its stage, and an SRAM input needs 55 ps of
setup.

13.2 Critical stages
--------------------

The critical core_clk stages are estimated below from floorplan distances,
with their derates. The timing of the routed design replaces them.

================================== ========= ========================================= ========
Stage                               Budget    Estimate                                  Margin
================================== ========= ========================================= ========
SRAM read to D2 register            970 ps    240 ps macro, up to 190 um of wire and    290 ps
                                              the 8:1 select, 680 ps
D1 to bank address and controls     915 ps    up to 200 um and the hold buffers,        265 ps
                                              650 ps
D3 loop                             970 ps    select, adders and compares, 670 ps       300 ps
In-flight lookup, 24 entries        970 ps    660 ps in LVT                             310 ps
Payload stage one to stage two      970 ps    130 um repeated on M4 and M6, 400 ps      570 ps
================================== ========= ========================================= ========

The D3 estimate was made for 32-bit counts. With the counts now 22 bits, it
stands as an upper estimate.

13.3 Insertion delay and skew
-----------------------------

Insertion delay is at most 350 ps from the block pin to every flop, OCC
included, in every mode, and skew within a domain at most 80 ps. The tree is
estimated at 230 ps for a 150 um radius in SLVT clock buffers, giving 46 + 230
= 276 ps in ``func`` and 68 + 230 = 298 ps in ``capture`` (estimates), which
leave 74 ps and 52 ps. The corners of the outline are 125 + 78 = 203 um from
the OCCs, beyond that radius, so the ingress and transmit FIFO registers are
placed as far in from the north corners as their port budgets allow.

13.4 Cells and threshold voltage
--------------------------------

The target is about 48,000 placed cells. The back end adds an estimated 7,000
to 12,000 (hold buffers on the SRAM inputs and scan paths, payload repeaters
and the clock tree), and synthesis aims at about 38,000. One in-flight entry
is about 590 cells (estimate), and the range of 8 to 24 moves 16 x 590 =
9,440.
``INFLIGHT_ENTRIES`` is set from the first placement, with an allowance for
the tree and hold buffers, to bring the predicted placed count nearest
48,000, and if even 8 entries lands far from it the planned size is
corrected. Starting utilization (46%) is measured on the floorplan with the
scan-replaced netlist. At the average cell of 6,000 / 48,000 = 0.125 um2 the
added cells take 875 to 1,500 um2, 2 to 4 points of the core (estimate).

Synthesis measured 33,061 cells at 8 entries, 36,995 at 16 and 40,950 at 24
(runs r01 and r02), so one entry costs 493 cells. With 18 entries synthesis
gives 38,374 cells and placement 38,182, and the plan's central allowance of
9,500 cells predicts about 47,700 at the end (estimate until the clock tree
and hold repair are built). ``INFLIGHT_ENTRIES`` is therefore 18.

SLVT cells are at most 25% of all cells, 12,000 of 48,000, and are kept for
the clock buffers and the stages of section 13.2.

14. Sign-off figures
====================

The testbench prints the two figures below, which are held to their goals.

============================ ====================================================== ========
Figure                        Definition                                             Goal
============================ ====================================================== ========
``xfer_rdy_link_cycles``      link cycles from the first beat of one FCP_XFER_RDY    6
                              frame to the first beat of the frame 100 later,
                              divided by 100, in a sustained stream (workload run)
``merge_cycles_per_kdesc``    core cycles between the acceptance of one              1000
                              descriptor and of the descriptor 1,000 later, in
                              steady state without bank conflict, with link_clk
                              faster than core_clk so the FIFO never empties
============================ ====================================================== ========

Both runs fail on any gap inside their windows beyond those stated. A target
that is not met yet stands in ``signoff/pending`` under a key without a colon.

15. ECO provision
=================

Release 1.2 prepares the block for fixes made in metal alone, in which the
cells and their places (the base layers, fill included) stay and only wires
and vias change. It adds spare cells for new logic and a revision field
that a metal change can set, and a scripted stage that makes such a change.

15.1 Spare cells
----------------

The spares are placed in clusters, each holding one unit of the mix below.
The mix covers the gates that a small fix of this design most likely needs,
at the drives that synthesis already uses. ASAP7 has no two-input
multiplexer, so ``AO22x1`` with an inverter on the select serves as one.

========= ======================= ===== ====================================
Kind      Cell                    Count Use
========= ======================= ===== ====================================
nand2     ``NAND2x1_ASAP7_75t_L`` 2     gating, decode
nor2      ``NOR2x1_ASAP7_75t_L``  2     gating, decode
inv       ``INVx1_ASAP7_75t_L``   2     polarity, multiplexer select
buf       ``BUFx2_ASAP7_75t_L``   1     delay on a short path, drive
aoi21     ``AOI21x1_ASAP7_75t_L`` 1     set and hold terms of a flag
oai21     ``OAI21x1_ASAP7_75t_L`` 1     set and hold terms of a flag
ao22      ``AO22x1_ASAP7_75t_L``  1     two-input multiplexer
xor2      ``XOR2x2_ASAP7_75t_L``  1     parity, compare
flop      ``SDFHx1_ASAP7_75t_L``  1     one register bit
tiehi     ``TIEHIx1_ASAP7_75t_R`` 1     a constant 1 for a used gate's input
tielo     ``TIELOx1_ASAP7_75t_R`` 1     holds every input of the unit
========= ======================= ===== ====================================

The spares come to about 2% of the block's logic cells, taps and fill
aside. They are sized at placement on the placed logic cells grown by 27%,
the growth from placement to routing of run r15 (39,341 to 50,177 logic
cells), so that the share holds on the routed design. That gives about
1,000 spare cells or 72 units (estimate).

Every register must lie within 25 um (Manhattan) of a whole cluster,
measured from the register's centre to the farthest cell of the cluster.
Cluster sites form a staggered lattice with rows 20 um apart and sites 40
um apart along a row, every second row shifted by 20 um, so no point
between the first and last sites of the rows is more than 20 um from a
site. The rows start 10 or 30 um in from the west edge and end 20 um or
more short of the east edge, so points along those edges lie up to 41 um
from a lattice site. A site that falls on a macro (with a 2 um margin)
moves sideways to the nearest free point, which puts some sites into the
bank channels, and a site with no register within 20 um is dropped. A
register that no site reaches within 20 um, as along the edges and in the
channels, gets a site at its own place. The 5 um left to the 25 um limit
cover the spread of a unit's cells, placed in two rows of about 2.5 um and
then legalized. Each site takes one unit, and the units left over go one
at a time to the sites with the highest score, the count of registers
within 20 um plus four times the count of those of the merge pipeline, the
in-flight table, the scheduler and the frame builder, so the clusters are
densest where that logic is. The memory-test collars count for reach but
not for that weight, since they stand beside their SRAMs. Logic cells grew
by 27% from placement to routing in run r18 too (39,261 to 49,996), so the
factor stays.

Every input of a unit, the spare flop's CLK, D, SE and SI included, is
tied to the unit's own tie-low cell, and every output is left open. The tie
cells are RVT because the scan stitching splits every LVT tie cell into one
a load. The spare cells and their tie nets are dont_touch, so repair,
resizing and buffer removal leave them alone, and the scan stitching skips
the spare flops, so they are in no chain. The spare flop's clock pin is tied
rather than joined to a clock net, because the tree builder stops on a
dont_touch flop among its sinks. Tied, the flop is no sink, adds no load or
power to a tree and is not timed. When a fix uses it, its CLK moves in metal
to the nearest leaf net of the wanted clock, and SE and SI stay tied, so a
used spare flop is outside the scan chains and its logic is not covered by
scan patterns. Its state after a shift is unknown, so the pattern
generator must treat what it feeds as unknown in capture.

The spares are made by ``flow/spares.tcl`` in the placement stage, after
global placement and repair and before detailed placement, and
``make check-spares`` measures them on the routed design: the count and its
share of the logic cells (1.5% to 2.5% passes), the cells of each type, the
whole clusters, the supply pins of the spare and revision cells, and the
register farthest from a whole cluster.

15.2 Revision
-------------

REVISION (0x00C, Interface Specification 4.2) holds the release of the base
layers in [15:8], 0x12 for release 1.2, and the metal revision METAL in
[7:0], 0 in release 1.2. The ID register is unchanged.

Each METAL bit comes from ``xae_revision``, which holds a ``TIEHIx1`` and a
``TIELOx1`` cell for the bit and joins the bit's net to the one that the RTL
value selects. Both cells carry the keep attribute through synthesis and
are dont_touch from placement on, and the open one is placed beside the used
one. A new metal revision disconnects a bit's net from one cell and
connects it to the other, a change of a few tracks on the lower metals.

The parameter ``REVISION_READ`` = 0 makes REVISION read 0, as release 1.1
read at that offset. It serves the equivalence check against release 1.1
alone and is 1 in the design.

15.3 Metal-only ECO procedure
-----------------------------

A change request is a folder with two files. ``change.patch`` holds the RTL
and testbench change, and ``edits.txt`` the netlist edits that make the same
change in the layout from spare cells, revision bits and existing nets, one
connect or disconnect a line. The edits are written by hand from the
resynthesised netlist, since no tool computes a functional patch. No cell
may be created, removed, resized or moved.

``make metal-eco ECO_REQUEST=folder`` copies the repository, applies the
patch to the copy and resynthesises it. It then reads release 1.2's routed
database, after checking that its cells and places equal the base layers
recorded from the release run in ``signoff/release_1_2.base_layers`` (a
cell count and a SHA-256 over every cell's name, master, place and
orientation), applies the edits, destroys the wires of every net whose pins
changed and reroutes those nets incrementally, and writes the database,
netlist, parasitics, GDS and views into its own build folder. Its sign-off
(``signoff/griffin_xae_eco.toml``) runs every check on the result with the
limits of the block and a frozen check against release 1.2's final database
that keeps the base layers, ports, pins, pin order and outline.

A change is accepted when that sign-off gives SIGNOFF PASS and the own
checks of the clocks, threshold voltages, unknowns after reset, clock
controllers, scan chains and port arcs pass on the ECO's layout, which
``make metal-eco`` runs too. The spare check is not among them, since a
change uses spares and leaves their clusters no longer whole. The frozen
check must show no cell added, removed, resized or moved, the equivalence
check must prove the layout equal to the resynthesised RTL, and the timing
must be met in every mode at both corners.
``make metal-eco-bad`` makes the same change with one cell moved, and then
with one cell added, and each must stop the stage and fail the frozen
check's base layers. A released fix keeps its change request in ``eco/``.
The two requests that qualified the stage are test inputs in
``tests/cases/eco_requests/``, and their RTL stands on the scratch branches
``eco-qual-revision-1`` and ``eco-qual-spare-logic``, which are not
released.

16. Memory test
===============

Release 1.3 adds a built-in self-test of the ten SRAMs (MBIST), so that the
chip's production test can screen the context banks, the template store and
the ready queue, which the scan patterns treat as black boxes. The test runs
at speed on core_clk in functional mode and is started and read through the
AHB-Lite slave (registers in Interface Specification 4.4), so the ports,
pins, pin order and outline stay those of release 1.0. REVISION reads 0x13
in RELEASE and 0 in METAL.

16.1 Algorithm
--------------

Each memory is tested with March C-, whose six elements are given below in
the usual notation. An element runs over every word of the memory, upwards
(⇑) or downwards (⇓), and applies its operations to each word before it
moves to the next. The ⇕ elements run upwards.

======== ========================= ============
Element   Operations                Order
======== ========================= ============
M0        w0                        ⇕
M1        r0, w1                    ⇑
M2        r1, w0                    ⇑
M3        r0, w1                    ⇓
M4        r1, w0                    ⇓
M5        r0                        ⇕
======== ========================= ============

That is 10 operations a word. The macros have one port, so an operation
takes one core cycle and the read and the write of a word go in consecutive
cycles. Data 0 is the background word B and data 1 its complement. The
algorithm is run twice on each memory, first with the solid background (B
all zeros) and then with the checkerboard (bit i of B is i mod 2 XOR the
row's bit 0, so neighbouring bits of a word and the same bit of neighbouring
words differ). A memory of N words therefore takes 20N cycles.

The fault classes below are those that March C- with these two backgrounds
detects, under the usual single-fault models. A coupling fault within a word
is modelled as a write that changes the aggressor bit and leaves the victim
bit at the forced value instead of the written one.

=============================== ============================================= ===========================
Class                            Faults                                        Detected
=============================== ============================================= ===========================
Stuck-at                         a cell held at 0 or at 1                      all
Transition                       a cell that cannot rise, or cannot fall      all
Address decoder                  an address that reaches no word, a word       all four kinds
                                 that no address reaches, an address that
                                 reaches two words, two addresses that reach
                                 one word
Coupling between words           inversion, idempotent and state coupling      all, unlinked
                                 between two cells of different words,
                                 neighbouring words among them
Coupling within a word           idempotent coupling between two bits at odd   both directions and both
                                 distance (neighbouring bits among them)       forced values
=============================== ============================================= ===========================

Between two bits of a word at even distance, which both backgrounds write
alike, only a forced value that differs from the aggressor's new value is
detected. March C- has no pause and no repeated read, so retention faults,
read-destructive faults that a second read would show, and linked coupling
faults are not claimed.

16.2 Schedule and power
-----------------------

The memories are tested one at a time, in the order bank 0 to bank 7, the
template store and the ready queue, skipping those not selected. The choice
follows from the power of the test. Under March C- a memory is accessed in
every cycle, while the sustained workload reads and writes back about two
bank words a cycle spread over eight banks, so each bank sees about a
quarter of its cycles. Testing the eight banks together would give every
bank four times its workload rate and the field eight accesses a cycle, four
times the workload's, in the area that already sets the IR drop (section
11). One memory at a time keeps the field at one access a cycle, half the
workload's, and only the bank under test runs at four times its share.

The test takes 20N cycles for each selected memory of N words, and 4 cycles
more at the end for the last read to be compared and recorded. With all ten
memories that is 20 x (8 x 256 + 256 + 64) + 4 = 47,364 core cycles, or
47.4 us at 1.0 GHz. Running two banks at once would halve that at twice the
field's access rate, and the whole run is well under a millisecond, so the
shorter time is not worth the power.

The test runs on core_clk at its functional period, in functional mode
(``test_mode`` = 0), so every operation is at speed and every path of the
test is timed by the ``func`` constraints at both corners. link_clk and hclk
run as in functional mode.

Sign-off holds every SRAM instance at its specified power estimate (4.0,
2.5 and 1.0 mW, a limit of the specification) and adds the energy that the
macros' Liberty gives for their pin activity. A second sign-off
configuration, ``signoff/griffin_xae_mbist.toml``, takes its activity from
the testbench's memory-test run over the fault-free test of all ten
memories, and holds its power and static IR drop to the same 3% a rail. Its
SRAM figures are estimates in the same way, and the access-dependent share
of a real macro's power is covered by the schedule rather than by the
figure. Averaged over all ten memories the field sees 0.86 accesses a cycle,
so the same configuration is also run over the window of one bank's test,
in which that bank is accessed in every cycle, and over the restore walk,
in which all eight banks are written in every cycle for 256 cycles as after
every core reset. The testbench prints the bounds of the three windows.

16.3 Structure
--------------

The test is built from a controller and ten collars.

==================== ============================== ===============================================
Module                Instance                       Function
==================== ============================== ===============================================
``xae_mbist``         ``u_exchange.u_mbist``         sequencer, start and restore, results
``xae_mbist_collar``  one beside each SRAM           pin registers, pattern, comparator, failure store
==================== ============================== ===============================================

The controller steps through the selected memories, the two backgrounds,
the six elements and the words, and sends each collar its next operation
one cycle ahead: the memory, read or write, the row and the data value (0
or 1) with the background. The collar registers the operation and drives the
macro's ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` from those registers
through the one select level that the reset walk already uses, so every SRAM
input stays a register-to-pin path as in release 1.2, with at most that one
select added. The collar generates the write word and the expected word from
the data value, the background and the row's bit 0.

Read data comes from the macro in the cycle after the read. The collar
registers it beside the macro, as the functional read paths do, and in the
following cycle compares the registered word with the expected word, so a
read is judged two cycles after it was issued and reads follow at one a
cycle. A mismatch sets the collar's sticky fail bit. On its first mismatch
the collar keeps the registered word and its expected word, so its failing
bits (read XOR expected) stay readable. The controller reads the collars'
registered fail bits, four cycles after it sent the read, and records the
first failing memory of the run with the row, element and background of the
failing read from a four-cycle delayed copy of its operations. Only the
collar of the recorded memory drives its 32-bit slice of failing bits, so
the ten slices are ORed on their way to the registers.

Left to itself, the placer put the collars 34 to 135 um from their SRAMs
(run r19), between the macros and the merge pipeline that their read data
also feeds. Global placement therefore holds every collar register on the
free sites nearest the north end of its SRAM's read-data pins, above the
field over its own bank so that the pin channels stay free, and releases
them for legalization as it does the payload stages. The compare and
select logic follows its registers. ``make check_floorplan`` holds every
collar register within 20 um of its macro's read pins.

The collars test the macros and the few microns of wire between the collar
registers and the pins. They do not test the functional legs of the SRAM
input selects or the read data's way from the macro to its functional
loads, such as the 8:1 bank select and the D2 register. Those nets end or
start at a macro, which scan treats as a black box, so neither the memory
test nor scan covers them, as in release 1.2. A scan bypass of the macros
would cover them at the cost of a select on the SRAM read paths, the most
critical of the block (section 13.2), and is left to a later release.

Each collar holds about W + 16 flops for a memory of W bits, and the plan
estimated 1,300 flops and 4,000 cells for the test. Synthesis of the RTL
(commit 00776e8) gives 46,242 cells and 10,023 flops, 7,389 cells and 1,451
flops more than release 1.2: about 935 cells and 148 flops in each bank's
collar, 483 and 84 in the template store's, 243 and 46 in the ready queue's,
525 and 136 in the controller and some 700 cells in the units that hand the
SRAMs over. The collars' pattern selects and failing-bit slices cost more
than the estimate allowed. A parameter of the top, ``MBIST``, removes the
controller and holds every collar idle when 0. It serves the equivalence
check against release 1.2 alone and is 1 in the design.

16.4 Block during and after the test
------------------------------------

A start takes the block out of traffic, lets it send what it holds, runs
the test and clears every context. The test passes three phases.

========= =================================================================
Phase      Block
========= =================================================================
wait       D0 takes no operation and ``cmd_ready`` is 0. Operations in D1
           to D5 complete, the in-flight table writes back, and the frame
           builder builds the frames still queued. The phase ends in the
           first cycle in which the merge pipeline, the ready queue and its
           head are empty, the frame builder is idle, the transmit FIFO is
           empty and every completion has been returned.
run        The test owns the ten SRAM ports.
restore    Every in-flight table entry is freed, dirty or not, every bank's
           write-back register is emptied, and every context is cleared by
           the 256-cycle walk of section 7.
========= =================================================================

One cycle between the wait and the run lets the last write-back copy of
the in-flight table land in its bank's register before the test loads its
first pattern there. Completions count as returned once the command
processor has taken them, so the wait also lasts while ``cmd_cpl_ready`` is
held at 0.

The start is the core_clk cycle in which BUSY rises, before the START write's
response. ``cmd_ready`` is 0 from that cycle until DONE, and ``desc_ready``
from at most three link_clk cycles after it (the synchronizer's delay) until
DONE. On an idle block ``desc_ready`` is still 1 at the first link_clk edge
after ``cmd_ready`` falls. STATUS bit 0 (contexts ready) reads 0 over the same
time. Every
descriptor taken from the ingress FIFO between the start and DONE, those
already waiting there included, is dropped and counted in DESC_DROPPED, so
none is merged later against a context that the restore cleared. They are
taken one a cycle while D1 to D5 are empty. The ready
queue is empty when the run starts and keeps its pointers, so it needs no
restore. Because the transmit FIFO and the completion path are empty before
the run, no completion of an exchange from before the test arrives after
it, when a new OPEN may have reused the exchange ID and its tag.

Exchanges open at the start are closed by the restore and must be opened
again. The counters, MAX_BURST and the MBIST registers keep their values.
The template store holds the test's last pattern afterwards, and software
must rewrite every template before it opens an exchange, because the store
has no reset and a core reset does not restore it.

The time from a start to DONE is the wait, one cycle, the run (47,364
cycles for all ten memories) and the restore walk (256 cycles). With the
block idle, as after a core reset, the wait is one cycle and the whole test
takes 47,622 cycles. With
frames queued it lasts until they have been sent, at most 66 frames of at
most 8 beats and an idle cycle, about 600 link_clk cycles or 0.7 us while
``tx_ready`` is 1. It has no bound while the link holds frames back
(``link_rst_n`` low or ``tx_ready`` 0), and a core reset then ends the test.

A core reset during any phase stops the test and resets the block as
section 7 states. The MBIST registers return to their reset values, so DONE
reads 0 and no result is kept, and the walk clears the contexts that the test
had overwritten. A link reset does not touch the test, which runs on and
reports as usual, while the link side behaves as for any link reset. An AHB
reset returns the slave to idle and leaves the test running.

AHB transfers are served throughout, the restore walk included, since only
the walk after a core reset ends them with ERROR. The synchronizers that
tell the AHB slave and the descriptor port that the walk has ended carry
that walk's flag alone, as in release 1.2. The test's busy flag crosses to
link_clk on a synchronizer of its own, whose output holds ``desc_ready`` at
0 and masks ``desc_valid``, so that each synchronizer takes one register's
level. In run r19 the busy flag was joined to the walk's flag ahead of one
synchronizer, whose input could then glitch. While the test is busy, a
write to MBIST_CONTROL has no effect, and a template store access is not
passed to the store: a write is dropped and a read returns 0, both with
OKAY. Every other register behaves as in normal operation.

16.5 Test program
-----------------

The chip's test program runs the test in functional mode with the AHB
accesses below. core_clk must run at 1.0 GHz, and link_clk and hclk at their
functional periods.

#. Hold ``test_mode`` and ``scan_en`` at 0, assert ``core_rst_n``,
   ``link_rst_n`` and ``hresetn`` for their minimum lengths (Interface
   Specification 6) and release them.
#. Poll STATUS until bit 0 reads 1 (256 core cycles after the core reset).
#. Write 0x800003FF to MBIST_CONTROL to test all ten memories.
#. Wait 50 us, or poll MBIST_STATUS until DONE reads 1.
#. The block passes when MBIST_STATUS reads DONE = 1, FAIL = 0 and 0 in
   MEMORY_FAIL. On a fail, read MBIST_FAIL and MBIST_FAIL_BITS0 to 3 into the
   datalog.
#. Rewrite every template before functional use. A core reset does not
   restore them.

The controller and collars are ordinary core_clk flops, replaced by scan
flops and stitched into the 16 chains like every other flop, which raises
the longest chain by about 91 flops (1,451 more flops over 16 chains). In capture the collars'
read registers take the SRAMs' outputs, which the pattern generator must
treat as unknown, since the SRAMs are black boxes to scan. The memory test
is not used in the scan modes.
