Top run t12: trunk and bank clock taps, to global route
=======================================================

Run t12 is the first run of the top's clock as the specification's clocking
section plans it: a trunk from the west-edge port along the channel between
the rows, a balanced binary tree to eight taps, each register on the tap of
its slice, and the banks' clock pins on a trunk net about one bank insertion
delay ahead of the registers (``CLOCK_TRUNK=1``, ``BANK_CLOCK_TAPS=1``). It
started from run t11's placement, since nothing ahead of the tree changed,
and ran the flow's tree and global-route stages on 3 threads beside the top's
timing ECO. It was stopped at global route: a detailed route costs three
hours and could not run beside the ECO's route in memory.

Tree and global route
---------------------

.. code-block:: text

   [INFO FLW-0952] bank clock taps: 8 bank clock pins taken off the clock
   [INFO FLW-0965] clock trunk: 15 buffers along y = 112.86 um, 8 taps, 1401 sinks moved, 127 nets for the builder
   [INFO FLW-0942] clock balance pass 1: target 721.1 ps, 167 of 175 points short, 523 buffers added
   [INFO FLW-0943] clock balance: 807 buffers in all
   [INFO RSZ-0032] Inserted 2818 hold buffers.

Global routing ended with no overflow (M2 at 37.4%, 21.5% over all layers).
Its repair added 565 buffers for slew and 208 hold buffers, and left hold at
+9.7 ps and setup at -15.9 ps on one endpoint, the scan input of
``u_ret_xbar/gen_port[2].data_q[64]``. The flow times scan inputs at the
functional period, which the sign-off's func mode does not, since it holds
the scan enable low.

The clock spread was measured on the global-route database in a session of
its own, once with the placement estimate and once with the global router's
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - t11
     - trunk replay on t11's placement
     - t12
   * - balance target
     - 764.0 ps
     - 726.6 ps
     - 721.1 ps
   * - balance buffers
     - 1,568
     - 790
     - 807
   * - hold buffers after the tree
     - 3,679
     - not repaired
     - 2,818
   * - spread at the placement estimate
     - 46.7 ps
     - 36.2 ps
     - 42.2 ps (696.4 to 738.5)
   * - spread with the router's parasitics
     - 65.2 ps
     - 62.8 ps
     - 49.8 ps (702.5 to 752.3, mean 727.0)
   * - setup and hold after global route
     - +21.6 ps, +10.0 ps
     - not repaired
     - -15.9 ps (scan input), +9.7 ps
   * - stage time, tree and global route
     - 33.1 and 46.4 min (14 threads)
     -
     - 29.2 and 50.9 min (3 threads)

t12 is the first tree within the 55.6 ps limit at global route. The replay
stopped after the balance; the difference from the flow's leaf moves and
repairs was not analysed. The figure after detailed routing is open, since
in t11 the spread grew by 17 ps from global route (65.2 ps) to extraction
(82.2 ps).

Open
----

- Detailed route, extraction and sign-off of t12. Its tree-stage and
  global-route databases are kept for that run.
- The scan input's setup at global route in the flow's own timing.
