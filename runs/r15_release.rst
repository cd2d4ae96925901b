.. ============================================================================
.. r15_release.rst   Release run of release 1.1, signed off
.. ============================================================================

======================================
Run r15: Release 1.1 Release Run
======================================

1. Run
======

Run r15 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``da2851d`` with an empty build folder, from 13:55 to 15:35 UTC on
2026-12-25 (1 h 40 min). It took the release 1.1 RTL through the released
scripts, floorplan and closure stages from synthesis: scan replacement,
floorplan, power grid, placement, scan stitching, clock trees, routing, the
three ECO sessions, finish, the hand-off views, the six own checks and the
whole ``signoff run``. It also built release 1.0's floorplan from commit
``9d6d2a9`` for the frozen check.

Run r15 differs from run r14 (``r14_release.rst``) in two commits:

- ``0d73ba4``, the fix of the link_clk skew. In ``flow/cts.tcl`` the step
  that hangs branch buffers and outlier subtrees on the tree costs each
  candidate net at each of its pins, with that pin's own arrival, where it
  had taken the arrival at the net's driver; and where moving an outlier
  subtree leaves its registers more than 12 ps from the tree's mean, its
  own subtrees are moved instead. In run r14 a link leaf stood midway
  between two register groups 128 um apart, each behind a split buffer,
  and those groups arrived last (261 to 263 ps and 278 to 280 ps at SS
  after routing, the rest of the tree at 196 to 248 ps). On run r14's
  placement the step moved 15 subtrees instead of 7, and the link tree's
  spread at this stage's estimate went from 204.7-295.8 ps to
  205.5-262.2 ps.
- ``da2851d``, the record of excepted endpoints (1,861, written to
  ``runs/signoff.csv`` by ``signoff run --only exceptions --record`` on
  run r14's build, whose registers and constraints run r15 shares; run r15
  counted the same 1,861) and an empty ``signoff/pending``.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Placement                     14:00      floorplan of release 1.0's outline
Clock trees and repair        14:06      15 subtrees moved, 1 clock pin restored
Global routing                14:16      0 overflow; setup +50.0 ps, hold +0.4 ps after repair
Detailed routing              14:33      0 violations
ECO, three sessions           14:53      11 cells added, 22 nets rerouted, 0 violations
Finish and views              15:00
Own checks                    15:07      all six pass
Sign-off run                  15:35      28 minutes on 8 cores
============================ ========== ===============================================

The own clock check, run on the detailed-routing database and its SPEF
before the ECO, already gave 33.1 ps of link_clk skew at SS.

2. Verdict
==========

The run ended with the lines below.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_xfer_rdy_link_cycles=6 bench_merge_cycles_per_kdesc=1000 synth_cells=38761
   die_area_um2=41319 core_area_um2=39534 cell_area_um2=7348.2 wire_length_um=7.3222e+05
   power_mw=86.15 period_ns=1 setup_slack_ns=0.027442 hold_slack_ns=0.004741
   SIGNOFF PASS griffin_xae: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: 0 of the own checks and the sign-off run failed

The lock comparison was not applicable because the clone's folder has no
locked copy beside it. The port skew items of link_clk, which failed in
run r14, read:

.. code-block:: text

   port_skew/func/SS/link_clk     pass 0.01856 ns (at most 0.055555), tx_abort_reg/CLK at 0.2044,
                                  mean 0.1858; 0 of 735 port registers over
   port_skew/capture/SS/link_clk  pass 0.019157 ns (at most 0.055555), tx_abort_reg/CLK at 0.2548,
                                  mean 0.2356; 0 of 733 port registers over

The own checks: check-clocks passed in every mode and corner (below),
check-vt (SLVT 2.0% of 50,177 cells), check-x (13 control outputs known
from 20.0 ns), check-occ, check-scan (16 chains, longest 593 flops) and
check-ports (every port within its budget; worst setup margin 31.4 ps at
``cmd_cpl_data[2]``, worst hold margin 18.0 ps at ``cmd_data[1]``).

3. Comparison with runs r12 and r14
===================================

The table compares run r15 with run r12, the release run of release 1.0,
and run r14, the first release run of release 1.1. Timing is from the
sign-off run, and insertion and skew are the own clock check's, at the
latest sink and across the sinks of each clock.

=============================== =================== =================== ===================
Figure                           Run r12 (1.0)       Run r14             Run r15 (1.1)
=============================== =================== =================== ===================
Cells at synthesis               38,144              38,761              38,761
Registers                        8,472               8,574               8,574
Cells placed, taps included      50,630              50,035              50,177
Cell area                        7,349.6 um2         7,341.8 um2         7,348.2 um2
Utilization                      49.4%               49.4%               49.4%
Die                              255.91 x 161.46 um  255.91 x 161.46 um  255.91 x 161.46 um
Wire                             731 mm              738 mm              732 mm
Setup WNS, SS, func              +24.0 ps            +11.8 ps            +27.4 ps
Setup WNS, SS, capture           +24.0 ps            +11.8 ps            +27.4 ps
Setup WNS, SS, shift             +793.5 ps           +800.6 ps           +803.1 ps
Hold WNS, FF, func               +6.4 ps             +7.2 ps             +6.1 ps
Hold WNS, FF, capture            +6.4 ps             +7.2 ps             +4.7 ps
Hold WNS, FF, shift              +6.1 ps             +5.4 ps             +5.3 ps
Static IR drop, VDD              2.71%, 17.1 mV      2.71%, 17.1 mV      2.71%, 17.1 mV
Static IR drop, VSS              2.80%, 17.6 mV      2.80%, 17.6 mV      2.79%, 17.6 mV
Power, workload at SS            86.2 mW             86.1 mW             86.2 mW
Clock pin slew, TT               44.3 ps             41.7 ps             39.2 ps
Port skew, worst item            44.7 ps             67.5 ps             21.2 ps
Timed, excepted endpoints        58,031, 1,765       58,556, 1,861       58,556, 1,861
=============================== =================== =================== ===================

Insertion and skew, latest sink / spread, in ps:

========= ======== ======= ============= ============= =============
Clock     Mode     Corner  Run r12       Run r14       Run r15
========= ======== ======= ============= ============= =============
core_clk  func     SS      336.0 / 74.3  305.7 / 65.5  304.0 / 58.7
core_clk  func     FF      240.1 / 60.6  213.9 / 51.3  211.9 / 45.7
core_clk  capture  SS      345.2 / 74.3  315.8 / 65.5  314.2 / 58.7
core_clk  capture  FF      243.5 / 60.6  218.5 / 51.3  216.7 / 45.7
link_clk  func     SS      243.4 / 59.4  279.8 / 83.8  220.0 / 33.1
link_clk  func     FF      166.9 / 50.8  194.3 / 70.1  149.8 / 32.2
link_clk  capture  SS      293.3 / 59.4  332.7 / 83.8  274.5 / 33.1
link_clk  capture  FF      197.4 / 50.8  226.7 / 70.1  182.8 / 32.2
hclk      func     SS      148.9 / 11.6  136.4 / 8.1   139.1 / 10.5
hclk      func     FF      93.3 / 9.5    88.0 / 9.2    90.1 / 11.0
scan_clk  capture  SS      292.4 / 11.6  267.4 / 8.1   285.1 / 10.5
scan_clk  capture  FF      206.1 / 9.5   192.7 / 9.2   204.8 / 11.0
scan_clk  shift    SS      337.2 / 75.7  331.9 / 83.8  316.8 / 58.7
scan_clk  shift    FF      232.7 / 60.6  226.7 / 70.1  217.2 / 45.7
========= ======== ======= ============= ============= =============

Every figure is within its target of 80 ps of skew and 350 ps of
insertion. The link tree now runs from ``u_ingress.entries[2][72]`` to
``tx_abort``, and scan_clk in shift from bank 0's clock pin (SS) or the
ready queue's (FF) to ``u_exchange.u_merge.s2_op[35]`` (SS) or
``u_tx.beats[5][28]`` (FF). Hold at FF in capture, +4.7 ps, is the
smallest hold margin of the three runs; the ECO's capture session had
estimated +5.9 ps.

The picture ``r15_route.png`` shows run r15's routed layout, drawn by
``make picture PICTURE_DB=build/flow/final.odb``. Placement follows runs
r12 and r14: the same outline, macro places and pins, which the frozen
check compared with release 1.0's floorplan.

4. Record and release
=====================

On the same build, ``signoff run --record`` (15:35 to 15:59 UTC) wrote the
run's 15 main figures to ``runs/signoff.csv`` and ended with ``SIGNOFF
PASS griffin_xae: 28 passed`` (the record check not applicable while
writing). ``signoff run --release``, which applies the release bars and
allows nothing open, then ran on the same build against that record
(16:02 to 16:26 UTC) and ended with the lines below.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS griffin_xae: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock comparison is not applicable in a clone, which has no locked copy
beside it. ``signoff run --only lock`` in the project's working tree, at
the commit that adds this record, passed (2 of 2 items).

5. Not run
==========

``make open-views`` was not run on run r15's views; check-ports read both
timing models. The equivalence check with release 1.0 (``make
equiv-release``) was not run again: the RTL is that of commit ``cf2ba50``,
on which it ran. The bench ran inside run r15's sign-off, 12 of 12 runs
passing, the review run with the stale-entry cases among them.
