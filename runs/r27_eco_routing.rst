.. ============================================================================
.. r27_eco_routing.rst   Layout of the timing ECO's routing mend
.. ============================================================================

=====================================================
Run r27: Layout and Sign-Off of the ECO Routing Mend
=====================================================

1. Cause of run r26's open nets
===============================

OpenROAD's incremental global route takes the netlist at ``global_route
-start_incremental`` as routed. From then on its database callbacks mark a
net dirty when a pin of it is connected or disconnected or when a cell on
it is moved or swapped, and ``global_route -end_incremental`` gives new
guides only to a dirty net one of whose pins has changed GCell since it was
marked. A public copy of the global router's source
(``GlobalRouter::updateDirtyNets`` and ``pinPositionsChanged`` in
``src/grt/src/GlobalRouter.cpp``) reads so, and has no rule for a net that
has no route. A net made after the start was given guides in every session
of these runs (the hold buffers' nets, and the probe below).

Run r26's ``flow/eco.tcl`` started the incremental route after the clock
step's edits and after the func session's clock controller buffers and
slew drivers. Legalisation after the start then moved those cells:

================================ ======================= ==================== =========
Cell                              Inserted at (um)         Legalised to (um)    Output net
================================ ======================= ==================== =========
``eco_sram_clock_119500``         44.100, 2.604            43.956, 2.430        no guides
``eco_slew_619503``               109.998, 119.340         109.998, 119.070     no guides
``core_clk_occ_flops19501``       124.355, 81.742          125.172, 81.540      routed
``link_clk_occ_flops19502``       124.092, 78.150          124.902, 78.300      routed
================================ ======================= ==================== =========

The two clock controller buffers, placed at their flops' centroid, moved
about 0.8 um and their nets were rerouted, so by the rule above their pins
had changed GCell. The SRAM clock buffer and the slew buffer moved 0.2 and
0.3 um, and their new nets ``net19497`` and ``net19500`` got no guides,
which the detailed router then left open. The
clock step's move of the core root buffer ``clkbuf_regs_0_`` 45 um back to
its select was made before the start as well: its nets ``clk_core`` and
``clk_core_regs`` kept their 14 and 22 guides from the old place, and the
detailed router still connected them.

A probe reproduced the fault on run r26's ``7_2_drt.odb``: the ECO's clock
step in a scratch copy of ``flow/eco.tcl``, stopped after ``global_route
-end_incremental``, gave ``net19497`` no guides and left ``clk_core`` and
``clk_core_regs`` at 14 and 22. Without ``-resistance_aware``, or without
the long-net ``dont_touch`` hold, the result was the same. With the start
moved ahead of the first edit, ``net19497`` got 5 guides and ``clk_core``
and ``clk_core_regs`` were rerouted (7 and 21 guides).

Commit ``b884ad6`` starts the incremental route ahead of every session's
first edit, so that every cell that the clock step, the func, shift or
capture session adds, moves or swaps is changed after the start. The clock
step itself stays: the clock tree stage's relocation of the root buffer is
unchanged, and the step moves the root back and buffers an early SRAM
clock as before.

2. Wires taken off by the repair
================================

A preview of the mended ECO ran on run r26's stages up to detailed
routing: ``make signoff NUM_THREADS=6`` in a clean clone of ``b884ad6``
that held a copy of run r26's build folder. The clock step and the func
and shift sessions routed every net they touched: a scratch count of
signal nets with two pins or more and no wire read 0 in each of their
databases. Its capture session swapped one flop,
``u_exchange.u_inflight.entry_xid[5]_reg``, from ``SDFHx1_ASAP7_75t_L`` to
``_SL`` and changed no pin, so it rerouted no net and ran no detailed
route; all five nets of that flop then had no wire in ``7_3_eco.odb``. Probes of the capture session on the preview's
``7_3_eco_shift.odb`` found the five wires present after ``global_route
-start_incremental`` and gone after ``repair_timing -setup``, with the
script of ``08a948a`` as with the mended one, and with one net's guides
cleared before the start. With one net's wire and guides both taken off
before the start, the wires survived the repair. Run r26's sessions all
ran with two nets that had no wire, and its capture session made the same
swap and kept them. Why an unrouted net changes the repair's parasitics
updates was not established.

Commit ``e38fcb2`` counts a net that has no wire and two pins or more as
changed, so that the route step runs ``global_route -end_incremental``
and ``detailed_route`` over it from its kept guides. The capture session
with that script, run on the preview's ``7_3_eco_shift.odb`` at 4
threads, rerouted the five nets with no violation and left no net without
a wire. The preview was stopped during its sign-off run. By then that run
had reported routing, LVS and parasitics open on those five nets, whose
keys stood in ``signoff/pending``. Every other group it had finished
passed: slack, electrical, IR, bench, equivalence and twelve others.

3. Run r27
==========

Run r27 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit ``b884ad6`` with an empty build folder, started at 04:41
UTC. The preview's capture session showed the fault of section 2 while
run r27 was in detailed routing, so its make was held with ``SIGSTOP``
from 06:31. Detailed routing went on and finished at 06:36. The clone was
moved by fast-forward to ``e38fcb2``, which changes only ``flow/eco.tcl``,
and the same make went on at 06:52. No stage before the ECO reads
``flow/eco.tcl``. The stamps of all four ECO stages hold the hash of
``e38fcb2``'s ``flow/eco.tcl``, so every ECO stage ran the mended script.
The stages up to detailed routing gave run r25's figures to the digit.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Synthesis                     04:42      46,389 cells
Placement and scan stitch     04:53      48,708 placed cells, 1,204 spares; setup
                                         -106 ps before the tree
Clock trees and repair        05:09      setup +0.9 ps, hold +9.6 ps after repair
Global routing                05:47      no overflow; setup +32.7 ps, hold +1.5 ps
                                         after repair
Detailed routing              06:36      0 violations
ECO clock step                07:16      root moved, bank 0's clock buffered, 4 nets
                                         rerouted, no violation
ECO func session              07:41      setup +4.6 ps at SS, hold +5.2 ps at FF; slew
                                         misses 12 to 0 (8 drivers strengthened); 80
                                         nets rerouted, no violation
ECO shift session             08:04      link scan_clk leg -5 delay buffers, tree spread
                                         71.4 ps at SS; 129 cells added, hold +9.6 ps;
                                         259 nets rerouted, no violation
ECO capture session           08:25      one Vt swap, setup +5.4 ps at SS; the swapped
                                         flop's 5 nets rerouted, no violation
Finish and final timing       08:35      setup +5.4 ps (func, capture, SS), hold
                                         +9.5 ps at FF
Views                         08:44      views from ``final.spef``, one corner a session
First sign-off run            09:01      stopped: LVS failed on the stale
                                         ``griffin_xae:lvs:opens`` row of
                                         ``signoff/pending`` (nothing failed under it)
Own checks                    09:10      all seven pass (section 4)
Sign-off run                  09:57      ``SIGNOFF PASS``, 29 passed (section 5)
Memory-test windows           10:31      all three pass (section 6)
============================ ========== ===============================================

The first ``make signoff`` ran its own checks, which all passed, and then
its sign-off run. That run's LVS group failed with
``nothing fails under the pending row griffin_xae:lvs:opens: remove the
row``, since ``signoff/pending`` still held run r26's three rows. The run
was stopped at 09:01. Commit ``c126613`` takes the lvs, routing and
parasitics rows out and gives the utilization row run r27's figure. The
clone was moved to it, and ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` was run again at 09:01. All stages were up to
date by their stamps, so that make ran the own checks, the sign-off run
and ``make signoff-mbist``.

4. Own checks
=============

``make check-clocks`` on run r27's final database passed every clock:

============ ======== ========== =========== ==========
Mode         Corner   Clock      Insertion   Skew
============ ======== ========== =========== ==========
func         SS       core_clk   335.2 ps    71.4 ps
func         SS       link_clk   259.2 ps    57.7 ps
func         SS       hclk       167.5 ps    18.3 ps
shift        SS       scan_clk   345.1 ps    71.4 ps
capture      SS       core_clk   344.0 ps    71.4 ps
capture      SS       link_clk   333.4 ps    57.7 ps
============ ======== ========== =========== ==========

The ECO's clock step moved the core root ``clkbuf_regs_0_`` from (111.2,
110.4) um to its select and buffered bank 0's clock, which arrived 15.6
ps ahead of the earliest register, as on run r25's database.

``make check-ports`` passed every interface, worst setup margin 23.7 ps
(``cmd_ready``, SS) and worst hold margin 18.6 ps (``cmd_data[10]``, FF).
``check-vt``: SLVT 2.6% of 60,931 cells. ``check-scan``: 16 chains, the
longest 709 flops, every chain shifts. ``check-spares``: 1,204 cells in
86 whole clusters, 2.02%, farthest register 22.2 um. ``check-x`` (13
control outputs known from 20.0 ns) and ``check-occ`` passed.
``scripts/check_floorplan.tcl`` on run r27's ``5_1_global_place.odb``
read a starting utilization of 0.499 against 0.46 +- 0.01 (open in
``signoff/pending``) and passed every other item.

5. Sign-off
===========

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 172 s
  PASS  lvs          7 of 7 items passed, 340 s
  PASS  parasitics   3 of 3 items passed, 430 s
  PASS  electrical   19 of 19 items passed, 430 s
  PASS  slack        54 of 54 items passed, 434 s
  PASS  clocks       27 of 27 items passed, 1834 s
  PASS  ir           2 of 2 items passed, 2291 s
  PASS  routing      6 of 6 items passed, 2397 s
  PASS  gatesim      24 of 24 items passed, 2601 s
  PASS  drc          3 of 3 items passed, 2663 s
  PASS  mutants      2 of 2 items passed, 2801 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS griffin_xae: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

Routing reads 0 of 61,813 signal nets open, 0 shorts and 0 rule
violations. LVS reads 0 of 61,815 nets open and no short. Parasitics read
0 of 61,744 loaded nets without parasitics at SS, TT and FF. Setup is +5.4
ps at SS in func and capture (``entry_xid[158]`` to ``entry_valid[9]``),
and 0 ps in shift, where ``scan_en`` borrows time at the clock
controllers' latches. Hold is +9.5 ps at FF in every mode
(``entry_xid[46]`` to ``entry_xid[15]``'s scan input). The worst slew is
307.6 ps at FF against 320. IR drop of the workload is 2.71% on VDD and
2.82% on VSS, at 89.2 mW. The mutant survivors are 2, 5 and 98, those of
run r19. The clone stood beside the locked files, so lock was compared
and passed.

6. Memory-test windows
======================

``make signoff``'s own ``make signoff-mbist`` ran the memory test's power
and IR checks (``signoff/griffin_xae_mbist.toml``, ``--only power,ir``)
over the three windows of the memory test's run, side by side, from 09:57
to 10:31, and all passed: ``signoff-mbist: 0 of 3 windows failed`` and
``make signoff: 0 of the own checks and the sign-off runs failed``.

============= ========== ============ ============
Window         Power      VDD drop     VSS drop
============= ========== ============ ============
all ten        83.4 mW    2.71%        2.78%
bank 7         83.5 mW    2.73%        2.78%
restore walk   93.2 mW    2.71%        2.81%
============= ========== ============ ============

7. Open
=======

``signoff/pending`` holds one row, the starting utilization of 0.499
against 0.46, which conflicts with release 1.0's frozen outline. The
clock tree stage's relocation of the core root buffer is unchanged; the
ECO's clock step mends it on each layout.
