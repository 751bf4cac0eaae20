012: Release 1.0, both revisions from an empty build
===================================================

A clean clone of commit f9885ce, with an empty build folder, was taken
through ``make signoff`` (A0's synthesis and layout to GDS, its sign-off
and own checks, then B0's metal change, its sign-off and own checks), then
``make release`` (the sign-off command with ``--release`` on both
configurations, on that build), then ``make handover``. Thread counts are
pinned in the flow's configuration. The layout was not changed for the
release: A0 is the layout of run 005 (flow of commit 3bf82ae), made again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, A0
     - ``SIGNOFF PASS dba_sched: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults``
   * - ``make signoff``, B0
     - ``SIGNOFF PASS dba_sched-b0: 30 passed; not applicable: lock,
       antenna, levels, faults``
   * - ``make signoff``, own checks
     - ``own checks: 13 passed, 0 failed`` (A0: scan shift, four-state
       reset check, spare map, SLVT share, keep-out, clock report; B0:
       bench in both simulators, both proofs, spare list, layer XOR, scan
       shift and reset check on the B0 netlist)
   * - ``make release``, A0
     - ``SIGNOFF PASS dba_sched: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults``
   * - ``make release``, B0
     - ``SIGNOFF PASS dba_sched-b0: 30 passed; not applicable: lock,
       antenna, levels, faults``
   * - ``make handover``
     - passes in 9 minutes. For each revision in ``build/handover/a0`` and
       ``b0``: database (ODB, DEF), GDS, LEF, Liberty at the slow and the
       fast corner (each written in a session of its own corner), netlist,
       SPEF and SDC, and both proofs (``EQUIVALENT``: synthesis against the
       RTL, layout against synthesis); with A0 the spare map, with B0 the
       layer XOR against A0

``make signoff`` took 66 minutes, the two ``--release`` runs 50
minutes together, on 15 cores with a CI run at low priority beside
them.

Figures
-------

No figure of the layout moved. Against the runs before the limits of RTL
freeze (006 for A0, 008 for B0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 006 / 008
     - Run 012
   * - Setup slack at SS (A0 / B0)
     - +111.9 / +112.4 ps
     - +111.9 / +112.4 ps
   * - Hold slack at SS / FF (both)
     - +22.7 / +5.6 ps
     - +22.7 / +5.6 ps
   * - Power on the workload, TT (A0 / B0)
     - 67.9 mW (62.3 in the macros)
     - 41.86 / 41.86 mW (36.3 in the macros)
   * - IR drop VDD / VSS
     - 2.28% / 1.51%, each net's bumps on its own 50 um grid
     - 1.55% / 2.66%, one 50 um checkerboard of both nets
   * - B0 late run
     - 158,129 cycles
     - 261,590 cycles, with the directed checks of run 011
   * - Map of 256 allocations
     - 533 cycles
     - 533 cycles
   * - Cells from synthesis (A0 / B0)
     - 21,704 / 21,845
     - 21,704 / 21,845
   * - Cell area, die area
     - 5,102.6 um2, 25,552 um2
     - 5,102.6 um2, 25,552 um2
   * - Clock skew at the registers, SS (``clk`` / ``pclk``)
     - 23.5 / 5.1 ps
     - 23.5 / 5.1 ps
   * - Spare cells
     - 1,100 of 29,070 (3.78%), 13.24 um
     - 1,100 of 29,070 (3.78%), 13.24 um
   * - Coverage, lines and branches (A0)
     - 99.8% / 99.3%
     - 99.8% / 99.3%

Power and IR drop moved with the limits of RTL freeze and the feed
pattern (run 010), not with the layout. The figures recorded in
``runs/signoff.csv`` are those of run 010 for power and of run 006 and 008
for the rest; the record check passed 16 of 16 on both levels, so no
recorded figure moved and the file was not written again.

Not run or not applicable
-------------------------

- lock: not applicable in a clean checkout, where the sign-off command has
  no lock to compare with. The ``--release`` run of A0 in the working
  checkout, on the same layout, passed it.
- frozen (A0 only, nothing frozen), antenna (the kit has no antenna rules),
  levels (no hardened block) and faults (none listed): not applicable.
- drc ran the kit's deck on 55 of the die's 273 windows, as drawn by its
  seed; run 009 drew five more on A0.
- lvs traced metal and vias to the cells' pins only; ASAP7 has no LVS deck.
- The macros' timing, power and IR figures rest on the fakeram views,
  which have typical timing only.
- No flat timing of the block in a chip was run.
