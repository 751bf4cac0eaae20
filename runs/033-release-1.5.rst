033: Release 1.5: six levels after A0's mend, from an empty build, with --release
=================================================================================

A clean clone of commit 0202eba, with the locked limits beside it and an
empty build folder, taken through ``make signoff SIGNOFF_FLAGS=--release``
(each level's sign-off run with the release bars, then its own checks) and
``make handover``. It is the first release of the mended A0 (run 030) with
B0 and C0 drawn on it, and of the grade and both derivatives laid out from
the mended RTL. The commits after 0202eba add the IR phase study of run 032
and documents; no sign-off step runs them.

.. code-block:: text

   SIGNOFF PASS dba_sched: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-c0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-f6: 30 passed; not applicable: frozen, antenna, levels, faults
   own check pending: own-checks:spare-map          project aim: 2 spare flip-flops on pclk against 8 on each clock; ...
   own check pending: own-checks:c0-spare-map       project aim: 2 unused spare flip-flops on pclk against 8 on each clock, ...
   own check pending: own-checks:f6-hold-cells      project aim: 1,104 hold cells against the compact derivative's 891 ...
   own checks: 64 passed, 0 failed, 3 pending

``make signoff`` took 231 minutes (23:03 on 2026-12-24 to 02:54 UTC on
2026-12-25) and exits with status 2 because of the pending own checks. For
the first 150 minutes the IR phase study of run 032 ran beside it, four
sign-off IR runs at a time, in the working build. To shorten the run, the
compact and six-level layouts were made in the same clone with ``make
compact-gds compact-feed-built`` and ``make f6-gds f6-feed-built`` (25
minutes, side by side) while the script judged C0; when the script reached
those levels it found them current and built nothing again. Every level's
sign-off, and every own check, ran in the script.

The sign-off command passes all six levels with the release bars, and the
record check passed on every level against its rows of
``runs/signoff.csv`` (16 of 16 items each): the grade and both derivatives
now pass their release bars against the record that run 031 wrote. Three
of the project's own aims are missed and listed in ``signoff/pending``:

- A0's and C0's spare maps fail on the rule clock-minimum alone: 2 spare
  flip-flops on ``pclk`` against the minimum of 8 (B0 has A0's placement).
  A0's placement is kept because A0's mend and B0's and C0's metal changes
  are drawn on it. Every other rule of both maps passes.
- The six-level derivative carries 1,104 hold cells against its aim of
  891, so it stays not signed off.

The figures that the sign-off command printed:

.. code-block:: text

   level      setup SS   hold FF   power      cells from synthesis
   A0         +112.3 ps  +5.6 ps   41.858 mW  21,745
   B0         +111.8 ps  +5.4 ps   41.858 mW  21,778
   C0         +111.9 ps  +5.4 ps   41.859 mW  21,767
   grade      +83.4 ps   +4.1 ps   48.847 mW  22,164
   compact    +116.7 ps  +7.4 ps   41.865 mW  21,778
   six-level  +182.4 ps  +8.0 ps   46.381 mW  18,435

Compared byte for byte (md5) with the working build that runs 030 and 031
judged: the synthesized netlists of A0's frozen RTL, of the mended A0, of
B0, C0, the grade and both derivatives; A0's floorplan, placement, clock
tree and routed DEFs and the DEFs of A0's mend, B0 and C0; and the
floorplan, placement, clock tree and routed DEFs of the grade and both
derivatives: 26 of 26 files are identical. A0's routed DEF from the frozen
RTL keeps its md5, bfc3c201bc92164303733c2c6a1da4d1. The figures of runs 030
to 032 therefore stand for this release.

``make handover`` took 13 minutes (02:57 to 03:10 UTC) and wrote
``build/handover/a0``, ``b0``, ``c0``, ``g1000``, ``compact`` and ``f6``:
database, DEF, GDS, LEF with the keep-out open up to M5, netlist, SPEF,
functional and shift-mode SDC, functional and shift-mode Liberty at SS and
FF (each corner written in a session of its own, with only that corner
loaded), both proofs, the spare map (not for B0), the pin list for both
derivatives, and the layer XORs of B0 against A0 and of C0 against A0 and
B0. A0's, B0's and C0's DEFs equal those of their stages ``eco_a0``,
``eco`` and ``eco_c0``. All 12 proofs are EQUIVALENT. Each XOR finds the
15 layers below M1 and the 3 marker layers identical. A0's spare map counts
13 spare cells in use and 1,087 left (3.74% of 29,070 instances).

Not run here: the drc check drew its seeded windows only; LVS traced metal
only; no flat chip timing. The IR phase study ran in run 032 on the same
layouts, not in this clone.
