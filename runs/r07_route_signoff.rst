.. ============================================================================
.. r07_route_signoff.rst   Routed layout with escaped port names
.. ============================================================================

===========================================
Run r07: Routed Layout with Escaped Port Names
===========================================

1. Flow
=======

Run r07 reran scan stitching, the clock trees, repair, routing and the GDS
with ``make finish`` (8 threads) at commit ``5601111``, from the placement
of run r06. The whole ``signoff run`` (6 cores) followed from a clean
checkout of commit ``67339a2``, which holds the same flow and the bench
that runs the capture test on scan chains. It took 32 minutes.

2. Results
==========

Twenty-five checks passed, among them the deck, LVS, routing, the RTL and
netlist comparisons, the gate-level bench of both netlists, crossings,
clocks and power. The table compares the sign-off figures with run r06.

============================== ==================== ====================
Figure                          r06                  r07
============================== ==================== ====================
Cells placed                    52,056               53,310
Cell area, utilization          7,359 um2, 49.4%     7,451 um2, 49.7%
Wire length                     737 mm               738 mm
Router violations, deck         0, 0                 0, 0
Setup WNS, SS                   -1.0 ps              +9.2 ps
Hold WNS, func and capture      -27.3 ps             +3.5 ps (FF)
Hold WNS, shift                 -40.9 ps             -72.8 ps (SS)
Power (workload, SS)            not run              84.4 mW
IR drop                         not run              VDD passes, VSS 4.12%
Slew over the limit, SS         49 pins              70 pins
Own check, core_clk at SS       361.9 ps, 80.0 ps    403.1 ps, 113.5 ps
============================== ==================== ====================

The verdict was ``SIGNOFF FAIL`` on three items:

.. code-block:: text

   fail hold/shift/SS: -0.072823 ns (at least 0), scan_in[6] to
        u_exchange.u_inflight.entry[4].context_q[97]_reg/SI; 8 of 18138 endpoints miss
   fail slew/func/SS: 70 pins over; worst _55420_/A2 0.4667 ns (at most 0.32),
        u_hclk_mux.u_select/A2 0.4478 ns (at most 0.32)
   fail drop/VSS: 4.1222 % (at most 3), 26 mV at u_exchange.u_sched.u_ready_queue.u_macro
        (115.643, 89.976)

The worst path of each mode is in ``r07_worst_paths.rst``.

3. Causes and fixes
===================

* Shift hold. The in-flight entries' registers sit behind clock gates whose
  test enable is scan_en. With scan_en held at 1 in shift, OpenSTA passes
  no edge through the gates, so the flow's shift repair never timed those
  registers, while sign-off does. The shift repair now lifts the case
  analysis on scan_en (commit ``d575269``).
* Clock insertion. Behind their RVT ICGx1 gates, the in-flight entries'
  registers arrived up to 413 ps at SS at the tree stage, 100 ps after the
  earliest register. Every gate is now the SLVT ICGx2 (commit
  ``c5b7a1f``), which took the latest arrival at that stage to 378 ps.
* Slew. The worst pins lie on the clock select nets, which are constant in
  func and so hidden from repair, and the rest on long data nets up to 15%
  over after extraction. Repair after global routing now lifts the test
  nets' case analysis and keeps a 20% slew margin (commit ``fc7265c``).
* VSS drop. The hot spot is the 64x28 ready queue, 1.0 mW, which was moved
  two rows north after run r05 (3.38% there then). Its cause was not
  analysed, and the power grid is unchanged.

4. Not checked
==============

The own clock check also failed for scan_clk in shift (438.3 ps, 164.3 ps
at SS), which spans the three trees of the block in that mode.
