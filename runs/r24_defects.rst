.. ============================================================================
.. r24_defects.rst   Layout and sign-off of the defect mends
.. ============================================================================

==============================================
Run r24: Layout and Sign-Off of the Mended RTL
==============================================

1. Runs
=======

Three layouts took the mends through the flow, each ``make signoff
NUM_THREADS=8`` in a clean clone with an empty build folder, with release
1.0's floorplan and the released closure stages.

==== ========== ============================================= ==========================
Run  Commit     Content                                        Reached
==== ========== ============================================= ==========================
r22  979b814    RTL of 57936df, via resistance in the final    func ECO, stopped at 16:40
                extraction, scan_en timed in shift
r23  4a5790b    mended RTL, bench of 57936df                   func ECO, stopped at 18:00
r24  11a5c7b    mended RTL and bench, scan_en to scan_out      sign-off
                over two cycles; ``10916ce`` from the ECO on
==== ========== ============================================= ==========================

Run r22's shift repair after the clock tree reported setup -2,264 ps at
the ``scan_out`` ports. The 6.0 ns input delay that gives ``scan_en`` its
4.0 ns budget and the 4.0 ns output budget of ``scan_out`` leave nothing
for the port gate between them, since both count within one scan_clk
cycle. The tester strobes ``scan_out`` only in a cycle that begins with
``scan_en`` at 1, so commit ``8a8f31e`` gives that path two cycles, and the
bench's scan flush asserts the rule. A timing session on run r22's routed
database with that SDC (placement parasitics, SS) read shift setup 0.0 ps,
which is time borrowed at the clock controllers' ``scan_en`` latches, and
hold -28.4 ps at scan flop SE pins, which the ECO's shift hold repair
covers.

Run r23 reached global routing with setup +40.1 ps and hold +5.9 ps after
repair, routed with no violation, and its func ECO read setup +10.3 ps at
SS and hold +5.1 ps at FF. It also left 39 slew misses at SS, up to 337 ps
against 320 ps, on ``scan_en`` nets to the in-flight entries' clock gates:
its shift repair after the clock tree had worked on the ``scan_en`` paths
to ``scan_out`` (-2,386 ps) without the multicycle. It was stopped for run
r24, which carries the multicycle.

Run r24 started at 17:04 UTC on commit ``11a5c7b``. Its func ECO stopped
after detailed routing:

::

  [ERROR ODB-0372] Attempt to disconnect iterm _67186_/B of dont_touch net net5935
  Error: eco.tcl, 323 ODB-0372

The ECO holds every net longer than 50 um, and a move of the setup repair
tried to take a load off such a net. Commit ``10916ce`` left out buffer
removal, and the resumed session stopped on the same pin. Commit
``af8ee77`` lets the setup repair only resize and swap Vt. Each time the
clone was moved to the new commit and ``make signoff`` resumed: the stage
stamps kept every stage up to detailed routing and its extraction, whose
inputs had not changed, and reran the ECO and everything after it. The
setup repair then met its 5 ps margin with 21 cells resized (8 up, 13 Vt
swaps).

2. Run r24
==========

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Clock trees and repair        17:27      shift setup 0.0 ps (latch time borrowing), hold
                                         +14.9 ps after repair
Global routing                17:59      setup +41.2 ps, hold +5.2 ps after repair
Detailed routing              18:31      0 violations
ECO, three sessions           19:25      func setup +6.6 ps at SS, hold +5.5 ps at FF;
                                         21 cells resized, none added by the setup repair
Finish and views              19:36      views from ``final.spef`` with via resistance
Own checks                    19:45      all seven pass (section 3)
Sign-off run                  20:17      ``SIGNOFF FAIL``, 26 passed (section 4)
============================ ========== ===============================================

The memory test's power and IR runs (``signoff/griffin_xae_mbist.toml``
over the three windows of ``make signoff-mbist``) were started by hand on
the final database beside the sign-off run, each with ``-j 2`` and an
``--out`` of its own, and all passed:

============= ========== ============ ============
Window         Power      VDD drop     VSS drop
============= ========== ============ ============
all ten        82.8 mW    2.71%        2.79%
bank 7         82.9 mW    2.73%        2.78%
restore walk   92.9 mW    2.71%        2.83%
============= ========== ============ ============

3. Own checks
=============

``make check-clocks`` read ``final.spef``, which now carries via
resistance. Every clock meets the 80 ps skew and 350 ps insertion targets,
with little to spare in shift and capture:

============ ======== ========== =========== ==========
Mode         Corner   Clock      Insertion   Skew
============ ======== ========== =========== ==========
func         SS       core_clk   332.9 ps    79.1 ps
func         SS       link_clk   239.2 ps    40.8 ps
func         SS       hclk       160.1 ps    17.1 ps
shift        SS       scan_clk   340.6 ps    79.1 ps
capture      SS       core_clk   343.0 ps    79.1 ps
capture      SS       link_clk   298.8 ps    40.8 ps
============ ======== ========== =========== ==========

Release 1.2's run r18 read at most 58.6 ps of skew and 313.3 ps of
insertion without via resistance, on another netlist, so the two runs do
not measure the via resistance's share alone.

``make check-ports`` passed every interface, worst setup margin 20.6 ps
(``ahb_hsel`` to ``ahb_hreadyout``, SS) and worst hold margin 21.0 ps
(``cmd_data[54]``, FF). ``check-vt``: SLVT 1.6% of 59,966 cells.
``check-scan``: 16 chains, the longest 709 flops, every chain shifts.
``check-spares``: 1,218 cells in 87 whole clusters, 2.07%, farthest
register 22.3 um. ``check-x`` and ``check-occ`` passed.

4. Sign-off
===========

::

  FAIL  structure    6 of 7 items passed, 52 s
  OPEN  electrical   16 of 19 items passed, 428 s
  PASS  slack        54 of 54 items passed, 430 s
  PASS  ir           2 of 2 items passed, 1094 s
  PASS  clocks       27 of 27 items passed, 1663 s
  PASS  gatesim      24 of 24 items passed, 1894 s
  PASS  mutants      2 of 2 items passed, 1903 s
  OPEN  record       8 of 17 items passed, 0 s
  figures: synth_cells=46417 cell_area_um2=8839.6 wire_length_um=9.1844e+05
  power_mw=88.639 setup_slack_ns=0 hold_slack_ns=0.008346 timed_endpoints=77781
  exceptions=48 excepted_endpoints=1901 multicycles=3
  SIGNOFF FAIL griffin_xae (not signed off): 26 passed; failed: structure;
  open: electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

Setup is +6.6 ps at SS in func and capture (``entry_xid`` to bank 7's
address), and 0 ps in shift, where ``scan_en`` borrows time at the clock
controllers' latches. Hold is +8.3 ps (capture), +9.8 ps (shift) and
+10.0 ps (func) at FF. IR drop of the workload is 2.71% on VDD and 2.83%
on VSS. The ``make signoff-mbist`` step that follows the sign-off run was
stopped, and its three windows' figures are those of section 2.

``signoff run --only structure`` on this build with commit ``845025d``
passed 7 of 7 items.

The slew check fails on three pins at SS in every mode: ``_70633_/A1`` at
327.0 ps, ``_70968_/A2`` at 324.1 ps and ``_46512_/A2`` at 324.0 ps
against 320 ps. Each sits at the far end of a net of 100 or 123 um driven
by a BUFx3 that placement repair inserted; the ECO's sessions repair
setup and hold but no slew, and the ECO's report counted the same three.
They stand in ``signoff/pending`` with these figures. A stronger driver on
the two nets, sized in the ECO's func session, is the next fix; it was
not run.

The structure check failed on seven names of the unread-input allowance,
``cmd_data[54:48]``, which POST_STATUS now reads (``status_upper``).
Commit ``845025d`` removes them from ``signoff/griffin_xae.common.toml``,
and the structure check then passed on this build; the whole sign-off run
was not repeated.

The record check compares with release 1.2's record, which the mends and
the memory test move, and stays open until a recording run on a passing
build.
