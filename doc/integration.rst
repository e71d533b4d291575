==============================
Ruian-TMEM integration notes
==============================

Ruian-TMEM (``tmem``) is a hard block of one shader core, placed with the load-store pipeline and the fragment dispatcher on its west edge and the register file and the dispatcher's grant input on its east edge. It holds eight hardened bank partitions (``tmem_bank``) and runs on one clock, ``clk``, at 900 MHz in ASAP7 with RVT and LVT cells only. The behaviour at the ports is defined in the Ruian-TMEM interface specification. These notes give what the chip needs to place, clock, reset, test, constrain and supply the block.

Release 1.1 is built from one ``make signoff`` run of commit 46ce68d, started from an empty build folder (``runs/top_t13.rst``), which built bank run r13 and top run t13, and from two rounds of the top's timing ECO on t13's routed database (``make top-eco``, rounds t13e and t13f, ``runs/top_t13e.rst``). The bank's figures below come from r13. The top's come from t13f where they are named so; the ECO moved no outline, pin, supply strap or bank, and changed the clock tree only at the leaves named in the clock section, so the top's floorplan, pin and grid figures of t13 hold for t13f. Bank run r13 repeats bank run r12 (``runs/bank_r12.rst``) in every sign-off figure and gives SIGNOFF PASS, so the bank is signed off on r13 (29 checks passed, and a ``--release`` run on r13 passes as well). Top run t13 uses the flow of run t12 (``runs/top_t12.rst``), with the clock trunk that the Ruian-TMEM specification plans, and is the first run of that flow routed to GDS. Where neither run recorded a figure, the older run that gave it is named or the figure is marked not recorded. The run table is ``runs/table.csv``.

The timing ECO rounds t11e and t11f on top run t11 are recorded in ``runs/top_t11e.rst`` and are not part of the release.

The top is signed off on t13f. Its whole sign-off run passed every check but the record, which still held t13's hold figure; after t13f's figures were written to ``runs/signoff.csv`` with ``--record``, its ``--release`` run ended in SIGNOFF PASS (30 passed). The sign-off run of t13 itself, before the ECO, gave SIGNOFF FAIL (26 passed; hold, slew, clock slew and our spread missed). ``make signoff`` then ran as one command with one ECO round (top run t14, ``runs/top_t14.rst``) and failed at the top, so the flow after it changes the clock balance and the ECO's spread step and runs two ECO rounds, which have not yet run as a whole. Every item still open is marked **open** below and stands in ``signoff/pending`` with its figure.

Neighbours
==========

The neighbours must keep the interface specification's rules, which the block does not check. The ones that shape the chip around it:

- Responses and grants have no ready. The register file and the dispatcher take them in the cycle in which they are shown.
- Every store is acknowledged on the east edge (``rsp_valid`` with the store's tag and zero data). The unit that releases a quad or passes a compute barrier must see those acknowledgements first (Ruian-TMEM interface specification, section Store acknowledgement).
- The dispatcher keeps sequences in order and within their span, and releases only grants it holds (Ruian-TMEM interface specification, section Sender rules).

Outline
=======

.. table::

   =============  ====================  ===============================  ===========================
   Level          Die (um)              Core (um)                        Run
   =============  ====================  ===============================  ===========================
   ``tmem``       451.98 x 225.99, 2:1  449.82 x 223.83 at (1.08, 1.08)  die top t10, core top t9,
                                                                         outline check passes on t13
   ``tmem_bank``  82.89 x 61.56         80.73 x 57.24 at (1.08, 2.16)    bank r12, floorplan check
                                                                         passes on r13
   =============  ====================  ===============================  ===========================

Both outlines were fixed at RTL freeze (Ruian-TMEM specification, section RTL freeze), and the top's flow derives its die from the bank's LEF (``flow/tmem/outline.tcl``). The banks stand in two rows of four, banks 0 to 3 in the south row (MX, at y = 46.17 um) and 4 to 7 in the north row (R0, at y = 117.99 um), with their lower left corners at x = 90.240, 177.216, 264.144 and 351.072 um. That leaves a 90.24 um west region, an 18.02 um east region and bus strips of 46.17 um (south) and 46.44 um (north). These positions were read on top run t9, and the scripts that size the outline and place the banks have not changed since. In top run t10 the column channels are 4.04 to 4.09 um and the channel between the rows is 10.26 um. ``scripts/check_outline.py`` passes on t10 and on t13.

Inside a bank the four SRAM macros stand in one row along the south edge (y = 2.16 to 35.76 um), and all signal pins are on the north edge. Bank r12 repeats the floorplan and placement of bank runs r10 and r11 (its placement databases have the same checksums). The bank's floorplan and pin scripts have not changed since r12, and the floorplan check passes on r13 at 54.0% utilization. In the top every bank faces its pins towards the nearer die edge.

Pins
----

The top's pins are placed by ``flow/tmem/pins.tcl`` in bands along each edge. Pins on the west and east edges are on M4 and those on the north and south edges on M5, each 0.084 um deep and 0.024 um wide. The row channel's centre line (y = 112.73 um) splits the side edges. The bands and positions below were read on top run t9. The pin script and the outline have not changed since.

.. table::

   ==========================================  ======  =====  ===================  =====
   Ports                                       Edge    Layer  Band, y or x (um)    Pins
   ==========================================  ======  =====  ===================  =====
   ``req_*`` of access ports 0 and 1           west    M4     y 2.00 to 96.73      348
   ``ord_*``, ``rst_n``                        west    M4     y 96.73 to 128.73    95
   ``clk``                                     west    M4     y 113.58             1
   ``req_*`` of access ports 2 and 3           west    M4     y 128.73 to 223.99   348
   ``rsp_*`` of ports 0 and 1                  east    M4     y 2.00 to 96.73      274
   ``grant_*``                                 east    M4     y 96.73 to 128.73    30
   ``rsp_*`` of ports 2 and 3                  east    M4     y 128.73 to 223.99   274
   ``scan_in``, ``scan_out`` bits 4b+3:4b      south   M5     over bank b, b 0-3   32
   ``scan_in``, ``scan_out`` bits 4b+3:4b      north   M5     over bank b, b 4-7   32
   ``scan_*`` bits 35:32, ``scan_en``          south   M5     x 5.77 to 68.95      9
   ``scan_*`` bits 39:36                       north   M5     x 5.77 to 68.95      8
   ==========================================  ======  =====  ===================  =====

The west edge carries 792 pins, the east edge 578, the north edge 40 and the south edge 41, 1,451 in all. Over a bank the scan pins keep 10 um from the bank's side edges. The top's own chain pins stand over the ordering scoreboard, which holds most of the top's flops. The pin script holds ``clk`` within 1 um of the row channel's centre line.

Note that ``grant_id[5]`` and ``grant_id[11]`` stay 0 at ``SB_DEPTH`` 24, because each 6-bit id is sized for the accepted depths up to 40 entries. Sign-off lists them as allowed constant outputs, and its structure check passes from top run t10 on (Ruian-TMEM interface specification, section Top ports).

The bank's pins are placed by ``flow/tmem_bank/pins.tcl``, all on the north edge on M5, 0.6 um deep and 0.024 um wide, on M5 tracks.

.. table::

   ================================================  ======================  ====
   Ports                                             x (um)                  Pins
   ================================================  ======================  ====
   lanes 0 and 1, requests then responses            2.00 to 36.45           136
   ``req_valid``, ``req_op``, ``req_word``,          36.45 to 46.45          29
   ``req_format``, ``req_component``, ``rst_n``,
   ``scan_en``, ``scan_in``, ``clk``, ``scan_out``,
   ``rsp_valid``
   lanes 2 and 3, requests then responses            46.45 to 80.89          136
   ================================================  ======================  ====

The bank's ``clk`` pin is at x = 44.56 um (read on bank r11, with the same pin script). ``VDD`` and ``VSS`` are the bank's M6 straps (see Power).

Keep-outs
---------

.. table::

   ===========================  =========================================================
   Level                        Keep-out
   ===========================  =========================================================
   ``tmem``, over the die       M1 to M9 are used over the whole die (signals to M7, the
                                supply mesh on M7 to M9), so no chip net may cross it
   ``tmem``, pin edges          no pin within 2 um of a die corner
   ``tmem``, side edges         a 3 um band inside the west and east edges, kept for the
                                port buffers
   ``tmem``, around each bank   no cell row within 2 um of a bank
   ``tmem_bank`` LEF            obstruction on M1 to M6 over x 1.08 to 81.81 um and
                                y 2.137 to 61.56 um, so the top crosses a bank on M7 only
   ``tmem_bank``, macros        halo of 2 um at the sides and 1 um above each macro, the
                                two centre macros back to back one halo apart
   ===========================  =========================================================

The obstruction was read from bank r11's abstract. It is not recorded for r13.

Clock
=====

``clk`` is the block's only clock, 1.111 ns in functional mode and 10 ns in scan shift. There are no synchronizers, so the neighbours must run on the same clock.

The clock enters on the west edge in line with the channel between the bank rows (y = 113.58 um in top run t9). Clock buffers and clock gates are LVT.

In t13 the tree is built as the Ruian-TMEM specification, section Clocking, plans it, by the same flow as in t12. A trunk of 15 buffers runs from the west-edge port along the channel between the rows (y = 112.86 um) and splits in a balanced binary tree to eight taps. Every register hangs on the tap of its slice, and the tree builder makes the trees below the taps. Each bank's clock pin is taken off the register tree and hung on a trunk net about one bank insertion delay ahead of the registers (``CLOCK_TRUNK=1``, ``BANK_CLOCK_TAPS=1``). The branches are balanced to a target of 721.1 ps at SS with 806 buffers (``flow/common/clock_balance.tcl``), with the banks counted at the insertion delay of bank r13's slow view, and the tree stage adds 2,835 hold buffers. t13 is the first run in which this tree is routed and extracted.

The port budgets are not referenced to the ``clk`` pin. The SDC gives them against the clock pin of the register whose arrival is nearest the mean over the level's own registers (``at_mean_arrival``, as ``-reference_pin``), so they move with the block's insertion delay. The chip's tree must therefore treat ``tmem/clk`` as a sink with the block's insertion delay, so that the neighbours' registers are clocked with the block's port registers.

.. table::

   ============================================  ======================  ============  ======================  ======================
   Figure (ps)                                   SS                      TT            FF                      Run, source
   ============================================  ======================  ============  ======================  ======================
   bank insertion, ``max_clock_tree_path`` rise  194.3                   144.0         115.7                   bank r13, views
   bank insertion, ``min_clock_tree_path`` rise  154.7                   113.9         90.5                    bank r13, views
   bank, mean at its 295 port registers          182.7                   not recorded  not recorded            bank r13, sign-off
   bank, registers earliest to latest (mean)     187.2 to 206.2 (196.7)  not run       106.0 to 119.0          bank r13, clock report
   top, at the banks' clock pins                 not recorded            not recorded  not recorded            top t13
   top, registers earliest to latest (mean)      703.5 to 767.0 (727.1)  not run       413.3 to 455.3 (428.2)  top t13, clock report
   top, mean at its 2,173 port registers         683.5                   504.7         403.0                   top t13, sign-off
   ============================================  ======================  ============  ======================  ======================

The clock report is ``scripts/clock_report.tcl`` on the final database with its SPEF, at SS and FF only, as ``make signoff`` runs it beside the top's sign-off run. It counts each bank's registers at the bank's pin arrival plus its view's ``max_clock_tree_path``, with ``clk`` driven by ``BUFx4_ASAP7_75t_R`` as in the SDC. The bank's mean register arrival at FF is not recorded for r13. The hand-off SDC of each corner names the port reference register and its arrival in its header (release set of t13, see Port budgets and timing views).

Skew
----

.. table::

   ====================================  ===========  ======================  ===============================================
   Figure (ps)                           Limit        bank r13                top t13
   ====================================  ===========  ======================  ===============================================
   port register skew, SS                55.55        7.2 (295 registers)     36.7 (2,173 registers, none over)
   port register skew, TT                55.55        5.4                     28.5
   port register skew, FF                55.55        4.4                     24.7
   register spread, SS                   55.6         19.0                    63.5, **open**
   register spread, FF                   55.6         13.0                    42.0
   clock slew at TT                      60           31.7                    73.1 on 15 of 5,566 pins
   t13f: register spread SS / FF         55.6                                 52.3 / 41.4
   t13f: clock slew at TT                60                                   53.5
   t13f: port registers' skew at SS      55.55                                23.5
   ====================================  ===========  ======================  ===============================================

The port registers' skew is what the neighbours see, and it passes at both levels and every corner.

We hold the spread over all registers to our own limit of 5% of the period. The bank holds it. The top held it at FF and missed it at SS by 7.9 ps in t13; the ECO took out three clock balance buffers ahead of the latest registers (the fifth entry gates of port 1's two request slots and bank 7's clock pin), and t13f holds it at both corners (52.3 ps at SS, 703.1 to 755.5 ps). Before the trunk, top run t11 read 82.2 ps at SS and 70.2 ps at FF with the builder's own tree, whose levels crossed the banks (Ruian-TMEM design review, T11 and T12). Run t12, with the same flow as t13, read 49.8 ps at SS at global route with the global router's parasitics, so the spread at SS still grows between global route and extraction.

Clock slew at TT missed its 60 ps limit on 15 clock pins in t13. The worst was ``u_ret_xbar/gen_port[3].data_q[82]/CLK`` in the return crossbar, on a leaf net of 13 registers of the response gate that stand 90 um apart along the east region, against the tree's 40 um clustering diameter (``runs/top_t13.rst``). The ECO split the four leaves with pins over 55 ps: their far registers moved to a copy of the leaf's buffer driven from the same net, at the same depth of the tree. t13f reads 53.5 ps.

Reset
=====

``rst_n`` is synchronous and active low, with a shortest pulse of one cycle, so ``clk`` must run during reset. It enters on the west edge in the ordering band (y = 97.07 um in top run t9). The top registers it once and each bank once more. A reset resets the whole block.

- With ``rst_n`` first low in cycle t, ``req_ready``, ``ord_ready`` and ``ord_release_ready`` fall in cycle t+1, and ``rsp_valid`` and ``grant_valid`` are low from cycle t+1. Transfers of cycle t still take place and are voided with everything accepted before.
- A reset empties the skid buffers, pipelines and scoreboard, voids every outstanding grant, and returns the split to 0 and every field format to fp32. SRAM contents are undefined afterwards.
- With ``rst_n`` high from cycle 0, all three readies rise in cycle 2, when the banks have left reset, and a transfer offered in cycle 2 is served. The earliest grant is in cycle 6 and the earliest response in cycle 9.
- Every control output is known from the cycle after ``rst_n`` is first seen low, including after power-up (``scripts/reset_x.sh`` passes on the RTL and on the final netlists of top t13, top t13f and bank r13).
- The dispatcher takes the first cycle with ``ord_release_ready`` low as a reset and drops the releases it owes (Ruian-TMEM interface specification, section Sender rules).

The full cycle table is in the Ruian-TMEM interface specification, section Reset.

Scan
====

The block has full scan with mux-D flip-flops (``SDFH``, inverting output) in 40 chains, each of at most 1,000 flops. ``scan_en`` is held low in functional mode and high in shift mode, where ``clk`` runs at 10 ns. While it is high every clock gate is open and the SRAM write enables are forced off. A reset must follow a shift before functional traffic. No test patterns are delivered, and the macros are not covered by scan.

.. table::

   ========================================  =========================  ===========================
   Chains                                    Flops a chain              Run
   ========================================  =========================  ===========================
   bits 4b+2:4b, chains 0 to 2 of bank b     239 (returns inverted)     bank r12
   bit 4b+3, chain 3 of bank b               238                        bank r12
   bits 39:32, top chains                    694 to 696                 top t10
   ========================================  =========================  ===========================

``scan_in[i]`` feeds the chain that ends at ``scan_out[i]``. Bits 31:0 pass straight to the banks (bank b takes bits 4b+3:4b as its ``scan_in[3:0]``), and bits 39:32 are the top's own chains. Every ``SDFH`` inverts, so a chain of odd length returns its input inverted. ``scripts/scan_shift.sh`` shifts a random stream through all 40 chains of the final netlists of top t13 (and again t13f) and bank r13 at 10 ns and finds all 13,206 flops on chains, 955 of them in each bank on its four chains. The chain lengths in the table were read on bank r12 and top t10 and are not recorded for r13 and t13.

Since top run t10 the top's chains are ordered by clock-gate group within 40 um tiles (286 groups in t10, ``flow/tmem/scan_stitch.tcl``), so that neighbours on a chain share a clock branch (Ruian-TMEM design review, T3). The number of groups in t13 is not recorded.

Port budgets and timing views
=============================

The chip must meet these external delays against ``clk``. Minimum delays are zero in both modes, clock uncertainty is 33 ps for setup and 8 ps for hold, and every cell and net takes 5% on-chip variation.

.. table::

   =================================  ====  =====  =========  ==========  =======================
   Ports                              Dir   Edge   func (ps)  shift (ps)  Driver or load
   =================================  ====  =====  =========  ==========  =======================
   ``req_*`` inputs                   in    west   500        4,500       ``BUFx4_ASAP7_75t_R``
   ``req_ready``                      out   west   500        4,500       4 fF
   ``ord_*`` inputs                   in    west   550        4,950       ``BUFx4_ASAP7_75t_R``
   ``ord_ready``,                     out   west   550        4,950       4 fF
   ``ord_release_ready``
   ``rsp_*``                          out   east   445        4,005       4 fF
   ``grant_*``                        out   east   550        4,950       4 fF
   ``rst_n``                          in    west   555        5,000       ``BUFx4_ASAP7_75t_R``
   ``scan_en``, ``scan_in``           in    N, S   555        5,000       ``BUFx4_ASAP7_75t_R``
   ``scan_out``                       out   N, S   555        5,000       4 fF
   ``clk``                            in    west   none       none        ``BUFx4_ASAP7_75t_R``
   =================================  ====  =====  =========  ==========  =======================

In shift mode the functional ports keep their interface's share of the 10 ns period, and the scan ports get half of it. ``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``. The bank's ports take 65% of the period from the top (722 ps in ``func``, 6.5 ns in ``shift``) on ``req_*``, ``rsp_*`` and ``rst_n``, and the same scan budgets as the top.

Timing at these budgets, from the whole sign-off run of each level:

.. table::

   ==========================  ====================  ==========================================
   Figure                      bank r13              top t13f
   ==========================  ====================  ==========================================
   setup, ``func``, SS         +83.7 ps              +8.3 ps
   setup, ``func``, TT         not recorded for r13  +100.9 ps
   setup, ``func``, FF         not recorded for r13  +157.6 ps
   setup, ``shift``, SS        +3,213.5 ps           +4,460.9 ps
   hold, SS                    +39.3 ps              +24.4 ps
   hold, TT                    +24.1 ps              +15.2 ps
   hold, FF                    +13.5 ps              +9.0 ps
   outputs, setup at SS        not recorded for r13  not recorded for t13f
   outputs, hold at FF         not recorded for r13  not recorded for t13f
   slew at SS (limit 0.32 ns)  passes                passes
   ==========================  ====================  ==========================================

Setup and hold pass in both modes at every corner at both levels. The top's hold figures are those of both ``func`` and ``shift``. In t13, before the ECO, inputs into request-entry registers missed hold (-12.3 ps at FF on 31 endpoints, worst ``req_data[136]`` into ``u_req_xbar/gen_port[1].gen_slot[0].entry[35]``) and ten pins of the request crossbar missed the slew limit; the ECO repaired them inside the block, and the port budgets stayed as above.

Flat timing of t13f with r13 (``scripts/flat_timing.sh``) passes at SS and FF in both modes: setup +12.0 ps and hold +24.4 ps at SS in ``func``, hold +9.0 ps at FF. Inside the banks flat timing equals the bank alone.

The hand-off views of both levels are built by ``make handoff`` into ``build/handoff/tmem/`` and ``build/handoff/tmem_bank/``, with a manifest (``build/handoff/manifest.tsv``). The release set was written from the final databases of top run t13f and bank run r13, 36 files in all (``runs/handoff_boundary.rst``).

``make handoff-boundary`` times the top's Liberty view as a black box with the ``func`` port budgets against the full layout. The view's arcs and checks are tables of the output load only, so they keep the input slews of the session that wrote them. The top's views are therefore written with the slew that the SDC's driver, ``BUFx4_ASAP7_75t_R``, gives each input: on ``clk``, which drives the trunk's first ``BUFx12`` over 11.4 fF, 54.7 ps rising at SS, 35.6 ps at TT and 25.5 ps at FF. On the t13f set 35 of 36 port groups are within 5 ps of the full layout (outputs within 3.3 ps); input setup of the ``req`` group at SS reads 5.4 ps pessimistic in the view (**open**, on the safe side). Timed point by point on ``req_op[4]``, the Liberty session, which times the inputs without drivers, gives the first input net 9.0 ps of delay and 75.7 ps of slew at the first buffer against 0.0 ps and 58.3 ps behind the SDC's ``BUFx4`` (the view's check 8.3 ps pessimistic), while the ``BUFx4`` into the view's lumped 11.7 fF is 3.0 ps faster than into the routed nets. An integration that drives the top's inputs with another cell moves the first stage's delay from these figures by the difference in slew, which the views do not follow. Without the slews (t13's set) 14 of 36 groups were outside 5 ps at SS. Shift mode, TT and the LEF abstracts were not compared.

.. table::

   ================================  ===================================================================
   View                              Content
   ================================  ===================================================================
   GDS                               final layout, the top's with the bank GDS merged
   LEF abstract                      outline, pins, obstructions and supply pins
   Liberty SS, TT, FF                timing model per corner (0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C),
                                     each with a ``_min`` view for hold, written without a driving
                                     cell on any port, the top's with the
                                     drivers' slews on its inputs
   netlist                           with and without fill, tap and decap cells
   SPEF                              one, which serves all three corners
   SDC                               one per mode (``func``, ``shift``) and corner, its header naming
                                     the port reference register and its clock arrival
   manifest                          every file of the set with its level, kind, run, commit and
                                     sha256
   ================================  ===================================================================

An integration reads each corner's view with ``read_liberty -max`` and its ``_min`` view with ``read_liberty -min``. The model keeps one clock-to-output arc per output, so the ``_min`` view moves every such table to the shortest arrival, and without it hold at the outputs reads too optimistic (by up to 206 ps in t9). The input checks are measured again with the 5% OCV, and each output table gives the measured arrival at the 4 fF budget load. The bank's Liberty views put the insertion delay into their arcs and carry it as ``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. The hand-off Liberty leaves out the clock driver, so the chip's own clock buffer drives the pin in its timing. The view's arcs do not follow that driver's slew; the top's views are written at the slew of the SDC's driver (above), which took the view's clock from 10 to 12 ps early at SS in t13 to within 3.3 ps in t13f. The bank's views, which only the top reads, are written with ideal input edges as before.

ASAP7 gives one set of RC rules for every corner, and sign-off of t9 extracted three identical SPEF files, so each level hands off one SPEF. Note that in t9's database ``VDD`` and ``VSS`` are special nets without ports, so the abstract must show the M9 straps as the supply pins. No abstract has been checked against this, and t13's database is not recorded on it.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains and no power switches. The top's grid was resized for the row floorplan in top run t10 and is the same in t13 (``flow/tmem/pdn.tcl``). Its sizes are derived in the Ruian-TMEM specification, section Power.

.. table::

   ======================  ======  =========  ==========  ===================================================
   Straps                  Dir     Width      Pitch       Use
   ======================  ======  =========  ==========  ===================================================
   M9                      V       1.6 um     5.4 um      the block's supply pins, bumps
   M8                      H       1.6 um     5.4 um      mesh
   M7 over each bank       V       0.544 um   1.8 um      lands on the bank's M6 pins, from the bank's origin
   M7 elsewhere            V       0.544 um   10.8 um     joins the top's rows to the mesh
   M1, M2 rails            H       0.018 um   0.54 um     the top's own cells
   bank M6                 H       0.288 um   5.4 um      the bank's supply pins
   ======================  ======  =========  ==========  ===================================================

Pitches are per rail. On M8 and M9 the VDD and VSS straps alternate, 1.1 um apart. Signals never use M8 or M9. Over each bank one VSS-VDD pair of M7 straps lies across the bank's centre line, and outside the banks one pair lies just inside the west row end. In the bank, M5 straps (5.4 um pitch, 2.16 um over the macros) join the M6 pins to the rails and to the macros' M4 supply bars. The strap counts of the current grid are not recorded.

We assume the top is fed by flip-chip bumps on a 50 um array per rail, VDD at (25 + 50i, 25 + 50j) um and VSS offset by half a pitch, at (50 + 50i, 50 + 50j) um, each a 16 um pad on M9. The drop analysis feeds each bump at every strap of its net under the pad, 104 points on each rail (``scripts/bump_sources.py`` on top run t10's routed database). It writes the power sources in ``signoff/tmem.power.toml``, which the sign-off of t13 read. The chip's package must give at least this bump density.

The specification's 3% static IR-drop limit per rail is split into 0.5% for the bank, fed at its M6 pins, and 2.5% for the top, fed at the bumps. The two add, because each level is analyzed alone.

.. table::

   ===================================  ==================================  ==========================================
   Figure (TT, ``func``, ``workload``)  bank r13                            top t13
   ===================================  ==================================  ==========================================
   power                                31.56 mW                            279.1 mW
   clock network                        0.72 mW                             5.95 mW
   sequential                           0.79 mW                             6.07 mW
   combinational                        2.15 mW                             14.60 mW
   macros                               27.90 mW, the four SRAM macros,     252.47 mW, the eight banks at bank r13's
                                        8.00 mW of it at 2 mW a macro       31.56 mW each, 64 mW of it at 2 mW a macro
   leakage, within the groups           0.52 mW                             0.03 mW, the top's own cells
   pins annotated                       100% of 46,616                      100% of 137,949
   static IR drop, VDD                  0.29% (2.04 mV at ``u_sram_1_1``),  1.93% (13.5 mV at ``u_bank_6``),
                                        limit 0.5%                          limit 2.5%
   static IR drop, VSS                  0.29% (2.02 mV), limit 0.5%         1.73% (12.1 mV at ``u_bank_4``),
                                                                            limit 2.5%
   ===================================  ==================================  ==========================================

Power comes from the testbench's ``workload`` run (four accesses and two checks every cycle) without cell delays, so glitch power is left out. The sign-off simulates that run on each level's final netlist (2,163 cycles at 1.112 ns) and annotates every pin with the activity it saw, where at least 95% of pins must be annotated. At the top each bank is a single macro at the total of its own sign-off run, so the bank's leakage and SRAMs sit in the macro group.

The SRAM macros are counted at the specification's 2 mW each at full load on top of what their typical Liberty view gives. In bank r13 that is 8.00 mW of the macros' 27.90 mW (19.90 mW from Liberty). Over the 32 macros of the block it adds 64 mW to top t13's 279.1 mW, inside the bank figures. Both are estimates.

Both levels hold their shares of the drop, so together they stay within the 3% limit (0.29% and 1.93% on VDD, 0.29% and 1.73% on VSS). The top's worst nodes lie in bank 6 on VDD and bank 4 on VSS, on the grid resized after top run t9 missed its share (Ruian-TMEM design review, T5).

Layers, fill, DRC and LVS
=========================

.. table::

   ==============================  ===================================  ====================================
   Item                            bank r13                             top t13
   ==============================  ===================================  ====================================
   signal routing                  M2 to M6 (M1 for cell rails only)    M2 to M7, no signal wire on M8 or M9
   pins                            M5                                   M4 (west, east), M5 (north, south)
   supply                          M1, M2 rails, M5 straps, M6 pins     M1, M2 rails, M7, M8, M9 mesh
   router violations               routing check passes                 0, after eight passes
   wire                            not recorded for r13                 1,000,045 um, 69,616 um of it on M7,
                                                                        517,299 vias
   DRC                             passes, on 36 of 63 windows          passes, on 212 of 1,058 windows
   stock-rule markers, not judged  8,192 in 16 rules                    260,350 in 18 rules
   LVS                             passes                               passes
   SLVT instances                  0 in netlist and GDS (9,601 RVT,     0 in netlist and GDS (25,950 RVT,
                                   3,822 LVT in the netlist)            13,020 LVT in the netlist)
   cells, utilization              13,423 placed, 57.9% by sign-off's   38,970 at the end of global route,
                                   count, 54.0% by the floorplan check  5,605 um2 of cell area, 46.3%
   ==============================  ===================================  ====================================

Every row gap holds filler cells of both Vt flavours. The flow puts no metal fill in, because the platform has no fill rules, so density fill is left to the chip. The sign-off DRC deck runs on sampled windows, and the markers in rules that stock ASAP7 blocks break as well are not judged. ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and extracts no devices, and at the top the banks are traced to their pins only.

The top routes without a cap on the router's passes. In t13 its detailed route reached zero violations in eight passes, in 69.6 min on 14 threads with a peak of 33.5 GB. The ECO rounds routed only the nets they changed, with every other wire kept: 1,410 nets in t13e (zero violations after six passes, 50 min, peak 38.1 GB) and 283 in t13f (four passes, 45 min, peak 38.0 GB).

Estimates
=========

- The SRAM macro ``fakeregfile_128x64`` has only a typical Liberty view in the kit. The bank's SDC derates it by 10% instead of 5%, and the bank's views read that view at every corner. Every timing figure through a macro (the bank's worst setup path ends at a macro's write data) is an estimate.
- The macro's power is only what its typical view and the specification's 2 mW per macro at full load give, so the power and IR-drop figures are estimates.
- The macro is an empty cell in the GDS. DRC and LVS take it as its LEF pins.
- The top's flow and sign-off read the bank's max Liberty views only. Hold at the top on paths launched in a bank is therefore timed on the bank's longest clock-to-output paths, which is optimistic.
- The bump array and pad size are our assumption, not package data.

Rebuilding the views
====================

Every view is rebuilt from a clean checkout with the tools listed in the README. ``make -n signoff`` lists every step.

.. table::

   ============================  ==================================================================
   Command                       Does
   ============================  ==================================================================
   ``make signoff``              removes both levels' runs, then builds the platform, the bank to
                                 GDS and its views, the top to GDS, the project's checks, flat
                                 timing and both sign-off runs, with a summary and the wall time in
                                 ``build/signoff/summary.txt``
   ``make handoff``              the hand-off set of each level from its final database, with the
                                 manifest
   ``make handoff-boundary``     the top's Liberty view as a black box against the full run at SS
                                 and FF
   ``make top-eco``              the top's timing ECO on its routed database, not part of
                                 ``make signoff``. It routes every wire again unless
                                 ``TOP_ECO_REROUTE=touched``
   ============================  ==================================================================

``make signoff`` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores (``flow/signoff.mk``). After the clean step it builds the platform and the bank to GDS on 4 threads, because the bank's layout changes with the thread count, and then the bank's views. ``BANK_ECO=1`` runs the bank's timing ECO between the two. The top then runs to global route on 10 threads beside the bank's sign-off run (``-j 4``), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended, followed by two rounds of the top's timing ECO on 14 threads (``TOP_ECO=1``, ``TOP_ECO_ROUNDS=2``). After the ECO, the top's sign-off run (``-j 8``) runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step. One ``make signoff`` on a clean clone of commit d854cde, with one ECO round (bank run r14, top run t14), took 3 h 9 min: the bank passed, and the top failed sign-off on setup (-82.5 ps at SS), hold (-2.9 ps at FF), clock slew and spread (68.2 ps at SS). The run below is the earlier one without the ECO step.

One ``make signoff`` of commit 46ce68d from an empty build folder, which built bank run r13 and top run t13, took 3 h 27 min (12,476 s) on a machine with 15 cores and 48 GB. That is within the five hours it should take. It was one command, and its steps took these times (``build/signoff/summary.txt``):

.. table::

   =========================  ==========  ==========  =======================
   Step                       Threads     Wall time   Beside
   =========================  ==========  ==========  =======================
   platform                   not pinned  2 s
   bank to GDS (r13)          4           38.1 min
   bank views                 4           1.1 min
   bank sign-off run          ``-j 4``    10.2 min    the top to global route
   top to global route (t13)  10          53.6 min    the bank's sign-off run
   top detailed route to GDS  14          79.6 min
   project checks             2           17.2 min    the top's sign-off run
   flat timing                2           8.5 min     the top's sign-off run
   top sign-off run           ``-j 8``    35.5 min
   whole run                  15 cores    3 h 27 min
   =========================  ==========  ==========  =======================

The critical path is the bank to GDS, the bank's views, the top to GDS and the top's sign-off run. The bank's timing ECO was not run (``BANK_ECO=0``), because the bank passes sign-off without it.

The detailed route took 69.6 min of the top's 79.6 min to GDS and is still the largest step. By ``scripts/route_worker_times.py``, the router's workers in the west region (west of x = 90.24 um, 20% of the die) took 59%, 63% and 84% of the worker time of passes 0, 1 and 2, and those over the banks 8% and 6% of passes 0 and 1 (``runs/top_t13.rst``).
