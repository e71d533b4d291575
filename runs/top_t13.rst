Run t13: one make signoff from an empty build folder
====================================================

Run t13 is the first ``make signoff`` run as one command. It started from an
empty build folder on a new machine of the same kind (15 cores, 48 GB) with
the flow of commit 46ce68d, and built the platform, the bank (run r13), the
bank's views, the top (run t13) and every sign-off step in the order of
``flow/signoff.mk``, with the thread counts it pins. The bank's timing ECO was
left out (``BANK_ECO=0``), as was the top's. The top's flow is that of t12
(the clock trunk and the banks' clock taps), and its detailed route also logs
each router worker's time (``flow/common/route_worker_times.tcl``), which
changes nothing in the route.

Steps
-----

From ``build/signoff/summary.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - verdict and figure
   * - platform
     - 1
     - 2 s
     - PASS
   * - bank to GDS (r13)
     - 4
     - 38.1 min
     - PASS, flow's final setup +94.7 ps at SS, hold +13.5 ps at FF
   * - bank views
     - 4
     - 1.1 min
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 10.2 min, beside the top
     - SIGNOFF PASS, 29 passed
   * - top to global route
     - 10
     - 53.6 min
     - PASS
   * - top detailed route to GDS
     - 14
     - 79.6 min
     - PASS, flow's final setup +12.0 ps at SS, hold -22.7 ps at SS and
       -16.0 ps at FF
   * - project checks
     - 2
     - 17.2 min, beside the top's sign-off run
     - FAIL, ``clock-top-slow`` only (spread 63.5 ps)
   * - flat timing
     - 2
     - 8.5 min, beside the top's sign-off run
     - FAIL, hold only (-15.9 ps at SS in ``func``)
   * - top sign-off run
     - ``-j 8``
     - 35.5 min
     - SIGNOFF FAIL (26 passed, failed electrical and record, open slack and clocks)
   * - total
     -
     - 3 h 27 min
     -

The run took 3 h 27 min against the five hours asked for, and its critical
path is the bank, the top's flow and the top's sign-off run. The earlier
estimate of about seven hours came from stage times on the previous machine,
which ran every stage two to two and a half times slower (bank detailed
route 54 min for the same layout, top placement 22.2 min against 10.9 min
here), so part of the earlier cause was the machine and runs sharing it.

Bank r13
--------

r13 repeats bank run r12: its sign-off run gives the same figures (setup
+83.7 ps at SS, hold +13.5 ps at FF, 31.558 mW, IR drop 0.29%), and the
record check, which holds the main figures within 2% of ``runs/signoff.csv``,
passes on r12's row. A ``--release`` run on r13 gave SIGNOFF PASS
(29 passed).

Top t13 flow
------------

t13's placement repeats t11's (design area 45,978 um\ :sup:`2`) and its tree
repeats t12's on 10 threads instead of 3:

.. code-block:: text

   [INFO FLW-0965] clock trunk: 15 buffers along y = 112.86 um, 8 taps, 1401 sinks moved, 127 nets for the builder
   [INFO FLW-0942] clock balance pass 1: target 721.1 ps, 167 of 175 points short, 523 buffers added
   [INFO FLW-0943] clock balance: 806 buffers in all
   [INFO RSZ-0032] Inserted 2835 hold buffers.

Global routing ended with no overflow (21.62% over all layers). Its repair
added 672 buffers in 660 nets for slew and 313 hold buffers, and left setup
at +19.7 ps (margin 20 ps) and hold at +5.9 ps (margin 10 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (t11, previous machine)
   * - synthesis and floorplan
     - 3.5 (6.2)
   * - placement
     - 10.9 (22.2)
   * - clock tree
     - 9.7 (33.1)
   * - global route and repair
     - 29.2 (46.4)
   * - detailed route
     - 69.6 (177.5)
   * - fill, final report and GDS
     - 9.9 (16.5)

Buffers
-------

``scripts/buffer_count.tcl`` first stopped on t13's final database with
``BUFFER COUNT FAIL: 20 buffers and inverters of an unknown kind``: the 20
trunk buffers (``clktrunk*``) were a kind it did not know. It now counts them
as the clock trunk:

.. code-block:: text

   kind                        buffers  inverters
   repeaters in the strips        2342          0
   other repair buffers           3839          0
   port buffers                   1446          0
   hold buffers                   3148          0
   clock trunk                      20          0
   clock tree                      703        266
   clock balance                   806          0
   synthesis                         0       3637
   total                         12304       3903
   BUFFER COUNT PASS: 12304 buffers and 3903 inverters classified

Detailed route
--------------

The router reached zero violations in eight passes without a cap. The time of
each worker comes from ``scripts/route_worker_times.py`` on the route's log
and the global-route database, with the west region taken as the workers
west of the banks' west edge (x = 90.24 um). The west region is 20% of the
die and 1,254 of the 6,498 workers of a full pass.

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after
     - worker time (s)
     - west region
     - over the banks
   * - 0
     - 17.5
     - 13,152
     - 12,943
     - 7,583 (59%)
     - 1,025 (8%)
   * - 1
     - 23.7
     - 1,501
     - 18,039
     - 11,284 (63%)
     - 1,098 (6%)
   * - 2
     - 13.6
     - 1,034
     - 9,264
     - 7,809 (84%)
     - 8
   * - 3
     - 7.3
     - 38
     - 4,701
     - 3,812 (81%)
     - 5
   * - 4 to 6 (guides tiles)
     - 1.4
     - 8, 4, 4
     - 241
     - 162
     - 0
   * - 7 (stubborn tiles)
     - 3.8
     - 0
     - 2,851
     - 1,693 (59%)
     - 0

Workers over the banks, where only M7 is free at the top, cost 0.4 s each in
the first pass against 3.0 s for the others, so the banks' obstructions are
not where the router spends its time. The west region, which holds the
request crossbar's entries and the ordering scoreboard, takes most of every
pass, and from pass 2 on nearly all of it. Its slowest workers lie between
y = 90 and 155 um (the ordering band and the row channel at the west edge)
and along x = 64 to 81 um, next to the west banks. Why the router's
violations gather there (cell density, pin access of the request muxes, or
M2 and M3 use) is the next question for the route's time; the total is now
within the five hours.

Clock
-----

``scripts/clock_report.tcl`` on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - t11
     - t11f
     - t13
   * - spread at SS
     - 82.2 ps
     - 105.5 ps
     - 63.5 ps (703.5 to 767.0, mean 727.1)
   * - spread at FF
     - 70.2 ps
     - 69.7 ps
     - 42.0 ps (413.3 to 455.3)
   * - clock slew at TT (limit 60 ps)
     - 63.7 ps
     - passes
     - 73.1 ps on 15 of 5,566 pins
   * - port skew (limit 55.55 ps)
     - passes
     - 69.7 ps
     - passes

The trunk halves the top's spread at FF and takes 19 ps off it at SS, but
at SS it still grew by 13.7 ps from global route (49.8 ps in t12) to
extraction. The worst of the 15 clock pins over the slew limit is a register of the
return crossbar (``u_ret_xbar/gen_port[3].data_q[82]``). Its leaf net,
``clknet_1_1__leaf_u_ret_xbar/gen_port[3].response_clk``, is a ``BUFx8``
driving 13 registers over 18.2 fF of wire. At the tree stage the flow's leaf
rule found its buffer 65.0 um from the farthest of them and moved it to their
centre (``FLW-0944``). The 13 registers stand in the east region at
x = 445 to 447.5 um from y = 67 to 157 um, 90 um against the 40 um
clustering diameter, with the buffer at y = 135 um. The leaf of port 2's
response gate is the same (y = 63 to 152 um, 65.1 um before the move). The other 14 pins were not traced. Splitting such a gated leaf
by location, as the request gates are split, is the fix at the tree.

Sign-off
--------

The whole sign-off run of the top:

.. list-table::
   :header-rows: 1

   * - check
     - t13
     - t11f (best before)
   * - slack, setup at SS / TT / FF
     - +6.6 / +101.0 / +156.7 ps, passes
     - -75.9 ps at SS on 10 endpoints
   * - slack, hold at SS / TT / FF
     - -14.7 / -7.7 / -12.3 ps on 2 / 3 / 31 endpoints, open
     - passes / -2.4 / -9.2 ps
   * - electrical
     - 10 pins over 0.32 ns slew at SS (worst 0.359 ns), fails
     - passes
   * - clocks, port skew at SS
     - 36.7 ps, passes
     - 69.7 ps on 1 register
   * - clocks, clock slew at TT
     - 73.1 ps on 15 pins, open
     - passes
   * - drc
     - passes, 212 of 1,058 windows
     - passes
   * - lvs, routing, equiv, gatesim
     - pass
     - pass
   * - ir
     - 1.93% VDD, 1.73% VSS, passes
     - 1.93%, 1.74%
   * - power
     - 279.1 mW, 100% of 137,949 pins annotated
     - 280.9 mW
   * - record
     - fails on setup (the row held t10's -39.5 ps)
     - fails
   * - verdict
     - SIGNOFF FAIL: 26 passed, failed electrical and record, open slack and
       clocks
     - SIGNOFF FAIL: 26 passed

.. code-block:: text

   fail hold/func/FF: -0.012344 ns (at least 0), req_data[136] to u_req_xbar/gen_port[1].gen_slot[0].entry[35]$_DFF_P_/D; 31 of 12579 endpoints miss, by 0.07396 ns in all
   fail slew/func/SS: 10 pins over; worst u_req_xbar/_11657_/Y 0.3589 ns (at most 0.32), u_req_xbar/_09188_/Y 0.3574 ns (at most 0.32)
   fail slew/func/TT: 73.074 ps (at most 60), u_ret_xbar/gen_port[3].data_q[82]$_DFF_P_/CLK; 15 of 5566 pins over

Setup passes in both modes at every corner for the first time at the top.
The hold misses are inputs into request-entry registers: ``req_data[136]``
reaches ``u_req_xbar/gen_port[1].gen_slot[0].entry[35]`` through one input
buffer, timed with a zero minimum input delay from the port reference
register (``u_order_sb/age_q[18]``, 639.7 ps at SS). The same path timed on
the global-route database with the global router's parasitics, and then on
the final database with its SPEF (flow's SDC, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - after extraction
   * - wire on ``req_data[136]`` (pin to ``input195``, about 70 um)
     - 29.0 fF
     - 13.8 fF
   * - port and ``input195`` delay
     - 65.3 + 67.2 ps
     - 34.8 + 54.2 ps
   * - clock at ``entry[35]``
     - 742.3 ps
     - 731.3 ps
   * - hold slack
     - +20.9 ps
     - -22.7 ps

The estimate priced the input wire at twice its extracted capacitance, so
the hold repair saw the path 43 ps slower than it is and added nothing; the
entry's clock came 11 ps earlier, not later. The slew pins go the other way.
``u_req_xbar/_11657_/Y`` drives ``bank_req_data[888]`` along the strip to a
bank pin: 44.8 fF of wire and 252.7 ps at global route, 63.1 fF and
358.9 ps after extraction. Both errors come from the global route's
parasitics, not from the repair's margins, so a margin alone would not have
caught either; repair on the extracted database (the timing ECO) does not
depend on them.

Release runs
------------

On t13's and r13's databases, after the run:

- ``signoff run signoff/tmem_bank.toml --release``: SIGNOFF PASS (29 passed).
- ``signoff run signoff/tmem.toml --record --only
  bench,size,placement,routing,power,slack,exceptions`` wrote t13's figures
  to ``runs/signoff.csv`` (setup +6.6 ps, hold -14.7 ps, 279.086 mW,
  1,000,045 um of wire), since the sign-off command refuses ``--record``
  together with ``--release``.
- ``signoff run signoff/tmem.toml --release``: SIGNOFF FAIL, 27 passed
  (record among them), failed slack, clocks and electrical, which a release
  run cannot leave open.
- ``make handoff HANDOFF_RUN=t13 HANDOFF_BANK_RUN=r13``: 36 files with their
  manifest in 22.0 min; ``make handoff-boundary``: every port group within
  3.4 ps at FF, 14 of 36 outside 5 ps at SS (``runs/handoff_boundary.rst``).

A fresh clone of the repository followed the README's Building section up to
``make platform``, ``make -n signoff`` and ``make model``. The machine image
had no ``rumur``, which ``make model`` needs, so the README now names the
package and its install command and lists the steps from a fresh clone in
order.

Open
----

- Hold at the request entries' inputs (31 endpoints at FF, -14.7 ps at SS), the
  ten slew pins and the 15 clock-slew pins, which the timing ECO on t13's
  routed database is to repair with sizing and hold buffers beside their
  sinks (design review T16). The global route's parasitics misprice these
  nets in both directions (T18).
- The spread at SS (63.5 ps against 55.6 ps).
- The router's time in the west region.
- The top's Liberty view reads about 12 ps early at SS against the full
  layout (``runs/handoff_boundary.rst``).
