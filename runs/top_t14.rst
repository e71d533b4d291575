Run t14: make signoff as one command with the top's ECO step
============================================================

Run t14 is the first ``make signoff`` with the top's timing ECO as a step of
its own. It ran as one command on a clean clone of commit d854cde with an
empty build folder, on the same kind of machine (15 cores, 47 GB), with the
thread counts that ``flow/signoff.mk`` pins. The bank is run r14. The run
ended in 3 h 9 min and failed: the bank is signed off, the top is not.

Steps
-----

From ``build/signoff/summary.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - verdict and figure
   * - platform
     - 1
     - 2 s
     - PASS
   * - bank to GDS (r14)
     - 4
     - 22.9 min
     - PASS, flow's final setup +94.7 ps at SS, hold +13.5 ps at FF
   * - bank views
     - 4
     - 38 s
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 6.2 min, beside the top
     - SIGNOFF PASS, 28 passed (``lock`` not applicable, see below)
   * - top to global route
     - 10
     - 38.3 min
     - PASS
   * - top detailed route to GDS
     - 14
     - 53.2 min
     - PASS, flow's final setup -7.2 ps at SS, hold -8.7 ps at FF
   * - top timing ECO, one round
     - 14
     - 51.1 min
     - PASS as a step; flow's final setup -65.2 ps at SS, hold -2.9 ps at FF
   * - project checks
     - 2
     - 10.5 min, beside the top's sign-off run
     - FAIL, ``clock-top-slow`` only (spread 68.2 ps at SS)
   * - flat timing
     - 2
     - 6.0 min, beside the top's sign-off run
     - FAIL, setup -72.3 ps at SS in ``func``, hold -2.9 ps at FF in both
       modes
   * - top sign-off run
     - ``-j 8``
     - 23.2 min
     - SIGNOFF FAIL (26 passed; failed slack, clocks, electrical, record)
   * - total
     -
     - 3 h 9 min
     -

The steps took a third less time than the same steps of t13 (3 h 27 min
without the ECO), from the bank (22.9 against 38.1 min) to the detailed
route (46.3 against 69.6 min). The machine was not shared during the run.

In the clone the sign-off command found no locked limits to compare, so
the bank's ``lock`` check was not applicable there. The same bank databases,
run again with the locked limits in place (``signoff run
signoff/tmem_bank.toml --out build/signoff_bank_lock -j 4``), gave SIGNOFF
PASS with 29 passed. The top's
run compared the lock and passed it. r14 repeats r13 in every figure of the
flow's report.

t14 is not t13
--------------

The top's flow files are the same as t13's up to the GDS, but t14's layout
is not. The databases are byte-identical to t13's at ``3_5_place_dp`` and
differ from the clock tree stage on. The tree builder's log matches t13's
line for line; the first difference is in the clock balance:

.. code-block:: text

   t13: [INFO FLW-0942] clock balance pass 2: target 721.1 ps, 169 of 175 points short, 226 buffers added
   t14: [INFO FLW-0942] clock balance pass 2: target 721.1 ps, 169 of 175 points short, 224 buffers added

Pass 1 added the same number of buffers, but from the 11th on they stand at
other places. ``flow/common/clock_balance.tcl`` placed a point's chain at
the first of the point's pins after ``lsort -unique`` over odb handles,
whose text is the object's address, so the place of a register branch's
chain changed from one run to the next. The balance now keeps the pins in
the timer's order and puts the chain at the centre of its pins. Two runs of
the tree stage with the new balance on t14's placement (4 threads each)
wrote the same ``4_1_cts.odb`` (sha1 d9e3a8d6). The spread at the placement
estimate after the tree (``scripts/clock_report.tcl`` at SS):

.. list-table::
   :header-rows: 1

   * - tree
     - spread at the estimate
     - spread after route
   * - t13
     - 42.4 ps
     - 63.5 ps (sign-off extraction)
   * - t14
     - 39.7 ps
     - 89.7 ps (ECO session, extraction)
   * - new balance
     - 37.2 ps
     - not routed

The estimate does not rank the routed trees (design review T11), so the
new balance is judged only on its repeatability here.

Detailed route
--------------

The router needed 40 passes: 13,256, 1,488, 1,101, 44, 12 and 11
violations, then two M6 shorts in one worker near (433, 99) um in the east
region that stayed for about 30 passes of a few seconds each, one, and none
after the 40th pass. 46.3 min in all, peak 34.6 GB.

Timing ECO
----------

The ECO ran as committed in d854cde:

.. code-block:: text

   [INFO FLW-0977] timing ECO: 5 clock leaf buffers
   [INFO FLW-0980] clock spread before: 709.6 to 799.3 ps, 89.7 ps (limit 55.6 ps)
   [INFO FLW-0982] clock spread after 40 removals: 707.6 to 778.4 ps, 70.8 ps
   [INFO RSZ-0038] Inserted 50 buffers in 205 nets.
   [INFO RSZ-0032] Inserted 322 hold buffers.
   [INFO FLW-0970] timing ECO: 1199 nets routed again (touched)
   [INFO FLW-0974] timing ECO: route pass 3 (7 -2 8 8 32 16 0.95 0 0), 0 violations

The round took 51.1 min with a peak of 43.8 GB in the detailed route. Its
session read +12.1 ps of setup and +10.0 ps of hold after repair; the
extraction that followed gave three misses:

- Setup -82.5 ps at SS on ``rst_n`` into ``u_ret_xbar/output_enable``. The
  slew repair split the long reset wire with ``wire24926``, a ``BUFx2`` that
  now drives 28.5 fF: 190 ps of slew at its output, 343 ps at
  ``wire23436/A`` (the one electrical miss, limit 320 ps) and 105 ps of
  wire delay. The session priced the new net with no parasitics
  (``EST-0027``), as in t11f (design review T16).
- Clock slew 77.9 ps at TT on 8 pins of the leaf of
  ``u_req_xbar/gen_port[2].write_slot``. The spread step took out
  ``clock_balance19784``, the ``BUFx12`` at the end of that branch's chain,
  and its 24 registers, which span 59 um, moved to the ``BUFx12`` above it
  at the same place. The leaf net was routed again and came back over the
  limit, where it had been under the ECO's 55 ps threshold before.
- Hold -2.9 ps at FF, register to register into ``u_ret_xbar/tag_pipe[8]``.

The spread step stopped at its limit of 40 removals with 70.8 ps left;
``clock-top-slow`` read 68.2 ps on the final extraction.

Second round by hand (t14b)
---------------------------

A second round ran on a copy of t14 (``make top-variant TOP_VARIANT=t14b``,
``make top-eco TOP_VARIANT=t14b NUM_CORES=14``) with the spread step taking
out only chain links that drive one pin, up to 200. Its first attempt
stopped at once: the clock-leaf split named its buffer ``clock_split_0``,
which round one had already used, and ``odb::dbInst_create`` returned
nothing (``invalid command name "NULL"``). Split names now skip names in
use. The second attempt (35.0 min, peak 38.0 GB):

.. code-block:: text

   [INFO FLW-0976] clock leaf net19320: 8 pins to a buffer at (70.7, 89.5)
   [INFO FLW-0980] clock spread before: 710.1 to 778.3 ps, 68.2 ps (limit 55.6 ps)
   [INFO FLW-0982] clock spread after 23 removals: 710.1 to 778.3 ps, 68.2 ps
   [INFO RSZ-0038] Inserted 4 buffers in 147 nets.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0970] timing ECO: 429 nets routed again (touched)
   [INFO FLW-0974] timing ECO: route pass 3 (7 -2 8 8 32 16 0.95 0 0), 187 violations
   [INFO FLW-0974] timing ECO: route pass 26 (7 -6 8 64 64 400 0.95 0 0), 187 violations
   Error: eco.tcl, 534 eco.tcl: the detailed route left 187 violations

The session's repair read +12.8 ps of setup and +10.0 ps of hold, but the
detailed route stayed at 187 violations (spacing, shorts and end-of-line
keep-outs on M2 to M7) from its fourth pass to its 27th, many of them on
the root nets of clock gates, which carry the non-default rule and were
routed again with the touched nets, as in round one, which ended clean.
``eco.tcl`` stopped as it should, so t14b has no sign-off run. Why this
route did not converge is open.

The spread did not move because the latest registers, the 80 behind
``u_req_xbar/gen_bank[0].u_request_gate/u_icg`` at 776.4 to 778.3 ps, were
never offered a removal. Their gate has a chain of three balance buffers
(``u_req_xbar/gen_bank[0].u_request_gate/clock_balance19555``, ``19858``,
``19859``), but a chain in front of a clock gate takes the gate's module
into its name, and the step matched ``clock_balance*`` against the full
name. Traced on t14's final database with the step's own procedures, each
of the three meets every other condition (one load, no bank in its cone,
the cone's earliest register 776.4 ps less 26 to 37 ps stays above the
floor of 710.1 ps plus 5 ps). The step went on to 23 removals ahead of
earlier registers, which could not lower the spread.

Second round with the fixed step (t14c)
---------------------------------------

The same second round on a fresh copy of t14, with the spread step as
committed in d823f55 (name match, latest register only):

.. code-block:: text

   [INFO FLW-0980] clock spread before: 710.1 to 778.3 ps, 68.2 ps (limit 55.6 ps)
   [INFO FLW-0981] clock spread: u_req_xbar/gen_bank[0].u_request_gate/clock_balance19859 removed (28.2 ps), 80 registers from 776.4 ps, ahead of u_req_xbar/bank_req_data[55]$_DFF_P_/CLK at 778.3 ps
   [INFO FLW-0982] clock spread after 36 removals: 710.1 to 761.4 ps, 51.3 ps

In the ECO's session, on t14's extraction, the spread fell from 68.2 to
51.3 ps, under the limit of 55.6 ps. The repair read +12.3 ps of setup and
+10.0 ps of hold. The detailed route then did what t14b's did: 865, 419,
214 and 213 violations, and 213 for the 23 passes after, when ``eco.tcl``
stopped on the count (about 41 min, peak 37.3 GB). 125 of its markers name
the same nets as t14b's, and 85 of the 213 a clock gate's root net. Both
second rounds routed the same 428 to 429 nets with the 240 or so nets of
the non-default rule, as round one did, and round one's route ended clean.
Why the second round's route on t14 does not converge is found below.

Why the second rounds' routes stalled
-------------------------------------

Read from the two rounds' logs (``6_0_eco.log``) and DRC reports
(``eco_drc.rpt``) after the session that ran them had ended. In both, the
first attempt of the detailed route stopped in its first pass with
DRT-1231 on ``u_order_sb/age_q[254]$_DFF_P_/SE``, a scan enable pin of an
untouched net (``net17998``) whose access a moved cell had taken. The ECO
then removed that net's wires and started the router again in the same
session, as it was written to do:

.. list-table::
   :header-rows: 1

   * - round
     - first attempt, when DRT-1231 stopped it
     - second attempt, at its first progress line
     - second attempt, passes 3 to 24
   * - t14b
     - 187 violations
     - 187 violations
     - 187 in every pass
   * - t14c
     - 213 violations (at 30 to 40% of pass 0)
     - 213 violations
     - 214, then 213 in every pass

The second attempt began with exactly the markers that the stopped pass had
left, before it had routed anything, and no later pass changed them. The
reading taken from this (the router's source was not read) is that the
router keeps its own copy of the design between calls in one session, so
that the stopped pass's partial routes stayed in that copy, where no rip-up
removes them. 183 of t14c's 213 markers lie west of x = 100 um, which fits a
pass stopped part-way; the order in which the router visits its workers was
not read. Round one of t14 and both rounds of t13 (t13e, t13f) met no
DRT-1231 and converged. The clock gates' root nets with the non-default rule
are among the markers because they lie in that region, not because of their
rule.

Fix (``flow/common/eco_route.tcl``, commit 21c4bf7): the ECO writes its
database with the touched nets' wires removed (``6_0_eco_unrouted.odb``)
and ends; the detailed route and the fill run in a session of their own.
On DRT-1231 that session removes the named nets' wires, writes the database
back and ends with FLW-0984, and the make recipe starts a new session, at
most ``ECO_ROUTE_ATTEMPTS`` (4) times. A test of the new stage on a copy of
bank r13 with 40 nets' wires removed routed in three passes (215, 15, 0
violations, 8.6 min on 4 threads); the path through a DRT-1231 has not yet
been met in a run.

Fixes after t14
---------------

These are in the flow and have not yet run in a whole ``make signoff``:

- The clock balance is repeatable and places each chain at the centre of
  its pins (above).
- The ECO's spread step takes out only chain links that drive one pin, so
  that no register's leaf net is handed to another buffer; it recognises
  chains by the last part of their names; it works on the latest register
  only and ends when that one has nothing to take out; it may take out up
  to 200 buffers.
- Clock-leaf split buffers get names that are not in use.
- ``make signoff`` runs two ECO rounds (``TOP_ECO_ROUNDS``), the second on
  the extraction of the first, as t13e and t13f did by hand. On t14's
  layout both second rounds (t14b, t14c) ended in a route that did not
  converge, because the router was started twice in one session (above).
- The ECO's detailed route runs in a session of its own, a new one for each
  attempt after DRT-1231.

Not checked
-----------

- Hand-off views were not written from t14, since it is not signed off.
- t14b ran before the spread step's name match and its rule of the latest
  register; t14c ran with both.
- Neither t14b nor t14c reached a sign-off run.
- Whether the new balance gives a smaller routed spread than t13's or t14's
  tree is open until the next whole run.
