.. ============================================================================
.. r14_release.rst   Release run of release 1.1, not signed off
.. ============================================================================

======================================
Run r14: Release 1.1 Release Run
======================================

1. Run
======

Run r14 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``2ab08eb`` with an empty build folder, from 10:52 to 13:02 UTC on
2026-12-25 (2 h 10 min). It took the release 1.1 RTL through the released
scripts, floorplan and closure stages from synthesis: scan replacement,
floorplan, power grid, placement, scan stitching, clock trees, routing, the
three ECO sessions, finish, the hand-off views, the six own checks and the
whole ``signoff run``. It also built release 1.0's floorplan from commit
``9d6d2a9`` for the frozen check.

Run r13, the development run of the same RTL (flow of commit ``e0ec53f``),
went before it. It reached the final timing report and stopped there with
``invalid command name "NULL"``, because the tree builder had left the CLK
pin of one in-flight gate clone
(``u_exchange.u_inflight.entry[3].u_gate.u_icg_leaf_16``) without a net,
so one register had no clock. Its ECO's func session had read setup
+22.6 ps at SS and hold +5.2 ps at FF (the ECO's own estimates, the figures
of the run table), and no sign-off ran on it. ``cts.tcl`` now puts such
pins back on their
select's net and stops on any clock pin without one (commit ``2ab08eb``),
and run r14 restored that one pin.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Placement                     10:58      floorplan of release 1.0's outline
Clock trees and repair        11:04      1 clock pin restored, 7,722 core sinks
Global routing                11:19      setup +50.3 ps, hold +7.1 ps after repair
Detailed routing              11:42      0 violations
ECO, three sessions           12:19      61 cells added, 123 nets rerouted, 0 violations
Finish and views              12:31
Own checks                    12:37      check-clocks: 3 misses
Sign-off run                  13:02      22 minutes on 8 cores
============================ ========== ===============================================

2. Verdict
==========

The run ended with the lines below.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 37 s
         fail listed: 3 [[allow]] names that match no finding: constant_output
         cmd_cpl_data[19], constant_output cmd_cpl_data[20], constant_output cmd_cpl_data[21]
   PASS  frozen       4 of 4 items passed, 102 s
   FAIL  clocks       23 of 27 items passed, 1306 s
         fail port_skew/func/SS/link_clk: 0.066949 ns (at most 0.055555),
         u_ingress.write_binary[1]_reg/CLK at 0.2608, mean 0.1939; 9 of 735 port registers over
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 1861, recorded as 1765 (within 0.02)
   SIGNOFF FAIL griffin_xae (not signed off): 26 passed; failed: structure, clocks, record;
   not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: 2 of the own checks and the sign-off run failed

The clocks check also failed the same port skew in func at TT (58.3 ps)
and in capture at SS and TT (67.5 ps and 58.7 ps). The ECO's shift session
took three delay buffers off the link leg of scan_clk, which aligned the
link tree's latest sinks with the core tree's but cannot narrow the link
tree itself. Release 1.1 is not signed
off. The three failures have these causes:

- structure: the completion record's bits [21:19] carry the tag now, so
  they left the list of constant outputs (``signoff/griffin_xae.toml``,
  commit ``3039f7f``). The structure check then passed on run r14's
  database.
- record: the 24 tag flops of the transmit side's frame queue are reached,
  like its 112 other flops, by the link_clk-to-core_clk maximum delay and
  its hold false path, in func and capture (+96 endpoints). The figure is to
  be recorded by the release run that signs release 1.1 off.
- clocks and the own clock check: the link_clk tree spread 91 ps at clock
  tree synthesis on this placement, against 68 ps in run r12. After repair
  and the ECO it is 83.8 ps at SS, from ``u_ingress.entries[1][57]`` to
  ``u_ingress.write_binary[1]``, 3.8 ps over the 80 ps target, and the port
  registers of link_clk spread 67.5 ps against the 55.6 ps of the port
  skew limit. scan_clk in shift, which joins the trees, spreads by the same
  83.8 ps. Both stand in ``signoff/pending``. No fix was tried in this run.

The own checks other than check-clocks passed: check-vt (SLVT 2.1% of
50,035 cells), check-x (13 control outputs known from 20.0 ns), check-occ,
check-scan (16 chains, longest 593 flops) and check-ports (worst setup
margin 28.1 ps at ``cmd_cpl_data[2]``; 24 command outputs now have arcs).

3. Comparison with run r12
==========================

The table compares run r14 with run r12, the release run of release 1.0.
Timing is from the sign-off run, and insertion and skew are the own clock
check's, at the latest sink and across the sinks of each clock.

=============================== =================== ===================
Figure                           Run r12 (1.0)       Run r14 (1.1)
=============================== =================== ===================
Cells at synthesis               38,144              38,761
Registers                        8,472               8,574
Cells placed, taps included      50,630              50,035
Cell area                        7,349.6 um2         7,341.8 um2
Utilization                      49.4%               49.4%
Die                              255.91 x 161.46 um  255.91 x 161.46 um
Wire                             731 mm              738 mm
Setup WNS, SS, func and capture  +24.0 ps            +11.8 ps
Setup WNS, SS, shift             +793.5 ps           +800.6 ps
Hold WNS, FF, func and capture   +6.4 ps             +7.2 ps
Hold WNS, FF, shift              +6.1 ps             +5.4 ps
Static IR drop, VDD              2.71%, 17.1 mV      2.71%, 17.1 mV
Static IR drop, VSS              2.80%, 17.6 mV      2.80%, 17.6 mV
Power, workload at SS            86.2 mW             86.1 mW
Clock pin slew, TT               44.3 ps             41.7 ps
Timed, excepted endpoints        58,031, 1,765       58,556, 1,861
=============================== =================== ===================

Insertion and skew at SS, in ps:

=========== ======== ================ ================
Clock        Mode     Run r12          Run r14
=========== ======== ================ ================
core_clk     func     336.0 / 74.3     305.7 / 65.5
core_clk     capture  345.2 / 74.3     315.8 / 65.5
link_clk     func     243.4 / 59.4     279.8 / 83.8
link_clk     capture  293.3 / 59.4     332.7 / 83.8
hclk         func     148.9 / 11.6     136.4 / 8.1
scan_clk     capture  292.4 / 11.6     267.4 / 8.1
scan_clk     shift    337.2 / 75.7     331.9 / 83.8
=========== ======== ================ ================

At FF every clock is within both targets (link_clk 70.1 ps of skew in func
and capture, scan_clk 70.1 ps in shift).

The picture ``r14_route.png`` shows run r14's routed layout. Placement
follows run r12's: the same outline, macro places and pins, which the
frozen check compared with release 1.0's floorplan.

4. Not run
==========

``signoff run --record`` and ``--release`` were not run on this build,
because it is not signed off. The hand-off views were built and passed
check-ports, and ``make open-views`` was not run on them.
