013: The 1.0 GHz grade, first layout and sign-off
=================================================

The grade's first layout, on the flow of commit 8bd1a79: B0's RTL
synthesized against ``constraints/dba_sched_g1000.sdc`` (1,000 ps core
clock), laid out with A0's settings, macro placement, grid and clock tree,
in A0's outline and with A0's pins. It checks the two projections of the
plan's section "The 1.0 GHz grade": about 64 ps of setup to be won, and a
VSS drop of about 3.1% at about 49 mW.

Synthesis reported the 1,000 ps clock met by its estimate, with 885 SLVT
cells (4.0%) among 22,092. The flow's own timing after routing (placement
parasitics replaced by extracted ones):

.. code-block:: text

   corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)
   slow         42.5        0.0      23.4       0.0
   fast        191.6        0.0       5.9       0.0

The whole sign-off command (``signoff run signoff/dba_sched_g1000.toml``)
gave ``SIGNOFF FAIL dba_sched-g1000: 27 passed; failed: ir, sdc, record``:

.. code-block:: text

   setup/func/SS 0.045585 ns, map_ready to u_map.read_index[7]$_SDFFE_PP0P_/D
   hold/func/FF  0.003196 ns, apb_pwdata[2] to u_regs.req_wdata[2]$_DFF_P_/D
   fail drop/VSS: 3.1 % (at most 3), 21.7 mV at u_heap.g_level[7]...g_side[0]...u_macro (138.469, 4.896)
   fail input_delay/func: scan_in[0] ... [0, 0.4] ns (max at least 0.47)
   fail output_delay/func: scan_out[0] ... [0, 0.4] ns (max at least 0.47)
   error run: runs/signoff.csv has no row for dba_sched-g1000
   figures: power_mw=48.663 setup_slack_ns=0.045585 hold_slack_ns=0.003196 bench_map_cycles=531

- Timing: the projected miss did not appear. The 850 MHz layout's worst
  path, ``map_ready`` into the map's read index, left +45.6 ps at SS; heap
  level 8's read paths (level 9's macro into level 8's held words) left
  +77 ps by the flow's timing. Synthesis against the 1,000 ps clock built
  faster logic for both, so no RTL change is needed.
- Power and IR: 48.7 mW and 3.10% on VSS, as projected, at the level-7 heap
  macros on the south edge. Worked in run 014.
- Constraints: 40% of the 1,000 ps period gives the scan ports 400 ps in
  function, below the 470 ps that sign-off asks of every port without a
  budget of its own. The grade's constraints now keep 470 ps on them in
  function.
- Hold at FF: +3.2 ps on an APB input, against +5.6 ps on A0's like path.
  Above zero; the repair's 6 ps margin is a flow target, and the final
  layout is judged in run 015.
- Record: the grade had no row yet; it is recorded once signed off.

The proofs of the grade's synthesized netlist against B0's RTL and of its
placed and routed netlists against the synthesized one were all EQUIVALENT.
The early check failed on the same scan port delays.
