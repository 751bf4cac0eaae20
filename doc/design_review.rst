Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it, each working concrete cases through it. Every finding below was
fixed in the plan or the interface document before the RTL was written. The
plan's section on the compact derivative was reviewed in the same way before
its layout, which gave R8 to R11, and the section on the six-level
derivative likewise gave R12 to R14, and the section on revision C0 gave R15
to R17. The last column names the testbench run (by its plusargs), the
check or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back pops with the smallest deadlines on one spine chained
       the level-9 read and nine compare stages into one cycle, about 2.1 to
       2.5 ns against 1,176 ps.
     - High
     - An operation moves down one level per cycle and compares children
       read a cycle ahead. Operations sit two levels apart and forward only
       from registers. Each SRAM level holds its write one cycle.
     - Run ``test=spine``. Placed slow-corner paths of every heap level
       (runs/).
   * - R2
     - Pops that yield no allocation (re-reported to zero, or no credit)
       pushed a 256-allocation map past 600 cycles.
     - High
     - Only an enabled T-CONT with backlog and credit is inserted. An entry
       re-reported to zero yields a status allocation.
     - Runs ``test=rereport`` and ``test=workload`` (``map_cycles``).
   * - R3
     - A reset falling just after an edge let ``rpt_ready``, ``map_valid``
       or ``apb_pready`` complete two more transfers.
     - Medium
     - Two asynchronously cleared synchronizer flops per reset, outside
       scan. The three handshake outputs are ANDed with the synchronized
       reset after their registers.
     - Runs ``test=reset_core`` and ``test=reset_apb``, with an assertion
       that no transfer completes in reset.
   * - R4
     - With ``map_ready`` held low, the next cutoff overwrote a map whose
       grants were already charged.
     - Medium
     - A cutoff is taken only when a buffer is free. Otherwise the frame is
       skipped, uncharged and counted.
     - Run ``test=holdoff``.
   * - R5
     - Capacity below the next ONU's burst overhead had no rule, so the
       grant overran the frame or wrapped.
     - Medium
     - The grant is the least of request, credit and capacity less
       overhead. Under one word, the entry goes back whole and the map
       closes. Revision B0 raises the threshold for a split to 16 words.
     - Run ``test=capacity``. For B0, run ``test=late`` of the B0 bench
       (``avail`` of 1 to 16 words, runs 007 and 008).
   * - R6
     - M5 straps over the macros broke the rule that M1 to M7 carry signals
       only.
     - Medium
     - No supply metal below M8 but rails and via stacks. Stacks from M8
       and M9 land on the macros' M4 stripes.
     - The floorplan check in CI. The routing and IR-drop runs of sign-off.
   * - R7
     - 950 spare cells fell under 2% of the routed instances once repair
       and the clock tree had added theirs.
     - Medium
     - About 1,100 spares, checked on the routed database.
     - The spare-map script on the routed database.
   * - S1
     - Operations three cycles apart needed one single-port SRAM level in
       the same cycle (a held write and a read).
     - High
     - The root takes operations only in fixed two-cycle slots of a
       free-running phase bit, so every spacing is even.
     - Run ``test=spine`` (inserts offered at odd spacings).
   * - S2
     - An idle T-CONT with zero backlog was never inserted, so it got no
       allocation and could never report again. After reset no T-CONT could
       start.
     - High
     - The sweep polls each enabled, idle T-CONT once every
       2\ :sup:`POLL_SHIFT` frames with a status allocation.
     - Run ``test=poll``.
   * - S3
     - Intake, sweep and splitter rewrote one state word from overlapping
       reads, so a T-CONT could stay marked queued with no heap entry.
     - High
     - The memories are granted to one unit at a time for a whole
       operation. Reports and the sweep are held off during a map.
     - Runs ``test=workload`` and ``test=rereport`` (state words read back
       and compared with the model).
   * - S4
     - Nothing retired grants in flight, and one total could not tell two
       maps apart.
     - Medium
     - Two in-flight slots by frame parity. A slot is retired by the sweep
       two frames after its charge. The interface document says which
       slots a report subtracts.
     - Runs ``test=workload`` and ``test=rereport``.
   * - S5
     - An intake insert took the slot that a put-back entry needed at a full
       heap, and the map and the report link stopped.
     - High
     - Intake and sweep inserts are blocked from the cutoff until every
       put-back entry is in the heap.
     - Run ``test=fullheap``.
   * - S6
     - A status allocation of GrantSize 0 left no room for the report it
       asked for.
     - Medium
     - Status allocations carry GrantSize 1, charged to the capacity and to
       the next StartTime.
     - Run ``test=rereport``.
   * - S7
     - Found while writing the interface document: with 1,023 T-CONTs queued,
       the sweep waited for a free slot that only the cutoff's pops could
       give, while the cutoff waited for the sweep to end.
     - High
     - A sweep insert that finds the heap full is not made, ``queued`` stays
       clear, and the next sweep tries again.
     - Run ``test=fullheap``.
   * - R8
     - The derivative's die of at most 20,000 um\ :sup:`2` cannot hold at
       the block's 54% rule: 13,043 um\ :sup:`2` of cells and macros at
       54% need a 24,154 um\ :sup:`2` core. The plan claimed every other
       target held as for A0, so the floorplan check would fail or be
       loosened without a word.
     - High
     - The plan states the departure. The derivative's own targets are
       1.6:1 at 70% starting utilization and a die of at most
       20,000 um\ :sup:`2`, and its floorplan check holds it to 70%, while
       A0, B0 and the grade keep 54%.
     - ``make compact-check-floorplan`` in CI and in ``make signoff``, and
       its bad case (A0's placed layout fails at 70%), run 017.
   * - R9
     - On a 177.0 x 112.1 um die the checkerboard leaves 6 bump sites per
       net, so each VSS site carries about a third more current. The
       grade's cure (the level-7 pair under the bump column at
       x = 150 um) falls over the south-east corner here, and a copy placed
       beside another sees the bumps shifted by 77 um in x.
     - Medium
     - The south row is placed from this die's bump map, each rail judged
       on its own. IR drop is also judged with the checkerboard moved in
       25 um steps over one period, on the derivative and as an analysis on
       A0 and the grade. The integration notes give the phases at which a
       level holds 3% wherever it misses at some phase.
     - Sign-off's IR check on the compact level (run 017) and the IR phase
       study of the three levels (run 018, and run 032 on the grade's and
       the derivative's layouts of the mended RTL).
   * - R10
     - A fallback with the two map buffers stacked on the east edge left
       5.9 um of edge for the 67 allocation pins, under two M4 tracks a
       pin, with the output registers behind the column.
     - Medium
     - The fallback is dropped. The level-7 pair is stacked on heap
       level 8, which widens the south channels from about 4 to about
       7.8 um.
     - ``make compact-check-pins`` (edges, order, spacing) and its bad case,
       and the global route's congestion in run 017.
   * - R11
     - The plan gave the level-7 macros about 4 mA in a sixth of a 256x64
       macro's footprint. At 2.3 mW and 0.7 V each draws about 3.3 mA (4 mA
       was the 1.0 GHz figure), and each is an eighth of that footprint.
     - Low
     - Corrected in the plan, which also says that the IR check charges
       every macro the fakeram Liberty's power, at least the
       specification's assumption.
     - The current report of sign-off's IR check on the compact level
       (run 017).
   * - R12
     - The six-level derivative keeps the compact layout's intake, report
       pins and bank interfaces in a band of 103.68 - 84 = 19.7 um (82% of
       the compact band). The compact layout's tightest area, 90% at
       x = 21 um above the channel between state banks 0 and 1, would then
       reach about 110%. The 985 um\ :sup:`2` that level 6's flip-flops free
       lies east of x = 80 um, and a 24 um band needs a die of about
       19,890 um\ :sup:`2`, over the limit.
     - High
     - The north row starts east of the west edge, which opens a pocket
       beside the report pins. At 19.44 um the mouth of the channel between
       configuration banks 0 and 1 was the tightest area (96%). At 23.76 um,
       with the west pins also on the pocket's edge, the tightest area is
       87% at x = 80 um and the router ends with no violation.
     - The congestion maps of the global routes and the detailed route's
       violation count (run 021).
   * - R13
     - With the checkerboard moved in 25 um steps, the phases whose columns
       fall at x = 25, 75 and 125 um and rows at y = 25 and 75 um leave three
       sites of each net on a 172.4 um wide die, each carrying about 21.7 mA
       against 15.0 mA. A uniform-sheet comparison puts the worst phase at
       about 1.4 times the compact die's 3.13%.
     - Medium
     - No every-phase aim for this level. The phase study is run on it, and
       the integration notes give the phases at which it holds 3% as a
       placement rule, with the worst figure. The level-6 pair stays
       together beside the flop levels, near a bump site of the sign-off
       phase.
     - Sign-off's IR check on the six-level derivative (run 021) and its
       phase study (run 022, and run 032 on its layout of the mended
       RTL).
   * - R14
     - Eight chains balanced at about 770 would put about 680 ``clk``
       flip-flops on the chain of the ``pclk`` flip-flops, which would then
       cross from one clock to the other without a lockup latch.
     - Low
     - Seven ``clk`` chains balanced at about 865 and the ``pclk`` chain as
       in every level.
     - The scan shift simulation through every chain on the routed netlist
       (``make f6-scan-shift SCAN_STAGE=route``) and the floorplan check's
       chain rules in CI.
   * - R15
     - Written as a field of ``CTRL``'s register group, ``MIN_GRANT_OFF``
       and its copy at the cutoff would be flip-flops on the gated clock of
       ``u_gate_config`` or of the splitter, with the data straight on D,
       while the spare flip-flops stand on ungated ``clk`` leaves and hold
       their value through spare gates. The layout proof would fail on each
       register's clock and next state.
     - Medium
     - ``eco/c0/rtl.patch`` writes both bits on the ungated ``clk``, with
       the write and the cutoff load as explicit hold multiplexers, a reset
       on the register bit alone, and the reason beside them.
     - Both C0 proofs (``make c0-equiv-synth``, ``make c0-equiv``), and
       ``make c0-gated-bad``, which proves C0's synthesized netlist against
       a copy of the RTL with the bit behind ``u_gate_config`` and must not
       pass (INCONCLUSIVE at its 300 s budget, run 025).
   * - R16
     - C0 starts from B0's routed database, where ``STATUS.LATE`` is a spare
       flip-flop under its spare name. A copy of the layout netlist that
       renames only C0's two spare flip-flops leaves the late flag without
       a match, and the proof fails at the ``STATUS`` read data.
     - Medium
     - ``eco/c0/register_map.txt`` names every spare flip-flop in use, B0's
       and C0's, as its synthesized register in the copy that is proved.
     - ``make c0-equiv``, and ``make c0-rename-bad``, which proves a copy
       renamed without the late flag and must not pass (INCONCLUSIVE, no
       relation between the registers found, run 025).
   * - R17
     - A new ``ID`` of 0xDBA5_0C00 would stop a B0 driver that accepts the
       block on 0xDBA5_0A00 alone, which defeats the negative sense of the
       new bit.
     - Medium
     - ``ID`` stays as released. Software tells C0 apart by writing
       ``MIN_GRANT_OFF`` while ``ENABLE`` is clear and reading it back; on
       A0 and B0 the bit reads 0.
     - C0's bench run ``+test=minoff_regs`` (reset value, read-back, byte
       strobe, other ``CTRL`` fields, ``ID``).

One finding of the C0 reading was checked and is not a fault. The reader
held that C0's default rule refuses a whole request of 4 words with 12
words left. B0's step 5 applies the minimum only when ``request`` >
``avail``, with ``request`` already min(``backlog``, ``credit``), and B0's
gates use the subtractor's borrow for that test, so a request that fits is
granted. The plan and the interface state step 5 in full, and C0's bench
run ``+test=fit_small`` grants such a request with the bit clear.

One claim that the C0 reading found sound did not hold on the RTL: that a
write to ``CTRL`` in the cycle of the cutoff leaves the map with the old
value, as for ``CAPACITY`` and ``START``. The splitter reads all three when
it starts the map, two edges after the cutoff edge, so a write made at the
cutoff edge or the next edge reaches the map, for ``CAPACITY`` and
``START`` since A0 and for the new bit alike. C0's bench found it (run
025). The interface now gives that read point, and ``+test=minoff_switch``
checks that the three are read at the same edge and ``ENABLE`` two edges
earlier (run 026).
