037: The grade's M8 strap ends, the metal-gaps check, and the grade signed off again
=====================================================================================

Working build on an empty ``build/``, 03:38 to 04:35 UTC. The grade was
first rebuilt from commit fbec5a8: its ``eco_hold`` DEF has the md5 of
release 1.6 (d9b91e3e...), and so has the compact derivative's
(b2167ea9...), so the layouts below are those of release 1.6.

The faults
----------

The grade's GDS of release 1.6 broke two M8 rules of the kit:

- M8.L.1, minimum feature length 40 nm. Where an M9 strap straddles the
  end of a core M8 strap (x = 71.936 um, west of state bank 3's halo, and
  x = 159.702 um, east of the heap's level-8 column), pdngen draws the
  rail stack's M8 pad 32 nm past the strap's east end, or 7 nm past its
  west end, which leaves a step of that length.
- M8 spacing at short edges. Level 8's stacks stand 0.2 um inside its west
  edge, and their M8 pads (188 x 40 nm) end 8 nm from the macro straps,
  which start 0.3 um inside the edge: 28 gaps, each between a 40 nm edge
  and a 264 nm one, where the kit asks 43 nm (S.2).

The router had reported all of them (``build/g1000/route/drc.rpt``): 408
markers on VSS, 320 minimum-step at x = 71.936, 60 at x = 159.695 and 28
metal spacing at x = 144.244 um, and the route stage had gone on. Sign-off
passed the layout: its deck counts M8 spacing only along runs of 80 nm or
longer, its S.3 markers are not judged, and it reads 55 of the die's 273
windows. With ``--seed 53`` it reads the first of the places above:

.. code-block:: text

   signoff run (release 1.6's eco_hold DEF and GDS) --only drc --seed 53
   FAIL  drc          3 of 4 items passed, 338 s
           fail rule/M8.L.1: 38 of 'Minimum feature length of M8 : 40nm' at (159.70, 39.94) in dba_sched, (159.70, 39.98) in dba_sched, (159.70, 40.48) in dba_sched and 35 more; stock blocks have none

Of the 38 markers, 30 lie at x = 71.936 and 8 at x = 159.695 um.

The fix
-------

Commit c8a26f8 sets ``PDN_M8_STRAP_ENDS = extend`` and
``PDN_MACRO_STRAP_PADS = cover`` for the grade, the two corrections that
the six-level and compact derivatives already draw: 530 M8 strap ends are
extended over the pads, and the macro straps cover the stacks' pads at the
macro edges. Placement and clock tree are unchanged (the COMPONENTS of the
placed and routed DEFs are identical to release 1.6's). The router now
ends with 0 violations on the route stage and on ``eco_hold``, where it
left 408. The hold ECO added 197 cells and resized 1, as before; the
netlist differs from release 1.6's only in the instance names of 13 added
hold cells (with the names taken out, the sorted lines are equal).

Commit 9dfe8e8 makes the route, hold ECO and metal ECO stages fail while
the router leaves any violation, after saving the database. Run on the
routed database of release 1.6, the hold ECO stage now fails:

.. code-block:: text

   detailed route: 408 violations left
   Stage eco_hold saved after 15.3 s
   Error: hold_eco.tcl, 99 detailed route left 408 violations, listed in .../eco_hold/drc.rpt

Commit 2a4dd07 adds the own check ``make metal-gaps``
(``scripts/metal_gaps.py``): every M8 and M9 gap over the whole GDS,
against the kit's bars by the lengths of the two edges (40 nm, 43 nm
beside an edge shorter than 80 nm, 46 nm between two such edges), at any
run. On release 1.6's layout:

.. code-block:: text

   eco_hold GDS   FAIL metal-gaps: 28 gaps under the kit's bars (28 M8.S.2)
   placed GDS     FAIL metal-gaps: 28 gaps under the kit's bars (28 M8.S.2)
   M8.S.2 gap 8 nm < 43 nm, edges 40 and 264 nm, at (144.244, 22.924) - (144.252, 22.964) um

``make metal-gaps-bad`` writes four bad layouts from ``tests/cases`` (a pad
8 nm from a strap's end, long sides 30 nm apart along a 50 nm run, line
ends 44 nm apart, a layout without M9); each fails on its gap, and a layout
with gaps at the three bars passes.

Every level, commit 92553c4
---------------------------

``make metal-gaps`` passes on every level's GDS of this build: A0 mended
(``eco_a0``), B0 (``eco``), C0 (``eco_c0``), the grade and the compact
derivative (``eco_hold``), the six-level derivative (``route``), and on the
placed grids of the grade and both derivatives, which CI checks. The
router leaves 0 violations on every route and ECO stage of every level.
Only the grade's layout changed; the others keep release 1.5's and 1.6's.

The grade's sign-off
--------------------

``make g1000-signoff-run SIGNOFF_FLAGS=--record`` on commit 92553c4, 03:52
to 04:06 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 561 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 801 s
   SIGNOFF PASS dba_sched-g1000: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (runs 034, 035)
     - This run
   * - Setup slack SS / FF
     - +84.9 / +212.9 ps
     - +84.1 / +212.9 ps (``frame_sync`` to ``u_frame.now[7]``)
   * - Hold slack SS / FF
     - +22.9 / +7.8 ps
     - +22.9 / +7.8 ps
   * - Power, workload at TT
     - 48.8 mW
     - 48.8 mW
   * - IR VDD / VSS
     - 1.78 / 1.88%
     - 1.78 / 1.87%
   * - Router violations
     - 408 (M8, VSS)
     - 0

``make g1000-own-checks`` (04:06 to 04:10 UTC) passed every check: spares
3.82% within 13.15 um, 111 and 9 spare flip-flops on ``clk`` and ``pclk``,
SLVT 0.8%, keep-out clear, ``clk`` skew 15.4 ps, macro advance 57.2 to
64.7 ps, hold aims, and metal-gaps.

The drc check drew other windows of the new layout as well: ``--seed 53``
passed (0 violations; its M8 markers are in S.8, a rule that stock blocks
break too). Seeds 1 to 6 (``-j 2`` each, side by side, 04:18 to 04:35
UTC) passed as well, each on 55 windows; how far their windows overlap
was not worked out. On release 1.6's layout the same check with
``--seed 53`` fails, as shown above.

IR drop at the other bump phases (``make g1000-ir-phases``, 4 jobs, 03:53
to 04:13 UTC):

.. code-block:: text

    dx    dy     VDD %    VSS %
     0     0    1.7844   1.8700
    25     0    2.7844   2.7537
    50     0    1.8523   1.7256
    75     0    2.6627   2.8666
     0    25    1.4203   3.1130*
    25    25    2.7576   3.2473*
    50    25   3.0301*   1.3983
    75    25   3.2024*   2.8593
   * over 3%

The worst figures, 3.2024% on VDD and 3.2473% on VSS, are within 0.01% of
run 036's; the conclusion stands (3% held when the bump rows lie on the
die's south edge, up to 0.25% over at dy = 25 or 75 um).

Not run here: the other five levels' sign-off (their layouts are
unchanged); a whole-die drc (the seeded windows only; the router and
``make metal-gaps`` read the whole die); LVS traced metal only.
