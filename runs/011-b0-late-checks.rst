011: Directed checks of the B0 late-grant flag
==============================================

Commit f9885ce adds two directed checks to the end of the B0 bench's late
run (``eco/b0/tb.patch``). Until then the bench did not check to the cycle
that a clear and a late pop in the same cycle leave the flag set, and
entries popped after a map had closed were covered by an argument on heap
order in the model, not by a check (run 007). The interface document's
section "Late-grant flag" already said that the set wins; its table of
accesses that meet now says so too.

Both checks run after a core reset, on T-CONT 0 with a budget of 0 and,
for the second check, T-CONTs 1 to 8 with a budget of 200, at ``CAPACITY``
0, so that each map pops the first entry, puts it back and closes.

A clear that meets a late pop
-----------------------------

Frames are 3,750 clk cycles long, three common periods of clk and pclk, so
the two clocks stand in the same phase in every frame of the check (the
bench measures pclk's phase in each frame and fails if it moves). An APB
access to ``STATUS`` starts on a fixed pclk edge of the frame and reaches
the core in a fixed cycle D. ``CUTOFF`` is 2,432 + j, so the one late pop
of each map, in a cycle P, moves with the step j. For each series the bench
bisects j for the first step at which a read of ``STATUS`` at D misses the
pop (P >= D), then clears ``LATE`` at that step and the one before, and
requires the clear to leave the flag set exactly where the read did not see
it. A clear that won over a pop in its cycle leaves 0 where P = D, the read
too, and the check fails with "a late pop lost".

The heap takes operations in slots two cycles apart, so P moves two cycles
at a time and meets D only where D has the slots' parity. Three series start
the access on three consecutive pclk edges, whose D lie 8 or 9 cycles
apart (pclk is 8.503 clk cycles), never 8 twice in a row, so at least one
series meets P = D. On the B0 RTL the reads first missed the pop at steps 1,
9 and 17 of series 0, 1 and 2.

A copy of the bench with a probe on the flag's inputs, run once outside
the repository and not committed, showed the clear and the pop in the same
cycle in series 1 and 2 (cycles 222,618 and 252,626), and the clear one
cycle ahead of the pop in series 0. It also showed why the first version of
the check, with one series, did not fail on a clear that won: its only
series never met P = D.

Late entries popped after the close
-----------------------------------

With ``ENABLE`` clear, ``TIME`` is moved so that, in the map's frame,
``now`` is 2,162: the first entry (deadline 1) is then 1,935 ticks ahead
and not late, and the eight behind it (deadline 225) are 1,937 ticks late.
Heap order and lateness then disagree, which they never do while every
deadline lies within 1,023 ticks of ``now``. The map closes on the first entry
by step 5, and the splitter has popped entries behind it by then and puts
them back. The model's pops are not late, so the bench judges ``LATE``
itself: it must read 1. A frame before, with ``now`` 10 ticks before the
first deadline and none of the entries late, ``LATE`` must stay 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make b0-sim`` (B0 RTL, every run, both simulators)
     - 24 of 24 pass; the late run takes 261,590 cycles (158,129 before)
       in both simulators
   * - ``make b0-late-bad``, the flag's clear winning
       (``tests/cases/b0_late_clear_wins.sed``)
     - the late run fails: "meet series 1 step 9: a read gave LATE 0 and a
       clear left LATE 0, a late pop lost"
   * - ``make b0-late-bad``, only the map's own pops counted
       (``tests/cases/b0_late_in_map_only.sed``)
     - the late run fails: "LATE not set by late entries popped after the
       close"
   * - Sign-off of B0 (run 012, on commit f9885ce): bench, gate-level
       simulation and mutants
     - the late run passes on the B0 RTL, and on the B0 synthesized and
       final netlists from three random starts and from all ones; mutants
       30 of 30 and 20 of 20 caught; the reads first miss the pop at steps
       1, 9 and 17 there too

The B0 RTL needed no change: both checks pass on it, so B0's gates, proofs,
spare list and XOR stand as in runs 007 and 008.

Not checked: the first check's argument that three consecutive pclk edges
give D of both parities rests on the clocks' periods in the bench (1.176
and 10 ns); the probe run above confirmed it for these periods only. Which
entries the splitter pops after a close is not part of the specification;
the second check rests on the splitter having popped at least one entry
behind the one that closes the map, which the probe-free run shows only
through the flag itself.
