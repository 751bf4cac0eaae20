Plan of dba_sched
=================

``dba_sched`` is the upstream bandwidth scheduler of one 50G-PON OLT port, in
ASAP7 at 850 MHz. The chip carries eight copies. This plan is the block's
specification: its units, memories, clocks, floorplan and budgets. What is
seen at the ports and registers is specified in the interface document
(``doc/interface.rst``), which this plan does not repeat.

Revision A0 is built from this plan with spare cells in place. Revision B0
adds two changes in metal only (see `Revision B0`_).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``dba_sched``
     - Top. Reset synchronizers, the units, output gating with the
       synchronized resets, scan ports.
   * - ``dba_frame``
     - Frame timer. Holds ``now``, starts the sweep at ``frame_sync``,
       raises the cutoff, and decides between a map and a skipped frame.
   * - ``dba_intake``
     - Report intake. One report at a time: reads configuration and state,
       writes state, and hands an insert to the heap.
   * - ``dba_credit``
     - Credit sweep. Four T-CONTs a pass, one in each bank.
   * - ``dba_heap``
     - Deadline heap with ``dba_heap_root``, ``dba_heap_flop_level`` and
       ``dba_heap_sram_level``. Arbitrates its three sources at the root.
   * - ``dba_split``
     - Grant splitter. Pops, sizes each grant against the capacity loop,
       charges state, puts entries back, and closes the map.
   * - ``dba_map``
     - Map builder. Two map buffers, and the stream on the allocation link.
   * - ``dba_tcont_mem``
     - The eight T-CONT banks and the burst table, their arbitration
       between intake, sweep, splitter and APB, and their clearing after
       reset.
   * - ``dba_regs``
     - APB4 completer on ``pclk``. Holds an access and carries it across
       to the core.
   * - ``dba_regs_core``
     - Core registers, counters, and window accesses to ``dba_tcont_mem``.
   * - ``dba_sram_*``
     - One wrapper for each macro type.
   * - ``dba_clock_gate``, ``dba_sync``, ``dba_reset_sync``
     - Clock gate, two-flop data synchronizer, reset synchronizer.

Every unit takes ``clk`` (or ``pclk``) and a synchronous active-low reset
``rst_n`` from its domain's synchronizer. Clock gates take ``scan_en`` on
their test enable.

Unit connections
~~~~~~~~~~~~~~~~

The units meet on the following signals. All are registered at their source
unless stated. Widths follow the interface document.

Frame timer (``dba_frame``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``frame_sync``, ``enable``, ``cutoff[16:0]``
     - in
     - Port and registers.
   * - ``now[11:0]``
     - out
     - Time base. ``now[0]`` is the frame parity *p*.
   * - ``sweep_start``
     - out
     - One-cycle pulse after each ``frame_sync`` once no map is being built.
   * - ``sweep_busy``
     - in
     - From ``dba_credit``.
   * - ``intake_hold``
     - out
     - High from the ``frame_sync`` edge until the sweep ends, and from the
       cutoff edge until ``map_busy`` falls.
   * - ``cutoff_passed``
     - out
     - High from the cutoff (taken or skipped) until the next
       ``frame_sync``.
   * - ``intake_idle``
     - in
     - No report in process and no insert pending other than one waiting
       at a full heap.
   * - ``buffer_free``
     - in
     - From ``dba_map``: a map buffer is free.
   * - ``map_start``
     - out
     - One-cycle pulse: build a map now.
   * - ``map_busy``
     - in
     - From ``dba_split``: a map is being built, or entries are being put
       back.
   * - ``skip``
     - out
     - One-cycle pulse for ``SKIP_COUNT``.

Heap (``dba_heap``). An entry is 28 bits: deadline in 27:16, T-CONT index
in 15:6, flags in 5:0 with bit 0 valid. The root takes requests only in
fixed two-cycle slots, marked by a free-running phase bit, so that any two
operations enter an even number of cycles apart.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``split_valid``, ``split_op[1:0]``, ``split_entry[27:0]``,
       ``split_ready``
     - in, in, in, out
     - Operation from the splitter: 0 insert, 1 pop, 2 pop and reinsert.
   * - ``intake_valid``, ``intake_entry``, ``intake_ready``
     - in, in, out
     - Insert from intake.
   * - ``sweep_valid``, ``sweep_entry``, ``sweep_ready``
     - in, in, out
     - Insert from the sweep.
   * - ``insert_block``
     - in
     - Holds the intake and sweep ports (``map_busy``).
   * - ``pop_valid``, ``pop_entry[27:0]``
     - out
     - The entry taken by a pop, in the cycle after the accepting edge.
   * - ``count[9:0]``, ``full``
     - out
     - Entries held, counting every accepted operation.
   * - ``init_done``
     - out
     - The SRAM levels are cleared.

A ``*_ready`` is high in a cycle whose closing edge accepts that port's
request: in a slot, for the first port by priority (splitter, intake,
sweep) whose request can be served. An insert is not served at a full heap,
and a pop not at an empty one.

T-CONT memories (``dba_tcont_mem``). Each of the four clients (splitter,
sweep, APB, intake, in this priority) has ``req`` and ``gnt``. A grant is
held until its ``req`` falls, so an operation of several accesses is atomic.
While granted, a client drives, for each of the four configuration banks
and the four state banks, ``ce``, ``we``, ``addr[7:0]`` and ``wdata[63:0]``,
and for the burst table ``ce``, ``we``, ``addr[7:0]`` and ``wdata[31:0]``.
Read data of every bank is shared by all clients and valid in the cycle after
a read (``ce`` high, ``we`` low). Bank *b* holds T-CONTs whose index has
bits 1:0 equal to *b*, at address bits 9:2 of the index.

Splitter to map builder: ``alloc_valid`` with ``alloc_data[63:0]`` writes
the next allocation of the map under construction. ``map_close`` is a pulse
after the last allocation. ``dba_map`` counts the allocations itself and
streams the empty-map beat when there are none.

Registers: ``dba_regs`` raises ``req`` with ``addr[15:0]``, ``write``,
``wdata[31:0]`` and ``strb[3:0]`` held until ``ack`` rises. ``dba_regs_core``
raises ``ack`` with ``rdata[31:0]`` and ``err`` held until ``req`` falls,
then lowers ``ack``. Both sides synchronize the other's level through
``dba_sync``.

The deadline heap
-----------------

The heap is a pipelined binary min-heap of 1,023 entries in ten levels. Level
*k* has 2\ :sup:`k` nodes. Each node keeps the free counts of its two
children's subtrees, so that an insert always finds a path to a free slot.

.. list-table::
   :header-rows: 1

   * - Level
     - Nodes
     - Storage
   * - 0 to 6
     - 1 to 64
     - Flip-flops, one clock gate per node
   * - 7
     - 128
     - Two ``fakeram7_64x28``, left children in one, right in the other
   * - 8
     - 256
     - One ``fakeram7_128x64``, a sibling pair per word, with the pair's
       subtree free counts (2 bits each) and their children's occupancy in
       the eight spare bits
   * - 9
     - 512
     - One ``fakeram_256x64``, a sibling pair per word

With ``FLOP_LEVELS`` = 6, level 6 moves into two ``fakeram_32x46`` macros in
the same way as level 7, and the flop levels are 0 to 5.

Operations enter at the root in fixed slots two cycles apart, and move down
one level per cycle. At level *k* an operation compares the two children
that were read for it in the cycle before, writes its node, and issues the
read of the next pair of children, at level *k* + 2 below the child it chose.
Two operations in the pipeline are therefore always an even number of levels
apart, and any value that one needs from the operation ahead of it comes
from a register. No compare waits on another compare in the same cycle.

- A pop takes the root and moves the smaller child up, level by level,
  leaving the hole at the bottom of its path.
- An insert enters at the root and travels down, keeping the smaller of the
  passing value and the node at each level, towards a child whose subtree
  has a free slot.
- A pop and reinsert replaces the root and sifts the new value down.

An SRAM level is read through the macro's registered read port. Its write is
held one cycle in a write register, so that level *L* is read for the
operation at level *L* - 1 and written by the operation at level *L* in
different cycles, and one port serves both. Because every operation enters in
an even slot, a read and a write of the same level never fall in the same
cycle. A read is compared with the write register, and a match takes the
register's value. A write of one entry of a sibling pair rewrites the whole
word, taking the sibling from the read just made.

A flop level needs the same forwarding. Its registered multiplexer would miss
the write made in the same cycle by the operation two levels ahead, so each
flop level keeps a last-write register and a registered hit flag. Level 1 has
two nodes and is read directly by the root stage. A pop and reinsert compares
the new value with each child and the children with each other side by side,
three compares in parallel, never in a chain. The free counts of a level-7
node are the subtree counts held in the level-8 pair word, and the operation
at level 7 passes its updated counts on to that word's write. An insert goes
towards the child subtree with more free slots, the left one on a tie.

A pop leaves the root in the cycle after it is accepted. The heap is
consistent for the next operation two cycles later, whatever the state of the
operations still moving down.

Memories
--------

All macros are the kit's fakeram views: single-port, registered read, no
write mask. Their read data is valid only in the cycle after a read. The
project's own models (``models/``) write the new word without ORing it
into the old one and give unknown read data after a write or an idle cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Wrapper
   * - T-CONT configuration
     - ``fakeram_256x64``
     - 4
     - ``dba_sram_256x64``
   * - T-CONT state
     - ``fakeram_256x64``
     - 4
     - ``dba_sram_256x64``
   * - Heap level 7
     - ``fakeram7_64x28``
     - 2
     - ``dba_sram_64x28``
   * - Heap level 8
     - ``fakeram7_128x64``
     - 1
     - ``dba_sram_128x64``
   * - Heap level 9
     - ``fakeram_256x64``
     - 1
     - ``dba_sram_256x64``
   * - Map buffers
     - ``fakeram_256x64``
     - 2
     - ``dba_sram_256x64``
   * - ONU burst table
     - ``fakeram7_256x32``
     - 1
     - ``dba_sram_256x32``

Memory contents are not reset. After ``rst_n`` the heap clears its SRAM
levels and ``dba_tcont_mem`` clears the state banks, both in 256 cycles.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``pclk`` (100 MHz) are unrelated. Each reset is
synchronized into its domain by ``dba_reset_sync``: two flip-flops cleared
asynchronously by the reset port, outside scan, whose output ``test_mode``
holds inactive. Behind them every register has a synchronous reset, because
ASAP7 scan flip-flops have no asynchronous reset. ``rpt_ready``,
``map_valid`` and ``apb_pready`` are ANDed with the synchronized reset after
their registers, so that no transfer completes before the synchronous resets
act.

The only crossing is the register request and acknowledge of ``dba_regs``.
Its address, data and strobes are held from before ``req`` rises until after
``ack`` is seen, and the side that takes them enables its capture register
from the synchronized ``req`` (a qualified crossing). Read data comes back
the same way.

Revision B0
-----------

Revision B0 adds two changes in metal only, on A0's spare cells. The RTL
change is ``eco/b0/rtl.patch`` and the bench change ``eco/b0/tb.patch``;
``make b0-sources`` applies both to a copy in ``build/b0``, so the A0 RTL
and bench stay as they are. The gate lists against the routed A0 netlist
are in ``eco/b0/gates.rst``: 2 gates for the minimum grant and 25 for the
late-grant flag, flip-flop included, against 30 each. The A0 netlist keeps
no register of ``now`` in the splitter, so the late test compares
``issue_deadline`` with the frame timer's ``now``.

1. Minimum grant. A split whose grant would be under 16 words is not
   issued. The entry is put back whole and the map closes. This changes the
   splitter's test of ``avail`` in the capacity loop.
2. Late-grant flag. ``STATUS`` bit 8 becomes a sticky flag, set when a
   popped entry's deadline is already past (``now`` - ``deadline``, as a
   signed 12-bit number, is positive) and cleared by writing 1.

The change is a script on A0's routed database (``make eco``, with
``eco/b0/eco.tcl`` reading ``eco/b0/spares.txt``). It takes each listed
spare cell's inputs off its tie net, joins them to the listed nets, moves
the two listed pins, clears the wires of every net that changed, and routes
those nets again. No instance is added, moved or resized, and the clock
tree is not touched. B0 is proved in two steps: its synthesized netlist
against the B0 RTL (``make b0-equiv-synth``), and its layout netlist against
that synthesized netlist (``make b0-equiv``), where the spare flip-flop
that holds the flag is named as the synthesized register in the copy that
is proved. ``make b0-xor`` compares every layer below M1 of the A0 and B0
GDS. ``signoff/dba_sched_b0.toml`` signs B0 off against the same limits,
with a ``[frozen]`` table on the A0 layout and goals of no added, removed,
resized or moved cell.

Revision C0
-----------

Revision C0 adds a switch for B0's minimum grant, in metal only on the
spare cells that B0 left, so that one stepping serves whether or not the
rule is kept. ``CTRL`` bit 2 (``MIN_GRANT_OFF``) turns the minimum off; the
bit is negative so that software written for B0 keeps B0's rule, and ``ID``
stays as released (see the interface, section "Revision C0"). The RTL
change is ``eco/c0/rtl.patch`` and the bench change ``eco/c0/tb.patch``,
both on B0's copies; ``make c0-sources`` applies them in ``build/c0``.

Both new registers stand on the ungated ``clk``: the bit itself, with its
write as a hold multiplexer and a reset by ``rst_n``, and its copy at the
cutoff, loaded with ``CAPACITY`` and ``START`` and without a reset. A metal
change can reach only spare flip-flops on ``clk`` leaves. Written as a
field of ``CTRL``'s group, the bit would sit behind ``u_gate_config`` and
the layout proof would fail.

The gate list (``eco/c0/gates.rst``) is drawn against B0's routed netlist:

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Clusters
   * - Register bit, its next state and the read-back at bit 2
     - 6, 1 flip-flop
     - 023 (beside the ``CTRL`` flops), 024
   * - Copy at the cutoff and its multiplexer
     - 2, 1 flip-flop
     - 014, 015
   * - OAI21 in place of B0's NAND2 at the capacity loop, with the inverter of the copy
     - 2
     - 015

The 10 cells are within the respin's 30. B0's NAND2 goes back to its tie
net, so B0 and C0 together use 36 of the 1,100 spare cells; with the 13 of
A0's mend, 49 are used and 1,051 left. The change is a script on B0's routed database (``make c0-eco``,
``eco/c0/eco.tcl`` with ``eco/c0/spares.txt``) through the same ECO stage,
which writes its own folder and routes only the changed nets again.

B0's change leaves +152.0 ps at SS (run 033) on the capacity loop's changed pin
(``_26623_/A``). The switch replaces the NAND2 by an OAI21 whose third
input is static through a map, so the loop's slack stays about the same.
The bit to its copy and the copy to the loop are ordinary ``clk`` paths
with nearly a period, and the read-back of bit 2 joins the register read
data ahead of the crossing's held word. The figures are in the README and
come from ``make c0-paths`` on the ECO stage's extracted parasitics.

C0 is proved in B0's two steps: its synthesized netlist against the C0 RTL
(``make c0-equiv-synth``), and its layout netlist against that synthesized
netlist (``make c0-equiv``), with every spare flip-flop in use, B0's late
flag included, named as its synthesized register in the copy that is
proved (``eco/c0/register_map.txt``). ``make c0-xor`` compares every layer
below M1 of the C0 GDS with A0's and with B0's. ``signoff/dba_sched_c0.toml``
signs C0 off against A0's targets, with a ``[frozen]`` table on the A0
layout and B0's goals of no added, removed, resized or moved cell.

Size
----

The size is set mainly by the number of heap levels held in flip-flops. Both
settings of ``FLOP_LEVELS`` were synthesized at the slow corner from the
same RTL (``make synth``).

.. list-table::
   :header-rows: 1

   * - ``FLOP_LEVELS``
     - Cells
     - Flip-flops
     - Clock gates
     - Macros
     - Cell area (um\ :sup:`2`)
     - Routed instances, projected
   * - 7
     - 21,719
     - 8,215
     - 143
     - 15
     - 3,835
     - about 31,000
   * - 6
     - 18,477
     - 5,979
     - 79
     - 17
     - 3,018
     - 25,668 routed

The row for 6 is the six-level derivative's synthesis of revision B0's RTL
(``make f6-synth``) and its routed layout without fill and decap (run 021).
The projection adds to the synthesized cells the taps and end caps of this
outline (about 3,650), one clock buffer for about 20 sinks, hold buffers at
0.28 a flip-flop, repair and port buffers (about 1,700), and 1,100 spare
cells with their tie cells. Scan swaps one flip-flop for one scan flip-flop
and adds no cell. ``FLOP_LEVELS`` = 7 comes nearest the planned 47,000
instances and is the setting used. Both settings fall a third short of that
figure, because the cells are smaller than the plan's first estimate
(about 4,300 um\ :sup:`2` after scan against 7,000). No logic was added to
reach a size. The routed block of run 002 had 30,701 instances besides fill,
decap, taps and end caps, and 3,491 taps and end caps. Its 5,941 hold
buffers were more than twice the projection's.

Floorplan
---------

The data flows from west to east: reports enter on the west, the heap sits
in the middle, and allocations leave on the east. The outline is therefore a
rectangle 1.6 times wider than tall.

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 11
     - 7,724.6
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1
     - 361.2
   * - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 2
     - 175.6
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1
     - 351.1
   * - Total
     - 
     - 15
     - 8,612.5

Outline
~~~~~~~

The core is sized for 54% starting utilization, cells and macros over the
core area, with the cell area measured on the scan netlist. The first
estimate of 7,000 um\ :sup:`2` of cells gives (7,000 + 8,612) / 0.54 =
28,900 um\ :sup:`2`, about 215 by 134 um. The floorplan script computes the
outline from the netlist it is given, so the outline follows the netlist
until RTL freeze. At RTL freeze the measured outline joins the limits as a
goal on ``die_area_um2``.

Macro placement
~~~~~~~~~~~~~~~

Macros keep R0 or MY, so their pins (all on one vertical edge, on M4) face
west or east. Neighbours are paired so that their pin edges face a shared
channel. Macros ring the outline and the logic fills the band between the
rows.

- South row, west to east: the four state banks, heap levels 9 and 8 with
  the two level-7 macros stacked beside level 8, under the heap's flop
  levels, then the two map buffers at the south-east corner.
- North row, west to east: the four configuration banks, then the burst
  table next to the splitter. The keep-out takes the north-east 20 by 20 um.

The two 42 um rows leave a centre band of about 50 um at the first estimate.

Keep-out
~~~~~~~~

The north-east 20 by 20 um of the core holds the chip's process monitor. It
is a hard placement blockage with routing blockages on M1 to M5. Rows, rails
and taps are cut out of it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``rpt_*``, ``frame_sync``, ``clk``, ``rst_n``, between the macro rows
   * - East
     - ``map_*``, above the map buffers
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, west of the keep-out
   * - South
     - ``scan_*``, ``test_mode``

Power grid
~~~~~~~~~~

Signals route on M1 to M7 and supplies on M8 and M9. The grid has the cells'
rails, via stacks, and straps on M8 and M9. No other supply metal lies below
M8. M9 straps are 0.48 um wide at a 1.2 um pitch for each net and are the
block's supply pins. M8 runs parallel to the rails, so over the cell rows a
0.144 um M8 strap sits on every rail, on that rail's own net, and blocks no
other rail's stack. Over the macros, where there are no rails, 0.264 um M8
straps lie on the macros' M4 stripes. Where a via stack's M8 pad reaches
past the end of an M8 strap, or ends within the spacing of a macro strap,
the strap is drawn over the pad, so that no step or gap under the kit's
bars is left (the grade and both derivatives; A0's grid has no such pad).
``make metal-gaps`` measures every M8 and M9 gap over the whole layout
against the kit's bars by edge length (40 nm, 43 nm beside an edge shorter
than 80 nm, 46 nm between two such edges), which sign-off's deck counts
only along runs of 80 nm or longer and in sampled windows. Two-column via stacks from M9 land on
every macro's M4 supply stripes at every crossing, about 700 for each net on
a 256x64 macro and about 90 on a 64x28 one. The IR-drop limit of 3% per rail
is the block's share. IR drop is judged with
the chip's feed points as the sources, never with every strap end. The feed
points assumed are the chip's bumps, each a 16 um pad over the M9 straps
under it, on one 50 um checkerboard of both nets with VSS at the die's
origin, the least favourable of the three patterns that run 010 judged
(2.66% on VSS at the level-7 heap macros). The chip's bump plan must
confirm it.

Clock plan
----------

``clk`` reaches about 8,200 registers, 15 macros and 143 clock gates of the
heap nodes and register groups. The macros are clocked ahead of the
registers, which helps their 50 ps hold and their 240 ps read paths (218 ps
typical with the 10% derate for a typical-only view), within the setup slack
of their address and data paths. The advance is the macros' 50 ps hold plus
the 8 ps hold uncertainty, rounded up to 60 ps. Their clock pins are taken off
the register tree before it is built and get a small tree of their own from
the ``clk`` port, sized to arrive 60 ps early. The address and data paths
into the macros keep about 85 ps of setup slack at the slow corner after this
advance.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Insertion delay of ``clk`` at the slow corner
     - about 300 ps
   * - Skew between register leaves
     - at most 30 ps
   * - Port registers from the mean arrival
     - at most 30 ps
   * - Clock slew at register pins, typical corner
     - at most 60 ps
   * - Macro clock advance
     - 60 ps, within 20 ps

``pclk`` reaches the APB side of the register file only.

Timing budgets
--------------

The core period is 1,176 ps. Less 35 ps of setup uncertainty, about 60 ps of
clock-to-output and setup, and 5% OCV on the data path, about 1,000 ps are
left for logic and wire. Reports arrive 470 ps into the cycle and
``frame_sync`` 590 ps, so each input reaches a register through at most a
few gates. The allocation stream must leave 530 ps for the framer, so its
outputs come straight from registers near the pins. The link partners
register both directions alike, so each ready signal has its link's budget
(470 ps for ``rpt_ready``, 530 ps for ``map_ready``). APB has 4.0 ns in and
4.5 ns out of its 10 ns. SLVT is used on critical paths only, at most 32% of
cells, and LVT elsewhere.

The block is one level, so flat timing across a hierarchy does not apply.
Hold repair aims at 6 ps of slack beyond the 8 ps hold uncertainty, at
both corners. The 6 ps is a margin chosen for integration, not a measured
loss, because no chip-level timing of the block has been run. In run 005 it
cost 2,326 more hold cells (4,305 in all, most on the scan shift paths) and
about 135 um\ :sup:`2` of cell area. The integration notes give the slack that
results and the views that the chip times the block with.

The flow repairs hold on the global routes. Extracted wires, and port
budgets taken against the routed clock arrivals, read a few ps less at
sign-off. A level laid out afresh therefore repairs hold once more on its
routed database, by ECO (``flow/hold_eco.tcl``, stage ``eco_hold``): on
extracted wires, at the corners that miss an aim, to the aim plus the gap
between the flow's and sign-off's readings of the routed stage, with no
padding of the ends that meet it. The grade and the compact derivative take
that stage. A0, B0 and C0 keep A0's placement, on which A0's mend and the
metal changes are drawn, and miss the aim at FF; ``signoff/pending`` lists
each miss.

The 1.0 GHz grade
-----------------

The grade ``dba_sched-g1000`` is a faster speed grade of the block, a
drop-in for the same place on the chip: revision B0's function (A0's RTL
with B0's patch), synthesized and laid out afresh at a 1,000 ps core clock.
Every other target stands as above: the SS corner with 5% OCV, 35 ps of
setup and 8 ps of hold uncertainty, the port budgets in ps, APB and shift
clocks, both modes, full scan, clock gating, SLVT at most 32% of cells,
spares, keep-out and layers, IR drop at most 3% per rail on the
checkerboard of bumps that release 1.0 signed off on, and A0's outline
(200.502 x 127.44 um) and pins, so that its abstract drops into the chip's
floorplan unchanged. A0 and B0 are not touched: the grade has its own
constraints (``constraints/dba_sched_g1000.sdc``, A0's with the core period
replaced), settings (``flow/config_g1000.mk``), build folder
(``build/g1000``) and sign-off configuration.

Budgets at 1,000 ps
~~~~~~~~~~~~~~~~~~~

At the SS corner a scan flip-flop's clock-to-output is about 75 ps and its
setup about 20 ps. With the 35 ps of uncertainty and 5% OCV on the data
path, the budgets are:

.. list-table::
   :header-rows: 1

   * - Path
     - 850 MHz
     - 1.0 GHz
   * - Register to register, logic and wire
     - about 995 ps
     - about 830 ps
   * - ``map_ready`` (530 ps in) to the map's read index
     - about 560 ps
     - about 395 ps
   * - Reports (470 ps in) to their registers
     - about 620 ps
     - about 450 ps
   * - ``frame_sync`` (590 ps in) to its register
     - about 500 ps
     - about 340 ps
   * - Register to ``rpt_ready`` (470 ps out)
     - about 570 ps
     - about 400 ps
   * - Register to the allocation stream (530 ps out)
     - about 510 ps
     - about 340 ps

On the 850 MHz layout, ``map_ready`` into the map's read index left 105 ps
and heap level 8's read paths (level 9's macro into level 8's held words)
155 ps, so at 1,000 ps they would miss by about 70 ps and 20 ps. The grade
closes them with logic synthesized against the 1,000 ps clock, which picks
SLVT and faster structures where the paths need them, and with the macro
placement below. SLVT stays on critical paths only; the budget is 32% of
cells.

The projected miss of about 64 ps did not appear. Synthesized against the
1,000 ps clock, the logic met it with 46 ps to spare on the first layout
(run 013), so no RTL change was needed.

Scan ports keep 470 ps in function, the budget of every port that has none
of its own, since the tester's 40% of the core period would be only 400 ps;
in function the scan inputs reach only deselected scan pins. Shift keeps
40% of its 10 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros take most of the power, charged on their clock pins, so the
workload's power rises with the clock: 48.7 mW at 1.0 GHz against 41.9 mW at
850 MHz. On the 850 MHz macro placement that took the VSS drop on the
checkerboard from 2.66% to 3.10% (run 013), at the two level-7 macros on the
south edge. Each 64x28 macro draws about as much as a 256x64 one, 4 mA on
each net, in a sixth of its footprint; stacked at the south edge, the pair
drew the current of its far net 45 um up the eleven M9 straps above it to
the next row of bumps. More cuts in each macro stack (four columns for two)
and other places along the south edge gained at most 0.1% or moved the miss
to VDD (run 014): the drop lies in the M9 straps, not in the vias.

The grade's floorplan therefore stacks the level-7 pair on top of heap
level 8, at 26 to 40 um, between the bump rows at y = 0 and 50 um, in a
column centred under the bumps at x = 150 um: VDD below at (150, 0), VSS
above at (150, 50), both 20 to 25 um away along the straps. The map buffer
next to the map's other buffer moves west of the column. The drop falls to
about 1.8% on VDD and 1.9% on VSS. On the layout chosen the stack took the
VSS drop from 3.10% to 1.88% (runs 013 and 014). The grid itself (M9 straps 0.48 um at a
1.2 um pitch for each net, M8 over every rail and macro stripe) is already
as dense as the spacing rules allow, so it is A0's, with the derivatives'
two corrections at strap ends (``PDN_M8_STRAP_ENDS`` and
``PDN_MACRO_STRAP_PADS``). Beside the grade's macro column an M9 strap
straddles the ends of the core's M8 straps, at x = 71.936 and 159.702 um,
where pdngen draws the via pad 32 and 7 nm past the strap's end, and level
8's stacks stand 0.2 um inside its west edge, where their M8 pads end 8 nm
from the macro straps. Drawn without the corrections, these broke the
kit's 40 nm feature length and 43 nm spacing at short edges (run 037).

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

- Outline, core, keep-out, layers and every signal pin as A0's: the pins are
  placed from a list written from A0's floorplan (``make pin-list``), and
  sign-off compares the list with one written from A0's floorplan on every
  build.
- South row, west to east: the four state banks, heap level 9, map buffer 0,
  the column of heap level 8 and the level-7 pair, then map buffer 1 at the
  south-east corner. The north row follows the state banks as in A0.
- Clock tree, macro clock advance (60 ps, within 20 ps), hold margin (6 ps
  beyond the 8 ps uncertainty) and Vt mix as A0's: the synthesized netlist
  already closes the clock with them. Hold is repaired once more by ECO on
  the routed database, at both corners, to 9 ps: the 6 ps aim, the 2.1 ps
  by which the flow read the APB inputs into ``u_regs`` above sign-off on
  the routed stage (its register paths agreed within 0.4 ps), and 0.9 ps
  in hand.
- Spares, chains and clock gates as A0's settings give them for the
  grade's netlist.

.. figure:: layout_g1000.png
   :alt: Routed layout of the 1.0 GHz grade

   Routed layout of the 1.0 GHz grade (``make g1000-doc-image``). The
   column of heap level 8 with the level-7 pair on top stands on the south
   edge under the bumps at x = 150 um, with map buffer 1 east of it.

The compact derivative
----------------------

The derivative ``dba_sched-compact`` is revision B0's function (A0's RTL
with B0's patch, ``FLOP_LEVELS`` = 7) at 850 MHz in a smaller outline, for
a chip floorplan that carries eight copies of the block. It is synthesized
and laid out afresh with no RTL change. Its settings are in
``flow/config_compact.mk``, its build in ``build/compact`` and its
sign-off configuration in ``signoff/dba_sched_compact.toml``. It keeps A0's
constraints (``constraints/dba_sched.sdc``), so every timing target stands
as for A0: 1,176 ps at SS with 5% OCV, the uncertainties, the port budgets,
APB and shift clocks, both modes, full scan and clock gating. SLVT at most
32% of cells, spares, the north-east keep-out, the pin edges, the layers
and IR drop at most 3% per rail hold as well.

The derivative departs from one rule of this plan on purpose. Its outline
is 1.6:1 at 70% starting utilization, not 54%, and its die is at most
20,000 um\ :sup:`2`. The two cannot hold together with the 54% rule, since
the 13,054 um\ :sup:`2` of cells and macros would need a core of about
24,170 um\ :sup:`2` at 54%. The floorplan check holds the derivative to 70% (placed, up to
80%), while A0, B0 and the grade keep 54%. The design review's rows R8 to
R11 name what covers each finding on the derivative.

Outline
~~~~~~~

The floorplan sizes the core from the scan netlist of the mended B0 RTL
(4,437.3 um\ :sup:`2` of cells after the scan swap) and the 8,612.5 um\
:sup:`2` of macros: 13,049.8 / 0.70 = 18,643 um\ :sup:`2`. At a height over
width of 0.625 the height is 108.0 um (50 steps of 2.16 um) and the width
172.584 um (rounded down to the site), so the starting utilization is
70.0%. With A0's 2.16 um margin the die is 176.904 x 112.32 um.

.. list-table::
   :header-rows: 1

   * - 
     - A0
     - Derivative
   * - Die (um)
     - 200.502 x 127.44
     - 176.904 x 112.32
   * - Die area (um\ :sup:`2`)
     - 25,552
     - 19,870
   * - Core area (um\ :sup:`2`)
     - 24,154
     - 18,639
   * - Starting utilization
     - 54.0%
     - 70.0%
   * - Macros' share of the core
     - 36%
     - 46%

Each copy saves 5,682 um\ :sup:`2` (22.2%), and eight copies save
45,456 um\ :sup:`2`. The cells take 44% of the area that the macros leave,
and about half of it once the clock tree, hold repair and spares are in.

Floorplan
~~~~~~~~~

The data flow is A0's: reports enter on the west, the heap fills the
middle, and allocations leave on the east. Two rows of 42 um macros take 84
of the 108 um of core height and leave a band of 24 um (39 um in A0).

- South row, west to east: state banks 0 to 3, heap level 9, map buffer 0,
  a column of heap level 8 with the two level-7 macros stacked on it, and
  map buffer 1 at the south-east corner. The row is 133.8 um of macros in a
  172.6 um core, so its five channels are 7.72 um wide.
- North row: the four configuration banks over the state banks, and the
  burst table back to back with bank 3. It ends at x = 92.8 um, and the
  heap's flop levels fill the band and the north-east area between the
  burst table and the keep-out.

Stacking the level-7 pair on heap level 8, as in the grade, frees 14.6 um
of the south row. A fallback with the map buffers stacked on the east edge
was dropped, since it left 5.9 um of edge for 67 allocation pins. Every
macro is in R0 or MY with its pin edge on a shared channel.

The arrangement was judged at placement and on the global routes of the
clock tree stage (run 017). The global routes have no overflow, and the
tightest area is 89% of what detailed routing can fill, in the band at
x = 21 um, y = 54 um, above the channel between state banks 0 and 1 and
near the report inputs. The congestion map ``doc/congestion_compact.png``
(``make compact-congestion-map``) counts the guides' demand against the
derated tracks of M2 to M7 in 2.28 um tiles. It also counts each pin's
access box, so it reads higher than the router's own usage, and serves to
show where the demand lies: in the west half of the band and in the two
channels that the state and configuration banks' pins face (x = 19 to 27 um
and 60 to 68 um), which carry their wiring over the full height.

.. figure:: layout_compact.png
   :alt: Routed layout of the compact derivative

   Routed layout of the compact derivative (``make compact-doc-image``),
   176.904 x 112.32 um.

Pins
~~~~

The pins keep A0's edges and A0's order along each edge. The floorplan
reads A0's pin list (``flow/dba_sched_pins.tcl``), scales each edge's pins
into this floorplan's free stretch of that edge, and keeps them on the
edge layer's tracks at least two tracks (0.096 um) apart. The pin check
(``make compact-check-pins``) holds edges, order, spacing, tracks, the
keep-out and the south macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch (um)
     - Least pitch (um)
   * - West, ``rpt_*``, ``frame_sync``, ``clk``, ``rst_n``
     - 53
     - y = 46.19 to 66.16, between the macro rows
     - 0.096
   * - East, ``map_*``
     - 67
     - y = 46.19 to 90.30, above map buffer 1, below the keep-out
     - 0.624
   * - North, ``apb_*``, ``pclk``, ``presetn``
     - 94
     - x = 94.86 to 154.96, between the burst table and the keep-out
     - 0.096
   * - South, ``scan_*``, ``test_mode``
     - 18
     - in the five channels, x = 20.89 to 155.77
     - 0.096

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is A0's: M9 straps 0.48 um wide at 1.2 um for each net, M8 on
every rail and on the macros' M4 stripes. In the narrower channels a via
stack's M8 pad can fall within the spacing of a macro strap's end, which
the router reported as 165 M8 spacing and step violations at the burst
table and map buffer 1. The macro straps of the derivative therefore
extend over such pads (``PDN_MACRO_STRAP_PADS``), as do the grade's. A0's
grid, which B0 and C0 keep, has no pad within reach of a strap's end and
is drawn without it.

Power stays about 42 mW (36 mW in the macros). The fakeram Liberty gives
each macro about 2.3 mW at 850 MHz, at least the specification's
assumption, and the IR check charges every macro that power. Each level-7
macro draws about 3.3 mA at 0.7 V, in an eighth of a 256x64 macro's
footprint, so the pair is the densest load.

On the 50 um checkerboard with VSS at the die's origin, cut to this die,
each net has 6 bump sites and none lies east of x = 150 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump sites (um)
   * - VSS
     - (0, 0), (100, 0), (50, 50), (150, 50), (0, 100), (100, 100)
   * - VDD
     - (50, 0), (150, 0), (0, 50), (100, 50), (50, 100), (150, 100)

The level-8 column stands at x = 133.4 to 150.1 um, so the level-7 pair
(y = 25.9 to 40.1 um) lies under the VSS site at (150, 50) and above the
VDD site at (150, 0), the cure of the grade moved to this die's bumps. At
x = 100 um the pair would lie farther from VSS than from VDD. The die is
not a multiple of the 100 um period, so copies on the chip see the bumps at
other phases. The IR phase study (``make compact-ir-phases``, and its
twins for A0 and the grade) moves the checkerboard over the die in 25 um
steps and judges each rail at every phase. The integration notes give the
results.

The derivative misses one aim, IR drop within 3% at every phase: like the
grade, it exceeds 3% on one rail at every phase whose bump rows lie 25 um
off the die's south edge, and A0 does at six of those eight. The
integration notes give each level's figures. The load that drops most is the stacked pair of level-7 heap
macros. Spreading it was not tried.

Hold cells
~~~~~~~~~~

A0 carries 4,305 hold cells (``make hold-cells HOLD_DEF=...``, run 017):
3,410 (79%) on shift paths, 521 on flip-flop data inputs, 271 at macro
inputs and 103 elsewhere. Of A0's 8,333 links from one scan flip-flop's QN
to the next one's SI, the 2,657 whose two flops share a clock leaf carry no
hold cell, and 2,762 of the 5,676 that cross leaves do. At FF a scan
flip-flop's clock-to-output is about 27 ps and its scan-input hold about
-3 ps, so neighbours on one leaf keep about 20 ps against the 8 ps
uncertainty. The cause is the chain order: A0 stitches by location at
placement, before the tree exists, and most neighbours land on different
leaves.

The derivative orders its chains again after the tree is built
(``flow/scan_reorder.tcl``). Each chain keeps its flops, its ends (and so
its ports and length) and its spare flops. In between, the flops of one
leaf follow each other, and the leaves come in falling order of clock
arrival at SS in bins of 4 ps, so that a shift path between leaves is
launched no earlier than 4 ps (about 2.5 ps at FF) before its capture
clock. Within a bin leaves follow each other by distance, and within a leaf
the flops. Hold is then repaired as in A0, with the 8 ps uncertainty and
the 6 ps margin. The aim is at most half of A0's hold cells (2,152), with
hold slack at least A0's at both corners.

On the routed stage one path stays under A0's hold slack at SS:
``scan_in[1]`` into the first flip-flop of chain 1, whose budget is taken
against the mean clock arrival. Hold is therefore repaired once more by
ECO on the routed database, at SS alone, to 26 ps: A0's +22.7 ps, the
2.6 ps by which the flow read that path above sign-off, and 0.7 ps in
hand. FF meets both aims before the ECO, and added delay only raises it.
The integration notes give the hold cells and slack of the layout handed
over.

Clock and spares
~~~~~~~~~~~~~~~~

The clock tree, the 60 ps macro advance (within 20 ps), skew at most
30 ps and the Vt mix are A0's. In this die the macro tree fed from the
``clk`` port alone arrived about 70 ps ahead of the registers, so the
clock tree step puts one clock buffer ahead of the macro root when the
advance exceeds the plan by more than 5 ps. The spare grid is A0's
(clusters 21 um apart, every logic cell within 15 um of one, 1,100 spare
cells with their spare flops on the chains), which gives 49 clusters here.

The six-level derivative
------------------------

The derivative ``dba_sched-f6`` is revision B0's function with
``FLOP_LEVELS`` = 6, the other setting that the specification accepts, at
850 MHz for the same chip floorplan of eight copies. Heap levels 0 to 5
stay in flip-flops, and level 6 moves into two ``fakeram_32x46`` macros
(left children in one, right children in the other, 34 of 46 bits used, 32
words), so the block holds 17 macros. Its RTL is B0's with the patch
``eco/f6/rtl.patch``, which sets the top's default ``FLOP_LEVELS`` to 6 in
a copy (``build/f6/rtl``), so that sign-off's bench, coverage, mutants and
proofs all see 6. A0's RTL is not touched. The settings are in
``flow/config_f6.mk``, the build in ``build/f6`` and the sign-off
configuration in ``signoff/dba_sched_f6.toml``, with the locked limits of
the 850 MHz block and a die of at most 19,000 um\ :sup:`2`. It keeps A0's
constraints and A0's pin order along each edge. Every other target holds as
for A0.

Like the compact derivative it departs from the 54% rule on purpose: 1.6:1
at 70% starting utilization, held by its floorplan check (placed, up to
80%). The design review's rows R12 to R14 name what covers each finding.

Function at six levels
~~~~~~~~~~~~~~~~~~~~~~

The locked bench ran on the derivative's RTL before any layout: all 12
runs pass in both simulators (``make f6-sim``), and sign-off's bench check
passes 16 of 16 items (``make f6-bench``). No fault was found, so the patch
holds only the parameter. The map of 256 allocations takes 533 cycles at 6,
as at 7 (run 021): each level-6 macro reads and writes in alternate cycles
with forwarding for the write in flight, so throughput is unchanged.

Outline
~~~~~~~

The floorplan sizes the core from the scan netlist at 6 (3,451.9 um\
:sup:`2` of cells after the scan swap) and the 17 macros (8,748.7 um\
:sup:`2`): 12,200.6 / 0.70 = 17,429 um\ :sup:`2`. At a height over width of
0.625 the height is 103.68 um (48 steps of 2.16 um) and the width
168.102 um, so the starting utilization is 70.0%. With the 2.16 um margin
the die is 172.422 x 108.0 um.

.. list-table::
   :header-rows: 1

   * -
     - A0
     - Compact
     - Six-level
   * - Die (um)
     - 200.502 x 127.44
     - 176.904 x 112.32
     - 172.422 x 108.0
   * - Die area (um\ :sup:`2`)
     - 25,552
     - 19,870
     - 18,622
   * - Core area (um\ :sup:`2`)
     - 24,154
     - 18,639
     - 17,429
   * - Cells after scan, macros (um\ :sup:`2`)
     - 4,433, 8,612
     - 4,437, 8,612
     - 3,452, 8,749

Each copy is 1,248 um\ :sup:`2` (6.3%) smaller than the compact
derivative and 6,930 um\ :sup:`2` (27.1%) smaller than A0, 2.0% under the
limit. A taller band between the macro rows cannot be had within it: a
24 um band needs a 108 um core, which at 1.6:1 gives a die of about
19,890 um\ :sup:`2`.

Floorplan
~~~~~~~~~

The data flow and the south row are the compact derivative's: state banks 0
to 3, heap level 9, map buffer 0, heap level 8 with the level-7 pair on top,
and map buffer 1, with five channels of 6.858 um. The band between the rows
is 19.7 um high, 82% of the compact band.

- North row: the four configuration banks and the burst table start
  23.76 um east of the core's west edge (``MACRO_NORTH_OFFSET``), which
  opens a pocket of 23.8 x 42 um beside the report pins, and ends at
  x = 114.9 um. Its channels lie over the state banks' backs, not over the
  south channels.
- Heap level 6: the pair stands against the north edge between the burst
  table and the keep-out, 2.16 um west of it (x = 131.2 to 150.2 um), the
  first macro in MY and the second in R0 on the two sides of one channel,
  so that both pin edges face it and it opens south to the flop levels. Its
  addresses come from level 4 and its read data feed level 5's compare. The
  macro is 11.2 um tall, no multiple of the 0.048 um M4 track, so the pair
  stands on the track below the core's edge (y = 94.608 um) to keep its
  pins reachable.
- West pins: with the north row off the west edge, the report pins also use
  the pocket's stretch of the edge (``PIN_WEST_POCKET``), in A0's order.

The arrangement was judged on the global routes of the clock tree stage
(``make f6-congestion-map``, run 021), the west band first:

.. list-table::
   :header-rows: 1

   * - North row offset, west pins
     - Tightest area
     - Edges over the derated capacity
     - Setup at SS after the tree
   * - 19.44 um, band only
     - 96% at (34.2, 62.7) um
     - 66
     - +161.9 ps
   * - 23.76 um, band only
     - 87% at (79.8, 62.7) um
     - 14
     - +131.3 ps
   * - 23.76 um, band and pocket
     - 87% at (79.8, 62.7) um
     - 10
     - +168.2 ps

At 19.44 um the tightest area sat at the mouth of the channel between
configuration banks 0 and 1, where its pins meet the intake's wiring in
the band. Moved 4.3 um east, that channel lies over state bank 2, and
spreading the report pins up the pocket's edge takes part of the intake
out of the band. The congestion map (``doc/congestion_f6.png``) shows the
remaining demand in the channels and in the north-east flop area under the
level-6 pair.

.. figure:: layout_f6.png
   :alt: Routed layout of the six-level derivative

   Routed layout of the six-level derivative (``make f6-doc-image``),
   172.422 x 108.0 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch (um)
     - Least pitch (um)
   * - West, ``rpt_*``, ``frame_sync``, ``clk``, ``rst_n``
     - 53
     - y = 46.19 to 103.84, the band and the pocket
     - 0.192
   * - East, ``map_*``
     - 67
     - y = 46.19 to 85.98, above map buffer 1, below the keep-out
     - 0.576
   * - North, ``apb_*``, ``pclk``, ``presetn``
     - 94
     - x = 116.89 to 129.18, between the burst table and the level-6 pair
     - 0.096
   * - South, ``scan_*``, ``test_mode``
     - 18
     - in the five channels, x = 20.89 to 151.45
     - 0.096

The pin check (``make f6-check-pins``) holds edges, order, spacing, tracks,
the keep-out, the south macros and, for this level, the north macros.

Power grid, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the compact derivative's, with the macro straps over the via
pads at their ends. In this die an M9 strap straddles the end of the core
M8 straps east of the level-8 column, where pdngen drew the via pad 24 nm
past the strap's end, which left 170 M8 minimum-step markers after
detailed routing. Those straps are extended over the pad
(``PDN_M8_STRAP_ENDS``), which ends 186 straps and leaves no marker.

The workload's power is 46.4 mW, 41.2 mW of it in the macros (run 033),
against the compact derivative's 41.9 mW (36.3 mW). The fakeram Liberty
charges every macro the same energy per clock, about 2.4 mW whatever its
size, so the two 32x46 macros add 4.8 mW, while 2,237 fewer flip-flops and
64 fewer clock gates save 0.3 mW in the logic. The derivative trades
4.5 mW (10.8%) for 1,248 um\ :sup:`2`. By the specification's assumption of
1.0 mW for a smaller macro the rise would be about 1.7 mW.

Each 32x46 macro draws about 3.4 mA in 68 um\ :sup:`2`, the densest load
of the die. On the checkerboard with VSS at the die's origin, cut to this
die, each net keeps six bump sites, and the level-6 pair lies between the
VSS site at (100, 100) and the VDD site at (150, 100). At the signed-off
phase the drop is 1.70% on VDD (at the level-6 pair) and 2.38% on VSS (at
heap level 8). No every-phase aim is set for this level (R13). The phase
study finds 3% held on both rails at every phase whose bump rows lie on
the die's south edge (dy = 0 or 50 um, any dx), and exceeded on one rail
or both at every phase with rows 25 um off that edge. The integration notes give the figures and
state the placement rule.

.. figure:: ir_f6.png
   :alt: IR drop map of the six-level derivative

   Static IR drop of the six-level derivative at the signed-off phase
   (``make ir-map``), VDD left and VSS right.

Chains, clock, hold and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` registers and the spare flip-flops form seven ``clk`` chains
of equal length, and the ``pclk`` flip-flops keep their own chain, so no
chain changes clock (R14). The chains are ordered after the clock tree by
leaf and arrival, as in the compact derivative.

The aims are at most 891 hold cells, the compact derivative's count when
the aim was set (run 017), and hold slack at least A0's at SS and FF, with
the same 8 ps uncertainty and 6 ps margin. The two level-6 macros add 106
inputs with a 50 ps hold. Hold repair leaves HB1 out of its delay cells
(``flow/config_f6.mk``): on the layout of run 021 that gave the fewest hold
cells of the four settings tried, against HB1 to HB4, capturing flip-flops
moved onto their launching flip-flop's leaf, and the macro tree aimed at
70 ps of advance. The hold-slack aim is met; the hold-cell aim is not, and
stays open as a row of ``signoff/pending``. The integration notes give the
hold cells, slack, skew and macro advance of the layout handed over.

The derivative has its own spares, 1,100 cells on A0's grid of clusters,
with its spare flip-flops on the chains.

Timing
~~~~~~

No new path class appears. Level 6's read, from a macro's clock-to-output
through the forwarding multiplexer into level 5's compare and on to the
address of the level-7 macros, is the path that level 7 had into level 6.
The aim is setup slack of at least +50 ps at SS; the integration notes give
the slack of the layout handed over.
