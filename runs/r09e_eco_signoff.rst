.. ============================================================================
.. r09e_eco_signoff.rst   Timing ECO on run r09 and its sign-off run
.. ============================================================================

===============================================
Run r09e: Timing ECO on Run r09 and Sign-off
===============================================

1. Flow
=======

Run r09e is the ECO stage (``make eco``, 7 threads) on the routed database of
run r09, followed by ``make finish ECO=1``. The flow is that of commit
``f7cca7d`` with ``flow/cts.tcl`` as of ``3fb1def``, the tree that built run
r09 (the later clone grouping is run r10's). The whole ``signoff run`` (6
cores, 32 minutes) followed on its final database from a clean checkout of
commit ``0e193c2``, and all five own checks ran on the same database. The
sign-off figures stand in ``runs/signoff.csv``.

2. ECO
======

A first ECO round with the flow of ``3fb1def`` left two misses, and the stage
was changed before the round that this record describes.

- Its func session left -0.6 ps of hold at FF (RSZ-0064) on an in-flight scan
  input behind a long net that the repair holds. Endpoints still short of
  hold now get a hold buffer at their own pin.
- The sign-off run of r09 found two clock-controller flops at 60.4 ps of
  clock slew at TT against 60, on the 80 um wire from the clock pins. The
  func session now gives those flops a ``BUFx12f`` of their own beside them.

The shift session lifts the ``scan_en`` case analysis, as the shift repair
does, so the registers behind clock gates are timed there as sign-off times
them. With the case lifted it reports -308 ps of setup at SS on paths that
the shift SDC does not time (sign-off reads +796 ps), and repairs no setup in
shift.

======= =========== =============== ============= =================
Session Cells added Hold at FF (ps) Nets rerouted Router violations
======= =========== =============== ============= =================
func    105         -14.4 to +5.0   208           0
shift   28          -0.1 to +5.0    56            0
capture 1           +4.0 to +5.0    2             0
======= =========== =============== ============= =================

3. Results
==========

The sign-off run gave **SIGNOFF PASS**, with 28 checks passed and none
failed or open. The table compares it with run r09 before the ECO.

============================== ==================== ====================
Figure                          r09                  r09e
============================== ==================== ====================
Verdict                         FAIL, 24 passed      PASS, 28 passed
Setup WNS, SS                   +15.3 ps             +15.3 ps
Hold WNS, FF, every mode        -14.4 ps             +5.0 ps
Hold WNS, TT, every mode        -0.3 ps              +10.2 ps (shift)
Clock pin slew, TT              60.4 ps              41.1 ps
IR drop, VDD and VSS            2.71%, 2.80%         2.71%, 2.80%
Cells placed, taps included     51,557               51,691
Power (workload, SS)            85.9 mW              85.9 mW
============================== ==================== ====================

The own checks gave the results below. ``check-clocks`` still misses in
shift, so the block is not signed off.

=============== ======= ============================================================
Check            Result  Figure
=============== ======= ============================================================
check-clocks     FAIL    shift: scan_clk 374.0 ps and 110.1 ps at SS, 264.3 ps and
                         88.0 ps at FF; every other clock, mode and corner within
                         (core_clk 338.3 ps and 75.2 ps in func, 348.2 ps in capture)
check-vt         pass    SLVT 2.0% of 51,691 cells
check-x          pass    13 control outputs known from 20 ns
check-occ        pass    two pulses per enabled domain, windows of 15 to 25 ns
check-scan       pass    16 chains, longest 585 flops
=============== ======= ============================================================

4. Open
=======

The shift skew has now resisted three different fixes: the SLVT gates of run
r08 (142.3 ps at SS), the gate clones at the leaves of run r09 (109.6 ps),
and the smaller clone groups of run r10 (106.5 ps, before its ECO). In shift
every register runs on scan_clk through its own domain's tree, and each tree
is joined to scan_clk so that its mean meets the core tree's. The core and
link trees each spread over 60 to 75 ps at SS, so the earliest sink (the
clock pin of bank 0) and the latest (``u_tx.results[4]``) stand about 105 ps
apart. Narrowing each tree, or joining the link tree to scan_clk behind the
core tree's root rather than at its own select, is left for the next run.

5. Hand-off views
=================

``make views`` wrote the views of run r09e after ``make finish ECO=1`` had
rebuilt the final database; it came out byte for byte equal to the one that
the sign-off run judged. Each view was then opened once in the installed
tools.

============================ =================== =====================================================
View                          Opened in           What was read
============================ =================== =====================================================
``griffin_xae.lef``           OpenROAD            with the platform's technology, LVT cell and SRAM
                                                  LEFs: one macro, 255.906 x 161.46 um, 1,618 pins
``griffin_xae_slow.lib``,     OpenROAD            one cell each, 1,631 pin and bus objects
``griffin_xae_fast.lib``
``griffin_xae.gds``           KLayout (Python)    top cell ``griffin_xae``, 255.906 x 161.46 um, 135
                                                  cells, 43 layers
============================ =================== =====================================================

The netlist, DEF, SPEF and the three SDC files were copied and not opened
again; the sign-off run had read the same database. The
Liberty port arcs were not compared with the port budgets, and no timing
was run against the views.
