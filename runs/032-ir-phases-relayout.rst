032: IR drop over the bump phases on the layouts of run 030
==========================================================

The phase study of runs 018 and 022, run again on the layouts of the
mended RTL that run 030 made of the 1.0 GHz grade and both derivatives
(sources of commit 1684059, the layouts that run 031 signed off and that
release 1.5 rebuilt byte for byte). ``make compact-ir-phases``, ``make
f6-ir-phases`` and ``make g1000-ir-phases`` on the working build of commit
0202eba: the 50 um checkerboard of both nets is moved by (dx, dy) in 25 um
steps over one period, and sign-off's IR check (``signoff run ... --only
ir``, one thread a run, four side by side) judges each rail at each of the
8 distinct phases. Each run took 18 to 26 minutes beside a sign-off run.
A0's placement and power grid did not change with its mend, so A0 was not
run again; its figures stay those of run 018.

.. list-table:: Worst drop, VDD / VSS, in percent of 0.7 V; * over 3%
   :header-rows: 1

   * - (dx, dy) um
     - 1.0 GHz grade
     - Compact derivative
     - Six-level derivative
   * - (0, 0), signed off
     - 1.78 / 1.88
     - 1.49 / 1.79
     - 1.70 / 2.38
   * - (25, 0)
     - 2.78 / 2.76
     - 2.19 / 2.73
     - 2.12 / 1.88
   * - (50, 0)
     - 1.85 / 1.73
     - 1.86 / 1.52
     - 2.39 / 1.70
   * - (75, 0)
     - 2.66 / 2.88
     - 2.69 / 2.23
     - 2.02 / 2.37
   * - (0, 25)
     - 1.42 / 3.12*
     - 2.46 / 3.13*
     - 3.29* / 3.40*
   * - (25, 25)
     - 2.76 / 3.26*
     - 2.91 / 3.07*
     - 3.34* / 2.55
   * - (50, 25)
     - 3.03* / 1.40
     - 3.11* / 2.13
     - 3.08* / 3.21*
   * - (75, 25)
     - 3.20* / 2.87
     - 3.02* / 2.94
     - 2.61 / 3.66*

(dx, 50) equals (dx + 50, 0) and (dx, 75) equals (dx + 50, 25), modulo
100 um; the summaries list all 16 phases.

.. code-block:: text

   dba_sched-g1000    worst VDD: 3.2023 % at x75-y25, x25-y75, over the limit
                      worst VSS: 3.2560 % at x25-y25, x75-y75, over the limit
   dba_sched-compact  worst VDD: 3.1134 % at x00-y75, x50-y25, over the limit
                      worst VSS: 3.1266 % at x00-y25, x50-y75, over the limit
   dba_sched-f6       worst VDD: 3.3434 % at x25-y25, x75-y75, over the limit
                      worst VSS: 3.6571 % at x25-y75, x75-y25, over the limit
   ir_phases: done: 8 runs, 4 over the limit   (each level)

The worst point of each rail, read from the lowest VDD and the highest VSS
node voltage in the runs' node files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), lies on a macro at every phase over 3%: on the
grade and the compact derivative the level-7 heap macro on side 0, on top
of heap level 8; on the six-level derivative the level-6 pair at the north
edge, the level-7 macro on side 0, or heap level 8.

Every figure differs from that of the earlier layouts (runs 018 and 022)
by at most 0.02% as rounded in the tables, and the conclusions stand
unchanged:

- Each level holds 3% on both rails at every phase whose bump rows lie on
  the die's south edge (dy = 0 or 50 um), whatever dx is.
- At every phase with dy = 25 or 75 um, at least one rail exceeds 3%: by
  up to 0.26% on the grade, 0.13% on the compact derivative (whose aim of
  3% at every phase is therefore missed) and 0.66% on the six-level
  derivative.
- The placement rule of the integration notes stands: each copy's south
  edge on a row of bumps.

By reasoning, not by a run: the worst drop is set by the macros' current,
which the fakeram Liberty charges on their clock pins whatever the logic
does, so new standard-cell placements move it little.
