003: First whole sign-off run
=============================

``make signoff`` on commit 3b33b68 (the layout of run 002, unchanged):
every stage to GDS, then ``signoff run signoff/dba_sched.toml``. The verdict
was SIGNOFF FAIL, with 26 checks passed and three failed: structure, ir and
record.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 35 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pprot[0], apb_pprot[1], apb_pprot[2]
   FAIL  ir           0 of 2 items passed, 636 s
           fail drop/VDD: 16.025 % (at most 3), 112 mV at u_mem.u_cfg0.u_macro (10.52, 104.448)
           fail drop/VSS: 19.52 % (at most 3), 137 mV at u_mem.u_burst.u_macro (92.336, 104.064)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dba_sched: run once with --record, and commit it

Passed, among others: bench, coverage (99.8% of lines, 99.3% of branches),
mutants (30 of 30 and 20 of 20), gatesim, equiv, rtl, crossings, slack
(setup +181 ps at SS, hold +7.9 ps at FF, in both modes), clocks (skew
20.7 ps, port skew 8.7 ps, clock slew 24.8 ps at TT), electrical, sdc,
constrained, exceptions, placement, macros, grid, routing (0 violations),
drc and lvs. ``bench_map_cycles`` was 533.

Diagnosis
---------

- structure: ``apb_paddr[1:0]`` and ``apb_pprot`` are ignored by the
  interface document. They are now listed under ``[[allow]]`` with that
  reason.
- ir: power was 67.9 mW, of which 62.3 mW in the macros. Each macro takes
  about 2.4 mW from its Liberty view at the workload's clock, and sign-off
  adds the limits' assumed 2.0 or 1.0 mW on top, so a 256x64 macro counts
  4.4 mW. The worst drops lie at the macros of the north row, whose M4
  stripes are fed through few via stacks, and the cell rails between the two
  western macro columns reach 15%. The grid's M8 straps are 0.36 um wide, so
  the current spreads east and west poorly between the bumps, which stand
  70 um apart for each net.
- record: no run has been recorded yet. It will be, from a passing run.

The project's own checks on the routed layout passed: scan shift through all
eight chains, the four-state reset check on the routed netlist, the spare map
(3.58% of 30,701 instances, farthest cell 13.22 um), the SLVT share (0.9%),
the keep-out and the clock report (skew 23.5 ps at SS, macros 56 to 61 ps
ahead).
