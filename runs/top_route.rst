Top run t8: clock tree, global route and detailed route
========================================================

Run t8 takes the top from the frozen RTL (store acknowledgement and east reset
copy) through synthesis, the t7 floorplan and placement, the rebuilt clock
tree and global route, on 8 threads (``make top TOP_STAGE=finish
NUM_CORES=8``). Detailed routing was still running at the end of the
session, so the top has no routed database, GDS or whole sign-off run yet.

Clock tree
----------

The tree is built with the settings of trial F in the branch-balance record
(estimated on M5, ``-balance_levels``, buffers every 60 um, clusters within
40 um), and ``flow/common/clock_balance.tcl`` balances the branches before the
SDC is read again. The first t8 attempt stopped in the balance script
(``STA-0116 -buffer_cell must be a single lib cell``, both corners' views were
found); the second one inserted its chains in front of intermediate buffers,
which then also delayed the leaves behind them, and the hold repair started
from -281 ps on 4,241 endpoints. It was stopped, and the balance now drives
each branch's own pins only. The third attempt:

.. code-block:: text

   [INFO FLW-0942] clock balance pass 1: target 682.3 ps, 99 of 104 points short, 397 buffers added
   [INFO FLW-0942] clock balance pass 2: target 682.3 ps, 8 of 104 points short, 14 buffers added
   [INFO FLW-0942] clock balance pass 3: target 682.3 ps, 2 of 104 points short, 2 buffers added
   [INFO FLW-0943] clock balance: 413 buffers in all
   [INFO RSZ-0046] Found 4321 endpoints with hold violations.
       final |       0 |     654 |            0 |    +1.1% | -20.375 | -588.011 | u_ret_xbar/select_tag[24]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup after the tree's repair is +1.4 ps (flow's figure, both corners, 10 ps
hold margin). ``scripts/clock_report.tcl`` on the global-route database
(placement parasitics, functional mode) gives:

.. list-table::
   :header-rows: 1

   * - corner
     - free registers
     - clock gate groups (mean)
     - bank registers (pin + insertion)
     - spread, limit 55.6 ps
   * - SS
     - 659 to 724 ps
     - 667 to 730 ps
     - 678 to 703 ps
     - 70.7 ps, fail
   * - FF
     - 410 to 445 ps
     - 404 to 455 ps
     - 413 to 424 ps
     - 50.6 ps, pass

The remaining spread at SS is inside the branches: a clock gate's own subtree
of 171 registers spreads over about 50 ps, and the balance only moves whole
branches.

Global route
------------

Global route (M2 to M7) has no overflow after seven extra iterations, at
18.7% of the resources and 1,089,943 um of wire. The flow's repair after it
fixed the remaining hold misses (1,049 endpoints, 187 buffers, final hold
slack at the 10 ps margin) and left setup at -27.6 ps, TNS -51.7 ps:

.. code-block:: text

   Startpoint: u_req_xbar/gen_port[3].read_slot$_SDFF_PN0_
   Endpoint: u_ret_xbar/acknowledge_pipe[3]$_DFF_P_
   ...
     7   18.13  280.25  139.19 1162.98 ^ u_req_xbar/_07302_/Y (AO21x1_ASAP7_75t_R)
     1    4.36   67.02   89.53 1255.91 ^ u_req_xbar/_13463_/Y (AND4x1_ASAP7_75t_L)
                                         issue_acknowledge[3] (net)
   ...
                                -27.60   slack (VIOLATED)

The new acknowledge bit leaves the request crossbar's pop logic at the west
edge and crosses the die to the return crossbar's first metadata register in
one cycle, as the response flag, bank and tag do. Its driver chain is weak
(BUFx3 stages at 115 ps slew). It is the first path for the timing ECO after
routing (``make top-eco``).

.. list-table:: Cells at global route (from the netlist of ``5_1_grt.odb``)
   :header-rows: 1

   * - kind
     - count
   * - all standard cells
     - 48,902 (30,034 RVT, 18,868 LVT, 0 SLVT)
   * - tap cells
     - 6,489
   * - buffers
     - 15,290 (placement repair in the strips, the tree, 413 balance and 841 hold buffers)
   * - scan flops
     - 5,566

Detailed route
--------------

Detailed routing of the global-route database (8 threads, peak 29.2 GB) is
slow on this die. Its passes so far:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
     - mostly
   * - 0
     - 48.5
     - 18,462
     - eolKeepOut 6,609, shorts 3,912, recheck 3,697 and spacing 2,130, nearly all on M2 to M4
   * - 1
     - 62
     - 3,300
     - M3 shorts 870, M2 eolKeepOut 975, M3 spacing 223, V3 cut spacing 109
   * - 2
     - 33
     - 2,697
     - M2 eolKeepOut 835, M3 shorts 745, M2 EOL 177, M3 spacing 172

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3300.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
   CutSpcTbl            0      0      0      0    109      0     22      0      0      2
   EOL                  0    198      0     83      0     22      0      3      0      0
   Metal Spacing       17     67      0    223      0     19      0     11      0      0
   Short                0    157      2    870      2     12      0      1      1      0
   eolKeepOut           0    975      0    243      0    100      0      9      0      0

Pass 3 was running at the end of this session (2,023 violations at 20%).
Pass 2 removed only a fifth of what pass 1 left, and the same kinds stay on M2
and M3, so the route is converging slowly. The top therefore has no routed
database, GDS or whole sign-off run yet, and the next session restarts
from ``5_1_grt.odb`` (``make top TOP_STAGE=finish``). The router writes
where its violations lie only at its end, so their places were not read.

The layers are M2 and M3, which the platform's uniform global-route
adjustment of 0.25 leaves as full as the upper layers. A global route of the
t8 tree in a session of its own, with 0.5 on M2, 0.4 on M3, 0.25 on M4 and
0.2 above, ended without overflow:

.. list-table:: Global-route demand, t8 tree (thousands of track units)
   :header-rows: 1

   * - layer
     - t8 flow (0.25 on every layer)
     - trial
   * - M2
     - 521 (29.8%)
     - 406 (35.0%)
   * - M3
     - 399 (18.7%)
     - 347 (21.2%)
   * - M4
     - 395 (23.1%)
     - 467 (27.4%)
   * - M5
     - 222 (13.9%)
     - 268 (16.6%)
   * - M6
     - 155 (13.3%)
     - 217 (16.5%)
   * - M7
     - 65 (6.3%)
     - 90 (7.6%)
   * - wire
     - 1,089,943 um
     - 1,115,102 um

The top's flow now takes these adjustments (``flow/tmem/fastroute.tcl``), so
the next run routes globally with them before its detailed route. Whether they
cut the detailed router's violations is not known until that run.

The other checks on the t8 global-route database
-----------------------------------------------

- ``signoff run signoff/tmem.toml --early build/tmem/t8/5_1_grt.odb``: lock, placement (taps), exceptions, constrained and sdc pass, 26,262 timed endpoints with the banks' views (1 min 57 s).
- ``signoff run signoff/tmem.toml --only size``: passes, 29,176 cells in the synthesized netlist against the 36,000-cell ceiling (the banks' cells are not counted there).
- ``scripts/check_outline.py``: PASS. Die 451.98 x 225.99 um (2:1), banks locked in their rows, channels 4.04 to 4.09 um within the rows and 10.26 um between them, M8 and M9 supply only, bank utilization 54.0% at placement.
- ``scripts/vt_count.py``: no SLVT instance in the top's netlist (30,034 RVT, 18,868 LVT) or the bank's netlist and GDS.
- ``scripts/scan_shift.sh tmem 40`` on the top's global-route netlist with the bank's final netlist: SCAN-SHIFT PASS, the top's eight chains of 696 flops (694 in chain 39) and the 32 bank chains of 238 and 239, all 13,206 scan flops on chains (about 10 minutes in Icarus).
- ``scripts/reset_x.sh`` on the same two netlists: RESET-X PASS, no control output unknown after reset.
