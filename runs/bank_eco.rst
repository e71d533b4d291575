Bank runs r10 and r11: a clean rebuild, its clock-slew miss and the timing ECO
==============================================================================

Run r10 rebuilds the bank from an empty build folder with the commit's flow
(``make bank BANK_STAGE=finish NUM_CORES=8``, 41 min from synthesis to GDS).
Run r9, the last signed-off bank, had been built on 4 threads from the r6
placement, so r10 is not the same layout. Run r11 is r10 after the timing ECO
stage (``make bank-eco NUM_CORES=4``).

r10: sign-off fails on clock slew
---------------------------------

The flow's final report of r10 gave setup +82.1 ps and hold +15.9 ps (FF).
The whole sign-off run (``signoff run signoff/tmem_bank.toml --out
build/signoff_bank -j 6 --record``, 13 min) failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 339 s
   slew/func/TT   86.815 ps (at most 60), a3_merge[3]$_SDFF_PN0_/CLK; 16 of 955 pins over
   SIGNOFF FAIL tmem_bank (not signed off): 26 passed; failed: clocks; ...

Diagnosis (``report_net`` with the typical corner and the final SPEF): the
leaf net ``clknet_2_0__leaf_clk_regs`` is driven by a BUFx8 of the tree at
(66, 36) um and reaches 16 registers (``a3_merge[0..7]``,
``a4_forward[0..7]``) at x = 21 to 29 um, about 40 um away. The builder
hung that cluster on a level-2 buffer without a leaf buffer of its own. The
flow does not see the miss: Liberty's slew limits are far above sign-off's
60 ps for clock pins, and the flow loads no typical corner.

Fix: the timing ECO stage
-------------------------

``make bank-eco`` (Makefile, ``flow/common/eco.tcl``):

1. ``flow/common/clock_slew_pins.tcl`` lists the clock pins whose slew at
   the typical corner exceeds 55 ps (sign-off's 60 ps less a margin), in a
   session of its own with the typical Liberty, the final SPEF and the
   SDC. On r10 it reports what sign-off reported:

   .. code-block:: text

      [INFO FLW-0975] clock slew: 959 clock pins, worst 86.8 ps, 16 over 55.0 ps

2. The ECO loads ``6_1_fill.odb``, extracts, puts one BUFx4 at the centre
   of each listed net's listed pins and moves those pins to it, repairs
   hold to the bank's own 20 ps margin (r10 ended at 15.9 ps) and setup,
   and legalizes only new and resized cells:

   .. code-block:: text

      [INFO FLW-0976] clock leaf clknet_2_0__leaf_clk_regs: 16 pins to a buffer at (26.5, 21.9)
      [INFO RSZ-0046] Found 56 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 50 hold buffers.

3. Routing. The first attempt removed only the wires of the touched nets
   (101) and routed again; the router took up every net, since the
   incremental global route rewrites the guides of all nets, and stood at
   131,757 violations a third of the way through its first pass. It was
   stopped. A check on the untouched r10 database (no edit, no global
   route, ``detailed_route -droute_end_iter 1``) also took up every net
   but stood at 65 violations at the same point, so the fault lies in old
   wires that no longer match the new guides. (A later test found another
   cause, the extraction at the start of the ECO; see the record Timing ECO:
   routing only the touched nets.) The stage therefore removes
   every signal and clock wire (``ECO_REROUTE = all``) and routes the
   whole block again from the new guides:

   .. code-block:: text

      [INFO FLW-0970] timing ECO: 13815 nets routed again
      [INFO DRT-0199]   Number of violations = 4575.    (pass 0)
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0978] timing ECO: 6_1_fill.odb written

   The detailed route took 47 min on 4 threads; the stage took 53 min.

4. The flow's final report and GDS steps run again from the new
   ``6_1_fill.odb``, then ``make bank-views`` writes the views, one corner
   a session.

r11: figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - clock slew at TT, worst clock pin (our list / sign-off)
     - 86.8 ps, 16 pins over 55 ps / fail
     - 53.7 ps, none over 55 ps / pass
   * - setup, flow's final report, SS
     - +82.1 ps
     - +54.4 ps
   * - setup, sign-off, SS
     - +65.5 ps
     - +30.6 ps
   * - hold, FF (r10: flow's final report; r11: sign-off)
     - +15.9 ps
     - +19.0 ps
   * - clock skew (sign-off), port registers' skew
     - 31.1 ps, 6.9 ps
     - 58.6 ps, 7.0 ps
   * - insertion delay in the slow view (max_clock_tree_path)
     - not kept (r9's view: 191.9 ps); the top's t9 tree was balanced to
       r10's view
     - 220.3 ps: the 16 registers behind the new buffer are now the latest
   * - router violations, DRC
     - 0, 0
     - 0, 0

The whole sign-off run on r11 (``signoff run signoff/tmem_bank.toml --out
build/signoff_bank -j 4 --record``, 15.5 min) gives:

.. code-block:: text

   SIGNOFF PASS tmem_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with power 31.57 mW, IR drop 0.29%, 0 SLVT cells, coverage 100% of lines
and branches and mutants 86.7% (control 70%), recorded in
``runs/signoff.csv``.

Open
----

- The reroute cost setup: 35 ps at sign-off. It still passes.
- The new leaf buffer makes its 16 registers about 28 ps later than the
  rest of the bank, and the slow view's insertion delay, which the top's
  clock balance and our clock report read as one figure for every bank
  register, follows the latest register. The port registers' arrival did
  not change (port skew 7.0 ps). The top's t9 tree was balanced to r10's
  view, and our top clock report now counts the bank at 220.3 ps.
- Thread count: r9 was built on 4 threads, r10 on 8, and the layouts
  differ. The bank's stages are to be run on 4 threads (the Makefile's
  default), as r11's ECO was.

.. figure:: tmem_bank_final.png

   Bank run r11 after routing.
