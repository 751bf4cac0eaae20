025: Revision C0 as a metal change on B0, sign-off without the bench
======================================================================

``make c0-eco`` on B0's routed database (itself ``make eco`` on A0's), then
``make c0-eco-gds``, the C0 sources and synthesis, and ``signoff run
signoff/dba_sched_c0.toml --record`` (configuration ``dba_sched-c0``). The
layout is that of commit 62086a1; the record was taken on commit a32d8b6
with the first version of the bench patch, and written to
``runs/signoff.csv`` in commit d7365be.

The change
----------

.. code-block:: text

   eco: 10 spare cells used, 2 pins moved, 1 spare cells freed, 29 nets rewired
   [INFO DRT-0199]   Number of violations = 0.

The spare list is ``eco/c0/spares.txt``; ``eco/c0/gates.rst`` explains
each gate. ``make c0-spares`` passes every line on B0's routed DEF (all 10
gates within 22.1 um of their inputs, both flip-flops on ``clk`` leaves,
10 gates against 30). B0's NAND2 ``spare_015_00_nand2x1`` goes back to
``spare_015_low0``. Before the change, the stage's reader and check were
made generic; B0's routed DEF, rebuilt with them, is byte-identical to the
one built from the release 1.3 sources.

Proofs and layer XOR
--------------------

- C0's synthesized netlist against C0's RTL: EQUIVALENT. Synthesis gives
  8,218 registers (B0: 8,216) and 143 clock gates, as B0.
- C0's layout netlist against it, with B0's late flag and C0's two spare
  flip-flops renamed (``eco/c0/register_map.txt``): EQUIVALENT, in about
  20 s.
- Bad cases: C0's synthesized netlist against a copy of the RTL with the
  bit behind ``u_gate_config`` (``make c0-gated-bad``) searched for 900 s
  without an answer on the full budget, and ends INCONCLUSIVE at its 300 s
  budget. The layout proof with the late flag's name left out (``make
  c0-rename-bad``) ends INCONCLUSIVE after 126 s: no relation between the
  registers was found. Neither is a counterexample. Both show that the
  proof does not pass without the fixes of R15 and R16.
- ``make c0-xor``: A0 against C0 and B0 against C0 both pass, with the 15
  layers below M1 and the 3 markers identical and M2 to M7 and V1 to V6
  differing. The XOR now spreads its layers over four processes, which took
  B0's from about 7 to 3.0 minutes.

Timing of the change
--------------------

``make c0-paths``, from the flow's timing on the ECO stages with their
extracted parasitics (not sign-off's):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``_26623_/A``, B0
     - +151.9
     - +158.0
     - +583.0
     - +74.7
   * - ``_26623_/A``, C0
     - +150.4
     - +158.2
     - +581.4
     - +74.5
   * - ``spare_023_11_sdfhx1/D`` (bit)
     - +509.9
     - +146.3
     - +815.2
     - +65.0
   * - ``spare_015_11_sdfhx1/D`` (copy)
     - +699.8
     - +106.5
     - +906.0
     - +49.4
   * - ``_25435_/B2`` (read-back)
     - +514.8
     - +118.5
     - +811.1
     - +56.5
   * - ``spare_015_04_oai21x1/A2`` (copy into the loop)
     - +558.9
     - +187.6
     - +823.7
     - +90.9

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dba_sched-c0 (not signed off): 25 passed; failed: design, bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

Every layout check passed: frozen 7 of 7 (0 changes to ports, pins, pin
order, outline, placement, base layers and clock tree), goals 6 of 6 (no
cell added, removed, resized or moved; 113 nets routed again), equiv, lvs,
drc, routing, slack (setup +112.3 ps at SS, +333.8 ps at FF; hold +22.7 ps
at SS, +5.6 ps at FF), IR (VDD 1.55%, VSS 2.66%), power 41.86 mW. The
failures all come from the bench:

- ``design``: 17 runs, where sign-off allows twelve.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: ``minoff_switch``
  failed with ``CTRL write taken in the cycle of the cutoff reached the
  map: MIN_GRANT_OFF taken from step 7, ENABLE of the same write from step
  9, so a write taken up to 1 cycle(s) after the cutoff reaches it``.

The bench held the first text of the interface, under which a write in the
cycle of the cutoff does not reach the map. The splitter, as in A0 for
``CAPACITY`` and ``START``, reads its values when it starts the map, two
edges after the cutoff edge, while the cutoff reads ``ENABLE`` at its own
edge. A probe copy of the bench showed the same for ``CAPACITY`` on B0's
RTL. The plan asks for the bit to be taken together with ``CAPACITY`` and
``START``, so the RTL was kept and the interface now states the read
point (commit a32d8b6). The bench's check is revised to that text in the
next run.

The own checks on C0's routed netlist passed: scan shift through all 8
chains, the four-state reset check, the spare map of the cells left
(``SPARE_IN_USE=1``: 36 in use, 1,064 left, 3.66% of 29,070 instances,
farthest logic cell 13.24 um), SLVT 0.8%, keep-out, and the clock report
(``clk`` skew 23.4 ps over 8,255 registers, ``pclk`` 5.1 ps, all 15 macros
within 20 ps of the planned 60 ps advance).
