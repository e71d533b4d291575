==============================
Ruian-TMEM integration notes
==============================

Ruian-TMEM (``tmem``) is a hard block of one shader core, placed with the load-store pipeline and the fragment dispatcher on its west edge and the register file and the dispatcher's grant input on its east edge. It holds eight hardened bank partitions (``tmem_bank``) and runs on one clock, ``clk``, at 900 MHz in ASAP7 with RVT and LVT cells only. The behaviour at the ports is defined in the Ruian-TMEM interface specification. These notes give what the chip needs to place, clock, reset, test, constrain and supply the block.

Release 1.4 is signed off from one ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 9619a56, started from an empty build folder. It is release 1.3 with its shift-mode constraints mended (section Port budgets and timing views) and the interface rules of the current Ruian-TMEM interface specification. The command built bank run r19 and top run t19; it was stopped for time after the top's GDS and resumed in the same build folder from the top's timing ECO, whose two rounds, both sign-off runs and the project's checks then ran as ``make signoff`` orders them. Both sign-off runs ended in SIGNOFF PASS in both modes (bank 27 passed with the lock run apart, top 29 passed), ``signoff run --release`` passed at both levels, and every project check passed. The RTL and flow are release 1.3's, and t19 and r19 repeat its runs t17 and r17 in every figure that the sign-off runs record except the count of timed endpoints, which the mended shift mode raises, and in every flow, ECO and project-check figure compared. Each figure below names the run that gave it; figures named t17 or r17 were read on those runs, and t19 and r19 repeat them where they were compared. The run table in ``runs/`` lists every run.

These notes describe release 1.4, whose scoreboard has 24 entries (commit d5184c9, the second parent of the main line's merge 0f77d15). The main line now carries a derivative with 40 entries on a 483.84 x 241.92 um die, which is not signed off. Its ports and their budgets are the same, and only its outline, its size and the use of ``grant_id[5]`` and ``grant_id[11]`` differ.

Neighbours
==========

The neighbours must keep the interface specification's rules, which the block does not check. The ones that shape the chip around it:

- Responses and grants have no ready. The register file and the dispatcher take them in the cycle in which they are shown.
- Every store is acknowledged on the east edge (``rsp_valid`` with the store's tag and zero data). The unit that releases a quad must first see the responses of all the quad's loads and atomics and the acknowledgements of all its stores, and the unit that passes a compute barrier must first see the same for every access from before the barrier (Ruian-TMEM interface specification, section Store acknowledgement).
- The dispatcher keeps sequences in order and within their span, and releases only grants it holds (Ruian-TMEM interface specification, section Sender rules).

Outline
=======

.. table::

   =============  ====================  ===============================  ===========================
   Level          Die (um)              Core (um)                        Run
   =============  ====================  ===============================  ===========================
   ``tmem``       451.98 x 225.99, 2:1  449.82 x 223.83 at (1.08, 1.08)  top t17, outline check
                                                                         passes
   ``tmem_bank``  82.89 x 61.56         80.73 x 57.24 at (1.08, 2.16)    bank r17, floorplan check
                                                                         passes
   =============  ====================  ===============================  ===========================

Both outlines were fixed at RTL freeze (Ruian-TMEM specification, section RTL freeze), and the top's flow derives its die from the bank's LEF (``flow/tmem/outline.tcl``). The banks stand in two rows of four, banks 0 to 3 in the south row (MX, at y = 46.17 um) and 4 to 7 in the north row (R0, at y = 117.99 um), with their lower left corners at x = 90.240, 177.216, 264.144 and 351.072 um. That leaves a 90.24 um west region, an 18.02 um east region and bus strips of 46.17 um (south) and 46.44 um (north). The column channels are 4.04 to 4.09 um and the channel between the rows is 10.26 um. All of these were read on t17's database, and ``scripts/check_outline.py`` passes on t17.

Inside a bank the four SRAM macros stand in one row along the south edge (y = 2.16 to 35.76 um in r17), and all signal pins are on the north edge. The floorplan check passes on r17 at 54.0% utilization. In the top every bank faces its pins towards the nearer die edge.

Pins
----

The top's pins are placed by ``flow/tmem/pins.tcl`` in bands along each edge. Pins on the west and east edges are on M4 and those on the north and south edges on M5, each 0.084 um deep and 0.024 um wide. The pin script splits the side edges at the row channel's centre line (y = 112.73 um). The bands are the pin script's, and the pin counts and positions were read on t17's final database.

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

Note that ``grant_id[5]`` and ``grant_id[11]`` stay 0 at ``SB_DEPTH`` 24, because each 6-bit id is sized for the accepted depths up to 40 entries. Sign-off lists them as allowed constant outputs, and its structure check passes on t17 (Ruian-TMEM interface specification, section Top ports).

The bank's pins are placed by ``flow/tmem_bank/pins.tcl``, all on the north edge on M5, 0.6 um deep and 0.024 um wide, on M5 tracks. The positions below were read on r17's final database.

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

The bank's ``clk`` pin is at x = 44.56 um. ``VDD`` and ``VSS`` are the bank's M6 straps, 11 of each (see Power).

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

The obstruction was read from r17's abstract, which is the LEF that t17 was built on.

Clock
=====

``clk`` is the block's only clock, 1.111 ns in functional mode and 10 ns in scan shift. There are no synchronizers, so the neighbours must run on the same clock. ``clk`` may stop, high or low, between cycles outside reset, and the block holds its state.

The clock enters on the west edge in line with the channel between the bank rows (y = 113.58 um in t17). Clock buffers and clock gates are LVT.

The tree is built as the Ruian-TMEM specification, section Clocking, plans it. In t17 a trunk of 15 buffers runs from the west-edge port along the channel between the rows (y = 112.86 um) and splits in a balanced binary tree to eight taps. Every register hangs on the tap of its slice, and the tree builder makes the trees below the taps. Each bank's clock pin is taken off the register tree and hung on a trunk net about one bank insertion delay ahead of the registers (``CLOCK_TRUNK=1``, ``BANK_CLOCK_TAPS=1``). The branches are balanced to a target of 721.1 ps at SS with 815 buffers (``flow/common/clock_balance.tcl``), with the banks counted at the insertion delay of r17's slow view, and the tree stage adds 2,847 hold buffers.

The port budgets are not referenced to the ``clk`` pin. The SDC gives them against the clock pin of the register whose arrival is nearest the mean over the level's own registers (``at_mean_arrival``, as ``-reference_pin``), so they move with the block's insertion delay. The chip's tree must therefore treat ``tmem/clk`` as a sink with the block's insertion delay, so that the neighbours' registers are clocked with the block's port registers.

.. table::

   ============================================  ======================  ============  ======================  ======================
   Figure (ps)                                   SS                      TT            FF                      Run, source
   ============================================  ======================  ============  ======================  ======================
   bank insertion, ``max_clock_tree_path`` rise  194.3                   144.0         115.7                   bank r17, views
   bank insertion, ``min_clock_tree_path`` rise  154.7                   113.9         90.5                    bank r17, views
   bank, mean at its 295 port registers          182.7                   132.7         104.6                   bank r17, sign-off
   bank, registers earliest to latest (mean)     187.2 to 206.2 (196.7)  not run       106.0 to 119.0 (112.2)          bank r17, clock report
   top, at the banks' clock pins                 507.3 to 545.1          not run       305.0 to 335.4          top t17, clock report
   top, registers earliest to latest (mean)      701.6 to 756.9 (727.7)  not run       413.5 to 457.4 (429.0)  top t17, clock report
   top, mean at its 2,173 port registers         684.0                   505.8         403.8                   top t17, sign-off
   ============================================  ======================  ============  ======================  ======================

The clock report is ``scripts/clock_report.tcl`` on the final database with its SPEF, at SS and FF only, as ``make signoff`` runs it beside the top's sign-off run. It counts each bank's registers at the bank's pin arrival plus its view's ``max_clock_tree_path``, with ``clk`` driven by ``BUFx4_ASAP7_75t_R`` as in the SDC. The hand-off SDC of each corner names the port reference register and its arrival in its header.

Skew
----

.. table::

   ====================================  ===========  ======================  ===============================================
   Figure (ps)                           Limit        bank r17                top t17
   ====================================  ===========  ======================  ===============================================
   port register skew, SS                55.55        7.2 (295 registers)     17.1 (2,173 registers, none over)
   port register skew, TT                55.55        5.4                     14.7
   port register skew, FF                55.55        4.4                     13.4
   register spread, SS                   55.6         19.0                    55.3
   register spread, FF                   55.6         13.0                    43.9
   clock slew at TT                      60           31.7                    49.4 (none of 5,566 pins over)
   ====================================  ===========  ======================  ===============================================

The port registers' skew is what the neighbours see, and it passes at both levels and every corner.

We hold the spread over all registers to our own limit of 5% of the period, and both levels hold it at both corners. Before each round the top's ECO estimates the spread and takes out clock balance buffers ahead of the latest registers only while it is over the limit. In t17 it read 53.0 ps before round one and 54.9 ps before round two, so neither round took a buffer out.

The ECO also splits clock leaves with pins over 55 ps at TT. Before round one of t17, 10 of 5,574 clock pins were over (worst 61.4 ps), and four leaves were split: their far registers moved to a copy of the leaf's buffer, driven from the same net at the same depth of the tree. Round two found none over (worst 49.4 ps).

Reset
=====

``rst_n`` is synchronous and active low, with a shortest pulse of one cycle, so ``clk`` must run during reset. It enters on the west edge in the ordering band (y = 96.88 um in t17). The top registers it once and each bank once more. A reset resets the whole block.

- With ``rst_n`` first low in cycle t, ``req_ready``, ``ord_ready`` and ``ord_release_ready`` fall in cycle t+1, and ``rsp_valid`` and ``grant_valid`` are low from cycle t+1. Transfers of cycle t still take place and are voided with everything accepted before.
- A reset empties the skid buffers, pipelines and scoreboard, voids every outstanding grant, and returns the split to 0 and every field format to fp32. SRAM contents are undefined afterwards.
- With ``rst_n`` high from cycle 0, all three readies rise in cycle 2, when the banks have left reset, and a transfer offered in cycle 2 is served. The earliest grant is in cycle 6 and the earliest response in cycle 9.
- Every control output is known from the cycle after ``rst_n`` is first seen low, including after power-up (``scripts/reset_x.sh`` passes on the RTL and on the final netlists of t17 and r17).
- The load-store pipeline and the dispatcher are reset with the block, or take the first cycle with ``ord_release_ready`` low as a reset and stop waiting for the responses and grants of everything they sent up to the cycle before. A dispatcher that does so also drops the releases it owes (Ruian-TMEM interface specification, sections Reset and Sender rules).

The full cycle table is in the Ruian-TMEM interface specification, section Reset.

Scan
====

The block has full scan with mux-D flip-flops (``SDFH``, inverting output) in 40 chains, each of at most 1,000 flops. ``scan_en`` is held low in functional mode and high in shift mode, where ``clk`` runs at 10 ns. While it is high every clock gate is open and the SRAM write enables are forced off. A reset must follow a shift before functional traffic. No test patterns are delivered, and the macros are not covered by scan.

.. table::

   ========================================  =========================  ===========================
   Chains                                    Flops a chain              Run
   ========================================  =========================  ===========================
   bits 4b+2:4b, chains 0 to 2 of bank b     239 (returns inverted)     bank r17
   bit 4b+3, chain 3 of bank b               238                        bank r17
   bits 38:32, top chains                    696                        top t17
   bit 39, top chain                         694                        top t17
   ========================================  =========================  ===========================

``scan_in[i]`` feeds the chain that ends at ``scan_out[i]``. Bits 31:0 pass straight to the banks (bank b takes bits 4b+3:4b as its ``scan_in[3:0]``), and bits 39:32 are the top's own chains. Every ``SDFH`` inverts, so a chain of odd length returns its input inverted. The chain lengths were read from the stitch step's log of each run. ``scripts/scan_shift.sh`` shifts a random stream through all 40 chains of the final netlists of t17 and r17 at 10 ns and finds all 13,206 flops on chains, 955 of them in each bank on its four chains.

The top's chains are ordered by clock-gate group within 40 um tiles (286 groups in t17, ``flow/tmem/scan_stitch.tcl``), so that neighbours on a chain share a clock branch (Ruian-TMEM design review, T3).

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

In shift mode the functional ports keep their interface's share of the 10 ns period, and the scan ports get half of it. In ``func`` case analysis holds ``scan_en`` at 0. In ``shift`` it holds the scan flip-flops' SE pins at 1 and leaves ``scan_en`` free, because a clock gate whose SE is held constant passes no clock edge in the timer and would leave every register behind it untimed. The shift-mode SDCs of the hand-off set carry the same case analysis. The bank's ports take 65% of the period from the top (722 ps in ``func``, 6.5 ns in ``shift``) on ``req_*``, ``rsp_*`` and ``rst_n``, and the same scan budgets as the top.

Timing at these budgets, from the whole sign-off run of each level:

.. table::

   ==========================  ====================  ==========================================
   Figure                      bank r19              top t19
   ==========================  ====================  ==========================================
   setup, ``func``, SS         +83.7 ps              +5.2 ps
   setup, ``func``, TT         +182.4 ps             +146.1 ps
   setup, ``func``, FF         +223.9 ps             +210.7 ps
   setup, ``shift``, SS        +3,213.5 ps           +3,435.9 ps
   hold, SS                    +39.3 ps              +25.7 ps
   hold, TT                    +24.1 ps              +15.0 ps
   hold, FF                    +13.5 ps              +8.8 ps
   outputs, setup at SS        +167.7 ps             +32.1 ps
   outputs, hold at FF         +44.1 ps              +32.6 ps
   slew at SS (limit 0.32 ns)  passes, worst 0.224   passes, worst 0.298
   ==========================  ====================  ==========================================

Setup and hold pass in both modes at every corner at both levels, and the hold figures are those of both ``func`` and ``shift``. The top's worst shift setup path is ``scan_en`` into the SE pin of the clock gate ``u_ret_xbar/gen_port[2].u_response_gate/u_icg_part3``; ``scan_en`` reaches every clock gate's SE pin and every scan flop's SE pin, and is timed at the shift budgets like any other input.

The block's limiting path is an input. In t17, as in t16, the worst setup path at SS (+5.2 ps in sign-off) starts at ``req_op[8]`` (500 ps input delay) and runs through a hold buffer, the port buffer and the request decode into the enable of the clock gate ``u_req_xbar/gen_port[2].gen_slot[0].u_entry_gate/u_icg``. That is a clock-gating check, timed at the gate's own clock pin, and the gate's clock arrives early: 567 ps at SS against 728 ps at the port reference register, which stands at the registers' mean. The gate therefore loses about 160 ps of the input's budget, and what is left after its own setup time (55.3 ps) and the uncertainty is +5.18 ps. The next paths are the same gate's other parts (``u_icg_part4`` +7.61 ps, ``u_icg_part5`` +8.56 ps, ``u_icg_part3`` +10.58 ps) and ``u_order_sb/ready_q`` from ``ord_valid[1]`` (+9.25 ps, its clock at 632 ps). An integration that delivers ``req_*`` later than the budget, or drives them with a weaker cell than ``BUFx4_ASAP7_75t_R``, meets this path first. These figures were measured on t17's final database with its SPEF at SS in ``func``, with the kit's SS Liberty views, the macro's view, bank r17's slow view and the SDC above with propagated clocks.

Before its ECO, the flow's final report of t17 read setup -18.50 ps and hold -20.71 ps at SS and hold -15.61 ps at FF. Round one of the ECO split four clock leaves and added 40 slew buffers and 503 hold buffers, and round two added 6 slew buffers and 24 hold buffers, all inside the block. The port budgets stayed as above.

Flat timing of t19 with r19 (``scripts/flat_timing.sh``) passes at SS and FF in both modes: setup +3.5 ps and hold +25.7 ps at SS in ``func`` (setup +3,443.9 ps in ``shift``), and hold +8.8 ps at FF in both modes. The worst flat setup path crosses into a bank (``u_req_xbar/bank_req_data[487]`` into ``u_bank_3/g_lane[3].a2_value[7]``), which the top's own timing sees only through the bank's view. Inside the banks flat timing equals the bank alone. The flat sessions of t17 also counted pins over the Liberty slew limit (637 at SS, 482 at FF), where the sign-off runs of both levels, which time each bank through its view, find none. These pins were not looked into.

The hand-off views of both levels are built by ``make handoff`` into ``build/handoff/tmem/`` and ``build/handoff/tmem_bank/``, with a manifest (``build/handoff/manifest.tsv``). The release set is written from the final databases of t19 and r19 (``HANDOFF_RUN=t19``, ``HANDOFF_BANK_RUN=r19``). ``make handoff`` times every shift SDC it writes with ``scripts/shift_clocks.tcl`` at its corner, and on this set all six pass: every register and macro clock pin has a clock and every data pin a setup and a hold check. The shift SDCs hold the SE pins of the top's 5,566 own scan flops, and of the bank's 955, at 1.

``make handoff-boundary`` times the top's Liberty view as a black box with the ``func`` port budgets against the full layout and fails when a port group differs from it by more than 5 ps. The view's arcs and checks are tables of the output load only, so they keep the input slews of the session that wrote them. The top's views are therefore written with the slew that the SDC's driver, ``BUFx4_ASAP7_75t_R``, gives each input. On ``clk``, which drives the trunk's first ``BUFx12``, that is about 55 ps rising at SS in t17.

The top's input setup and hold checks are measured behind the same drivers, in a session that times the top with the SDC as it stands (the ``input_slew`` task of ``scripts/handoff_views.tcl``), and the Liberty view takes these values in place of the model's. The timer puts a driving cell's delay and the first net's delay together on the arc from the port to its first loads, so each check is counted from the arrivals at the first loads of the data net and of ``clk``:

- setup: the margin at the port (the period, less the port's arrival and the slack), plus the clock's early arrival at its first load, less the data's delay from the port to its first load on the path;
- hold: the margin at the port, less the clock's late arrival at its first load, plus the data's delay to its first load.

The next level adds its own drivers' delays into the view's pins on both sides. What remains is the difference between a driver into the view's lumped pin capacitance and into the routed net, which was 3.0 ps optimistic on ``req_op[4]`` at SS when it was measured on top run t13f's set. On bank run r17 the same method puts every input group of the bank's views within 1.3 ps of the full layout at SS and FF. The bank's views that the top's flow reads are still written with ideal input edges, and their content is unchanged.

On the release set of t19 and r19, as on t17 and r17's, 35 of 36 port groups are within 5 ps of the full layout, with the same figure for every group. At SS every group is within 4.2 ps, and input setup of ``req`` reads 0.5 ps pessimistic. At FF input setup of ``req`` reads 6.3 ps optimistic in the view on ``req_valid[1]`` (**open**), whose first net of 16.47 fF the view carries only as a lumped pin load, so the wire's own delay behind the pin is missing from the view; an integration should allow 6.3 ps of input setup margin on ``req_*`` at FF until the checks are counted from the driver's delay into the lumped load. Every other group at FF is within 3.8 ps. An integration that drives the top's inputs with another cell moves the first stage's delay by the difference in slew, which the views do not follow. Shift mode, TT and the LEF abstracts were not compared.

.. table::

   ================================  ===================================================================
   View                              Content
   ================================  ===================================================================
   GDS                               final layout, the top's with the bank GDS merged
   LEF abstract                      outline, pins, obstructions and supply pins
   Liberty SS, TT, FF                timing model per corner (0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C),
                                     each with a ``_min`` view for hold, written without a driving
                                     cell on any port, the top's with its input checks measured
                                     behind the SDC's drivers
   netlist                           with and without fill, tap and decap cells
   SPEF                              one, which serves all three corners
   SDC                               one per mode (``func``, ``shift``) and corner, its header naming
                                     the port reference register and its clock arrival
   manifest                          every file of the set with its level, kind, run, commit and
                                     sha256
   ================================  ===================================================================

An integration reads each corner's view with ``read_liberty -max`` and its ``_min`` view with ``read_liberty -min``. The model keeps one clock-to-output arc per output, so the ``_min`` view moves every such table to the shortest arrival. Without it, hold at the outputs reads too optimistic (by up to 206 ps on top run t9's views, the last on which this was measured). Each output table gives the measured arrival at the 4 fF budget load. The bank's Liberty views put the insertion delay into their arcs and carry it as ``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. The hand-off Liberty leaves out the clock driver, so the chip's own clock buffer drives the pin in its timing, and the view's arcs do not follow that buffer's slew.

ASAP7 gives one set of RC rules for every corner, so each level hands off one SPEF. In both sign-off runs the wire capacitance is the same at SS, TT and FF (r17 9.466 pF, t17 173.62 pF). Note that in t17's database ``VDD`` and ``VSS`` are special nets without ports, so the abstract must show the M9 straps as the supply pins. No abstract has been checked against this.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains and no power switches. The top's grid (``flow/tmem/pdn.tcl``) is sized in the Ruian-TMEM specification, section Power. The straps below were read on t17's database.

.. table::

   ======================  ======  =========  ==========  ===================================================
   Straps                  Dir     Width      Pitch       Use
   ======================  ======  =========  ==========  ===================================================
   M9                      V       1.6 um     5.4 um      the block's supply pins, bumps (83 a rail)
   M8                      H       1.6 um     5.4 um      mesh (41 VDD, 42 VSS)
   M7 over each bank       V       0.544 um   1.8 um      lands on the bank's M6 pins, from the bank's origin
   M7 elsewhere            V       0.544 um   10.8 um     joins the top's rows to the mesh
   M1, M2 rails            H       0.018 um   0.54 um     the top's own cells
   bank M6                 H       0.288 um   5.4 um      the bank's supply pins (11 a rail)
   ======================  ======  =========  ==========  ===================================================

Pitches are per rail. On M8 and M9 the VDD and VSS straps alternate, 1.1 um apart. Signals never use M8 or M9. Over each bank one VSS-VDD pair of M7 straps lies across the bank's centre line, and outside the banks one pair lies just inside the west row end. In the bank, M5 straps (5.4 um pitch, 2.16 um over the macros) join the M6 pins to the rails and to the macros' M4 supply bars.

We assume the top is fed by flip-chip bumps on a 50 um array per rail, VDD at (25 + 50i, 25 + 50j) um and VSS offset by half a pitch, at (50 + 50i, 50 + 50j) um, each a 16 um pad on M9. The drop analysis feeds each bump at every strap of its net under the pad, 104 points on each rail. ``scripts/bump_sources.py`` wrote these points into ``signoff/tmem.power.toml`` from top run t10's routed database. The grid has not changed since, every one of the 208 points lies on an M9 strap of its own net in t17, and t17's sign-off read the file. The chip's package must give at least this bump density.

The specification's 3% static IR-drop limit per rail is split into 0.5% for the bank, fed at its M6 pins, and 2.5% for the top, fed at the bumps. The two add, because each level is analyzed alone.

.. table::

   ===================================  ==================================  ==========================================
   Figure (TT, ``func``, ``workload``)  bank r17                            top t17
   ===================================  ==================================  ==========================================
   power                                31.56 mW                            279.1 mW
   clock network                        0.72 mW                             5.96 mW
   sequential                           0.79 mW                             6.06 mW
   combinational                        2.15 mW                             14.64 mW
   macros                               27.90 mW, the four SRAM macros,     252.47 mW, the eight banks at r17's
                                        8.00 mW of it at 2 mW a macro       31.56 mW each, 64 mW of it at 2 mW a macro
   leakage, within the groups           0.52 mW                             0.03 mW, the top's own cells
   pins annotated                       100% of 46,616                      100% of 138,997
   static IR drop, VDD                  0.29% (2.04 mV at ``u_sram_1_1``),  1.93% (13.5 mV at ``u_bank_6``),
                                        limit 0.5%                          limit 2.5%
   static IR drop, VSS                  0.29% (2.02 mV), limit 0.5%         1.73% (12.1 mV at ``u_bank_4``),
                                                                            limit 2.5%
   ===================================  ==================================  ==========================================

Power comes from the testbench's ``workload`` run (four accesses and two checks every cycle) without cell delays, so glitch power is left out. The sign-off simulates that run on each level's final netlist (2,406.5 ns at a 1.112 ns clock in both t17 and r17) and annotates every pin with the activity it saw, where at least 95% of pins must be annotated. At the top each bank is a single macro at the total of its own sign-off run, so the bank's leakage and SRAMs sit in the macro group.

The SRAM macros are counted at the specification's 2 mW each at full load on top of what their typical Liberty view gives. In r17 that is 8.00 mW of the macros' 27.90 mW (19.90 mW from Liberty). Over the 32 macros of the block it adds 64 mW to t17's 279.1 mW, inside the bank figures. Both are estimates.

Both levels hold their shares of the drop, so together they stay within the 3% limit (0.29% and 1.93% on VDD, 0.29% and 1.73% on VSS). The top's worst nodes lie in bank 6 on VDD and bank 4 on VSS.

Layers, fill, DRC and LVS
=========================

.. table::

   ==============================  ===================================  ====================================
   Item                            bank r17                             top t17
   ==============================  ===================================  ====================================
   signal routing                  M2 to M6 (M1 for cell rails only)    M2 to M7, no signal wire on M8 or M9
   pins                            M5                                   M4 (west, east), M5 (north, south)
   supply                          M1, M2 rails, M5 straps, M6 pins     M1, M2 rails, M7, M8, M9 mesh
   router violations               0, after five passes                 0, after nine passes, and after
                                                                        each ECO round
   wire                            57,975 um, 698 um of it on M6,       995,196 um, 67,980 um of it on M7,
                                   131,672 vias                         524,098 vias
   DRC                             passes, on 36 of 63 windows          passes, on 212 of 1,058 windows
   stock-rule markers, not judged  8,192 in 16 rules                    262,643 in 18 rules
   LVS                             passes                               passes
   SLVT instances                  0 in netlist and GDS (9,601 RVT,     0 in netlist and GDS (26,428 RVT,
                                   3,822 LVT in the netlist)            13,064 LVT in the netlist)
   cells, utilization              13,423 placed, 57.9% by sign-off's   39,492 placed, 5,630 um2 of cell
                                   count, 54.0% by the floorplan check  area, 46.3%
   ==============================  ===================================  ====================================

Every row gap holds filler cells of both Vt flavours. The flow puts no metal fill in, because the platform has no fill rules, so density fill is left to the chip. The sign-off DRC deck runs on sampled windows, and the markers in rules that stock ASAP7 blocks break as well are not judged. ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and extracts no devices, and at the top the banks are traced to their pins only.

The top routes without a cap on the router's passes. In t17 its detailed route reached zero violations in nine passes (13,824 / 1,487 / 1,055 / 38 / 6 / 5 / 4 / 4 / 0), in 53 min on 14 threads with a peak of 32.9 GB. The ECO rounds routed only the nets they changed, each in a session of its own, with every other wire kept: 1,458 nets in round one (3,280 / 1,541 / 20 / 2 / 2 / 0 violations) and 303 in round two (683 / 248 / 2 / 0).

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
                                 GDS and its views, the top to GDS with two rounds of its timing
                                 ECO, the project's checks, flat timing and both sign-off runs,
                                 with a summary and the wall time in ``build/signoff/summary.txt``
   ``make handoff``              the hand-off set of each level from its final database, with the
                                 manifest
   ``make handoff-boundary``     the top's Liberty view as a black box against the full run at SS
                                 and FF
   ``make top-eco``              one round of the top's timing ECO on its routed database, which
                                 routes only the nets it changed (``TOP_ECO_REROUTE=touched``, the
                                 default)
   ============================  ==================================================================

``make signoff`` runs its steps as a dependency graph, each with a fixed thread count, so that the steps running together stay within the machine's 15 cores (``flow/signoff.mk``). After the clean step it builds the platform and the bank to GDS on 4 threads, because the bank's layout changes with the thread count, and then the bank's views. ``BANK_ECO=1`` runs the bank's timing ECO between the two. The top then runs to global route on 10 threads beside the bank's sign-off run (``-j 4``), and its detailed route to GDS runs alone on 14 threads once the bank's run has ended, followed by two rounds of the top's timing ECO on 14 threads (``TOP_ECO=1``, ``TOP_ECO_ROUNDS=2``). After the ECO, the top's sign-off run (``-j 8``) runs beside the project's checks and the flat timing, on 2 threads each. A failing step stops no other step.

The release run of release 1.4, t19 and r19, ran on a machine with 15 cores and 47 GB that ran each step 1.8 to 2.4 times slower than the one of t17. Its steps took 8 h 13 min, over the five hours the run should take: bank to GDS 54.4 min, top to global route 77.1 min, detailed route to GDS 111.8 min, the ECO's two rounds 186.5 min, the project checks 30.3 min and flat timing 15.8 min beside the top's sign-off run of 61.6 min (``runs/top_t19.rst``). It was stopped after the top's GDS and resumed from the ECO in the same build folder, so it did not run as one command.

The release run of release 1.3, t17 and r17, took 4 h 9 min (14,981 s) on a machine with 15 cores and 47 GB, within the five hours it should take. t16 took 3 h 41 min, and t17's longer time comes from the top's detailed route and ECO, which gave the same figures more slowly. Its steps took these times (``build/signoff/summary.txt``):

.. table::

   =========================  ==========  ==========  =============================
   Step                       Threads     Wall time   Beside
   =========================  ==========  ==========  =============================
   platform                   1           2 s
   bank to GDS (r17)          4           26.2 min
   bank views                 4           42 s
   bank sign-off run          ``-j 4``    7.5 min     the top to global route
   top to global route (t17)  10          35.0 min    the bank's sign-off run
   top detailed route to GDS  14          63.2 min
   top timing ECO, 2 rounds   14          99.4 min
   project checks             2           12.4 min    the top's sign-off run
   flat timing                2           6.6 min     the top's sign-off run
   top sign-off run           ``-j 8``    25.2 min
   whole run                  15 cores    4 h 9 min
   =========================  ==========  ==========  =============================

The critical path is the bank to GDS, the bank's views, the top to GDS, the ECO and the top's sign-off run. The bank's timing ECO was not run (``BANK_ECO=0``), because the bank passes sign-off without it.

The detailed route and the ECO's two rounds are the largest steps. In top run t13, the last run in which it was measured (``scripts/route_worker_times.py``), the router's workers in the west region (west of x = 90.24 um, 20% of the die) took 59% to 84% of the worker time of the first three passes. The floorplan and the route settings have not changed since.
