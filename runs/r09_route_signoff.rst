.. ============================================================================
.. r09_route_signoff.rst   Routed layout with clock, grid and bus fixes
.. ============================================================================

=====================================================
Run r09: Routed Layout with Clock, Grid and Bus Fixes
=====================================================

1. Flow
=======

Run r09 reran the whole flow from the floorplan with ``make finish`` (8
threads), synthesis and scan replacement unchanged from run r08. The flow is
that of commit ``701cc68``. The whole ``signoff run`` (6 cores, 35 minutes)
followed on its final database from a clean checkout of commit ``3fb1def``,
and the own clock check ran on the same database. Before it, run r08c read
the constraints of this revision on the layout of run r08 with ``signoff
run --only crossings,sdc,constrained,exceptions``.

2. Causes and fixes
===================

Each class of miss of run r08 was traced to its cause before this run.

Clock insertion and skew. The latest core_clk sinks were registers behind
clock gates. Each in-flight entry's gate drove a tree of its own over 128
registers spread across 180 um, 5 levels below the gate. Every functional
gate is now cloned down to clusters of at most 16 registers within 20 um
(29 gates, 508 clones), so a clone stands where a leaf buffer would, and
the clones are hung up the tree like the former gates. The core select, an
AO222 cell, drove two tree roots 30 um apart at 90 ps and 83 ps of slew; the
far root now hangs behind the near one.

Constraints. ``check_setup`` counted all 8,463 registers with two clocks in
every mode, because OpenSTA traces its clock network through case analysis.
Each mode's SDC now cuts the select legs that it does not use, and the check
counts none. Sign-off counted 8,540 excepted endpoints: the capture-mode
reset exceptions alone covered 3,385, since the resets bypass their
synchronizers in the test modes and reach most registers. The capture SDC
now holds the resets deasserted, as the test procedure requires, and r08c
counted 1,765.

Slew. Each stage-two payload flop is fed through an inverter from stage one,
125 um away. Global placement now puts that inverter (``INVx3``) beside the
stage-one flop and two ``BUFx4f`` repeaters at a third and two thirds of the
way, at the bit's height, for all 577 bits.

IR drop. The analysis draws each macro's current at one node in its middle.
The ready queue's node read 26 mV on VSS against 7 to 8 mV for the cells
beside it, so the drop lay in the rails and vias next to that node, not in
the 20 um of M8 to the VSS bumps. The queue now has M5 straps at a pitch of
0.432 um instead of 2.7 um. A trial on the r08 layout read 17.5 mV; the
pitch of 0.675 um read 18.4 mV. A wider VSS strap on M8 over the queue was
tried first and dropped, because pdngen removes a second single-net stripe
on a layer.

3. Results
==========

Twenty-four checks passed. The table compares the sign-off figures with those
of run r08.

============================== ==================== ====================
Figure                          r08                  r09
============================== ==================== ====================
Cells placed, taps included     53,056               51,557
Cell area, utilization          7,452 um2, 49.7%     7,407 um2, 49.6%
Wire length                     744 mm               736 mm
Router violations, deck         0, 0                 0, 0
Setup WNS, SS                   +27.6 ps             +15.3 ps
Hold WNS, all modes, FF         -6.9 ps (shift)      -14.4 ps, 37 endpoints
Slew over the limit, SS         1 pin, 324.9 ps      none, worst 315 ps
IR drop, VDD and VSS            2.71%, 4.12%         2.71%, 2.80%
Clock pin slew, TT              within 60 ps         60.4 ps, 2 pins
Excepted endpoints              8,540                1,765
Power (workload, SS)            84.6 mW              85.9 mW
============================== ==================== ====================

The own clock check, on extracted parasitics with the 5% derate, gave the
figures below (insertion and skew in ps, SS).

========= =========== ===================== =====================
Mode       Clock       r08                   r09
========= =========== ===================== =====================
func       core_clk    367.9, 83.3           339.2, 75.2
func       link_clk    227.1, 37.7           258.4, 65.8
capture    core_clk    378.8, 83.3           350.6, 75.2
shift      scan_clk    409.5, 142.3          377.8, 109.6
========= =========== ===================== =====================

The earliest core_clk sink is the clock pin of bank 0, and the latest is an
in-flight register behind a gate clone. In shift the check reads a gated
register on the falling edge, since OpenSTA passes no rising edge through a
gate whose test enable is held. A trial with ``scan_en`` left free read
368.8 ps and 100.6 ps at SS, the latest sink then on link_clk
(``u_tx.results[4]``). The trees still differ in their spread: core_clk and
link_clk each spread over 65 to 75 ps, so aligning their means leaves about
100 ps between the earliest bank clock and the latest link register.

4. What failed
==============

- Hold at FF, 14.4 ps in every mode, on in-flight scan inputs: clones of one
  branch buffer arrived 40 to 84 ps after it, because a group of gates
  measured from its running centre grew to 69 clones on 196 fF. Groups are
  now held to 12 clones within 10 um (commit after ``3fb1def``, tried in
  run r10). The ECO stage repairs what is left on this database.
- Clock pin slew at TT: two clock-controller flops on the 80 um port wire at
  60.4 ps against 60. The ECO now gives those flops a buffer beside them.
- The own check: core_clk insertion in capture at 350.6 ps against 350, and
  scan_clk in shift at 109.6 ps of skew (88.0 ps at FF).
- link_clk skew rose from 37.7 to 65.8 ps; the cause was not found in this
  run.

The rows of the slew and the VSS drop are removed from ``signoff/pending``,
since this run shows them gone.
