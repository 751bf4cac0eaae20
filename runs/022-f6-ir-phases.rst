022: IR drop of the six-level derivative over the bump phases
=============================================================

The phase study of run 018, run on the six-level derivative's layout of run
021 (commit 1f9da31) with ``make f6-ir-phases``: the 50 um checkerboard of
both nets is moved by (dx, dy) in 25 um steps over one period, and sign-off's
IR check (``signoff run ... --only ir``, one thread a run, four side by
side) judges each rail at each of the 8 distinct phases. Each run took 14
to 16 minutes. No every-phase aim is set for this level (design review,
R13). The die is 172.422 um wide, so no bump column east of x = 150 um
remains at any phase.

.. list-table:: Worst drop, VDD / VSS, in percent of 0.7 V, and where; \* over 3%
   :header-rows: 1

   * - (dx, dy) um
     - VDD
     - VSS
   * - (0, 0), signed off
     - 1.70, heap level 6
     - 2.38, heap level 8
   * - (25, 0)
     - 2.12, heap level 6
     - 1.87, burst table
   * - (50, 0)
     - 2.39, heap level 6
     - 1.71, heap level 7
   * - (75, 0)
     - 2.01, burst table
     - 2.37, heap level 8
   * - (0, 25)
     - 3.29 \*, heap level 6
     - 3.40 \*, heap level 8
   * - (25, 25)
     - 3.35 \*, heap level 7
     - 2.55, heap level 6
   * - (50, 25)
     - 3.09 \*, heap level 7
     - 3.21 \*, heap level 6
   * - (75, 25)
     - 2.61, heap level 6
     - 3.66 \*, heap level 8

A move of (50, 50) um gives the same checkerboard, so (dx, dy + 50) reads
as (dx + 50, dy), and the rows above cover all 16 phases. The summary of
``scripts/ir_phases.py``:

.. code-block:: text

   worst VDD: 3.3454 % at x25-y25, x75-y75, over the limit
   worst VSS: 3.6590 % at x25-y75, x75-y25, over the limit
   ir_phases: done: 8 runs, 4 over the limit

The derivative holds 3% on both rails at every phase whose bump rows lie on
the die's south edge (dy = 0 or 50 um, any dx), and exceeds it on at least
one rail at every phase with dy = 25 or 75 um, by up to 0.66%. The loads
that drop most are the densest: the level-6 pair against the north edge,
and the level-7 pair on heap level 8 in the south row. The compact derivative
reached 3.13% at such phases and A0 3.35%, so the derivative's worst
figure is 0.31% above A0's. The placement rule of the integration notes
therefore binds: each copy's south edge on a row of bumps. Spreading the
level-6 or level-7 pair was not tried.
