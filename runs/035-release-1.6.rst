035: Release 1.6: the grade and the compact derivative after the hold ECO, from an empty build, with --release
==============================================================================================================

A clean clone of commit 669fc7a, with the locked limits beside it and an
empty build folder, in which the two levels that run 034 changed were built
and judged with the release bars: the 1.0 GHz grade and the compact
derivative. A0, B0, C0 and the six-level derivative are unchanged since
release 1.5 (run 033) and were not judged again; they stay in release 1.5.

The steps are those of the grade's and the compact derivative's sections
of ``scripts/signoff_levels.sh``, run from a driver in the clone (not part
of the repository) with ``SIGNOFF_FLAGS=--release``:

- ``make b0-sources pin-list-built grade-sdc-built`` (25 s), then the two
  layouts side by side, ``make g1000-hold-eco-gds g1000-feed-built`` and
  ``make compact-hold-eco-gds compact-feed-built`` (3 minutes);
- ``signoff run signoff/dba_sched_g1000.toml --release`` (05:50 to 06:17
  UTC), then the grade's own checks;
- ``signoff run signoff/dba_sched_compact.toml --release``, then the
  derivative's own checks.

.. code-block:: text

   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-compact: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 16 of 16 items on both, against the rows that run
034 wrote. The CI run of 669fc7a went on beside the first sign-off runs.

The compact derivative's first run ended in ``SIGNOFF FAIL`` (29 passed;
failed: rebuilt), an error of the rebuilt check: ``there is no file
build/dba_sched/feed/dba_sched.feed.toml``. Its configuration includes the
850 MHz settings, which compare A0's committed feed points with the ones
built from A0's floorplan, and the driver, unlike ``make signoff``, had not
built A0's. ``make feed-built`` wrote them, equal to the committed list,
and the derivative was judged again (06:49 to 07:14 UTC) with the result
above. Commit c470672 makes ``make compact-signoff`` and ``make
f6-signoff`` build A0's feed points too.

Own checks, 25 of 25 passed: on each level the hold aims (the compact
derivative's against A0's report of the working build, run 031, whose hold
figures equal run 033's), pins, floorplan, both proofs (4 EQUIVALENT),
scan shift, four-state reset check, spare map, SLVT, keep-out, clock
report, and the views with their abstract's keep-out; on the derivative
its hold cells too (1,090, at most 2,152).

Reproducibility: the synthesized netlists, the routed DEFs and the
``eco_hold`` DEFs of both levels are byte-identical (md5) to those of the
working build that run 034 judged: grade ``eco_hold`` d9b91e3e...,
compact b2167ea9..., routed stages d383b604... and ada64ded..., as in
release 1.5. The figures of run 034 therefore stand for this release.

Hand-over: ``make handover`` in the working build (06:50 to 07:11 UTC)
wrote every level's folder again, the grade and the compact derivative
from ``eco_hold`` (their DEFs equal the stage's), with all 12 proofs
EQUIVALENT.

Not run here: the other four levels (release 1.5 stands for them); the
drc check drew its seeded windows only; LVS traced metal only; no flat chip
timing.
