.. ============================================================================
.. r25_read_length.rst   Layout and sign-off of the read-length mend
.. ============================================================================

===================================================
Runs r25 and r26: Layout of the Read-Length Mend
===================================================

1. Mend and bench
=================

Commit ``76e2a75`` has OPEN of an FC-NVMe read (``nvme`` 1, ``write`` 0)
write its ``length`` to ``bytes_received``, which a read never merges into
and which the ERSP sends in bytes 8 to 11. The bench of commit ``1bc810a``
gives the reference model the same rule and adds a directed case to run
``review``: OPEN 60 (read, 4,096 bytes) and OPEN 61 (read, 0 bytes), their
POST_STATUS, reads of 1, 65,536, 2,097,152 and 4,194,303 bytes, a REQUEUE of
a read's ERSP, an exchange reopened from write to read and from read to
write, two FCP reads and two descriptors sent to an FC-NVMe read.

``signoff run --only lock,design,bench`` on the RTL of ``586baea`` (its
``rtl/xae_merge.sv`` in a scratch copy of the tree) failed ten of the
twelve runs. Only ``merge`` and ``mbist`` passed, since they send no ERSP
of an FC-NVMe read with a nonzero length:

::

  BENCH FAIL: 5 errors in test workload
  BENCH FAIL: 38 errors in test review
  BENCH FAIL: 6 errors in test full
  BENCH FAIL: 8 errors in test ahb
  BENCH FAIL: 40 errors in test reset_core
  BENCH FAIL: 40 errors in test reset_link
  BENCH FAIL: 40 errors in test reset_min
  BENCH FAIL: 27 errors in test random      (seed=1)
  BENCH FAIL: 30 errors in test random      (seed=2, link_ns=0.95)
  BENCH FAIL: 8 errors in test capture

The first error of the directed case reads:

::

  ERSP of FC-NVMe reads of 4,096 and 0 bytes: ERSP 1 of xid 60 has beat 4
  0000000000000000, 0000100000000000 expected. IS 3.3, ERSP bytes 8 to 11:
  the transferred length is bytes_received, which OPEN of an FC-NVMe read
  sets to its length (IS 3.2), so 4096 and not 0

On the mended RTL the same command passed lock, design and bench (18 of 18
items, all twelve runs BENCH PASS). ``signoff run --only
lock,design,bench,coverage,mutants`` on commit ``bac9321`` passed all five
groups, with the mutant survivors of run r19 (2, 5 and 98).

2. Runs
=======

==== ========== ============================================== ==========================
Run  Commit     Content                                         Reached
==== ========== ============================================== ==========================
r25  76e2a75    read-length mend, the ECO's slew drivers        own checks, stopped at
                (``a9a66ba``), bench ``bac9321``                00:35 before the sign-off
                                                                run
r26  08a948a    r25's database up to detailed routing, and the  sign-off
                ECO's clock step (first attempt on ``c40c24f``)
==== ========== ============================================== ==========================

Run r25 was ``make route`` then ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone, started at 21:39 UTC on commit
``76e2a75``. The clone was moved to ``a9a66ba``, ``8a16105`` and
``bac9321`` while it placed and routed: those commits change the ECO, the
Makefile's sign-off arguments and the bench, none of which a stage before
the ECO reads, and the stage stamps confirmed that by content.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Synthesis                     21:40      46,389 cells
Placement and scan stitch     21:51      48,708 placed cells, 1,204 spares; setup
                                         -106 ps before the tree
Clock trees and repair        22:04      setup +0.9 ps, hold +9.6 ps after repair
Global routing                22:32      no overflow; setup +32.7 ps, hold +1.5 ps
                                         after repair
Detailed routing              23:11      0 violations, 916 mm of wire
ECO, three sessions           00:01      func setup +4.7 ps at SS; slew misses 12 to 0
                                         (8 drivers strengthened)
Finish and views              00:24
Own checks                    00:35      ``check-clocks`` failed (section 3)
============================ ========== ===============================================

3. Run r25's clock misses
=========================

``make check-clocks`` on run r25's final database failed core_clk at SS in
every mode:

::

  FAIL func     slow  core_clk  sinks  9230  insertion  366.7 ps  skew   83.0 ps
  FAIL shift    slow  scan_clk  sinks 10076  insertion  376.7 ps  skew   83.0 ps
  FAIL capture  slow  core_clk  sinks  9230  insertion  375.2 ps  skew   83.0 ps

The fast corner and the link and hclk trees passed. Run r24's tree had
read 332.9 ps and 79.1 ps in func. The clock path to the latest sink
(``entry_draining[0]_reg``, routed, SS) showed where the time went. The
AO222 core select drove 9.4 fF in r25, against 1.9 fF in r24, at 55.8 ps of
slew and 61.1 ps of delay (44.9 ps in r24). Its one load, the root buffer
``clkbuf_regs_0_``, stood 45 um from the select, where r24's stood beside
it. The tree builder's step that moves a buffer more than 20 um from the
centre of its loads had carried the root away. Every core_clk sink paid
about 25 ps for that. Skew was set by bank 0's SRAM, whose clock arrived
15.6 ps ahead of the earliest register, and by the 30 sinks of one leaf
behind a level-4 buffer with 15 loads (64.9 fF).

Commit ``c40c24f`` adds a clock step to the timing ECO, ahead of its func
session. It moves the core root back beside the select and gives an SRAM
that is clocked more than 10 ps ahead of its tree's earliest register a
clock buffer at its pin. It repairs nothing else. On r25's routed database
the step moved ``clkbuf_regs_0_`` and buffered bank 0's clock, rerouted 4
nets with no violation, and ``scripts/clock_report.tcl`` on its extracted
result read core_clk at 331.5 ps of insertion and 71.5 ps of skew (func,
SS). The clock tree stage itself is unchanged, so a new layout can meet
the same relocation; the ECO's step then mends it.

Run r25's own checks otherwise passed: ``check-vt`` (SLVT 2.6% of 60,896
cells), ``check-x``, ``check-occ``, ``check-scan`` (16 chains, the longest
709 flops), ``check-ports`` and ``check-spares`` (1,204 cells in 86 whole
clusters, 2.02%, farthest register 22.2 um). Run r25 was stopped at the
start of its sign-off run to give run r26 the machine.

4. Run r26
==========

Run r26 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone whose build folder held a copy of run r25's stages up to detailed
routing and its extraction. Their stamps matched by content, so make
started at the ECO's clock step. It first ran on commit ``c40c24f`` at
00:02 UTC. Its shift session then reported hold -4.0 ps at FF with no
repair: the session's scan_clk leg alignment keeps its buffer delay in a
variable named ``step``, which overwrote the ECO's own step name and
switched the hold repair off. Commit ``08a948a`` renames the ECO's
variable, and run r26 was started again at 01:01 on that commit, from the
clock step, with the clone moved to ``b7c9860`` (``signoff/pending``)
before its sign-off run. The clock step and the func session gave the same
reports as in the first attempt, to the digit.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
ECO clock step                01:15      root moved, bank 0's clock buffered, 4 nets
                                         rerouted, no violation
ECO func session              01:37      setup +3.4 ps at SS, hold +5.4 ps at FF; slew
                                         misses 12 to 0 (8 drivers strengthened)
ECO shift session             01:57      link scan_clk leg -5 delay buffers, tree spread
                                         71.7 ps at SS; 108 hold buffers, hold +9.7 ps
ECO capture session           02:00      setup +5.8 ps at SS, hold +9.7 ps at FF
Finish and views              02:19      views from ``final.spef``
Own checks                    02:34      all seven pass (section 5)
Sign-off run                  03:23      ``SIGNOFF FAIL``, 25 passed (section 6)
============================ ========== ===============================================

The flow's final timing reports (``final.spef``, one corner a session)
read setup +5.8 ps (func and capture, SS) and 0.0 ps in shift, and hold
+9.7 ps at FF in every mode.

5. Own checks
=============

``make check-clocks`` on run r26's final database passed every clock:

============ ======== ========== =========== ==========
Mode         Corner   Clock      Insertion   Skew
============ ======== ========== =========== ==========
func         SS       core_clk   333.2 ps    71.7 ps
func         SS       link_clk   260.5 ps    57.7 ps
func         SS       hclk       167.5 ps    18.3 ps
shift        SS       scan_clk   343.0 ps    71.7 ps
capture      SS       core_clk   342.0 ps    71.7 ps
capture      SS       link_clk   338.9 ps    57.7 ps
============ ======== ========== =========== ==========

``make check-ports`` passed every interface, worst setup margin 23.6 ps
(``cmd_ready``, SS) and worst hold margin 18.3 ps (``cmd_data[10]``, FF).
``check-vt``: SLVT 2.6% of 60,910 cells. ``check-scan``: 16 chains, the
longest 709 flops, every chain shifts. ``check-spares``: 1,204 cells in
86 whole clusters, 2.02%, farthest register 22.2 um. ``check-x`` and
``check-occ`` passed.

6. Sign-off
===========

::

  FAIL  lvs          6 of 7 items passed, 482 s
  PASS  electrical   19 of 19 items passed, 1018 s
  FAIL  parasitics   0 of 3 items passed, 1020 s
  PASS  slack        54 of 54 items passed, 1027 s
  PASS  ir           2 of 2 items passed, 2051 s
  FAIL  routing      5 of 6 items passed, 2125 s
  PASS  clocks       27 of 27 items passed, 2403 s
  PASS  gatesim      24 of 24 items passed, 2929 s
  PASS  mutants      2 of 2 items passed, 2999 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=46379 cell_area_um2=8922.9 wire_length_um=9.162e+05
  power_mw=89.242 setup_slack_ns=0 hold_slack_ns=0.009709 timed_endpoints=77831
  exceptions=48 excepted_endpoints=1905 multicycles=3
  SIGNOFF FAIL griffin_xae (not signed off): 25 passed; failed: routing, lvs,
  parasitics; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +5.8 ps at SS in func and capture (``entry_xid[158]`` into the
merge), and 0 ps in shift, where ``scan_en`` borrows time at the clock
controllers' latches. Hold is +9.7 ps at FF in every mode. Slew now passes
at every corner. IR drop of the workload is 2.71% on VDD and 2.82% on VSS,
at 89.2 mW. Lock reads N/A in the clone, which has no locked files beside
it.

Routing, LVS and parasitics fail on the same two nets:

::

  fail opens: 2 of 61794 nets open: net19500 (eco_slew_619503/Y on M1 at
  110.630 119.106 um does not reach place5959/A), net19497
  (u_exchange.u_bank_xbar.bank[0].u_bank.u_macro/clk on M4 at 46.100
  2.604 um does not reach eco_sram_clock_119500/Y)

Each is the output net of a buffer that the timing ECO inserted ahead of
``global_route -start_incremental``: the clock step's buffer at bank 0's
clock pin, and a func-session slew buffer behind a driver that is not a
buffer. In ``7_3_eco_clock.odb`` and ``final.odb`` both nets have no wire
and no route guides. The clock controllers' buffers, inserted at the same
point of the func session, were routed; why they were was not
established. The ECO's DRC count of 0 does not see an unrouted net. Starting the
incremental route before the ECO's first edit is the mend; it was not run.
A scratch session on run r26's ``7_3_eco.odb`` that reconnected one pin of
each net after ``global_route -start_incremental`` was stopped unfinished
when the work landed.

The memory test's power and IR runs (``signoff/griffin_xae_mbist.toml``
over the three windows of ``make signoff-mbist``) were started by hand on
the final database at 02:06, each with ``-j 2`` and an ``--out`` of its
own, and all passed. ``make signoff``'s own ``signoff-mbist`` step was
stopped.

============= ========== ============ ============
Window         Power      VDD drop     VSS drop
============= ========== ============ ============
all ten        83.4 mW    2.71%        2.78%
bank 7         83.5 mW    2.73%        2.78%
restore walk   93.2 mW    2.71%        2.81%
============= ========== ============ ============

``signoff/pending`` lists the three failures with these figures, and the
starting utilization of 0.499 against 0.46, which conflicts with the frozen
outline.
