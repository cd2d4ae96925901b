.. ============================================================================
.. r16_release.rst   First release run of release 1.2, failed
.. ============================================================================

======================================
Run r16: Release 1.2 First Release Run
======================================

1. Run
======

Run r16 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``bee6cc4`` with an empty build folder, from 20:44 to 22:31 UTC on
2026-12-25. It took the release 1.2 RTL (REVISION at 0x00C) through the
flow from synthesis with the spare cells made in the placement stage: 54
sites, 71 units, 994 spare cells. Every stage ran to the end and every own
check passed, check-spares with 994 spare cells, 1.99% of 49,996 logic
cells, 71 whole clusters and the farthest register 22.0 um from one. The
sign-off run failed.

An earlier start of the same run, on commit ``8b717cd``, was stopped at
global routing once the working build's detailed routing showed 49,932
logic cells: its 64 units would have been 1.8%, because the count had been
sized on a growth of 14% from placement to routing where run r15 had 27%.
Commit ``bee6cc4`` corrected the growth.

2. Verdict
==========

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 48 s
           fail pins: 1988 supply pins are on no net of their kind (global_connect ties
           cells that were added late): spare_s04_u0_inv_1/VDD, spare_s04_u0_inv_1/VSS, ...
   ERROR ir           0 of 1 items passed, 992 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 7.506e+05, recorded as 7.3222e+05 (within 1.46e+04)
   SIGNOFF FAIL griffin_xae (not signed off): 26 passed; failed: grid, ir, record;
   not applicable: lock, antenna, rebuilt, levels, faults

The IR check could not count the spares' current for the same reason
("their supply pins are on no supply net").

3. Causes and fixes
===================

The placement stage made the spares, set them dont_touch and then ran
``global_connect``, which skips a dont_touch cell, so no spare got VDD or
VSS. Commit ``ba814b0`` joins the spares to the supplies first and sets
dont_touch after; on the working build's placement all 1,988 supply pins
were then on their nets.

The spares and their 71 tie nets added 2.5% of wire (750,604 um against
732,220 um in run r15), beyond the record check's 2%. Commit ``5284edb``
recorded the new length with ``signoff run --only routing --record`` on
run r16's build (``PASS routing 6 of 6 items``). The other 14 recorded
figures were within 2% and stay those of run r15.

A run r17 of commit ``ba814b0`` was stopped after ten minutes, in global
placement, so that the release run could start from the commit with the
new record.

4. Figures
==========

Figures of the sign-off run, against run r15 (release 1.1).

=============================== =================== ===================
Figure                           Run r15 (1.1)       Run r16
=============================== =================== ===================
Cells at synthesis               38,761              38,843
Cells placed, taps and fill      50,177              50,990 (994 spares)
aside
Cell area                        7,348.2 um2         7,456.6 um2
Wire                             732 mm              751 mm
Setup WNS, SS, func and capture  +27.4 ps            +9.9 ps
Setup WNS, SS, shift             +803.1 ps           +796.1 ps
Hold WNS, FF, func               +6.1 ps             +5.9 ps
Hold WNS, FF, capture            +4.7 ps             +5.3 ps
Hold WNS, FF, shift              +5.3 ps             +2.8 ps
Power, workload at SS            86.2 mW             86.3 mW
Timed, excepted endpoints        58,556, 1,861       58,664, 1,861
=============================== =================== ===================

The worst setup path at SS ends at ``u_frame.slot_state[0][0]`` in the
frame builder, one of the areas that took the extra spare units. The
skew and insertion of every clock were within their targets (core_clk
58.6 ps and 313.3 ps at SS in capture).
