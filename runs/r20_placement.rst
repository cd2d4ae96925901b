.. ============================================================================
.. r20_placement.rst   Release 1.3 with the collars held at their SRAMs
.. ============================================================================

==============================================
Run r20: Release 1.3 with Held Collars, Partial
==============================================

1. Run
======

Run r20 is ``make signoff NUM_THREADS=8`` in a clean clone of commit
``b68e790``, started at 05:36 UTC on 2026-12-26. It differs from run r19
(``r19_mbist.rst``) in the placement stage alone: the memory-test collars'
registers held at their SRAMs' read pins and the stage ID and in-flight tag
registers at the centre of the north band through global placement, and
the payload port inverters started at INVx2. It does not have commit
``aceaf2c``'s synchronizer for the test's busy flag. The session ended
before the run did, so the figures below stop where it had reached.

2. Figures so far
=================

``make check_floorplan`` on its global placement passed every figure
except utilization, which stands in ``signoff/pending``.

.. code-block:: text

   OPEN utilization                    0.499          0.46 +- 0.01
   pass collar_bank_1_read_pins        12.7 um        <= 20 um, median 9.9, 138 registers
   pass collar_bank_3_read_pins        18.7 um        <= 20 um, median 15.9, 138 registers
   pass collar_template_read_pins      2.6 um         <= 20 um, median 2.5, 71 registers
   pass channel_2_cells                14             <= 50 below the mouth, clock controllers aside
   floorplan check: 1 open in signoff/pending, no other miss

The stage reports compare with run r19's as below (setup at SS and hold at
FF in func, after each stage's repair, at the flow's estimates).

============================ ================ ================
Stage                         r19              r20
============================ ================ ================
Placement, setup              -131 ps          -50 ps
Placement, cell area          7,826.6 um2      7,852.4 um2
Clock trees, setup / hold     +0.4 / +9.6 ps   +5.9 / +9.6 ps
Global routing, setup / hold  +50.0 / -1.2 ps  +40.7 / +10.1 ps
Global routing, overflow      0                0
Detailed routing, violations  0                0
ECO in func, setup at SS      +11.8 ps         +4.5 ps
ECO in func, hold at FF       +5.2 ps          +5.7 ps
ECO in func, slew misses      8                0
============================ ================ ================

The port inverters at INVx2 cleared the eight slew misses. Setup after the
func ECO is thinner than in run r19 (+4.5 against +11.8 ps at the ECO's
estimate), as the trial to global routing had shown at that stage. Its
worst path was not read before the session ended. The shift and capture
sessions of the ECO, finish, the views, the own checks and the sign-off
run had not run by then, so nothing here is a sign-off figure.
