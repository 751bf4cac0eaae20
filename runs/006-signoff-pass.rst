006: Whole sign-off, SIGNOFF PASS
=================================

``signoff run signoff/dba_sched.toml`` on the build of run 005 (flow of
commit 3bf82ae, RTL of commit a031b57), after run 005's ``--record`` had
written ``runs/signoff.csv`` and the ``dba_sched:record`` row had left
``signoff/pending``. Nothing was rebuilt between the two runs, and every
figure equals run 005's.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  power        4 of 4 items passed, 361 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dba_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst items, from ``report.json``:

.. code-block:: text

   setup/func/SS  0.11192 ns, map_ready to u_map.read_index[7]$_SDFFE_PP0P_/D
   hold/func/FF   0.005616 ns, apb_pwdata[14] to u_regs.req_wdata[14]$_DFF_P_/D
   hold/func/SS   0.022677 ns, u_heap.g_level[6]...g_node[23].record[11] to ...g_node[9].record[11]
   port_skew/func/SS/clk  0.0086178 ns (at most 0.0588), 0 of 180 port registers over
   slew/func/TT   25.586 ps (at most 60)
   drop/VDD       2.2781 % (at most 3), 15.9 mV at heap level 7, side 0 macro
   drop/VSS       1.5067 % (at most 3), 10.5 mV at u_mem.u_cfg3.u_macro

What sign-off noted and did not judge: the drc deck ran on 55 of the die's
273 windows, drawn by its seed; 60,090 markers lie in 16 rules that stock
blocks break too; ASAP7 has no LVS deck, so lvs traced metal and vias to
the cells' pins and extracted no device; the macros are black boxes taken
as their LEF pins; paths through the macros and the macros' power are
estimates, since their views are typical only.

The setup path that binds at SS starts at the ``map_ready`` port, under its
530 ps input budget. The hold path that binds at FF starts at an APB input,
whose minimum input delay is 0 ps, so the chip's APB timing sets the real
margin there; the one at SS is a scan path inside heap level 6. The same
items bind in both modes.

The same run was repeated on commit 4a9cb33, after the settings that A0
and B0 share had moved to ``signoff/dba_sched.common.toml``, on the same
build: SIGNOFF PASS, 29 checks passed, record within its bounds.
