002: First routed layout and GDS
================================

The netlist of FLOP_LEVELS 7 (21,719 cells) was taken through floorplan,
placement, clock tree, routing and GDS with the flow of commit 72efdb8, on the
RTL of commit a031b57. The whole flow took about 40 s on 4 threads (8 for
detailed routing).

Changes from run 001
--------------------

- Grid: M8 straps, 0.36 um wide, each centred on a rail of its own net, so
  that the other net's rails keep their via stacks. Full M8 straps had
  covered those rails, and the grid generator stopped with PDN-0179.
- Clock: the macros' clock pins were taken off the register tree and given a
  tree of their own, 60 ps ahead of the registers.
- Routing stops on any global-route overflow, or on setup worse than -24 ps
  or hold worse than -5 ps before detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Fast (FF)
   * - Setup WNS, TNS (flow's timing, extracted)
     - +172.8 ps, 0
     - +360.4 ps, 0
   * - Hold WNS, TNS (flow's timing, extracted)
     - +28.9 ps, 0
     - +8.1 ps, 0
   * - ``clk`` insertion delay
     - 248.5 ps
     - 149 ps
   * - ``clk`` register skew
     - 23.5 ps
     - 17.1 ps
   * - Macro clock advance
     - 56 to 61 ps
     - 33 to 38 ps

- Global route: no overflow. Detailed route: 0 violations, 221,604 um of
  signal wire.
- 30,343 cells, 5,305 um\ :sup:`2` of cell area, 58.1% utilization without
  fill. SLVT 0.9% of cells.
- Spare cells 3.69% of the routed instances (fill, decap and taps not
  counted), farthest logic cell 13.96 um from a cluster centre.
- A trial of sign-off's placement, grid, routing, drc, lvs, slack, clocks and
  electrical checks on this layout passed (setup +181 ps, hold +27 ps at SS
  and +7.9 ps at FF in function mode). Its DRC read 55 of the die's 273
  windows. Its sdc check failed for want of port entries for the clocks,
  resets and scan ports, which the sign-off configuration has since gained.

Open
----

There are 5,941 hold buffers, 19% of the cells. Most sit on scan paths from a
flip-flop's output straight to the next scan input, repaired at FF with a
hold margin of 10 ps. Sign-off's worst hold is +7.9 ps, so a smaller margin
would remove many of them. IR drop and power were not run. The platform ships
no GDS for the fakeram macros, so they stand as empty boxes in the GDS.
