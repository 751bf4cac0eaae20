028: Release 1.4: six levels from an empty build, with --release
================================================================

A clean clone of commit 7a1325d, with the locked limits beside it and an
empty build folder, taken through ``make signoff SIGNOFF_FLAGS=--release``
(each level's sign-off run with the release bars, then its own checks) and
``make handover``. The commits after 7a1325d change the order of CI's steps
(e37ffb7), which no sign-off step runs, and add records and documents.

.. code-block:: text

   SIGNOFF PASS dba_sched: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-c0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-f6: 30 passed; not applicable: frozen, antenna, levels, faults
   own check pending: own-checks:f6-hold-cells      project aim: 977 hold cells against the compact derivative's 891 (run 021); ...
   own checks: 56 passed, 0 failed, 1 pending

``make signoff`` took 185 minutes (03:05 to 06:10 UTC on 2026-12-24), and
exits with status 2 because of the pending own check. Revision C0's 13 own
checks (its 17 bench tests in both simulators, both proofs, the spare list,
both layer XORs, the changed paths, scan shift, four-state reset, spare map,
SLVT share, keep-out and clock report) all passed. The six-level derivative
passes the sign-off command with the release bars, but it is not signed
off: its hold-cell count (977 against the aim of 891) and its hold slack at
SS (+21.5 ps against A0's +22.7 ps) miss the project's aims for it, and
both stand in ``signoff/pending``. The other five levels are signed off.

The record check passed on every level against its rows of
``runs/signoff.csv`` (16 of 16 items each). The figures that the sign-off
command printed:

.. code-block:: text

   level      setup SS   hold FF   power      cells from synthesis
   A0         +111.9 ps  +5.6 ps   41.856 mW  21,704
   B0         +112.4 ps  +5.6 ps   41.857 mW  21,845
   C0         +112.3 ps  +5.6 ps   41.857 mW  21,756
   grade      +78.9 ps   +6.3 ps   48.681 mW  22,092
   compact    +165.6 ps  +7.3 ps   41.9 mW    21,845
   six-level  +198.5 ps  +6.6 ps   46.433 mW  18,477

Compared byte for byte with the release 1.3 build of commit 08817ec (md5
sums of 22 files; the GDS files carry a time stamp and were left out):
A0's and B0's synthesized netlists, A0's floorplan, placement, clock tree
and routed DEFs, B0's ECO DEF, and the synthesized netlists and the
floorplan, placement, clock tree and routed DEFs of the grade and both
derivatives are all identical. C0's routed DEF and its synthesized netlist
equal those of run 026's working build, so the figures of runs 025 and 026
stand for this release.

``make handover`` took 13 minutes and wrote ``build/handover/a0``, ``b0``,
``c0``, ``g1000``, ``compact`` and ``f6`` (database, DEF, GDS, LEF, Liberty
at SS and FF, each written in a session of its own, netlist, SPEF, SDC,
spare map and both proofs; for C0 also the layer XORs against A0 and B0).
C0's proofs are both EQUIVALENT, its XORs find 15 layers below M1 and 3
markers identical, and its spare map counts 36 spare cells in use and 1,064
left (3.66% of 29,070 instances). The lock check applied in this clone and
passed on every level.

Not run here: the IR phase studies (runs 018 and 022), which do not change
with the release; the drc check drew its seeded windows only; LVS traced
metal only; no flat chip timing.
