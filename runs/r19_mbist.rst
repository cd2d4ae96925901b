.. ============================================================================
.. r19_mbist.rst   First layout of release 1.3 with the memory test
.. ============================================================================

==========================================
Run r19: Release 1.3 Memory Test, First Run
==========================================

1. Run
======

Run r19 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``c8cd621`` with an empty build folder, from 03:37 to 05:37 UTC on
2026-12-26, followed by the memory test's power and IR runs
(``make signoff-mbist``). It took the release 1.3 RTL, with the memory
test of specification section 16, through release 1.0's floorplan and the
closure stages of release 1.2, with the shift hold margin of the ECO
raised to 10 ps. It is the first layout of release 1.3 and was run to find
what the memory test does to the layout, not as a release run.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Synthesis and scan            03:37      46,232 cells at synthesis (38,843 in run r18)
Placement                     03:44      86 spare units, 1,204 spare cells; setup -131 ps
Clock trees and repair        03:52      setup +0.4 ps and hold +9.6 ps in func after repair
Global routing                04:04      0 overflow; setup +50.0 ps, hold -1.2 ps after repair
Detailed routing              04:26      0 violations
ECO, three sessions           04:54      setup +11.8 ps at SS in func; 8 slew misses left
Finish and views              05:03
Own checks                    05:10      all seven pass
Sign-off run                  05:37      SIGNOFF FAIL, 26 passed
============================ ========== ===============================================

2. Verdict
==========

The run ended with the lines below.

.. code-block:: text

   FAIL  crossings    15 of 16 items passed, 224 s
           fail synchroniser/u_rst_core.stage[2]_reg: logic ahead of
           u_ingress.u_accepting_sync.stage1_reg joins mbist_busy_reg,
           u_exchange.u_bank_xbar.walking_reg and can glitch
   FAIL  electrical   16 of 19 items passed, 240 s
           fail slew/func/SS: 8 pins over; worst _54830_/Y 0.3495 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 242 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1573 s
   PASS  gatesim      24 of 24 items passed, 1601 s
   FAIL  record       10 of 17 items passed, 0 s
   SIGNOFF FAIL griffin_xae (not signed off): 26 passed; failed: crossings,
   electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

The gate-level runs of the bench, the memory-test run among them, passed on
the synthesized and the routed netlist from all four starts. Coverage was
100% of lines and branches, and the mutants 28 of 30 and 19 of 20.

3. Failures and their causes
============================

Crossings. The ingress's ``accepting`` synchronizer takes contexts ready,
which release 1.3 forms as the reset walk's flag AND NOT the memory test's
busy flag. Its input then joins three registers of the core domain, and the
check cannot show that it never glitches. The fix is a synchronizer of its
own for the busy flag. Made inside the ingress, that change passed the
bench, but ``make equiv-release`` then left three partitions not proved
(``u_sched.in_ready``, ``u_ingress.out_ready``, ``ing_ready``), because the
ingress was no longer a black box and EQY took an alias of ``in_ready`` as
a cut point. Commit ``aceaf2c`` puts the synchronizer at the top instead,
where it masks ``desc_valid`` and ``desc_ready``, and leaves the ingress as
release 1.2 has it. The bench passes, ``make equiv-release`` proves 6,087
of 6,087 partitions, both bad cases fail, and the crossings check passes
17 of 17 items on that netlist's floorplan.

Slew. Eight ``pld_out`` port inverters (INVx1) drive about 58 um to the
east edge and reached 321 to 350 ps at SS, against 320 ps. The ECO leaves
nets of that length alone. Commit ``b68e790`` starts every such inverter at
INVx2 before global placement.

Record. The memory test changes the recorded cells, area, wire length,
power and timed endpoints, and adds the bench's window figures. They are
to be recorded from the release candidate's run.

4. Memory-test collars and the frame builder path
=================================================

``make check_floorplan`` with its new collar figure, run on this run's
global placement, found every collar far from its SRAM, since nothing held
them and their read data also feeds the merge pipeline.

.. code-block:: text

   FAIL collar_bank_1_read_pins        135.0 um       <= 20 um, median 89.3, 138 registers
   FAIL collar_bank_2_read_pins        111.6 um       <= 20 um, median 58.8, 138 registers
   FAIL collar_template_read_pins      75.6 um        <= 20 um, median 65.7, 71 registers
   FAIL utilization                    0.498          0.46 +- 0.01

Commit ``b68e790`` holds the collar registers at their SRAMs' read pins and
the stage ID and in-flight tag registers at the centre of the north band
during global placement. On the same netlist, a trial to global routing
gave the figures below; it was not routed in detail.

============================================ ============ ============
Figure                                        unheld       held
============================================ ============ ============
Farthest collar register, banks (um)          34 to 135    11.4 to 18.7
Farthest collar register, template, queue     76, 44       2.6, 4.3
Frame builder path at global placement (ps)   +84.0        +222.0
Frame builder path at global routing (ps)     +19.3        +173.2
Setup at global routing after repair (ps)     +50.0        +10.1
Global-route wire length (mm)                 934          1,030
============================================ ============ ============

Utilization on release 1.0's outline is 0.498 with the memory test's
cells, against the starting utilization of 0.46. The outline is frozen, so
the figure stands in ``signoff/pending``.

5. Compared with run r18
========================

The table compares run r19 with run r18, the release run of release 1.2
(``scripts`` of the sign-off report of each run).

============================= ========== ==========
Figure                         r18        r19
============================= ========== ==========
Cells placed                   50,990     59,442
Cells at synthesis             38,843     46,232
Registers                      8,574      10,025
Cell area (um2)                7,456.6    8,771.5
Utilization, routed (%)        49.7       53.0
Wire (mm)                      751        811
Setup WNS func SS (ps)         +9.9       +11.8
Setup WNS shift SS (ps)        +796.1     +800.2
Setup WNS capture SS (ps)      +9.9       +11.8
Hold WNS func FF (ps)          +5.9       +10.0
Hold WNS shift FF (ps)         +2.8       +7.5
Hold WNS capture FF (ps)       +5.3       +6.5
IR drop, workload (%)          2.80       2.81
Power, workload (mW)           86.3       88.9
Longest scan chain             593        705
Spare cells, share             994, 1.99% 1,204, 2.07%
Farthest register from spares  22.0 um    22.1 um
============================= ========== ==========

Insertion and skew per clock, mode and corner (``make check-clocks``), in ps:

========= ========= ====== ============== ==============
Clock      Mode      Corner r18            r19
========= ========= ====== ============== ==============
core_clk   func      SS     301.2 / 58.6   320.2 / 57.3
core_clk   capture   SS     313.3 / 58.6   329.5 / 57.3
core_clk   func      FF     205.0 / 41.1   220.9 / 44.5
link_clk   func      SS     227.6 / 27.7   238.1 / 37.1
link_clk   capture   SS     269.2 / 27.7   292.2 / 37.1
hclk       func      SS     153.7 / 13.3   160.8 / 13.5
scan_clk   shift     SS     312.5 / 58.6   332.5 / 57.3
scan_clk   capture   SS     270.3 / 13.3   306.9 / 13.5
========= ========= ====== ============== ==============

The worst setup path at SS is now the MBIST_FAIL_BITS read, from the word
select register through the ten collars' slices to the AHB response
register (+11.8 ps in func and capture). Shift hold at FF rose from +2.8 to
+7.5 ps with the ECO's 10 ps margin in shift. The worst hold at FF is
+6.5 ps in capture (``desc_data[28]`` into the ingress FIFO).

6. Power and IR drop of the memory test
=======================================

``make signoff-mbist`` ran ``signoff/griffin_xae_mbist.toml --only
power,ir`` on run r19's layout over three windows of the bench's memory-test
run on the routed netlist, side by side, from 05:37 to 06:00. All three
passed.

================================= ============ ========= ========= ==========
Window                             Time (ns)    Power     VDD drop  VSS drop
================================= ============ ========= ========= ==========
Workload (main sign-off)           whole run    88.9 mW   2.71%     2.81%
All ten memories                   2,050-49,414 83.3 mW   2.71%     2.76%
Bank 7's test alone                37,890-43,010 83.4 mW  2.73%     2.76%
Restore walk, eight banks written  49,414-49,672 92.4 mW  2.71%     2.81%
================================= ============ ========= ========= ==========

The worst points are those of the workload, at the template store (VDD)
and the ready queue (VSS). The SRAMs are held at their specified estimates
in every window, so these figures differ only in the logic's activity and
the macros' pin energy, and the restore walk, which every core reset also
runs, draws the most.

7. Not run
==========

Run r19 was not a release run, so ``signoff run --release``, ``make
open-views`` and the metal-only ECO stage were not run on it.

The layout picture ``r19_route.png`` (``make picture`` on the final
database) draws the memory test's named registers in cyan: the collars
stand spread over the north band rather than at their SRAMs' read pins,
which commit ``b68e790`` corrects.
