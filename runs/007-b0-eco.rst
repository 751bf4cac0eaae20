007: Revision B0 as a metal change, SIGNOFF PASS
================================================

``make eco`` on the routed A0 database of run 005, then ``make eco-gds``,
the B0 sources and synthesis, and ``signoff run signoff/dba_sched_b0.toml
--record`` (configuration ``dba_sched-b0``), on commit 247def3. The change
is ``eco/b0/eco.tcl`` reading ``eco/b0/spares.txt``; the RTL and bench
changes are ``eco/b0/rtl.patch`` and ``eco/b0/tb.patch``.

Gate list
---------

The gate list of the B0 design named two nets of the run 004 layout,
``net5620`` (``~issue_deadline[4]``, behind a hold buffer) and ``net7331``
(``issue_deadline[5]``). The 6 ps hold margin of run 005 renamed the repair
buffers, so ``eco/b0/check_spares.tcl`` failed on those two gates. They now
read the register's own ``QN`` net ``_01340_`` and the inverter output
``_13637_``, at 26.3 and 28.7 um from their spare cells, within the 30 um
reach. Every other gate and pin was unchanged.

The change
----------

.. code-block:: text

   eco: 27 spare cells used, 2 pins moved, 87 nets rewired
   [INFO DRT-0199]   Number of violations = 0.

The spare cells and their tie nets carry dont_touch, which the script lifts
while it moves their pins and sets again afterwards. The ECO stage takes
about 4 s.

Proofs
------

The first proof of the B0 layout netlist against the B0 synthesized netlist
ended with no answer: the flag's register sits on ``spare_032_11_sdfhx1``,
which has no partner by name, and the search for a relation ran out at
470 s. With the spare named as the synthesized register in the copy that is
proved (``eco/b0/register_map.txt``), it proved equivalent in 4.5 s. The B0
synthesized netlist proved equivalent to the B0 RTL as well. Sign-off's own
equiv and rtl checks passed on the unrenamed netlist.

Verdict
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 170 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dba_sched-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 006)
     - B0 (run 007)
   * - Setup SS / FF
     - +111.9 / +335.1 ps
     - +112.4 / +334.1 ps
   * - Hold SS / FF
     - +22.7 / +5.6 ps
     - +22.7 / +5.6 ps
   * - IR drop VDD / VSS
     - 2.28% / 1.51%
     - 2.28% / 1.51%
   * - Power (workload, TT)
     - 67.86 mW
     - 67.86 mW
   * - Wire length
     - 219,753 um
     - 220,803 um
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 92
   * - Coverage, lines / branches
     - 99.8% / 99.3%
     - 99.8% / 99.3%
   * - Mutants
     - 30/30, 20/20
     - 30/30, 20/20
   * - Router violations / judged DRC
     - 0 / 0
     - 0 / 0

The frozen check found no change to ports, pins, pin order, outline,
placement, base layers or the clock tree. The layer XOR (``make b0-xor``)
found every layer below M1 and every outline and placement marker equal,
with M2 to M7 and V1 to V6 differing where the nets were routed again.

Timing of the new logic, from the flow's timing on the ECO stage with its
extracted parasitics (not sign-off's): the flag's ``D`` input has +282.2 ps
of setup slack at SS and +59.1 ps of hold slack at FF, the worst path
through the changed pin of the capacity loop (``_26623_/A``) +151.9 ps, and
the STATUS read path (``ack_rdata[8]``) +509.0 ps.

Not checked: the bench cannot check to the cycle that a clear and a late
pop in the same cycle leave the flag set, and entries popped after a map
has closed are covered by an argument on heap order in the model, not by a
check of their own. The macros are black boxes in both GDS files, so the
XOR does not look inside them.
