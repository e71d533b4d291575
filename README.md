# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Top level after routing, run t13: banks, pins, routing and the congestion map](runs/tmem_t13.png)

## Targets and results

Every figure below comes from one `make signoff` run from an empty build folder with the flow of commit 46ce68d (bank run r13, top run t13, `runs/top_t13.rst`), unless a row names another run. Timing is after extraction, from the whole sign-off run of each level.

| target | specification | measured | run (commit) |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | sign-off `bench`, `test=workload`, t13 (46ce68d) |
| ordering check rate | 2 per cycle | 2.000 | sign-off `bench`, `test=workload`, t13 (46ce68d) |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7) on the RTL; every test passes on the final netlists of both levels | sign-off `bench` and `gatesim` of r13 and t13 (46ce68d) |
| core clock, bank | 1.111 ns at SS | setup +83.7 ps at SS, TNS 0 | r13 (46ce68d) |
| hold, bank | met at FF | +13.5 ps at FF; port skew 7.2 ps, clock slew 31.7 ps at TT | r13 (46ce68d) |
| core clock, top | 1.111 ns at SS | setup +6.6 ps at SS, +101.0 ps at TT, +156.7 ps at FF, in `func` and `shift` | t13 (46ce68d) |
| hold, top | met at FF | **open**: -14.7 ps at SS on 2 endpoints, -7.7 ps at TT on 3, -12.3 ps at FF on 31 | t13 (46ce68d) |
| slew, top | 0.32 ns at SS | **open**: 10 pins over, worst 0.359 ns, all in the request crossbar | t13 (46ce68d) |
| clock slew, top | 60 ps at TT | **open**: 73.1 ps on 15 of 5,566 pins | t13 (46ce68d) |
| port register skew, top | 55.55 ps | 36.7 ps at SS, 28.5 ps at TT, 24.7 ps at FF | t13 (46ce68d) |
| clock spread, top | 55.6 ps (5% of the period) | **open**: 63.5 ps at SS; 42.0 ps at FF | t13 (46ce68d), `scripts/clock_report.tcl` |
| flat timing, top with banks | met | setup passes; **open**: hold -15.9 ps at SS, -9.9 ps at FF, on the top's own hold misses | t13 and r13 (46ce68d), `scripts/flat_timing.sh` |
| SLVT instances | none | bank: 0 in netlist and GDS (9,601 RVT, 3,822 LVT in the netlist); top: 0 in netlist and GDS (25,950 RVT, 13,020 LVT in the netlist) | r13 and t13 (46ce68d), `make vt-count` |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | r13 (46ce68d), `make floorplan-check` |
| top outline | 2:1, long west to east | 451.98 x 225.99 um, 2.0000 | t13 (46ce68d), `scripts/check_outline.py` |
| channels between partitions | at most 12 um | 4.04 to 4.09 um (columns), 10.26 um (rows) | t13 (46ce68d), `scripts/check_outline.py` |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | no router violation at either level; top M8 and M9 supply only | r13 and t13 (46ce68d) |
| DRC and LVS | clean | DRC passes (bank 36 of 63 windows, top 212 of 1,058); LVS passes at both levels | r13 and t13 (46ce68d) |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29%; top 1.93% on VDD and 1.73% on VSS with the feed points of 50 um bumps and 16 um pads | r13 and t13 (46ce68d) |
| power | (no limit) | bank 31.56 mW, top 279.1 mW with each bank at its sign-off figure (100% of pins annotated at both levels) | r13 and t13 (46ce68d), sign-off `power` at TT |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, 13,423 placed; top 29,176 synthesized, 38,970 at the end of global route | r13 and t13 (46ce68d) |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops; top: eight chains of 694 to 696 flops and the 32 bank chains at its ports; all 13,206 flops shifted | `scripts/scan_shift.sh` on the final netlists of r13 and t13 (46ce68d) |
| reset | no control output unknown after reset | passes on the RTL and on the final netlists of both levels | `scripts/reset_x.sh`, r13 and t13 (46ce68d) |
| `make signoff` | about five hours | 3 h 27 min on 15 cores and 48 GB, as one command | t13 (46ce68d) |

## Status

Release 1.0 is this commit. Its figures come from one `make signoff` run (bank run r13, top run t13) on commit 46ce68d; this commit differs from it only in run records, documents, the run table and the sign-off record, the router-time report `scripts/route_worker_times.py` with its test case, and the buffer count `scripts/buffer_count.tcl`, which now knows the clock trunk's buffers; `make signoff` runs none of these. The RTL is frozen (specification, section RTL freeze) with the outlines fixed: the bank is an 82.89 x 61.56 um die (80.73 x 57.24 um core), the top a 451.98 x 225.99 um die.

The bank is signed off: its whole sign-off run in `make signoff` and its `--release` run both end in SIGNOFF PASS (29 passed). Bank run r13 repeats r12 in every figure.

The top is not signed off. Its whole sign-off run in `make signoff` ends in SIGNOFF FAIL (26 passed; failed electrical and record, open slack and clocks). Its `--release` run on the same databases, after t13's figures were written to `runs/signoff.csv`, ends in SIGNOFF FAIL with 27 passed, the record check among them, and slack, clocks and electrical failed, since a release run allows nothing open. What is open stands in `signoff/pending` with its figure and cause:

- Hold: -14.7 ps at SS on 2 endpoints, -7.7 ps at TT on 3 and -12.3 ps at FF on 31, all inputs into request-entry registers (worst `req_data[136]` to `u_req_xbar/gen_port[1].gen_slot[0].entry[35]`). The global route priced that input's wire at 29.0 fF against 13.8 fF after extraction, so the hold repair saw the path 43 ps slower than it is.
- Slew: 10 pins of the request crossbar over 0.32 ns at SS (worst 0.359 ns), on strip nets to the banks whose extracted wire capacitance is about 40% over the global route's estimate.
- Clock slew: 73.1 ps at TT on 15 of 5,566 clock pins (worst `u_ret_xbar/gen_port[3].data_q[82]`, on a leaf of port 3's response gate whose 13 registers span 90 um of the east region).
- Our own clock spread at SS, 63.5 ps against 55.6 ps, and the flat timing's hold on the same inputs as above.
- The top's Liberty view against the full layout (`make handoff-boundary`): 14 of 36 port groups at SS outside 5 ps, up to 11.8 ps optimistic on output setup, from the clock port's slew that the view leaves out.

Closed at the top: setup in both modes at every corner, port register skew, routing with no violation, DRC (212 windows), LVS, equivalence, gate-level simulation of every test on the final netlist, structure, crossings, placement, grid, macros, parasitics, corners, SDC, exceptions, power and static IR drop. The top's timing ECO (`make top-eco`, `runs/top_t11e.rst`) was not run on t13, since release figures come from `make signoff`, which leaves it out. The timing ECO rounds t11e and t11f on the earlier run t11 are recorded in `runs/top_t11e.rst`.

Every timing figure that involves the SRAM macros rests on their typical-only Liberty view with a 10% derate, so it is an estimate.

## Building

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (in `$FLOW_HOME`, default /opt/orfs/flow) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for the protocol models (`apt-get install rumur` on Debian; it is not on the machine image). The ASAP7 kit is read from the flow's platform folder.

From a fresh clone, in this order:

1. `make ci` runs the test command (about 15 minutes on 8 cores) and builds the platform on the way.
2. `make signoff` rebuilds both levels from an empty build folder and runs every sign-off step (3 h 27 min in run t13, see below). `build/` may be a link to a larger disk.
3. `make handoff HANDOFF_RUN=t13 HANDOFF_BANK_RUN=r13` writes the views for chip integration from the final databases that `make signoff` left, and `make handoff-boundary` compares the top's view with the full layout.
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

`make signoff` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores. After the clean step it builds the platform and the bank to GDS on 4 threads, and then the bank's views (`BANK_ECO=1` runs the bank's timing ECO between the two). The top then runs to global route on 10 threads beside the bank's sign-off run (`-j 4`), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended. After the top's GDS, the top's sign-off run (`-j 8`), which reads the bank's sign-off report, runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step. `build/signoff/summary.txt` lists every step with PASS, FAIL or OPEN, its figure and its start, end and wall seconds, and ends with the total wall time; the command fails unless every step passed. A release run adds `SIGNOFF_RECORD=1`, which writes both sign-off runs to `runs/signoff.csv`. `SIGNOFF_RECORD=1` writes both sign-off runs to `runs/signoff.csv`. The release run t13 was made without it, and the top's figures were written afterwards by `signoff run signoff/tmem.toml --record --only bench,size,placement,routing,power,slack,exceptions` on t13's databases (the bank's row of r12 held r13's figures already).

One `make signoff` from an empty build folder (run t13, `runs/top_t13.rst`) took 3 h 27 min on this machine's 15 cores and 48 GB:

| step | threads | wall time |
|---|---|---|
| platform | 1 | 2 s |
| bank to GDS | 4 | 38.1 min |
| bank views | 4 | 1.1 min |
| bank sign-off run, beside the top | `-j 4` | 10.2 min |
| top to global route | 10 | 53.6 min |
| top detailed route to GDS (peak 33.5 GB) | 14 | 79.6 min |
| project checks and flat timing, beside the top's sign-off run | 2 and 2 | 17.2 and 8.5 min |
| top sign-off run | `-j 8` | 35.5 min |

`make handoff` writes the views that chip integration receives, for the bank and the top, from each level's final database, whose database, SPEF and GDS are copied first. Under `build/handoff/LEVEL/` it writes the GDS (the top's holds the eight banks), an abstract LEF, Liberty views at SS, TT and FF with a `_min` view of each for hold (read with `read_liberty -max` and `-min`), the netlist with and without fill, tap and decap cells, the SPEF (one extraction rule set serves all three corners), and the SDC of each mode at each corner. `build/handoff/manifest.tsv` lists every file with its level, kind, run, commit and sha256; `HANDOFF_RUN` and `HANDOFF_BANK_RUN` name the runs. The target fails on a missing or empty input or view (`make handoff-selftest`). `make handoff-boundary` times the top's view as a black box with the func-mode port budgets and fails when a port group differs from the full layout by more than 5 ps (`make handoff-boundary-selftest`, `runs/handoff_boundary.rst`). On the release set of t13 and r13 (36 files, 22 min) the comparison passes every group at FF and fails 14 of 36 at SS, where the view's clock arrives 10 to 12 ps early because it has no term for the slew that the driver gives `clk` (**open**, `signoff/pending`).

`.ci/run` runs `make ci` on a clean checkout; on a clean clone of the release commit with an empty HOME it took 9 min 22 s on 8 cores. In CI the top's early sign-off runs without the bank's Liberty views, which only the bank's routed database gives, so paths into and out of the banks are judged there only in the full runs.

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
