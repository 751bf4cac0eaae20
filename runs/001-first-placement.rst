001: First placement of the full netlist
=========================================

The first synthesized netlist (FLOP_LEVELS 7, 21,686 cells, 8,215 flip-flops,
143 clock gates) was taken through floorplan, scan swap, global placement,
chain stitching, spare cells, repair and detailed placement. Flow scripts as
in commit f5ecef9. The RTL was a working draft of that hour, before the
testbench had run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 196.0 x 123.1 um, 24,140.6 um\ :sup:`2`
   * - Utilization
     - 54.00% at the floorplan, 55.68% placed
   * - Cells (no taps, no spares)
     - 23,182, 4,560.9 um\ :sup:`2`
   * - Spare cells
     - 1,100 in 68 clusters, farthest logic cell 12.78 um from a centre
   * - Scan chains
     - seven of 1,178 or 1,179 on ``clk``, one of 93 on ``pclk``
   * - SLVT share
     - 1.3% of cells
   * - Worst setup slack
     - +79.7 ps, no negative slack
   * - Global route
     - no overflow, 9.2% of the capacity used
   * - Run time
     - 7.8 s for the placement stage, 4 threads

The worst path runs from the splitter's grant register through the cursor
adder of the capacity loop into ``cursor_q``, 1,032 ps of arrival. The next
ones are the ``frame_sync`` input into the frame counter, the report-ready
register and a level-5 heap node.

Decision
--------

The cell area after scan is 4,417 um\ :sup:`2`, well under the plan's
estimate of 7,000, so the outline shrank from 215 x 134 um to 196 x 123 um at
the same 54%. The placement showed no crowding, so the macro rows of the plan
were kept. Routing, the clock tree and the fast corner were not run.
