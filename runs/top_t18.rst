Run t18: first full pass at 40 scoreboard entries
=================================================

Release 1.3 placed 146,893 cells with the scoreboard at 24 entries, well short of the planned
200,000, so the depth went to 40, the accepted depth nearest the plan (design review, finding A2).
We first fixed the scoreboard's long paths in placement trials, derived the west region again from
the placed area, froze the RTL at 40 and then ran one ``make signoff`` from an empty build folder.

Placement trials
----------------

Each trial is the top's flow to placement (``make top TOP_STAGE=place``) on the bank views of run
r17, timed at SS in ``func`` with the sign-off SDC (scan flops, clock gates, 5% OCV, 33 ps setup
uncertainty) and ideal clocks by ``make top-timing``.

d40 placed the 24-entry structure at depth 40, 43,547 cells and 7,723 flops. It missed by 717.5 ps.
The worst path ran from ``valid_q`` through the search for the two lowest free entries (a count of
free entries below each entry), into the allocate signals that select each of the 40 rows and
mask the other lane's new row, and on to the dependency rows::

     8    9.7  101.9  103.5  103.5 v u_order_sb/valid_q[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     8    6.3   46.0   80.3  183.9 v u_order_sb/_45116_/Y (OR4x2_ASAP7_75t_L)
     2   13.3  133.1  115.3  299.2 v u_order_sb/_45166_/Y (OR5x1_ASAP7_75t_L)
   ...
     1    0.7   16.3   20.3 1766.8 ^ u_order_sb/_39938_/Y (AO21x1_ASAP7_75t_L)
                            -717.5   slack (VIOLATED)

The pick (``valid_q`` through the row OR, the count of older grantable entries and the encoder to
``grant_id_q``) missed by 330 ps, and the compare from the check registers to the rows by 286 ps.

d40b registered the free-entry search (from the next valid flags), each row's empty flag and the
decoded release ids. The free-entry path left the top of the list, and the pick became the worst
path at -451.1 ps, from ``row_empty_q`` to ``grant_id_q``, most of it in the wires that take each
entry's grantable bit to the 39 other entries' counts across a 90 um fence.

d40d is the frozen RTL (commit d3b98fe): d40b plus the other lane's entry taken from the free
registers and the grant tag read by id after the pick. Before setup repair it reads -241.8 ps. After
the flow's own setup repair at placement (``make top-place-repair``, 136 s, 437 cells resized and
17 buffers added) it reads -3.35 ps, within 5% of the period:

.. list-table:: Placed SS timing by stage of the scoreboard's RTL
   :header-rows: 1

   * - trial
     - flops
     - WNS before repair
     - WNS after repair
     - worst path
   * - d40
     - 7,723
     - -717.5 ps
     - (repair stopped, not converging in 5 min)
     - free-entry search to the rows
   * - d40b
     - 7,910
     - -451.1 ps
     - not run
     - pick to ``grant_id_q``
   * - d40d
     - 7,894
     - -241.8 ps
     - -3.35 ps (TNS -23.6 ps)
     - compare to the rows (-3.3 ps), pick to ``grant_id_q`` (-2.0 ps)

For comparison, top run t17's placement at 24 entries read -2.2 ps before repair. A four-copy
split of the check registers, which would have halved the compare's fanout, was built and dropped
unplaced: its 152 flops take the top to 8,062, over the eight 1,000-flop chains that the scan ports
allow.

The scoreboard of d40b placed 4,418 um2 of cells in its fence against 1,944 um2 in t17, so the
outline's scoreboard area went from 1,980 to 4,499 um2 at the fill that closed at 24 entries. The
die is 483.84 x 241.92 um (specification, section RTL freeze at 40 entries).

The full pass
-------------

Run t18 is ``make signoff`` on a clean clone of commit d3b98fe with an empty build folder, on 15
cores and 47 GB, started at 03:57. The bank is run r18, the same RTL, flow and thread count as r17.

r18 repeats r17 in every figure: flow's final setup +94.7 ps at SS and hold +13.5 ps at FF in
26 min, and its sign-off run passes 28 checks. It fails the ``record`` check on the three figures
that the testbench prints since the grant latency is measured (``bench_grant_latency``, its minimum
and its maximum), which the record of release 1.3 does not hold. Every recorded figure agrees.

The top's step to global route took 140 min (8,416 s) against 35 min in t17:

.. list-table:: Top stages to global route, t17 at 24 entries and t18 at 40
   :header-rows: 1

   * - stage
     - t17
     - t18
   * - synthesis
     - 1.0 min, 29,176 cells
     - 2.2 min, 46,002 cells
   * - placement
     - 8 min
     - 13 min
   * - clock tree and repair
     - 7.1 min
     - 32.9 min; setup repair of 1,683 endpoints, 2,888 hold buffers
   * - global route
     - no overflow, 21.46% of the resources
     - no overflow, 23.84%, 1,513,902 um, 26.5 min with 25 extra iterations
   * - repair after global route
     - setup +20.1 ps, hold +9.7 ps
     - repair_design 22.6 min (1,605 buffers), repair_timing 36.8 min; setup -196.0 ps on 35
       endpoints, hold +2.0 ps with 428 hold buffers
   * - cells at the end of global route
     - 38,913
     - 59,817

Before the repair after global route the flow read -888.4 ps (``FLW-0009``). The 35 endpoints that
repair left are dependency-row bits. The worst, read again on the global-route database with
placement parasitics, runs from the second-lane check register copy that serves entries 0 to 19,
through entry 18's compare, and then along about 700 ps of repeated wire to row 4, which stands at
the far side of the fence::

    852.4  852.4   clock network delay (propagated)
     ...  941.4 ^ u_order_sb/g_west[1].g_copy[0].position_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ... 1340.3 v u_order_sb/_33249_/Y (AO21x2_ASAP7_75t_L)
     ... 1384.9 v u_order_sb/wire29779/Y (BUFx12f_ASAP7_75t_L)
     ... (nine more repeaters)
     ... 2029.2 v u_order_sb/place16363/Y (BUFx12f_ASAP7_75t_L)
     ... 2150.1 v u_order_sb/depend_q[4][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    741.5 1852.5   clock network delay (propagated)
                            -287.0   slack (VIOLATED)

Two causes add up. The check registers sit behind their own clock gates, and their clock arrives
111 ps after the row register's. And a new row's bit is needed by every row, so the placer, which
sees 40 x 40 row bits and 80 compares, leaves some compares far from some rows. Both are
work for closure: the check registers' branch belongs in the clock balance with the entries they
feed, and the rows of the dependency matrix can be kept beside the compares that write them.

The detailed route to GDS took 116.6 min (6,998 s) on 14 threads, against 63.2 min in t17. The
router's first pass left 22,356 violations (13,824 in t17) and its second 2,854 (1,487); it reached
0 after its stubborn-tile passes, in 1 h 45 min with a peak of 44.3 GB of the machine's 47 GB.
The flow's final timing read setup -174.3 ps at SS and +99.4 ps at FF, hold -24.9 ps at SS and
-19.0 ps at FF.

The ECO step was stopped by hand as it started, at 08:43:52, 4 h 47 min into the run, because its
two rounds (99 min at 24 entries, longer at this size) and the sign-off run after them would not
have ended within the working session. The stop ended the step's own recipe, which ``make`` counts
as an error, so the steps after it were not started and ``make signoff`` ended there, at 4 h 46 min
(17,218 s), with ``top-eco``, ``signoff-checks``, ``signoff-flat`` and ``signoff-top`` marked as
stopped before their verdicts. Those three were then run on the same build folder and the
pre-ECO database, with the thread counts of ``make signoff``: ``make signoff-checks``,
``make signoff-flat`` and ``signoff run signoff/tmem.toml --out build/signoff/top -j 8``, side by
side. The first full pass is therefore ``make signoff`` through GDS without the ECO, with its last
three steps run by hand.

.. list-table:: Steps of run t18, from ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - threads
     - wall time
     - verdict and figure
   * - bank to GDS (r18)
     - 4
     - 26.2 min
     - PASS; setup +94.7 ps at SS, hold +13.5 ps at FF, as r17
   * - bank views
     - 4
     - 54 s
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 9.4 min
     - FAIL on ``record`` alone (three new bench figures), 28 passed
   * - top to global route
     - 10
     - 140.3 min
     - PASS; no overflow; setup -196.0 ps after its repair
   * - top detailed route to GDS
     - 14
     - 116.6 min
     - PASS; 0 router violations; flow's final setup -174.3 ps at SS, hold -24.9 ps at SS, -19.0 ps at FF
   * - top timing ECO
     - 14
     - stopped at its start
     - not run (for time)
   * - project checks, by hand
     - 2
     - about 15 min
     - Vt count, floorplan, scan shift of both levels (15,534 flops at the top), reset, bank clocks and
       outline PASS; top clock spread FAIL, 99.5 ps at SS and 73.9 ps at FF
   * - flat timing, by hand
     - 2
     - 7.2 min
     - FAIL at SS and FF in both modes with the top's own misses; inside the banks flat equals alone
   * - top sign-off run, by hand
     - ``-j 8``
     - about 35 min
     - SIGNOFF FAIL, 24 passed; failed ``slack``, ``clocks``, ``electrical``, ``levels``, ``goals``
       (die area) and ``record``

The top's sign-off run passes design, bench, coverage, mutants (30 of 30 and 19 of 20), gatesim,
size, structure (without the allowance for ``grant_id[5]`` and ``grant_id[11]``, which are now used),
equiv, rtl, crossings, placement, grid, macros, parasitics, corners, power, routing, DRC (on 245 of the
die's 1,225 windows), LVS, IR drop
(2.06% VDD at 14.4 mV, 1.87% VSS at 13.1 mV, against 2.5%), sdc, constrained and exceptions. Its
misses, all before any ECO:

- setup -174.3 ps at SS in ``func`` on 346 endpoints, the compare-to-row paths above
- hold -20.8 ps at FF and -28.0 ps at SS, from ``req_data[417]`` into a skid entry, 299 endpoints at FF
- 65 pins over the slew limit at SS, worst ``u_req_xbar/_13032_/A`` at 0.770 ns
- clock slew 159.8 ps at TT on 11 leaf pins, and one port register 63.5 ps from the mean
- the locked die area, which is still the 24-entry outline's (117,050 um2 against at most 102,245 um2)
- ``levels``, because the bank's report fails on ``record``, and ``record`` itself, since
  ``runs/signoff.csv`` holds release 1.3's figures

The top's ECO rounds repaired clock leaves, slew, setup and hold of this kind at 24 entries
(t17: -18.5 ps to +5.2 ps setup). At 40 the setup miss is ten times larger and lies in the
scoreboard's structure and its clock branch, so closure starts from the two causes above rather than
from the ECO margins.
