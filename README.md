# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Top level after routing, run t11: banks, pins, routing and the congestion map](runs/tmem_t11.png)

## Status

This is the second pass towards sign-off. The RTL is frozen (specification, section RTL freeze) with the outlines fixed: the bank is an 82.89 x 61.56 um die (80.73 x 57.24 um core), the top a 451.98 x 225.99 um die. The bank figures come from bank run r12 (`runs/bank_r12.rst`, flow of commit 2a589b8). The top's last full run is t11 (`runs/top_t11.rst`, flow of commit aae70bc), built from an empty build folder on r12's views. Two rounds of the timing ECO on its routed database (t11e and t11f, `runs/top_t11e.rst`; t11f ran the stage of commit 6a1c9c9, t11e the same stage before its dont-use fix) routed only the changed nets, and t11f, the top's latest routed database, had the last whole sign-off run (SIGNOFF FAIL: slack and clocks open). Top figures below are from t11f unless a row names another run. Run t12 (`runs/top_t12.rst`) builds the clock as the specification plans it and has reached global route. The run table is `runs/table.csv`. The bank is signed off. The top is not.

Closed:
- Function at the ports: the testbench passes all its runs on the RTL with 100% line and branch coverage, and the mutant draw passes its bars (`make ci`); the load latency is 7 cycles in every run on the RTL (sign-off `bench`) and on the final netlists of both levels (sign-off `gatesim`, bank r12 and top t10).
- The bank from a clean build: router clean, whole sign-off run SIGNOFF PASS (28 passed, 6 not applicable; `runs/signoff.csv`) without the timing ECO, since leaf clock buffers now stand at their registers.
- The top routes to GDS with no router violation (t10 in eight passes, t11 in ten, no cap; the ECO rounds t11e and t11f route only the changed nets, in five and four passes). t11f's whole sign-off run passes 26 checks, among them routing, DRC (212 windows), LVS, equivalence, gate-level simulation, electrical (slew and load), power and static IR drop (1.93% on VDD, 1.74% on VSS against the top's 2.5% share), and its clock slew passes. t10's whole sign-off run passes structure (the grant ids' constant top bits are allowed, interface specification, section Top ports), routing, DRC (212 windows), LVS, equivalence, gate-level simulation, crossings, placement, grid, power and static IR drop; t11 passes routing, placement, grid, macros, parasitics, corners, sdc, power and static IR drop (1.93% on VDD, 1.74% on VSS against its 2.5% share).
- Scan chains shift all 13,206 flops of both levels in the final netlists; reset leaves no control output unknown on the RTL and both final netlists; no SLVT cell in any final netlist or GDS; outline, rows and channels pass `scripts/check_outline.py`.
- Hand-off views (`make handoff`) with a manifest, and the top's Liberty view agrees with the full run within 5 ps at every port group (`runs/handoff_boundary.rst`, on t9).

Open (each in `signoff/pending` with its figure):
- Top timing after extraction, t11f: setup -75.9 ps at SS on 10 endpoints (rst_n to the return crossbar's output enable), hold -9.2 ps at FF on 3 endpoints and -2.4 ps at TT on 1. Before the ECO (t11): setup -21.8 ps on 8, hold -20.3 ps on 432. The ECO prices the wires of the buffers it adds as none, and the route then added up to 54 ps on one of them (`runs/top_t11e.rst`, design review T16).
- The top's clock: register arrivals spread 82.2 ps at SS and 70.2 ps at FF in t11 (t10: 96.3 and 77.2) against our 55.6 ps, and 105.5 and 69.7 ps in t11f, whose clock leaf buffers (the clock slew fix) delay two groups; one of their registers breaks the sign-off's port skew (69.7 ps against 55.55), with the insertion delay down from about 900 to 730 ps. The route moves the branches away from the estimate the tree was balanced with, because the global router keeps leaf clock nets off the clock layers and the tree builder's levels cross the banks (design review T11 and T12). A trunk along the channel between the rows, with the banks' clock pins tapped one insertion delay early, reads 62.8 ps at global route in a replay on t11's placement (t11: 65.2 ps) with half the balance buffers; run t12 with it reads 42.2 ps at the placement estimate and 49.8 ps with the global router's parasitics, the first tree under the limit at global route; it has not been routed.
- Flat timing (`scripts/flat_timing.sh`) of t11f with r12: setup -82.7 ps in func mode at SS, hold -9.2 ps at FF in both modes; shift at SS passes, and inside the banks flat equals alone.
- The timing ECO with only the changed nets rerouted (`ECO_REROUTE=touched`) now finishes clean (bank test e4, top rounds t11e and t11f), but a top round still takes about two hours of routing, since every pass of the router sets up every worker of the level whatever it routes (`runs/top_t11e.rst`). The bank's ECO keeps `ECO_REROUTE=all`.
- `make signoff` has not been run as one command. From r12 and t11 its critical path is about seven hours of wall time, over the five asked for; the top's detailed route (about three hours on 14 threads) is the largest step. Its time per pass hardly depends on the nets a pass routes, and the supply grid's V1 cuts cost only 6% of it; the cause is open.
- Every timing figure that involves the SRAM macros rests on their typical-only Liberty view with a 10% derate, so it is an estimate.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | bench `test=workload` |
| ordering check rate | 2 per cycle | 2.000 | bench `test=workload` |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7), RTL and both final netlists | bench; sign-off `bench` and `gatesim` of r12 and t10 |
| core clock, bank | 1.111 ns at SS | WNS +83.7 ps, TNS 0; sign-off slack passes | bank r12 (2a589b8), whole sign-off run |
| hold, bank | met at FF | +13.5 ps; clock skew 19.3 ps, clock slew 31.7 ps at TT | bank r12 (2a589b8), whole sign-off run |
| core clock, top | 1.111 ns at SS | -75.9 ps after extraction in t11f (t11 before the ECO: -21.8 ps, +21.6 ps at global route against a 20 ps repair margin) | top t11f (ECO of 6a1c9c9 on t11), whole sign-off run |
| hold, top | met at FF | -9.2 ps on 3 endpoints in t11f (t11: -20.3 ps on 432) | top t11f, whole sign-off run |
| clock spread, top | 55.6 ps (5% of the period) | 105.5 ps at SS, 69.7 ps at FF in t11f (t11: 82.2 and 70.2 ps); 49.8 ps at global route in t12 | top t11f and t12, `scripts/clock_report.tcl` and the record of t12 |
| SLVT instances | none | bank netlist and GDS: 0 (9,601 RVT, 3,822 LVT in the netlist); top netlist and GDS: 0 (27,452 RVT, 13,818 LVT in the netlist) | bank r12, top t11f, `make vt-count` |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | bank r12 placement, `make floorplan-check` |
| top outline | 2:1, long west to east | 451.98 x 225.99 um | top t10 final, `scripts/check_outline.py` |
| channels between partitions | at most 12 um | 4.04 to 4.09 um (columns), 10.26 um (rows) | top t10 final, `scripts/check_outline.py` |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | bank and top routed with no router violation, top M8 and M9 supply only | bank r12, top t10, t11 and t11f |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29%; top 1.93% on VDD and 1.74% on VSS with the feed points of 50 um bumps and 16 um pads | bank r12 and top t11f, whole sign-off runs; the same on t10 and t11 |
| power | (no limit) | bank 31.56 mW, top 280.9 mW with each bank at its sign-off figure | bank r12, top t11f, sign-off `power` at TT |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, 13,423 placed; top 29,176 synthesized, 14,049 buffers among its final cells in t11 (t10: 13,370) | bank r12, top t10 |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops; top: eight chains of 694 to 696 flops, ordered by clock group, and the 32 bank chains at its ports; all 13,206 flops shifted | `scripts/scan_shift.sh` on the final netlists of r12 and t10 |
| reset | no control output unknown after reset | passes on the RTL and on the final netlists of t10 and r12 | `scripts/reset_x.sh` |

## Building

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (in `$FLOW_HOME`, default /opt/orfs/flow) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur (Debian package) for the protocol models. The ASAP7 kit is read from the flow's platform folder.

`make platform` builds the run-time ASAP7 platform in `build/platform/asap7` from the flow's platform folder. It copies the kit's Liberty, LEF and GDS views, Yosys maps and config.mk, leaving out the SLVT and SRAM-Vt views and the SLVT macros of the multi-bit flip-flop LEFs, and the copied config.mk refuses SLVT in `ASAP7_USE_VT`. A digest of the kit and the script keeps it from being rebuilt when nothing has changed. Before it replaces the platform, the script searches every file it wrote for an SLVT cell and stops if it finds one. `scripts/platform_check.py DIR` runs the same search on any platform folder and also fails on a leftover SLVT or SRAM-Vt file and on a config.mk without the refusal; `make platform-selftest` shows it failing on each of these bad inputs (`runs/bank_platform.rst`). `make vt-count` then confirms that no SLVT cell reached a final netlist or GDS.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of design, bench, coverage and mutants, the four-state reset check, the platform check, the bank flow through global placement with the floorplan check and early sign-off, and the top synthesis with early sign-off |
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (outside CI, about two minutes) |
| `make platform` | the SLVT-free ASAP7 platform |
| `make bank BANK_STAGE=finish NUM_CORES=4` | the bank partition to GDS; the layout repeats only on the same thread count |
| `make bank-eco` | the bank's timing ECO on its routed database (clock leaves over the typical-corner slew limit, hold and setup repair, every wire routed again by default, `ECO_REROUTE=touched` to keep untouched wires, see `runs/eco_incremental.rst`); a clean bank build no longer needs it |
| `make bank-views` | the bank's LEF and Liberty views for the top, one corner per session, input checks with OCV |
| `make top TOP_STAGE=finish` | the top level to GDS on the bank's views (`make top-eco` repairs the last timing misses on the routed database, `TOP_ECO_REROUTE=touched` to keep untouched wires, see `runs/top_t11e.rst`) |
| `make signoff` | every level rebuilt from a clean build to GDS, both sign-off runs and the project's own checks, side by side where they can be, with a summary in `build/signoff/summary.txt` |
| `make handoff` | the views for chip integration of both levels, with a manifest (see below) |
| `make handoff-boundary` | the top's Liberty view as a black box against the full run at SS and FF |
| `make vt-count` | RVT, LVT and SLVT instance counts of each level's final netlist and GDS |
| `make floorplan-check` | the placed bank held to its floorplan and scan targets |
| `scripts/flat_timing.sh CORNER MODE` | flat timing of the top with its eight banks from both levels' final netlists and SPEFs, with the bank alone beside it |
| `scripts/check_outline.py` | the top's outline, bank rows, channels and layers, and the bank's utilization |
| `scripts/clock_report.tcl` | clock arrivals by branch, insertion delay and skew of a level |
| `scripts/buffer_count.tcl` | a level's buffers and inverters by kind (strip repeaters, hold, clock tree, balance, repair, ports, synthesis) |

`make signoff` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores. After the clean step it builds the platform and the bank to GDS on 4 threads, and then the bank's views (`BANK_ECO=1` runs the bank's timing ECO between the two). The top then runs to global route on 10 threads beside the bank's sign-off run (`-j 4`), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended. After the top's GDS, the top's sign-off run (`-j 8`), which reads the bank's sign-off report, runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step. `build/signoff/summary.txt` lists every step with PASS, FAIL or OPEN, its figure and its start, end and wall seconds, and ends with the total wall time; the command fails unless every step passed. A release run adds `SIGNOFF_RECORD=1`, which writes both sign-off runs to `runs/signoff.csv`. `make signoff` has not yet been run as one command. From the stage times of bank run r12 (73 min on 4 threads) and top run t10 (about 1.5 h to global route, see `runs/top_t10.rst` for the route) it takes about six hours, over the five hours it should.

`make handoff` writes the views that chip integration receives, for the bank and the top, from each level's final database, whose database, SPEF and GDS are copied first. Under `build/handoff/LEVEL/` it writes the GDS (the top's holds the eight banks), an abstract LEF, Liberty views at SS, TT and FF with a `_min` view of each for hold (read with `read_liberty -max` and `-min`), the netlist with and without fill, tap and decap cells, the SPEF (one extraction rule set serves all three corners), and the SDC of each mode at each corner. `build/handoff/manifest.tsv` lists every file with its level, kind, run, commit and sha256; `HANDOFF_RUN` and `HANDOFF_BANK_RUN` name the runs. The target fails on a missing or empty input or view (`make handoff-selftest`). `make handoff-boundary` times the top's view as a black box with the func-mode port budgets and fails when a port group differs from the full layout by more than 5 ps (`make handoff-boundary-selftest`, `runs/handoff_boundary.rst`).

`.ci/run` runs `make ci` on a clean checkout; it took 15 minutes on 8 cores. In CI the top's early sign-off runs without the bank's Liberty views, which only the bank's routed database gives, so paths into and out of the banks are judged there only in the full runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC for each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts by level |
| `scripts/` | platform set-up, Vt count, floorplan check, reset and scan simulations |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | benches of the project's own checks, and their bad inputs in `tests/cases/` |
