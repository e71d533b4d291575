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
     - (161)
     - 14 threads, no iteration cap
   * - fill, final report, GDS
     - (16.5)
     -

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
