010: Power and IR drop under the limits of RTL freeze, on three bump patterns
============================================================================

The limits of RTL freeze no longer add 2.0 or 1.0 mW for each macro on top
of the fakeram Liberty, which already charges every macro about 2.3 mW at
850 MHz on its clock pin. Power and IR drop were judged again with
``signoff run --only power,ir`` on the layout of runs 005 and 006 (flow of
commit 3bf82ae, unchanged since), once for each bump pattern, each in its
own folder. The feed points were written by ``scripts/feed_points.py`` from
the floorplan's M9 straps (commit 6b8138f). The pattern that is signed off
was then recorded for both levels with ``--only power,ir,rebuilt --record``.

.. list-table::
   :header-rows: 1

   * - Bumps, 16 um pads
     - VDD drop
     - VSS drop
   * - Each net on its own 50 um grid, VDD offset by 25 um (earlier pattern)
     - 1.62%
     - 1.00%
   * - One 50 um checkerboard of both nets, VSS at the die's origin
     - 1.55%
     - 2.66%
   * - One 50 um checkerboard of both nets, VDD at the die's origin
     - 2.47%
     - 1.47%

Power on the workload at the typical corner fell from 67.9 to 41.9 mW, of
which 36.3 mW is in the macros (62.3 mW before). Both rails now hold the 3%
limit on the sparser checkerboard, which each net's bumps cover at half the
density of the earlier pattern. The checkerboard with VSS at the origin is
the worse of its two phases, so sign-off now judges that pattern
(``FEED_PATTERN = checkerboard``), and the integration notes give the other
figures.

.. code-block:: text

   pass drop/VDD: 1.5459 % (at most 3), 10.8 mV at u_mem.u_burst.u_macro (92.336, 104.448)
   pass drop/VSS: 2.6597 % (at most 3), 18.6 mV at u_heap.g_level[7].g_store.u_level.g_split.g_side[0].g_macro.u_sram.u_macro (138.469, 4.896)

The worst VSS drop lies at the level-7 heap macros on the south edge
(``ir/VSS.voltage.csv``: 18.6 and 16.6 mV at x = 138.5 um, y = 4.9 and
13.1 um). The nearest VSS bumps there are the half pad at (100, 0), whose
feed points lie only at y = 4 um, and (150, 50), so the two 2.3 mW macros
draw over about 40 um of M9. The worst VDD drop of the VDD-at-origin phase
is at the same macros. The drop limit still holds there with 0.34% to spare
on the worse phase.

Not run here: every check other than power, ir and rebuilt. The release run
(run 011) runs them all on the same patterns.
