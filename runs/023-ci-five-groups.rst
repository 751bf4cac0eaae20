023: CI in five groups, with the six-level derivative
=====================================================

``.ci/run`` (empty ``HOME``, empty build) on clean clones with the locked
limits beside them. The six-level derivative adds a fifth group of 14 steps
(``scripts/ci.sh``): its lock, design and bench checks on its own
configuration, the four-state reset check on its RTL and on its bad input,
synthesis and proof, placement and the placed netlist's proof,
``signoff run --early``, the floorplan, pin and feed-point checks, and the
pin, floorplan and hold-cell checks on their bad inputs. The first two runs
shared the machine with the release run 024, so their times are upper
bounds; the third ran alone.

The first run, on commit 8a169e8, failed one step of 67:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's files: there is no file build/f6/rtl/dba_clock_gate.sv
   failed: f6-bench (f6)
   66 passed, 1 failed

The step calls the sign-off command directly, and nothing had yet made the
derivative's sources. The preparation now makes them with the B0 sources
(commit b55de1f). The second run, on commit b55de1f:

.. code-block:: text

   group              wall  share  steps  failed
   prepare             0 s     0%
   a0-layout         647 s    78%      4       0
   a0-checks         824 s   100%     24       0
   bench-g1000       618 s    75%     12       0
   compact-b0        824 s   100%     13       0
   f6                546 s    66%     14       0
   total             824 s

   67 passed, 0 failed

The run took 13.7 minutes with the release's sign-off runs beside it, on 20
CI threads and 15 cores. The f6 group ends well before the two longest
groups, so it adds no wall time of its own. No step was dropped.

A third run, on commit 03e2807 with nothing else running on the machine,
gave the idle figure:

.. code-block:: text

   group              wall  share  steps  failed
   prepare             0 s     0%
   a0-layout         597 s    75%      4       0
   a0-checks         796 s   100%     24       0
   bench-g1000       595 s    74%     12       0
   compact-b0        795 s    99%     13       0
   f6                488 s    61%     14       0
   total             796 s

   67 passed, 0 failed

That is 13.3 minutes, 70 s more than the four groups of run 020, for 14
more steps.
