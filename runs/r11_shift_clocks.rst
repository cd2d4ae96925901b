.. ============================================================================
.. r11_shift_clocks.rst   Shift clock arrivals and the scan_clk legs
.. ============================================================================

=================================================
Run r11: Shift Clock Arrivals and scan_clk Legs
=================================================

1. Flow
=======

Run r11 is run r10's routed database taken through the ECO stage of commit
``c208b1e``. The func session was run r10e's own (7 threads, flow of
``fbfce93``), since that session did not change. The shift session (7
threads) and the capture session (8 threads) are new. The own clock check
of commit ``c208b1e`` then read the ECO's database and its parasitics in
every mode and corner. Run r10e, the ECO of ``fbfce93`` on the same routed
database, is the reference.

2. Cause
========

Two causes stood behind the shift miss of runs r08 to r10.

The first was in the check. In shift the mode holds ``scan_en`` at 1, and
OpenSTA passes no rising edge through an ICG whose test enable is held at 1.
The check therefore read the registers behind clock gates by their falling
edge, less half a period. The tree's fall delays at SS are longer than its
rise delays, so those registers read up to 33 ps late. With the case on
``scan_en`` lifted for the measurement alone, OpenSTA times the rising edge
through the open gates. ``scan_en`` reaches only the gates' test enables and
the scan multiplexers, and the clock selects are held by their latches' own
case analysis, so no clock path changes. On run r10e the 4,582 ungated
sinks read exactly the same either way, and the 3,881 gated ones up to
32.9 ps earlier (``u_exchange.u_inflight.entry[10].context_q[3]``).

The second was the trees' shapes. With rising edges, r10e read as below at
SS in shift. The core tree's SRAM clock pins are its earliest sinks (bank 0
at 261.5 ps, the ready queue at 268.6 ps), and the transmit side's output and
pointer registers are the link tree's latest (``u_tx.results[4]`` at
352.6 ps, about 27 ps behind the link tree's 95th percentile). cts.tcl had
aligned the link tree's mean register arrival with the core tree's (307.3 and
303.6 ps), so the link tree stood 24 ps late against the core tree's range.

========== ======= ============ ============ ============
Tree        Sinks   Earliest      Latest       Mean
========== ======= ============ ============ ============
core_clk    7,620   261.5 ps      335.7 ps     303.6 ps
link_clk    752     293.3 ps      352.6 ps     307.3 ps
hclk        91      280.8 ps      292.4 ps     285.0 ps
========== ======= ============ ============ ============

3. Fix
======

``scripts/clock_report.tcl`` now lifts the case on ``scan_en`` in shift and
counts a clock pin without a rising arrival as a miss. The falling-edge
reading is gone.

The ECO's shift session now reads the extracted rising arrivals of the three
trees under scan_clk, and takes delay buffers off the link and hclk
selects' scan_clk legs, or adds up to three, wherever the spread of all
three trees is least. Only the scan_clk legs change, which neither func nor
capture times. Its report:

.. code-block:: text

   link scan_clk leg: -1 delay buffers, -15.9 ps
   hclk scan_clk leg: +0 delay buffers, +0.0 ps
   shift_tree_spread   91.2 ps before, 75.7 ps after (SS, insertion 352.6 to 337.2 ps)
   shift_arrival_core  261.5 to 335.7 ps, 7620 sinks
   shift_arrival_link  277.8 to 337.2 ps, 752 sinks
   shift_arrival_hclk  280.8 to 292.4 ps, 91 sinks
   hold_fast_wns       6.1 ps before, 6.1 ps after

4. Results
==========

The own clock check passes in every mode and corner on run r11. The table
gives its figures (insertion and skew, SS with the 5% OCV derate) against
run r10e read by the old check.

================================ ==================== ====================
Figure                            r10e, old check      r11
================================ ==================== ====================
scan_clk shift SS                 372.4 ps, 106.5 ps   337.2 ps, 75.7 ps
scan_clk shift FF                 248.4 ps, 73.3 ps    232.7 ps, 60.6 ps
core_clk func SS                  336.3 ps, 74.2 ps    336.0 ps, 74.3 ps
core_clk capture SS               346.1 ps             345.2 ps
link_clk func SS                  243.8 ps, 59.4 ps    243.4 ps, 59.4 ps
Hold WNS FF, shift (ECO)          +6.1 ps              +6.1 ps
Hold WNS FF, capture (ECO)        +6.4 ps              +6.4 ps
================================ ==================== ====================

In shift the earliest sink is still bank 0's clock pin at SS and the ready
queue's at FF, and the latest ``u_tx.results[4]`` at SS and
``u_exchange.u_merge.s3_ctx[106]`` at FF. The skew at SS is within the
limit by 4.3 ps, so the SRAM clock pins of the core tree, 25 ps ahead of
its registers, remain the place to gain more.

5. Sign-off
===========

The finish stage, the views, the six own checks (``check-ports`` included)
and the whole ``signoff run`` (6 cores, 35 minutes) then ran on run r11 in
a checkout of commit ``9d6d2a9``, with the stages up to the ECO taken from
runs r10 and r11 rather than rebuilt. Sign-off gave **SIGNOFF PASS** with 29
checks passed: setup +24.0 ps at SS, hold +6.1 ps at FF, VSS drop 2.80%
(17.6 mV), 50,630 cells, 7,349.6 um2, and every own check passed. The
release run, ``make signoff`` from a clean checkout, builds the same flow
from the start and is recorded in ``r12_release.rst``.
