036: IR phase study on the layouts handed over after the hold ECO (grade, compact derivative)
===========================================================================================

``make g1000-ir-phases`` and ``make compact-ir-phases`` in the working
build, commit 8bdc12e, side by side with 4 jobs each (07:17 to 08:04 UTC).
Each run is the sign-off command's IR check alone, on the ``eco_hold``
layout that the level's configuration now names, with the bump
checkerboard moved in 25 um steps; the eight phases below are those that
the study runs (the others repeat them by the period).

.. code-block:: text

   grade    dx    dy     VDD %    VSS %
       0     0    1.7844   1.8774
      25     0    2.7844   2.7611
      50     0    1.8523   1.7256
      75     0    2.6627   2.8757
       0    25    1.4201  3.1210*
      25    25    2.7576  3.2560*
      50    25   3.0301*   1.3983
      75    25   3.2023*   2.8670

   compact  dx    dy     VDD %    VSS %
       0     0    1.4940   1.7903
      25     0    2.1863   2.7273
      50     0    1.8574   1.5247
      75     0    2.6943   2.2260
       0    25    2.4643  3.1266*
      25    25    2.9083  3.0690*
      50    25   3.1134*   2.1271
      75    25   3.0226*   2.9374

   * over 3%

   dba_sched-g1000    worst VDD: 3.2023 %, worst VSS: 3.2560 %, 4 of 8 runs over the limit
   dba_sched-compact  worst VDD: 3.1134 %, worst VSS: 3.1266 %, 4 of 8 runs over the limit

The worst figures equal those of run 032 on the routed stages before the
ECO to the four decimals printed, and the signed-off phase (dx = dy = 0)
equals the sign-off runs of run 034. At that precision the ECO's 197 and 1
delay cells do not move the drop. The conclusions of run 032 stand: both levels hold
3% on both rails when the bump rows lie on the die's south edge
(dy = 0 or 50 um), and exceed it on one rail at every phase with dy = 25
or 75 um, by up to 0.26% (grade) and 0.13% (compact derivative, whose
every-phase aim stays missed).
