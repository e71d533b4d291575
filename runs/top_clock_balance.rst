Top clock tree: branch balance
==============================

The first top clock tree (run t7) spread the top's register arrivals over
334 ps and left 4,304 scan-in hold misses. We rebuilt the tree on the t7
placement several ways, each in a session of its own with the builder alone
(no repair), and read every register's arrival at SS in functional mode with
``scripts/clock_report.tcl`` (placement parasitics, clock wires estimated on
M5). The banks' registers count at their clock pin plus the bank's insertion
delay from its slow view (191.9 ps rise).

Diagnosis
---------

The register tree (``clk_regs``, 1,264 free registers) is the main cause.
Its last level reaches leaf buffers up to 170 um away on the 2:1 die: the
path to ``u_order_sb/depend_q[0][172]`` at the west edge goes from
``clkbuf_4_7_0_clk_regs`` at (170, 115) to ``clkbuf_leaf_77_clk_regs`` at
(29, 142), 151 ps in one wire, while the return crossbar's registers at the
east end are clocked 178 ps earlier. The 49 clock gates are sinks of the
builder's macro tree beside the banks, and their groups land 471 to 619 ps.

.. list-table:: Builder settings on the t7 placement (SS, ps)
   :header-rows: 1

   * - trial
     - settings added to the flow's
     - free registers
     - clock gate groups (mean)
     - spread
   * - A
     - tree estimated on M5
     - 520 to 698
     - 513 to 619
     - 287
   * - B
     - A, ``-balance_levels``
     - 520 to 698
     - 513 to 619
     - 287
   * - D
     - A, ``-distance_between_buffers 60``
     - 546 to 765
     - 471 to 610
     - 294
   * - E
     - A, clusters of 10 within 30 um
     - 515 to 722
     - 513 to 619
     - 210
   * - F
     - B and D, clusters within 40 um
     - 523 to 681
     - 471 to 610
     - 209
   * - G
     - A, ``-no_obstruction_aware``
     - 611 to 753
     - 513 to 619
     - 240
   * - F balanced
     - F, then ``flow/common/clock_balance.tcl``
     - 666 to 708
     - 678 to 723
     - 60

A trial C with the banks taken off the tree (as the bank does with its
macros) put the banks' registers at 704 to 929 ps and was dropped.

Fix
---

No builder setting brought the spread under 200 ps, so the branches are
balanced after the tree. ``clock_balance.tcl`` finds every branch point (the
clock input of a clock gate, of a leaf buffer of the free registers, and the
banks' clock pins), takes the mean arrival of the registers behind each, and
puts a chain of ``BUFx4_ASAP7_75t_L`` in front of every point that is more
than 15 ps short of the latest one, measuring again after each pass. On F it
took three passes and 431 buffers (103 branch points), and the spread fell
from 209 to 60 ps. The flow now builds the tree with F's settings and runs
the balance in its post-tree hook, ahead of the timing repair.
