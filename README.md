# Ruian-TMEM

Ruian-TMEM is the tile memory and raster-order scoreboard of a mobile GPU shader core. It holds the current tile's per-pixel multisample data as programmable image-block fields (fp32, fp16x2, unorm8x4) and serves the same 32 KB as workgroup memory for compute. Four quad accesses and two ordering checks are accepted every cycle. The block is built as eight identical bank partitions (`tmem_bank`, four 128x64 SRAM macros each) under a top level (`tmem`) that holds the request and return crossbars, the configuration registers and the ordering scoreboard. It targets ASAP7 at 900 MHz without SLVT cells.

![Floorplan of the 40-entry top, run t18: banks, fences, regions and pin groups, drawn from its global-route database](runs/tmem_plan_t18.png)

Release 1.4 is the signed-off release. Its scoreboard has 24 entries, and it is built from commit d5184c9, which main's history holds as the second parent of merge 0f77d15 (`git checkout -b release-1.4 d5184c9` names it): a clone at that commit, then `make signoff`, rebuilds it with the RTL and flow of runs t19 and r19, which are those of release 1.3 (commit c96f7f1, on main). Main holds the 40-entry derivative, the accepted depth nearest the planned size of about 200,000 cells. Its RTL is frozen at 40 entries with a 483.84 x 241.92 um die, and its first full pass (runs t18 and r18, commit d3b98fe) is **not signed off**. What it leaves open is listed under Status.

Release 1.4 differs from release 1.3 only in its shift-mode constraints, their check and the interface rules of the current interface specification. Its hand-off set replaces release 1.3's, whose shift-mode SDCs leave every register behind a clock gate untimed (below).

## Targets and results

### Main, 40 entries: first full pass, not signed off

Run t18 with bank run r18 is `make signoff` on a clean clone of commit d3b98fe from an empty build folder, through GDS without the top's ECO, which was stopped for time; the project's checks, flat timing and the top's sign-off run were then run on its database (`runs/top_t18.rst`). The bank is as released and r18 repeats r17's figures.

| target | specification | measured at 40 entries | source |
|---|---|---|---|
| access and check rates | 4 and 2 per cycle at 24 to 40 entries | 4.000 and 2.000 at 24, 32 and 40 | sign-off `bench` at 40, `scripts/bench_depth.sh` at 24 and 32 in CI |
| load and grant latency | load at most 9 cycles, fixed; grant 4 cycles | loads 7 and grants 4 in every run at 24, 32 and 40 | the same |
| placed timing of the frozen RTL | within about 5% of the period at SS | -3.3 ps at SS after the flow's setup repair (-717.5 ps for the 24-entry structure at 40, before repair) | `make top-timing`, placement trials d40d and d40 |
| core clock, top | 1.111 ns at SS | setup -174.3 ps at SS in `func`, 346 endpoints (**open**) | sign-off `slack`, t18 |
| hold, top | met at FF | -20.8 ps at FF, -28.0 ps at SS (**open**) | sign-off `slack`, t18 |
| slew | 0.32 ns | 65 pins over at SS, worst 0.770 ns (**open**) | sign-off `electrical`, t18 |
| clock slew, port skew, spread | 60 ps, 55.55 ps, 55.6 ps | 159.8 ps on 11 leaves, 63.5 ps, 99.5 ps at SS (**open**) | sign-off `clocks`, `scripts/clock_report.tcl`, t18 |
| flat timing | met | fails with the top's own misses; inside the banks flat equals alone | `scripts/flat_timing.sh`, t18 with r18 |
| SLVT instances | none | 0; top netlist 40,985 RVT and 18,832 LVT | `make vt-count`, t18 |
| top outline | 2:1, long west to east | 483.84 x 241.92 um, 2.0000 (the locked die area is the 24-entry one, `signoff/pending`) | `scripts/check_outline.py`, t18 |
| static IR drop, top | 2.5% | 2.06% VDD (14.4 mV), 1.87% VSS (13.1 mV) | sign-off `ir`, t18 |
| cells, top | 36,000 ceiling, 54,000 at synthesis | 46,002 synthesized, 59,817 at the end of global route | sign-off `size`, flow logs, t18 |
| scan | chains of at most 1,000 flops | top chains of 987; all 15,534 flops shifted | `scripts/scan_shift.sh`, t18 |
| reset | no control output unknown after reset | passes on the RTL and the final netlists | `scripts/reset_x.sh`, t18 |
| `make signoff` | about five hours | 4 h 46 min through GDS with the ECO stopped; the sign-off steps after it took about 35 min, and the top's sign-off run ends in SIGNOFF FAIL (24 passed) | t18 |

### Release 1.4, 24 entries: signed off

Release 1.4 is release 1.3 with its shift-mode constraints mended and the interface rules of the current interface specification. Release 1.3's shift mode held the `scan_en` port at 1, which also drives every clock gate's SE pin; the timer passes no clock edge through a gate whose SE is constant, so every register behind a clock gate went untimed in shift mode. Shift mode now holds the scan flops' SE pins at 1 and leaves `scan_en` free (`constraints/`, checked by `scripts/shift_clocks.tcl` in `make signoff` and `make handoff`). Release 1.4 is signed off from one `make signoff SIGNOFF_RECORD=1` on a clean clone of commit 9619a56 from an empty build folder: top run t19 and bank run r19 (`runs/top_t19.rst`). The run was stopped for time after the top's GDS and resumed in the same build folder from the top's timing ECO, the step that follows. `signoff run --release` on the same databases passes at both levels (bank 29, top 30 passed). The RTL, flow and layout are release 1.3's: every figure that the sign-off runs record equals t17 and r17 except the count of timed endpoints, which the mended shift mode raises. Every figure below comes from t19 and r19, from their whole sign-off runs or from the project's checks on their final databases, unless the row says otherwise. The hand-off set for chip integration was written from the same two databases (`make handoff HANDOFF_RUN=t19 HANDOFF_BANK_RUN=r19`), and `runs/signoff.csv` holds the figures that both sign-off runs recorded. Figures that involve the SRAM macros rest on their typical-only Liberty view with a 10% derate, so they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| access rate, conflict-free | 4 per cycle | 4.000 | sign-off `bench`, `test=workload`, top run t19 |
| ordering check rate | 2 per cycle | 2.000 | sign-off `bench`, `test=workload`, t19 |
| load latency, conflict-free | at most 9 cycles, fixed | 7 in every run (min 7, max 7) on the RTL; every test passes on the final netlists of both levels | sign-off `bench` and `gatesim` of r19 and t19 |
| core clock, bank | 1.111 ns at SS | setup +83.7 ps at SS, +182.4 ps at TT, +223.9 ps at FF in `func`; +3,213.5 ps at SS in `shift`; TNS 0 | sign-off `slack`, r19 |
| hold, bank | met at FF | +13.5 ps at FF, +24.1 ps at TT, +39.3 ps at SS | sign-off `slack`, r19 |
| core clock, top | 1.111 ns at SS | setup +5.2 ps at SS, +146.1 ps at TT, +210.7 ps at FF in `func`; +3,435.9 ps at SS, +3,908.9 ps at TT, +4,141.6 ps at FF in `shift` (`scan_en` into a clock gate's SE pin) | sign-off `slack`, t19 |
| hold, top | met at FF | +8.8 ps at FF, +15.0 ps at TT, +25.7 ps at SS, the same in both modes | sign-off `slack`, t19 |
| slew and capacitance | 0.32 ns, Liberty capacitance | no pin over at either level; top worst 0.298 ns at SS, bank 0.224 ns | sign-off `electrical`, r19 and t19 |
| clock slew | 60 ps at TT | bank 31.7 ps, top 49.4 ps | sign-off `clocks`, r19 and t19 |
| port register skew | 55.55 ps | bank 7.2 ps, top 17.1 ps at SS | sign-off `clocks`, r19 and t19 |
| clock spread over all registers | 55.6 ps (5% of the period) | bank 19.0 ps at SS, 13.0 ps at FF; top 55.3 ps at SS (701.6 to 756.9 ps), 43.9 ps at FF | `scripts/clock_report.tcl` in `make signoff`, r19 and t19 |
| flat timing, top with banks | met | passes at SS and FF in `func` and `shift`: setup +3.5 ps and hold +25.7 ps at SS in `func`, hold +8.8 ps at FF; inside the banks flat equals alone | `scripts/flat_timing.sh` in `make signoff`, t19 with r19 |
| SLVT instances | none | bank: 0 in netlist and GDS (netlist 9,601 RVT, 3,822 LVT; GDS with fill, tap and decap cells 19,183 RVT, 9,900 LVT); top: 0 in netlist and GDS (netlist 26,428 RVT, 13,064 LVT; GDS 121,163 RVT, 148,020 LVT) | `make vt-count` in `make signoff`, r19 and t19 |
| partition utilization | 54% | 54.0% at placement, cells and macros over the core | `make floorplan-check` in `make signoff`, r19 |
| top outline | 2:1, long west to east | 451.98 x 225.99 um, 2.0000; column channels 4.04 to 4.09 um, row channel 10.26 um (at most 12 um) | `scripts/check_outline.py` in `make signoff`, t19 |
| routing layers | bank M1 to M6; top M1 to M7, M8 and M9 power | no router violation, open or short at either level; no bank net above M6, no top signal above M7 | sign-off `routing`, r19 and t19 |
| DRC and LVS | clean | DRC passes on the windows drawn (bank 36 of 63, top 212 of 1,058); LVS passes at both levels (traced to the cells' pins, no LVS deck in the kit) | sign-off `drc` and `lvs`, r19 and t19 |
| static IR drop | 0.5% bank, 2.5% top, 3% in all | bank 0.29% VDD, 0.29% VSS; top 1.93% VDD, 1.73% VSS with the feed points of 50 um bumps and 16 um pads | sign-off `ir`, r19 and t19 |
| power | (no limit) | bank 31.56 mW; top 279.1 mW with each bank at its own figure, 252.5 mW of it in the macros (100% of pins annotated at both levels) | sign-off `power` at TT, `test=workload`, r19 and t19 |
| cells | bank 23,000, top 18,000 planned (ceilings 46,000 and 36,000) | bank 11,603 synthesized, 11,260 after detailed placement, 13,423 at the end; top 29,176 synthesized, 33,350 after detailed placement, 38,913 after global route, 39,492 after the ECO (sign-off counts 10,517 and 26,328 without buffers and ties) | sign-off `size` and figures, flow logs, r17 and t17 |
| buffers and inverters, top | (no limit) | 12,824 buffers and 3,903 inverters: 2,316 strip repeaters, 3,799 other repair, 1,446 port, 3,721 hold, 20 clock trunk, 707 and 266 clock tree, 815 clock balance, 3,637 inverters from synthesis | `scripts/buffer_count.tcl` on t19's final database |
| scan | full scan, chains of at most 1,000 flops | bank: four chains of 238 and 239 flops (955); top: eight chains of 694 to 696 flops of its own and the 32 bank chains at its ports; all 13,206 flops shifted | `scripts/scan_shift.sh` in `make signoff`, final netlists of r19 and t19 |
| reset | no control output unknown after reset | passes on the RTL and on the final netlists of both levels | `scripts/reset_x.sh` in `make signoff`, r19 and t19 |
| `make signoff` | about five hours | **over on this machine**: 8 h 13 min of steps on 15 cores with two ECO rounds, on a machine that ran the flow 1.8 to 2.4 times slower by step than t17's, where release 1.3's run took 4 h 9 min (14,981 s) as one command; SIGNOFF PASS at both levels (bank 27 with the lock run apart, top 29 passed), every project check passes | t19 and r19; t17 and r17 |
| hand-off views against the full layout | within 5 ps a port group | 35 of 36 port groups within 5 ps at SS and FF; input setup of `req` at FF reads 6.3 ps optimistic in the view on `req_valid[1]`, whose first net is long (**open**, `signoff/pending`) | `make handoff-boundary` on the hand-off set of t19 and r19, line for line as on t17 and r17's |

### Earlier releases

| release | runs | commit | outcome |
|---|---|---|---|
| 1.0 | bank r13, top t13 | 46ce68d | bank signed off; the top met setup and missed hold, slew, clock slew and the spread (`runs/top_t13.rst`) |
| 1.1 | bank r13, top t13f | a83dbae | the top signed off after two timing ECO rounds by hand on t13's database (`runs/top_t13e.rst`) |
| 1.2 | bank r16, top t16 | 4a0b833 (flow of 52cdf20) | both levels signed off from one `make signoff` in 3 h 41 min (`runs/top_t16.rst`); the hand-off views were still those of t13f and r13 |
| 1.3 | bank r17, top t17 | c96f7f1 (flow of 52cdf20) | both levels signed off from one `make signoff` in 4 h 9 min (`runs/top_t17.rst`); its hand-off shift SDCs hold `scan_en` at 1 and leave every register behind a clock gate untimed in shift mode |

Run t17 repeats t16 in every stage and sign-off figure, as did a repeat of the release run on a clean clone of 358c265 (runs r16n and t16n in `runs/table.csv`, 3 h 44 min), and t19 repeats t17 on another machine, so the flow repeats at its pinned thread counts.

## Status

Release 1.4 (24 entries, commit d5184c9): both levels are signed off in both modes from one `make signoff` (runs t19 and r19, stopped after the top's GDS for time and resumed from its ECO in the same build), and its hand-off set, run records and `runs/signoff.csv` name those runs. Its outlines are those of release 1.3: an 82.89 x 61.56 um bank (80.73 x 57.24 um core) and a 451.98 x 225.99 um top.

Main (40 entries): the RTL is frozen at 40 entries with a 483.84 x 241.92 um top die (specification, section RTL freeze at 40 entries), and the bank is as released. The bench passes at 24, 32 and 40 entries with 4 accesses and 2 checks per cycle, loads at 7 cycles and grants at 4, and the frozen RTL places at -3.3 ps at SS after the flow's setup repair (placement trial d40d, within 5% of the period). The first full pass, run t18 with bank run r18, is described in `runs/top_t18.rst`. What is open on main:

- Timing of the top before any ECO (run t18): setup -174.3 ps at SS on 346 endpoints, hold -20.8 ps at FF, 65 slew pins, clock slew on 11 leaves, port skew 63.5 ps and a spread of 99.5 ps, so flat timing fails too (`signoff/pending`). The worst setup paths are compares whose new-row bit runs about 700 ps of repeated wire to a far row of the dependency matrix, launched from gated check registers whose clock arrives about 110 ps late. Placement read -3.3 ps after repair, and global route -196 ps on 35 endpoints.
- The top's ECO step was stopped as it started, for time, so no ECO round has run at 40 entries and `make signoff` has not yet run whole at this size (`top-eco` in `signoff/pending`). The detailed route to GDS took 1 h 57 min and peaked at 44.3 GB of the machine's 47 GB, so an ECO round on 14 threads may need fewer threads.
- The locked die-area goal holds the 24-entry outline (`tmem:goals:die_area_um2`), and `runs/signoff.csv` holds release 1.4's figures (`tmem:record`, `tmem_bank:record`) until a release at 40 entries is locked and recorded.

What is open or known to be weak in both:

- `make signoff` of release 1.4 took 8 h 13 min of steps on a machine that ran the flow 1.8 to 2.4 times slower by step than t17's, over the five hours the specification plans (t17 took 4 h 9 min), and it was stopped after the top's GDS and resumed from the ECO, so it did not run as one command.
- The top's Liberty view against the full layout (`make handoff-boundary` on the hand-off set of t19 and r19, as on t17 and r17's): 35 of 36 port groups within 5 ps. Input setup of `req` at FF reads 6.3 ps optimistic on `req_valid[1]`, whose 16.47 fF first net the view carries only as a lumped pin load; the checks are counted from the first loads, which leaves out that wire's delay (`signoff/pending`, `runs/handoff_boundary.rst`).
- The ECO's detailed route visits every worker of the die in its first passes however few nets it routes, and new nets are priced by no parasitics until the final extraction (design review T16), which is why it runs with 10 ps margins. The path through a new session after DRT-1231 has not yet been met in a run (t16, t17 and t19 met none).
- Survivors of the mutants checks (`runs/bench_mutants.rst`): six are proved equal to the design at the bank's ports and macro pins (`make formal`), one more is caught by a new test, and six stay listed as weaknesses. Each of those six changes only what the bank shows at its own ports in cases that the top never reads (the bank's reset register stuck inactive, the bank's `rsp_valid` set in reset, output registers loaded between responses, a read on every store, format code 3, which the top never sends), so no test of the top's ports can catch them, and no bench of the bank alone exists. At 40 entries the default draw leaves one survivor, the first of the equal ones.
- The workload's releases follow their grants closely, so it holds about 14 scoreboard entries at every depth. The `full` run fills the scoreboard and holds it within six entries of full at about 1.3 checks per cycle (its sender often lets the unreserved count fall to one), so no run sustains two checks per cycle with the scoreboard near full. The bench of release 1.4 has no `full` run.
- The hand-off views model the SDC's `BUFx4_ASAP7_75t_R` drivers on the top's inputs. A driver into the view's lumped pin load differs from one into the routed net (3.0 ps on `req_op[4]` at SS in t13f), and an integration that drives the inputs with another cell moves the boundary by the change in the first stage's delay (Ruian-TMEM integration notes, section Port budgets and timing views).
- Release 1.4's limiting path is an input into an early clock gate: `req_op[8]` into the enable of `u_req_xbar/gen_port[2].gen_slot[0].u_entry_gate/u_icg` at +5.2 ps at SS, the gate's clock arriving about 161 ps before the registers' reference (integration notes, same section).

## Building

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (in `$FLOW_HOME`, default /opt/orfs/flow) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, SymbiYosys (`sby`, with Yosys's `yosys-abc`) for the bank's equivalence proofs, and rumur for the protocol models (`apt-get install rumur` on Debian; it is not on the machine image). The ASAP7 kit is read from the flow's platform folder.

From a fresh clone, in this order:

1. `make ci` runs the test command (22 min 57 s on a clean clone of commit cdace56 with an empty HOME, on 8 cores beside another CI run, on a machine about twice as slow as t17's) and builds the platform on the way.
2. `make signoff` rebuilds both levels from an empty build folder, repairs the top's last timing misses with two rounds of its ECO and runs every sign-off step (4 h 9 min in run t17 and 8 h 13 min in run t19 on a slower machine at 24 entries, see below; at 40 entries run t18 reached GDS in 4 h 46 min before the ECO). `build/` may be a link to a larger disk.
3. `make handoff HANDOFF_RUN=t19 HANDOFF_BANK_RUN=r19` writes the views for chip integration from the final databases that `make signoff` left, and fails unless every shift SDC it writes passes `scripts/shift_clocks.tcl` (the release's runs are t19 and r19; `TOP_VARIANT` stays at its default, `base`, since the ECO rounds of `make signoff` write the top's final database there), and `make handoff-boundary` compares the top's view with the full layout.
4. `make model` checks the protocol models (needs rumur), and `make formal` proves the bank equal with and without each mutant in `formal/mutants/` (about 15 minutes a proof on one core; `make formal-selftest` shows the proof failing on the observable mutants in `tests/cases/`).

`make platform` builds the run-time ASAP7 platform in `build/platform/asap7` from the flow's platform folder. It copies the kit's Liberty, LEF and GDS views, Yosys maps and config.mk, leaving out the SLVT and SRAM-Vt views and the SLVT macros of the multi-bit flip-flop LEFs, and the copied config.mk refuses SLVT in `ASAP7_USE_VT`. A digest of the kit and the script keeps it from being rebuilt when nothing has changed. Before it replaces the platform, the script searches every file it wrote for an SLVT cell and stops if it finds one. `scripts/platform_check.py DIR` runs the same search on any platform folder and also fails on a leftover SLVT or SRAM-Vt file and on a config.mk without the refusal; `make platform-selftest` shows it failing on each of these bad inputs (`runs/bank_platform.rst`). `make vt-count` then confirms that no SLVT cell reached a final netlist or GDS.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of design, bench, coverage and mutants at 40 entries, short benches at 24 and 32 entries (`scripts/bench_depth.sh`) with their selftest, the four-state reset check, the platform check, the bank flow through global placement with the floorplan check and early sign-off, and the top synthesis with early sign-off |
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
| `make formal` | sequential equivalence of the bank with and without each mutant in `formal/mutants/` (SBY, `abc pdr`), `runs/bench_mutants.rst` |
| `make top-plan-image` | the floorplan picture of a top database (`TOP_PLAN_DB`, `TOP_PLAN_PNG`): banks, fences, regions and pin groups |
| `scripts/flat_timing.sh CORNER MODE` | flat timing of the top with its eight banks from both levels' final netlists and SPEFs, with the bank alone beside it |
| `scripts/check_outline.py` | the top's outline, bank rows, channels and layers, and the bank's utilization |
| `scripts/clock_report.tcl` | clock arrivals by branch, insertion delay and skew of a level |
| `scripts/shift_clocks.tcl` | a level timed in shift mode with its SDC: fails on a register or macro clock pin without a clock edge or a data pin without setup and hold checks (`make shift-clocks-selftest`) |
| `scripts/buffer_count.tcl` | a level's buffers and inverters by kind (strip repeaters, hold, clock tree, balance, repair, ports, synthesis) |

`make signoff` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores. After the clean step it builds the platform and the bank to GDS on 4 threads, and then the bank's views (`BANK_ECO=1` runs the bank's timing ECO between the two). The top then runs to global route on 10 threads beside the bank's sign-off run (`-j 4`), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended, followed by two rounds of the top's timing ECO on 14 threads, the second on the extraction of the first (`TOP_ECO_ROUNDS`; `TOP_ECO=0` leaves the ECO out). After the ECO, the top's sign-off run (`-j 8`), which reads the bank's sign-off report, runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step. `build/signoff/summary.txt` lists every step with PASS, FAIL or OPEN, its figure and its start, end and wall seconds, and ends with the total wall time; the command fails unless every step passed. A release run adds `SIGNOFF_RECORD=1`, which writes both sign-off runs to `runs/signoff.csv`. The record holds the figures written by runs t17 and r17, which equal those of t16 and r16.

Release 1.4's run of `make signoff SIGNOFF_RECORD=1` on a clean clone of commit 9619a56 (runs t19 and r19, `runs/top_t19.rst`) took 8 h 13 min of steps on a machine that ran the flow 1.8 to 2.4 times slower by step, and was stopped after the top's GDS and resumed from its ECO in the same build; each step's time is in the run record. One `make signoff SIGNOFF_RECORD=1` on a clean clone of commit 358c265 with an empty build folder (runs t17 and r17, `runs/top_t17.rst`) took 4 h 9 min on 15 cores and 47 GB and passed. Run t16 took 3 h 41 min with the same figures; t17's top steps ran beside other work and were slower. Its steps, from `build/signoff/summary.txt`:

| step | threads | wall time |
|---|---|---|
| platform | 1 | 2 s |
| bank to GDS | 4 | 26.2 min |
| bank views | 4 | 42 s |
| bank sign-off run, beside the top | `-j 4` | 7.5 min |
| top to global route | 10 | 35.0 min |
| top detailed route to GDS | 14 | 63.2 min |
| top timing ECO, two rounds | 14 | 99.4 min |
| project checks and flat timing, beside the top's sign-off run | 2 and 2 | 12.4 and 6.6 min |
| top sign-off run | `-j 8` | 25.2 min |

`make handoff` writes the views that chip integration receives, for the bank and the top, from each level's final database, whose database, SPEF and GDS are copied first. Under `build/handoff/LEVEL/` it writes the GDS (the top's holds the eight banks), an abstract LEF, Liberty views at SS, TT and FF with a `_min` view of each for hold (read with `read_liberty -max` and `-min`), the netlist with and without fill, tap and decap cells, the SPEF (one extraction rule set serves all three corners), and the SDC of each mode at each corner. `build/handoff/manifest.tsv` lists every file with its level, kind, run, commit and sha256; `HANDOFF_RUN` and `HANDOFF_BANK_RUN` name the runs. The target fails on a missing or empty input or view (`make handoff-selftest`). `make handoff-boundary` times the top's view as a black box with the func-mode port budgets and fails when a port group differs from the full layout by more than 5 ps (`make handoff-boundary-selftest`, `runs/handoff_boundary.rst`). The view's arcs and checks are tables of the output load only, so they keep the input slews of the session that writes them. The top's views are therefore written with the slew that the SDC's driver (`BUFx4_ASAP7_75t_R`) gives each input, and their input checks are measured behind those drivers, both in a session of their own before the Liberty session; an integration that drives the top otherwise should expect its boundary to move by the change in the first stage's delay. On release 1.4's set of t19 and r19 (36 files in 36 min, three sessions side by side, on the slower machine) every shift SDC passes `scripts/shift_clocks.tcl`, and the comparison is that of release 1.3's set of t17 and r17 line for line: 35 of 36 port groups are within 5 ps; input setup of `req` at SS, 5.4 ps pessimistic on t13f's set, reads 0.5 ps, and input setup of `req` at FF reads 6.3 ps optimistic on `req_valid[1]` (**open**, `signoff/pending`, `runs/handoff_boundary.rst`).

`.ci/run` runs `make ci` on a clean checkout; on a clean clone of commit cdace56 with an empty HOME it took 22 min 57 s on 8 cores and passed, beside a CI run of release 1.4's commit d5184c9 on 8 more, which passed in 15 min 44 s. In CI the top's early sign-off runs without the bank's Liberty views, which only the bank's routed database gives, so paths into and out of the banks are judged there only in the full runs.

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
