Top run t9: from a clean build to routed GDS
============================================

Run t9 takes the top from an empty build folder with the frozen RTL to GDS:
synthesis to the clock tree with bank r10's views (``make top
TOP_STAGE=grt NUM_CORES=8``), global route with bank r11's views after the
bank's timing ECO (``make top TOP_STAGE=do-5_1_grt NUM_CORES=12``), then
detailed route, fill, final report and GDS (``make top
TOP_STAGE="DETAILED_ROUTE_END_ITERATION=3 do-5_2_route do-5_3_fillcell
do-5_route do-5_route.sdc do-finish do-gds" NUM_CORES=14``). The ``do-``
targets skip the flow's dependency check, which would otherwise start again
from synthesis because the bank's views are newer. Its flow differs from
t8's in the global-route adjustment (0.5 on M2, 0.4 on M3, 0.25 on M4, 0.2
above, set at global route only) and the cap on hold buffers after global
route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures (flow's log)
   * - synthesis
     - 3.3
     - top netlist on the bank's Liberty view
   * - floorplan
     - 3.1
     - banks, pins, taps, grid M2 to M9
   * - placement
     - 38.9 (global placement 29.9)
     - 8 top chains of 694 to 696 flops; repair inserted 5,038 then 3,647
       buffers (slew, capacitance and long wires in the strips)
   * - clock tree
     - 15.9
     - branch balance 509 buffers, target 693.6 ps, no point short after
       pass 3; setup after repair +0.4 ps; 3,873 hold buffers, hold repaired
       to the 10 ps margin (4,427 endpoints)
   * - global route
     - 26.9 (third attempt, see below)
     - no overflow, 20.9% of resources (M2 33.0%, M3 20.5%); setup -3.6 ps,
       TNS -8.5 ps (``u_req_xbar/u_cfg/u_config_gate/u_icg/ENA``); hold
       -20.1 ps, TNS -100.4 ps left on scan inputs after 730 buffers

Cells at global route (database ``5_1_grt.odb``): 43,208 standard cells
without the 6,489 taps (12,542 LVT, 30,666 RVT, 0 SLVT), 16,683 of them
buffers, and the 8 banks.

Hold repair after global route
------------------------------

The first global route of t9 (bank r10's views) repaired hold from -43.0 ps
(TNS -2,960 ps, 1,234 endpoints) to -13.3 ps (TNS -82.4 ps) with about 700
buffers, and then kept adding one buffer an iteration for over 500
iterations without changing the slack of any endpoint:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -43.033 | -2959.965 | u_req_xbar/bank_req_data[637]$_DFF_P_/SI
      450 |       0 |     712 |            0 |    +0.1% | -13.278 |   -82.423 | u_req_xbar/bank_req_data[845]$_DFF_P_/SI
      950 |       0 |    1202 |            0 |    +0.2% | -13.278 |   -82.423 | u_req_xbar/bank_req_data[845]$_DFF_P_/SI

It was stopped. The repair is now held to 1.5% of the instances
(``GRT_HOLD_BUFFER_PERCENT``, ``flow/tmem/fastroute.tcl``). The second
attempt ended the flow at the cap (``[ERROR RSZ-0060] Max buffer count
reached``); the hook now ends only the repair there. The third attempt:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 730 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0979] hold repair after global route stopped at its cap of 1.5% buffers

The endpoints left are scan inputs of the request crossbar's bank data
registers. ``scripts/clock_report.tcl`` on ``5_1_grt.odb`` (SS, placement
estimate) shows why: the registers behind each bank's request clock gate
(160 each) arrive between 696 and 765 ps, while the rest of the top lies
between 680 and 725 ps. A chain stitched by location links registers of
different branches, so a shift path from an early register into a late one
(up to 60 ps apart) needs more delay than the repair places before it gives
up. The spread over all sinks is 85.4 ps (limit 55.6 ps), with the banks
counted at the new view's 220.3 ps insertion delay (``runs/bank_eco.rst``).

Detailed route
--------------

With the new global-route adjustment and 14 threads (peak 32.0 GB), capped
at ``DETAILED_ROUTE_END_ITERATION=3`` (which ran passes 0 to 3) so that the routed
database, GDS and sign-off run fit into this session:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it (t8, 8 threads)
     - mostly
   * - 0
     - 27.7
     - 15,676 (18,462)
     - M2 eolKeepOut 3,699, recheck on M2 and M3, M3 shorts 1,124, M6
       spacing 972
   * - 1
     - 41.2
     - 2,308 (3,300)
     - M2 eolKeepOut 699, M3 shorts 623, M2 EOL 141, M3 spacing 124
   * - 2
     - 21.9
     - 1,821 (2,697)
     - M3 shorts 585, M2 eolKeepOut 486, M2 EOL 102, M3 spacing 78
   * - 3
     - 15.7
     - 107 (not reached)
     - M3 shorts 47, M2 eolKeepOut 21, M3 spacing 17

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 107.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0      2      0
   EOL                  0      2      1      0      1      0      0
   Metal Spacing        1      2     17      0      1      0      1
   Short                0      2     47      0      1      0      1
   eolKeepOut           0     21      3      0      3      0      0
   [INFO DRT-0198] Complete detail routing.

The route took 111 min (1 h 51 min with pin access) against t8's three
passes in 144 min on 8 threads, and left 107 violations when the cap
stopped it. ``-droute_end_iter 3`` runs passes 0 to 3, not 0 to 2 as
assumed when it was set; the route was converging fast (1,821 to 107 in
pass 3), so without the cap it would most likely have ended clean within
one or two more passes. Routing the database again is no way to finish it:
the router takes up every net that has a guide (see ``runs/bank_eco.rst``),
so the next top run routes without the cap.

Final report
------------

The flow's final report (extracted parasitics, one SPEF read for both
corners):

.. code-block:: text

   [INFO FLW-0960] final timing: worst setup slack at corner slow -55.030426
   [INFO FLW-0960] final timing: worst hold slack at corner slow 3.60334
   [INFO FLW-0960] final timing: worst setup slack at corner fast 209.599457
   [INFO FLW-0960] final timing: worst hold slack at corner fast -12.053913

The worst setup path runs from ``u_req_xbar/gen_port[0].read_slot`` to
``u_req_xbar/bank_req_data[980]``. Its launch clock arrives at 661.8 ps,
66 ps of it on one routed clock net: ``clknet_2_1_0_clk_regs`` (BUFx12,
16 loads) reaches ``clkbuf_leaf_31_clk_regs`` with 202.5 ps of slew and
65.9 ps of wire delay. The capture register, behind bank 7's request
clock gate, arrives at 590.4 ps. At global route the same path was not
among the misses, so the routed clock wire is the cause to look at first.

Project checks
--------------

``make signoff-checks`` and ``make signoff-flat`` on the final databases of
t9 and bank r11 (summary in ``build/signoff/summary.txt``):

.. code-block:: text

   floorplan-check        PASS  PASS utilization 54.0% of a 80.73 x 57.24 um core (target 54 +- 3)
   scan-shift-bank        PASS  scan flops in the netlist: 955, on chains: 955
   scan-shift-top         PASS  scan flops in the netlist: 13206, on chains: 13206   [965 s]
   reset-x                PASS  RESET-X PASS
   reset-x-netlist        PASS  RESET-X PASS
   clock-bank-slow        FAIL  all 955 sinks: min 185.7 mean 196.3 max 247.0 ps, spread 61.3 ps (limit 55.6 ps)
   clock-top-slow         FAIL  all 5574 sinks: min 639.8 mean 681.6 max 764.9 ps, spread 125.1 ps (limit 55.6 ps)
   clock-top-fast         FAIL  all 5574 sinks: min 388.4 mean 419.4 max 496.9 ps, spread 108.5 ps (limit 55.6 ps)
   outline                PASS  check_outline: PASS
   flat-func-slow         FAIL  inside a bank: hold 47.8 ps flat (u_bank_0) against 47.8 ps alone, +0.0 ps;
                                setup 30.6 ps flat against 30.6 ps alone; top: setup slack -55.0 ps; hold slack -22.0 ps

``vt-count`` failed in that run because the checks were started while the
top's GDS was still being written; ``make vt-count VT_LEVELS="tmem_bank
tmem"`` run again after it gives 0 SLVT in both netlists and both GDS
(bank netlist 9,649 RVT and 3,823 LVT, top netlist 30,666 RVT and 12,542
LVT). The bank's spread of 61.3 ps comes from the 16 registers behind the
ECO's leaf buffer (247.0 ps against a mean of 196.3 ps).

Whole sign-off run
------------------

``signoff run signoff/tmem.toml --out build/signoff/top -j 10 --record``
on t9's final database and GDS with bank r11's views and sign-off report
(53.5 min, DRC on 212 of the die's 1,058 windows taking most of it):

.. code-block:: text

   SIGNOFF FAIL tmem (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings, placement,
   macros, grid, antenna, power, corners, parasitics, levels, record; open: structure, routing, ir,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Every check listed as failed failed only on its pending row, which nothing
failed under any more (``nothing fails under the pending row ...: remove
the row``): gatesim, equiv and rtl on the final netlist, crossings,
placement, macros, grid, antenna, power (278.9 mW, each bank counted at its
own run's 31.57 mW), corners, parasitics and levels now pass, and the rows
are removed. The open checks, each now in ``signoff/pending`` with its
figure:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - structure
     - ``grant_id[5]`` and ``grant_id[11]`` constant: each lane's 6-bit
       grant id encodes one of 24 entries, so its top bit stays 0
   * - routing
     - 104 router violations (47 M3 shorts, 21 M2 end-of-line keep-outs)
   * - drc
     - 2 M4.S.2 and 2 V4.S.1-2-3 markers at the router's leftovers
   * - lvs
     - 5 shorts, the router's leftovers
   * - ir
     - 5.11% on VDD, 4.63% on VSS (limit 2.5%), at banks 0 and 4
   * - slack
     - setup -55.0 ps at SS (189 endpoints), hold -24.2 ps at SS and
       -22.5 ps at FF (313 endpoints at FF)
   * - clocks
     - clock slew 216.9 ps at TT on 187 of 5,566 clock pins; port skew
       31.9 ps, clock skew 117.5 ps
   * - electrical
     - 420 pins over the 0.32 ns slew limit at SS, 31 at TT, 13 at FF

Wall times of this pass
-----------------------

``make signoff`` was not run as one command. Its stages, run one by one in
this pass with other runs beside them: bank to GDS 41 min (8 threads), bank
ECO 53 min (4 threads), bank views 1 min, bank sign-off run 15.5 min, top
synthesis to global route 88 min (without the two stopped global routes),
top detailed route to GDS 126 min (14 threads), project checks 22 min, flat
timing 11 min, top sign-off run 53.5 min: about 6.9 hours in all.
