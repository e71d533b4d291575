Bank run r12: a clean rebuild signed off without the timing ECO
===============================================================

Run r12 rebuilds the bank from an empty build folder on 4 threads
(``make bank BANK_STAGE=finish NUM_CORES=4``, 73 min from synthesis to GDS,
of which 54 min detailed route) with the flow of commit 2a589b8. It repeats
run r10 up to the clock tree: the placement databases have the same
checksums, since the thread count is pinned.

Cause of r10's miss
-------------------

r10 failed sign-off's clock slew at TT (86.8 ps on 16 registers). On r10's
tree database, two leaf buffers of the ungated register tree stood far from
the registers they drive:

.. code-block:: text

   clknet_2_0__leaf_clk_regs  BUFx8  17 sinks, farthest 64.7 um from the buffer
   clknet_2_1__leaf_clk_regs  BUFx8  17 sinks, farthest 39.8 um from the buffer

The builder places a leaf buffer at its cluster's centre, but these two
clusters are registers spread along the bank, and the long leaf wire from a
buffer at one end gave the slew. The ECO of r11 hung the far registers on a
new buffer after routing, which cost a full reroute and 51 ps of their
arrival (spread 61.3 ps).

Fix at the tree
---------------

``flow/common/clock_leaves.tcl`` runs in the clock-tree stage before timing
repair. Every leaf net (at least half of its loads are not buffers) whose
driver stands more than ``CLOCK_LEAF_REACH_UM`` = 25 um from one of its
registers gets its driver moved to the centre of its registers; the
legalizer then finds it a site. The wire from the parent buffer grows, but it
drives one input. In r12:

.. code-block:: text

   [INFO FLW-0944] clock leaf clknet_2_3__leaf_g_lane\[2\].a4_read_clk: ... 26.8 um away at most before
   [INFO FLW-0944] clock leaf clknet_2_1__leaf_g_lane\[0\].output_clk: ... 30.8 um away at most before
   [INFO FLW-0944] clock leaf clknet_2_0__leaf_clk_regs: ... moved to the centre of 17 pins, 64.7 um away at most before
   [INFO FLW-0944] clock leaf clknet_2_1__leaf_clk_regs: ... moved to the centre of 17 pins, 39.8 um away at most before
   [INFO FLW-0945] clock leaves: 4 buffers moved

Result
------

The router ended clean after five passes (4,474 / 562 / 474 / 10 / 0). The
whole sign-off run (``signoff run signoff/tmem_bank.toml --out
build/signoff_bank -j 4 --record``, 15.7 min) gave SIGNOFF PASS (28 passed, 6
not applicable). ``scripts/clock_report.tcl`` on the final database and SPEF
gives a spread of 19.0 ps at SS and 13.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (clean, no ECO)
     - r11 (r10 + ECO)
     - r12 (clean, leaf rule)
   * - sign-off verdict
     - FAIL (clocks)
     - PASS
     - PASS
   * - setup slack, SS
     - +82.1 ps (flow)
     - +30.6 ps
     - +83.7 ps
   * - hold slack, FF
     - +15.9 ps (flow)
     - +19.0 ps
     - +13.5 ps
   * - clock slew, TT
     - 86.8 ps
     - 53.7 ps
     - 31.7 ps
   * - clock skew (sign-off)
     -
     - 58.6 ps
     - 19.3 ps
   * - register spread, SS (clock report)
     -
     - 61.3 ps
     - 19.0 ps
   * - static IR drop
     -
     - 0.29%
     - 0.29%
   * - power
     -
     - 31.57 mW
     - 31.56 mW

Hold at FF is +13.5 ps, under the bank's repair margin of 20 ps that leaves
room for the 4 to 6 ps by which hold reads worse in the flat top. The timing
ECO stage stays in the Makefile (``make bank-eco``) and runs in
``make signoff`` only with ``BANK_ECO=1``; it still routes every wire again
(``ECO_REROUTE=all``), which r12 no longer needs.
