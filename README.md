# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Bank partition after detailed placement](runs/tmem_bank_place.png)

![Bank partition after routing, run r11](runs/tmem_bank_final.png)

![Top level after routing, run t9: banks, pins, routing and the congestion map](runs/tmem_final.png)

## Status

This is the first full pass: both levels at full size from the frozen RTL to routed GDS, with a whole sign-off run of each. The RTL is frozen (specification, section RTL freeze) with the outlines fixed: the bank is an 82.89 x 61.56 um die (80.73 x 57.24 um core), the top a 451.98 x 225.99 um die. The figures below come from the runs named in the table, recorded in `runs/` (run table `runs/table.csv`): bank run r11 (`runs/bank_eco.rst`) and top run t9 (`runs/top_t9.rst`), both built from an empty build folder with the flow of commit 17a4019, which differs from this README's commit only in records. The bank is signed off; the top is not.

Closed:
- Function at the ports: the testbench passes all twelve runs on the RTL, with 100% line and branch coverage, and the mutant draw passes its bars (`make ci`). Every store is acknowledged on its port, so that a sender can release a quad after its stores (design review, section Second review).
- The bank partition routes to GDS with no router violation, and its whole sign-off run on r11 gives SIGNOFF PASS (27 checks passed, 7 not applicable; recorded in `runs/signoff.csv`). A clean rebuild (r10) had failed the clock slew at the typical corner on one clock leaf; the bank's timing ECO stage (`make bank-eco`) repaired it.
- The top routes to GDS (t9) on M2 to M7 with the M8 and M9 mesh, and its scan chains shift all 13,206 flops of both levels in the final netlists; reset leaves no control output unknown on the RTL and on both final netlists; no SLVT cell in any final netlist or GDS; outline, rows and channels pass `scripts/check_outline.py`.

Open (each in `signoff/pending` with its figure):
- The top's detailed route stopped at its cap of four passes with 107 violations (M3 shorts 47, M2 end-of-line 21), converging fast (1,821 before the last pass); the next run routes without the cap.
- Top timing after extraction (flow's final report, t9): setup -55.0 ps at SS (a request-crossbar register launched late through a clock wire of 202 ps slew) and hold -12.1 ps at FF; the top's timing ECO routes every wire again and was not run.
- The top's clock spread after routing is 125.1 ps at SS and 108.5 ps at FF against our 55.6 ps limit; the bank's is 61.3 ps at SS after its ECO's leaf buffer (`scripts/clock_report.tcl`).
- The top's whole sign-off run (t9) fails only on items listed in `signoff/pending`: constant `grant_id[5]` and `grant_id[11]` (by construction: 24 entries in 6-bit ids), the router's 104 leftovers (with 4 DRC markers and 5 LVS shorts at them), static IR drop 5.11% on VDD against 2.5%, setup -55.0 ps and hold -24.2 ps, clock slew 216.9 ps at TT on 187 pins, and slew on 420 pins at SS. Gate-level simulation, equivalence, crossings, placement, macros, grid, power, corners, parasitics and levels pass (`runs/top_t9.rst`).
- `make signoff` has not been run as one command; the stages it runs add up to about 6.9 hours of wall time in this pass, run one by one (`runs/top_t9.rst`).
- Every timing figure that involves the SRAM macros rests on their typical-only Liberty view with a 10% derate, so it is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | bench `test=workload` |
| ordering check rate | 2 per cycle | 2.000 | bench `test=workload` |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7) | bench, all runs |
| core clock, bank | 1.111 ns at SS | WNS +30.6 ps, TNS 0; sign-off slack passes | bank r11, whole sign-off run |
| hold, bank | met at FF | +19.0 ps; clock skew 58.6 ps, port registers 7.0 ps | bank r11, whole sign-off run |
| core clock, top | 1.111 ns at SS | -55.0 ps after extraction (flow's final report); -3.6 ps at global route | top t9 |
| hold, top | met at FF | -12.1 ps after extraction (flow's final report); -20.1 ps on one scan input at global route | top t9 |
| SLVT instances | none | bank netlist and GDS: 0 (9,649 RVT, 3,823 LVT in the netlist); top netlist and GDS: 0 (30,666 RVT, 12,542 LVT in the netlist) | bank r11, top t9, `make vt-count` |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | bank r11 placement, `make floorplan-check` |
| top outline | 2:1, long west to east | 451.98 x 225.99 um | top t9 final, `scripts/check_outline.py` |
| channels between partitions | at most 12 um | 4.04 to 4.09 um (columns), 10.26 um (rows) | top t9 final, `scripts/check_outline.py` |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | bank routed on M1 to M6 with no router violation; top routed on M2 to M7 with 107 router violations left, M8 and M9 supply only | bank r11, top t9 |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29% on VDD and VSS; top 5.11% on VDD and 4.63% on VSS with the feed points of 50 um bumps (fails) | bank r11 and top t9, whole sign-off runs |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, 13,472 placed; top 29,176 synthesized, 43,208 placed without taps | bank r11 and top t9, whole sign-off runs |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops, all 955 shifted; top: eight chains of 694 to 696 flops and the 32 bank chains at its ports, all 13,206 flops shifted | `scripts/scan_shift.sh` on the final netlists of bank r11 and top t9 |
| reset | no control output unknown after reset | passes on the RTL and on the final netlists of the top (t9) and the bank (r11) | `scripts/reset_x.sh` |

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
| `make top TOP_STAGE=finish` | the top level to GDS on the bank's views (`make top-eco` then repairs the last timing misses on the routed database; it routes every wire again, a whole detailed route at the top, and has not been run) |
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
