# dba_sched: DBA grant scheduler for one 50G-PON OLT port

`dba_sched` is the upstream bandwidth scheduler of one 50G-PON OLT port. It
takes decoded DBRu reports from the MAC, keeps a backlog, a credit and grants
in flight for each of 1,024 T-CONTs, orders the waiting requests by deadline
in a pipelined 1,023-entry heap, and once a frame streams a map of up to 256
allocation structures to the framer. It is one flat block in ASAP7 at
850 MHz with 15 SRAM macros, and the chip carries eight copies.

![Routed layout](doc/layout.png)

The picture is the routed layout (`make doc-image`): the configuration banks
and the burst table along the north edge, the state banks, heap levels 7 to 9
and the map buffers along the south edge, and the process-monitor keep-out in
the north-east corner.

## Targets and results

Release 1.0 is built from commit f9885ce: every source, script and
configuration of the release is as there, and the commits after it add only
records and documents. Its figures come from run 012, which took a clean
checkout of commit f9885ce through `make signoff` from an empty build (both
revisions, the sign-off command and the project's own checks) and then
`make release` (the sign-off command with `--release` on both
configurations) on that build. Runs are recorded in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, A0 (`dba_sched`) | SIGNOFF PASS | `SIGNOFF PASS dba_sched: 29 passed`, with `--release` too; lock not applicable in a clean checkout (passed in the working checkout) | 012 |
| Sign-off, B0 (`dba_sched-b0`) | SIGNOFF PASS | `SIGNOFF PASS dba_sched-b0: 30 passed`, with `--release` too; lock not applicable in a clean checkout | 012 |
| Size | about 47,000 instances; the plan's "Size" section projects about 31,000 at `FLOP_LEVELS` 7 | 29,070 instances besides fill, decap and taps (29,055 cells and 15 macros) at `FLOP_LEVELS` 7; 21,704 cells from synthesis | 012 |
| Outline | 1.6:1 at 54% starting utilization; die area at most 25,552 um2 (fixed at RTL freeze) | die 200.502 x 127.44 um (25,552 um2), core 196.182 x 123.12 um at 54.0%; 57.2% routed | 012 |
| Core clock at SS, 0.63 V, 100 C | 850 MHz, setup slack >= 0 | +111.9 ps setup (A0), +112.4 ps (B0) | 012 |
| Hold at SS and FF | >= 0 | +22.7 ps at SS, +5.6 ps at FF, both levels; repair keeps a 6 ps margin chosen for integration | 012 |
| Uncertainty and OCV | 35 ps setup, 8 ps hold, 5% | in the constraints of both modes; sign-off times every corner with 5% OCV | 012 |
| Port budgets | reports 470 ps and frame sync 590 ps in; allocation stream 530 ps out; APB 4.0 ns in and 4.5 ns out | met at SS and FF in the functional mode (sign-off's port budgets) | 012 |
| Modes | functional and scan shift | both signed off at both corners | 012 |
| Full scan | every flip-flop on a chain, shift at 100 MHz | 8 chains, 8,343 scan flip-flops, longest 1,179; shift at 10 ns on `clk` and `pclk` signed off and simulated on both netlists. The 6 synchronizer flip-flops stay out of scan. | 012 |
| Clock gating | clock gates | 143 clock gates with a test enable (`scan_en`) | 012 |
| Map of 256 allocations after the cutoff | <= 600 cycles | 533 cycles | 012 |
| Static IR drop | <= 3% per rail | VDD 1.55%, VSS 2.66% on a 50 um checkerboard of both nets' bumps (both levels) | 012 |
| Power | workload at the typical corner (estimate) | 41.9 mW, 36.3 mW of it in the macros | 012 |
| SLVT share | <= 32% of cells | 0.8% | 012 |
| Keep-out, north-east | 20 x 20 um, no cells, no M1-M5 signals | clean | 012 |
| Routing layers | signals M1-M7, power M8-M9 | met (sign-off routing check) | 012 |
| Spare cells | >= 2% of instances, every cell within 15 um | 3.78% (1,100 of 29,070), 13.24 um | 012 |
| Clock skew, register leaves | <= 30 ps (plan) | 23.5 ps at SS | 012 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.8% and 99.3%; 30 of 30 and 20 of 20 | 012 |
| B0 changes | <= 30 gates each, metal only | 2 and 25 gates on spare cells; 0 cells added, removed, resized or moved | 012 |
| B0 late flag, directed checks | a clear and a late pop in one cycle leave the flag set; entries popped after the close count | both checks pass on the B0 RTL in both simulators and, in sign-off's bench, on the B0 netlists; both fail on faulty copies of the RTL (`make b0-late-bad`) | 011, 012 |
| B0 equivalence | B0 layout = B0 RTL | proved: B0 synthesis = B0 RTL, B0 layout = B0 synthesis | 012 |
| B0 layer XOR below M1 | no difference | none (M2 to M7 and V1 to V6 differ) | 012 |

Power is the sign-off command's figure for the final netlist on the bench's
workload run at the typical corner, with activity from a run without cell
delays, so glitch power is left out. The macros' part is what the fakeram
Liberty charges (about 2.3 mW for each macro at 850 MHz, on its clock pin),
which is at least the specification's 2.0 mW for a 256x64 macro and 1.0 mW
for a smaller one. The fakeram views have typical timing only, so power, IR
drop and every path through a macro are estimates. IR drop was judged on
a 50 um checkerboard of both nets' bumps, VSS at the die's origin, the
least favourable of the three patterns of run 010. The
drc check ran the kit's deck on 55 of the die's 273 windows, as drawn by
its seed, and five more draws on A0 found no judged marker either (run
009). ASAP7 has no LVS deck, so lvs traced metal and vias to the cells'
pins only. Integration figures (views, clocks, power feed points, scan
chains) are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 (built from commit f9885ce) closes both revisions. Revision A0
passes sign-off and the release bars, and so does revision B0, made by a
script on A0's routed database (`make eco`) and judged with the frozen
table on A0 (run 012). The project's own checks pass on both: scan shift
and the four-state reset check on each routed netlist, the spare map, the
SLVT share, the keep-out and the clock report on A0, and on B0 the bench,
both proofs, the spare list and the layer XOR. `signoff/pending` is empty.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the whole RTL, the testbench and its
reference model, constraints for both modes, synthesis, the layout flow to
GDS, hand-off views (`make views`, `make handover`), the project's own
checks, and both revisions.

RTL freeze: the RTL of commit a031b57 is frozen. Later RTL changes need a
reason from a report, a review or a failing test. Revision B0's RTL and
bench changes are patches in `eco/b0/`, applied to a copy.

Open: the chip's bump plan. IR drop was signed off on a 50 um checkerboard
of both nets, the least favourable of the patterns studied (run 010); the
chip must confirm it or give its own pattern.

The B0 bench's late run ends with two directed checks (run 011): a clear of
the late-grant flag that meets a late pop, judged to the cycle on three
series of accesses, and late entries popped after a map has closed, with
`now` moved so that heap order and lateness disagree. Neither remains a
listed weakness of the bench.

## Use

The tools that the flow needs are the machine's `signoff` command, synthesis,
place and route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7 kit.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, and the project's test command (see below) |
| `make sim` | Every bench run in both simulators |
| `make synth` | Synthesis to `build/dba_sched/synth/` |
| `make floorplan place cts route gds` | Layout stages, each saving its database |
| `make checks` | Scan shift, four-state reset and spare-map checks |
| `make signoff` | Both revisions from an empty build: A0's stages to GDS, its sign-off and own checks, then B0's metal change, sign-off and own checks; one verdict line for each level and the own checks' count, in `build/signoff/levels.txt` |
| `make release` | The sign-off command with `--release` on both levels, on the build of `make signoff` |
| `make a0-signoff`, `make b0-signoff` | One level alone (`make eco` makes B0 on A0's routed database) |
| `make feed-points` | Writes the IR feed points (`signoff/dba_sched.feed.toml`) from the floorplan's M9 straps and the bump pattern |
| `make handover` | Both revisions' databases, GDS and views, the spare map, the proofs and the XOR report, in `build/handover/` |
| `make views` | Hand-off views of the routed block: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

Test command: `make ci`. It runs the bench, design and lock checks of
sign-off with coverage and mutants, synthesis, the layout flow through
placement, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, and the floorplan, scan, reset and spare
checks. For revision B0 it runs the bench and its late-flag checks on
faulty RTL, the metal change on the routed A0, both proofs, the spare
list, the layer XOR, and scan shift and the reset check on the B0 netlist.
It makes the IR feed points again from the floorplan, and runs each own
check also on its bad input. It ends with a line `N passed, N failed`.
The whole sign-off runs are not part of it (`make signoff`).

`build/` holds every result and is never committed.
