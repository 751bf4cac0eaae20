030: A0's mend in metal, new layouts of the grade and both derivatives
======================================================================

Two faults of the frozen RTL were found against the interface, both present
on every level:

- ``dba_intake`` decided a report's insert from the T-CONT's own enable bit
  alone (``insert_now = enabled & ~queued & excess_pos & (|credit)``), so a
  report accepted while ``CTRL.ENABLE`` was clear put an entry with a
  deadline of that time into the heap. With enough such reports the heap
  fills while no cutoff can free a slot, and the report link stops until
  ``ENABLE`` is set.
- ``dba_split`` marked a status allocation only at zero backlog, so an
  entry popped with backlog but no credit got request = min(backlog, 0) = 0
  and an allocation of GrantSize 0, whose DBRu flag asks for a report that
  it has no room for.

Three hand-off defects were found in the flow: the abstract obstructed the
keep-out on M1 to M8, no spare flip-flop was placed on ``pclk`` in the
compact derivative and the spare check could not see it, and the views
covered the functional mode only.

The mend
--------

The RTL and bench stay frozen. ``eco/a0/rtl.patch`` gates ``insert_now``
with the core's ``enable`` and takes zero credit as a status allocation.
``eco/a0/tb.patch`` adds the runs ``enable_clear`` and ``zero_credit`` and
the model's zero-credit rule (the model already skipped the insert with
``ENABLE`` clear). On the RTL without the mend (``make a0-bench-bad``):

.. code-block:: text

   enable_clear: HEAP_COUNT 1 after a report taken with ENABLE clear, expected 0
   zero_credit: map 1 beat 0: got ... (alloc_id 3 dbru 1 burst 1 start 4 grant 0 onu 0 empty 0), expected ... grant 1 ...

Both runs pass with the mend on A0 (13 runs), B0 (14), C0 (19) and the
six-level sources (14), in both simulators. Sign-off's bench, coverage and
mutants on A0, B0 and C0 (``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - 12 runs together
   * - A0
     - 99.76% (826/828)
     - 99.30% (427/430)
     - 30/30, 20/20
     - 26.0 s
   * - B0
     - 99.76% (830/832)
     - 99.31% (429/432)
     - 30/30, 20/20
     - 28.4 s
   * - C0
     - 99.76% (836/838)
     - 99.32% (435/438)
     - 30/30, 20/20
     - 32.5 s

No earlier run sent a report for a T-CONT with credit while ``ENABLE`` was
clear, so the bench could not see the first fault. The case of an insert
already waiting at a full heap when ``ENABLE`` is cleared (unchanged, and
stated in the interface) has no directed run.

The metal change
----------------

``eco/a0/spares.txt`` draws the mend on 13 of A0's spare cells, explained in
``eco/a0/gates.rst``: a MAJx2 with input C tied, as the AND of
``insert_now`` (net ``_22536_``) and ``enable`` (``_14161_``) into the D
input of ``u_intake.inserted``, and two five-gate NAND2/NOR2 trees of the
credit bits with an OAI21 into each of ``size_status`` and
``size_request[0]``. Synthesis had made no net for ``burst_credit == 0``.
No cell is added, moved or resized, and no spare of B0's or C0's is taken.
B0's change now starts from the mended database (``eco_a0``) and C0's from
B0's, with their gate lists unchanged.

The flow's timing on the stages (ps, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - route (A0 from the frozen RTL)
     - +111.9
     - +23.3
     - +333.0
     - +5.8
   * - eco_a0 (A0 handed over)
     - +111.9
     - +23.3
     - +333.1
     - +5.8
   * - eco (B0)
     - +111.9
     - +23.3
     - +333.0
     - +5.8
   * - eco_c0 (C0)
     - +111.9
     - +23.3
     - +333.0
     - +5.8

The moved D pins keep at least +508.6 ps of setup slack at SS
(``size_request[0]``, +562.8 ps before) and at least +57.0 ps of hold at FF.
The proofs: mended synthesis against the mended RTL, and the ``eco_a0``
layout against that synthesis, EQUIVALENT; the same layout against the
synthesis of the unmended RTL NOT-EQUIVALENT (``make a0-equiv-bad``); B0's
and C0's proofs EQUIVALENT on the new chain. A0's routed DEF, rebuilt with
the changed spare step and constraint comments, has the md5 of the one
before the change (``bfc3c201...``).

Spare flip-flops on each clock
------------------------------

With ``SPARE_FLOPS_PER_CLOCK`` set, the spare step moves the clusters
nearest a short clock's flip-flops to it. The grade and both derivatives set
8. The spare map's rule ``clock-minimum`` fails below 8 on either clock
(``make spare-clock-bad``: ``FAIL clock-minimum: all spare flip-flops on clk
132, on pclk 2 (at least 8 on each), too few on pclk``). A0's placement is
kept, so A0, B0 and C0 fail the rule (2 on ``pclk``), listed in
``signoff/pending``.

New layouts
-----------

The grade and both derivatives were laid out again from the mended RTL with
the minimum, on commit 1684059 (flow's timing on the routed stage, ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Spare flops clk / pclk
     - Setup SS / FF
     - Hold SS / FF
     - Hold cells
     - Die (um)
   * - Grade
     - 111 / 9
     - +76.4 / +208.0
     - +19.2 / +6.1
     - 3,281
     - 200.502 x 127.44
   * - Compact
     - 144 / 9
     - +104.0 / +318.5
     - +21.8 / +7.3
     - 1,089 (aim 2,152)
     - 176.904 x 112.32
   * - Six-level
     - 169 / 11
     - +177.2 / +349.5
     - +22.0 / +9.0
     - 1,104 (aim 891, missed)
     - 172.422 x 108.0

Laid out again without the minimum, the same netlists gave 1,385 hold cells
on the compact derivative and 958 on the six-level one, so the counts move
by a few hundred from one layout to the next. The compact core is sized for
70% of its netlist, which shrank its die by 0.054 um in width. The grade's
router report lists 408 violations on M8 (VSS, near x = 71.9 and 144.2 um)
with and without the minimum; sign-off's routing check passes it (6 of 6,
``--only routing``).

Views
-----

The abstract keeps the keep-out open on every layer up to M5. The kit has
no OVERLAP layer, so its outline stays a rectangle. ``make check-lef``
passes on A0's and C0's abstracts and ``make check-lef-bad`` fails it on
the abstract written the old way, on a pin in the keep-out, on a DEF
without the keep-out, on a cut LEF and on a missing one. The shift-mode
SDC and models at SS and FF are written beside the functional ones, which
are byte-identical to before.

Sign-off
--------

``signoff run signoff/dba_sched.toml --release`` on commit 1684059 (27 min,
beside a CI run):

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/dba_sched/feed/dba_sched.feed.toml
   PASS  frozen       7 of 7 items passed, 368 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dba_sched (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

The feed points had not been built before the run. Every other check
passed: setup +112.3 ps at SS, hold +5.6 ps at FF, 41.86 mW, 21,745
synthesized cells. CI on a clean clone of 1684059, beside that run: 96
passed, 1 failed (compact-feed-points, the new die width), 2,569 s.
