016: Release 1.1, all three levels from an empty build
======================================================

A clean clone of commit c5f466c, with an empty build folder and the locked
limits beside it, was taken through ``make signoff`` (A0's synthesis and
layout to GDS, its sign-off and own checks; B0's metal change, sign-off
and own checks; the 1.0 GHz grade's synthesis and layout to GDS, its
sign-off and own checks), then ``make release`` (the sign-off command with
``--release`` on all three configurations, on that build), with ``make
handover`` beside it. Commits after c5f466c add only run records and
documents. Thread counts are pinned in the flow's configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, A0
     - ``SIGNOFF PASS dba_sched: 30 passed; not applicable: frozen,
       antenna, levels, faults``
   * - ``make signoff``, B0
     - ``SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna,
       levels, faults``
   * - ``make signoff``, the grade
     - ``SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen,
       antenna, levels, faults``
   * - ``make signoff``, own checks
     - ``own checks: 23 passed, 0 failed``: A0's six and B0's eight as in
       run 012; for the grade its pins, floorplan rules, both proofs, scan
       shift, four-state reset check, spare map, SLVT share, keep-out and
       clock report
   * - ``make release``, A0
     - ``SIGNOFF PASS dba_sched: 30 passed; not applicable: frozen,
       antenna, levels, faults``
   * - ``make release``, B0
     - ``SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna,
       levels, faults``
   * - ``make release``, the grade
     - ``SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable:
       frozen, antenna, levels, faults``
   * - ``make handover``
     - passes in 16 minutes. In ``build/handover/a0``, ``b0`` and
       ``g1000``: database (ODB, DEF), GDS, LEF, Liberty at the slow and the
       fast corner (each written in a session of its own corner), netlist,
       SPEF and SDC, and both proofs (``EQUIVALENT``); with A0 and the grade
       the spare map, with B0 the layer XOR against A0. The grade's LEF has
       A0's size and signal pins (compared with ``diff``).

``make signoff`` took 77 minutes (66 for two levels in run 012), and
the three ``--release`` runs 69 minutes together (A0 30, B0 15, the
grade 24), on 15 cores with ``make handover`` beside the first. The lock check applied in this clone and passed on each level.

Figures
-------

A0's synthesized netlist and its floorplan, placement, tree and routed
DEFs are byte-for-byte those built from the release 1.0 sources at the
start of this work, before the flow's changes for the grade; B0's and
A0's figures equal run 012's, and both record checks, which compare
them with release 1.0's rows, passed. The grade's
routed DEF equals run 015's.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Grade
   * - Setup slack, SS / FF
     - +111.9 / +335.1 ps
     - +112.4 / +334.1 ps
     - +78.9 / +205.3 ps
   * - Hold slack, SS / FF
     - +22.7 / +5.6 ps
     - +22.7 / +5.6 ps
     - +23.6 / +6.3 ps
   * - SLVT share
     - 0.8%
     - 0.8% (A0's cells)
     - 1.6%
   * - IR drop, VDD / VSS
     - 1.55% / 2.66%
     - 1.55% / 2.66%
     - 1.78% / 1.88%
   * - Power (workload, TT, estimate)
     - 41.86 mW
     - 41.86 mW
     - 48.68 mW
   * - Die area
     - 25,552 um2
     - 25,552 um2
     - 25,552 um2
   * - Map of 256 allocations
     - 533 cycles
     - 533 cycles
     - 531 cycles

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 4111c99 (sources
as c5f466c) printed ``42 passed, 0 failed`` in 2,734 s, at low priority
beside this run's ``make signoff``. The grade's eleven steps (synthesis
and its proof, placement, the placed netlist's proof, the early check,
floorplan and pin checks, the pin check on a moved pin, and the pin list,
constraints and feed points against fresh copies) took 235 s of it, the
early check 139 s of those. Release 1.0's CI took 2,094 s under like
load; the aim of 20 minutes is still missed, mostly by the bench with
coverage and mutants (656 s) and B0's runs.

Not run
-------

drc on the die's other windows (55 of 273 drawn for each level), LVS of
devices (ASAP7 has no deck), flat chip timing, and any check of the bump
plan beyond the one checkerboard.
