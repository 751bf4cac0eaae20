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

Figures come from the runs named in the last column, at the commit given
there. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 850 MHz, setup slack >= 0 | +181 ps setup, +27 ps hold (func) | 002, 72efdb8 |
| Hold at FF | >= 0 | +7.9 ps (func) | 002, 72efdb8 |
| Map of 256 allocations after the cutoff | <= 600 cycles | 531 cycles | bench, 9bdac38 |
| SLVT share | <= 32% of cells | 0.9% | 002, 72efdb8 |
| Outline | 1.6:1 at 54% starting utilization | 196.0 x 123.1 um at 54.0% | 002, 72efdb8 |
| Keep-out, north-east | 20 x 20 um, no cells, no M1-M5 signals | clean | 002, 72efdb8 |
| Routing layers | signals M1-M7, power M8-M9 | met | 002, 72efdb8 |
| Spare cells | >= 2% of instances, every cell within 15 um | 3.69%, 13.96 um | 002, 72efdb8 |
| Clock skew, register leaves | <= 30 ps (plan) | 23.5 ps SS | 002, 72efdb8 |
| Static IR drop | <= 3% per rail | not run | |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run in whole | |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the whole RTL, the testbench and its
reference model, constraints for both modes, synthesis, and the layout flow
through routing and GDS.

Open: a whole sign-off run with the power and IR-drop checks, RTL freeze with
the outline as a goal, and revision B0. The block is not signed off.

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
| `make signoff` | The whole sign-off run |

Test command: `make ci`. It runs the bench, design and lock checks of
sign-off with coverage and mutants, synthesis, the layout flow through
placement, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, and the floorplan checks, and ends with a line
`N passed, N failed`.

`build/` holds every result and is never committed.
