.. ============================================================================
.. r18_release.rst   Release run of release 1.2
.. ============================================================================

======================================
Run r18: Release 1.2 Release Run
======================================

1. Run
======

Run r18 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``5284edb`` with an empty build folder, from 22:34 UTC on 2026-12-25 to 00:26 UTC
on 2026-12-26 (1 h 52 min). It took the release 1.2 RTL (REVISION at 0x00C)
through release 1.0's floorplan and the released closure stages from
synthesis, made the spare cells in the placement stage, and ran the
timing ECO, finish, the hand-off views, the seven own checks and the whole
``signoff run``. It also built release 1.0's floorplan from commit
``9d6d2a9`` for the frozen check.

Run r18 differs from run r16 (``r16_release.rst``) in two commits:
``ba814b0``, which joins the spare cells to VDD and VSS before they become
dont_touch, and ``5284edb``, which records the wire length that the spares
add. Its cells and places are those of run r16: the base-layer fingerprint
of both final databases (``scripts/base_layers.tcl``) is 168,112 cells and
the same SHA-256, and their DEF files differ only in the supply nets'
connections. Run r17, of commit ``ba814b0``, was stopped in global
placement.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Placement                     22:40      54 spare sites, 71 units, 994 spare cells
Clock trees and repair        22:46      core_clk 277.1 to 325.0 ps at the tree's estimate
Global routing                22:59      0 overflow; setup +46.3 ps, hold +3.9 ps after repair
Detailed routing              23:18      0 violations
ECO, three sessions           23:47      setup +9.9 ps at SS in func
Finish and views              23:55      final database 23:48
Own checks                    23:59      all seven pass
Sign-off run                  00:26      27 minutes on 8 cores, beside the ECO stage's runs
============================ ========== ===============================================

2. Verdict
==========

The run ended with the lines below.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 55 s
   PASS  frozen       4 of 4 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  slack        54 of 54 items passed, 483 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  clocks       27 of 27 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_xfer_rdy_link_cycles=6 bench_merge_cycles_per_kdesc=1000 synth_cells=38843
   die_area_um2=41319 core_area_um2=39534 cell_area_um2=7456.6 wire_length_um=7.506e+05
   power_mw=86.269 period_ns=1 setup_slack_ns=0.009926 hold_slack_ns=0.002771
   timed_endpoints=58664 exceptions=47 excepted_endpoints=1861 max_delays_ns=1
   SIGNOFF PASS griffin_xae: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: 0 of the own checks and the sign-off run failed

The grid check that failed in run r16 now passes, and the IR check reads
2.71% (17.1 mV) on VDD at the template store and 2.80% (17.6 mV) on VSS at
the ready queue.

The own checks: check-clocks passed in every mode and corner (section 3),
check-vt (SLVT 2.1% of 50,990 cells), check-x (13 control outputs known
from 20.0 ns), check-occ, check-scan (16 chains, longest 593 flops, the
spare flops in none), check-ports (every port within its budget; worst
setup margin 19.8 ps at ``pld_out_data[16]``, worst hold margin 18.0 ps at
``desc_data[47]``) and check-spares:

.. code-block:: text

   pass spare_cells            994            > 0
   pass spare_share            1.99%          1.5% to 2.5% of logic cells
   pass whole_clusters         71 of 71       all
   pass flop                   71             >= 71
   pass farthest_register      22.0 um        <= 25.0 um (u_tx.frame_tail\[0\]_reg)

check-spares of the release commit did not yet look at supply pins. The
check of commit ``27d3f9e``, which does (review finding ER-3), was run on
run r18's final database afterwards and passed (``pass open_supply_pins
0``).

3. Comparison with run r15
==========================

The table compares run r18 with run r15, the release run of release 1.1.
Timing is from the sign-off run, and insertion and skew are the own clock
check's, at the latest sink and across the sinks of each clock.

=============================== =================== ===================
Figure                           Run r15 (1.1)       Run r18 (1.2)
=============================== =================== ===================
Cells at synthesis               38,761              38,843
Registers                        8,574               8,574
Cells placed, taps and fill      50,177              50,990, 994 spares
aside
Cell area                        7,348.2 um2         7,456.6 um2
Utilization                      49.4%               49.7%
Die                              255.91 x 161.46 um  255.91 x 161.46 um
Wire                             732 mm              751 mm
Setup WNS, SS, func              +27.4 ps            +9.9 ps
Setup WNS, SS, capture           +27.4 ps            +9.9 ps
Setup WNS, SS, shift             +803.1 ps           +796.1 ps
Hold WNS, FF, func               +6.1 ps             +5.9 ps
Hold WNS, FF, capture            +4.7 ps             +5.3 ps
Hold WNS, FF, shift              +5.3 ps             +2.8 ps
Static IR drop, VDD              2.71%, 17.1 mV      2.71%, 17.1 mV
Static IR drop, VSS              2.79%, 17.6 mV      2.80%, 17.6 mV
Power, workload at SS            86.2 mW             86.3 mW
Clock pin slew, TT               39.2 ps             40.6 ps
Port skew, worst item            21.2 ps             31.1 ps (scan_clk)
Timed, excepted endpoints        58,556, 1,861       58,664, 1,861
=============================== =================== ===================

Insertion and skew, latest sink / spread, in ps:

========= ======== ======= ============= =============
Clock     Mode     Corner  Run r15       Run r18
========= ======== ======= ============= =============
core_clk  func     SS      304.0 / 58.7  301.2 / 58.6
core_clk  func     FF      211.9 / 45.7  205.0 / 41.1
core_clk  capture  SS      314.2 / 58.7  313.3 / 58.6
core_clk  capture  FF      216.7 / 45.7  210.3 / 41.1
link_clk  func     SS      220.0 / 33.1  227.6 / 27.7
link_clk  func     FF      149.8 / 32.2  159.0 / 29.8
link_clk  capture  SS      274.5 / 33.1  269.2 / 27.7
link_clk  capture  FF      182.8 / 32.2  183.5 / 29.8
hclk      func     SS      139.1 / 10.5  153.7 / 13.3
hclk      func     FF      90.1 / 11.0   97.3 / 10.9
scan_clk  capture  SS      285.1 / 10.5  270.3 / 13.3
scan_clk  capture  FF      204.8 / 11.0  189.4 / 10.9
scan_clk  shift    SS      316.8 / 58.7  312.5 / 58.6
scan_clk  shift    FF      217.2 / 45.7  209.4 / 41.4
========= ======== ======= ============= =============

Every figure is within its target of 80 ps of skew and 350 ps of
insertion. Setup at SS fell from +27.4 ps to +9.9 ps. The worst path ends
at ``u_frame.slot_state[0][0]`` in the frame builder, from
``u_frame.ctx_slot[1]``, one of the areas that took extra spare units, and
its placement moved around them. Hold at FF in shift, +2.8 ps, is the
smallest hold margin of the releases. Both are met. The spare cells and
their tie nets added 108 um2 of cell area (1.5%) and 2.5% of wire.

The picture ``r18_route.png`` shows run r18's routed layout with the spare
cells in magenta, drawn by ``make picture
PICTURE_DB=build/flow/final.odb``: clusters on a 20 um lattice over the
north band, sites moved into the bank channels and along the edges, and
the larger clusters of several units over the merge pipeline, the
scheduler and the frame builder.

4. Not run
==========

``signoff run --release`` and ``make open-views`` were not run on run
r18's build; check-ports read both timing models. The lock comparison is
not applicable in a clone.

5. Tests ahead of the RTL
=========================

The bench's REVISION checks (commit ``71ab000``) were run on the release
1.1 RTL (commit ``a9cd203``) before the RTL changed, with ``signoff run
signoff/griffin_xae.toml --only design,bench``. Five of the twelve runs
failed, every error a REVISION read of 0, and the other seven passed with
their figures unchanged:

.. code-block:: text

   FAIL  bench        13 of 18 items passed, 155 s
     fail run/test=ahb: BENCH FAIL: 10 errors in test ahb, after: ERROR 1880.123 ns:
       REVISION reads 0x00000000 (RELEASE 0x00, METAL 0x00), model 0x00001200 (RELEASE 0x12, METAL 0x00)
     fail run/test=reset_core,...: BENCH FAIL: 12 errors in test reset_core
     fail run/test=reset_link,...: BENCH FAIL: 9 errors in test reset_link
     fail run/test=reset_ahb,...: BENCH FAIL: 12 errors in test reset_ahb
     fail run/test=reset_min,...: BENCH FAIL: 23 errors in test reset_min

On the release 1.2 RTL the bench passed 18 of 18 items, in ``make test``
and in run r18.
