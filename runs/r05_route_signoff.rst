.. ============================================================================
.. r05_route_signoff.rst   First routed layout and whole sign-off run
.. ============================================================================

=============================================
Run r05: First Routed Layout and Sign-Off Run
=============================================

1. Flow
=======

Run r05 took the design of run r04 through detailed routing, fill and the
GDS with ``make finish`` (8 threads), at commit ``53666bc``. Repair after
global routing used a setup margin of 50 ps and a hold margin of 15 ps, and
fill used every Vt flavour. The whole ``signoff run`` was then made on the
result, with the bench, coverage and mutants on the RTL of the same commit.

2. Results
==========

The flow's own reports and the sign-off run gave the figures below. The
flow's timing is OpenROAD's, on its own extraction. The sign-off figures
are those of ``signoff run``, one mode and corner at a time.

============================== ======================== ========================
Figure                          Flow                     Sign-off
============================== ======================== ========================
Cells, fill and taps aside      49,318                   49,318 placed
Cells at synthesis              38,281                   38,281
Die, core                       n/a                      256.01 x 161.73 um, 251.69 x 157.41 um
Cell area, utilization          n/a                      7,222 um2, 49.0%
Wire length                     782 mm                   782 mm
Router violations               1                        1 (M4 spacing)
Setup WNS, SS                   -6.9 ps func             -6.9 ps func and capture
Hold WNS, FF                    -5.8 ps func, -7.7 capt  -4.9 ps func, -6.8 ps capture, -4.7 ps shift
core_clk latency, SS            276 ps mean, skew 58 ps  276 ps mean
Power (workload, SS)            n/a                      84.3 mW, 64.2 mW of it in the SRAMs
IR drop                         n/a                      VDD 3.72%, VSS 3.38% (limit 3%)
DRC (deck)                      n/a                      283 M6.W.2, 21 V7.M7.EN.1
SLVT share                      2.0%                     n/a
============================== ======================== ========================

The verdict was ``SIGNOFF FAIL``. Fourteen checks failed only because
their rows in ``signoff/pending`` had nothing left under them (antenna,
placement, structure, grid, equiv, crossings, lvs, power, parasitics,
corners, macros, constrained, exceptions and sdc all passed on their own
items). The real misses are below.

.. code-block:: text

   fail setup/func/SS: -0.006868 ns (at least 0), u_exchange.u_inflight.frame_select[5]_reg/QN
        to u_exchange.u_bank_xbar.bank[5].u_bank.wdata[127]_reg/D; 4 of 18152 endpoints miss
   fail hold/capture/FF: -0.006762 ns (at least 0), cmd_data[38] to u_exchange.u_merge.s1_op[6]_reg/D
   fail slew/func/SS: 134 pins over; worst _64643_/A 1.433 ns (at most 0.32)
   fail port_buffers: 49 ports meet logic with no buffer or pad between
   fail drop/VDD: 3.7151 % (at most 3), 23.4 mV at clkbuf_sram_3 (106.758, 87.21)
   fail rules/Metal_Spacing/M4: 1 ... u_ready_queue.u_macro and bank[3].u_bank.rdata[0] at 123.000 86.160 um
   fail rule/M6.W.2: 283 of 'Max. vertical width of M6 : 640nm' at (110.52, 97.18)
   fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   fail slew/func/TT: 60.582 ps (at most 60), u_occ_link.ctrl_armed_reg/CLK; 5 of 8485 pins over
   fail outputs: 4 of 716 outputs differ from the RTL: ahb_hreadyout, ahb_hresp, cmd_cpl_valid, cmd_ready
   fail final/test=capture: BENCH FAIL: 40 errors in test capture

The worst path of each mode is in ``r05_worst_paths.rst`` and the layout
in ``r05_route.png``.

3. Causes and fixes
===================

The flow was changed after this run as follows. None of these changes has
been measured on r05 itself.

* The 1.43 ns slew was one tie cell driving 134 tie inputs across the
  block. Tie cells are now split by ``repair_tie_fanout`` before repair.
* Ports that met logic directly now get one buffer each at scan stitching.
* The VDD hot spot lay on a rail at y = 87.21 um without M5 vias, because
  the 1.0 um SRAM halo of the grid cut the core straps there. The halo is
  now 0.3 um.
* The M6 width markers were 1.5 um M6 pads in the M5 to M8 via stacks. The
  stacks are now limited in rows. The cause of the V7 enclosure markers at
  VSS stacks was not found.
* The one router violation lay between the ready queue and bank 3. The
  ready queue now stands two rows further north.
* Both OCC scan enable latches were clocked ahead of the alignment buffers
  on the link clock leg, which gave an extra link_clk pulse in the own OCC
  check when scan_en rose while scan_clk was high. Their clock pins now
  hang on the select's own leg.
* Synthesis recoded the AHB state and merged registers into memory read
  ports, so that the RTL comparison found 1,931 registers that differ.
  It now keeps every register's encoding and name.
* The bench's shift checks assume flops without chains, which fails on the
  routed netlist. This remained open after the run.

4. Not checked
==============

The own clock check was run with the routed parasitics only for func at
the slow corner (core_clk 334.6 ps insertion, 68.8 ps skew). The OCC check
failed on this netlist in 4 cases as described above.
