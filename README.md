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

Figures come from the runs named in the last column. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 850 MHz, setup slack >= 0 | +126 ps setup, +14.5 ps hold | 004 |
| Hold at FF | >= 0 | +0.96 ps | 004 |
| Map of 256 allocations after the cutoff | <= 600 cycles | 533 cycles | 003 |
| Static IR drop | <= 3% per rail | VDD 2.28%, VSS 1.51% | 004 |
| SLVT share | <= 32% of cells | 0.9% | 003, 004 |
| Outline | 1.6:1 at 54% starting utilization | die 200.502 x 127.44 um (25,552 um2), core 196.182 x 123.12 um at 54.0% | 003 |
| Keep-out, north-east | 20 x 20 um, no cells, no M1-M5 signals | clean | 003, 004 |
| Routing layers | signals M1-M7, power M8-M9 | met (sign-off routing check) | 003 |
| Spare cells | >= 2% of instances, every cell within 15 um | 3.58%, 13.22 um | 003 |
| Clock skew, register leaves | <= 30 ps (plan) | 23.5 ps SS | 003 |
| B0 changes | <= 30 gates each | 2 and 25 gates (drafted, not made) | eco/b0 |
| Sign-off (`signoff run`) | SIGNOFF PASS | FAIL in run 003 (ir, structure, record); ir and structure since fixed, no whole run since | 003, 004 |

Run 003 is the whole sign-off on commit 3b33b68. Run 004 is the reworked
grid, judged by sign-off's power, ir, slack, grid, routing, drc, lvs, clocks
and electrical checks alone. Power and IR drop rest on the fakeram views,
which have typical timing only, so those figures are estimates.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the whole RTL, the testbench and its
reference model, constraints for both modes, synthesis, the layout flow to
GDS, the project's own checks, and the B0 gate lists.

RTL freeze: the RTL of commit a031b57 is frozen. Later RTL changes need a
reason from a report, a review or a failing test.

Open: a whole sign-off run on the reworked grid and its record
(`signoff/pending`), the chip's confirmation of the bump pattern, the thin
hold slack at FF, and revision B0 as an ECO. The block is not signed off.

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
