038: Release 1.7: the grade with its M8 strap ends over the via pads, from an empty build, with --release
===========================================================================================================

A clean clone of commit 293fa49, with the locked limits beside it and an
empty build folder, in which the 1.0 GHz grade, the only level that run
037 changed, was built and judged with the release bars. A0, B0, C0 and
the six-level derivative stay in release 1.5 and the compact derivative
in release 1.6; none of their layouts changed.

``make g1000-signoff SIGNOFF_FLAGS=--release`` (04:34 to 04:49 UTC): A0's
synthesis and floorplan for the pin list, the grade's constraints, its
stages through ``eco_hold`` and GDS, B0's sources, the sign-off command,
then ``make g1000-own-checks``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 600 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks, 14 of 14 passed: the eight of ``make g1000-own-checks`` (scan
shift, four-state reset check, spare map, SLVT, keep-out, clock report,
hold aims, metal gaps), then in the same clone pins on ``eco_hold``,
floorplan, both proofs (EQUIVALENT) and the views with their abstract's
keep-out (04:50 to 04:54 UTC).

Reproducibility: the grade's synthesized netlist, routed DEF and
``eco_hold`` DEF are byte-identical (md5) to those of the working build
that run 037 judged: synthesis 67e741e3..., route 0e51f790...,
``eco_hold`` 014c2e1f.... The figures of run 037 therefore stand for this
release.

Hand-over: ``make handover`` in the working build of run 037, commit
293fa49 (04:35 to 04:42 UTC), wrote every level's folder again, the grade
from the new ``eco_hold`` (its DEF equal to the stage's, md5 014c2e1f...),
with all 12 proofs EQUIVALENT.

Not run here: the other five levels (releases 1.5 and 1.6 stand for
them); the drc check drew its seeded windows only; LVS traced metal only;
no flat chip timing.
