Top run t11: tree without the builder's insertion-delay chain, repair margins
=============================================================================

Run t11 takes the top from an empty build folder to GDS with the flow of
commit aae70bc, on views of bank run r12 written again by the current
hand-off script (``make bank-views NUM_CORES=4``, then ``make top-grt
NUM_CORES=10``, then the detailed route to GDS on 14 threads through the
flow's ``do-`` targets). Against t10 it changes:

- the tree: ``clock_tree_synthesis -no_insertion_delay``, and the branch
  balance fills 70% of each deficit in its first pass (commit 725caeb);
- setup repaired with a 20 ps margin (t10: none), slew with a 30% margin
  (t10: 20%);
- the bank views: output arcs measured again by the hand-off script (10 to
  14 ps shorter than the views t10 read).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (t10)
     - figures (flow's log)
   * - bank views
     - 1.5
     - three corners and the abstract, one session each
   * - synthesis and floorplan
     - 6.2 (5.0)
     -
   * - placement
     - 22.2 (17.0)
     - global placement 12.7 min (10.0); 1,083 buffers in 605 nets at the
       resize step
   * - clock tree
     - 33.1 (24.2)
     - balance to 764.0 ps at SS (t10: 909.8) with 1,568 buffers (908); hold
       repair 3,679 buffers (4,295), stalled for about 2,000 iterations at
       -35.2 ps on ``u_req_xbar/gen_bank[2].pointer[0]/SI`` before it cleared
   * - global route
     - 46.4 (38.6)
     - no overflow, 21.5% (M2 38.2%, M3 18.6%); global route 809 s; repair
       546 buffers and 489 resized for slew and load; setup +21.6 ps (with
       the 20 ps margin met), hold +10.0 ps against the 10 ps margin with 88
       buffers
   * - detailed route
     - 177.5 (161)
     - 14 threads, no iteration cap, peak 35.3 GB; ten passes to 0
       violations (table below)
   * - fill, final report, GDS
     - (16.5)
     -

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after (t11)
     - violations after (t10)
   * - 0
     - 40.7
     - 13,616
     - 14,052
   * - 1
     - 53.0
     - 1,415
     - 1,548
   * - 2
     - 31.7
     - 1,200
     - 1,107
   * - 3
     - 20.6
     - 42
     - 47
   * - 4 to 6
     - 4.9
     - 12, 10, 10
     - 6, 5, 5
   * - 7 (stubborn tiles)
     - 19.0
     - 1
     - 0
   * - 8 and 9
     - 2.8
     - 1, 0
     -

The route shared the machine with the tree-stage replays below, on one or
two threads, as t10's had, and took 16 minutes longer than t10's, mostly
in pass 1 and in the stubborn-tiles pass. The runtime goal is not met, and its
cause is not found: pass 0 reaches the same count as t10's in the same
time, so the cost lies in the rip-up passes over the whole die.

Clock tree
----------

At the tree stage (placement estimate, ``scripts/clock_report.tcl`` on the
stage's database) t11 spreads 46.7 ps at SS, mean 765.8 ps (t10 at the same
stage: 59.7 ps, mean 923.8 ps). The balance target is set by the banks: the
builder left their clock pins on the register tree, where they arrive with
the registers (558 to 580 ps), and every register branch is then delayed by
the bank's own insertion delay (194.3 ps at SS in the r12 view) to meet
them.

Estimate against route
~~~~~~~~~~~~~~~~~~~~~~

t10's spread grew from 59.7 ps at the tree stage to 96.3 ps after
extraction. Comparing the two reports branch by branch, the branch means
moved by -41.3 to +10.4 ps. Two causes were found:

- The clock's long horizontal nets are routed on M6 (11.9 ohm/um), while
  the estimate prices every clock wire as M5 (19.3 ohm/um). On the path
  from the clock port at the west edge to the root at the die's centre
  (four repeaters, about 55 um apart) the routed arrival is 27.6 ps earlier
  than estimated. With the clock estimate taken by direction
  (``set_wire_rc -clock -layers {M5 M6}``) t10's tree stage reads 63.0 ps,
  and the branches still move by -28.3 to +29.2 ps.
- The global router keeps only non-leaf clock nets on the clock layers
  (``MIN_CLK_ROUTING_LAYER``); leaf nets, which drive registers, are routed
  with the signals. In t11's route guides the leaf clock nets lie mostly on
  M2 to M4 (M2 4,501 um, M3 7,309, M4 3,704, M5 2,677, M6 575, M7 144),
  the other clock nets on M5 to M7. In t10's final database 87 clock nets
  longer than 30 um have less than 60% of their wire on M5 to M7, for
  example ``clknet_1_1__leaf_u_ret_xbar/gen_port[2].response_clk`` (95 um,
  85 of them on M3); the response groups they drive arrived about 27 ps
  later than estimated.

Extracted long clock nets of t10 have 20 ohm/um and 0.176 fF/um (median of
54 nets over 60 um), which the estimate for M5 matches; the error is in the
layers, not the per-layer values.

On t11's database after global route, the same sinks read 46.7 ps with the
placement estimate and 65.2 ps (min 751.5, mean 777.2, max 816.7) with the
global router's parasitics, which follow each net's layers.

Where the 45 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~

Per leaf net on t11's database after global route, the global router's
parasitics put the request gates of banks 1 to 3 latest (811 to 814 ps),
44 to 46 ps later than the placement estimate, with their registers within
3 ps of each other; the earliest leaves moved by -4 to +3 ps. Tracing one
register of bank 2's request gate with both estimates:

.. code-block:: text

   cell               location        placement   global route
   clkbuf_0_clk       (242.0, 114.1)  215.2       212.5
   clkbuf_2_2_0_clk   (360.2, 114.6)  307.2       307.8
   wire19244          (329.5, 110.3)  370.8       375.0
   wire19243          (307.9,  43.9)  417.2       436.4   across bank 2
   wire19226          (225.0,  43.9)  492.2       517.7   south strip
   wire19234          (130.0,  43.9)  564.0       601.2
   clkbuf_leaf_55_clk ( 76.5,  22.5)  617.9       657.6
   register clock pin ( 82.1,  28.2)  767.2       812.6

The builder reaches this gate, 82 um from the west edge, from the root at
the die's centre by way of x = 360 um, across bank 2 and back west along the
south strip: about 560 um of clock wire for a gate that is 100 um from the
clock port. The crossing of bank 2 alone adds 15 ps at global route, where
only M7 may cross a bank, and each 45 um of the strip adds 5 to 7 ps more.
Balancing after global route cannot repair a route of this shape.

A single balance pass with the global router's parasitics on t11's database
(``CLOCK_BALANCE_PARASITICS=global_routing``, replay on one thread) added
176 buffers to 161 of 178 branch points and left the spread at 64.0 ps
(772.7 to 836.8 ps): the pass made the latest points later by the load it
added, so it is not used.

Replays for the next run
~~~~~~~~~~~~~~~~~~~~~~~~

The replays run the tree stage on t11's placement with the flow's scripts
(placement estimate, SS, two threads), and each result was then globally
routed with the flow's layer settings (``-allow_congestion``, since the
replays leave out the timing repair) and timed with the router's
parasitics.

.. list-table::
   :header-rows: 1

   * - replay
     - latest register before the balance
     - balance target, buffers
     - spread after (clock report)
     - spread at global route
   * - as in t11
     - (the run itself)
     - 764.0 ps, 1,568
     - 46.7 ps, mean 765.8 ps
     - 65.2 ps, mean 777.2 ps
   * - banks' clock pins on a tree net one insertion delay early (``BANK_CLOCK_TAPS``)
     - 624.4 ps after the taps, 712.1 ps after the 80 um repeaters
     - 710.0 ps, 1,250
     - 37.2 ps, mean 708.7 ps
     - 73.6 ps, mean 717.8 ps
   * - the same, with the trunk along the row channel (``CLOCK_TRUNK``)
     - 686.0 ps after the taps
     - 726.6 ps, 790
     - 35.3 ps, mean 723.8 ps
     - 62.8 ps, mean 730.4 ps

At global route the banks' own taps are late by 40 to 50 ps where they hang
on the builder's tree, so the taps alone are worse than t11. With the trunk
the spread at global route is 2.4 ps below t11's, with half the balance
buffers and a mean arrival 47 ps earlier; the latest leaves are then the
request entry gates of port 1 in the west fences (39 to 50 ps later than
estimated), whose leaf nets the router takes through the fences on M2 to
M4. The trunk with the taps is the flow for the next run
(``CLOCK_TRUNK=1``, ``BANK_CLOCK_TAPS=1``). None of the three meets the
55.6 ps limit at global route, so the leaf nets in the fences are the next
cause to work on.

Sign-off and project checks
---------------------------

The sign-off's layout and timing groups ended SIGNOFF PARTIAL, 11 passed,
open on slack, clocks and electrical. They were run on the final
database (``signoff run signoff/tmem.toml --only layout,timing --out
build/signoff/top_t11 -j 10``, 22.9 min), beside ``make
signoff-checks`` on two threads. The decks (DRC, LVS) and the function and
logic groups were not run on t11.

.. list-table::
   :header-rows: 1

   * - check
     - t11
     - t10
   * - placement, grid, macros, parasitics, corners, power
     - pass
     - pass
   * - static IR drop
     - pass (1.93% VDD, 1.74% VSS)
     - pass (1.93% VDD, 1.74% VSS)
   * - setup at SS
     - -21.8 ps on 8 endpoints (``u_order_sb/valid_q[5]`` to ``grant_id_q[0][1]``)
     - -39.5 ps on 151 endpoints
   * - hold
     - -20.3 ps at FF on 432 endpoints, -4.2 ps at TT on 15 (``req_mask[35]`` to a request entry); SS passes
     - -13.7 ps at FF on 126, -12.3 ps at SS on 4
   * - slew over 0.32 ns
     - 21 pins at SS, worst 0.369 ns; 1 pin at TT and FF
     - 111 pins at SS, worst 0.437 ns
   * - clock slew at TT (limit 60 ps)
     - 63.7 ps on 1 of 5,566 pins (a register of ``gen_port[1].gen_slot[0]``'s entry group)
     - 91.7 ps on 3 pins of the same group
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - sign-off routing check
     - pass
     - pass
   * - flat timing, func at SS (``scripts/flat_timing.sh``)
     - setup -21.8 ps, hold +20.5 ps; banks as alone
     - setup -39.5 ps, hold -1.4 ps
   * - clock spread (``scripts/clock_report.tcl``)
     - 82.2 ps at SS (mean 729.5 ps), 70.2 ps at FF
     - 96.3 ps at SS (mean 897.3 ps), 77.2 ps at FF
   * - buffers (``scripts/buffer_count.tcl``)
     - 14,049: hold 4,259, balance 1,568, clock tree 717 and 275 inverters, strip repeaters 2,296, other repair 3,763, ports 1,446
     - 13,370: hold 4,706, balance 908, clock tree 833 and 253, strips 2,021, other 3,456, ports 1,446
   * - SLVT cells (``make vt-count``)
     - 0 (26,952 RVT, 13,772 LVT in the netlist)
     - 0

The setup margin and the tree without the builder's insertion chain took
setup from -39.5 to -21.8 ps, and the 30% slew margin took the slew misses
from 111 to 21 pins. Hold at FF is worse: the worst misses are on request inputs,
whose hold requirement is the capture register's clock arrival against the
port budget's reference, so they follow the clock spread at the entry gates,
which the route moved by up to 50 ps from the estimate the hold repair used.
The spread itself fell from 96.3 to 82.2 ps and misses the 55.6 ps limit;
the global route had predicted 65.2 ps.

.. figure:: tmem_t11.png

   Run t11 after routing (``flow/tmem/image.tcl``): banks, pins, routing and
   the global router's congestion map.
