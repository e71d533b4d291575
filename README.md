# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Bank partition after detailed placement](runs/tmem_bank_place.png)

![Top level after the clock tree, run t8: banks, pins and placement density](runs/tmem_place.png)

## Status

This is the first full pass: both levels at full size from the frozen RTL, the bank partition signed off, and the top level through its clock tree and global route. The RTL is frozen (specification, section RTL freeze) with the outlines fixed: the bank is an 82.89 x 61.56 um die (80.73 x 57.24 um core), the top a 451.98 x 225.99 um die. The figures below come from the runs named in the table, which are recorded in `runs/` (run table `runs/table.csv`); the bank's figures come from the RTL and scripts of the commit that carries this README, and the top's run t8 from commit 468df8e, whose RTL and flow are the same except for the timing ECO stage and the global-route adjustment added after it, which t8 did not use. The bank is signed off; the top is not.

Closed:
- Function at the ports: the testbench passes all twelve runs on the RTL, with 100% line and branch coverage, and the mutant draw passes its bars (`make ci`). Every store is acknowledged on its port, so that a sender can release a quad after its stores (design review, section Second review).
- The bank partition routes to GDS with no router violation and positive setup and hold at SS and FF after extraction, with no SLVT cell. Its whole sign-off run on r9 gives SIGNOFF PASS (27 checks passed, 7 not applicable; repeated with the current bench and recorded in `runs/signoff.csv`, see `runs/bank_signoff.rst`).
- The top's outline, bank rows and channels pass `scripts/check_outline.py`, and its clock tree is balanced branch by branch after the builder (`runs/top_clock_balance.rst`): the spread of register arrivals fell from 334 ps (t7) to 70.7 ps at SS and 50.6 ps at FF (t8).

Open:
- The top is not routed. Run t8 reached global route with no overflow, setup -27.6 ps (the new acknowledge bit crossing the die in one cycle) and hold met; its detailed route left 18,462 violations after a 48.5-minute first pass 3,300 after a 62-minute second pass and 2,697 after a 33-minute third, mostly on M2 and M3, and was still running at the end of this pass (`runs/top_route.rst`). The top's GDS, its whole sign-off run, flat timing with extracted parasitics and the scan shift of its final netlist wait for it. Each miss stands in `signoff/pending`.
- The top is over its planned 18,000 cells: 29,176 cells at synthesis (t8), within the 36,000-cell ceiling that sign-off's size check holds (it passes on t8), and about 42,400 standard cells without taps at global route, because the scoreboard takes about 14,000 cells at the smallest accepted depth and the strips need about 15,000 buffers.
- The clock spread at SS (70.7 ps) is over the 55.6 ps limit of our clock report; what is left lies inside the clock gates' own subtrees.
- `make signoff` exists but has not been run in full; the top's detailed route alone takes longer than the rest of this pass.
- Every timing figure that involves the SRAM macros rests on their typical-only Liberty view with a 10% derate, so it is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | bench `test=workload` |
| ordering check rate | 2 per cycle | 2.000 | bench `test=workload` |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7) | bench, all runs |
| core clock, bank | 1.111 ns at SS | WNS +90.7 ps, TNS 0; sign-off slack passes | bank r9, whole sign-off run |
| hold, bank | met at FF | +15.0 ps, clock skew 14.4 ps | bank r9, whole sign-off run |
| core clock, top | 1.111 ns at SS | -27.6 ps (TNS -51.7 ps) at global route, estimated parasitics; not routed | top t8 global route |
| hold, top | met at FF | met to the 10 ps margin at global route; not extracted | top t8 global route |
| SLVT instances | none | bank netlist and GDS: 0 (9,547 RVT, 3,819 LVT); top global-route netlist: 0 (30,034 RVT, 18,868 LVT) | bank r9, top t8, `scripts/vt_count.py` |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | bank r6 placement, kept by r9; `scripts/check_outline.py` |
| top outline | 2:1, long west to east | 451.98 x 225.99 um | top t8, `scripts/check_outline.py` |
| channels between partitions | at most 12 um | 4.04 to 4.09 um (columns), 10.26 um (rows) | top t8, `scripts/check_outline.py` |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | bank routed on M1 to M6 with no router violation; top global route on M2 to M7, M8 and M9 supply only | bank r9, top t8 |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29% on VDD and VSS; top not yet measured (feed points of 50 um bumps given) | bank r9, whole sign-off run |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, about 13,370 routed; top 29,176 synthesized, about 42,400 without taps at global route | bank r9 whole run, top t8 (`signoff run --only size`) |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops, all 955 shifted; top: eight chains of 694 to 696 flops and the 32 bank chains at its ports, all 13,206 flops shifted | `scripts/scan_shift.sh` on the bank's final netlist (r9), and on the top's global-route netlist (t8) with it |
| reset | no control output unknown after reset | passes on the RTL and on the netlists of the top (t8 global route) and the bank (r9 final) | `scripts/reset_x.sh` |

## Building

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (in `$FLOW_HOME`, default /opt/orfs/flow) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur (Debian package) for the protocol models. The ASAP7 kit is read from the flow's platform folder; `make platform` builds a run-time copy without SLVT views under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of design, bench, coverage and mutants, the four-state reset check, the bank flow through global placement with the floorplan check and early sign-off, and the top synthesis with early sign-off |
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (outside CI, about two minutes) |
| `make platform` | the SLVT-free ASAP7 platform |
| `make bank BANK_STAGE=finish` | the bank partition to GDS |
| `make bank-eco` | the bank's timing ECO on its routed database: a buffer for each clock leaf over the typical-corner slew limit, hold and setup repair, every wire routed again, then the final report and GDS |
| `make bank-views` | the bank's LEF and Liberty views for the top, one corner per session |
| `make top TOP_STAGE=finish` | the top level to GDS on the bank's views (`make top-eco` then repairs the last timing misses on the routed database) |
| `make signoff` | every level rebuilt from a clean build to GDS, both sign-off runs and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make vt-count` | RVT, LVT and SLVT instance counts of each level's final netlist and GDS |
| `make floorplan-check` | the placed bank held to its floorplan and scan targets |
| `scripts/flat_timing.sh CORNER MODE` | flat timing of the top with its eight banks from both levels' final netlists and SPEFs, with the bank alone beside it |
| `scripts/check_outline.py` | the top's outline, bank rows, channels and layers, and the bank's utilization |
| `scripts/clock_report.tcl` | clock arrivals by branch, insertion delay and skew of a level |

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
