.. ============================================================================
.. r18_eco.rst   Qualification of the metal-only ECO stage on run r18
.. ============================================================================

==================================================
Runs r18a and r18b: Metal-Only ECO Qualification
==================================================

1. Runs
=======

The metal-only ECO stage (Griffin-XAE Specification, section 15.3) was
qualified on release 1.2's build, the build of run r18, with the two
changes below. They are qualification changes, not fixes, and neither is
released. Their RTL stands on the scratch branches ``eco-qual-revision-1``
and ``eco-qual-spare-logic``, and their change requests in
``tests/cases/eco_requests/``.

- Run r18a, ``revision_1``: REVISION's METAL field from 0 to 1 by metal
  alone. Bit 0's net moves from its tie-low to its tie-high cell, and the
  two cells trade nets, so that the tie-low cell keeps an open net of its
  own, as the tie-high cell had (the frozen check counts a cell with no
  pin on a net as removed). The testbench expects 0x00001201.
- Run r18b, ``spare_logic``: METAL bit 7 becomes a sticky flag that reads 1
  once a link reset has cut a frame, until the next core reset
  (``cut_seen <= rst ? 0 : cut_seen | ev_cut``). In the layout the spare
  flop ``spare_s42_u0_flop_0`` holds the flag, its CLK moved to the core
  clock leaf ``clknet_leaf_101_clk_core_regs`` of the nearby ``u_regs``
  registers, its D from the spare AOI21 of its own QN, the inverted cut
  event and the core reset, and a spare inverter drives bit 7's net from
  QN, two spare gates and one spare flop in all. The edits were written by
  ``scripts/metal_eco_spare_logic.tcl`` from the release database.

Each was ``make metal-eco ECO_REQUEST=tests/cases/eco_requests/NAME
BUILD=build NUM_THREADS=4`` in run r18's build, side by side, from 23:53
UTC on 2026-12-25, beside run r18's own sign-off run and a CI run. The
stage first checked that the starting database equals the recorded base
layers of release 1.2 (``pass base_layers: equal to
signoff/release_1_2.base_layers``).

2. Results
==========

=============================== ======================= =======================
Figure                           r18a, revision_1        r18b, spare_logic
=============================== ======================= =======================
Edits applied                    4                       20
Nets with new wiring (stage)     2                       8, the clock leaf too
Router violations                0                       0
Route and outputs                663 s                   1,017 s
Sign-off verdict                 SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                 passed                  passed
Frozen items                     5 of 5 pass             5 of 5 pass
Cells added, removed, resized,   0, 0, 0, 0              0, 0, 0, 0
moved
Nets rerouted (frozen check)     1                       7
Own checks on the ECO layout     6 of 6 pass             6 of 6 pass
Whole stage, 4 threads           67 min                  77 min
=============================== ======================= =======================

The sign-off lines of run r18a:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS griffin_xae: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Worst slack in ps, release 1.2 (run r18) / r18a / r18b, from the sign-off
runs:

========= ============ ============ ========================== ==========================
Mode       Check        Corner       Release / r18a             r18b
========= ============ ============ ========================== ==========================
func       setup        SS           +9.9 / +9.9                +9.0
func       hold         FF           +5.9 / +5.9                +5.9
capture    setup        SS           +9.9 / +9.9                +9.0
capture    hold         FF           +5.3 / +5.3                +5.3
shift      setup        SS           +796.1 / +796.1            +796.1
shift      hold         FF           +2.8 / +2.8                +2.8
========= ============ ============ ========================== ==========================

TT and the other corners are unchanged in both runs, but for hold at SS in
shift in run r18b (+19.9 to +20.7 ps). In run r18b setup at SS fell by
0.9 ps, since the clock leaf that takes the spare flop was rerouted whole.
core_clk has 7,723 sinks against 7,722, and its insertion (313.3 ps in
capture at SS) and skew (58.6 ps) are those of the release by the own
clock check. Synthesis of the changed RTL gave 38,753
cells against 38,843, the wire length grew by 34 um, and the record check
passed in both runs.

3. Bad cases
============

``make metal-eco-bad ECO_REQUEST=tests/cases/eco_requests/revision_1``
on run r18's build makes run r18a's edits with one cell moved by one site,
and then with one cell added, and must see each stop the stage and fail the
frozen check's base layers. It passed (3 minutes):

.. code-block:: text

   FAIL base layers: u_regs.u_revision.g_bit\[0\].u_low was TIELOx1_ASAP7_75t_R 234684 73440 R0,
        is TIELOx1_ASAP7_75t_R 234738 73440 R0
   frozen base_layers: fail 2 changes: u_regs.u_revision.g_bit[0].u_low (TIELOx1_ASAP7_75t_R gone
        from 234.684 73.44 R0), u_regs.u_revision.g_bit[0].u_low (TIELOx1_ASAP7_75t_R new at 234.738 73.44 R0)
   FAIL base layers: metal_eco_added added as BUFx2_ASAP7_75t_L 234684 73440 R0
   frozen base_layers: fail 1 changes: metal_eco_added (BUFx2_ASAP7_75t_L new at 234.684 73.44 R0)
   pass metal-eco-bad: a moved and an added cell each stop the stage and fail base_layers

A starting database with one cell moved, the moved copy of the bad case
on run r16's layout, stopped the stage before any edit:

.. code-block:: text

   base_layers: cells 168112 sha256 5d53a6c8e2bd9093b37e64e583f85c5eee8ebe1159afadb756fd3ebffca415c5
   FAIL base_layers: recorded 'cells 168112 sha256 d968cb935074d2833e4f3da95130cbc081cba3b1d29a22ccac6e8a58772c0c18'

4. Trials and notes
===================

The stage was first run on copies of release 1.1's database (with
stand-in edits), on a routed working build with spares, and on run r16's
build, whose spare supply pins were on no net. Those runs shaped the
stage: it lifts dont_touch around ``global_connect`` (since
``global_connect`` skips a dont_touch cell) and stops on supply pins left
open, and a tie cell left with no pin on a net trades nets instead. With
the spare AOI21's reset input left on its tie net, the equivalence check
failed on ``reg_rsp_rdata[7]``, so it does see a wrong connection.

The frozen check's ``nets_rerouted`` counts nets whose wiring differs from
release 1.2's; the router also reroutes neighbours where it needs the
tracks. The ECO's wire length equals the release's within 1 um.
Interface Specification 4.2 does not describe the qualification changes,
since neither is released.
