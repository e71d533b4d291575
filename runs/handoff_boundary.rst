Hand-off views and the top's boundary timing
============================================

``make handoff`` wrote the hand-off views of bank run r11 and top run t9 from
the kept copies of their final databases, and ``make handoff-boundary``
compared the top's Liberty view, timed as a black box, with the full layout
of t9. The views are built from one copy of each level's results, with
``openroad -threads 2`` and one corner a session:

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff_test HANDOFF_TOP_DIR=build/keep/t9 \
     HANDOFF_BANK_DIR=build/keep/r11 HANDOFF_BANK_VIEWS=build/keep/t9/bank_views \
     HANDOFF_RUN=t9 HANDOFF_BANK_RUN=r11
   make handoff-boundary HANDOFF_DIR=build/handoff_test HANDOFF_TOP_DIR=build/keep/t9 \
     HANDOFF_BANK_VIEWS=build/keep/t9/bank_views BOUNDARY_OUT=build/handoff_boundary_t9

The hand-off took 36 min, 5 min of it for the bank. Each Liberty session of
the top took about 9 min, most of it in the second measurement of the input
checks described below, and each SDC session about 1.5 min. The manifest lists 30 files:

.. code-block:: text

   handoff: build/handoff_test/tmem/tmem.gds: 8 tmem_bank references, a cell of 169564 instances and 4 macros
   HANDOFF PASS: 30 files of runs tmem=t9, tmem_bank=r11 at c4253384165c1fd26bd27f521c4fd651631c7970-dirty in build/handoff_test/manifest.tsv

ASAP7 has one extraction rule set. Sign-off of t9 extracted SS, TT and FF
with it and got three identical files, whose values are those of the flow's
``6_final.spef``, so each level hands off one SPEF for all three corners.

Comparison
----------

The full run reads t9's final database, its SPEF and r11's views of the same
corner (``build/keep/t9/bank_views``), as sign-off does. The view run reads
``tmem_CORNER.lib`` in a wrapper with the top's ports. Both read
``constraints/tmem.sdc`` in func mode with the tree built. The port budgets
count from a register inside the top, which the view does not hold, so the
view run adds that register's clock arrival to every port delay. The
arrival comes from the header of the hand-off SDC of the same corner (late on
max paths and early on min paths, as sta takes a reference pin). The figure
is the worst slack of each port group (ports with the same first word and
direction). The check fails when the view reads more than 5 ps above the
full run, which would hide a miss, or more than 5 ps below it.

.. list-table:: Worst slack per port group, top run t9 with bank run r11's views (ps)
   :header-rows: 1

   * - group
     - SS setup, full / view
     - SS hold, full / view
     - FF setup, full / view
     - FF hold, full / view
   * - ``req`` in
     - 41.1 / 38.9
     - -24.2 / -24.6
     - 267.2 / 264.5
     - -22.5 / -23.0
   * - ``ord`` in
     - 51.3 / 52.4
     - 63.4 / 63.6
     - 282.1 / 285.7
     - 13.0 / 9.9
   * - ``rst_n``
     - 116.5 / 116.4
     - 88.6 / 89.3
     - 236.0 / 235.7
     - 24.7 / 24.2
   * - ``scan`` in
     - 125.5 / 129.2
     - 22.5 / 22.7
     - 270.6 / 274.1
     - -1.2 / -5.2
   * - ``req_ready``
     - 135.4 / 130.1
     - 156.7 / 362.6
     - 367.2 / 360.9
     - 83.8 / 187.2
   * - ``ord`` out
     - 218.8 / 208.5
     - 147.6 / 232.6
     - 357.2 / 349.5
     - 73.6 / 127.8
   * - ``rsp`` out
     - 238.4 / 230.2
     - 105.1 / 135.1
     - 453.9 / 446.4
     - 37.5 / 55.8
   * - ``grant`` out
     - 103.9 / 95.2
     - 99.6 / 123.0
     - 243.3 / 235.2
     - 40.9 / 56.2
   * - ``scan_out``
     - 146.2 / 135.7
     - 111.7 / 141.4
     - 250.6 / 246.8
     - 53.5 / 63.8

.. code-block:: text

   BOUNDARY FAIL: 19 of 36 port groups outside +5/-5 ps

Every input group agrees within 4.0 ps at both corners, and the view shows
the input hold misses of t9 (``req_data[454]`` at SS and FF, ``scan_in[15]``
at FF). The output groups fail, so the top's Liberty view is not yet a
substitute for the layout at its outputs.

Causes
------

- Input checks without OCV. ``write_timing_model`` sets the SDC's derates
  aside: a bank view written with and without the derate lines was the same
  file. At the next level the derates reach the view's delay arcs but not
  its setup and hold values, so the first bank view read 8 to 12 ps too much
  setup slack and 22 ps too much hold slack at its inputs (r11, SS).
  ``scripts/handoff_views.tcl`` now measures each input's setup and hold
  again with the derates on (worst slack from the port, no clock
  uncertainty, less the port's arrival) and writes it over the model's
  value. With the derate lines removed, the 664 values of r11 measured so
  agree with the tool's within 0.0005 ps. The views are also written with no driving cell
  on any port, since the next level sets its own and the model would count
  it twice.
- Output hold, view 10 to 206 ps optimistic. The model has one
  clock-to-output arc per output, from the longest path at the late
  analysis, and hold at the next level uses the same arc. ``req_ready[2]``
  has a long and a short path to the port, hence the 205.9 ps. The fix is a
  second view with the shortest paths, read with ``read_liberty -min``; it
  is not written yet.
- Output setup, view 4 to 11 ps pessimistic. The clock port's driver gives
  46.4 ps into the clock net in the full run and 32.4 ps into the view's
  clock pin (same 16.8 fF). The view's worst arc to the scan outputs
  (``scan_out[35]``, 1,036.8 ps at SS) is 24.5 ps longer than the full
  run's worst path from the clock port (``scan_out[39]``, 1,012.3 ps). The
  cause of the longer arc was not found.

Bank run r11, timed the same way with ``scripts/boundary_check.tcl`` alone,
shows the same pattern: inputs within 3 ps at SS and FF, outputs 3 to 7 ps
pessimistic in setup and 9 to 20 ps optimistic in hold.

Selftests
---------

``make handoff-selftest`` points ``make handoff`` at a results folder that
does not exist (``tests/cases/handoff_missing_database.args``) and gives the
manifest an empty view. ``make handoff-boundary-selftest`` reads the fast
view as the slow one (``tests/cases/boundary_fast_view_as_slow.env``), as a
view written with several corners loaded would be, against the full
results above. It must fail on the input groups, which the right view
passes:

.. code-block:: text

   ok      missing_database: exit 2, make[1]: *** No rule to make target 'build/handoff_selftest/no_such_run/6_final.odb', needed by 'build/handoff_selftest/missing/tmem_bank/tmem_bank.gds'.  Stop.
   ok      empty_view: exit 1, HANDOFF FAIL: 1 of 1 views missing or wrong, no manifest written
   slow   hold  req    in        -24.2      194.8   +219.0  req_data[454]  FAIL: view optimistic
   HANDOFF BOUNDARY SELFTEST PASS: the wrong view failed on its inputs at SS

With the fast view, the hold miss on ``req_data[454]`` at SS would read as
194.8 ps of slack.

Not checked
-----------

- Shift mode and TT were not compared, and neither was the bank's LEF or the
  top's LEF against the layout (the top's abstract is 7.9 MB).
- In shift mode at SS the hand-off SDC counts from
  ``u_order_sb/age_q[219]``, while the SDC of t9's sign-off run counts from
  ``u_req_xbar/gen_port[3].gen_slot[1].entry[129]``. The func SDC agrees with
  sign-off at SS. The difference was not looked into.
- The views and the full run rest on the macro's typical-only view, so every
  figure through a macro is an estimate.
