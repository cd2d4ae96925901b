.. ============================================================================
.. r12_release.rst   Release run of release 1.0
.. ============================================================================

=================================
Run r12: Release 1.0 Release Run
=================================

1. Run
======

Run r12 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``9d6d2a9``, with an empty build folder. It ran from 03:15 to 05:16 UTC on 2026-12-25 (2 h 1 min)
and rebuilt every stage: synthesis, scan replacement, floorplan, power
grid, placement, scan stitching, clock trees, routing, the three ECO
sessions, finish, the hand-off views, the six own checks and the whole
``signoff run``. Its stages up to clock tree repair came out byte for byte
equal to run r10's. Its ECO sessions read the same figures as run r11's, and
every own check and sign-off figure below equals run r11's.

Two earlier clean clones, of commits ``6dd3669`` and ``c208b1e``, were
stopped during placement and synthesis, because the commit to be released
changed (the rising-edge clock measurement and the ECO's scan_clk legs,
then the views' SDC digits and the port-arc check). Neither reached a
result.

============================ ========== ===============================================
Stage                         Finished   Notes
============================ ========== ===============================================
Placement                     03:22      from the clean clone at 03:15
Clock trees and repair        03:32
Global routing                03:45      setup +50.0 ps, hold +12.9 ps after repair
Detailed routing              04:06      0 violations
ECO, three sessions           04:39      27 cells added, 55 nets rerouted, 0 violations
Finish and views              04:49
Own checks                    04:54
Sign-off run                  05:16      22 minutes on 8 cores
============================ ========== ===============================================

2. Verdict
==========

The run ended with the lines below.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 411 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS griffin_xae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: 0 of the own checks and the sign-off run failed

On the same build, ``signoff run --record`` (05:17 to 05:46 UTC) wrote the
run's figures to ``runs/signoff.csv``, and ``signoff run --release`` (05:46
to 06:07 UTC), which applies the release bars and allows nothing open, then
gave ``SIGNOFF PASS griffin_xae: 28 passed``.

The lock comparison was not applicable because the clone's folder has no
locked copy beside it. It passed in run r11's sign-off run of the same
commit. The main figures are below, equal to run r11's.

============================== ===================================================
Figure                          Run r12
============================== ===================================================
Setup WNS, SS                   +24.0 ps (func and capture), +793.5 ps (shift)
Hold WNS, FF                    +6.1 ps (shift), +6.4 ps (func and capture)
Worst slew                      299.2 ps at SS, no pin over 320 ps
Clock pin slew, TT              44.3 ps (``u_exchange.u_merge.s3_ctx[106]``)
Static IR drop                  VDD 2.71% (17.1 mV, template store),
                                VSS 2.80% (17.6 mV, ready queue)
Power, workload at SS           86.2 mW, 64.1 mW in the SRAMs (estimate)
Cells, area                     50,630 placed, 7,349.6 um2, utilization 49.4%
Wire                            731 mm, 0 router violations
Excepted endpoints              1,765 of 58,031, from 47 exceptions
Coverage, mutants               100% and 100%; 29 of 30 and 20 of 20
============================== ===================================================

3. Own checks
=============

Every own check passed. The clock report's figures are those of
``doc/integration.rst`` section 4.2.

================= ====================================================================
Check              Result
================= ====================================================================
check-clocks       0 misses; worst SS shift 337.2 ps and 75.7 ps, capture core_clk
                   345.2 ps
check-vt           SLVT 2.3% of 50,630 cells
check-x            13 control outputs known from 20.0 ns
check-occ          every clock select check passed
check-scan         16 chains shifted, longest 585 flops
check-ports        every budgeted port within its budget, worst 11.8 ps
                   (``cmd_cpl_data[11]``, setup at SS)
================= ====================================================================

4. Views
========

``make signoff`` built every view of ``doc/integration.rst`` section 1.1 in
``build/views``. ``make open-views`` then read them once: 

.. code-block:: text

   lef      griffin_xae 255.906 x 161.460 um, 1618 pins, site class BLOCK
   liberty  griffin_xae_slow.lib: cell griffin_xae, 1631 pins
   liberty  griffin_xae_fast.lib: cell griffin_xae, 1631 pins
   gds      top cell griffin_xae, 255.906 x 161.460 um, 139 cells, 43 layers

The abstract was read with the platform's technology, cell and SRAM LEFs,
and each timing model alone. The netlist, DEF, SPEF and SDC files were
written from the database that the sign-off run judged and were not opened
again. The SDC carries the derates of the constraints in full (0.950 and
1.050, 0.900 and 1.100 on the SRAMs).

5. Not run
==========

No timing was run at a chip level against the views, and the views were
not compared with a later build. The ``open-views`` target was added after
commit ``9d6d2a9`` and was run on this run's views from a later commit.
