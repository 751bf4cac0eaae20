021: The six-level derivative: bench at six levels, floorplan, hold and sign-off
================================================================================

The six-level derivative in the working build: the locked bench on its RTL,
then layouts judged at placement and on the global routes, detailed routes,
hold-cell attempts and a whole ``signoff run signoff/dba_sched_f6.toml``
with the own checks of ``make f6-own-checks``. The final layout is that of
commit 1f9da31; its run wrote the derivative's rows of ``runs/signoff.csv``
with ``--record`` (commit 8a169e8).

Bench at six levels
-------------------

``make f6-sim`` ran every bench run on the derivative's RTL (B0's with
``eco/f6/rtl.patch``) in both simulators before any layout:

.. code-block:: text

   sim: verilator workload passed in 5.72 s, 163886 cycles
   ...
   sim: verilator late passed in 11.10 s, 261590 cycles

All 12 runs passed in each simulator, the four-state simulator's with the
same cycle counts (its late run: 261590 cycles in 1.68 s), and
``make f6-bench`` passed sign-off's bench check, 16 of 16 items, with
``bench_map_cycles=533``, the figure of every level at seven levels. No
fault was found, so the patch holds only the parameter.

Floorplan and global routes
---------------------------

The floorplan sized the die at 172.422 x 108.0 um (18,622 um\ :sup:`2`),
core 168.102 x 103.68 um, starting utilization 70.01% (70.59% with taps).
Placement reached 72.15% with +116.1 ps of setup at SS (placement
parasitics, ideal clocks) and no congested place on its trial route.

The first floorplan placed the level-6 pair at x = 131.2 um against the
north edge, where its 176 pins lay off the M4 tracks (11.2 um is no
multiple of 0.048 um), and detailed routing stopped with DRT-0073. The pair
now stands on the track below the core's edge. The global routes of the
clock tree stage (``make f6-congestion-map`` and the same on trial builds)
then gave:

.. list-table::
   :header-rows: 1

   * - North row offset, west pins
     - Tightest area
     - Edges over the derated capacity
     - Setup SS, hold FF after the tree
   * - 19.44 um, band only
     - 96% at (34.2, 62.7) um
     - 66 (M2 2, M3 5, M5 3, M6 56)
     - +161.9 ps, +6.7 ps
   * - 23.76 um, band only
     - 87% at (79.8, 62.7) um
     - 14 in all
     - +131.3 ps, +6.4 ps
   * - 23.76 um, band and pocket
     - 87% at (79.8, 62.7) um
     - 10 (M2 2, M6 8), all with free tracks
     - +168.2 ps, +6.8 ps

At 19.44 um the overflow lay below configuration bank 0 and at the mouth of
the channel between banks 0 and 1 (x = 32 to 45 um, y = 57 to 65 um), the
west band that R12 named. The last layout was kept. Its first detailed
route left 170 M8 minimum-step markers on VSS along x = 147.73 um, east of
the level-8 column: the M8 straps there start at x = 147.752 um under an M9
strap of their net, and pdngen's via pad reaches 24 nm further west. With
those straps extended over the pads (``PDN_M8_STRAP_ENDS = extend``, 186
ends), the route left no violation. The floorplan, placement, tree and route
DEFs of A0, the grade and the compact derivative stayed byte-for-byte those
of release 1.2 after each change of the shared scripts.

Hold cells
----------

The first routed layout held 1,165 hold cells against the aim of 891:

.. code-block:: text

   hold cells 1165 of 54695 components (at most 891)
     on shift (SI) 189 (16.2 %)    on data (D) 434 (37.3 %)
     on macro inputs 371 (31.8 %)  on other 171 (14.7 %)

Against the compact derivative (313, 260, 271, 47), the two new macros
bring 106 inputs with a 50 ps hold, and 208 register-to-register stages
whose flops hang on different clock leaves carry hold cells (37 in the
compact layout), most of them ``u_credit``'s fetch-to-issue stage. 229 of
the hold cells stood in series behind another. Three attempts followed,
each with the floorplan and placement of the kept layout:

.. list-table::
   :header-rows: 1

   * - Attempt (commit 21e03d5 unless named)
     - Hold cells
     - Hold SS / FF, route stage
   * - Capturing flop moved onto its launching flop's leaf, within 20 um
       (44 moved) or 30 um (108 moved)
     - 1,409 and 1,572
     - +18.5 / +6.0, +19.6 / +8.1 ps
   * - Macro tree aimed at 70 ps of advance
     - 1,165, unchanged: the tree is already fed from the ``clk`` port
     - +17.5 / +5.9 ps
   * - Hold repair with HB2 to HB4 only (commit 1f9da31)
     - 977
     - +20.4 / +6.7 ps
   * - The same with 2 ps arrival bins for the chains
     - 1,184
     - +20.5 / +8.2 ps
   * - HB2 alone, or HB2 to HB4 with BUFx2 barred from hold repair
     - 1,270 and 1,217
     - +23.2 / +7.8, +13.2 / +3.9 ps

Moving flops between leaves shifted the arrivals of the macro inputs'
launching flops and added more hold cells at the macros than it removed on
the stages. The larger delay cells were kept. The hold-cell count swings by
up to 150 between layouts that differ in a setting of the tree or of hold
repair, so the count is judged on the kept layout alone. The aim stays
open as a row of ``signoff/pending``.

Sign-off
--------

``signoff run signoff/dba_sched_f6.toml --record`` on the kept layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   setup/func/SS 0.19846 ns, u_split.write_charge[0]$_SDFF_PP0_/QN to u_mem.u_state3.u_macro/wd_in[48]
   hold/func/SS 0.021512 ns, apb_pwdata[28] to u_regs.req_wdata[28]$_DFF_P_/D
   hold/func/FF 0.006577 ns, apb_pwdata[26] to u_regs.req_wdata[26]$_DFF_P_/D
   drop/VDD 1.7044 %, 11.9 mV at heap level 6's side 0 macro (134.26, 100.032)
   drop/VSS 2.3774 %, 16.6 mV at heap level 8's macro (138.272, 12.576)
   mutants all 96.667 % (at least 85), 29 of 30 caught (3 set aside)
   figures: die_area_um2=18622 power_mw=46.433 setup_slack_ns=0.19846 hold_slack_ns=0.006577
   SIGNOFF PASS dba_sched-f6: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first sign-off run, on the layout before the hold change, also passed
(setup +193.4 ps, hold +17.3 ps at SS and +5.1 ps at FF, 1.70% and 2.38%).
Hold slack at SS (+21.5 ps) stays 1.2 ps under A0's +22.7 ps, and FF
(+6.6 ps) is over A0's +5.6 ps. The worst hold paths at every corner are
APB inputs into ``u_regs``, whose 88 ``pclk`` flip-flops spread from
x = 19 to 122 um along the north row's channels toward the register core,
so the ``pclk`` tree has 140 ps of latency against the compact
derivative's 95 ps. That aim stays open in ``signoff/pending`` as well.

The mutant that the draw left alive (number 29) takes the reset off the
record of heap level 4's node 4. The four-state reset check now compares
every record of the flip-flop levels with its empty value in reset and
fails on a wrong reset value (``make f6-xcheck-heap-bad``), but the mutant
passes it too: the record's clock gate opens in reset and loads the
pipeline's write record, which is the empty record once the pipeline's own
registers are reset. The core reset is released through the two-flop
synchronizer, so it spans at least two clock edges, and by that reasoning
the mutant cannot be seen at the ports. It is listed as a survivor.

Own checks
----------

``make f6-own-checks`` on the kept layout: pins (with the north macros),
floorplan at 70% (72.17% placed), both proofs EQUIVALENT, scan shift
through all 8 chains on the routed netlist, the four-state reset check on
the routed netlist, the spare map (1,100 cells, 4.96% of 22,195 instances,
13.69 um reach, 180 spare flops on chains), SLVT 1.1%, keep-out clear,
clock report (``clk`` skew 21.1 ps, ``pclk`` 8.8 ps, macros 53.8 to 59.9 ps
ahead) passed. The hold-cell count failed (977, more than 891).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (run 017)
     - Six-level derivative
   * - Die
     - 19,876 um\ :sup:`2`
     - 18,622 um\ :sup:`2`
   * - Utilization, start / placed / routed
     - 70.0 / 72.1 / 73.0%
     - 70.0 / 72.2 / 72.9%
   * - Setup SS
     - +165.6 ps
     - +198.5 ps
   * - Hold SS / FF
     - +25.8 / +7.3 ps
     - +21.5 / +6.6 ps
   * - Hold cells
     - 891
     - 977
   * - Power (macros)
     - 41.9 (36.3) mW
     - 46.4 (41.2) mW
   * - IR VDD / VSS
     - 1.49 / 1.79%
     - 1.70 / 2.38%

Not run here: drc outside the windows that sign-off draws, LVS beyond
metal, flat chip timing.
