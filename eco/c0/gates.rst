Revision C0 gate list
---------------------

Revision C0 is made on the spare cells that B0 left, by changes in metal
only. The list is drawn against B0's routed netlist, as B0's lists were
against A0's, so every existing net and instance carries that netlist's
name. New nets start with ``c0_``. A spare cell is used where it stands,
with its inputs taken off its cluster's tie net. No instance is added,
moved or resized, no spare cell that B0 uses is taken, and the clock tree
is not touched.

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
     - Flip-flops
     - Pins moved
     - Clusters
   * - ``MIN_GRANT_OFF`` and its read-back
     - 5
     - 1
     - 1
     - 023, 024
   * - Copy at the cutoff
     - 2
     - 1
     - 0
     - 014, 015
   * - Minimum grant switched off
     - 1
     - 0
     - 1
     - 015

The change uses 10 spare cells, the two flip-flops included, within the
respin's limit of 30. It gives one cell back: B0's NAND2
``spare_015_00_nand2x1`` returns to its tie net ``spare_015_low0``, with
its output net ``b0_short_low`` removed.

Register bit
~~~~~~~~~~~~

The bit is the spare flip-flop ``spare_023_11_sdfhx1`` on
``clknet_leaf_44_clk``, 4.5 um from the ``CTRL`` flops. Its QN, net
``scan_0_0667``, is ``~min_grant_off``. The next state is
``rst_n & (write ? wdata[2] : min_grant_off)``, where ``write`` is a write
to ``CTRL`` with ``strb[0]``.

.. list-table::
   :header-rows: 1

   * - Existing net
     - Meaning
   * - ``_22496_``
     - Write to ``CTRL`` with ``strb[0]``, the select of the ``ENABLE`` and ``POLL_ENABLE`` multiplexers
   * - ``net265``
     - ``wdata[2]``
   * - ``net1256``
     - Core reset asserted (``~rst_n``)
   * - ``_11825_``
     - ``reg_rdata[2]`` of B0, from NAND2 ``_25434_``
   * - ``_11509_``
     - ``~(reg_index == CTRL)``, the select of ``CTRL``'s read
   * - ``_15336_``, ``net144``
     - ``map_start`` and ``~map_start``, the cutoff's load of ``CAPACITY`` and ``START``
   * - ``_13143_``
     - ``fits``, the inverse of the subtractor's borrow
   * - ``b0_short_low_n``
     - ``~(grant_avail[3:0] == 0)``, from B0's inverter

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``c0_min_off_hold``
     - NOR2x1
     - ``spare_023_01_nor2x1``
     - ``A=_22496_``, ``B=scan_0_0667``
     - 3.8
   * - ``c0_min_off_next_n``
     - AOI21x1
     - ``spare_023_02_aoi21x1``
     - ``A1=_22496_``, ``A2=net265``, ``B=c0_min_off_hold``
     - 3.6
   * - ``c0_min_off_next``
     - NOR2x1
     - ``spare_023_14_nor2x1``
     - ``A=net1256``, ``B=c0_min_off_next_n``
     - 14.4
   * - ``scan_0_0667`` (QN)
     - SDFHx1
     - ``spare_023_11_sdfhx1``
     - ``D=c0_min_off_next``
     - 1.5
   * - ``c0_ctrl_rdata2_n``
     - INVx1
     - ``spare_024_09_invx1``
     - ``A=_11825_``
     - 3.8
   * - ``c0_ctrl_read2``
     - OAI21x1
     - ``spare_024_04_oai21x1``
     - ``A1=_11509_``, ``A2=scan_0_0667``, ``B=c0_ctrl_rdata2_n``
     - 18.5

The read gives ``reg_rdata[2] | (reg_index == CTRL & min_grant_off)`` and
moves pin B2 of the AO221 ``_25435_``, which loads ``ack_rdata[2]``:

.. list-table::
   :header-rows: 1

   * - Pin
     - B0 net
     - C0 net
   * - ``_25435_/B2``
     - ``_11825_``
     - ``c0_ctrl_read2``

Copy and capacity loop
~~~~~~~~~~~~~~~~~~~~~~

The copy is the spare flip-flop ``spare_015_11_sdfhx1`` on
``clknet_leaf_87_clk``, beside B0's change. Its QN, net ``scan_1_0117``,
is ``~min_off_q``. The AOI22 forms ``map_start ? min_grant_off :
min_off_q`` from the two QN nets. Cluster 023 is 40 um from cluster 015, so
the multiplexer sits in cluster 014, within 22.1 um of both flip-flops.

B0 feeds pin A of the AND5 ``_26623_`` with
``(grant_avail[3:0] == 0) | ~fits``. C0 feeds it with
``(grant_avail[3:0] == 0) | (~fits & ~min_off_q)`` from an OAI21, so that
with the copy set the AND5 is A0's zero detect again.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``c0_min_off_cut_next``
     - AOI22x1
     - ``spare_014_03_aoi22x1``
     - ``A1=_15336_``, ``A2=scan_0_0667``, ``B1=net144``, ``B2=scan_1_0117``
     - 22.1
   * - ``scan_1_0117`` (QN)
     - SDFHx1
     - ``spare_015_11_sdfhx1``
     - ``D=c0_min_off_cut_next``
     - 20.7
   * - ``c0_min_off_cut_q``
     - INVx2
     - ``spare_015_12_invx2``
     - ``A=scan_1_0117``
     - 2.7
   * - ``c0_short_low``
     - OAI21x1
     - ``spare_015_04_oai21x1``
     - ``A1=_13143_``, ``A2=c0_min_off_cut_q``, ``B=b0_short_low_n``
     - 1.8

.. list-table::
   :header-rows: 1

   * - Pin
     - B0 net
     - C0 net
   * - ``_26623_/A``
     - ``b0_short_low``
     - ``c0_short_low``

Both flip-flops stay in their scan chains (0 and 1) with their scan input
and enable as they are, so the chains keep their length and order.

Spare cells used by B0 and C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Used by B0
     - Used by C0
   * - 014
     - 51.1, 53.3
     - MAJx2
     - AOI22x1
   * - 015
     - 70.7, 53.3
     - MAJx2, INVx1 (NAND2x1 given back)
     - SDFHx1, INVx2, OAI21x1
   * - 023
     - 51.0, 73.9
     - 
     - 2 NOR2x1, AOI21x1, SDFHx1
   * - 024
     - 70.7, 74.0
     - NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI22x1, MAJx2, XOR2x1
     - INVx1, OAI21x1
   * - 025, 032, 048, 051, 064
     - 
     - as in B0's list
     - 

B0 and C0 together use 36 spare cells, 3 of them flip-flops. On C0's
routed layout 1,064 of the 1,100 are left, 3.66% of the 29,070 instances,
and no logic cell is farther than 13.24 um from a cluster with cells left
(``make spare-map SPARE_STAGE=eco_c0 SPARE_IN_USE=1``).

Checking the list
~~~~~~~~~~~~~~~~~

``eco/c0/spares.txt`` is the list that the ECO script reads. ``make
c0-spares`` runs ``scripts/check_spares.tcl`` on B0's routed DEF: each
named spare must be free there (so none of B0's is taken), hold its cell,
and lie within 30 um of every input, each flip-flop must be on a ``clk``
leaf, each moved pin must still be on its B0 net, a freed cell must be in
use with every load of its output moved by the list, and the change must
stay within 30 gates. ``make c0-spares-bad`` runs it on
``tests/cases/c0_spares_bad.txt``, which takes B0's late flag and frees
B0's NAND2 while the loop still reads it, and must fail on both.

The change is applied and routed by ``make c0-eco``, proved by ``make
c0-equiv-synth`` and ``make c0-equiv``, and timed by ``make c0-paths``.
