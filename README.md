# dba_sched: DBA grant scheduler for one 50G-PON OLT port

`dba_sched` is the upstream bandwidth scheduler of one 50G-PON OLT port. It takes DBRu reports for 1,024 T-CONTs, orders them by deadline in a pipelined 1,023-entry heap, and streams a map of up to 256 allocations to the framer each frame. It is one flat ASAP7 block with 15 SRAM macros, used eight times on the chip. Revision A0 runs at 850 MHz. Its frozen RTL builds the routed A0 database, and A0's mend corrects two RTL faults there in metal, on 13 spare cells (no insert while `CTRL.ENABLE` is clear, and a status allocation at zero credit). Revision B0 changes the mended A0 in metal only on A0's spare cells, and revision C0 changes B0 the same way: `CTRL` bit 2 (`MIN_GRANT_OFF`) switches B0's minimum grant off. The 1.0 GHz grade `dba_sched-g1000` is B0's function laid out afresh in A0's outline and pins. The compact derivative `dba_sched-compact` is B0's function at 850 MHz in a die 22% smaller. The six-level derivative `dba_sched-f6` is B0's function with `FLOP_LEVELS` 6, which puts heap level 6 in two `fakeram_32x46` macros (17 macros), in a die of 18,622 um2 (limit 19,000). The grade and both derivatives are laid out from the mended RTL; the grade and the compact derivative repair hold once more by ECO on their routed databases.

![Routed layout of A0](doc/layout.png)

*A0 routed (`make doc-image`), with the keep-out in the north-east corner.*

## Targets and results

A figure comes from its column's run unless its cell names another. Run 030 laid out the grade and both derivatives again and made A0's mend, and run 031 signed them off on the sources of commit 1684059. Release 1.5 (run 033) rebuilt all six levels from an empty build on commit `0202eba`, byte-identical to runs 030 and 031, and passed each with `--release`. Run 034 (commit `aed596a`) repaired the grade's and the compact derivative's hold by ECO on their routed databases and signed both off again; their figures come from it. Release 1.6 (run 035) rebuilt those two levels from an empty build on commit `669fc7a`, byte-identical to run 034, and passed both with `--release`. Run 037 (commit `92553c4`) drew the grade's M8 strap ends over the via pads and signed the grade off again; the grade's figures come from it. Release 1.7 (run 038) rebuilt the grade from an empty build on commit `293fa49`, byte-identical to run 037, and passed it with `--release`. "A0's" marks a figure that a metal-only level shares with A0. A dash marks a figure not given for that level.

| Target | A0 | B0 | C0 | Grade | Compact | Six-level |
|---|---|---|---|---|---|---|
| Layout, commit, run | frozen RTL, mend `1684059`, 030 | on A0's, `1684059`, 030 | on B0's, `1684059`, 030 | `1684059`, 030; hold ECO `aed596a`, 034; M8 strap ends `c8a26f8`, 037 | `1684059`, 030; hold ECO `aed596a`, 034 | `1684059`, 030 |
| Sign-off, run | `SIGNOFF PASS`, 31 passed with `--release` (033) | `SIGNOFF PASS`, 31 with `--release` (033) | `SIGNOFF PASS`, 31 with `--release` (033) | `SIGNOFF PASS`, 30 with `--release` (038) | `SIGNOFF PASS`, 30 with `--release` (035) | `SIGNOFF PASS`, 30 with `--release` (033); not signed off, hold-cell aim missed |
| Releases | 1.5 (`0202eba`, 033); before the mend 1.0 to 1.4 (`7a1325d`, 028) | 1.5; 1.0 to 1.4 | 1.5; 1.4 | 1.7 (`293fa49`, 038); 1.6 (`669fc7a`, 035) with the M8 faults; before the hold ECO 1.1 to 1.5 | 1.6; before the hold ECO 1.2 to 1.5 | 1.5; 1.3, 1.4 |
| Core clock at SS, 0.63 V, 100 C | 1,176 ps | 1,176 ps | 1,176 ps | 1,000 ps | 1,176 ps | 1,176 ps |
| Setup slack SS / FF, >= 0 (35 ps, 5% OCV) | +112.3 / +334.2 ps | +111.8 / +335.0 ps | +111.9 / +334.4 ps | +84.1 / +212.9 ps | +116.7 / +325.0 ps | +182.4 / +358.9 ps |
| Hold slack SS / FF, >= 0 (8 ps); aims 6 ps at both, derivatives A0's too | +22.7 / +5.6 ps, FF aim missed | +22.7 / +5.4 ps, FF aim missed | +22.7 / +5.4 ps, FF aim missed | +22.9 / +7.8 ps | +27.2 / +7.4 ps | +23.7 / +8.0 ps |
| Die, <= 25,552 um2 (compact 20,000) | 200.502 x 127.44 um, 25,552 um2 | A0's | A0's | A0's | 176.904 x 112.32 um, 19,870 um2 | 172.422 x 108.0 um, 18,622 um2 (limit 19,000) |
| Core, utilization (54%, compact 70%) | 196.182 x 123.12 um, 54.0%, routed 57.2% | A0's | A0's | A0's core, routed 57.1% | 172.584 x 108.0 um, 70.0%, routed 73.1% | 168.102 x 103.68 um, 70.0%, routed 73.1% |
| Instances, about 47,000 | 29,070, 21,745 from synthesis | A0's, 21,778 from synthesis | A0's, 21,767 from synthesis | 28,791 | 26,224 | 22,258 |
| Hold cells (compact <= 2,152) | 4,305, 3,410 on shift (017) | A0's | A0's | 3,478 | 1,090 | 1,104, 206 on shift (aim 891, missed) |
| Pins | 232 | A0's | A0's | A0's | A0's edges and order | A0's edges and order |
| Scan, shift 100 MHz | 8 chains, 8,343 flops, longest 1,179 (012) | shifted | shifted | shifted | shifted | shifted |
| Map cycles, <= 600 | 533 | 533 | 533 | 531 | 533 | 533 |
| Power at TT, estimate | 41.9 mW | 41.9 mW | 41.9 mW | 48.8 mW | 41.9 mW | 46.4 mW |
| IR VDD / VSS, signed-off phase, <= 3% | 1.55 / 2.66% | 1.55 / 2.66% | 1.55 / 2.66% | 1.78 / 1.87% | 1.49 / 1.79% | 1.70 / 2.38% |
| IR at other phases | <= 3.17 / 3.35% (018) | A0's | A0's | <= 3.20 / 3.25% (037) | <= 3.11 / 3.13% (036) | <= 3.34 / 3.66% (032) |
| SLVT, <= 32% | 0.8% | 0.8% | 0.8% | 0.8% | 0.8% | 1.1% |
| Spares, >= 2%, reach <= 15 um | 1,087 left (13 used by the mend), 3.74%, 13.24 um | — | 1,051 left, 3.62%, 13.24 um | 3.82%, 13.15 um | 4.19%, 13.26 um | 4.94%, 12.59 um |
| Spare flip-flops clk / pclk, >= 8 each | 132 / 2, missed | A0's, missed | 129 / 2 unused, missed | 111 / 9 | 144 / 9 | 169 / 11 |
| Skew, <= 30 ps | 23.4 ps | A0's | A0's | 15.4 ps | 15.3 ps | 29.5 ps |
| Macro advance, 60 +/- 20 ps | 53.3 to 57.0 ps | A0's | A0's | 57.2 to 64.7 ps | 57.2 to 64.9 ps | 45.2 to 51.3 ps |
| Keep-out, layers, abstract open to M5 | clean | clean | clean | clean | clean | clean |
| Proofs | synthesis = its RTL, layout = synthesis | as A0 | as A0 | as A0 | as A0 | as A0 |
| Coverage 90%, mutants 85%, 70% | 99.8%, 99.3%, 30/30, 20/20 (030) | 99.8%, 99.3%, 30/30, 20/20 (030) | 99.8%, 99.3%, 30/30, 20/20 (030) | — | — | 99.8%, 99.3%, 29 of 30 (one survivor, as in run 021), 20/20 (031) |
| Metal change, <= 30 gates, metal only | mend: 13 spare gates, 3 pins moved | 2 and 25 spare gates on the mended A0 | 10 spare cells (2 flip-flops) on B0's; below M1 as A0 (XOR) | — | — | — |

Each level has 1,100 spare cells. The integration notes give each level's views, clocks, scan chains and power, and the plan its derivations.

## Status

Closed:

- A0's mend (runs 030, 031). Two faults of the frozen RTL, a report's insert while `CTRL.ENABLE` is clear and an allocation of GrantSize 0 at zero credit, are mended by `eco/a0/rtl.patch` with `eco/a0/tb.patch` (the runs `enable_clear` and `zero_credit` fail without it) and in metal on 13 of A0's spare cells (`eco/a0/`). B0's and C0's metal changes are made on top, with their gate lists unchanged. All six levels pass the sign-off command with `--release` in release 1.5 (run 033), A0 with a `[frozen]` table on the routed A0. No ECO script or patch has become unneeded.
- The abstract of every level leaves the keep-out open on every layer up to M5 (`make check-lef`), and every level has shift-mode SDC and timing models at SS and FF beside the functional ones.
- The grade and both derivatives place at least 8 spare flip-flops on each of `clk` and `pclk` (run 030), and the spare map fails a level with fewer.
- Release 1.5 (commit `0202eba`, run 033) holds the mended levels: `make signoff SIGNOFF_FLAGS=--release` from an empty build gave `SIGNOFF PASS` on all six and own checks 64 passed, 0 failed, 3 pending (listed below), and `make handover` wrote every level's views and proofs (all 12 EQUIVALENT). Releases 1.0 to 1.4, listed in the runs record (section "Releases"), hold the databases from before the mend.
- Release 1.6 (commit `669fc7a`, run 035) holds the grade and the compact derivative with hold repaired by ECO: `SIGNOFF PASS` with `--release` on both from an empty build, own checks 25 passed, 0 failed. Its grade has the M8 faults that release 1.7 mends; the compact derivative stays in release 1.6, and A0, B0, C0 and the six-level derivative in release 1.5.
- Hold aims (run 034): every level's sign-off report is held to the plan's 6 ps of hold slack at SS and FF, and the derivatives' to A0's hold slack too (`make hold-aims`). The grade (+4.1 ps at FF before) and the compact derivative (+18.2 ps at SS against A0's +22.7 ps before) repair hold by ECO on their routed databases (stage `eco_hold`) and meet both aims, with 197 and 1 delay cells added.
- The grade's M8 grid (run 037): release 1.6's grade left via pads 32 and 7 nm past M8 strap ends at x = 71.936 and 159.702 um (380 minimum-step markers of the router; the kit's feature length is 40 nm) and 8 nm from level 8's macro straps at 28 places (the kit asks 43 nm), 408 router violations in all, which sign-off's seeded deck passed. The grade now draws the strap ends over the pads as both derivatives do, the router leaves 0 violations, and it passes sign-off (`SIGNOFF PASS`, 29 passed, commit `92553c4`), and with `--release` in release 1.7 (commit `293fa49`, run 038: 30 passed, own checks 14 of 14, byte-identical DEFs; `make handover` wrote every level again, 12 proofs EQUIVALENT). Route and ECO stages now stop on any violation the router leaves, and `make metal-gaps` measures every M8 and M9 gap of a level's GDS against the kit's bars by edge length; it passes on all six levels and fails on release 1.6's grade.
- The specification, design review table, RTL, bench, constraints, layout flow to GDS, hand-off views and own checks.
- The RTL of commit a031b57 is frozen. A change needs a reason from a report, a review or a failing test, and is a patch: A0's mend in `eco/a0/`, B0's changes in `eco/b0/`, C0's in `eco/c0/`.

Open:

- A0, B0 and C0 keep A0's placement, with 2 spare flip-flops on `pclk` against the aim of 8 (132 on `clk`), because A0's mend and B0's and C0's metal changes are drawn on it. Their spare maps fail on that rule alone, listed in `signoff/pending`.
- A0, B0 and C0 miss the aim of 6 ps of hold slack at FF, with +5.6, +5.4 and +5.4 ps, on the APB write data inputs `apb_pwdata[14]` and `[15]`; they keep A0's placement, on which the mend and the metal changes are drawn, and a repair in metal on spare cells was not tried. The rows stand in `signoff/pending`.
- The six-level derivative misses its own aim of 891 hold cells with 1,104 (run 030), so it is not signed off. The row stands in `signoff/pending`. Its hold slack at SS, +23.7 ps (run 031), now meets A0's +22.7 ps. Its `clk` skew is 29.5 ps against the 30 ps limit.
- IR drop at other bump phases: every level holds 3% when the bump rows lie on the die's south edge (dy = 0 or 50 um), and exceeds it on one rail or both at every phase with dy = 25 or 75 um, except at (50, 25) and (0, 75) um on A0, B0 and C0. The row "IR at other phases" above gives each level's worst figure and its run, each on the level's layout as handed over (A0's from run 018, whose placement and grid the mend keeps), and the integration notes give the phases. The compact derivative therefore misses its aim of 3% at every phase. The chip's bump plan must confirm the signed-off 50 um checkerboard, VSS at the origin, or give its own.
- The kit's technology LEF has no OVERLAP layer, so the abstract's outline stays a rectangle. The chip places the process monitor in the corner as fixed cells, where the block obstructs M6 and above only.
- The written SDC gives each `clk` budget a spare flip-flop's clock pin as reference pin on A0, B0, C0 and both derivatives (integration notes, section "Clocks"), so the chip must keep the spare cells in the netlist it times.
- Sign-off's drc deck holds M8 and M9 spacing only along runs of 80 nm or longer (its S.2 rule selects no shape and its S.3 markers are not judged), so gaps at short edges pass it. This stays open as a 'tool:' row in `signoff/pending` (`signoff-deck:m8-m9-short-gaps`), and the own check `make metal-gaps` stands in on the whole die of every level (run 037).
- On every level, drc ran on seeded windows only (55 of 273 on the grade; seeds 53 and 1 to 6 also passed on it, run 037), lvs traced metal only (ASAP7 has no LVS deck), and no flat chip timing was run. The router's own rules, on which the route and ECO stages now stop, and `make metal-gaps` read the whole die.
- One mutant of sign-off's draw survives on the six-level derivative (level 4 node 4's record without its reset, runs 021 and 031). By reasoning it cannot be seen at the ports, since the core reset spans at least two clock edges.

## Use

The machine's `signoff` command is the project's sign-off and a tool the project needs, as are the tools in [tools/README.rst](tools/README.rst), OpenROAD, KLayout and the ASAP7 kit.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (test command) |
| `make sim` | Every bench run in both simulators |
| `make synth` | Synthesis to `build/dba_sched/synth/` |
| `make floorplan place cts route gds` | Layout stages |
| `make checks` | Scan, reset and spare checks |
| `make signoff` | Six levels from an empty build, verdicts in `build/signoff/levels.txt` (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make release` | `--release` on the six levels of that build |
| `make a0-sim`, `a0-eco` | A0's 13 bench tests with the mend in both simulators; A0's mend on its routed database |
| `make a0-signoff`, `b0-signoff`, `g1000-signoff`, `compact-signoff` | One level alone (`make eco` makes B0 on the mended A0) |
| `make c0-signoff` | Whole sign-off of revision C0 alone (`make c0-eco` makes its metal change on B0's) |
| `make c0-sim`, `c0-bench` | C0's 17 bench tests in both simulators; sign-off's lock, design and bench checks on C0 |
| `make f6-signoff` | Whole sign-off of the six-level derivative alone |
| `make f6-sim` | Every bench run on its sources in both simulators |
| `make f6-bench` | Sign-off's lock, design and bench checks on it |
| `make g1000-TARGET`, `compact-TARGET`, `f6-TARGET` | A stage or check in `build/g1000/`, `build/compact/` or `build/f6/` |
| `make hold-cells`, `scan-links` | Hold cells by path, scan links by clock leaf |
| `make hold-aims HOLD_AIMS_LEVEL=NAME` | A level's sign-off hold slack against the plan's hold aims |
| `make metal-gaps GAPS_GDS=FILE` | M8 and M9 gaps of a GDS at short edges against the kit's bars, over the whole layout |
| `make g1000-hold-eco`, `compact-hold-eco` | Hold repair by ECO on the routed database (stage `eco_hold`) |
| `make ir-phases`, `g1000-ir-phases`, `compact-ir-phases`, `f6-ir-phases` | IR drop at each 25 um phase (16 minutes a run) |
| `make pin-list`, `grade-sdc` | The grade's pins and constraints from A0's |
| `make feed-points` | IR feed points from the M9 straps and bumps |
| `make views VIEW_STAGE=eco_a0` | GDS, LEF, netlist, SPEF, and SDC and Liberty at SS and FF in both modes, of the mended A0 |
| `make check-lef` | The abstract leaves the keep-out open on M1 to M5 |
| `make handover` | Every level's databases, views and proofs in `build/handover/` |

`make ci` runs sign-off's bench, design and lock checks with coverage and mutants. For each level it runs synthesis and the layout flow through placement (for B0 the metal change on the routed A0, for C0 on B0's), the proofs, `signoff run --early` and the own checks, each own check also on its bad input. The 105 steps run in seven groups side by side, with logs in `build/ci/`. They passed in 618 s on a clean checkout of commit 7abd520 with an empty HOME (`.ci/run`), with nothing else running. A0's and C0's spare maps pass there only while they fail on the listed clock minimum alone. The whole sign-off is not part of it. `build/` is never committed.
