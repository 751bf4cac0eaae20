026: Revision C0's bench in three versions, and C0's sign-off with --release
============================================================================

The bench change of revision C0 (``eco/c0/tb.patch`` on B0's bench) went
through three versions. Each was run by ``make c0-sim`` (both simulators)
and by the sign-off command's bench, coverage and mutant checks on C0's
RTL. The layout is that of run 025.

First version (commit 5bf0acf)
------------------------------

Five new runs beside B0's twelve: ``minoff``, ``minoff_switch``,
``minoff_regs``, ``fit_small`` and ``minoff_reset``. 16 of 17 passed in
both simulators. ``minoff_switch`` failed, because it held the first text
of the interface (a write in the cycle of the cutoff does not reach the
map). See run 025; the interface was corrected in commit a32d8b6. Sign-off
also failed ``design``: the bench may have twelve runs at most.

Second version (commit f63e282)
-------------------------------

- ``minoff_switch`` finds by bisection the first write position at which
  each of ``MIN_GRANT_OFF``, ``CAPACITY`` and ``START`` reaches a map, and
  fails unless the three agree and ``ENABLE`` is read two edges earlier.
  On C0's RTL all three reach the map from step 7 and ``ENABLE`` from step
  9, and the run passes.
- ``+test=A,B`` runs several tests one after another from a clean start
  (both resets, memories cleared, the model and the random streams
  restarted, each test on the same clock phases as alone). The sign-off
  bench holds all 17 tests in twelve runs: nine of B0's alone, and
  ``minoff_regs,regs,minoff_reset,reset_apb``, ``fit_small,poll`` and
  ``minoff_switch,minoff``.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 1839 s
   PASS  mutants      2 of 2 items passed, 2077 s
   PASS  coverage     3 of 3 items passed, 2207 s

Lines 99.76% (836 of 838), branches 99.32% (435 of 438), mutants 30 of 30
(3 set aside by sign-off's rule as changing only a RAM's idle pins, unused
reads or order of words, or scan mode) and control mutants 20 of 20; the
twelve runs take 29.9 s together (at most 40). ``make c0-sim`` passed all
17 runs in both simulators (Verilator 1.1 to 15.9 s at -O0, the four-state
simulator 0.8 to 2.1 s).

The bench's build, however, took 29 minutes against about 3 for the first
version: the simulator expands every task into the one initial process,
and the list loop put all test code one level deeper inside a loop, while
the new comparison expanded its frame task at 17 call sites. The long
process grew from 34.4 to 43.5 MB of C++, which the sign-off build
compiles without optimization. That would have made sign-off, which builds
the bench several times, and CI far longer.

Third version (commit f13519b)
------------------------------

Each test runs in a fork of its own, and the cutoff comparison writes its
frame from one loop (2 call sites instead of 17). The checks, their order
and their messages are unchanged. The long process is 34.7 MB again and
its C++ built in 207 s. All twelve sign-off entries passed in Verilator,
and ``minoff_switch`` and ``minoff_switch,minoff`` in the four-state
simulator.

Sign-off of C0 with the third version
-------------------------------------

``signoff run signoff/dba_sched_c0.toml --release`` on commit f13519b, in
the working build (the layout of run 025, with the lock beside it):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1454 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  gatesim      24 of 24 items passed, 1995 s
   PASS  ir           2 of 2 items passed, 2183 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dba_sched-c0: 31 passed; not applicable: antenna, levels, faults

Setup +112.3 ps at SS and +333.8 ps at FF, hold +22.7 ps at SS and +5.6 ps
at FF, IR drop VDD 1.55% and VSS 2.66%, power 41.86 mW (estimate), ``clk``
skew 20.2 ps, 113 nets routed again, no cell added, removed, resized or
moved. Lines 99.76%, branches 99.32%, mutants 30 of 30 and 20 of 20; the
twelve runs took 33.6 s together. ``make c0-sim`` passed all 17 runs in
both simulators, and ``make c0-bench-bad`` saw each of its four faulty RTL
copies fail on its stated message (splitter reading the register bit,
copy loaded one edge late, bit written without its strobe, minimum always
off).

Not run: release 1.4, the six levels from an empty build on a clean
checkout with ``--release`` and the hand-over. A release started on commit
f63e282 was stopped after 15 minutes, when the second version's build time
showed that it could not end in the time left; nothing of it is used here.
