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

Figures come from the runs named in the last column. Runs are recorded in
[runs/](runs/README.rst). Run 005 is the whole sign-off from an empty build
on the flow of commit 3bf82ae and the RTL of commit a031b57; run 006 is the
sign-off run on the same build once run 005's figures were recorded. Runs
007 and 008 are revision B0's sign-off on that A0 layout, on commit 247def3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | 006 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 850 MHz, setup slack >= 0 | +111.9 ps setup, +22.7 ps hold | 006 |
| Hold at FF | >= 0 | +5.6 ps | 006 |
| Map of 256 allocations after the cutoff | <= 600 cycles | 533 cycles | 006 |
| Static IR drop | <= 3% per rail | VDD 2.28%, VSS 1.51% | 006 |
| SLVT share | <= 32% of cells | 0.8% | 005 |
| Outline | 1.6:1 at 54% starting utilization | die 200.502 x 127.44 um (25,552 um2), core 196.182 x 123.12 um at 54.0%; 57.2% routed | 006 |
| Keep-out, north-east | 20 x 20 um, no cells, no M1-M5 signals | clean | 005 |
| Routing layers | signals M1-M7, power M8-M9 | met (sign-off routing check) | 006 |
| Spare cells | >= 2% of instances, every cell within 15 um | 3.78% (1,100 of 29,070), 13.24 um | 005 |
| Clock skew, register leaves | <= 30 ps (plan) | 23.5 ps at SS | 005 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.8% and 99.3%; 30 of 30 and 20 of 20 | 006 |
| B0 sign-off (`signoff run`, `dba_sched-b0`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | 008 |
| B0 changes | <= 30 gates each, metal only | 2 and 25 gates on spare cells; 0 cells added, removed, resized or moved | 007 |
| B0 equivalence | B0 layout = B0 RTL | proved: B0 synthesis = B0 RTL, B0 layout = B0 synthesis | 007 |
| B0 layer XOR below M1 | no difference | none (M2 to M7 and V1 to V6 differ) | 008 |

Power and IR drop rest on the fakeram views, which have typical timing
only, so those figures and every path through a macro are estimates. The
drc check ran the kit's deck on 55 of the die's 273 windows, as drawn by
its seed, and five more draws on A0 found no judged marker either (run
009). ASAP7 has no LVS deck, so lvs traced metal and vias to the cells'
pins only. Integration figures (views, clocks, power feed points,
scan chains) are in [doc/integration.rst](doc/integration.rst).

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the whole RTL, the testbench and its
reference model, constraints for both modes, synthesis, the layout flow to
GDS, hand-off views (`make views`), the project's own checks, and both
revisions. Revision A0 passes sign-off (run 006). Revision B0, made by a
script on A0's routed database (`make eco`), passes its own sign-off
(runs 007 and 008) with the frozen table on A0, and its own checks: the
proofs, the spare list and the layer XOR. `signoff/pending` is empty.

RTL freeze: the RTL of commit a031b57 is frozen. Later RTL changes need a
reason from a report, a review or a failing test. Revision B0's RTL and
bench changes are patches in `eco/b0/`, applied to a copy.

Open: the chip's confirmation of the bump pattern that IR drop was judged
on (see the integration notes). Known weaknesses of the B0 bench: a clear
and a late pop in the same cycle are not checked to the cycle, and entries
popped after a map has closed are covered by an argument in the model, not
by a check of their own.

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
| `make signoff` | The whole sign-off run of revision A0 |
| `make eco`, `make b0-signoff` | Revision B0 on A0's routed database, and its whole sign-off run with its own checks |
| `make handover` | Both revisions' databases, GDS and views, the spare map, the proofs and the XOR report, in `build/handover/` |
| `make views` | Hand-off views of the routed block: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

Test command: `make ci`. It runs the bench, design and lock checks of
sign-off with coverage and mutants, synthesis, the layout flow through
placement, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, the floorplan, scan, reset and spare checks,
and for revision B0 the bench, the metal change on the routed A0, both
proofs, the spare list and the layer XOR, each own check also on its bad
input. It ends with a line `N passed, N failed`. The whole sign-off runs
are not part of it (`make signoff`, `make b0-signoff`).

`build/` holds every result and is never committed.
