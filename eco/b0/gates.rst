Revision B0 gate lists
----------------------

Revision B0 is made on A0's spare cells by changes in metal only. The gate
lists below are drawn against the routed A0 netlist that passed sign-off
(run 006), so every existing net and instance carries that netlist's name.
A layout built by other flow settings names its repair buffers' nets
differently, and the lists must then be drawn again. Each new net is named with the
prefix ``b0_``. A spare cell is used where it stands, with its inputs taken
off its cluster's tie net, so no instance is added, moved or resized and the
clock tree is not touched.

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Flip-flops
     - Pins moved
     - Clusters
   * - Minimum grant
     - 2
     - 0
     - 1
     - 015
   * - Late-grant flag
     - 25
     - 1
     - 1
     - 014, 015, 024, 025, 032, 048, 051, 064

Each count includes every spare cell that the change uses, the flip-flop
too, and is within the respin's limit of 30 gates. The RTL of revision B0
adds one internal port on each side of the late-grant pulse (``late_pop``,
an output of ``dba_split`` and an input of ``dba_regs_core``) and no port at
the top. A single pulse is the least that can cross, because the test needs
the popped deadline, which only the splitter holds.

Minimum grant
~~~~~~~~~~~~~

In A0 the test of ``avail`` in the capacity loop is the zero detect of
``grant_avail``. The AND5 ``_26623_`` forms ``grant_avail[7:0] == 0`` from
the AND4 ``_26622_`` (bits 3:0, net ``_13038_``) and the QN outputs of bits
7:4. Its output drives only two cells, the AOI211 ``_26625_`` that gives
``take`` and the AO32 ``_28942_`` that gives ``stop``, and both AND it with
``grant_avail[15:8] == 0`` from ``_26621_``.

B0 replaces input A of ``_26623_`` with ``(grant_avail[3:0] == 0) | ~fits``.
The AND5 then gives ``grant_avail[7:4] == 0 & (grant_avail[3:0] == 0 | ~fits)``,
so a split whose grant, equal to ``avail``, is below 16 words makes
``avail_short`` true. Such an entry takes the path of ``stop``, so it is put
back whole and the map closes. ``fits`` is net ``_13143_``, the inverter of
the subtractor's borrow ``_13142_``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``b0_short_low_n``
     - INVx1
     - ``spare_015_09_invx1``
     - ``A=_13038_``
     - 3.0
   * - ``b0_short_low``
     - NAND2x1
     - ``spare_015_00_nand2x1``
     - ``A=b0_short_low_n``, ``B=_13143_``
     - 4.6

.. list-table::
   :header-rows: 1

   * - Pin
     - A0 net
     - B0 net
   * - ``_26623_/A``
     - ``_13038_``
     - ``b0_short_low``

``_13038_`` keeps the new inverter as its only load.

Late-grant compare
~~~~~~~~~~~~~~~~~~

A popped entry is late when ``now - deadline``, as a signed 12-bit number,
is positive. The compare takes ``deadline`` from ``u_split.issue_deadline``
and ``now`` from the frame timer's registers ``u_frame.now``. The splitter's
``issue_now`` cannot serve, because synthesis keeps only its bit 0.

With ``x = now[11] ^ deadline[11]``, the entry is late when ``x`` differs
from the carry out of ``now[10:0] + ~deadline[10:0] + x``. When ``x`` is 0
that carry is ``now[10:0] > deadline[10:0]``, and when ``x`` is 1 it is
``now[10:0] >= deadline[10:0]``. Feeding ``x`` in as the carry in therefore
covers equal values (not late) and a difference of 2,048 (negative) without
a separate equality test. The carry chain has one stage for each of bits 0
to 10, and each stage is a majority of ``now[i]``, ``~deadline[i]`` and the
carry. The majority is self-dual, so a stage can work on inverted inputs and
give an inverted carry. Every register has both polarities (QN and an
existing inverter), so no inverter is added.

Eight clusters hold a spare cell within 30 um of both the ``now`` and the
``deadline`` net of at least one bit, and each holds one MAJx2. Seven of
them carry a majority stage. The eighth, 052, reaches bit 7 alone and only
at 30 um. The other four stages take two gates each:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Bits
   * - MAJx2
     - 1
     - 0, 5 to 10
   * - AOI22x1, with a NAND2x1 of the two inputs
     - 2
     - 1, 3
   * - OAI22x1, with a NOR2x1 of the two inputs
     - 2
     - 2, 4

``b0_late_sign`` holds ``~x``. ``b0_late_carryK`` holds carry *K* for *K* =
2 and 4 and its complement for the other stages. ``b0_late_pop`` is the late
test, not yet qualified by ``issue_valid``.

The compare reads these nets of the registers:

.. list-table::
   :header-rows: 1

   * - Bit
     - ``now``
     - ``~now``
     - ``deadline``
     - ``~deadline``
   * - 0
     - 
     - ``net3``
     - ``_13632_``
     - 
   * - 1
     - ``_12471_``
     - ``_00180_``
     - ``_13633_``
     - ``_01337_``
   * - 2
     - ``net5``
     - ``net4``
     - ``_13634_``
     - ``_01338_``
   * - 3
     - ``_12480_``
     - ``_00182_``
     - ``_13635_``
     - ``_01339_``
   * - 4
     - ``net8``
     - ``_00183_``
     - ``_13636_``
     - ``_01340_``
   * - 5
     - 
     - ``net10``
     - ``_13637_``
     - 
   * - 6
     - 
     - ``_00185_``
     - ``_13638_``
     - 
   * - 7
     - 
     - ``_00186_``
     - ``_13639_``
     - 
   * - 8
     - 
     - ``_00187_``
     - ``_13640_``
     - 
   * - 9
     - 
     - ``_00188_``
     - ``_13641_``
     - 
   * - 10
     - 
     - ``_00189_``
     - ``_13642_``
     - 
   * - 11
     - 
     - ``_00190_``
     - 
     - ``_01347_``

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``b0_late_sign``
     - XNOR2x1
     - ``spare_048_08_xnor2x1``
     - ``A=_00190_``, ``B=_01347_``
     - 17.6
   * - ``b0_late_carry1``
     - MAJx2
     - ``spare_048_06_majx2``
     - ``A=net3``, ``B=_13632_``, ``C=b0_late_sign``
     - 18.2
   * - ``b0_late_either1``
     - NAND2x1
     - ``spare_024_00_nand2x1``
     - ``A=_12471_``, ``B=_01337_``
     - 25.2
   * - ``b0_late_carry2``
     - AOI22x1
     - ``spare_024_03_aoi22x1``
     - ``A1=_00180_``, ``A2=_13633_``, ``B1=b0_late_carry1``, ``B2=b0_late_either1``
     - 22.4
   * - ``b0_late_both2``
     - NOR2x1
     - ``spare_024_14_nor2x1``
     - ``A=net4``, ``B=_13634_``
     - 22.1
   * - ``b0_late_carry3``
     - OAI22x1
     - ``spare_024_05_oai22x1``
     - ``A1=net5``, ``A2=_01338_``, ``B1=b0_late_carry2``, ``B2=b0_late_both2``
     - 21.9
   * - ``b0_late_either3``
     - NAND2x1
     - ``spare_051_00_nand2x1``
     - ``A=_12480_``, ``B=_01339_``
     - 23.9
   * - ``b0_late_carry4``
     - AOI22x1
     - ``spare_051_03_aoi22x1``
     - ``A1=_00182_``, ``A2=_13635_``, ``B1=b0_late_carry3``, ``B2=b0_late_either3``
     - 22.1
   * - ``b0_late_both4``
     - NOR2x1
     - ``spare_051_01_nor2x1``
     - ``A=_00183_``, ``B=_13636_``
     - 24.7
   * - ``b0_late_carry5``
     - OAI22x1
     - ``spare_051_05_oai22x1``
     - ``A1=net8``, ``A2=_01340_``, ``B1=b0_late_carry4``, ``B2=b0_late_both4``
     - 26.3
   * - ``b0_late_carry6``
     - MAJx2
     - ``spare_064_06_majx2``
     - ``A=net10``, ``B=_13637_``, ``C=b0_late_carry5``
     - 28.7
   * - ``b0_late_carry7``
     - MAJx2
     - ``spare_015_06_majx2``
     - ``A=_00185_``, ``B=_13638_``, ``C=b0_late_carry6``
     - 28.8
   * - ``b0_late_carry8``
     - MAJx2
     - ``spare_014_06_majx2``
     - ``A=_00186_``, ``B=_13639_``, ``C=b0_late_carry7``
     - 20.8
   * - ``b0_late_carry9``
     - MAJx2
     - ``spare_051_06_majx2``
     - ``A=_00187_``, ``B=_13640_``, ``C=b0_late_carry8``
     - 25.4
   * - ``b0_late_carry10``
     - MAJx2
     - ``spare_024_06_majx2``
     - ``A=_00188_``, ``B=_13641_``, ``C=b0_late_carry9``
     - 26.2
   * - ``b0_late_carry11``
     - MAJx2
     - ``spare_025_06_majx2``
     - ``A=_00189_``, ``B=_13642_``, ``C=b0_late_carry10``
     - 25.9
   * - ``b0_late_pop``
     - XOR2x1
     - ``spare_024_07_xor2x1``
     - ``A=b0_late_sign``, ``B=b0_late_carry11``
     - 19.1

The chain runs through clusters 048, 024, 051, 064, 015, 014, 051, 024 and
025 and ends at 024, where ``b0_late_pop`` is formed next to the flag logic.
Every input of the compare, and every link between two of its gates, is
within 28.8 um.

Late-grant flag and STATUS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag is the spare flip-flop ``spare_032_11_sdfhx1`` on
``clknet_leaf_47_clk``, the leaf of the register file's ``phase`` registers.
It stays in scan chain 1 with its scan input and output as they are, so the
chains keep their length and order. Its QN, net ``scan_1_0503``, is
``~late_flag``, which is the polarity that both the read and the hold terms
need.

The next state is ``rst_n & (issue_valid & late | late_flag & ~clear)``, so
a late pop in the cycle of a clear sets the flag again. ``clear`` is a
register write to ``STATUS`` with ``strb[1]`` and ``wdata[8]`` high. The
read adds ``late_flag`` to bit 8 of the register read data for ``STATUS``,
which is 0 in A0, at pin B2 of the AO221 ``_25523_`` that loads
``ack_rdata[8]``.

.. list-table::
   :header-rows: 1

   * - Existing net
     - Meaning
   * - ``_11965_``, ``_11506_``
     - Register index in 2 and 10 to 15, and in 0 to 3. Their AND selects ``STATUS``.
   * - ``_11505_``
     - ``~reg_write``
   * - ``net292``, ``net276``
     - ``~strb[1]``, ``~wdata[8]``
   * - ``_11912_``
     - ``~reg_rdata[8]`` of A0, the input of inverter ``_25522_``
   * - ``_09250_``
     - ``issue_valid``
   * - ``net1256``
     - Core reset asserted (``~rst_n``)

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 34 10

   * - Output net
     - Cell
     - Spare cell
     - Inputs
     - Reach (um)
   * - ``b0_status_select_n``
     - NAND2x1
     - ``spare_032_00_nand2x1``
     - ``A=_11965_``, ``B=_11506_``
     - 16.9
   * - ``b0_status_read8``
     - OAI21x1
     - ``spare_032_04_oai21x1``
     - ``A1=b0_status_select_n``, ``A2=scan_1_0503``, ``B=_11912_``
     - 17.3
   * - ``b0_status_write``
     - NOR2x1
     - ``spare_032_01_nor2x1``
     - ``A=_11505_``, ``B=b0_status_select_n``
     - 18.3
   * - ``b0_write_one8``
     - NOR2x1
     - ``spare_032_14_nor2x1``
     - ``A=net292``, ``B=net276``
     - 15.7
   * - ``b0_late_hold``
     - AOI21x1
     - ``spare_032_02_aoi21x1``
     - ``A1=b0_write_one8``, ``A2=b0_status_write``, ``B=scan_1_0503``
     - 2.0
   * - ``b0_late_next_n``
     - AOI21x1
     - ``spare_024_02_aoi21x1``
     - ``A1=_09250_``, ``A2=b0_late_pop``, ``B=b0_late_hold``
     - 27.1
   * - ``b0_late_next``
     - NOR2x1
     - ``spare_024_01_nor2x1``
     - ``A=net1256``, ``B=b0_late_next_n``
     - 6.6
   * - ``scan_1_0503 (QN)``
     - SDFHx1
     - ``spare_032_11_sdfhx1``
     - ``D=b0_late_next``
     - 25.8

.. list-table::
   :header-rows: 1

   * - Pin
     - A0 net
     - B0 net
   * - ``_25523_/B2``
     - ``_11913_``
     - ``b0_status_read8``

After the move, ``_11913_`` has no load. Its inverter ``_25522_`` stays in
place with its output unused.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Cells used
     - Left free
   * - 014
     - 51.1, 53.3
     - MAJx2
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, 2 INVx2, 2 SDFHx1
   * - 015
     - 70.7, 53.3
     - NAND2x1, MAJx2, INVx1
     - NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, BUFx2, 2 INVx2, 2 SDFHx1
   * - 024
     - 70.7, 74.0
     - NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI22x1, MAJx2, XOR2x1
     - NAND2x1, OAI21x1, XNOR2x1, INVx1, BUFx2, 2 INVx2, 2 SDFHx1
   * - 025
     - 90.4, 73.8
     - MAJx2
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, 2 INVx2, 2 SDFHx1
   * - 032
     - 64.0, 94.4
     - NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, SDFHx1
     - NAND2x1, AOI22x1, OAI22x1, MAJx2, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, SDFHx1
   * - 048
     - 77.7, 81.1
     - MAJx2, XNOR2x1
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1
   * - 051
     - 60.9, 63.7
     - NAND2x1, NOR2x1, AOI22x1, OAI22x1, MAJx2
     - NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1
   * - 064
     - 49.5, 46.3
     - MAJx2
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, INVx1, BUFx2, INVx2, 2 SDFHx1

Reach is the Manhattan distance from the spare cell's centre to the nearest
cell on the existing net, or to the other new gate. The limit is 30 um, and
the largest reach of either change is 28.8 um.

The spare mix and positions are enough for both changes. Note that the
compare uses seven of the eight MAJx2 in reach. If a later change needs the
same path, two MAJx2 in each cluster would let the whole carry chain use
majority gates, and bring the compare from 17 to at most 14 gates. For that,
add MAJx2 to ``SPARE_MIX_EXTRA`` in ``flow/config.mk``, which
``flow/spares.tcl`` cycles through after ``SPARE_MIX``, and raise
``SPARE_CELL_COUNT`` from 1,100 to at least 1,139 (17 cells in each of 67
clusters), so that every cluster gets the extra cell and keeps the present
extras. ``flow/spares.tcl`` itself needs no change.

Checking the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/b0/spares.txt`` lists every gate of both changes with its cluster and
index, its cell and its inputs, and every pin that moves. The script
``eco/b0/check_spares.tcl`` reads the routed DEF and checks that each named
spare cell exists with that cell and is still free (its inputs on its
cluster's tie net), that it lies within reach of every input, that the
flip-flop sits on a ``clk`` leaf, that each moved pin is still on its A0
net, and that each change stays within 30 gates. Run it from the project's
root::

    openroad -exit -no_init eco/b0/check_spares.tcl

``B0_DEF``, ``B0_SPARES``, ``B0_REACH`` and ``B0_GATES_MAX`` override the
layout, the list, the reach and the gate limit. The libraries are those of
``flow/config.mk``. On the A0 routed DEF every line passes. With
``B0_SPARES=tests/cases/b0_spares_bad.txt``, which asks cluster 024 for two MAJx2,
it prints ``FAIL gate second_majority: cluster 024 holds no free MAJx2``
and exits with 1.

What was checked and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate lists were evaluated exhaustively on the A0 netlist with the
changes applied, against the equations of the changed RTL: the compare over
all 2\ :sup:`24` values of ``now`` and ``deadline``, the flag's next state
over its 25 inputs with the compare taken as an input, the read term, and
``take`` and ``stop`` over their 21 inputs with the borrow as an input. The
borrow ``_13142_`` was shown to be ``grant_avail[15:0] < grant_request`` over
its 28 inputs. All matched. The evaluator is not part of the repository.

Timing was estimated at the slow corner with placement parasitics for every
net, on the A0 layout with the changes applied. The worst ``take`` path goes
from 563.7 ps to 186.7 ps of slack, because ``fits`` now reaches ``take``,
and the worst ``stop`` path from 619.7 ps to 261.0 ps. The flag's input has
275.4 ps of setup slack and 126.7 ps of hold slack, and ``ack_rdata[8]``
448.7 ps of setup slack. The worst slack of the block does not change.

The change is applied and routed by ``make eco`` and judged by its own
sign-off and the checks named in the plan (section "Revision B0"). Run 007
records the routed, extracted and proved result.
