Revision A0 gate list
---------------------

The mend of A0 is made on A0's own spare cells by a change in metal only.
The frozen RTL still builds the routed A0 database, and the stage
``eco_a0`` applies the gate list below to it. A0 as handed over is that
stage, and the metal changes of B0 and C0 are drawn on top of it. The list
is drawn against the routed A0 netlist, so every existing net and instance
carries that netlist's name, and every new net is named with the prefix
``a0_``. A spare cell is used where it stands, with its inputs taken off its
cluster's tie net, so no instance is added, moved or resized and the clock
tree is not touched.

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Flip-flops
     - Pins moved
     - Clusters
   * - Insert only while enabled
     - 1
     - 0
     - 1
     - 052
   * - Status allocation at zero credit
     - 12
     - 0
     - 2
     - 014, 015, 051, 064

The 13 gates are within the respin's limit of 30. None of them is a spare
cell that B0 or C0 uses, and ``spare_015_00_nand2x1``, which C0 frees, is
left alone.

Insert only while enabled
~~~~~~~~~~~~~~~~~~~~~~~~~

In A0, ``insert_now`` of ``dba_intake`` is formed as its complement by the
OR5 ``_35875_`` (net ``_22535_``), and the inverter ``_35876_`` gives
``insert_now`` on net ``_22536_``. That net drives only the D input of
``u_intake.inserted``, which is clocked by the UPDATE phase's gated clock.
The mend makes the D input ``insert_now & enable``, where ``enable`` is
CTRL.ENABLE of the core registers. The inverter ``_27684_`` already gives
``enable`` (net ``_14161_``) from the QN of ``u_regs_core.enable``.

The AND is a MAJx2 whose input C stays on the tie net, because cluster 052
holds the only gate type that forms the AND in one cell within 15 um of both
nets. A NOR2x1 of ``_22535_`` and the register's QN ``_08085_`` would do the
same, but the nearest one is 24.7 um from ``_08085_``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``a0_insert_enabled``
     - MAJx2
     - ``spare_052_06_majx2``
     - ``A=_22536_``, ``B=_14161_``, ``C`` on ``spare_052`` tie
     - 14.9

.. list-table::
   :header-rows: 1

   * - Pin
     - A0 net
     - Mended net
   * - ``u_intake.inserted$_DFF_P_/D``
     - ``_22536_``
     - ``a0_insert_enabled``

``_22536_`` keeps the new gate as its only load.

Status allocation at zero credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``dba_split``, ``burst_status`` becomes true also when ``burst_credit``
(``burst_state[36:25]``) is zero. ``burst_status`` reaches only two
registers in a way that the mend changes. With zero credit the old request
was 0 and the new one is 1, and the request bits 11 to 1 are 0 either way.
Both D inputs therefore become their A0 function ORed with
``burst_credit == 0``:

.. list-table::
   :header-rows: 1

   * - Register
     - A0 D net
     - A0 complement
     - Mended D input
   * - ``u_split.size_status``
     - ``_15392_`` (AND5 ``_28819_``)
     - ``_15393_`` (inverter ``_28820_``)
     - ``_15392_ | credit_zero``
   * - ``u_split.size_request[0]``
     - ``_15409_`` (inverter ``_28836_``)
     - ``_15408_`` (AO32 ``_28835_``)
     - ``_15409_ | credit_zero``

Synthesis made no net for a zero test of the credit, nor for any part of
it, so the spare cells form one. Each credit register has both polarities,
its QN and an existing inverter:

.. list-table::
   :header-rows: 1

   * - Credit bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - ``~credit`` (QN)
     - ``_02010_``
     - ``_02011_``
     - ``_02012_``
     - ``_02013_``
     - ``_02014_``
     - ``_02015_``
     - ``_02016_``
     - ``_02017_``
     - ``_02018_``
     - ``_02019_``
     - ``_02020_``
     - ``_02021_``
   * - ``credit``
     - ``_15298_``
     - ``_15299_``
     - ``_15300_``
     - ``_15301_``
     - ``_15302_``
     - ``_15303_``
     - ``_15304_``
     - ``_15305_``
     - ``_15306_``
     - ``_15307_``
     - ``_15308_``
     - ``_15309_``

The zero test is split into two halves of six bits. Each half is a tree of
NAND2 and NOR2 gates that ends in the half's "credit set" net, true when any
of its bits is 1. The final OAI21 of each register ANDs the two halves'
complements and ORs the A0 function in, through its B input:
``OAI21(set_low, set_high, ~d) = (credit == 0) | d``.

A zero test of 12 bits needs 11 two-input AND steps, and every spare cell
type takes at most one of them, except that each final OAI21 also takes the
last step. The two OAI21 and ten tree gates are therefore the fewest for this
change.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``a0_credit_set34``
     - NAND2x1
     - ``spare_051_13_nand2x1``
     - ``A=_02013_``, ``B=_02014_``
     - 13.9
   * - ``a0_credit_set56``
     - NAND2x1
     - ``spare_015_13_nand2x1``
     - ``A=_02015_``, ``B=_02016_``
     - 16.4
   * - ``a0_credit_zero3456``
     - NOR2x1
     - ``spare_014_01_nor2x1``
     - ``A=a0_credit_set34``, ``B=a0_credit_set56``
     - 21.2
   * - ``a0_credit_zero12``
     - NOR2x1
     - ``spare_064_01_nor2x1``
     - ``A=_15299_``, ``B=_15300_``
     - 7.7
   * - ``a0_credit_set_low``
     - NAND2x1
     - ``spare_014_00_nand2x1``
     - ``A=a0_credit_zero3456``, ``B=a0_credit_zero12``
     - 8.0
   * - ``a0_credit_set07``
     - NAND2x1
     - ``spare_064_00_nand2x1``
     - ``A=_02010_``, ``B=_02017_``
     - 8.4
   * - ``a0_credit_set89``
     - NAND2x1
     - ``spare_064_13_nand2x1``
     - ``A=_02018_``, ``B=_02019_``
     - 10.8
   * - ``a0_credit_zero0789``
     - NOR2x1
     - ``spare_014_14_nor2x1``
     - ``A=a0_credit_set07``, ``B=a0_credit_set89``
     - 9.1
   * - ``a0_credit_zero1011``
     - NOR2x1
     - ``spare_064_14_nor2x1``
     - ``A=_15308_``, ``B=_15309_``
     - 10.9
   * - ``a0_credit_set_high``
     - NAND2x1
     - ``spare_014_13_nand2x1``
     - ``A=a0_credit_zero0789``, ``B=a0_credit_zero1011``
     - 7.7
   * - ``a0_status_next``
     - OAI21x1
     - ``spare_014_04_oai21x1``
     - ``A1=a0_credit_set_low``, ``A2=a0_credit_set_high``, ``B=_15393_``
     - 3.3
   * - ``a0_request0_next``
     - OAI21x1
     - ``spare_051_04_oai21x1``
     - ``A1=a0_credit_set_low``, ``A2=a0_credit_set_high``, ``B=_15408_``
     - 20.7

``a0_credit_set_low`` covers bits 1 to 6 and ``a0_credit_set_high`` bits 0
and 7 to 11. The bits are paired by distance to the clusters, not by order.

.. list-table::
   :header-rows: 1

   * - Pin
     - A0 net
     - Mended net
   * - ``u_split.size_status$_DFF_P_/D``
     - ``_15392_``
     - ``a0_status_next``
   * - ``u_split.size_request[0]$_DFF_P_/D``
     - ``_15409_``
     - ``a0_request0_next``

After the moves, ``_15392_`` still drives ``_28820_`` and ``_28834_``, and
``_15409_`` has no load. Its inverter ``_28836_`` stays in place with its
output unused.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Cells used by A0
     - Left free after A0, B0 and C0
   * - 014
     - 51.3, 53.5
     - 2 NAND2x1, 2 NOR2x1, OAI21x1
     - AOI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, 2 INVx2, 2 SDFHx1
   * - 015
     - 71.0, 53.4
     - NAND2x1
     - 2 NOR2x1, AOI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, BUFx2, INVx2, SDFHx1
   * - 051
     - 61.1, 63.8
     - NAND2x1, OAI21x1
     - NOR2x1, AOI21x1, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1
   * - 052
     - 41.6, 63.8
     - MAJx2
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1
   * - 064
     - 49.8, 46.4
     - 2 NAND2x1, 2 NOR2x1
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1

Reach is the Manhattan distance from the spare cell's centre to the nearest
cell on the existing net, or to the other new gate. The limit is 30 um, and
the largest reach is 21.2 um. Note that clusters 014 and 064 have no NAND2x1
or NOR2x1 left, and 052's MAJx2 was the last one free within reach of the
``now`` and ``deadline`` registers that B0's compare reads.

Checking and proving the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make a0-spares`` checks ``eco/a0/spares.txt`` against the routed A0 DEF
with the spare check of B0 and C0: each spare cell exists with its cell type
and is free, every input is within reach, each moved pin is still on its A0
net, and each change stays within 30 gates. Every line passes.

``make a0-eco`` applies the list and routes it, and ``make a0-equiv``
proves the netlist of ``eco_a0`` against the synthesis of the mended RTL,
which ``make a0-equiv-synth`` proves against that RTL. ``make a0-equiv-bad``
proves the same netlist against the synthesis of the frozen RTL and must
end in any verdict but EQUIVALENT. It ends in NOT-EQUIVALENT, with the
first difference at ``u_mem.u_state0.u_macro.wd_in[63]``.

The router reported no violations. The stage's timing summary, with the
slack of the three moved pins, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - 111.9
     - 23.3
   * - fast
     - 333.1
     - 5.8

.. list-table::
   :header-rows: 1

   * - D input
     - Setup slow, A0 (ps)
     - Setup slow, mended (ps)
     - Hold fast, A0 (ps)
     - Hold fast, mended (ps)
   * - ``u_intake.inserted``
     - 827.3
     - 767.5
     - 38.3
     - 65.2
   * - ``u_split.size_status``
     - 873.2
     - 840.1
     - 43.8
     - 57.0
   * - ``u_split.size_request[0]``
     - 562.8
     - 508.6
     - 41.5
     - 57.3

The worst setup paths into these pins still start at registers of the A0
logic. Paths through the zero test's OAI21 inputs and the MAJx2's enable
input have at least 877.5 ps of setup slack at the slow corner, and the
worst path of the block does not change.

What was not checked here: the mended layout was not simulated at gate
level, and the sign-off command was not run on it.
