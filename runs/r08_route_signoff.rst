.. ============================================================================
.. r08_route_signoff.rst   Routed layout with the r07 fixes
.. ============================================================================

=========================================
Run r08: Routed Layout with the r07 Fixes
=========================================

1. Flow
=======

Run r08 reran the clock trees, repair, routing and the GDS with ``make
finish`` (8 threads) from the stitched database of run r07. The flow is
that of commit ``fc7265c``: SLVT ICGx2 clock gates, the shift repair with
the scan_en case analysis lifted, and slew repair after global routing with
the test nets lifted and a 20% margin. The whole ``signoff run`` (6 cores,
31 minutes) followed from a clean checkout of commit ``de40f20``, and the
own checks and ``make views`` ran on the same database.

2. Results
==========

Twenty-five checks passed, as in run r07, and the remaining misses are a
few picoseconds of shift hold, one pin of slew and the VSS drop. The table
compares the sign-off figures with those of run r07.

============================== ==================== ====================
Figure                          r07                  r08
============================== ==================== ====================
Cells placed, taps included     53,310               53,056
Cell area, utilization          7,451 um2, 49.7%     7,452 um2, 49.7%
Wire length                     738 mm               744 mm
Router violations, deck         0, 0                 0, 0
Setup WNS, SS                   +9.2 ps              +27.6 ps
Hold WNS, func and capture      +3.5 ps              +5.8 ps
Hold WNS, shift                 -72.8 ps (SS)        -6.9 ps (FF)
Slew over the limit, SS         70 pins              1 pin, 324.9 ps
IR drop, VDD and VSS            within, 4.12%        2.71%, 4.12%
Power (workload, SS)            84.4 mW              84.6 mW
Own check, core_clk at SS       403.1 ps, 113.5 ps   367.9 ps, 83.3 ps
Own check, scan_clk in shift    438.3 ps, 164.3 ps   409.5 ps, 142.3 ps
SLVT share                      2.0%                 2.1%
============================== ==================== ====================

The tool's own lines for the misses:

.. code-block:: text

   fail hold/shift/FF: -0.00691 ns (at least 0), u_ahb.hold_wdata[26]_reg/QN to
        reg_req_wdata[26]_reg/D; 24 of 18138 endpoints miss, by 0.09137 ns in all
   fail slew/func/SS: 1 pins over; worst pld_out_data[111]_reg/D 0.3249 ns (at most 0.32)
   fail drop/VSS: 4.1224 % (at most 3), 26 mV at u_exchange.u_sched.u_ready_queue.u_macro
        (115.643, 89.976)
   SIGNOFF FAIL griffin_xae (not signed off): 25 passed; failed: slack, electrical; open: ir

Slack and electrical failed rather than stood open because their rows had
been taken out of ``signoff/pending`` before the run, in the expectation
that the changes would clear them. They are listed again with the figures
above. The worst path of each mode is in ``r08_worst_paths.rst`` and the
layout in ``r08_route.png``.

3. Not done
===========

No ECO round ran on this database, and the shift hold misses are of the
size that one is meant for. The clock gates brought core_clk from 113.5 to
83.3 ps of skew at SS, still 3 ps over the limit, and insertion stays above
350 ps at SS in every mode that uses core_clk. The VSS drop at the ready
queue was not analysed.
