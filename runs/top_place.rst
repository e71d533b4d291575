Top placement timing and congestion
===================================

Runs t6 and t7 take the top from synthesis to detailed placement with the banks as
hardened macros, on views written by ``flow/bank_views.tcl`` from the bank's
routed database and SPEF, one corner a session. The outline is 451.98 x
225.99 um. Timing below is from ``make top-timing`` (``scripts/report_timing.tcl``
with the crossing reports of ``flow/tmem/crossings.tcl``), at SS in functional
mode, with ideal clocks and placement parasitics. Every figure that involves a
bank rests on its abstract, whose macros have a typical view only, so these
are estimates.

Scan enable in the flow
-----------------------

The flow reads the SDC without a mode and leaves ``scan_en`` free. In t3 to t5
that made the flow's timing chase ``scan_en`` at the functional period, so
placement repair spent its five minutes on a net that only switches between
shift cycles:

.. code-block:: text

   555.00  555.00 ^ input external delay
   ...
   40   46.43  152.18  143.42 1788.77 ^ place17797/Y (BUFx5_ASAP7_75t_R)
   153.64    8.89 1797.65 ^ u_req_xbar/gen_port[3].gen_slot[0].entry[41]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -775.90   slack (VIOLATED)
   [INFO RSZ-0094] Found 5060 endpoints with setup violations.

In the flow's mode only, the SDC now gives paths from ``scan_en`` the shift
period (a multicycle path of nine functional cycles). The sign-off modes hold
``scan_en`` by case analysis and never see this exception.

Results
-------

.. list-table::
   :header-rows: 1

   * - run, step
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - std cells
     - area (um2)
   * - t5 placement (flow mode)
     - -588
     - -1,189
     - 5,060
     - 38,542
     - 4,939
   * - t6 placement
     - -67
     - -0.18
     - 4
     - 38,514
     - 4,935
   * - t6 placement repair
     - +1.5 (met)
     - 0
     - 0
     - 38,512
     - 4,935
   * - t7 placement, chains stitched
     - -52
     - -0.11
     - grant_valid, rsp_valid
     - 38,789
     - 4,972

Placement repair (``make top-place-repair``) is not part of the flow, which
repairs after the tree. On t6 it resized 12 cells and showed that the placement
allows the period. Hold with ideal clocks is +3 ps on t6 and +16 ps on t7
before any repair. Placement repair was not run on t7. Its two failing groups
are the ones that t6's repair closed (the reset register to ``grant_valid`` at
-52 ps and to ``rsp_valid`` at -3 ps), and every other unit has at least 32 ps
(``scan_out[39]``, new with the chains).

Scan chains
-----------

From t7 the flow stitches the top's own eight chains after global placement
(``flow/tmem/scan_stitch.tcl``, numbering from ``scan_in[32]``). The stitch
log gives:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
   * - 32 to 38
     - ``scan_in[32]`` to ``scan_in[38]``, ``scan_out`` alike
     - 694 each
   * - 39
     - ``scan_in[39]`` to ``scan_out[39]``
     - 690

The 5,548 scan flops of the top are all on a chain, and none is over the
1,000-flop limit. Chain order follows placement (a strip of the die for each
chain), so it crosses clock-gated groups.

Worst paths after placement repair
----------------------------------

.. code-block:: text

   rsp_valid                         1.5 ps  u_reset_pipe/rst_q$_DFF_P_/QN -> rsp_valid[3]
   u_req_xbar/bank_req_data          4.7 ps  u_req_xbar/gen_port[0].read_slot$_SDFF_PN0_/QN -> u_req_xbar/bank_req_data[780]$_DFF_P_/D
   grant_valid                       6.9 ps  u_reset_pipe/rst_q$_DFF_P_/QN -> grant_valid[0]
   u_order_sb/depend_q              16.8 ps  u_order_sb/g_west[0].g_copy[0].sequence_q[12]$_DFF_P_/QN -> u_order_sb/depend_q[0][132]$_DFF_P_/D
   u_req_xbar/gen_port.gen_slot.entry     17.6 ps  req_addr[15] -> u_req_xbar/gen_port[1].gen_slot[0].entry[158]$_DFF_P_/D

- The reset register reaches the valid gates at the east edge across the
  die (see the fence record).
- Inside the request crossbar, the skid buffer's read slot selects the bank
  request data through a select tree of 35 and 17 loads.
- The known risk, the crossings of the array, has room. The worst request
  crossing reaches ``u_bank_7/req_data[118]`` at 491 ps against 919 ps
  (+428 ps), and the worst return crossing runs from ``u_bank_4`` to
  ``u_ret_xbar/gen_port[2].data_q[42]`` at 768 ps against 1,044 ps (+276 ps).
  Both are on ideal clocks, and the bank's arcs carry its own clock latency
  (192 ps at SS).

Congestion
----------

Global route of the repaired placement (``flow/tmem/route_check.tcl``, M2 to
M7, the platform's 25% adjustment) ended with no overflow after seven extra
iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1749021        499532           28.56%             0 /  0 /  0
   M4             1707122        354942           20.79%             0 /  0 /  0
   M6             1162742        142986           12.30%             0 /  0 /  0
   M7             1031658         49565            4.80%             0 /  0 /  0
   Total          9292186       1565839           16.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 967012 um

Not done or not checked
-----------------------

- In t3 to t6 the top's chains were not stitched (the hook was overridden).
  t7 stitches them. Chain order has not been checked against a shift
  simulation.
- The clock tree is recorded separately (the top's clock tree record).
- Global route was run on the placement only, to look at congestion. No
  detailed routing.
- 35 slew violations remain at placement, for repair_design after the tree.

.. figure:: tmem_place.png

   The top after detailed placement, run t8.
