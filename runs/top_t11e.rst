Top timing ECO on run t11 (t11e, t11f)
======================================

Run t11 left setup at -21.8 ps at SS on 8 endpoints, hold at -20.3 ps at FF
on 432 endpoints, 21 pins over the 0.32 ns slew limit at SS and one clock pin
at 63.7 ps at TT (``runs/top_t11.rst``). These were repaired on t11's routed
database by the timing ECO stage (``flow/common/eco.tcl``, ``make top-eco``)
with only the changed nets routed again (``ECO_REROUTE=touched``). Two
rounds were needed: t11e on t11, and t11f on t11e.

Round t11e
----------

The stage ran on 12 threads with a hold margin of 5 ps, a setup margin of
5 ps and a slew margin of 20%, on t11's own extraction:

.. code-block:: text

   worst slack max -21.76
   worst slack min -23.82
   [INFO FLW-0977] timing ECO: 3 clock leaf buffers
   [INFO RSZ-0034] Found 222 slew violations.
   [INFO RSZ-0038] Inserted 52 buffers in 168 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 629 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 335 hold buffers.
   worst slack max 7.02
   worst slack min 5.04
   [INFO FLW-0969] timing ECO: 246 nets with a non-default rule added to the touched nets
   [INFO FLW-0970] timing ECO: 1165 nets routed again (touched)

The detailed route kept every other wire. Its first pass routed the 1,165
nets without wires, and the DRC-mode passes after it repaired the rest:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
     - CPU
   * - pin access and track assignment
     -
     - 4:35
     - 38:35
   * - 0, nets without wires
     - 4,010
     - 49:31
     - 7:36:44
   * - 1
     - 1,884
     - 1:03:58
     - 11:14:03
   * - 2
     - 13
     - 21:26
     - 3:24:47
   * - 3
     - 3
     - 3:32
     - 5:53
   * - 4
     - 0
     - 0:12
     - 0:13

The route took 2 h 23 min (t11's full route: 2 h 58 min on 14 threads) and
peaked at 37.1 GB. The whole stage took about 2.5 hours, the final report
15 minutes.

The final report then read setup at -190.4 ps at SS and hold at -8.3 ps at
FF. The worst path runs from ``rst_n`` to ``u_ret_xbar/output_enable``
through a slew repair buffer that the ECO had made an ``HB1xp67`` delay cell:

.. code-block:: text

   wire25687/Y (HB1xp67_ASAP7_75t_L)   30.35 fF   slew 590.21   delay 217.31
   wire25021/A (BUFx16f_ASAP7_75t_L)              slew 645.39   wire 99.80

Two causes combined. The flow's stages each set the platform's dont-use list
(``DONT_USE_CELLS``, which bars the ``*xp*`` cells), but ``load_design`` does
not, so the ECO session could use every cell of the library: the database
held 360 ``HB`` cells afterwards, and t11 none. And the nets the repair
makes have no parasitics once the SPEF is read (EST-0027), so the repair
saw the delay cell on a 30 fF wire as one on no wire. ``eco.tcl`` now sets
the dont-use list after loading the design. A placement estimate ahead of
the SPEF, which would have priced the new nets, stopped the next round at
once with EST-0104 (inconsistent parasitics state) and was taken out again.

Round t11f
----------

Round t11f ran on t11e's database with the dont-use list set, on 11
threads, with a hold margin of 10 ps (t11e's hold at FF had come out 13 ps
under its 5 ps margin):

.. code-block:: text

   worst slack max -190.39
   worst slack min -8.29
   [INFO FLW-0975] clock slew: 5574 clock pins, worst 58.9 ps, 5 over 55.0 ps
   [INFO FLW-0977] timing ECO: 1 clock leaf buffers
   [INFO RSZ-0034] Found 140 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 132 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 135 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 129 hold buffers.
   worst slack max 6.95
   worst slack min 10.00
   [INFO FLW-0970] timing ECO: 596 nets routed again (touched)

The slew repair resized the delay cell on ``rst_n`` (31 cells resized in
all), and setup then started from -38.6 ps on two endpoints.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
     - CPU
   * - pin access and track assignment
     -
     - 4:50
     - 38:59
   * - 0, nets without wires
     - 2,042
     - 50:36
     - 7:24:38
   * - 1
     - 706
     - 55:39
     - 9:16:09
   * - 2
     - 1
     - 10:26
     - 1:26:17
   * - 3
     - 0
     - 0:05
     - 0:05

The route took 2 h 2 min and peaked at 36.7 GB.

The flow's final report on t11f (its own extraction, both corners) read
setup at -67.8 ps at SS (TNS -103.5 ps) and hold at -9.2 ps at FF, against
the +7.0 and +10.0 ps that the repair had estimated. The worst path is
``rst_n`` again, now through the resized cell and two new ``BUFx2`` repair
buffers:

.. code-block:: text

   wire25687/Y (BUFx2_ASAP7_75t_R)      4.12 fF   slew  31.08   delay 48.14
   wire26049/Y (BUFx2_ASAP7_75t_L)     21.33 fF   slew 109.55   delay 47.91
   wire26048/A (BUFx2_ASAP7_75t_L)                slew 182.50   wire  54.19

This is the second cause of t11e and it is not fixed: the repair prices
every net it makes as a net without wire, so a small buffer on a long new
wire looks fast, and the route adds the wire afterwards (54 ps on one wire
here). Setup and hold therefore move after each ECO route, and each round
costs two hours of routing.

The whole sign-off run of t11f (``signoff run signoff/tmem.toml -j 11``)
ran beside ``make signoff-checks`` and ``make signoff-flat`` on 2 threads
each:

.. list-table::
   :header-rows: 1

   * - check
     - t11 (before the ECO)
     - t11f
   * - routing, LVS
     - routing passes (LVS not run)
     - pass, pass
   * - DRC
     - not run
     - pass (the deck on 212 of the die's 1,058 windows)
   * - setup at SS
     - -21.8 ps, 8 endpoints
     - -75.9 ps, 10 endpoints (``rst_n`` to ``u_ret_xbar/output_enable``)
   * - hold at FF, TT
     - -20.3 ps on 432, -4.2 ps on 15
     - -9.2 ps on 3, -2.4 ps on 1 (``u_order_sb/age_q[252]`` to the reset pipe's ready-enable scan input)
   * - slew at SS (0.32 ns)
     - 21 pins over, worst 0.369 ns
     - pass
   * - clock slew at TT (60 ps)
     - 63.7 ps on 1 pin
     - pass
   * - port skew at SS (55.55 ps)
     - pass, 45.3 ps
     - 69.7 ps on 1 of 2,173 port registers (``gen_port[1].gen_slot[0].entry[60]``)
   * - gate-level simulation, equivalence, IR, power
     - not run, not run, pass, pass
     - pass
   * - clock spread (``scripts/clock_report.tcl``), SS and FF
     - 82.2 and 70.2 ps
     - 105.5 and 69.7 ps
   * - flat timing, func at SS, setup
     - -21.8 ps
     - -82.7 ps (hold at FF -9.2 ps in both modes)
   * - SLVT, RVT, LVT instances
     - 0, 26,952, 13,772
     - 0, 27,452, 13,818

The run took 44 min and ended in SIGNOFF FAIL: 26 checks passed, slack
and clocks open, electrical failed only on its pending row (nothing fails
under it any more, so the row is removed), and record failed because the
cell area (5,793.4 um2) and setup slack differ from t10's recorded row
(5,604.6 um2, -39.5 ps); t11f was not recorded.

The ECO closed slew and clock slew and took hold from 432 endpoints to 3,
but setup got worse, and the clock leaf buffers that fixed clock slew made
their registers late: the latest register of the entry group of port 1,
slot 0, moved from 775.0 to 802.8 ps, and one of the return crossbar's
port 3 group from 735.8 to 781.4 ps. That broke the port skew check and
raised the spread.

Conclusions
-----------

- The touched mode routes the top's ECO clean with every other wire kept,
  in 2 h 2 min to 2 h 23 min on 11 to 12 threads, against about three hours
  for a full route. It is not the short step that a routed-database ECO
  should be.
- The ECO session must set the dont-use list (fixed) and must not buffer
  long nets it cannot price. Until the new nets get parasitics in the
  session, slew and setup are better repaired in the flow before routing,
  with margin, and the ECO kept to sizing and hold buffers next to their
  sinks.
- A clock leaf buffer in front of a few far registers fixes their clock
  slew but delays them by 28 to 46 ps. The clock slew belongs to the tree
  (run t12), not to the ECO.
- t11f is the top's latest routed database. It misses setup by 75.9 ps,
  hold by 9.2 ps on 3 endpoints and port skew on one register.

Router time
-----------

The first pass of t11e's route, which routed 1,165 nets among wires it kept,
cost 7:36 h of CPU, and the first pass of t11's full route, which routed all
42,266 nets, cost 7:56 h. The time of a pass therefore goes into the workers
themselves (every worker of the level is set up and checked) and hardly
depends on how many nets a worker routes. Pass 1 of t11e, the first DRC-mode
pass, visited every worker as well, since the router keeps its whole-level
pass while more than 100 violations are left, and it cost more than pass 0.

The supply grid puts 5.76 million V1 cuts along the M1 and M2 rails of the
top (96% of the V1 shapes in the bank). To see whether the router's checks
of these cuts set its speed, the first pass of bank run r12's route was run
twice side by side on 2 threads, once as it is and once with the M1 to M2
supply vias taken out of the database (335,900 V1 shapes down to 14,702):

.. list-table::
   :header-rows: 1

   * - bank r12, pass 0
     - grid as built
     - without the M1 to M2 supply vias
   * - violations
     - 4,474
     - 4,474
   * - elapsed, CPU
     - 31:31, 53:08
     - 29:15, 49:45
   * - peak memory
     - 3.65 GB
     - 2.74 GB

The cuts cost 6% of the pass's CPU time and a quarter of its memory, so
they are not why a top route takes three hours. The cause of the router's
time per worker is still open.
