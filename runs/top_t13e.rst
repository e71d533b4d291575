Top timing ECO on run t13 (t13e, t13f)
=====================================

Run t13 (``make signoff`` of commit 46ce68d, ``runs/top_t13.rst``) met setup
at every corner and left hold at -14.7 ps at SS and -12.3 ps at FF on 31
endpoints, 10 pins over the 0.32 ns slew limit, 15 clock pins over 60 ps at
TT and a register spread of 63.5 ps at SS against the specification's
55.6 ps. The global route's parasitics had misjudged the nets at the hold
and slew misses (design review T18), so these were repaired on the routed
database with the extracted parasitics: ``make top-eco``
(``flow/common/eco.tcl``), on copies of the final results in flow variants
of their own (``make top-variant``), so that t13's databases stay as they
are. Only the nets the ECO changes are routed again (``ECO_REROUTE =
touched``), with every other wire kept. Both rounds ran on 14 threads.

What the ECO does
-----------------

- Clock leaves with pins over 55 ps at TT (``flow/common/clock_slew_pins.tcl``,
  sign-off's 60 ps less 5) are split: the far registers move to a copy of
  the leaf's own buffer, driven from that buffer's input net, so they keep
  the tree's depth (``ECO_CLOCK_SPLIT``). The bank's ECO instead buffers the
  far registers from the leaf net, which puts one more buffer on their path;
  at the top that broke port skew in run t11f.
- Registers whose clock arrives later than the earliest arrival plus the
  spread limit less 5 ps lose a clock balance buffer ahead of them, the
  nearest one whose whole cone then still arrives 5 ps after the earliest
  arrival (``ECO_CLOCK_SPREAD_PS``; banks count at their pin arrival plus
  their insertion delay at SS, 194.3 ps from the bank's view).
- Slew repair with a 20% margin, then setup and hold repair with the
  margins of ``flow/top.mk``, on the extracted parasitics of both corners.
- Unchanged cells are locked while the new and resized ones are legalized;
  the nets on new or resized cells, the nets the clock steps changed and
  the nets with a non-default rule lose their wires and are routed again.

Round t13e
----------

On t13, with a hold margin of 10 ps, a setup margin of 5 ps and no spread
step (the ECO's log, ``6_0_eco.log``):

.. code-block:: text

   worst slack max 12.04
   worst slack min -22.70
   [INFO FLW-0976] clock leaf clknet_2_2__leaf_u_req_xbar/gen_port[1].gen_slot[0].u_entry_gate/u_icg_part4_gclk: 1 pins to a buffer at (73.1, 114.1)
   [INFO FLW-0976] clock leaf clknet_2_2__leaf_u_req_xbar/gen_port[1].gen_slot[1].u_entry_gate/u_icg_part4_gclk: 2 pins to a buffer at (73.9, 113.4)
   [INFO FLW-0976] clock leaf clknet_1_1__leaf_u_ret_xbar/gen_port[3].response_clk: 2 pins to a buffer at (446.0, 67.2)
   [INFO FLW-0976] clock leaf net19946: 11 pins to a buffer at (448.4, 164.8)
   [INFO RSZ-0034] Found 232 slew violations.
   [INFO RSZ-0039] Resized 62 instances.
   [INFO RSZ-0038] Inserted 35 buffers in 176 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 644 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 488 hold buffers.
   worst slack max 12.04
   worst slack min 10.01
   [INFO FLW-0969] timing ECO: 241 nets with a non-default rule added to the touched nets
   [INFO FLW-0970] timing ECO: 1410 nets routed again (touched)

``net19946`` is a clock balance buffer's net driving 11 registers of the
return crossbar's tag pipe (``tag_pipe[116]`` and others, up to 69.7 ps);
its copy is a ``BUFx12`` beside ``clock_balance19955``. The final netlist
holds 527 new cells (488 hold buffers, 35 repair buffers, 4 clock buffers)
and 62 resized ones; no cell was removed.

.. list-table::
   :header-rows: 1

   * - route pass
     - violations
     - elapsed
   * - 0, the 1,410 nets without wires
     - 3,110
     - 17:30
   * - 1
     - 1,476
     - 22:22
   * - 2
     - 12
     - 6:23
   * - 3
     - 3
     - 2:27
   * - 4
     - 3
     - 0:44
   * - 5
     - 0
     - 0:08

The detailed route took 50 min and peaked at 38.1 GB; the whole target,
with the extraction, the final report and the GDS, took 66 min. The flow's
final report read setup +4.9 ps at SS and hold +5.1 ps at FF.

``signoff run signoff/tmem.toml -D variant=t13e -j 8`` (the sign-off
files now name the variant, ``[vars]`` in ``signoff/tmem.toml``):

.. code-block:: text

   SIGNOFF FAIL tmem (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.002417 ns (at least 0), req_op[8] to u_req_xbar/gen_port[2].gen_slot[1].u_entry_gate/u_icg_part4/ENA; 2 of 12579 endpoints miss, by 0.004174 ns in all
   fail pending/*: nothing fails under the pending row tmem:clocks: remove the row
   fail pending/*: nothing fails under the pending row tmem:electrical: remove the row

Electrical and clocks failed only on their pending rows, which t13's
misses had written: slew, clock slew (53.6 ps at TT) and port skew
(36.4 ps) pass. Hold passes at every corner (+23.7 ps SS, +14.7 ps TT,
+7.1 ps FF). Setup misses by 2.4 ps at SS on two clock-gate enables: the
path from ``req_op[8]`` now runs through the hold buffer that the ECO put on
that input for the request entries (``hold24363``, 49.8 ps), which the
5 ps setup margin did not cover. ``scripts/clock_report.tcl`` read a
spread of 64.1 ps at SS (703.1 to 767.2 ps) and 43.1 ps at FF. So the
second round raises the setup margin to 10 ps and adds the spread step.

Round t13f
----------

On t13e, with the committed stage of commit a83dbae: hold and setup margins
of 10 ps, the clock split and the spread step (``make top-variant
TOP_VARIANT=t13f TOP_VARIANT_FROM=t13e``, then ``make top-eco
TOP_VARIANT=t13f NUM_CORES=14``):

.. code-block:: text

   worst slack max 4.87
   worst slack min 5.13
   [INFO FLW-0975] clock slew: 5574 clock pins, worst 53.5 ps, 0 over 55.0 ps
   [INFO FLW-0977] timing ECO: 0 clock leaf buffers
   [INFO FLW-0980] clock spread before: 703.1 to 767.2 ps, 64.1 ps (limit 55.6 ps)
   [INFO FLW-0981] clock spread: clock_balance19901 removed (28.8 ps), 26 registers from 755.9 ps, ahead of u_req_xbar/gen_port[1].gen_slot[0].entry[53]$_DFF_P_/CLK at 767.2 ps
   [INFO FLW-0981] clock spread: clock_balance19909 removed (28.9 ps), 26 registers from 758.5 ps, ahead of u_req_xbar/gen_port[1].gen_slot[1].entry[53]$_DFF_P_/CLK at 767.0 ps
   [INFO FLW-0981] clock spread: clock_balance19764 removed (32.4 ps), 1 registers from 757.3 ps, ahead of u_bank_7/clk at 757.3 ps
   [INFO FLW-0982] clock spread after 3 removals: 703.1 to 756.5 ps, 53.4 ps
   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 134 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   worst slack max 12.59
   worst slack min 10.03
   [INFO FLW-0969] timing ECO: 244 nets with a non-default rule added to the touched nets
   [INFO FLW-0970] timing ECO: 283 nets routed again (touched)

The latest registers were the fifth request-entry gates of port 1's two
slots, whose two balance buffers ahead of the gate (about 29 ps each at SS)
had been sized for the estimate before routing. Bank 7's clock pin lost one
as well. The earliest arrival, bank 1's registers at 703.1 ps, stayed.

.. list-table::
   :header-rows: 1

   * - route pass
     - violations
     - elapsed
   * - 0, the 283 nets without wires
     - 352
     - 20:25
   * - 1
     - 142
     - 20:16
   * - 2
     - 1
     - 3:26
   * - 3
     - 0
     - 0:33

The route took 45 min and peaked at 38.0 GB; the whole target 58.5 min.
With 283 nets the first two passes still took 20 minutes each, as long as
with 1,410 in t13e, because each visits every worker of the die. The
flow's final report read setup +12.0 ps at SS and hold +8.8 ps at FF.

Sign-off of t13f
----------------

``signoff run signoff/tmem.toml -D variant=t13f -j 8`` (35 min):

.. code-block:: text

   SIGNOFF FAIL tmem (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   fail hold_slack_ns: 0.008997, recorded as -0.014736 (within 0.0222)

Every check but the record passes; the record failed because
``runs/signoff.csv`` held t13's hold. t13f's figures were then written with
``signoff run signoff/tmem.toml -D variant=t13f --record --only
bench,size,placement,routing,power,slack,exceptions`` (9.3 min), and the
release run followed (below).

.. list-table::
   :header-rows: 1

   * - check
     - t13
     - t13e
     - t13f
   * - setup at SS / TT / FF
     - +6.6 / +101.0 / +156.7 ps
     - -2.4 / +99.3 / +156.3 ps
     - +8.3 / +100.9 / +157.6 ps
   * - hold at SS / TT / FF
     - -14.7 / -7.7 / -12.3 ps
     - +23.7 / +14.7 / +7.1 ps
     - +24.4 / +15.2 / +9.0 ps
   * - slew over 0.32 ns at SS
     - 10 pins
     - none
     - none
   * - clock slew at TT (limit 60 ps)
     - 73.1 ps
     - 53.6 ps
     - 53.5 ps
   * - port skew at SS (limit 55.55 ps)
     - 36.7 ps
     - 36.4 ps
     - 23.5 ps
   * - register spread, SS / FF (limit 55.6 ps)
     - 63.5 / 42.0 ps
     - 64.1 / 43.1 ps
     - 52.3 / 41.4 ps
   * - flat timing, hold at SS / FF (func)
     - -15.9 / -9.9 ps
     - not run
     - +24.4 / +9.0 ps
   * - IR drop VDD
     - 1.93%
     - 1.93%
     - 1.93%
   * - power at TT
     - 279.1 mW
     - 279.2 mW
     - 279.2 mW
   * - wire
     - 1,000,045 um
     - 999,394 um
     - 999,328 um

The spread is ``scripts/clock_report.tcl`` on the variant's final database
(SS: 703.1 to 755.5 ps, mean 727.1; FF: 413.4 to 454.7 ps). Flat timing is
``scripts/flat_timing.sh`` with ``TOP_NETLIST`` and ``TOP_SPEF`` set to
t13f's files, two threads, at SS and FF in both modes: it passes in all
four (func: setup +12.0 ps and hold +24.4 ps at SS, setup +155.4 ps and
hold +9.0 ps at FF; shift: hold +24.4 and +9.0 ps), and inside the banks
flat equals alone.

Release run
-----------

``signoff run signoff/tmem.toml -D variant=t13f --release -j 8`` after the
record was written (27 min):

.. code-block:: text

   SIGNOFF PASS tmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on t13f, run by hand with the scripts that
``make signoff`` runs: ``scripts/clock_report.tcl`` passes at SS and FF,
``scripts/flat_timing.sh`` passes in both modes at both corners,
``scripts/scan_shift.sh`` finds all 13,206 flops on the 40 chains (8.3 min),
``scripts/reset_x.sh`` passes on the final netlists, and
``scripts/vt_count.py`` finds 26,451 RVT, 13,058 LVT and no SLVT instance in
the netlist and no SLVT cell in the GDS.

One round on t13 (t13g)
-----------------------

To see what ``make signoff``'s single ECO step gives, the stage of a83dbae
ran once more on a fresh copy of t13 (``make top-variant TOP_VARIANT=t13g``,
``make top-eco TOP_VARIANT=t13g NUM_CORES=14``), which is what the step
does after ``make signoff``'s top-gds step:

.. code-block:: text

   [INFO FLW-0977] timing ECO: 4 clock leaf buffers
   [INFO FLW-0980] clock spread before: 703.5 to 767.0 ps, 63.5 ps (limit 55.6 ps)
   [INFO FLW-0982] clock spread after 3 removals: 703.5 to 755.0 ps, 51.6 ps
   [INFO RSZ-0038] Inserted 35 buffers in 176 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 481 hold buffers.
   [INFO FLW-0970] timing ECO: 1399 nets routed again (touched)

The same four leaves were split and the same three balance buffers taken
out as in t13e and t13f. The route reached zero violations in four passes
(3,067 / 1,514 / 18 / 0; 10.3, 15.7, 5.0 and 7.0 min, peak 39.0 GB, with
nothing else running), and the target took 48.1 min.
``signoff run signoff/tmem.toml -D variant=t13g -j 10`` (26 min): SIGNOFF PASS, 30 passed, the record among them (t13g's figures lie within its tolerance of t13f's).
Setup +8.4 / +99.5 / +157.5 ps and hold +23.7 / +14.7 / +7.3 ps at SS / TT /
FF; ``scripts/clock_report.tcl`` 52.4 ps at SS and 41.5 ps at FF; flat
timing passes in both modes at both corners (hold +23.7 ps at SS, +7.3 ps
at FF).

Open
----

- ``make signoff`` runs one ECO round (the stage of a83dbae) as a step after
  the top's GDS, but has not run as one command with it. t13g shows one
  round on make signoff's t13 reaching the verdict above, with the steps
  run one by one (design review T20).
- The ECO's first two route passes visit every worker of the die, 20 min
  each however few nets they route.
- The hand-off view's ``req`` input setup at SS, 5.4 ps pessimistic
  (``runs/handoff_boundary.rst``).
