.. ============================================================================
.. r10_route.rst   Routed layout with smaller gate-clone groups
.. ============================================================================

=================================================
Run r10: Routed Layout with Smaller Clone Groups
=================================================

1. Flow
=======

Run r10 reran the clock trees, repair, routing and the GDS (``make finish``,
6 threads) from the stitched database of run r09, with the flow of commit
``fbfce93``. Its only change against run r09 is in ``flow/cts.tcl``: a group
of gate clones behind one branch buffer is held to 12 clones within 10 um of
its first one, where run r09 let a group grow from its running centre to 69
clones on 196 fF. The own clock check ran on its routed database, without the
ECO.

2. Results
==========

The groups went from 21 to 66. The flow's own timing of the routed database
and the own clock check read as below, against run r09 before its ECO.

============================== ==================== ====================
Figure                          r09                  r10
============================== ==================== ====================
Setup WNS, SS                   +15.3 ps             +24.0 ps
Hold WNS, FF, func              -14.4 ps             -5.0 ps
Hold WNS, FF, capture           -14.4 ps             -6.8 ps
Hold WNS, FF, shift             -4.3 ps              -5.1 ps
core_clk func SS, own check     339.2 ps, 75.2 ps    336.3 ps, 74.2 ps
core_clk capture SS             350.6 ps             346.1 ps
link_clk func SS                258.4 ps, 65.8 ps    243.8 ps, 59.4 ps
scan_clk shift SS               377.8 ps, 109.6 ps   372.4 ps, 106.5 ps
scan_clk shift FF               267.1 ps, 88.0 ps    248.4 ps, 73.3 ps
============================== ==================== ====================

The smaller groups took the in-flight registers off the latest sinks and
brought capture insertion within 350 ps and shift skew at FF within 80 ps.
Shift at SS still misses by 26.5 ps of skew: the core and link trees each
spread over 60 to 75 ps, and their means are aligned, so the earliest bank
clock pin and the latest link register stand about 106 ps apart.

3. ECO and sign-off (r10e)
==========================

Run r10e is the ECO stage of commit ``fbfce93`` (8 threads) on run r10's
routed database, finished and judged by the whole ``signoff run`` from the
same commit. Sign-off gave SIGNOFF FAIL with 27 checks passed. Both misses
were stale rows, not the layout. The slack check found nothing failing
under the pending row of shift hold, which was then still listed, and the
record check found the run table's figures still those of run r08
(excepted endpoints 1,765 against 8,540, exceptions 47 against 40).
Setup was +24.0 ps at SS and hold +6.1 ps at FF, with 7,348.2 um2 of cells.
Both rows were brought up to date in commits ``0e193c2`` and ``7a9bf35``.
