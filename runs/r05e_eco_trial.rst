.. ============================================================================
.. r05e_eco_trial.rst   Timing ECO stage tried on the routed run r05
.. ============================================================================

==========================================
Run r05e: Timing ECO on the Routed Run r05
==========================================

1. Flow
=======

The ECO stage (``flow/eco.tcl``, ``make eco``) was run on a copy of the
routed database of run r05, at 4 threads, in three sessions: func, shift,
then capture. Each session extracts the routed database, repairs setup and
hold with both corners loaded and margins of 5 ps, legalises only the new
and resized cells, and routes only the changed nets. Nets longer than
50 um keep their wires. Each session took about 28 minutes, most of it in
the detailed router. ``signoff run --only slack,electrical`` and ``--only
routing`` then judged the result.

2. Results
==========

The stage reports and the sign-off slack figures are below. The router's
one violation is the M4 spacing marker that run r05 already had.

=================== ============ ============ ============
Session              Cells added  Nets routed  DRC
=================== ============ ============ ============
func                 62           122          1
shift                15           30           1
capture              47           94           1
=================== ============ ============ ============

============================== ==================== ====================
Sign-off slack                  r05                  after the ECO
============================== ==================== ====================
Setup WNS, SS, func/capture     -6.9 ps              +5.3 ps
Hold WNS, func                  -4.9 ps (FF)         +5.3 ps (FF)
Hold WNS, shift                 -4.7 ps (FF)         +5.1 ps (FF)
Hold WNS, capture               -6.8 ps (FF)         +3.1 ps (FF)
============================== ==================== ====================

3. Not checked
==============

Slew pins over the limit at SS rose from 134 to 138 in sign-off: four
loads of one long net that the ECO did not touch (net7751), at about 319 ps
before and 321 to 323 ps after, from the coupling of new neighbouring
wires. The other 134 are the r05 tie net, since fixed earlier in the flow.
The routing check found only r05's own M4 spacing marker. The deck, LVS,
clocks and the rest were not run, nor ``make finish ECO=1``. The retry on
DRT-1231 never triggered and is untested.
The ECO has not run on runs r06 to r08. Its shift session keeps scan_en
held, so, like the flow's shift repair before run r08, it does not time
registers behind clock gates.
