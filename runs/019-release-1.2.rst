019: Release 1.2: four levels from an empty build, with --release
===================================================================

A clean clone of commit 2d59145, with the locked limits beside it and an
empty build folder, taken through ``make signoff SIGNOFF_FLAGS=--release``
(each level's sign-off run with the release bars, then its own checks) and
``make handover``. The commits after 2d59145 add only records, documents,
pictures and the analysis scripts ``scan_links.py`` and ``ir_map.py``,
which no sign-off step runs.

.. code-block:: text

   SIGNOFF PASS dba_sched: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba_sched-g1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dba_sched-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 34 passed, 0 failed

``make signoff`` took 115 minutes and ``make handover`` 10, which wrote
``build/handover/a0``, ``b0``, ``g1000`` and ``compact`` (database, DEF,
GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, spare map and both
proofs; the derivative's pin positions beside them).
The lock check applied in this clone and passed on every level.

The record check passed on every level, so each level's figures lie within
2% of its rows in ``runs/signoff.csv``. Compared byte for byte with earlier
builds: A0's synthesized netlist and its floorplan, placement, clock tree
and routed DEFs equal those built from release 1.0's sources; the grade's
four stage DEFs equal those of release 1.1's build; the derivative's routed
DEF equals run 017's.

Not run here: the IR phase study (run 018), which does not change with the
release; the drc check drew its seeded windows only.
