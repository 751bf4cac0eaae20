005: Whole sign-off on the reworked grid, hold margin for integration
======================================================================

``make signoff`` from an empty build folder on the flow of commit 3bf82ae
(the grid of run 004, ``HOLD_SLACK_MARGIN`` 6 ps) and the RTL of commit
a031b57: synthesis, every layout stage to GDS, ``signoff run
signoff/dba_sched.toml``, then the project's own checks on the routed
layout. ``signoff run --record`` followed on the same build and wrote
``runs/signoff.csv``.

Why the margin
--------------

Run 004 ended with +0.96 ps of hold at FF. The block now keeps 6 ps beyond
the 8 ps hold uncertainty, a margin chosen for integration. No chip-level
timing of the block has been run, so the margin rests on no measured loss. At the route
stage's global-route timing, margins of 0, 6 and 10 ps gave:

.. list-table::
   :header-rows: 1

   * - Margin
     - Hold FF (flow)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - 0 ps
     - +1.0 ps
     - 26,386
     - 4,952.1
   * - 6 ps
     - +5.8 ps
     - 28,712
     - 5,087.6
   * - 10 ps
     - +8.1 ps
     - 30,758
     - 5,209.5

6 ps was taken. Hold buffers rose from 1,979 to 4,305, most on the scan
paths, which the flow times with ``scan_en`` free.

Verdict
-------

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN dba_sched (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but record, which had no row yet and stood in
``signoff/pending``. Not applicable: antenna (the kit has no antenna
rules), frozen, rebuilt, levels and faults (nothing listed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Setup SS / FF (func)
     - +126 / +352 ps
     - +111.9 / +335.1 ps
   * - Hold SS / FF (func and shift)
     - +14.5 / +0.96 ps
     - +22.7 / +5.6 ps
   * - IR drop VDD / VSS
     - 2.28% / 1.51%
     - 2.28% / 1.51%
   * - Power (workload, TT)
     - 67.85 mW
     - 67.86 mW
   * - Placed cells
     - not read
     - 29,055
   * - Cell area
     - not read
     - 5,102.6 um\ :sup:`2`
   * - Utilization (cells and macros in the core)
     - not read
     - 57.2%
   * - Router violations / judged DRC
     - 0 / 0
     - 0 / 0
   * - Stock DRC markers (not judged)
     - 59,891
     - 60,090

Clock skew 20.3 ps, port skew 8.6 ps and clock slew 25.6 ps at the
typical corner, from sign-off's clocks check. Coverage 99.8% of lines and
99.3% of branches, mutants 30 of 30 and 20 of 20, ``bench_map_cycles``
533, 21,704 synthesized cells.

Own checks on the routed layout, all passed: scan shift through 8 chains
(8,343 flip-flops, longest 1,179), four-state reset on the routed netlist,
spare map (1,100 spares, 3.78% of 29,070 instances, farthest logic cell
13.24 um from a cluster), SLVT 0.8% of 29,055 cells, keep-out clear, and
the clock report at SS (``clk`` skew 23.5 ps over 8,255 registers, mean
insertion 245.8 ps; ``pclk`` 5.1 ps; 15 macros 53 to 57 ps ahead).

Open after this run: the bump pattern, which the chip must confirm, and
revision B0 as an ECO.
