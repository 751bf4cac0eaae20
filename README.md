# dba_sched: DBA grant scheduler for one 50G-PON OLT port

`dba_sched` is the upstream bandwidth scheduler of one 50G-PON OLT port. It takes DBRu reports for 1,024 T-CONTs, orders them by deadline in a pipelined 1,023-entry heap, and streams a map of up to 256 allocations to the framer each frame. It is one flat ASAP7 block with 15 SRAM macros, used eight times on the chip. Revision A0 runs at 850 MHz, and revision B0 changes it in metal only on A0's spare cells (both release 1.0). The 1.0 GHz grade `dba_sched-g1000` (release 1.1) is B0's function laid out afresh in A0's outline and pins. The compact derivative `dba_sched-compact` (release 1.2) is B0's function at 850 MHz in a die 22% smaller. The six-level derivative `dba_sched-f6` (release 1.3) is B0's function with `FLOP_LEVELS` 6, which puts heap level 6 in two `fakeram_32x46` macros (17 macros), in a die of 18,622 um2 (limit 19,000) at 1.6:1 and 70% starting utilization. Revision C0 is a second metal-only respin on B0's routed database: `CTRL` bit 2 (`MIN_GRANT_OFF`) switches B0's minimum grant off, on 10 of the spare cells that B0 left (release 1.4).

![Routed layout of A0](doc/layout.png)

*A0 routed (`make doc-image`), with the keep-out in the north-east corner.*

## Targets and results

A figure comes from its column's run unless its cell names another. B0 keeps every cell of A0, and "A0's" marks a figure it shares. A dash marks a figure not given for that level.

| Target | A0 | B0 | C0 | Grade | Compact | Six-level |
|---|---|---|---|---|---|---|
| Commit, run | `f9885ce`, 012 | `f9885ce`, 012 | layout `62086a1` (025), `f13519b`, 026 | `c7ae4bc`, 015 | `857ecdc`, 017 | `1f9da31`, 021 |
| Release, commit, run | 1.0, `f9885ce`, 012; 1.4, `7a1325d`, 028 | 1.0, `f9885ce`, 012; 1.4, `7a1325d`, 028 | 1.4, `7a1325d`, 028 | 1.1, `c5f466c`, 016; 1.4, 028 | 1.2, `2d59145`, 019; 1.4, 028 | 1.3, `8a169e8`, 024; 1.4, 028 |
| `SIGNOFF PASS`, also `--release` | 29 passed, lock not applicable (012), 30 (016, 019, 024, 028) | 30 (012), 31 (016, 019, 024, 028) | 31 with `--release`, lock applied (026, 028) | 30, lock applied (016, 019, 024, 028) | 29 (017), 30 (019, 024, 028) | 29 (021), 30 (024, 028); not signed off, two own aims missed |
| Core clock at SS, 0.63 V, 100 C | 1,176 ps | 1,176 ps | 1,176 ps | 1,000 ps | 1,176 ps | 1,176 ps |
| Setup slack SS, >= 0 (35 ps, 5% OCV) | +111.9 ps | +112.4 ps | +112.3 ps | +78.9 ps | +165.6 ps | +198.5 ps |
| Setup slack FF | +335.1 ps (016) | +334.1 ps (016) | +333.8 ps | +205.3 ps (016) | not recorded | +358.3 ps |
| Hold slack SS / FF, >= 0 (8 ps, 6 ps margin) | +22.7 / +5.6 ps | +22.7 / +5.6 ps | +22.7 / +5.6 ps | +23.6 / +6.3 ps | +25.8 / +7.3 ps | +21.5 / +6.6 ps (aim A0's: SS missed by 1.2 ps) |
| Die, <= 25,552 um2 (compact 20,000) | 200.502 x 127.44 um, 25,552 um2 | A0's | A0's | A0's | 176.958 x 112.32 um, 19,876 um2 | 172.422 x 108.0 um, 18,622 um2 (limit 19,000) |
| Core, utilization (54%, compact 70%) | 196.182 x 123.12 um, 54.0%, routed 57.2% | A0's | A0's | A0's core | 172.638 x 108.0 um, 70.0%, placed 72.1%, routed 73.0% | 168.102 x 103.68 um, 70.0%, placed 72.2%, routed 72.9% |
| Instances, about 47,000 | 29,070 (29,055 cells), 21,704 from synthesis | A0's | A0's | 28,555 | 25,882 | 25,668 (18,477 from synthesis) |
| Hold cells (compact <= 2,152) | 4,305, 3,410 on shift (017) | A0's | A0's | not recorded | 891, 313 on shift | 977, 171 on shift (aim 891, missed) |
| Pins | 232 | A0's | A0's | A0's | A0's edges and order | A0's edges and order |
| Port budgets, both modes | met | met | met | met, scan 470 ps | met | met |
| Scan, shift 100 MHz | 8 chains, 8,343 flops, longest 1,179 | shifted | shifted, chains as A0 | 8 chains, 8,340, longest 1,179 | 8 chains, shifted | 8 chains (7 on clk of 864/865, pclk 101), shifted |
| Map cycles, <= 600 | 533 | 533 | 533 | 531 | 533 | 533 |
| Power at TT, estimate (macros) | 41.9 mW (36.3) | 41.9 mW (36.3) | 41.9 mW (36.3) | 48.7 mW (42.4) | 41.9 mW (36.3) | 46.4 mW (41.2) |
| IR VDD / VSS, signed-off phase, <= 3% | 1.55 / 2.66% | 1.55 / 2.66% | 1.55 / 2.66% | 1.78 / 1.88% | 1.49 / 1.79% | 1.70 / 2.38% |
| IR at other phases (018) | <= 3.17 / 3.35% | A0's | A0's | <= 3.20 / 3.26% | <= 3.12 / 3.13% | <= 3.35 / 3.66% (022) |
| Phase rule (018) | 3% holds at dy = 0 or 50 um | A0's | A0's | 3% holds at dy = 0 or 50 um | 3% holds at dy = 0 or 50 um | 3% holds at dy = 0 or 50 um (022) |
| SLVT, <= 32% | 0.8% | 0.8% | 0.8% | 1.6% | 0.9% | 1.1% |
| Spares, >= 2%, reach <= 15 um | 3.78%, 13.24 um | A0's | 1,064 left (36 used by B0 and C0), 3.66%, 13.24 um | 3.85%, 13.24 um | 4.25%, 13.13 um | 4.96%, 13.69 um |
| Skew, <= 30 ps | 23.5 ps | A0's | A0's tree, 23.4 ps | 17.6 ps | 18.5 ps | 21.1 ps |
| Macro advance, 60 +/- 20 ps | 53 to 57 ps | A0's | A0's | 59.7 to 71.2 ps | 47.6 to 60.8 ps | 53.8 to 59.9 ps |
| Keep-out, layers | clean | checked on A0 | clean | clean | clean | clean |
| Proofs | — | synthesis = B0 RTL, layout = synthesis | synthesis = C0 RTL, layout = synthesis | as B0 | as B0 | synthesis = its RTL, layout = synthesis |
| Coverage 90%, mutants 85%, 70% | 99.8%, 99.3%, 30/30, 20/20 | — | 99.8%, 99.3%, 30/30, 20/20 (026) | — | — | 99.8%, 99.3%, 29 of 30 (one survivor, run 021), 20/20 |
| Metal change, <= 30 gates, metal only | — | 2 and 25 spare gates, no layer below M1 changed | 10 spare cells (2 flip-flops) on B0's, B0's NAND2 freed; no layer below M1 changed against A0 or B0; capacity loop +151.9 -> +150.4 ps | — | — | — |

Each level has 1,100 spare cells. The integration notes give each level's views, clocks, scan chains and power, and the plan its derivations.

## Status

Closed:

- Releases 1.0 to 1.4, listed in the runs record (section "Releases"). Release 1.4 (run 028, clean checkout of `7a1325d`, `--release`, then `make handover`): `SIGNOFF PASS` on all six levels, own checks 56 passed, 0 failed, 1 pending. A0, B0, C0, the grade and the compact derivative are signed off. The layouts and netlists of the five earlier levels are byte-for-byte those of release 1.3, and C0's those of run 026. `signoff/pending` holds only the six-level derivative's two aims.
- The specification, design review table, RTL, bench, constraints, layout flow to GDS, hand-off views and own checks.
- B0's late-flag checks pass on its RTL and netlists and fail on faulty RTL (runs 011, 012).
- The RTL of commit a031b57 is frozen. A change needs a reason from a report, a review or a failing test. B0's changes are patches in `eco/b0/`, C0's in `eco/c0/`.
- Revision C0 (runs 025, 026, released in 028): the metal change on B0's routed database (10 spare cells, none of B0's, B0's NAND2 freed), both proofs EQUIVALENT and their bad cases not passing, the layer XOR against A0 and B0 clean below M1, 17 bench tests in both simulators, and `SIGNOFF PASS dba_sched-c0: 31 passed` with `--release` (runs 026 and 028).

Open:

- The chip's bump plan must confirm the signed-off 50 um checkerboard, VSS at the origin (the least favourable of three, run 010), or give its own. The grade's drop rests on the bumps at (150, 0) and (150, 50) um.
- IR holds 3% on every level when the bump rows lie on the die's south edge (dy = 0 or 50 um), so each copy's south edge must lie on a bump row. At other phases A0, the grade and the compact derivative exceed 3% on one rail by up to 0.35% (run 018), and the six-level derivative by up to 0.66% (VSS 3.66%, run 022). The compact derivative misses its aim of 3% at every phase by up to 0.13%. The six-level derivative has no such aim.
- On every level, drc ran on seeded windows only (55 of 273 on A0, 44 of 216 on the compact die), lvs traced metal only (ASAP7 has no LVS deck), and no flat chip timing was run.
- The six-level derivative passes the sign-off command but misses two of its own aims, so it is not signed off: 977 hold cells against 891, and hold slack at SS of +21.5 ps against A0's +22.7 ps (run 021). Both stand as rows of `signoff/pending`, and `make signoff` counts the hold-cell check as pending.
- One mutant of sign-off's draw survives on the six-level derivative (level 4 node 4's record without its reset). By reasoning it cannot be seen at the ports, since the core reset spans at least two clock edges; the reset check on RTL passes on it too (run 021).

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
| `make a0-signoff`, `b0-signoff`, `g1000-signoff`, `compact-signoff` | One level alone (`make eco` makes B0) |
| `make c0-signoff` | Whole sign-off of revision C0 alone (`make c0-eco` makes its metal change on B0's) |
| `make c0-sim`, `c0-bench` | C0's 17 bench tests in both simulators; sign-off's lock, design and bench checks on C0 |
| `make f6-signoff` | Whole sign-off of the six-level derivative alone |
| `make f6-sim` | Every bench run on its sources in both simulators |
| `make f6-bench` | Sign-off's lock, design and bench checks on it |
| `make g1000-TARGET`, `compact-TARGET`, `f6-TARGET` | A stage or check in `build/g1000/`, `build/compact/` or `build/f6/` |
| `make hold-cells`, `scan-links` | Hold cells by path, scan links by clock leaf |
| `make ir-phases`, `g1000-ir-phases`, `compact-ir-phases`, `f6-ir-phases` | IR drop at each 25 um phase (16 minutes a run) |
| `make pin-list`, `grade-sdc` | The grade's pins and constraints from A0's |
| `make feed-points` | IR feed points from the M9 straps and bumps |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make handover` | Every level's databases, views and proofs in `build/handover/` |

`make ci` runs sign-off's bench, design and lock checks with coverage and mutants. For each level it runs synthesis and the layout flow through placement (for B0 the metal change on the routed A0, for C0 on B0's), the proofs, `signoff run --early` and the own checks, each own check also on its bad input. The 84 steps run in seven groups side by side, with logs in `build/ci/`. They passed in 878 s on an idle machine (run 029, commit 46b9c29), the longest group being C0's layout checks. The whole sign-off is not part of it. `build/` is never committed.
