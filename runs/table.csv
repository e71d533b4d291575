level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_note
tmem_bank,r1,synth,,,,,,2410.7,11664,"first synthesis at SS, LVT then RVT; area includes the macros' Liberty area"
tmem_bank,r1,place,0.127,0.000,-0.003,1.28 placer,,2489,11308,"core 68.04 x 72.36 um, utilization 50.5%; hold with ideal clocks before repair"
tmem_bank,r2,place,0.136,0.000,-0.001,1.12 placer,,2500,11333,"core 63.612 x 72.36 um re-derived for 54%, utilization 54.3%"
tmem_bank,r3,place,0.137,0.000,-0.004,1.14 placer,,2497,11305,"same outline, RTL with 955 flops"
tmem_bank,r3,cts,0.067,0.000,0.010,,,2544,12211,"propagated clocks, port delays from the mean register arrival; 619 hold buffers"
tmem_bank,r4,place,0.115,0.000,-0.005,1.12 placer,,2495,11283,"RTL with 955 flops, core 63.612 x 72.36 um, utilization 54.2%"
tmem_bank,r4,cts,0.066,0.000,0.010,,,2540,12355,"793 hold buffers; clock latency 244 ps at SS"
tmem_bank,r4,grt,0.027,0.000,0.010,0,,2599,12376,"global route only, 20% of resources; worst path atomic ALU to macro write data"
tmem_bank,r5,grt,0.027,0.000,0.010,0,,2599,12376,"r4 with the flow checks and global_connect after placement and the tree; same figures"
tmem_bank,r6,place,0.137,0.000,-0.001,0.98 placer,,2496,11263,"row outline: macros in one row on the south edge, core 80.73 x 57.24 um, utilization 54.0%"
tmem_bank,r6,cts,0.086,0.000,0.010,,,2605,12396,"856 hold buffers; free registers 247 to 256 ps at SS, gated 207 to 265"
tmem_bank,r6,grt,0.049,0.000,0.010,0,,2606,12408,"17.7% of resources; worst path a4_forward byte mux and lane 0 ALU to the write register"
tmem_bank,r6,route,,,,,0,2606,12408,"detailed route clean after 7 iterations, 43 min on 4 threads"
tmem_bank,r6,final,0.068,0.000,0.002,,0,2606,12408,"extracted, one corner a session; hold at FF on macro read inputs; GDS written"
tmem_bank,r7,place_gp,,,,,,2496,11263,"CI target from a clean build to global placement, floorplan check and early sign-off pass, 3.8 min on 8 threads"
tmem,t1,synth,,,,,,5057,37784,"banks as black boxes on a stand-in abstract of 104 x 78 um; standard cells only; 4 min 12 s"
tmem,t1,floorplan,,,,,,,,"planned outline 477.36 x 238.68 um: west fence 23.1 um wide at 88%, west region re-derived from cell area"
tmem,t2,place_gp,-1.223,-3167.250,,,,6835,53295,"die 494.64 x 247.32 um, west fence 41 um at 49%; detailed placement stopped with DPL-0017; flow mode"
tmem,t3,place,-0.233,-13.997,,,,4980,39300,"bank abstract 82.89 x 61.56 um, die 468.18 x 234.09 um; fences released before legalization; func SS ideal clocks"
tmem,t4,place,-0.521,-40.229,0.003,,,4958,38804,"scoreboard fence a 63 um square, request strip 15 um; die 451.98 x 225.99 um"
tmem,t5,place,-0.274,-12.451,0.003,,,4939,38542,"first metadata stage and its gates in the request fence"
tmem,t6,place,-0.067,-0.184,0.003,,,4935,38514,"east port logic in the east fence, scan_en at the shift period in the flow; floorplan and placement 22 min on 4 threads"
tmem,t6,place_repair,0.002,0.000,0.003,0,,4935,38512,"setup repair on the placement; global route of the placement without overflow"
tmem_bank,r8,cts,0.094,0.000,0.018,,,2667,13326,"r6 placement; macro clock pins on the register tree, clock wires estimated on M5, hold margin 20 ps; 1813 hold buffers; clock gates 107 to 114 ps at SS"
tmem_bank,r8,grt,0.066,0.000,0.020,0,,2669,13350,"18.3% of resources; worst path a4_forward to the write register"
tmem_bank,r8,route,,,,,0,2669,13350,"detailed route clean after 6 iterations, 38.8 min on 4 threads"
tmem_bank,r8,final,0.089,0.000,0.016,,0,2669,13350,"extracted; hold at FF on a scan input; clock skew 14 ps; IR drop 0.54% at a macro clock buffer, over 0.5%"
tmem,t7,place,-0.052,-0.109,0.016,,,4972,38789,"top's eight chains stitched, 694 flops each and 690 in chain 39; ideal clocks, no placement repair"
tmem,t7,cts,-0.037,-0.098,-0.218,,,5181,40026,"setup repair only; banks balanced to the register mean within 25 ps, registers spread 530 to 864 ps"
tmem,t7,grt,,,,0,,,,"global route of the t7 tree without repair, 18.7% of resources; timing not read"
tmem_bank,r9,cts,0.094,0.000,0.018,,,2669,13354,"r8 with each macro clock buffer under the power strap nearest to the macro's clock pins; 1841 hold buffers"
tmem_bank,r9,grt,0.064,0.000,0.020,0,,2670,13366,"18.4% of resources; 12 hold buffers"
tmem_bank,r9,route,,,,,0,2670,13366,"detailed route clean after 5 iterations, 48.2 min on 4 threads on a shared machine"
tmem_bank,r9,final,0.091,0.000,0.015,,0,2670,13366,"extracted; clock skew 14 ps; IR drop 0.29%; every sign-off check passes"
tmem,t8,place,0.003,0.000,0.004,,,5023,39139,"frozen RTL (store acknowledgement, east reset copy); ideal clocks, flow's figures; cells include 6489 taps"
tmem,t8,cts,0.001,0.000,-0.020,,,,,"tree of trial F and the branch balance (413 buffers); 654 hold buffers, hold left 20 ps short of the 10 ps margin; spread 70.7 ps at SS"
tmem,t8,grt,-0.028,-0.052,0.010,0,,5877,48902,"18.7% of resources, no overflow; 187 more hold buffers; worst setup issue_acknowledge[3] to the return crossbar"
tmem,t8,route,,,,,2697,,,"first pass 48.5 min on 8 threads, 18,462 violations; second pass 62 min, 3,300; third pass 33 min, 2,697; still running at the end of the session"
tmem_bank,r10,final,0.082,0.000,0.016,,0,,,"clean rebuild on 8 threads (r9 was built on 4 from the r6 placement); flow's final report; sign-off fails clock slew at TT, 86.8 ps on 16 registers of one leaf 40 um from its buffer"
tmem_bank,r11,final,0.031,0.000,0.019,,0,,13472,"r10 after make bank-eco: one clock leaf buffer, 50 hold buffers, every wire routed again (clean); sign-off figures; SIGNOFF PASS"
tmem,t9,cts,0.000,0.000,0.010,,,,,"clean build with bank r10's views; branch balance 509 buffers; 3873 hold buffers to the 10 ps margin; flow's figures"
tmem,t9,grt,-0.004,-0.008,-0.020,0,,,49697,"bank r11's views; 20.9% of resources, M2 33.0%, M3 20.5% with the M2/M3 adjustment; hold repair capped at 730 buffers; cells include 6489 taps"
tmem,t9,route,,,,,107,,,"14 threads, capped at four passes: 15,676 / 2,308 / 1,821 / 107 violations in 111 min"
tmem,t9,final,-0.055,-2.885,-0.024,,104,,43208,"sign-off figures after extraction; SIGNOFF FAIL only on stale pending rows; open: structure, routing, ir 5.11%, drc, lvs, slack, clocks, electrical"
tmem_bank,r12,grt,0.058,,,0,,,,"clean build on 4 threads, same placement as r10; 4 leaf clock buffers moved to their registers (clock_leaves.tcl)"
tmem_bank,r12,route,,,,,0,,,"5 passes: 4474 / 562 / 474 / 10 / 0 violations, 54 min on 4 threads"
tmem_bank,r12,final,0.084,0.000,0.013,,0,,13423,"sign-off figures; SIGNOFF PASS without the ECO; clock slew 31.7 ps, skew 19.3 ps, spread 19.0 ps SS"
tmem,t10,place,0.009,,,,,45919,,"clean build on bank r12's views, flow of e55825e; global placement without routability mode, 10.0 min; 20 clock gates split into 90; chains in 286 clock groups"
tmem,t10,cts,,,0.010,,,46089,,"balance target 909.8 ps (builder's 13 delay buffers ahead of the register tree), 908 balance buffers; 4295 hold buffers; flow's figures"
tmem,t10,grt,-0.003,,0.010,0,,46505,,"21.5% of resources, M2 37.3%, M3 18.5%; own repair step: 410 hold buffers, cap not reached; hold +9.5 ps against the 10 ps margin"
tmem,t10,route,,,,,0,,,"14 threads, no cap: 14052 / 1548 / 1107 / 47 / 6 / 5 / 5 / 0 violations in 161 min, peak 35.8 GB"
tmem,t10,final,-0.039,-1.741,-0.014,,0,,,"sign-off figures after extraction; IR 1.93% VDD, 1.74% VSS; clock slew 91.7 ps on 3 pins; 111 pins over slew at SS; clock spread 96.3 ps SS"
tmem,t11,place,,,,,,45978,,"clean build on bank r12's views written again by the hand-off script, flow of aae70bc; global placement 12.7 min"
tmem,t11,cts,,,,,,46144,,"-no_insertion_delay; balance target 764.0 ps, 1568 balance buffers; 3679 hold buffers; spread 46.7 ps at the estimate"
tmem,t11,grt,0.022,,0.010,0,,46590,,"setup margin 20 ps, slew margin 30%; 546 repair buffers; 88 hold buffers; spread 65.2 ps with the router's parasitics"
tmem,t11,route,,,,,0,,,"14 threads, no cap: 13616 / 1415 / 1200 / 42 / 12 / 10 / 10 / 1 / 1 / 0 violations in 177.5 min, peak 35.3 GB"
tmem,t11,final,-0.022,,-0.020,,0,,,"sign-off layout and timing groups after extraction; 8 setup endpoints at SS; 432 hold endpoints at FF; 21 pins over slew at SS; IR 1.93% VDD, 1.74% VSS; clock spread 82.2 ps SS, 70.2 ps FF"
tmem,t12,cts,,,,,,46138,,"t11's placement; trunk along the row channel (15 buffers, 8 taps) and bank clock taps; balance target 721.1 ps, 807 balance buffers; 2818 hold buffers; spread 42.2 ps at the estimate; 3 threads, 29.2 min"
tmem,t12,grt,-0.016,,0.010,0,,46447,,"worst setup on one scan input; 565 repair buffers; 208 hold buffers; spread 49.8 ps with the router's parasitics; 3 threads, 50.9 min; not routed"
tmem,t11e,route,,,,,0,,,"timing ECO on t11, touched nets only (1165 with 246 non-default-rule nets), 12 threads: 4010 / 1884 / 13 / 3 / 0 violations in 2 h 23 min, peak 37.1 GB"
tmem,t11e,final,-0.190,,-0.008,,0,,,"flow's final report; slew repair with an HB1xp67 delay cell on rst_n (the ECO session had no dont-use list)"
tmem,t11f,route,,,,,0,,,"timing ECO on t11e, touched nets only (596), 11 threads: 2042 / 706 / 1 / 0 violations in 2 h 2 min, peak 36.7 GB"
tmem,t11f,final,-0.076,,-0.009,,0,,,"whole sign-off run: 10 setup endpoints at SS (rst_n path, the ECO's new repair buffers priced with no wire), 3 hold endpoints at FF; slew and clock slew pass; port skew 69.7 ps on 1 register; DRC (212 windows) and LVS pass; IR 1.93% VDD, 1.74% VSS; clock spread 105.5 ps SS, 69.7 ps FF; flow's final report -67.8 ps"
tmem_bank,r13,final,0.084,0.000,0.013,,0,,13423,"make signoff of 46ce68d from an empty build folder, 4 threads, 38.1 min to GDS; repeats r12 in every sign-off figure; whole sign-off run SIGNOFF PASS (29 passed), --release run SIGNOFF PASS"
tmem,t13,place,,,,,,45978,,"make signoff of 46ce68d, 10 threads, 10.9 min; placement repeats t11"
tmem,t13,cts,,,,,,46138,,"trunk and bank clock taps as in t12; balance target 721.1 ps, 806 balance buffers; 2835 hold buffers; 9.7 min"
tmem,t13,grt,0.020,,0.006,0,,46447,,"no overflow (21.62%); 672 buffers in 660 nets for slew, 313 hold buffers; setup against a 20 ps margin, hold against 10 ps; 29.2 min"
tmem,t13,route,,,,,0,,,"14 threads, no cap: 13152 / 1501 / 1034 / 38 / 8 / 4 / 4 / 0 violations in 69.6 min, peak 33.5 GB; the west region took 59% to 84% of the router's worker time in passes 0 to 3"
tmem,t13,final,0.007,,-0.015,,0,46616,38970,"whole sign-off run: setup passes in both modes at every corner; hold -14.7 ps SS on 2 endpoints, -12.3 ps FF on 31; 10 pins over slew at SS; clock slew 73.1 ps at TT on 15 pins; port skew 36.7 ps passes; clock spread 63.5 ps SS, 42.0 ps FF; IR 1.93% VDD, 1.73% VSS; 279.1 mW; make signoff 3 h 27 min"
tmem,t13e,route,,,,,0,,,"timing ECO on t13 (make top-eco on a copy), 14 threads: 4 clock leaves split, 488 hold buffers, 35 slew buffers, 62 resized; 1410 nets routed again, other wires kept: 3110 / 1476 / 12 / 3 / 3 / 0 violations in 50 min, peak 38.1 GB; 66.1 min in all"
tmem,t13e,final,-0.002,,0.007,,0,,39497,"whole sign-off run: setup -2.4 ps SS on 2 clock-gate enables (behind a new hold buffer on req_op[8]); hold +23.7 SS, +14.7 TT, +7.1 FF; slew passes; clock slew 53.6 ps TT; port skew 36.4 ps; spread 64.1 ps SS, 43.1 ps FF; electrical and clocks failed only on stale pending rows"
tmem,t13f,route,,,,,0,,,"timing ECO on t13e (stage of commit a83dbae), 14 threads: 3 clock balance buffers removed (spread 64.1 -> 53.4 ps estimated), 13 hold buffers, 2 slew buffers, 3 resized; 283 nets routed again: 352 / 142 / 1 / 0 violations in 45 min, peak 38.0 GB; 58.5 min in all"
tmem,t13f,final,0.008,,0.009,,0,,39509,"whole sign-off run: every check passes but the record (held t13's hold); setup +8.3 SS, +100.9 TT, +157.6 FF; hold +24.4 SS, +15.2 TT, +9.0 FF; clock slew 53.5 ps TT; port skew 23.5 ps; spread 52.3 ps SS, 41.4 ps FF; flat timing passes; IR 1.93% VDD; 279.2 mW; boundary 35 of 36 groups within 5 ps"
tmem,t13g,route,,,,,0,,,"one timing ECO round on a fresh copy of t13 with the stage of a83dbae, as make signoff's top-eco step runs it, 14 threads: 4 clock leaves split, 3 balance buffers removed, 481 hold buffers, 35 slew buffers, 62 resized; 1399 nets routed again: 3067 / 1514 / 18 / 0 violations, peak 39.0 GB; 48.1 min in all"
tmem,t13g,final,0.008,,0.007,,0,,,"whole sign-off run SIGNOFF PASS, 30 passed (record within tolerance of t13f's): setup +8.4 SS, +99.5 TT, +157.5 FF; hold +23.7 SS, +14.7 TT, +7.3 FF; spread 52.4 ps SS, 41.5 ps FF; flat timing passes"
tmem_bank,r14,final,0.084,0.000,0.013,,0,,13423,"make signoff of d854cde from an empty build folder on a clean clone, 4 threads, 22.9 min to GDS; repeats r13 in every figure of the flow's report; whole sign-off run SIGNOFF PASS (28 passed, lock not applicable in the clone; 29 passed with the lock)"
tmem,t14,cts,,,,,,46138,,"make signoff of d854cde, 10 threads; the tree builder's log repeats t13's, the clock balance does not (pass 2: 224 buffers against 226; the chains' places followed odb handle order); 809 balance buffers, 2859 hold buffers; 6.4 min"
tmem,t14,grt,,,,0,,46450,,"no overflow (21.47%); 544 buffers in 584 nets for slew, 84 hold buffers; setup +17.1 ps against a 20 ps margin, hold +7.8 ps against 10 ps; 23.6 min"
tmem,t14,route,,,,,0,,,"14 threads, no cap: 13256 / 1488 / 1101 / 44 / 12 / 11 / 2 (two M6 shorts for about 30 passes) / 1 / 0 violations after 40 passes, 46.3 min, peak 34.6 GB; flow's final setup -7.2 ps SS, hold -8.7 ps FF"
tmem,t14,eco,,,,,0,46695,40297,"one ECO round as make signoff's step (stage of d854cde): 5 clock leaves split, spread 89.7 -> 70.8 ps after the limit of 40 balance buffers removed, 50 slew buffers, 322 hold buffers; 1199 nets routed again: 3805 / 1904 / 57 / 0 violations; 51.1 min, peak 43.8 GB"
tmem,t14,final,-0.083,,-0.003,,0,46695,40297,"whole sign-off run SIGNOFF FAIL (26 passed): setup -82.5 ps SS on rst_n behind a new BUFx2 slew buffer driving 28.5 fF; hold -2.9 ps FF; clock slew 77.9 ps TT on 8 pins of a leaf handed to another balance buffer; 1 pin over slew at SS; spread 68.2 ps SS, 44.7 ps FF; IR 1.93%; 279.3 mW; make signoff 3 h 9 min"
tmem,t14b,eco,,,,,187,,,"second ECO round by hand on a copy of t14 (spread step with chain links only, before its name match): 1 clock leaf split, 23 balance buffers removed with the spread left at 68.2 ps (the latest chain was not recognised by name), 4 slew buffers, 60 hold buffers; 429 nets routed again: 772 / 406 / 190 / 187 violations, then 187 for 23 more passes; eco.tcl stopped on the count; 35.0 min, peak 38.0 GB"
tmem,t14c,eco,,,,,213,,,"second ECO round by hand on a fresh copy of t14 with the spread step of d823f55: spread 68.2 -> 51.3 ps in the session after 36 removals (the first ahead of the bank request gate's 80 registers); repair +12.3 ps setup, +10.0 ps hold; 428 nets routed again: 865 / 419 / 214 / 213 violations, then 213 for 23 more passes; eco.tcl stopped on the count; about 41 min, peak 37.3 GB"
tmem_bank,r15,final,,,,,0,,,"make signoff of 52cdf20 from an empty build folder on a clean clone, 4 threads, 22.3 min to GDS; flow's final setup +94.7 ps SS, hold +13.5 ps FF; final database byte-identical to r13's; whole sign-off run SIGNOFF PASS (28 passed)"
tmem,t15,grt,,,,0,,,,"make signoff of 52cdf20, 10 threads, 26.7 min with the tree: 815 balance buffers, 2847 hold buffers at the tree; 560 slew buffers in 610 nets; setup +20.07 ps, hold +9.71 ps"
tmem,t15,route,,,,,0,,,"14 threads, no cap: 13824 / 1487 / 1055 / 38 / 6 / 5 / 4 / 4 / 0 violations in nine passes; 48.5 min to GDS; flow's final setup -18.5 ps SS, hold -20.7 ps SS, -15.6 ps FF"
tmem,t15,eco,,,,,0,,,"ECO round one: spread 53.0 ps before, no removal; 4 leaf splits, 40 slew buffers, 503 hold buffers; 1458 nets routed again in a session of its own: 3280 / 1541 / 20 / 2 / 2 / 0, no DRT-1231; round one's final report setup +14.75 ps SS, hold -7.44 ps FF; round two cut off in its route when the machine was shut down"
tmem_bank,r16,final,0.084,,0.013,,0,,13423,"make signoff of 4a0b833 (flow of 52cdf20) from an empty build folder, 4 threads, 26.5 min to GDS; whole sign-off run SIGNOFF PASS (28 passed, recorded); --release SIGNOFF PASS (29 passed)"
tmem,t16,route,,,,,0,,,"14 threads: flow's final setup -18.5 ps SS, hold -15.6 ps FF, as t15; 53.9 min to GDS"
tmem,t16,eco,,,,,0,,,"two ECO rounds, 82.7 min: round one as t15's; round two spread 54.9 ps, no removal, 6 slew and 24 hold buffers, 303 nets routed again 683 / 248 / 2 / 0; final setup +12.6 ps SS, hold +7.9 ps FF"
tmem,t16,final,0.005,,0.009,,0,,,"whole sign-off run SIGNOFF PASS (29 passed, recorded), --release SIGNOFF PASS (30 passed): setup +5.2 ps SS, hold +8.8 ps FF; clock slew 49.4 ps TT; port skew 17.1 ps; spread 55.3 ps SS, 43.9 ps FF; flat timing passes; IR 1.93%; 279.1 mW; make signoff 3 h 41 min"
tmem_bank,r16n,final,0.084,,0.013,,0,,,"repeat of the release run: make signoff on a clean clone of 358c265 (flow of 52cdf20) with an empty build folder, run as a new user would from the README; bank SIGNOFF PASS (28 passed); Vt counts 9,601 RVT, 3,822 LVT, 0 SLVT; bank spread 19.0 ps SS, 13.0 ps FF"
tmem,t16n,final,0.005,,0.009,,0,,39492,"top of the same repeat, 3 h 44 min (13,470 s) on 15 cores, every step PASS; top SIGNOFF PASS (29 passed); setup +5.183 ps SS, hold +8.778 ps FF, clock slew 49.4 ps TT, port skew 17.1 ps, spread 55.3 ps SS, 43.9 ps FF, IR 1.93%, 279.13 mW, global route +20.07 / +9.71 ps, route -18.50 / -20.71 / -15.61 ps, all equal to t16; Vt counts 26,428 RVT, 13,064 LVT, 0 SLVT"
tmem_bank,r17,final,0.084,,0.013,,0,,13423,"release 1.3: make signoff SIGNOFF_RECORD=1 of 358c265 (flow of 52cdf20) from an empty build folder, 4 threads, 26.2 min to GDS; whole sign-off run SIGNOFF PASS (28 passed, recorded), --release SIGNOFF PASS (29 passed) at 7a1f304; every figure equals r16"
tmem,t17,grt,0.020,,0.010,0,,,38913,"10 threads, 35.0 min; no overflow, 21.46% of resources used; figures after the repair at global route, as t16"
tmem,t17,route,,,,,0,,,"14 threads: flow's final setup -18.50 ps SS, hold -20.71 ps SS, -15.61 ps FF, as t16; 63.2 min to GDS"
tmem,t17,eco,,,,,0,,,"two ECO rounds, 99.4 min, no DRT-1231; round two routed 683 / 248 / 2 / 0; final setup +12.6 ps SS, hold +7.9 ps FF, as t16"
tmem,t17,final,0.005,,0.009,,0,,39492,"release 1.3: whole sign-off run SIGNOFF PASS (29 passed, recorded): setup +5.2 ps SS, hold +8.8 ps FF; clock slew 49.4 ps TT; port skew 17.1 ps; spread 55.3 ps SS, 43.9 ps FF; flat timing passes; IR 1.93% VDD, 1.73% VSS; 279.1 mW; make signoff 4 h 9 min; hand-off set written from this database"
tmem_bank,r19,final,0.084,,0.013,,0,,13423,"release 1.4: make signoff SIGNOFF_RECORD=1 of 9619a56 (release 1.3 with the mended shift-mode SDCs) from an empty build folder, 4 threads, 54.4 min to GDS on a machine 2.1 times slower than r17's; whole sign-off run SIGNOFF PASS (27 passed, recorded; lock not applicable without the lock folder), --release SIGNOFF PASS (29 passed); shift setup +3,213.5 ps SS, shift hold as func; every recorded figure equals r17 but timed_endpoints (5,343 for 5,304)"
tmem,t19,grt,0.020,,0.010,0,,,,"10 threads, 77.1 min; no overflow, 21.46% of resources used; figures after the repair at global route, as t17"
tmem,t19,route,,,,,0,,,"14 threads: flow's final setup -18.50 ps SS, hold -20.71 ps SS, -15.61 ps FF, as t17; 111.8 min to GDS (detailed route 96.4 min, 13824 / 1487 / 1055 / 38 / 6 / 5 / 4 / 4 / 0, peak 34.7 GB); make signoff stopped here for time and resumed in the same build from the ECO step"
tmem,t19,pre-eco,-0.019,,-0.014,,0,,,"before any ECO, checks by hand: sign-off SIGNOFF FAIL (26 passed; slack, clocks, electrical, record); setup -18.5 ps SS; hold -10.1 ps FF, shift hold as func over 12,706 endpoints; shift_clocks passes at both levels; DRC passes on 212 of 1,058 windows"
tmem,t19,eco,,,,,0,,,"two ECO rounds, 186.5 min on 14 threads, no DRT-1231; round one 1,458 nets routed 3280 / 1541 / 20 / 2 / 2 / 0, round two 303 nets 683 / 248 / 2 / 0; final setup +12.6 ps SS, hold +7.9 ps FF, as t17"
tmem,t19,final,0.005,,0.009,,0,,39492,"release 1.4: whole sign-off run SIGNOFF PASS (29 passed, recorded), --release SIGNOFF PASS (30 passed); setup +5.2 ps SS, hold +8.8 ps FF in both modes; shift setup +3,435.9 ps SS; 26,529 endpoints timed (26,402 in t17); every other recorded figure equals t17; every project check passes; make signoff steps 8 h 13 min on the slower machine; hand-off set of 36 files written"
