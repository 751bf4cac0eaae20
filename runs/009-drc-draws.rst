009: DRC on more windows of A0
==============================

Sign-off's drc check runs the kit's deck on 55 of the die's 273 windows of
10 um, drawn by its seed. To look at more of the die, ``signoff run
signoff/dba_sched.toml --only drc --seed N -j 6`` was run on the layout of
run 005 (commit 3bf82ae) for seeds 2 to 6, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Stock markers, not judged
     - Time
   * - default (run 006)
     - PASS, 3 of 3 items
     - 60,090 in 16 rules
     - 470 s
   * - 2
     - PASS, 3 of 3 items
     - 60,183 in 17 rules
     - 374 s
   * - 3
     - PASS, 3 of 3 items
     - 60,277 in 15 rules
     - 384 s
   * - 4
     - PASS, 3 of 3 items
     - 62,100 in 16 rules
     - 352 s
   * - 5
     - PASS, 3 of 3 items
     - 59,793 in 17 rules
     - 355 s
   * - 6
     - PASS, 3 of 3 items
     - 58,390 in 17 rules
     - 340 s

No draw found a judged marker. The draws overlap, and the windows that
they share were not counted, so the share of the die that the six draws
covered together is not known beyond at least 55 of 273 windows. The
B0 layout was judged on the default draw only (runs 007 and 008).
