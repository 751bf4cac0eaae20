024: Release 1.3: five levels from an empty build, with --release
=================================================================

A clean clone of commit 8a169e8, with the locked limits beside it and an
empty build folder, taken through ``make signoff SIGNOFF_FLAGS=--release``
(each level's sign-off run with the release bars, then its own checks) and
``make handover``. The commits after 8a169e8 change CI's preparation
(b55de1f), which no sign-off step runs, and add records, documents and the
tools' README.

.. code-block:: text

   SIGNOFF PASS dba_sched: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-f6: 30 passed; not applicable: frozen, antenna, levels, faults
   own check pending: own-checks:f6-hold-cells      project aim: 977 hold cells against the compact derivative's 891 (run 021); ...
   own checks: 44 passed, 0 failed, 1 pending

``make signoff`` took 145 minutes, and exits 1 because of the pending own
check. The six-level derivative passes the sign-off command with the
release bars, but it is not signed off: its hold-cell count (977 against
the aim of 891) and its hold slack at SS (+21.5 ps against A0's +22.7 ps)
miss the project's aims for it, and both stand in ``signoff/pending``. The
other four levels are released as they were in release 1.2.

The record check passed on every level, the six-level derivative's against
its rows of ``runs/signoff.csv`` (16 of 16 items). Compared byte for byte:
A0's synthesized netlist and the floorplan, placement, clock tree and routed
DEFs of A0, the grade and the compact derivative equal those of release
1.2's build, and the six-level derivative's routed DEF equals run 021's, so
the figures of runs 017 and 021 stand for this release.

``make handover`` took 13 minutes and wrote ``build/handover/a0``, ``b0``,
``g1000``, ``compact`` and ``f6`` (database, DEF, GDS, LEF, Liberty at SS
and FF, each written in a session of its own, netlist, SPEF, SDC, spare map
and both proofs, both EQUIVALENT again for the six-level derivative; the
derivatives' pin positions beside them). The lock check applied in this
clone and passed on every level.

Not run here: the IR phase studies (runs 018 and 022), which do not change
with the release; the drc check drew its seeded windows only; LVS traced
metal only; no flat chip timing.
