029: CI with C0's steps reordered and split
===========================================

Run 027 ended at 1,248 s on an idle machine, 0.8 minutes over the
20-minute aim. Its longest group, ``c0-bench``, ran the sign-off bench, the
four faulty bench copies and the synthesis proof's bad case one after the
other, and ``c0-layout`` waited for C0's synthesis at the end of that chain
before its layout proof. Two changes to ``scripts/ci.sh``, with no step
dropped:

- Commit e37ffb7: C0's synthesis and its proof run first in ``c0-bench``,
  and the proof's bad case with the bit behind the clock gate
  (``c0-gated-check-fails``) runs at the end of the group ``f6``.
- Commit 46b9c29: the four faulty bench copies are split into two steps,
  ``c0-bench-copy-check-fails`` (copy_live, copy_late) in ``c0-bench`` and
  ``c0-bench-bit-check-fails`` (strobe, always_off) at the end of
  ``c0-layout``. That makes 84 steps.

Commit 4391ad6 also declares the script's group table empty: a first try
of e37ffb7 through ``.ci/run`` with the environment emptied (``env -i``)
failed in preparation, since the cell models need the flow's ``FLOW_HOME``,
and the script then stopped on an unbound variable before its summary.
That failure is not a CI result; ``.ci/run`` runs with an empty HOME and the
machine's environment otherwise.

Each run below is a clean clone through ``.ci/run`` with an empty HOME on
an idle machine, after release 1.4 (run 028) had ended.

Commit 4391ad6 (the first change only):

.. code-block:: text

   group              wall  share  steps  failed
   prepare             0 s     0%
   a0-layout         453 s    37%      4       0
   a0-checks         745 s    61%     24       0
   bench-g1000       713 s    59%     12       0
   compact-b0       1008 s    83%     13       0
   f6                930 s    76%     15       0
   c0-bench         1208 s   100%      5       0
   c0-layout         725 s    60%     10       0
   total            1208 s

   83 passed, 0 failed

``c0-layout`` ended 395 s earlier than in run 027, but ``c0-bench`` gained
little: with more groups busy at its start, its bench took 474 s (399 s in
run 027) and the four faulty copies 706 s (533 s).

Commit 46b9c29 (both changes):

.. code-block:: text

   group              wall  share  steps  failed
   prepare             0 s     0%
   a0-layout         344 s    39%      4       0
   a0-checks         559 s    63%     24       0
   bench-g1000       545 s    62%     12       0
   compact-b0        779 s    88%     13       0
   f6                781 s    88%     15       0
   c0-bench          671 s    76%      5       0
   c0-layout         878 s   100%     11       0
   total             878 s

   84 passed, 0 failed

The longest steps were C0's
sign-off bench (345 s), the two copy cases (307 s), B0's bench (295 s), the
gated-bit proof bad case (294 s) and sign-off's bench with coverage and
mutants (285 s). CI now takes 14.6 minutes on an idle machine.
