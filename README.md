# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Top level after routing and two rounds of the timing ECO, run t16: banks, pins and routing](runs/tmem_t16.png)

## Targets and results

Release 1.2 is signed off from one `make signoff SIGNOFF_RECORD=1` on a clean clone of commit 4a0b833 (flow of commit 52cdf20) from an empty build folder: top run t16 and bank run r16 (`runs/top_t16.rst`). Both whole sign-off runs gave SIGNOFF PASS (bank 28, top 29 passed, figures recorded), the `--release` runs after them SIGNOFF PASS (bank 29, top 30 passed), and every project check passed. t16's top figures: setup +5.2 ps at SS, hold +8.8 ps at FF, clock slew 49.4 ps at TT, port skew 17.1 ps, spread 55.3 ps at SS and 43.9 ps at FF, IR drop 1.93%, power 279.1 mW; the bank repeats r13. The table below still gives the figures of release 1.1 (runs r13 and t13f) where a row does not name t16.

The bank's figures come from one `make signoff` run from an empty build folder with the flow of commit 46ce68d (bank run r13, `runs/top_t13.rst`). The top's come from run t13f: the top of that same run (t13) repaired on its routed database by two rounds of the top's timing ECO, `make top-eco` with only the changed nets routed again (t13e, then t13f with the stage as committed in a83dbae; `runs/top_t13e.rst`). A row that names another run says so. Timing is after extraction, from the whole sign-off run of each level.

| target | specification | measured | run (commit) |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | sign-off `bench`, `test=workload`, t13f (a83dbae) |
| ordering check rate | 2 per cycle | 2.000 | sign-off `bench`, `test=workload`, t13f (a83dbae) |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7) on the RTL; every test passes on the final netlists of both levels | sign-off `bench` and `gatesim` of r13 (46ce68d) and t13f (a83dbae) |
| core clock, bank | 1.111 ns at SS | setup +83.7 ps at SS, TNS 0 | r13 (46ce68d) |
| hold, bank | met at FF | +13.5 ps at FF; port skew 7.2 ps, clock slew 31.7 ps at TT | r13 (46ce68d) |
| core clock, top | 1.111 ns at SS | setup +8.3 ps at SS, +100.9 ps at TT, +157.6 ps at FF, in `func` and `shift` | t13f (a83dbae) |
| hold, top | met at FF | +9.0 ps at FF, +15.2 ps at TT, +24.4 ps at SS (t13 before the ECO: -12.3 ps at FF on 31 endpoints) | t13f (a83dbae) |
| slew, top | 0.32 ns at SS | no pin over (t13: 10 pins, worst 0.359 ns) | t13f (a83dbae) |
| clock slew, top | 60 ps at TT | 53.5 ps (t13: 73.1 ps on 15 pins) | t13f (a83dbae) |
| port register skew, top | 55.55 ps | 23.5 ps at SS | t13f (a83dbae) |
| clock spread, top | 55.6 ps (5% of the period) | 52.3 ps at SS, 41.4 ps at FF (t13: 63.5 ps at SS) | t13f (a83dbae), `scripts/clock_report.tcl` |
| flat timing, top with banks | met | passes at SS and FF in `func` and `shift`: setup +12.0 ps, hold +24.4 ps at SS; hold +9.0 ps at FF; inside the banks flat equals alone | t13f (a83dbae) and r13 (46ce68d), `scripts/flat_timing.sh` |
| SLVT instances | none | bank: 0 in netlist and GDS (9,601 RVT, 3,822 LVT in the netlist); top: 0 in netlist and GDS (26,451 RVT, 13,058 LVT in the netlist) | r13 (46ce68d) and t13f (a83dbae), `scripts/vt_count.py` |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | r13 (46ce68d), `make floorplan-check` |
| top outline | 2:1, long west to east | 451.98 x 225.99 um, 2.0000 | t13 (46ce68d), `scripts/check_outline.py`; the ECO moves no outline |
| channels between partitions | at most 12 um | 4.04 to 4.09 um (columns), 10.26 um (rows) | t13 (46ce68d), `scripts/check_outline.py` |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | no router violation at either level; top M8 and M9 supply only | r13 (46ce68d) and t13f (a83dbae) |
| DRC and LVS | clean | DRC passes (bank 36 of 63 windows, top 212 of 1,058); LVS passes at both levels | r13 (46ce68d) and t13f (a83dbae) |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29%; top 1.93% on VDD (1.73% on VSS in t13) with the feed points of 50 um bumps and 16 um pads | r13 (46ce68d) and t13f (a83dbae) |
| power | (no limit) | bank 31.56 mW, top 279.2 mW with each bank at its sign-off figure (100% of pins annotated at both levels) | r13 (46ce68d) and t13f (a83dbae), sign-off `power` at TT |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, 13,423 placed; top 29,176 synthesized, 38,970 at the end of global route, 39,509 after the ECO | r13 and t13 (46ce68d), t13f (a83dbae) |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops; top: eight chains of 694 to 696 flops and the 32 bank chains at its ports; all 13,206 flops shifted | `scripts/scan_shift.sh` on the final netlists of r13 (46ce68d) and t13f (a83dbae) |
| reset | no control output unknown after reset | passes on the RTL and on the final netlists of both levels | `scripts/reset_x.sh`, r13 (46ce68d) and t13f (a83dbae) |
| `make signoff` | about five hours | 3 h 41 min on 15 cores and 47 GB as one command with two ECO rounds; SIGNOFF PASS at both levels, every project check passes | t16 and r16 (4a0b833, flow of 52cdf20) |

## Status

Release 1.2: both levels are signed off from one `make signoff` (runs t16 and r16, `runs/top_t16.rst`), with the clock balance made repeatable, the ECO's spread step fixed and its detailed route in a session of its own (design review T21 to T24). The previous one-command runs: t14 failed at the top (`runs/top_t14.rst`); t15 was cut off in its second ECO round when the machine was shut down (`runs/top_t15.rst`). The RTL is frozen (specification, section RTL freeze) with the outlines fixed: the bank is an 82.89 x 61.56 um die (80.73 x 57.24 um core), the top a 451.98 x 225.99 um die.

What is open stands in `signoff/pending` and here:

- The top's Liberty view against the full layout (`make handoff-boundary`, measured on the hand-off set of t13f; not yet run on t16's set): 35 of 36 port groups within 5 ps; input setup of the `req` group at SS reads 5.4 ps pessimistic in the view, on the safe side (`runs/handoff_boundary.rst`).
- The hand-off views of t16 and r16 have not yet been written (`make handoff HANDOFF_RUN=t16 HANDOFF_BANK_RUN=r16`).
- The ECO's detailed route visits every worker of the die in its first passes however few nets it routes, and new nets are priced by no parasitics until the final extraction (design review T16), which is why it runs with 10 ps margins; the path through a new session after DRT-1231 has not yet been met in a run.
- The mutants check passes with one surviving control mutant (`u_gate_a4` enable losing `a3_reader`, `runs/bench_mutants.rst`); no better test has been written yet.

Every timing figure that involves the SRAM macros rests on their typical-only Liberty view with a 10% derate, so it is an estimate.

## Building

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (in `$FLOW_HOME`, default /opt/orfs/flow) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for the protocol models (`apt-get install rumur` on Debian; it is not on the machine image). The ASAP7 kit is read from the flow's platform folder.

From a fresh clone, in this order:

1. `make ci` runs the test command (about 7 minutes on 8 cores) and builds the platform on the way.
2. `make signoff` rebuilds both levels from an empty build folder, repairs the top's last timing misses with two rounds of its ECO and runs every sign-off step (3 h 41 min in run t16, see below). `build/` may be a link to a larger disk.
3. `make handoff HANDOFF_RUN=NAME HANDOFF_BANK_RUN=NAME` writes the views for chip integration from the final databases that `make signoff` left (`TOP_VARIANT=t13f` for the release's top), and `make handoff-boundary` compares the top's view with the full layout.
4. `make model` checks the protocol models (needs rumur).

`make platform` builds the run-time ASAP7 platform in `build/platform/asap7` from the flow's platform folder. It copies the kit's Liberty, LEF and GDS views, Yosys maps and config.mk, leaving out the SLVT and SRAM-Vt views and the SLVT macros of the multi-bit flip-flop LEFs, and the copied config.mk refuses SLVT in `ASAP7_USE_VT`. A digest of the kit and the script keeps it from being rebuilt when nothing has changed. Before it replaces the platform, the script searches every file it wrote for an SLVT cell and stops if it finds one. `scripts/platform_check.py DIR` runs the same search on any platform folder and also fails on a leftover SLVT or SRAM-Vt file and on a config.mk without the refusal; `make platform-selftest` shows it failing on each of these bad inputs (`runs/bank_platform.rst`). `make vt-count` then confirms that no SLVT cell reached a final netlist or GDS.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of design, bench, coverage and mutants, the four-state reset check, the platform check, the bank flow through global placement with the floorplan check and early sign-off, and the top synthesis with early sign-off |
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (outside CI, about two minutes) |
| `make platform` | the SLVT-free ASAP7 platform |
| `make bank BANK_STAGE=finish NUM_CORES=4` | the bank partition to GDS; the layout repeats only on the same thread count |
| `make bank-eco` | the bank's timing ECO on its routed database (clock leaves over the typical-corner slew limit, hold and setup repair, every wire routed again by default, `ECO_REROUTE=touched` to keep untouched wires, see `runs/eco_incremental.rst`); a clean bank build no longer needs it |
| `make bank-views` | the bank's LEF and Liberty views for the top, one corner per session, input checks with OCV |
| `make top TOP_STAGE=finish` | the top level to GDS on the bank's views |
| `make top-eco` | the top's timing ECO on its routed database: clock leaves over the slew limit split, clock balance buffers taken out ahead of the latest registers, slew, setup and hold repaired on the extracted parasitics, and only the changed nets routed again (`runs/top_t13e.rst`); `make top-variant TOP_VARIANT=NAME` first copies the final results, so that the ECO runs on a copy with `TOP_VARIANT=NAME`, and `signoff run signoff/tmem.toml -D variant=NAME` judges it |
| `make signoff` | every level rebuilt from a clean build to GDS, both sign-off runs and the project's own checks, side by side where they can be, with a summary in `build/signoff/summary.txt` |
| `make handoff` | the views for chip integration of both levels, with a manifest (see below) |
| `make handoff-boundary` | the top's Liberty view as a black box against the full run at SS and FF |
| `make vt-count` | RVT, LVT and SLVT instance counts of each level's final netlist and GDS |
| `make floorplan-check` | the placed bank held to its floorplan and scan targets |
| `scripts/flat_timing.sh CORNER MODE` | flat timing of the top with its eight banks from both levels' final netlists and SPEFs, with the bank alone beside it |
| `scripts/check_outline.py` | the top's outline, bank rows, channels and layers, and the bank's utilization |
| `scripts/clock_report.tcl` | clock arrivals by branch, insertion delay and skew of a level |
| `scripts/buffer_count.tcl` | a level's buffers and inverters by kind (strip repeaters, hold, clock tree, balance, repair, ports, synthesis) |

`make signoff` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores. After the clean step it builds the platform and the bank to GDS on 4 threads, and then the bank's views (`BANK_ECO=1` runs the bank's timing ECO between the two). The top then runs to global route on 10 threads beside the bank's sign-off run (`-j 4`), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended, followed by two rounds of the top's timing ECO on 14 threads, the second on the extraction of the first (`TOP_ECO_ROUNDS`; `TOP_ECO=0` leaves the ECO out). After the ECO, the top's sign-off run (`-j 8`), which reads the bank's sign-off report, runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step. `build/signoff/summary.txt` lists every step with PASS, FAIL or OPEN, its figure and its start, end and wall seconds, and ends with the total wall time; the command fails unless every step passed. A release run adds `SIGNOFF_RECORD=1`, which writes both sign-off runs to `runs/signoff.csv`. The record holds the figures of runs t16 and r16, written by that run.

One `make signoff` on a clean clone of commit 4a0b833 with an empty build folder (run t16, `runs/top_t16.rst`), with two ECO rounds, took 3 h 41 min on this machine's 15 cores and 47 GB and passed; the steps of run t14 (clean clone of d854cde, one ECO round, 3 h 9 min, `runs/top_t14.rst`) were:

| step | threads | wall time |
|---|---|---|
| platform | 1 | 2 s |
| bank to GDS | 4 | 22.9 min |
| bank views | 4 | 38 s |
| bank sign-off run, beside the top | `-j 4` | 6.2 min |
| top to global route | 10 | 38.3 min |
| top detailed route to GDS (peak 34.6 GB) | 14 | 53.2 min |
| top timing ECO, one round, 1,199 nets routed again (peak 43.8 GB) | 14 | 51.1 min |
| project checks and flat timing, beside the top's sign-off run | 2 and 2 | 10.5 and 6.0 min |
| top sign-off run | `-j 8` | 23.2 min |
| second ECO round by hand on a copy of t14 (t14b), stopped by its detailed route at 187 violations (peak 38.0 GB) | 14 | 35.0 min |
| second ECO round with the fixed spread step on a fresh copy of t14 (t14c), stopped at 213 violations (peak 37.3 GB) | 14 | about 41 min |

`make handoff` writes the views that chip integration receives, for the bank and the top, from each level's final database, whose database, SPEF and GDS are copied first. Under `build/handoff/LEVEL/` it writes the GDS (the top's holds the eight banks), an abstract LEF, Liberty views at SS, TT and FF with a `_min` view of each for hold (read with `read_liberty -max` and `-min`), the netlist with and without fill, tap and decap cells, the SPEF (one extraction rule set serves all three corners), and the SDC of each mode at each corner. `build/handoff/manifest.tsv` lists every file with its level, kind, run, commit and sha256; `HANDOFF_RUN` and `HANDOFF_BANK_RUN` name the runs. The target fails on a missing or empty input or view (`make handoff-selftest`). `make handoff-boundary` times the top's view as a black box with the func-mode port budgets and fails when a port group differs from the full layout by more than 5 ps (`make handoff-boundary-selftest`, `runs/handoff_boundary.rst`). The view's arcs and checks are tables of the output load only, so they keep the input slews of the session that writes them: the top's views are written with the slew that the SDC's driver (`BUFx4_ASAP7_75t_R`) gives each input, measured first in a session of its own (54.7 ps rising on `clk` at SS), and an integration that drives the top otherwise should expect its boundary to move accordingly. On t13's set, written without them, 14 of 36 port groups at SS were outside 5 ps (the view's clock 10 to 12 ps early). On the release set of t13f and r13 (36 files, 6 min with four sessions side by side) 35 of 36 groups are within 5 ps; input setup of `req` at SS is 5.4 ps pessimistic in the view (**open**, `signoff/pending`, `runs/handoff_boundary.rst`).

`.ci/run` runs `make ci` on a clean checkout; on a clean clone of commit 905dc14 with an empty HOME it took 6 min 31 s on 8 cores. In CI the top's early sign-off runs without the bank's Liberty views, which only the bank's routed database gives, so paths into and out of the banks are judged there only in the full runs.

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
