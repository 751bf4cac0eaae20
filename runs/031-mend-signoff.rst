031: Sign-off of the six levels after A0's mend
=================================================

One whole sign-off at a time, in the build of run 030, on the sources of
commit 9b97bf7 (B0's run started on 1684059, which differs only in the
compact derivative's feed points and in documents). A0, B0 and C0 ran with
``--release``. The grade and both derivatives, laid out again, ran with
``--record``, since the sign-off command refuses ``--record`` together with
``--release``, and their release bars still need a run of their own.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dba_sched: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-c0: 31 passed; not applicable: antenna, levels, faults

A0 now has a ``[frozen]`` table on its routed database from the frozen RTL
(7 of 7 unchanged) and the goals of no cell change, so it passes 31 checks
where it passed 30. Its record check passed 16 of 16 against
``runs/signoff.csv``. The run of A0 in run 030 had failed only on the feed points,
which had not been built.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
   * - Setup slack SS / FF (ps)
     - +112.3 / +334.2
     - +111.8 / +335.0
     - +111.9 / +334.4
   * - Hold slack SS / FF (ps)
     - +22.7 / +5.6
     - +22.7 / +5.4
     - +22.7 / +5.4
   * - Synthesized cells
     - 21,745
     - 21,778
     - 21,767
   * - Power (mW, estimate)
     - 41.86
     - 41.86
     - 41.86
   * - IR drop VDD / VSS
     - 1.55 / 2.66%
     - 1.55 / 2.66%
     - 1.55 / 2.66%
   * - Run time
     - 26 min
     - 30 min
     - 34 min

B0's and C0's hold slack at FF moved from +5.6 to +5.4 ps, on the APB input
``apb_pwdata[14]`` into ``u_regs.req_wdata[14]``. Their metal now starts
from A0's mended database. The path was not examined further.

Own checks
----------

Run one by one with the commands of ``make signoff``: A0 11, B0 8 and C0
13 own checks. All passed but two, the spare maps of A0 and C0, which fail
on the rule clock-minimum alone (unused spare flip-flops on ``pclk`` 2,
against 8; listed in ``signoff/pending``). A0 has 1,087 spare cells left
(3.74%) and C0 1,051 (3.62%), each with a reach of 13.24 um. Skew on
``clk`` 23.4 ps, macro advance 53.3 to 57.0 ps. The LEF check passes on
the abstracts of A0, B0 and C0.

On the grade and both derivatives every own check passed but the six-level
derivative's hold-cell count (1,104 against 891, listed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Compact
     - Six-level
   * - Spare share, reach
     - 3.85%, 13.15 um
     - 4.19%, 13.26 um
     - 4.94%, 12.59 um
   * - Spare flip-flops clk / pclk
     - 111 / 9
     - 144 / 9
     - 169 / 11
   * - Skew on clk
     - 15.4 ps
     - 15.3 ps
     - 29.5 ps
   * - Macro advance
     - 57.2 to 64.7 ps
     - 57.2 to 64.9 ps
     - 45.2 to 51.3 ps
   * - SLVT
     - 0.8%
     - 0.8%
     - 1.1%

The six-level derivative's skew is 0.5 ps under its limit of 30 ps, against
21.1 ps on its layout of run 021.

The grade and both derivatives
------------------------------

.. code-block:: text

   SIGNOFF PASS dba_sched-g1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dba_sched-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dba_sched-f6: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each wrote its figures to ``runs/signoff.csv``. A first attempt with
``--release --record`` ended at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, so the
release bars of these three levels still need a run against the new record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Compact
     - Six-level
   * - Setup slack SS / FF (ps)
     - +83.4 / +213.0
     - +116.7 / +325.0
     - +182.4 / +358.9
   * - Hold slack SS / FF (ps)
     - +18.9 / +4.1
     - +18.2 / +7.4
     - +23.7 / +8.0
   * - Power (mW, estimate)
     - 48.8
     - 41.9
     - 46.4
   * - IR drop VDD / VSS
     - 1.78 / 1.88%
     - 1.49 / 1.79%
     - 1.70 / 2.38%
   * - Map cycles
     - 531
     - 533
     - 533
   * - Run time
     - 27 min
     - 30 min
     - 25 min

The six-level derivative's hold slack at SS, +23.7 ps, now meets A0's
+22.7 ps, so that row left ``signoff/pending``. Its coverage is 99.76% of
lines and 99.31% of branches, with mutants 29 of 30 and 20 of 20. The one
survivor is run 021's (level 4 node 4's record without its reset).

CI
--

``.ci/run`` on a clean clone of d865ee4, beside the sign-off runs:
``97 passed, 0 failed`` in 3,629 s (the compact derivative's and B0's
group the longest). A first clone of 1684059 had failed only on the compact
derivative's feed points (96 passed).
