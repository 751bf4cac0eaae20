Integration notes for dba_sched
===============================

What the chip needs to place, power, clock and time the eight copies of
``dba_sched``. The ports, registers and transfer rules are in the interface
document; the floorplan, grid and clock plan are in the plan. Figures of
A0, B0 and C0 come from release 1.5 (run 033, commit 0202eba), whose
databases are byte-identical to those that runs 030 and 031 made and
judged after A0's mend, unless a figure names another run; see the runs
table. The 1.0 GHz grade and the two derivatives have sections of their
own at the end, with their own runs.

Views
-----

A0 as handed over is its routed database with A0's mend, a metal change on
13 of its spare cells (section "A0's mend"). ``make views VIEW_STAGE=eco_a0``
builds its hand-off views into ``build/dba_sched/views_eco_a0/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dba_sched.gds``
     - The routed layout, cells merged, macros as empty cells named as the
       kit's fakeram views, which the chip's merge fills
   * - ``dba_sched.lef``
     - Abstract: outline, pins, and each layer used inside blocked, except
       the keep-out on every layer up to M5
   * - ``dba_sched.v``
     - The routed netlist, fill and taps included
   * - ``dba_sched.spef``
     - Parasitics extracted from the routed layout; one set serves every
       corner, since the kit has one set of extraction rules
   * - ``dba_sched.sdc``
     - The functional-mode constraints, written out after the tree, with
       the port budgets resolved against the measured clock arrival
   * - ``dba_sched_slow.lib``, ``dba_sched_fast.lib``
     - Timing models at SS and FF, each written in a session with that
       corner alone, from the constraints without the input driving cell,
       so that the chip's own drivers are not counted twice
   * - ``dba_sched_shift.sdc``
     - The scan-shift constraints (``scan_en`` and ``test_mode`` high,
       both clocks at 100 MHz), with the port budgets resolved
   * - ``dba_sched_shift_slow.lib``, ``dba_sched_shift_fast.lib``
     - Timing models of scan shift at SS and FF, written as the functional
       ones, for the chip's ``scan_in`` and ``scan_out`` wiring

``make views VIEW_STAGE=eco`` writes revision B0's views the same way into
``build/dba_sched/views_eco/``. B0 changes metal only, so its LEF equals
A0's, and its ports, pins, placement and clock tree are those of A0 (run
007). ``make handover`` gathers every level's databases, GDS and views
with the spare map, the equivalence proofs and the layer XOR report in
``build/handover/``. ``make check-lef`` fails when the abstract blocks any
part of the keep-out on M1 to M5. The kit's technology LEF has no OVERLAP
layer, so the abstract's outline stays the full rectangle and a chip placer
takes the corner as part of the block. Place the process monitor as fixed
cells in the corner, where only M6 and above of the block are obstructed.

The macros have typical views only, so every figure that rests on them
(read paths, power, IR drop) is an estimate. The timing models have not
been read back into a chip-level run here, and no flat timing with the
chip's logic has been run.

Outline and placement
---------------------

The die is 200.502 x 127.44 um (25,552 um\ :sup:`2`), the core inset by
2.16 um on every side. The block has one orientation as built (R0). Its
pins lie on the west edge (report link, ``frame_sync``, ``clk``,
``rst_n``) and the east edge (allocation link) on M4, and on the north
edge (APB, ``pclk``, ``presetn``) and the south edge (scan, ``test_mode``)
on M5. A copy mirrored about the vertical axis swaps the west and east
pins, so the report and allocation links then face the other way.

The north-east 20 x 20 um of the die is kept free of cells and of wires on
M1 to M5 for the chip's process monitor. M6 and M7 stay open to the
block's wires there (run 005 routed one segment on each), so the monitor's
own wiring must stay on M5 and below.

Power
-----

The block's supply pins are its M9 straps: 0.48 um wide at a 1.2 um pitch
for each net, VDD and VSS, over the whole die. M8 runs under them, in the
direction of the cell rows. The chip joins the block on M9 only.

The static drop is judged with the chip's bumps as the only sources, each a
16 um pad over the M9 straps of its net under it. Sign-off assumes one
50 um checkerboard of both nets, VSS at the die's lower left and at every
point 50 um away along x or y from another VSS bump, VDD at the points in
between. ``scripts/feed_points.py`` writes the feed points from that
pattern and the straps (``make feed-points``). On the workload run at the
typical corner the block draws 41.9 mW, 36.3 mW of it in the macros, and
the drop is:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - 50 um checkerboard, VSS at the origin (signed off)
     - 1.55%
     - 2.66%
   * - 50 um checkerboard, VDD at the origin
     - 2.47%
     - 1.47%
   * - Each net on its own 50 um grid, VDD offset by 25 um in x and y
     - 1.62%
     - 1.00%

Both rails stay within the 3% limit on each pattern (run 010; the
signed-off pattern again in run 012). The
worst point is the pair of level-7 heap macros on the south edge near x =
138 um, between bumps. The chip's bump plan must confirm one of these
patterns, or give its own, before the drop can be taken as final. A
block's drop adds to the chip's own, so the chip's budget for the grid
above M9 must allow for it.

The power is the sign-off command's figure for the final netlist on the
bench's workload at the typical corner, with activity from a run without
cell delays, so glitch power is left out. The macros' part is what the
fakeram Liberty charges, about 2.3 mW for each macro at 850 MHz on its
clock pin. That is at least the specification's 2.0 mW for a 256x64 macro
and 1.0 mW for a smaller one.

The die is not a multiple of the checkerboard's 100 um period, so a copy
can see the bumps moved by (dx, dy) from the signed-off phase. Run 018
judged every phase in 25 um steps. A0 and B0 (same layout) hold 3% on both
rails wherever the bump rows lie on the die's south edge (dy = 0 or 50 um,
any dx) and at (50, 25) and (0, 75) um. At (0, 25), (25, 25) and (75, 25)
um, and their twins moved by (50, 50) um, one rail reaches 3.12 to 3.35%.
Place each copy so that its south edge lies on a row of bumps (its origin
at y = 0 modulo 50 um from the bump grid): a copy placed on the edge of
another's 127.44 um height does not fall on a row by itself.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay, SS (mean at registers)
     - Skew, SS
   * - ``clk``
     - 1,176 ps (850 MHz); 10 ns in scan shift
     - 245.8 ps (234.0 to 257.4 ps)
     - 23.4 ps over 8,255 registers
   * - ``pclk``
     - 10 ns
     - 106.0 ps (104.3 to 109.4 ps)
     - 5.1 ps over 94 registers

The macros are clocked 53 to 57 ps ahead of the registers (plan: 60 ps,
within 20 ps). The port budgets of the constraints count from the mean
clock arrival at the registers, so the chip's tree must deliver ``clk`` and
``pclk`` to the block's clock pins at the insertion delay that its other
registers on those clocks see, less the figures above. The written SDC
gives each budget one register's clock pin as its reference pin. On A0, B0
and C0 that pin is a spare flip-flop's for ``clk``
(``spare_033_11_sdfhx1/CLK``), and on the compact and six-level derivatives
too (``spare_035_11_sdfhx1/CLK``, ``spare_021_11_sdfhx1/CLK``). A spare
flip-flop stays on its leaf of the tree whether a metal change uses it or
not, so the chip must keep the spare cells in the netlist it times.
``clk`` and ``pclk`` are unrelated; the one crossing between them is
inside the block.

Timing margins
--------------

Setup slack at SS is +112 ps on ``clk``. Hold slack is +22.7 ps at SS and
+5.6 ps at FF (B0 and C0: +5.4 ps), on top of the 8 ps hold uncertainty.
The project aims at 6 ps of hold slack at both corners, a margin chosen for
integration rather than a measured loss, since the block has not been
timed in a chip. A0, B0 and C0 miss it at FF by 0.4 and 0.6 ps, on the
APB write data ``apb_pwdata[14]`` and ``apb_pwdata[15]`` into ``u_regs``
(register paths keep at least 6.0 ps): they keep A0's placement, on which
the mend and the metal changes are drawn. These are port paths timed
against an input delay of 0 ps after the mean ``pclk`` arrival, so the
chip's own APB register and wire add to their slack; its flat timing should
confirm them first. The grade and both derivatives meet the aim (their
sections). Inputs and outputs meet
the interface's budgets: reports 470 ps and frame sync 590 ps in, the
allocation link 530 ps out, APB 4.0 ns in and 4.5 ns out.

Resets and test
---------------

``rst_n`` and ``presetn`` assert asynchronously and are released through
two-flop synchronizers inside the block; the chip needs no synchronizer of
its own. ``test_mode`` high holds both synchronized resets inactive and must
be low in function. ``scan_en`` selects shift. Eight chains: ``scan_in[0:6]`` to
``scan_out[0:6]`` shift on ``clk``, ``scan_in[7]`` to ``scan_out[7]`` on
``pclk``, at 100 MHz. The chains are stitched by placement from flip-flops
with an inverted output only, so a chain with an odd number of inversions
gives its data out inverted. ``make scan-shift`` shifts through every chain
of the routed netlist; in run 012:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Out
   * - 0
     - ``clk``
     - 1,178
     - as shifted in
   * - 1 to 6
     - ``clk``
     - 1,179 each
     - inverted
   * - 7
     - ``pclk``
     - 91
     - inverted

8,343 scan flip-flops in all; a full load takes 1,179 shift cycles. The 6
synchronizer flip-flops stay out of scan. Shift at 10 ns on ``clk`` and
``pclk`` is signed off and simulated on the netlists of both revisions. The
143 clock gates take ``scan_en`` on their test enable (run 012).

Spare cells
-----------

1,100 spare cells, 3.78% of the 29,070 instances without fill, decap and
taps, with no logic cell farther than 13.24 um from a cluster's centre (run
012). Their inputs are tied, and the spare flip-flops are on scan chains
and on ``clk`` or ``pclk`` leaves. The aim is at least 8 spare flip-flops
on each clock. A0's placement gives 132 on ``clk`` and 2 on ``pclk``, so A0,
B0 and C0 miss it on ``pclk``. Their placement stays, since A0's mend and
B0's and C0's metal changes are drawn on it. The grade and both
derivatives meet it. ``make spare-map SPARE_STAGE=route``
checks these rules and writes the map of the spare clusters, each with its
place, clock and cell mix, to
``build/checks/spare/spare_map_route.rpt``.

A0's mend
---------

A0's frozen RTL inserted a T-CONT on a report received while
``CTRL.ENABLE`` was clear, and gave an entry popped with backlog but no
credit an allocation of GrantSize 0. A0's mend corrects both in metal on
A0's routed database (``eco/a0/``), with one gate for the enable and 12 for
the zero-credit test, and B0's and C0's changes are made on top of it. A0,
B0 and C0 therefore behave as the interface describes, and their outline,
pins, placement, clock tree and abstract are unchanged. The 1.0 GHz grade
and both derivatives are laid out again from the mended RTL.

Revision C0
-----------

Revision C0 drops into the place of A0 and B0: it changes metal only on
B0's routed database, so its outline, pins, placement, clock tree and
abstract are A0's. The one change that software sees is ``CTRL`` bit 2,
``MIN_GRANT_OFF``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Step 5 of map building
   * - 0 (reset, and what software written for B0 leaves)
     - B0's: a split under 16 words puts the entry back and closes the map
   * - 1
     - A0's: only ``avail`` < 1 closes the map

The splitter takes the bit at the cutoff with ``CAPACITY`` and ``START``.
``rst_n`` clears it and ``presetn`` alone keeps it. ``ID`` reads
0xDBA5_0A00 on A0, B0 and C0. To tell C0 apart, software writes 1 to
``MIN_GRANT_OFF`` while ``ENABLE`` is clear and reads it back: C0 returns 1,
and A0 and B0, where the bit is reserved, return 0. The interface gives the
full description (section "Revision C0").

``make views VIEW_STAGE=eco_c0`` writes C0's views into
``build/dba_sched/views_eco_c0/``, the timing model of each corner in a
session of its own, and ``make handover`` gathers them in
``build/handover/c0/`` with the database, the GDS, the spare map of the
cells left, both proofs and the layer XOR against A0 and B0. The LEF, SDC,
clocks and port budgets are A0's. The spare map lists the 49 spare cells in
use by A0's mend, B0 and C0, and a later respin should draw its list
against C0's routed netlist and that map.

C0's timing, power and IR figures equal A0's within the record's 2%
(run 033): setup +111.9 ps at SS, hold +22.7 ps at SS and +5.4 ps at FF,
41.86 mW, IR drop VDD 1.55% and VSS 2.66% at the signed-off phase. The
capacity loop's changed pin keeps +149.6 ps at SS (B0: +152.0 ps).
Release 1.5 (run 033, commit 0202eba) built C0 on the mended A0 again
from an empty build, signed it off with the release bars and handed it
over with the other five levels.

The 1.0 GHz grade
-----------------

The grade ``dba_sched-g1000`` is revision B0's function laid out afresh for
a 1,000 ps core clock. It drops into the same place as A0 and B0: its
abstract has A0's outline (200.502 x 127.44 um) and every signal pin at
A0's place, layer and size (``make g1000-check-pins``), so the chip's
floorplan, pin plan and bump plan do not change. Inside, the macros of the
south row stand in another order, and the clock tree, repair buffers and
routing are its own.

``make g1000-views`` writes its views into ``build/g1000/views_eco_hold/``,
from the stage ``eco_hold`` (the routed database with hold repaired by
ECO), as for A0 (abstract, netlist, parasitics, GDS, functional constraints, and a
timing model at SS and at FF, each written in a session with that corner
alone and without the input driving cell). ``make handover`` puts them,
with the database, the spare map and both proofs, in
``build/handover/g1000/``. The grade's constraints
(``constraints/dba_sched_g1000.sdc``) are A0's with the 1,000 ps period,
and scan ports kept at 470 ps in function.

Figures of the grade are from its layout of the mended RTL with hold
repaired by ECO on the routed database and its M8 strap ends drawn over
the via pads (run 037, commit 92553c4), signed off in run 037, with its
phase figures of IR drop from the same run. Release 1.7 (run 038, commit
293fa49) built it again from an empty build, byte-identical, and signed it
off with the release bars. Release 1.6's grade has M8 steps and gaps under
the kit's bars at its strap ends and is replaced by it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
   * - Core clock
     - 1,000 ps; 10 ns in scan shift
   * - Setup slack at SS
     - +84.1 ps, +212.9 ps at FF
   * - Hold slack at SS and FF
     - +22.9 ps at SS, +7.8 ps at FF, beyond the 8 ps uncertainty (aim 6 ps at both)
   * - Power, workload at TT (estimate)
     - 48.8 mW (A0: 41.9 mW at 850 MHz)
   * - Static IR drop, 50 um checkerboard, VSS at the origin
     - VDD 1.78%, VSS 1.87% (A0: 1.55% and 2.66%)
   * - ``clk`` skew, SS
     - 15.4 ps over 8,235 registers; insertion 236.0 to 251.4 ps, mean 244.0 ps; ``pclk`` 9.1 ps over 101, mean 128.0 ps
   * - Macro clock advance
     - 57.2 to 64.7 ps (plan: 60 ps, within 20 ps)
   * - SLVT share
     - 0.8% of 28,776 standard cells
   * - Spare cells
     - 1,100, 3.82% of 28,791 instances, every logic cell within 13.15 um of a cluster; 111 spare flip-flops on ``clk`` and 9 on ``pclk``, all on chains
   * - Hold cells
     - 3,478 (A0: 4,305), 2,995 of them on shift paths
   * - Scan
     - 8 chains, shifted through every chain; chain 7 on ``pclk`` holds 98 flip-flops

Power rises with the clock, since the macros' power is charged on their
clock pins. The level-7 heap macros, which drop most, stand on top of heap
level 8 under the bump column at x = 150 um, between a VDD bump at (150, 0)
and a VSS bump at (150, 50): the grade's drop depends on those two bumps
more than A0's does, so the chip's bump plan must keep them. At other bump
phases (run 037) the grade holds 3% on both rails wherever the bump rows
lie on the die's south edge (dy = 0 or 50 um, any dx), and reaches 3.03 to
3.25% on one rail at every phase with dy = 25 or 75 um. The placement rule
is A0's: each copy's south edge on a row of bumps. The macros are
clocked about 60 ps ahead of the registers, as in A0. The port budgets in
ps are A0's, so the chip's logic at the ports keeps its budgets; only the
period is shorter.

The compact derivative
----------------------

The derivative ``dba_sched-compact`` is revision B0's function at 850 MHz in
a smaller die: 176.904 x 112.32 um (19,870 um\ :sup:`2`), against A0's
200.502 x 127.44 um. It has its own abstract and pin positions, so it does
not drop into A0's place. The pins keep A0's edges, layers and order along
each edge, at new positions: ``make compact-pin-positions`` writes them as
``place_pin`` commands, and ``make handover`` puts that list beside the
views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place (um)
   * - West
     - 53: reports, ``frame_sync``, ``clk`` (y = 51.56), ``rst_n``
     - M4
     - y = 46.19 to 66.16
   * - East
     - 67: the allocation link
     - M4
     - y = 46.19 to 90.30
   * - North
     - 94: APB, ``pclk``, ``presetn``
     - M5
     - x = 94.86 to 154.96
   * - South
     - 18: scan, ``test_mode``
     - M5
     - x = 20.89 to 155.77, in the five macro channels

The keep-out for the process monitor is the die's north-east 20 x 20 um,
from (156.904, 92.32) um, with the same rules as A0's. The supply pins are
the M9 straps, as in A0. ``make compact-views`` writes the views into
``build/compact/views_eco_hold/``, from the stage ``eco_hold`` (the routed
database with hold repaired by ECO), as for A0, and ``make handover`` gathers them with
the database, the spare map, both proofs and the pin list in
``build/handover/compact/``. The derivative uses A0's constraints, so its
SDC, clocks and port budgets are A0's.

Figures of the derivative are from its layout of the mended RTL (run 030,
commit 1684059) with hold repaired by ECO on the routed database and
signed off in run 034 (commit aed596a), and its phase figures of IR drop
from run 036 on that layout (equal to run 032's on the routed stage before
the ECO, which added one delay cell). Release 1.6 (run 035, commit 669fc7a) built it again from an empty
build, byte-identical, and signed it off with the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
   * - Core and utilization
     - 172.584 x 108.0 um (height over width 0.626); 70.0% at the floorplan, 73.1% routed
   * - Setup slack at SS
     - +116.7 ps, +325.0 ps at FF
   * - Hold slack at SS and FF
     - +27.2 ps at SS, +7.4 ps at FF, beyond the 8 ps uncertainty (aims: 6 ps and A0's +22.7 and +5.6 ps)
   * - Power, workload at TT (estimate)
     - 41.9 mW
   * - Static IR drop, 50 um checkerboard, VSS at the origin
     - VDD 1.49%, VSS 1.79%
   * - ``clk`` skew, SS
     - 15.3 ps over 8,268 registers; macros 57.2 to 64.9 ps ahead
   * - SLVT share
     - 0.8% of 26,209 standard cells
   * - Spare cells
     - 1,100, 4.19% of 26,224 instances, every logic cell within 13.26 um of a cluster; 144 spare flip-flops on ``clk`` and 9 on ``pclk``, all on chains
   * - Hold cells
     - 1,090 (A0: 4,305; aim at most 2,152), 325 of them on shift paths
   * - Scan
     - 8 chains: chains 0 to 6 on ``clk`` with 1,180 or 1,181 flip-flops each, chain 7 on ``pclk`` with 98

The chains are ordered after the clock tree, so the order of the flip-flops
along a chain differs from A0's; the chain lengths give the inversion as in
A0. At other bump phases (run 036) the derivative holds 3% on both rails
wherever the bump rows lie on the die's south edge (dy = 0 or 50 um, any
dx), and reaches 3.02 to 3.13% on one rail at every phase with dy = 25 or
75 um, at the level-7 heap macros on top of heap level 8. It therefore
misses its aim of 3% at every phase by up to 0.13%. The placement
rule is A0's: each copy's south edge on a row of bumps. With the 112.32 um
height, two copies stacked directly on each other do not both meet it.

The six-level derivative
------------------------

The derivative ``dba_sched-f6`` is revision B0's function with heap level 6
in two ``fakeram_32x46`` macros, at 850 MHz in a die of 172.422 x 108.0 um
(18,622 um\ :sup:`2`), 1,248 um\ :sup:`2` less than the compact derivative
and 6,930 um\ :sup:`2` less than A0. It has its own abstract and pin
positions. The pins keep A0's edges, layers and order along each edge, at
new positions: ``make f6-pin-positions`` writes them as ``place_pin``
commands, and ``make handover`` puts that list beside the views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place (um)
   * - West
     - 53: reports, ``frame_sync``, ``clk`` (y = 61.74), ``rst_n``
     - M4
     - y = 46.19 to 103.84, along the band and the pocket north of it
   * - East
     - 67: the allocation link
     - M4
     - y = 46.19 to 85.98
   * - North
     - 94: APB, ``pclk`` (x = 125.24), ``presetn``
     - M5
     - x = 116.89 to 129.18, between the burst table and heap level 6
   * - South
     - 18: scan, ``test_mode``
     - M5
     - x = 20.89 to 151.45, in the five macro channels

The keep-out is the die's north-east 20 x 20 um, from (152.422, 88.0) um.
The supply pins are the M9 straps, as in A0. ``make f6-views`` writes the
views into ``build/f6/views/``, each corner's timing model in a session of
its own, and ``make handover`` gathers them with the database, the spare
map, both proofs and the pin list in ``build/handover/f6/``. The derivative
uses A0's constraints, so its SDC, clocks and port budgets are A0's.

Figures of the derivative are from its layout of the mended RTL (run 030,
commit 1684059) and its sign-off in run 031, and its phase figures of IR
drop from run 032 on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six-level derivative
   * - Core and utilization
     - 168.102 x 103.68 um (height over width 0.617); 70.0% at the floorplan, 73.1% routed
   * - Setup slack at SS
     - +182.4 ps, +358.9 ps at FF
   * - Hold slack at SS and FF
     - +23.7 ps at SS, +8.0 ps at FF, beyond the 8 ps uncertainty
   * - Power, workload at TT (estimate)
     - 46.4 mW (compact derivative: 41.9 mW)
   * - Static IR drop, 50 um checkerboard, VSS at the origin
     - VDD 1.70%, VSS 2.38%
   * - ``clk`` skew, SS
     - 29.5 ps over 6,056 registers (limit 30 ps); macros 45.2 to 51.3 ps ahead
   * - SLVT share
     - 1.1% of 22,241 standard cells
   * - Spare cells
     - 1,100, 4.94% of 22,258 instances, every logic cell within 12.59 um of a cluster; 169 spare flip-flops on ``clk`` and 11 on ``pclk``, all on chains
   * - Hold cells
     - 1,104 (aim 891), 206 of them on shift paths
   * - Scan
     - 8 chains: chains 0 to 6 on ``clk`` with 864 or 865 flip-flops, chain 7 on ``pclk`` with 100

Each copy draws 4.5 mW more than a compact derivative, because the fakeram
Liberty charges each of the two added macros about 2.4 mW whatever its
size. The chip's power budget for eight copies grows by 36 mW against the
compact derivative, for 9,984 um\ :sup:`2` less area.

At other bump phases (run 032) the derivative holds 3% on both rails
wherever the bump rows lie on the die's south edge (dy = 0 or 50 um, any
dx). At every phase with dy = 25 or 75 um it exceeds 3%: up to 3.34% on VDD
at (25, 25) and (75, 75) um, and up to 3.66% on VSS at (75, 25) and
(25, 75) um. The placement rule is A0's and is binding for this level:
each copy's south edge on a row of bumps. With the 108.0 um height, two
copies stacked directly on each other do not both meet it.
