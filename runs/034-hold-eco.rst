034: Hold aims: ECO on the routed grade and compact derivative, both signed off again
========================================================================================

The plan aims at 6 ps of hold slack beyond the 8 ps hold uncertainty at SS
and FF on every level (section "Timing budgets"), and the derivatives at
A0's hold slack at both corners. In release 1.5 (run 033) the grade had
+4.1 ps at FF and the compact derivative +18.2 ps at SS against A0's
+22.7 ps; A0 had +5.6 ps at FF, B0 and C0 +5.4 ps. This run repairs the two
levels laid out afresh by ECO on their routed databases, signs both off
again, and judges every level against both aims with a new own check.
Working build, commit aed596a (ECO and check) with the sign-off targets of
6d4cd34; 15 cores, the flow pinned at 4 threads and 8 for detailed routing.

Cause
-----

Hold is repaired on the global routes with the 6 ps margin. Read on the
extracted routed stage, the flow's own reports and sign-off's disagreed on
the port paths: the routed stage reads its constraints before extraction,
so the port budgets, which the SDC takes against the register clock pin
nearest the mean arrival, are placed against unextracted arrivals.
Probed again with the parasitics read first and the constraints after
them, the register paths agreed with sign-off within 0.4 ps, and the port
paths still read higher in the flow (sign-off times each corner in a
session of its own):

.. code-block:: text

   level    corner  worst path                              flow      sign-off
   grade    FF      apb_pwdata[7] -> u_regs.req_wdata[7]    +6.2 ps   +4.1 ps
   grade    FF      heap record -> record (SI)              +6.1 ps   +5.9 to +6.2 ps
   compact  SS      scan_in[1] -> u_split.burst_entry[3]/SI  +20.8 ps  +18.2 ps

On the compact derivative that one path is the only one under A0's
+22.7 ps at SS; the next lies at +27.2 ps.

The ECO
-------

Stage ``eco_hold`` (``flow/hold_eco.tcl``): the routed database with its
extracted parasitics, then the constraints; fill taken out; hold repaired on
extracted wires, with the delay cells freed for it, padding no end that
meets the margin, routing and extracting again in each round (at most 3);
fill laid again and a last detailed route; extraction; then the timing
reports at both corners in a session of their own.

- Grade: both corners, margin 9 ps (6 ps, the 2.1 ps port gap, 0.9 ps in
  hand). 171 ends under the margin at FF in the first round, 5 in the
  second; 197 delay cells added, 1 cell resized. The router's 408 M8
  markers at VSS vias stand as on the routed stage.
- Compact: SS alone, margin 26 ps (A0's +22.7 ps, the 2.6 ps gap, 0.7 ps in
  hand); 1 delay cell added; 0 router violations.

A first try with the plain hold repair on the routed parasitics, without
the end-only option, added 359 cells on the compact derivative for its one
failing end and 1,430 on the grade, and was dropped. The route stages of
both levels were laid out again from the same sources in this build and
are byte-identical to those of release 1.5 (md5 d383b604... for the grade,
ada64ded... for the compact derivative).

Sign-off
--------

``signoff run --only parasitics,slack`` on the ECO layouts (3.7 minutes
each) first, then a whole run with ``--record`` on each, one at a time
(grade 04:57 to 05:18, compact 05:18 to 05:45 UTC):

.. code-block:: text

   SIGNOFF PASS dba_sched-g1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dba_sched-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both wrote their rows of ``runs/signoff.csv``. The grade's rows change in
cell area (5,067.7 to 5,079.1 um\ :sup:`2`), hold slack (+4.1 to +7.8 ps),
setup slack (+83.4 to +84.9 ps), power (48.8469 to 48.8472 mW) and wire
(220,399 to 220,480 um); the compact derivative's in cell area alone
(4,929.91 to 4,929.96 um\ :sup:`2`), since its worst hold end is at FF.

.. code-block:: text

   level    setup SS / FF       hold SS / FF      power      IR VDD / VSS   hold cells
   grade    +84.9 / +212.9 ps   +22.9 / +7.8 ps   48.847 mW  1.78 / 1.88%   3,478 (3,281 before)
   compact  +116.7 / +325.0 ps  +27.2 / +7.4 ps   41.865 mW  1.49 / 1.79%   1,090 (1,089 before)

Own checks on ``eco_hold``, all passed on both levels: pins, floorplan
(compact), layout proof against the synthesized netlist (EQUIVALENT), scan
shift through all 8 chains, four-state reset check, spare map (grade 1,100
spares, 3.82% of 28,791 instances, reach 13.15 um, 111/9 spare flip-flops;
compact 4.19% of 26,224, 13.26 um, 144/9), SLVT 0.8%, keep-out, clock
report (grade skew 15.4 ps, macros 57.2 to 64.7 ps ahead; compact 15.3 ps,
57.2 to 64.9 ps), hold cells (compact, at most 2,152), the views and their
abstract's keep-out.

Hold aims
---------

``make hold-aims`` on each level's sign-off report in this build (A0, B0
and C0 from their ``--release`` runs of run 031, the six-level derivative
from its run 031, figures equal to run 033's):

.. code-block:: text

   FAIL hold-aims: dba_sched: FF +5.6 ps under the 6 ps margin
   FAIL hold-aims: dba_sched-b0: FF +5.4 ps under the 6 ps margin
   FAIL hold-aims: dba_sched-c0: FF +5.4 ps under the 6 ps margin
   PASS hold-aims: dba_sched-g1000 meets every hold aim at SS and FF
   PASS hold-aims: dba_sched-compact meets every hold aim at SS and FF
   PASS hold-aims: dba_sched-f6 meets every hold aim at SS and FF

A0's, B0's and C0's misses lie on ``apb_pwdata[14]`` and ``[15]`` into
``u_regs`` (their register paths keep +6.0 ps). They keep A0's placement,
on which A0's mend and B0's and C0's metal changes are drawn, so the misses
are listed in ``signoff/pending``; a repair in metal on spare cells was not
tried. ``make hold-aims-bad`` fails the check on five bad reports
(tests/cases).

Not run here: the IR phase study on the ECO layouts (run 036); a release
with ``--release`` (run 035).
