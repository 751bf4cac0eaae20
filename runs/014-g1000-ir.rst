014: The 1.0 GHz grade, IR drop: via stacks and macro places
============================================================

Run 013 dropped 3.10% on VSS at the two stacked level-7 heap macros on the
south edge. Each layout below is the grade's flow with the scan-port fix of
run 013 and one setting changed on make's command line, each in its own
build folder, judged with ``signoff run --only power,ir`` on a copy of the
grade's configuration pointing at that folder. The bumps are the
checkerboard of release 1.0, VSS at the die's origin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - VDD
     - VSS
     - Setup SS / hold FF (ps, flow)
   * - A0's macro placement
     - 48.66
     - 1.79%
     - 3.10%
     - +47.9 / +5.6
   * - Macro stacks of three cut columns (``PDN_MACRO_STACK_COLUMNS = 3``)
     - 48.67
     - 1.74%
     - 3.05%
     - +47.6 / +5.7
   * - Macro stacks of four cut columns
     - 48.67
     - 1.72%
     - 3.02%
     - +48.3 / +5.6
   * - Level-7 pair at x = 88 to 103 um, south edge, over the VSS bump at
       (100, 0)
     - 48.74
     - 3.09%
     - 1.63%
     - +59.9 / +4.6
   * - Level-7 pair at x = 114 to 129 um, south edge, between bumps
     - 48.78
     - 3.00%
     - 3.15%
     - +62.1 / +5.4
   * - Level-7 pair on top of level 8, x = 117 to 134 um, between bump
       columns
     - 48.89
     - 2.71%
     - 2.85%
     - +63.1 / +5.1
   * - Level-7 pair on top of level 8, x = 144 to 161 um, under the bump
       column at x = 150 um
     - 48.68
     - 1.78%
     - 1.88%
     - +74.1 / +6.8

The EM report (``ir/VSS.current.csv``) of A0's placement shows the cause:
each level-7 macro draws 4.0 mA through its 88 stacks, and the eleven M9
VSS straps above the pair carry about 0.37 mA each northward, 45 um to the
next VSS bump at (150, 50). More cuts in each stack gained at most 0.08%:
the drop lies in the straps. Moving the pair along the south edge only
traded the rails, since one net's bumps are always a row away. On top of
level 8, under a bump column, the pair sits 20 to 25 um from a bump of each
net (VDD at (150, 0), VSS at (150, 50)), and both rails fall below 1.9%.
That layout also left the most setup slack by the flow's timing; why was
not looked into.

The last layout is the grade's (``MACRO_SOUTH_ROW`` in
``flow/config_g1000.mk``); the stack columns stay at two, as in A0. Not run
here: every check other than power and ir.
