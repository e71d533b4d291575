Timing ECO: routing only the touched nets
=========================================

The timing ECO stage (``flow/common/eco.tcl``, ``make bank-eco``,
``make top-eco``) repairs the last setup and hold misses on the routed,
filled database and routes again. Until now it removed every signal and
clock wire and routed the whole level again (``ECO_REROUTE=all``): 47 min of
detailed route for the bank (bank run r11, 4 threads), about 2 h for the top.
With only the touched nets' wires removed the router stood at 131,757
violations a third into its first pass. This record finds the cause, fixes it
and tests the incremental mode (``ECO_REROUTE=touched``) on a copy of bank run
r12. The touched mode did not finish: its third pass stopped on DRT-1231, so
the flow stays on ``ECO_REROUTE=all``.

Test set-up
-----------

Run r12's ``6_final.odb`` and ``6_final.sdc`` were copied to
``6_1_fill.odb`` and ``6_1_fill.sdc`` in a work folder of their own, and the
stage ran through the flow's ``run`` target with ``NUM_CORES=2``,
``ECO_HOLD_MARGIN=25`` and no clock pin list. r12 holds +13.5 ps at FF, so the
25 ps margin forces a real repair:

.. code-block:: text

   worst slack max 94.71
   worst slack min 13.49
   [INFO RSZ-0046] Found 486 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.

RSZ-0032 undercounts: the database afterwards holds 421 new cells (420
``HB4xp67_ASAP7_75t_R``, one ``BUFx2_ASAP7_75t_R``), and their 830 nets are
the touched nets. Two ECO runs were made on this set-up, both with only the
touched nets' wires removed: e1 with the extraction in the ECO's own session,
as before (31 min until it failed), and e2 with the fix below (67 min until
it failed).

Cause
-----

The earlier diagnosis blamed the guides: ``global_route -end_incremental``
was thought to rewrite the guides of every net so that the old wires no
longer matched. That is not so. In e1 the guides of every untouched net were
saved before the repair and compared after the global route, and not one of
the 13,353 untouched nets with a wire had a different guide. The global
route did take the wires of 4 untouched nets (``_0060_``, ``_0117_``,
``_0229_``, ``_1688_``), which it routed again itself.

The wires are what changed, and by the extraction at the start of the stage.
``extract_parasitics`` puts every wire of the database in path order, so one
path runs through several vias and branches off in junctions, where the
router writes one segment or via a path. A database written right after
extraction differs from r12 in the encoding of all 13,766 wires, and in the
path shapes of 2,485 nets, whose segments are split at other points. The
metal is the same: the union of every net's shapes is unchanged (compared
layer by layer). Between the extraction and the detailed route nothing else
touched the untouched nets' wires.

The router reads these wires back broken. It keeps the wires of routed nets
through its first three passes (it routes only nets without wires there),
and so it checks every one of them in pass 0. The e1 log:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 128896 violations.
       Completing 60% with 205192 violations.
       Completing 100% with 342696 violations.
   Error2: bp.y() >= ep.y()( 66789 19863 ) ( 66789 19863 )      (21 lines)
   Error: _0000_ 4 pin not visited #guides = 116                 (2,139 lines)
   Error: checkConnectivity break, net _0000_                    (564 nets)

The session then ended on a segmentation fault (make's exit code 139) after
24:44 of detailed route. The check on the untouched r10 database in the
record of bank runs r10 and r11 (section Fix, 65 violations at the same
point) had no extraction before it, which is why it was clean.

Fix
---

The stage extracts in a session of its own: ``eco.tcl`` writes a three-line
script (``read_db``, ``extract_parasitics``, ``write_spef``) to the objects
folder and runs it with ``OPENROAD_EXE``, then reads the SPEF per corner as
before. Its own database keeps the router's wires. The SPEF is the same as
the one the in-session extraction wrote in e1 (``diff`` clean apart from the
header). The guide save and restore that was tried first was removed again,
since the guides never differed.

The choice of wires to remove is ``ECO_REROUTE`` (``touched`` or ``all``,
anything else stops the stage). The Makefile passes ``ECO_REROUTE ?= all`` to
``bank-eco`` and ``top-eco``, and the script defaults to ``all`` as well,
because the touched mode has not yet finished a route (below). A new line
counts the nets left without wires before the detailed route:

.. code-block:: text

   [INFO FLW-0970] timing ECO: 830 nets routed again (touched)
   [INFO FLW-0971] timing ECO: 834 nets without wires before the detailed route

Results
-------

With the fix the router kept the 13,353 untouched wires and routed the 834
nets without wires (830 touched, 4 taken by the global route). Its first two
passes ran clean of the read-back errors, but the third stopped on a pin of
an untouched scan-enable net (``net1320``, 25 pins):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 739.                    (pass 0)
   [INFO DRT-0267] cpu time = 00:47:57, elapsed time = 00:25:43
   [INFO DRT-0199]   Number of violations = 212.                    (pass 1)
   [INFO DRT-0267] cpu time = 00:50:24, elapsed time = 00:27:35
       Completing 40% with 209 violations.                           (pass 2)
   [ERROR DRT-1231] Pin g_lane\[3\].write_data\[21\]$_DFF_P_/SE does not have access point

No database was written, so the wires changed, the final violations and the
timing after the ECO were not measured. The comparison with the full
reroute of bank run r11 is of passes, not of results. r11 repaired a
different ECO on r10 (one clock leaf buffer and 50 hold buffers) and ran on
4 threads, so CPU time is the fairer figure.

.. list-table::
   :header-rows: 1

   * - figure
     - r11, ``ECO_REROUTE=all``
     - e1, touched, in-session extraction
     - e2, touched, extraction apart
   * - nets without wires before the route
     - 13,815
     - 834
     - 834
   * - pass 0: violations, elapsed, CPU
     - 4,575, 11:57, 46:13
     - 342,696, 24:44, not logged
     - 739, 25:43, 47:57
   * - pass 1: violations, elapsed, CPU
     - 624, 15:20, 59:37
     - crash after pass 0
     - 212, 27:35, 50:24
   * - pass 2: violations, elapsed, CPU
     - 484, 12:31, 47:39
     -
     - DRT-1231 at 40%
   * - passes 3 and 4
     - 3, then 0 (7:16)
     -
     -
   * - detailed route in all
     - 47:06 elapsed, 2:59:38 CPU, 0 violations
     - failed
     - stopped after more than 59 min
   * - threads
     - 4
     - 2
     - 2

The untouched wires cut the violations the router has to repair (739
against 4,575 after pass 0) but not the time of a pass. In its first three
passes the router visits every worker of the level whether or not it holds
a net to route, and a pass costs about the same CPU time as a pass of a full
route (47:57 against 46:13). What the touched mode can save is the wires it
keeps, and with them the timing of the untouched paths (r11 lost 35 ps of
setup at sign-off by rerouting everything), not routing time. That was not
measured here.

Test e3: retry after DRT-1231
-----------------------------

``eco.tcl`` now copies the router's output to a file
(``utl::teeFileBegin``), and when ``detailed_route`` stops with DRT-1231 it
removes the wires of the net of each pin the error names and runs the
detailed route again in the same session, at most ``ECO_ACCESS_RETRIES``
times (3). Test e3 repeated e2 (copy of bank run r12, ``ECO_HOLD_MARGIN=25``,
``ECO_REROUTE=touched``) on 3 threads, beside the top's run t11:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 739.                    (pass 0, 18:39)
   [INFO DRT-0199]   Number of violations = 212.                    (pass 1, 18:29)
   [ERROR DRT-1231] Pin g_lane\[3\].write_data\[21\]$_DFF_P_/SE does not have access point
   [INFO FLW-0972] timing ECO: DRT-1231 on g_lane\[3\].write_data\[21\]$_DFF_P_/SE, net net1320 routed again
   [INFO FLW-0973] timing ECO: detailed route again, attempt 2, 1 more nets without wires
   [INFO DRT-0199]   Number of violations = 964.                    (pass 0, 19:17)
   [INFO DRT-0199]   Number of violations = 421.                    (pass 1, 15:50)
   [INFO DRT-0199]   Number of violations = 413.                    (pass 2)
   [INFO DRT-0199]   Number of violations = 209.                    (pass 3, 8:53)
   [INFO DRT-0199]   Number of violations = 209.                    (passes 4 to 64, 0 s each)
   [INFO DRT-0198] Complete detail routing.

The second detailed route in the same session ran (no crash), so the retry
itself works. But the route did not converge: from pass 4 on the router
changed nothing and ended with 209 violations (196 metal spacing on M1 and
M2, 6 end-of-line keep-out, 4 shorts, 2 end-of-line, 1 cut spacing). The
report (``eco_drc.rpt``) puts them at the output pins of the bank's clock
gates (``ICGx1`` ``GCLK``) against the VDD and VSS rails, on gated clock nets
such as ``g_lane[1].output_clk`` that the ECO did not touch and whose wires the
router had read back. The stage then wrote ``6_1_fill.odb`` with the
violations in it, since the router ends without an error.

Two changes follow. ``eco.tcl`` now fails when the router's last count is
above zero (on e3's log it reads 209 of 67 counts and stops), so a database
with violations is never written. And the touched mode stays an option: the
next step would be to remove the wires of every net the report names and
route again, which costs another three passes over every worker (about 50
minutes on 3 threads for the bank). That was not done. The whole e3 stage took 107
minutes on 3 threads (00:39 to 02:27), about 100 of them in the two
detailed routes, against 47 for r11's full reroute on 4, so
the touched mode saves no time on this router.

Test e4: one pass for the missing wires, then repair passes
------------------------------------------------------------

Two changes went into ``eco.tcl`` for e4. First, in the touched mode every
net with a non-default rule loses its wires as well, since e3's stuck
violations all sat on read-back wires of such nets at the clock gates'
outputs (77 nets in the bank). Second, the touched mode runs the router in
single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
once per pass and ``drt::step_end``). The first pass is the router's pass 0
in rip-up mode 3, which routes only the nets without wires and keeps the
others. The passes after it are the DRC-mode rows among rows 3 to 32 of
the router's own schedule (26 passes at most), so the two whole-level
passes 1 and 2 of the default schedule are left out. The stage
stops at the first pass with no violation, and still fails on any count left.

e4 repeated e3's set-up (copy of bank run r12, ``ECO_HOLD_MARGIN=25``,
``ECO_REROUTE=touched``, 3 threads):

.. code-block:: text

   [INFO FLW-0969] timing ECO: 77 nets with a non-default rule added to the touched nets
   [INFO FLW-0970] timing ECO: 907 nets routed again (touched)
   [INFO FLW-0974] timing ECO: route pass 0 (7 0 3 8 0 8 0.95 3 1), 590 violations
   [INFO FLW-0974] timing ECO: route pass 1 (7 0 8 8 32 16 0.95 0 0), 303 violations
   [INFO FLW-0974] timing ECO: route pass 2 (7 -1 8 8 32 16 0.95 0 0), 5 violations
   [INFO FLW-0974] timing ECO: route pass 3 (7 -2 8 8 32 16 0.95 0 0), 0 violations
   [INFO FLW-0978] timing ECO: 6_1_fill.odb written

.. list-table::
   :header-rows: 1

   * - figure
     - r11, ``ECO_REROUTE=all``
     - e3, touched, default schedule
     - e4, touched, single-step
   * - pass 0: violations, elapsed, CPU
     - 4,575, 11:57, 46:13
     - 739, 18:39
     - 590, 15:10, 39:34
   * - later passes
     - 624, 484, 3, 0
     - 212, DRT-1231, then 964 to 209 (stuck)
     - 303 (28:00, 1:06:48 CPU), 5 (9:21), 0 (0:12)
   * - detailed route in all
     - 47:06 elapsed, 2:59:38 CPU, 0 violations
     - failed at 209
     - 52:43 elapsed, 2:12:31 CPU, 0 violations
   * - threads
     - 4
     - 3
     - 3

The touched mode now finishes clean. It saves about a quarter of the
router's CPU time against a full reroute, not more: a DRC-mode pass with
more than 100 violations still visits every worker of the level (the
router's own threshold), and pass 1 cost more than pass 0. The timing of
e4's database after extraction was not measured, since it is a test copy.

Open
----

- The bank's touched mode finished clean in test e4, but only on a test
  copy, so ``make bank-eco`` keeps ``ECO_REROUTE=all``.
- The top's first touched ECO is recorded in ``runs/top_eco.rst``.
- The extraction fix also applies to ``ECO_REROUTE=all``, where it changes
  nothing but the session that extracts. A full ``all`` run with the new
  script was not made.
