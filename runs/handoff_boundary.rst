Hand-off views and the top's boundary timing
============================================

``make handoff`` writes the hand-off views of each level, and
``make handoff-boundary`` times the top's Liberty views as a black box
against the full layout. This record covers top run t9 with the views of
bank run r11, built from the kept copies of both final databases with
``openroad -threads 2`` (``-threads 1`` for the second set) and one corner a
session.

First set
---------

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff_test HANDOFF_TOP_DIR=build/keep/t9 \
     HANDOFF_BANK_DIR=build/keep/r11 HANDOFF_BANK_VIEWS=build/keep/t9/bank_views \
     HANDOFF_RUN=t9 HANDOFF_BANK_RUN=r11
   make handoff-boundary HANDOFF_DIR=build/handoff_test HANDOFF_TOP_DIR=build/keep/t9 \
     HANDOFF_BANK_VIEWS=build/keep/t9/bank_views BOUNDARY_OUT=build/handoff_boundary_t9

The hand-off took 36 min, 5 min of it for the bank. Each Liberty session of
the top took about 9 min, most of it in the second measurement of the input
checks described below, and each SDC session about 1.5 min. The manifest
listed 30 files:

.. code-block:: text

   handoff: build/handoff_test/tmem/tmem.gds: 8 tmem_bank references, a cell of 169564 instances and 4 macros
   HANDOFF PASS: 30 files of runs tmem=t9, tmem_bank=r11 at c4253384165c1fd26bd27f521c4fd651631c7970-dirty in build/handoff_test/manifest.tsv

ASAP7 has one extraction rule set. Sign-off of t9 extracted SS, TT and FF
with it and got three identical files, whose values are those of the flow's
``6_final.spef``, so each level hands off one SPEF for all three corners.

Second set, with the min views
------------------------------

The Liberty views of both levels were written again at all three corners
into ``build/handoff_test2`` by the targets of ``make handoff`` (two
sessions side by side, ``HANDOFF_THREADS=1``), and the comparison was run
against them:

.. code-block:: text

   make -j2 HANDOFF_DIR=build/handoff_test2 HANDOFF_TOP_DIR=build/keep/t9 HANDOFF_BANK_DIR=build/keep/r11 \
     HANDOFF_BANK_VIEWS=build/keep/t9/bank_views HANDOFF_THREADS=1 \
     build/handoff_test2/tmem/tmem_{slow,typical,fast}.lib build/handoff_test2/tmem_bank/tmem_bank_{slow,typical,fast}.lib
   make handoff-boundary HANDOFF_DIR=build/handoff_test2 HANDOFF_TOP_DIR=build/keep/t9 \
     HANDOFF_BANK_VIEWS=build/keep/t9/bank_views BOUNDARY_OUT=build/handoff_boundary_t9b HANDOFF_THREADS=1

Each target writes ``LEVEL_CORNER.lib`` and ``LEVEL_CORNER_min.lib``. A
Liberty session of the top took about 13 min at one thread. The netlists,
LEF and SDC views in ``build/handoff_test2`` are copies of the first set,
because their tasks in ``scripts/handoff_views.tcl`` did not change. At SS:

.. code-block:: text

   handoff_views: 3300 input checks of tmem at slow written with OCV
   handoff_views: 1244 output arcs of tmem at slow moved by -16.5 to -4.4 ps to the arrival at the budget's load
   handoff_views: tmem_slow_min.lib written with the shortest arrivals
   handoff_views: 266 output arcs of tmem_bank at slow moved by -14.4 to -10.4 ps to the arrival at the budget's load

Comparison
----------

The full run reads t9's final database, its SPEF and r11's views of the same
corner (``build/keep/t9/bank_views``), as sign-off does. The view run reads
``tmem_CORNER.lib`` with ``read_liberty -max`` and ``tmem_CORNER_min.lib``
with ``read_liberty -min``, in a wrapper with the top's ports, and an
integration must read the pair in the same way. Both runs read
``constraints/tmem.sdc`` in func mode with the tree built. The port budgets
count from a register inside the top, which the view does not hold, so the
view run adds that register's clock arrival to every port delay. The arrival
comes from the header of the hand-off SDC of the same corner (late on max
paths and early on min paths, as sta takes a reference pin). The figure is
the worst slack of each port group (ports with the same first word and
direction). The check fails when the view reads more than 5 ps above the
full run, which would hide a miss, or more than 5 ps below it.

The input groups read the same in both sets, within 4.0 ps of the full run
at SS and FF, and the view shows the input hold misses of t9
(``req_data[454]`` at SS and FF, ``scan_in[15]`` at FF). The output groups
changed as follows.

.. list-table:: Output groups of top run t9 with bank run r11's views: full-run slack, and view less full run with the first and the second set (ps)
   :header-rows: 1

   * - group
     - SS full
     - SS first
     - SS second
     - FF full
     - FF first
     - FF second
   * - ``req_ready`` setup
     - 135.4
     - -5.3
     - +5.0
     - 367.2
     - -6.3
     - -1.3
   * - ``req_ready`` hold
     - 156.7
     - +205.9
     - -4.2
     - 83.8
     - +103.4
     - +1.3
   * - ``ord`` out setup
     - 218.8
     - -10.3
     - +5.0
     - 357.2
     - -7.7
     - -1.3
   * - ``ord`` out hold
     - 147.6
     - +85.0
     - -4.3
     - 73.6
     - +54.2
     - +1.3
   * - ``rsp`` out setup
     - 238.4
     - -8.2
     - +5.0
     - 453.9
     - -7.5
     - -1.3
   * - ``rsp`` out hold
     - 105.1
     - +30.0
     - -4.0
     - 37.5
     - +18.3
     - +1.5
   * - ``grant`` out setup
     - 103.9
     - -8.7
     - +4.9
     - 243.3
     - -8.1
     - -1.4
   * - ``grant`` out hold
     - 99.6
     - +23.4
     - -4.2
     - 40.9
     - +15.3
     - +1.3
   * - ``scan_out`` setup
     - 146.2
     - -10.5
     - +5.0
     - 250.6
     - -3.8
     - -1.3
   * - ``scan_out`` hold
     - 111.7
     - +29.7
     - -4.0
     - 53.5
     - +10.3
     - +1.4

.. code-block:: text

   first set:  BOUNDARY FAIL: 19 of 36 port groups outside +5/-5 ps
   second set: BOUNDARY PASS: 36 port groups within +5/-5 ps

The output setup slacks at SS sit at the edge of the tolerance on the
optimistic side (+4.9 to +5.0 ps), for the clock-pin reason given below.

Causes and fixes
----------------

- Input checks without OCV. ``write_timing_model`` sets the SDC's derates
  aside. At the next level the derates reach the view's delay arcs but not
  its setup and hold values, so the first bank view read 8 to 12 ps too
  much setup slack and 22 ps too much hold slack at its inputs (r11, SS).
  ``scripts/handoff_views.tcl`` measures each input's setup and hold again
  with the derates on (worst slack from the port, no clock uncertainty,
  less the port's arrival) and writes it over the model's value. With the
  derate lines removed, the 664 values of r11 measured so agree with the
  tool's within 0.0005 ps. The views are written with no driving cell on
  any port, since the next level sets its own and the model would count it
  twice.
- Output hold, first set 10 to 206 ps optimistic. The model has one
  clock-to-output arc per output, from the longest path, and hold at the
  next level uses the same arc. ``req_ready[2]`` is driven by the reset
  register on its longest path (978.3 ps, rise, SS, no derates) and by its
  own ready register on the shortest (770.2 ps). Each corner now has a min
  view, the same file with every clock-to-output table moved to the
  shortest arrival, for ``read_liberty -min``.
- Output load counted twice, first set 4 to 11 ps pessimistic in setup.
  The model's table for an output is its longest arrival, taken with the
  SDC's ``set_load`` still on the port, plus the driver's delay from the
  port's own load up to the table's load, so the 4 fF were counted twice.
  For ``scan_out[35]`` at SS the table gives 987.4 ps at the budget's load
  (4.23 fF) against an arrival of 972.3 ps. With ``set_load`` left out of
  the SDC the same table starts 15.4 ps lower, but it then misses the wire
  delay that the 4 fF add on long output routes (2.8 ps on the bank's
  ``scan_out`` at SS, r11). The session now keeps the load, measures the longest
  and the shortest arrival of each output at it without derates (the next
  level derates the arcs) and moves each table so that it gives exactly
  these arrivals at the budget's load. The view's tables and the min view's
  differ only by that offset, and the slews are the model's.
- Clock pin, 4 to 5 ps at SS. The model's arcs start from an ideal edge at
  the clock port, and a Liberty arc of this kind has no term for the slew
  or the driver on its clock pin. In the full run at SS the clock's BUFx4
  driver and the clock net's RC give 93.5 ps up to ``wire18940/Y`` (46.4 ps
  into the net, 47.1 ps to the output of the first buffer, late). In the
  view run the same driver gives 32.4 ps into the lumped 16.8 fF of the
  view's clock pin, and the model has 56.9 ps from the ideal edge, 89.3 ps
  in all. The view's clock is therefore 4.2 ps early on late paths and
  3.6 ps early on early paths, which is most of the +4.9 to +5.0 ps on
  output setup and of the -4.0 to -4.3 ps on output hold at SS. At FF the
  output groups are within 1.5 ps, the other way round. It was not
  corrected, because the correction depends on the driver of the level
  above.

Bank run r11, timed the same way with the second set
(``BOUNDARY_LEVEL=tmem_bank BOUNDARY_SOURCE_DIR=build/keep/r11
scripts/boundary_check.sh``, results in ``build/handoff_boundary_r11b``),
has every input group within 2.9 ps at SS and FF and every output group
within 2.6 ps at FF. At SS its outputs fail by the clock-pin effect alone:

.. code-block:: text

   slow   setup rsp    out       169.4      176.4     +7.0  rsp_data[23]  FAIL: view optimistic
   slow   hold  rsp    out        95.8       90.5     -5.3  rsp_data[40]  FAIL: view pessimistic
   slow   setup scan   out       323.4      330.6     +7.2  scan_out[2]  FAIL: view optimistic
   slow   hold  scan   out       108.3      103.1     -5.2  scan_out[3]  FAIL: view pessimistic
   BOUNDARY FAIL: 4 of 20 port groups outside +5/-5 ps

The bank's clock driver gives 8.9 ps in the full run against 8.5 ps in the
view run, so most of its 7 ps is in the first clock buffers, which see a
25 ps slew in the full run and an ideal edge in the model. This was not
broken down further.

The bank views that the top's flow reads (``bank-views``) are written by the
same task. Their clock-to-output arcs are now 10.4 to 14.4 ps shorter at
SS (5.0 to 6.2 ps at FF, func mode) than ``write_timing_model`` writes them,
and they come with min views, which the top's flow and sign-off do not read
yet. Until they do, hold at the top on paths launched in the banks
is timed on the banks' longest clock-to-output paths, which is optimistic.

Selftests
---------

``make handoff-selftest`` points ``make handoff`` at a results folder that
does not exist (``tests/cases/handoff_missing_database.args``) and gives the
manifest an empty view. ``make handoff-boundary-selftest`` runs the view
side of the comparison for each case in ``tests/cases/boundary_*.env``
against the full results of the last ``make handoff-boundary``. Each case
names a wrong pair of slow views and the port groups on which it must fail,
where the right pair passes. ``boundary_fast_view_as_slow`` reads the fast
views as the slow ones, as views written with several corners loaded would
be, and must fail on inputs. ``boundary_max_view_as_min`` reads the slow
view for min as well, as an integration without the min view would, and
must fail on output hold as optimistic. Against
``build/handoff_boundary_t9b``:

.. code-block:: text

   ok      boundary_fast_view_as_slow: slow   setup ord    in         51.3       39.4    -11.9  ord_valid[0]  FAIL: view pessimistic
   ok      boundary_max_view_as_min: slow   hold  grant  out        99.6      111.5    +11.9  grant_tag[1]  FAIL: view optimistic
   HANDOFF BOUNDARY SELFTEST PASS: every wrong pair of views failed where expected

With the fast views the hold miss on ``req_data[454]`` at SS reads as
194.8 ps of slack, and without the min view ``req_ready[2]`` reads 193.6 ps
too much hold slack at SS.

Release set of t13 and r13
--------------------------

The release set was written from the final databases that ``make signoff``
left (top run t13, bank run r13), then compared:

.. code-block:: text

   make handoff HANDOFF_RUN=t13 HANDOFF_BANK_RUN=r13 HANDOFF_THREADS=2
   make handoff-boundary HANDOFF_THREADS=2

``make handoff`` took 22.0 min and listed 36 files, 18 a level (GDS, LEF,
Liberty at SS, TT and FF with a min view each, the netlist with and without
physical cells, one SPEF, the SDC of both modes at three corners, and the
source database):

.. code-block:: text

   handoff: build/handoff/tmem/tmem.gds: 8 tmem_bank references, a cell of 169440 instances and 4 macros
   HANDOFF PASS: 36 files of runs tmem=t13, tmem_bank=r13 at 46ce68d513201b2786211190bd2addd67fb94a3f-dirty in build/handoff/manifest.tsv

The tree was dirty with documents only when the set was written. The
boundary comparison took 2 min. At FF every port group of the top's view
is within 3.4 ps of the full layout. At SS 14 of 18 groups miss the 5 ps
bar:

.. code-block:: text

   corner check group  dir        full       view      gap  worst port (full)
   slow   setup grant  out        75.2       87.0    +11.8  grant_valid[0]  FAIL: view optimistic
   slow   hold  grant  out       120.3      110.2    -10.1  grant_id[6]  FAIL: view pessimistic
   slow   hold  ord    in         58.2       65.4     +7.2  ord_valid[0]  FAIL: view optimistic
   slow   setup req    in          6.6        4.0     -2.6  req_addr[39]
   slow   hold  req    in        -14.7       -7.1     +7.6  req_data[136]  FAIL: view optimistic
   slow   setup rsp    out       321.9      333.7    +11.8  rsp_valid[3]  FAIL: view optimistic
   slow   hold  rsp    out        95.9       85.9    -10.0  rsp_data[307]  FAIL: view pessimistic
   BOUNDARY FAIL: 14 of 36 port groups outside +5/-5 ps

Every output group at SS is off by the same amount (+11.7 to +11.8 ps for
setup, -10.0 to -10.1 ps for hold), and the input hold groups by +7.2 to
+7.8 ps in the other direction, so the view's clock arrives about 10 to
12 ps early at SS rather than any arc being wrong. The view is written
without the clock port's driving cell, as the integration needs, and its
clock pin has no term for the slew that a driver gives it (see the first
set above, where the same cause gave 4.2 ps in t9). With the trunk, ``clk``
now drives the trunk's first ``BUFx12`` through the wire from the west-edge
pin, 11.4 fF at SS, and the SDC's ``BUFx4`` driver gives it 54 ps of slew in
the full run, so the first trunk buffer is slower there than in the view. The
gap was not measured with other drivers, so this cause is inferred from the
pattern of the gaps and the port's slew. Until it is fixed the top's view
reads output setup about 12 ps and input hold about 8 ps optimistic at SS;
an integration that drives ``clk`` with a strong buffer sees less of it.
It stands in ``signoff/pending`` under ``handoff-boundary``.

In this set ``make handoff`` ran in full, min views included. As before,
shift mode and TT were not compared, and neither were the LEF abstracts.

Input slews in the views (t13f)
-------------------------------

The view's arcs and checks are tables of the output load only (the top's
``clk`` to output arcs have one index, ``total_output_net_capacitance``), so
a view keeps the input slews of the session that wrote it, and a driver
that the wrapper sets on the view's pins changes no arc. The Liberty session
reads the SDC without its driving cells (T9 in the design review), so every
input, ``clk`` among them, had an ideal edge there. ``scripts/handoff_views.tcl``
now has a task ``input_slew`` that times the top with the SDC as it stands,
one corner a session, and writes each input's slew as
``set_input_transition`` commands (``build/handoff/tmem/tmem_input_slew_CORNER.tcl``),
which the top's Liberty session reads after its SDC. The bank's views, which
the top's flow reads, are written as before. On t13f:

.. code-block:: text

   handoff_views: clock port clk of tmem at slow: 54.7 ps rising
   handoff_views: clock port clk of tmem at typical: 35.6 ps rising
   handoff_views: clock port clk of tmem at fast: 25.5 ps rising

A first version set only the clock port's slew. The output groups then came
within 3.3 ps at SS, and the input groups moved the other way, 7.1 to 11.7 ps
outside at SS (setup optimistic, hold pessimistic): the data inputs' own
slews, which the views had also left out, no longer cancelled the clock's.
With every input's slew (``make -j4 handoff TOP_VARIANT=t13f
HANDOFF_RUN=t13f HANDOFF_BANK_RUN=r13 HANDOFF_THREADS=2``, 36 files in
6.1 min; ``make handoff-boundary TOP_VARIANT=t13f HANDOFF_THREADS=2``):

.. code-block:: text

   corner check group  dir        full       view      gap  worst port (full)
   slow   setup grant  out        75.0       71.8     -3.2  grant_valid[0]
   slow   hold  grant  out       119.9      123.2     +3.3  grant_id[6]
   slow   setup ord    in         33.9       37.1     +3.2  ord_valid[1]
   slow   hold  ord    in         58.0       55.1     -2.9  ord_valid[0]
   slow   setup req    in          8.3        2.9     -5.4  req_op[4]  FAIL: view pessimistic
   slow   hold  req    in         42.1       43.0     +0.9  req_data[74]
   slow   setup rsp    out       321.6      318.4     -3.2  rsp_valid[3]
   slow   hold  rsp    out        96.3       99.5     +3.2  rsp_data[307]
   slow   setup rst    in         16.9       20.0     +3.1  rst_n
   slow   setup scan   in        160.8      163.8     +3.0  scan_in[30]
   BOUNDARY FAIL: 1 of 36 port groups outside +5/-5 ps

(Ten of the 18 SS lines; at FF every group is within 3.4 ps.) The views
are now right for a next level that drives the top's inputs as the SDC
does; a stronger or weaker driver moves the boundary by the change in the
first stage's delay, which the integration notes state. The remaining gap,
``req_op[4]`` 5.4 ps pessimistic in the view, is on the safe side and
stands in ``signoff/pending``.

Cause of the ``req`` gap, measured
----------------------------------

The path is the same in both runs: ``req_op[4]`` falling through
``input753`` (``BUFx2``) into the enable of the clock gate
``u_req_xbar/gen_port[1].gen_slot[1].u_entry_gate/u_icg_part5`` at SS. It
was timed again on the t13f hand-off set in two sessions built like the
Liberty task (SS libraries, the r13 bank view, ``tmem.spef``, the ``func``
SDC, propagated clock, source latency and setup uncertainty zero), one with
the SDC's driving cells and one without them and with the input slews of
``tmem_input_slew_slow.tcl``, as the view is written; each reported
``report_checks -fall_from req_op[4] -format full_clock_expanded -fields
{slew cap input_pin}``. Point by point:

.. list-table::
   :header-rows: 1

   * - point
     - with the SDC's BUFx4
     - ideal input, 48.6 ps slew (view session)
   * - ``req_op[4]`` (in), delay
     - 27.1 ps
     - 0.0 ps (none)
   * - wire to ``input753/A``: delay, slew at the pin
     - 0.0 ps, 58.3 ps
     - 9.0 ps, 75.7 ps
   * - ``input753`` (``BUFx2``)
     - 48.3 ps
     - 53.4 ps
   * - data path from the port's pin to ``ENA``
     - 277.6 ps
     - 292.0 ps (+14.4)
   * - capture clock, ``clk`` (in) and wire to ``clktrunk_0_r1/A``
     - 24.1 ps, 0.0 ps
     - 0.0 ps, 4.4 ps
   * - capture clock from the port's pin to the gate's ``CLK``
     - 495.9 ps
     - 502.0 ps (+6.1)

Without a driver, OpenSTA gives the routed input net a delay of its own
and degrades the input slew along it much more than behind the driving
cell, where the net's delay is folded into the driver's. The view's check
on ``req_op[4]`` therefore carries 14.4 ps of extra data delay less 6.1 ps
of extra capture delay: 8.3 ps pessimistic. At the wrapper's ports the
view is 3.0 ps optimistic the other way: the SDC's ``BUFx4`` into the
view's lumped 11.7 fF takes 21.3 ps on both ``req_op[4]`` and ``clk``,
against 27.1 ps (data, late) and 24.1 ps (capture, early) into the routed
nets. Together: -5.3 ps, the 5.4 ps of the comparison within rounding. The
other input groups were not timed point by point; they lie within 3.3 ps,
which fits first nets with less resistance, where the two effects nearly
cancel. The earlier
reading, that the lumped capacitance alone caused it, was wrong in
direction: the lumped load gives the smaller driver delay here.

Not done: measuring the checks and arrivals with the SDC's drivers in
place and subtracting the driver's delay as the next level computes it
into the view's pin capacitance would remove the first part. The gap is
pessimistic, so the view stays safe for integration as written.

Input checks behind the drivers
-------------------------------

The ``input_slew`` task of ``scripts/handoff_views.tcl``, which times the
top with the SDC as it stands, now also measures each input's setup and
hold check there, behind the SDC's ``BUFx4`` drivers, and the Liberty task
of the top writes those values over the model's. OpenSTA puts a driving
cell's delay and the first net's delay together on the arc from the port
to its first loads, so each check is counted from the arrivals at the first
loads of the data net and of ``clk``:

- setup: the margin from the port (period, less the port's arrival and
  the slack, as before), plus the clock's early arrival at its first load,
  less the data's delay from the port to its first load on the path;
- hold: the margin from the port, less the clock's late arrival at its
  first load, plus the data's delay to its first load.

The next level adds its own drivers' delays into the view's pins to both
sides, so what remains is the difference between a driver into the view's
lumped pin capacitance and into the routed net (3.0 ps optimistic on
``req_op[4]`` at SS in t13f). The bank's views, which the top's flow
reads, are written as before: on bank run r17's database the new script
wrote ``tmem_bank_slow.lib`` and its min view byte for byte as the flow's
``bank-views`` step did.

The method was tried first on the bank, whose SDC drives its inputs with
the same ``BUFx4``. Bank run r17's views of ``func`` mode at SS and FF were
written both ways (with the drivers' slews and no drivers, as the top's
views were written before, and behind the drivers), one thread a session,
and compared with
``BOUNDARY_LEVEL=tmem_bank scripts/boundary_check.sh``:

.. list-table:: Bank run r17, input groups: view less full run (ps)
   :header-rows: 1

   * - group
     - SS, slews only
     - SS, behind drivers
     - FF, slews only
     - FF, behind drivers
   * - ``req`` setup
     - +1.4
     - -0.1
     - +0.8
     - -0.6
   * - ``req`` hold
     - -0.6
     - +1.3
     - -0.5
     - +1.2
   * - ``rst`` setup
     - +1.3
     - +0.6
     - +0.8
     - +0.1
   * - ``rst`` hold
     - -0.3
     - +0.6
     - -0.4
     - +0.4
   * - ``scan`` in setup
     - +1.3
     - +0.2
     - +0.7
     - -0.4
   * - ``scan`` in hold
     - -0.6
     - +1.3
     - -0.6
     - +1.2

Both sets pass (20 port groups within 5 ps); the output groups are the
same in both (within 1.5 ps). The bank's first nets are short, so the
method changes little there. Its effect on the top is given with the
release set of t17 and r17 below.

Release set of t17 and r17
--------------------------

The release set was written from the final databases that ``make signoff``
left (top run t17, bank run r17), in the clone at commit 7a1f304, which holds
the input checks behind the drivers, and compared:

.. code-block:: text

   make -j5 handoff HANDOFF_RUN=t17 HANDOFF_BANK_RUN=r17 HANDOFF_THREADS=1
   make handoff-boundary HANDOFF_THREADS=2

``make handoff`` took 15.0 min and ``make handoff-boundary`` 1.4 min:

.. code-block:: text

   handoff_views: clock port clk of tmem at slow: 55.9 ps rising
   handoff_views: 3300 input checks of tmem at fast measured behind the SDC's drivers
   handoff: build/handoff/tmem/tmem.gds: 8 tmem_bank references, a cell of 169440 instances and 4 macros
   HANDOFF PASS: 36 files of runs tmem=t17, tmem_bank=r17 at 7a1f304d776a0f631041ee23e49f40a3bd2163f2 in build/handoff/manifest.tsv

.. list-table:: Manifest excerpt (``build/handoff/manifest.tsv``, sha256 shortened)
   :header-rows: 1

   * - file
     - run
     - bytes
     - sha256
   * - ``tmem/tmem.gds``
     - t17
     - 110,509,382
     - f3fbfdcd64a2...
   * - ``tmem/tmem_slow.lib``
     - t17
     - 1,153,325
     - 10a5660d9ed3...
   * - ``tmem_bank/tmem_bank.gds``
     - r17
     - 19,916,698
     - 436ae57b9f94...
   * - ``tmem_bank/tmem_bank_slow.lib``
     - r17
     - 241,591
     - 10bfebdbe8f5...

The comparison, all 36 groups (view less full run):

.. code-block:: text

   corner check group  dir        full       view      gap  worst port (full)
   fast   setup ord    in        264.0      261.0     -3.0  ord_valid[1]
   fast   hold  ord    in         17.5       21.2     +3.7  ord_sequence[9]
   fast   setup req    in        258.1      264.4     +6.3  req_valid[1]  FAIL: view optimistic
   fast   hold  req    in         14.6       15.6     +1.0  req_data[426]
   fast   setup rst    in        250.7      247.7     -3.0  rst_n
   fast   hold  rst    in         27.0       30.8     +3.8  rst_n
   slow   setup ord    in          9.2        6.4     -2.8  ord_valid[1]
   slow   hold  ord    in         62.1       66.3     +4.2  ord_sequence[9]
   slow   setup req    in          5.2        4.7     -0.5  req_op[8]
   slow   hold  req    in         38.6       36.3     -2.3  req_data[135]
   slow   setup rsp    out       325.7      322.6     -3.1  rsp_valid[3]
   BOUNDARY FAIL: 1 of 36 port groups outside +5/-5 ps

(Eleven of the 36 lines; every output group is within 3.2 ps at SS and
2.7 ps at FF, every scan group within 4.1 ps.) Input setup of ``req`` at SS,
5.4 ps pessimistic on t13f's set, now reads 0.5 ps pessimistic. Input setup
of ``req`` at FF reads 6.3 ps optimistic on ``req_valid[1]``, where the other
input groups read 2.8 to 3.0 ps pessimistic.

``req_valid[1]`` was timed at FF behind the SDC's driver on t17's hand-off
database (``report_checks -rise_from req_valid[1] -format full_clock_expanded
-fields {slew cap fanout}``). Its first net is long: 16.47 fF up to
``input792``, against 11.7 fF on ``req_op[4]``, and the driver and the wire
take 23.1 ps to that buffer with 34.1 ps of slew there. The view keeps only
the net's capacitance on its pin, so the next level's ``BUFx4`` drives a
lumped load with no wire behind it. The check counted from the first load
then leaves out the wire's own delay, which the lumped load does not give
back. That explains the sign and the port, and fits the size, but the driver
delay into the lumped 16.47 fF was not measured, so the 6.3 ps is not yet
broken down. A fix would count each check from the driver's delay into the
view's lumped pin load, as the next level computes it, rather than from the
arrival at the first load. It was not made in this release, and the
``handoff-boundary`` row stays in ``signoff/pending`` with this figure.

Not checked in the t9 sets
--------------------------

- ``make handoff`` was not run again in full. ``scripts/handoff_manifest.py``
  does not yet accept the ``_min.lib`` names and refuses the second set
  (``HANDOFF FAIL: 6 of 34 views missing or wrong``). A copy of it that
  takes ``LEVEL_CORNER_min.lib`` as a Liberty view of kind ``liberty min``
  listed 36 files of the second set.
- Shift mode and TT were not compared, and neither was the bank's LEF or the
  top's LEF against the layout (the top's abstract is 7.9 MB).
- The top's views are written with bank run r11's views of the first kind
  (``build/keep/t9/bank_views``), as t9 was timed, so paths through the
  banks keep those views' longest clock-to-output arcs in both runs.
- In shift mode at SS the hand-off SDC counts from
  ``u_order_sb/age_q[219]``, while the SDC of t9's sign-off run counts from
  ``u_req_xbar/gen_port[3].gen_slot[1].entry[129]``. The func SDC agrees with
  sign-off at SS. The difference was not looked into.
- The views and the full run rest on the macro's typical-only view, so every
  figure through a macro is an estimate.
