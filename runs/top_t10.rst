Top run t10: clock gates split, chains by clock group, the resized grid
=======================================================================

Run t10 takes the top from an empty build folder to GDS with the flow of
commit e55825e, on the views of bank run r12 (``make top-grt NUM_CORES=10``, then the detailed route to GDS
on 14 threads through the flow's ``do-`` targets, which skip the check that
would rebuild the bank views after a later script change). Against t9 it
changes:

- the clock: gates whose registers span more than 40 um split into parts
  with a gate each at the part's centre (20 gates, 70 copies), leaf buffers
  moved to their registers (33), clock wires over 80 um repeated before the
  branch balance, clock routed from M5 as estimated;
- the chains: ordered by clock-gate group in 40 um tiles (286 groups), eight
  chains of 694 to 696 flops as before;
- slew and cap repaired with a 20% margin; the repair after global route is
  the top's own step, its hold buffers capped at 1.5% of the instances;
- global placement without routability mode; M2 and M3 over the west fences
  adjusted to 0.6 and 0.5 at global route;
- the grid: M8 and M9 at 5.4 um pitch, M7 over the banks at 1.8 um, the M7
  offset moved (specification, section Power);
- the bank views written with OCV on their input checks (hand-off script).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (t9)
     - figures (flow's log)
   * - synthesis and floorplan
     - 5.0 (6.4)
     - grid M1/M2 rails, M7, M8, M9 as above, no pdngen warning
   * - placement
     - 17.0 (38.9)
     - global placement 10.0 min (29.9), 443 iterations; request fence not
       inflated; WNS +8.9 ps after the second timing pass
   * - clock tree
     - 24.2 (15.9)
     - branch balance 908 buffers to a target of 909.8 ps (t9: 509 to
       693.6 ps); 4,295 hold buffers to the 10 ps margin (t9: 3,873)
   * - global route
     - 38.6 (26.9)
     - no overflow, 21.5% (M2 37.3%, M3 18.5%); global route 760 s (t9 286 s);
       setup -3.4 ps; hold +9.5 ps against the 10 ps margin with 410 buffers,
       the cap not reached (t9: -20.1 ps, cap reached at 730)
   * - detailed route
     - 161 (111 for four capped passes)
     - 14 threads, no iteration cap, peak 35.8 GB; eight passes to 0
       violations (table below)
   * - fill, final report, GDS
     - 16.5
     - GDS with the eight banks of r12 merged, no orphan cell

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after (t10)
     - violations after (t9)
   * - 0
     - 43.1
     - 14,052
     - 15,676
   * - 1
     - 48.7
     - 1,548
     - 2,308
   * - 2
     - 29.7
     - 1,107
     - 1,821
   * - 3
     - 20.6
     - 47
     - 107 (capped here)
   * - 4 to 6
     - 2.9
     - 6, 5, 5
     -
   * - 7
     - 10.1
     - 0
     -

The passes took longer than t9's on the same thread count, with the
count of violations lower after every pass. The router shared the machine
with replays of the tree stage and an ECO test on two threads for part of
passes 0 to 2, so the times are not a clean comparison. The M2/M3 adjustment
over the west fences made the global route itself 2.6 times slower (760 s
against 286 s). Whether the fences' adjustment shortened the detailed route
cannot be read from this run.

Cells and buffers
-----------------

``scripts/buffer_count.tcl`` on the final database (SS Liberty):

.. list-table::
   :header-rows: 1

   * - kind
     - t10
     - t9
   * - repeaters in the strips
     - 2,021
     - 1,683
   * - other repair buffers
     - 3,456
     - 3,485
   * - port buffers
     - 1,446
     - 1,367
   * - hold buffers
     - 4,706
     - 8,834
   * - clock tree buffers and inverters
     - 833 and 253
     - 805 and 195
   * - clock balance
     - 908
     - 509
   * - total buffers
     - 13,370
     - 16,683

Hold buffers fell by almost half. The chains now stay within clock groups,
and the repair after global route needed 410 buffers (t9: the cap of 730).

Clock tree
----------

The tree stage balanced every branch to 909.8 ps at SS (placement
estimate), 216 ps above t9's target. Tracing the latest leaf
(``clknet_leaf_43_clk_regs``) on the stage's database shows why:

.. code-block:: text

   wire18852        BUFx16f  (141.6, 111.6)  arrival 137.2
   delaybuf_81_clk  BUFx8    (148.6, 110.6)  arrival 167.7
   ...              13 delay buffers, 25 ps each
   delaybuf_93_clk  BUFx8    (235.9, 110.0)  arrival 474.8
   clkbuf_0_clk_regs BUFx8   (244.9, 110.0)  arrival 538.3
   clkbuf_2_3_0_clk_regs     (316.0, 115.7)  arrival 623.0
   wire18878 ... wire18862   six repeaters back west to x = 75 um
   clkbuf_leaf_43_clk_regs   ( 75.0,  27.9)  arrival 898.6

The builder put the eight banks on a tree of their own and delayed the
register tree by 13 buffers (330 ps) to match their insertion delay, and the
root at the die's centre reaches the west fences over the centre and back.
The stage was replayed on the t10 placement (one thread, placement estimate,
same scripts) to judge the fixes before another route:

.. list-table::
   :header-rows: 1

   * - replay
     - branch means before the balance
     - balance target, buffers
     - branch means after
   * - as in t10
     - 665 to 842 ps (923 ps after the 80 um repeaters)
     - 909.8 ps, 908 (the run itself)
     - spread 59.7 ps (clock report)
   * - banks' clock pins taken off for the tree
     - registers up to 677 ps
     - (not balanced)
     -
   * - banks hung on the register tree their insertion delay early
     - banks on ``clknet_0_clk_regs``
     - 910.0 ps, 2,481
     - 896 to 1,005 ps
   * - ``-no_insertion_delay``
     -
     - 670.1 ps, 1,428
     - 657 to 744 ps (long chains overshoot)
   * - ``-no_insertion_delay``, balance fills 70% in its first pass
     -
     - 670.1 ps, 1,282
     - 655.5 to 680.6 ps

Hanging the banks higher on the register tree loaded the root net with eight
long wires, which made everything later. The last row is now the flow
(commit 725caeb) and has not yet been routed. The root and trunk as the
specification's clocking section plans them (trunk in the row channel from
the west edge) are not built yet.

After routing, ``scripts/clock_report.tcl`` gives a spread of 96.3 ps at SS
(min 860.4, mean 897.3, max 956.7) and 77.2 ps at FF, against t9's 125.1 and
108.5 ps. The request gates' parts are no longer the latest group.

Sign-off and project checks
---------------------------

``bump_sources.py`` wrote the feed points for the new M9 straps (104 a rail).
The whole sign-off run (``signoff run signoff/tmem.toml --out
build/signoff/top -j 9 --record``) ran beside ``make signoff-checks`` and
``make signoff-flat`` on 2 threads each.

.. list-table::
   :header-rows: 1

   * - check
     - t10
     - t9
   * - structure
     - pass (two listed constant outputs)
     - open (grant_id[5], [11])
   * - routing, DRC, LVS
     - pass (router clean; DRC on 212 windows)
     - open (104 violations, 4 DRC markers, 5 shorts)
   * - static IR drop
     - pass: 1.93% VDD, 1.74% VSS
     - 5.11% VDD, 4.63% VSS
   * - slack
     - setup -39.5 ps SS (151 endpoints); hold -13.7 ps FF (126), -12.3 ps SS (4)
     - setup -55.0 ps; hold -24.2 ps (313 at FF)
   * - clock slew at TT
     - 91.7 ps on 3 of 5,566 pins
     - 216.9 ps on 187 pins
   * - slew at SS
     - 111 pins over 0.32 ns, worst 0.437 ns
     - 420 pins, worst 0.516 ns
   * - gate-level simulation, equivalence, crossings, placement, grid, power, corners, parasitics, mutants
     - pass
     - pass
   * - clock spread (clock report), SS and FF
     - 96.3 and 77.2 ps
     - 125.1 and 108.5 ps
   * - flat timing: setup SS; hold func SS, FF; shift SS, FF
     - -39.5; -1.4, -12.5; -4.8, -12.5 ps
     - -55.0; -22.0, -26.5; -26.1, -20.1 ps
   * - scan shift, reset, Vt count, outline, floorplan
     - pass (13,206 flops; 0 SLVT: 26,844 RVT, 13,179 LVT)
     - pass

The run ended ``SIGNOFF FAIL tmem (not signed off): 22 passed; failed:
routing, ir, drc, lvs; open: slack, clocks, electrical``, where routing, ir,
drc and lvs failed only on pending rows that nothing failed under any more
(removed with this record). It took 67 min on 9 threads beside the project
checks.

The worst setup path launches from ``u_req_xbar/gen_port[2].read_slot``
through a five-buffer balance chain (arrival 874.7 ps) into the request
crossbar's bank data mux. The hold misses are request inputs into request
entries at FF. The top's timing ECO, which would repair both on the routed
database, routes every wire again and was not run.

.. figure:: tmem_final.png

   Top run t10 after routing.
