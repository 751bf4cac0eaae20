Runs
====

One row for each run that decided something. Setup and hold slack are at the
slow corner (SS, 0.63 V, 100 C) unless the record says otherwise. Placement
figures use placement parasitics and ideal clocks. Each record gives the
commit it ran on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - `001 <001-first-placement.rst>`_
     - Detailed placement
     - +79.7
     - 0
     - not run
     - 0
     - not run
     - 4,560.9
   * - `002 <002-first-route.rst>`_
     - GDS
     - +172.8
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5,305
   * - `003 <003-first-signoff.rst>`_
     - Sign-off (FAIL: ir, structure, record)
     - +181
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 5,320.5
   * - `004 <004-grid-and-hold.rst>`_
     - GDS, sign-off groups
     - +126
     - 0
     - +0.96 (FF)
     - 0
     - 0
     - not read
   * - `005 <005-whole-signoff.rst>`_
     - Sign-off (OPEN: record), then recorded
     - +111.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `006 <006-signoff-pass.rst>`_
     - Sign-off (PASS)
     - +111.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `007 <007-b0-eco.rst>`_
     - B0 sign-off (PASS), recorded
     - +112.4
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `008 <008-b0-signoff.rst>`_
     - B0 sign-off (PASS) and own checks
     - +112.4
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `009 <009-drc-draws.rst>`_
     - drc on five more draws of windows (PASS)
     - not run
     - not run
     - not run
     - not run
     - 0
     - not read
   * - `010 <010-ir-feed-patterns.rst>`_
     - Power and IR drop on three bump patterns (PASS), recorded
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `011 <011-b0-late-checks.rst>`_
     - B0 bench: directed late-flag checks (pass; fail on faulty RTL)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `012 <012-release.rst>`_
     - Release 1.0: both levels from an empty build, ``--release`` (PASS),
       hand-over
     - +111.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `013 <013-g1000-first.rst>`_
     - 1.0 GHz grade, first layout: sign-off (FAIL: ir, sdc, record)
     - +45.6
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,059.5
   * - `014 <014-g1000-ir.rst>`_
     - 1.0 GHz grade: IR drop on seven layouts (power and ir only)
     - +74.1 (flow, layout chosen)
     - 0
     - +6.8 (FF, flow)
     - 0
     - not run
     - 5,042.1
   * - `015 <015-g1000-signoff.rst>`_
     - 1.0 GHz grade: sign-off (PASS), own checks, recorded
     - +78.9
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 5,058.2
   * - `016 <016-release-1.1.rst>`_
     - Release 1.1: all three levels from an empty build, ``--release``
       (PASS), hand-over
     - +78.9 (grade); +111.9 (A0)
     - 0
     - +6.3 (FF, grade); +5.6 (FF, A0)
     - 0
     - 0
     - 5,058.2 (grade)
   * - `017 <017-compact-layout.rst>`_
     - Compact derivative: three layouts, each to sign-off (PASS; the
       first failed its own macro-advance check), the last recorded
     - +165.6 (last); +183.6, +174.8 (first two)
     - 0
     - +7.3 (FF, last)
     - 0
     - 0 (165 on M8 before the strap fix)
     - 4,907.6
   * - `018 <018-ir-phases.rst>`_
     - IR drop at 8 bump phases on A0, the grade and the derivative (ir
       only)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `019 <019-release-1.2.rst>`_
     - Release 1.2: all four levels from an empty build, ``--release``
       (PASS), hand-over
     - +165.6 (derivative); +111.9 (A0)
     - 0
     - +7.3 (FF, derivative); +5.6 (FF, A0)
     - 0
     - 0
     - 4,907.6 (derivative)
   * - `020 <020-ci-groups.rst>`_
     - CI, 53 steps in four groups, idle machine (726 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `021 <021-f6-layout.rst>`_
     - Six-level derivative: bench at 6, GDS, ``SIGNOFF PASS``, 977 hold cells
     - +198.5
     - 0
     - +21.5 (FF +6.6)
     - 0
     - 0
     - 3,883.9
   * - `022 <022-f6-ir-phases.rst>`_
     - IR phase study of the six-level derivative, 8 phases
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `023 <023-ci-five-groups.rst>`_
     - CI, 67 steps in five groups (824 s beside the release run, 796 s idle)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `024 <024-release-1.3.rst>`_
     - Release 1.3, five levels with ``--release``, hand-over
     - as 017, 021
     - 0
     - as 017, 021
     - 0
     - 0
     - as recorded
   * - `025 <025-c0-eco.rst>`_
     - Revision C0's metal change on B0, proofs, XOR, sign-off (FAIL: bench only)
     - +112.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `026 <026-c0-bench.rst>`_
     - C0's bench in three versions; C0 alone with ``--release``: ``SIGNOFF PASS``, 31 checks
     - +112.3
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,102.6
   * - `027 <027-ci-seven-groups.rst>`_
     - CI, 83 steps in seven groups (1,248 s idle, 2,633 s beside a sign-off run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `028 <028-release-1.4.rst>`_
     - Release 1.4, six levels with ``--release``, hand-over
     - as 017, 021, 026
     - 0
     - as 017, 021, 026
     - 0
     - 0
     - as recorded
   * - `029 <029-ci-order.rst>`_
     - CI with C0's steps reordered and split, 84 steps (878 s idle)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `030 <030-a0-mend.rst>`_
     - A0's mend in metal, new layouts of the grade and both derivatives,
       A0 sign-off (FAIL: rebuilt, feed points not built)
     - +112.3 (A0); +76.4, +104.0, +177.2 (grade, compact, six-level,
       flow)
     - 0
     - +5.6 (FF, A0); +6.1, +7.3, +9.0 (FF, flow)
     - 0
     - 0; 408 on M8 in the grade's router report
     - 5,102.6 (A0)
   * - `031 <031-mend-signoff.rst>`_
     - Sign-off of the six levels after A0's mend: A0, B0, C0 with
       ``--release`` (PASS), the grade and both derivatives recorded (PASS)
     - +112.3 (A0); +83.4, +116.7, +182.4 (grade, compact, six-level)
     - 0
     - +5.6 (FF, A0); +4.1, +7.4, +8.0 (FF)
     - 0
     - 0
     - 5,102.6 (A0)
   * - `032 <032-ir-phases-relayout.rst>`_
     - IR phase study on the grade's and both derivatives' layouts of run
       030: 3% held at dy = 0 or 50 um, exceeded by up to 0.26, 0.13 and
       0.66% at dy = 25 or 75 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `033 <033-release-1.5.rst>`_
     - Release 1.5, six levels after A0's mend with ``--release``, hand-over
     - +112.3 (A0); +83.4, +116.7, +182.4 (grade, compact, six-level)
     - 0
     - +5.6 (FF, A0); +4.1, +7.4, +8.0 (FF)
     - 0
     - 0
     - as recorded
   * - `034 <034-hold-eco.rst>`_
     - Hold ECO on the routed grade and compact derivative, sign-off with
       ``--record``; hold aims judged on all six levels
     - +84.9, +116.7 (grade, compact)
     - 0
     - +7.8, +7.4 (FF); +22.9, +27.2 at SS
     - 0
     - 0 (grade: 408 M8 markers of the router, as on its routed stage)
     - 5,079.1, 4,930.0
   * - `035 <035-release-1.6.rst>`_
     - Release 1.6, the grade and the compact derivative after the hold
       ECO with ``--release`` from an empty build
     - +84.9, +116.7 (grade, compact)
     - 0
     - +7.8, +7.4 (FF)
     - 0
     - 0 (grade: 408 M8 markers of the router)
     - as recorded
   * - `036 <036-ir-phases-hold-eco.rst>`_
     - IR phase study on the grade's and the compact derivative's layouts
       after the hold ECO: equal to run 032's, exceeded by up to 0.26 and
       0.13% at dy = 25 or 75 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `037 <037-grade-grid-gaps.rst>`_
     - The grade's M8 strap ends drawn over the via pads; own check
       ``metal-gaps``; route stages stop on the router's violations; the
       grade signed off with ``--record``, drc on seeds 53 and 1 to 6, IR
       phases
     - +84.1 (grade)
     - 0
     - +7.8 (FF); +22.9 at SS
     - 0
     - 0 (router 0, was 408 on M8); metal-gaps 0, was 28
     - 5,079.1
   * - `038 <038-release-1.7.rst>`_
     - Release 1.7, the grade with its M8 strap ends over the via pads,
       with ``--release`` from an empty build
     - +84.1 (grade)
     - 0
     - +7.8 (FF)
     - 0
     - 0 (router 0)
     - as recorded

Releases
--------

Each release was taken from a clean checkout of its source commit through
the whole sign-off from an empty build, with ``--release``, and handed
over; release 1.6 took only the two levels that changed, each through its
own whole sign-off and own checks, and the other four stay in release 1.5;
release 1.7 took only the grade in the same way.
The date is that of the commit that added the release's record.

.. list-table::
   :header-rows: 1

   * - Release
     - Date
     - Source commit
     - Run
     - Levels
     - Verdicts
   * - 1.0
     - 2026-12-22
     - f9885ce
     - `012 <012-release.rst>`_
     - A0, B0
     - ``SIGNOFF PASS`` on A0 (29 passed) and B0 (30), own checks 13 passed, 0 failed
   * - 1.1
     - 2026-12-23
     - c5f466c
     - `016 <016-release-1.1.rst>`_
     - A0, B0, 1.0 GHz grade
     - ``SIGNOFF PASS`` on A0 (30 passed), B0 (31) and the grade (30), own checks 23 passed, 0 failed
   * - 1.2
     - 2026-12-23
     - 2d59145
     - `019 <019-release-1.2.rst>`_
     - A0, B0, 1.0 GHz grade, compact derivative
     - ``SIGNOFF PASS`` on A0 (30 passed), B0 (31), the grade (30) and the derivative (30), own checks 34 passed, 0 failed
   * - 1.3
     - 2026-12-23
     - 8a169e8
     - `024 <024-release-1.3.rst>`_
     - A0, B0, 1.0 GHz grade, compact and six-level derivatives
     - ``SIGNOFF PASS`` on A0 (30 passed), B0 (31), the grade (30), the compact derivative (30) and the six-level derivative (30), own checks 44 passed, 0 failed, 1 pending (the six-level derivative's hold cells, so that level is not signed off)
   * - 1.4
     - 2026-12-24
     - 7a1325d
     - `028 <028-release-1.4.rst>`_
     - A0, B0, revision C0, 1.0 GHz grade, compact and six-level derivatives
     - ``SIGNOFF PASS`` on A0 (30 passed), B0 (31), C0 (31), the grade (30), the compact derivative (30) and the six-level derivative (30), own checks 56 passed, 0 failed, 1 pending (the six-level derivative's hold cells, so that level is not signed off)
   * - 1.5
     - 2026-12-25
     - 0202eba
     - `033 <033-release-1.5.rst>`_
     - A0 with its mend, B0, C0, 1.0 GHz grade, compact and six-level derivatives
     - ``SIGNOFF PASS`` on A0 (31 passed), B0 (31), C0 (31), the grade (30), the compact derivative (30) and the six-level derivative (30), own checks 64 passed, 0 failed, 3 pending (A0's and C0's spare flip-flops on ``pclk``, 2 against 8; the six-level derivative's hold cells, so that level is not signed off)
   * - 1.6
     - 2026-12-25
     - 669fc7a
     - `035 <035-release-1.6.rst>`_
     - 1.0 GHz grade and compact derivative, with hold repaired by ECO
     - ``SIGNOFF PASS`` on the grade (30 passed) and the compact derivative (30), own checks 25 passed, 0 failed
   * - 1.7
     - 2026-12-26
     - 293fa49
     - `038 <038-release-1.7.rst>`_
     - 1.0 GHz grade, with its M8 strap ends drawn over the via pads
     - ``SIGNOFF PASS`` on the grade (30 passed), own checks 14 passed, 0 failed
