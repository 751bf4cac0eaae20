027: CI in seven groups with revision C0
=========================================

``scripts/ci.sh`` gets two groups for revision C0. ``c0-bench`` runs the
sign-off command's lock, design and bench checks on C0's configuration,
the four bench bad cases, C0's synthesis and its proof, and the proof's
bad case with the bit behind the clock gate. ``c0-layout`` waits for B0's
layout and runs C0's metal change and GDS, both layer XORs side by side,
the spare list and its bad case, the changed paths, the scan shift, the
reset check and the spare map on C0's routed netlist, then (once C0's
synthesis is there) the layout proof and its bad case with the late
flag's name dropped. No earlier step was dropped.

A clean clone of commit f13519b, through ``.ci/run`` with an empty HOME, at
lower priority beside C0's sign-off run of run 026 and the bench bad
cases, so not on an idle machine:

.. code-block:: text

   group              wall  share  steps  failed
   prepare             1 s     0%
   a0-layout        1068 s    40%      4       0
   a0-checks        1991 s    75%     24       0
   bench-g1000      1947 s    73%     12       0
   compact-b0       2179 s    82%     13       0
   f6               1670 s    63%     14       0
   c0-bench         2632 s    99%      6       0
   c0-layout        2519 s    95%     10       0
   total            2633 s

   83 passed, 0 failed

The longest steps were C0's: the sign-off bench (1,169 s) and the four bench
bad cases (1,153 s), each a build of the bench, and both XORs (719 s). Run
023 took 796 s for 67 steps on an idle machine; this run says nothing of
the idle time of the seven groups.

On an idle machine, a clean clone of commit 2f3f433 (documents only after
f13519b) through ``.ci/run`` passed in 1,248 s:

.. code-block:: text

   group              wall  share  steps  failed
   prepare             0 s     0%
   a0-layout         391 s    31%      4       0
   a0-checks         620 s    49%     24       0
   bench-g1000       596 s    47%     12       0
   compact-b0        829 s    66%     13       0
   f6                551 s    44%     14       0
   c0-bench         1248 s   100%      6       0
   c0-layout        1120 s    89%     10       0
   total            1248 s

   83 passed, 0 failed

``c0-bench`` is the longest group: sign-off's bench (399 s), the four bench
bad cases (533 s) and the synthesis proof's bad case with its 300 s budget
(301 s). The run is 0.8 minutes over the 20-minute aim.
