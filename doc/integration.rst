==============================
Ruian-TMEM integration notes
==============================

Ruian-TMEM (``tmem``) is a hard block of one shader core, placed with the load-store pipeline and the fragment dispatcher on its west edge and the register file and the dispatcher's grant input on its east edge. It holds eight hardened bank partitions (``tmem_bank``) and runs on one clock, ``clk``, at 900 MHz in ASAP7 with RVT and LVT cells only. The behaviour at the ports is defined in the Ruian-TMEM interface specification. These notes give what the chip needs to place, clock, reset, test, constrain and supply the block.

The figures come from bank run r11 and top run t9 (run records of both in ``runs/``). The bank is signed off on r11. The top is not signed off, and every item that is still open at the top is marked **open** below and stands in ``signoff/pending``.

Neighbours
==========

The neighbours must keep the interface specification's rules, which the block does not check. The ones that shape the chip around it:

- Responses and grants have no ready. The register file and the dispatcher take them in the cycle in which they are shown.
- Every store is acknowledged on the east edge (``rsp_valid`` with the store's tag and zero data). The unit that releases a quad or passes a compute barrier must see those acknowledgements first (interface specification, section Store acknowledgement).
- The dispatcher keeps sequences in order and within their span, and releases only grants it holds (interface specification, section Sender rules).

Outline
=======

.. table::

   =============  ========================  =================================  ===============
   Level          Die (um)                  Core (um)                          Run
   =============  ========================  =================================  ===============
   ``tmem``       451.98 x 225.99, 2:1      449.82 x 223.83 at (1.08, 1.08)    top t9 final
   ``tmem_bank``  82.89 x 61.56             80.73 x 57.24 at (1.08, 2.16)      bank r11 final
   =============  ========================  =================================  ===============

Both outlines were fixed at RTL freeze (specification, section RTL freeze), and the top's flow derives its die from the bank's LEF (``flow/tmem/outline.tcl``). In t9 the banks stand in two rows of four, banks 0 to 3 in the south row (MX, at y = 46.17 um) and 4 to 7 in the north row (R0, at y = 117.99 um), with their lower left corners at x = 90.240, 177.216, 264.144 and 351.072 um. That leaves a 90.24 um west region, an 18.02 um east region, bus strips of 46.17 um (south) and 46.44 um (north), column channels of 4.04 to 4.09 um and a 10.26 um channel between the rows (``scripts/check_outline.py`` passes on t9).

Inside a bank the four SRAM macros stand in one row along the south edge (y = 2.16 to 35.76 um), and all signal pins are on the north edge. In the top every bank faces its pins towards the nearer die edge.

Pins
----

The top's pins are placed by ``flow/tmem/pins.tcl`` in bands along each edge. Pins on the west and east edges are on M4 and those on the north and south edges on M5, each 0.084 um deep and 0.024 um wide. The row channel's centre line (y = 112.73 um in t9) splits the side edges.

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

The west edge carries 792 pins, the east edge 578, the north edge 40 and the south edge 41, 1,451 in all (top run t9). Over a bank the scan pins keep 10 um from the bank's side edges. The top's own chain pins stand over the ordering scoreboard, which holds most of the top's flops. Note that ``grant_id[5]`` and ``grant_id[11]`` stay 0 at ``SB_DEPTH`` 24 (top run t9), because each 6-bit id is sized for the accepted depths up to 40 entries.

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

In t9 the bank's ``clk`` pin is at x = 44.56 um. ``VDD`` and ``VSS`` are the bank's M6 straps (see Power).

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

Clock
=====

``clk`` is the block's only clock, 1.111 ns in functional mode and 10 ns in scan shift. There are no synchronizers, so the neighbours must run on the same clock.

The clock enters on the west edge at y = 113.58 um, in line with the channel between the bank rows. The trunk runs east along that channel, and branches go north and south through the column channels to each bank's clock pin and to the west and east regions. Clock buffers and clock gates are LVT. In t9 the top's tree was balanced to 693.6 ps at SS within 15 ps (``flow/common/clock_balance.tcl``), with the banks counted at the insertion delay of bank r10's slow view.

The port budgets are not referenced to the ``clk`` pin. The SDC gives them against the clock pin of the register whose arrival is nearest the mean over the level's own registers (``at_mean_arrival``, as ``-reference_pin``), so they move with the block's insertion delay. The chip's tree must therefore treat ``tmem/clk`` as a sink with the block's insertion delay, so that the neighbours' registers are clocked with the block's port registers.

.. table::

   ==========================================  =================  =======  =================  ======================
   Figure (ps)                                 SS                 TT       FF                 Run, source
   ==========================================  =================  =======  =================  ======================
   bank insertion, max_clock_tree_path rise    220.3              162.8    129.9              bank r11, views
   bank insertion, min_clock_tree_path rise    154.4              113.6    90.2               bank r11, views
   bank, mean at its 295 port registers        182.3              132.7    104.7              bank r11, sign-off
   bank, registers min / mean / max            185.7/196.3/247.0  not run  105.2/112.2/143.1  bank r11, clock report
   top, at the banks' clock pins               469.6 to 522.5     not run  284.6 to 333.2     top t9, clock report
   top, registers min / mean / max             639.8/681.6/764.9  not run  388.4/419.4/496.9  top t9, clock report
   top, mean at its 2,174 port registers       641.2              484.5    394.8              top t9, sign-off
   ==========================================  =================  =======  =================  ======================

The bank's slow view gives 243.9 ps for the falling edge. The clock report is ``scripts/clock_report.tcl`` on the final database with its SPEF, as run by ``make signoff-checks`` in the t9 pass. It counts each bank's registers at the bank's pin arrival plus its view's insertion delay, with ``clk`` driven by ``BUFx4_ASAP7_75t_R`` as in the SDC.

Skew
----

.. table::

   ====================================  ===========  ================  =========================
   Figure (ps)                           Limit        bank r11          top t9
   ====================================  ===========  ================  =========================
   port register skew, SS / TT / FF      55.55        6.0 / 6.2 / 7.0   31.9 / 26.4 / 26.3
   register spread, SS                   55.6         61.3, **open**    125.1, **open**
   register spread, FF                   55.6         37.8              108.5, **open**
   clock slew at TT                      60           53.7              216.9 on 187 pins, **open**
   ====================================  ===========  ================  =========================

The port registers' skew is what the neighbours see, and it passes at both levels. We hold the spread over all registers to our own limit of 5% of the period. At the top the registers behind the request crossbar's bank gates arrive last, and their routed clock nets reach 216.9 ps of slew at TT. The top's timing ECO (``make top-eco``) adds clock leaf buffers and repairs timing on the routed database, and it has not been run.

Reset
=====

``rst_n`` is synchronous and active low, with a shortest pulse of one cycle, so ``clk`` must run during reset. It enters on the west edge at y = 97.07 um. The top registers it once and each bank once more. A reset resets the whole block.

- With ``rst_n`` first low in cycle t, ``req_ready``, ``ord_ready`` and ``ord_release_ready`` fall in cycle t+1, and ``rsp_valid`` and ``grant_valid`` are low from cycle t+1. Transfers of cycle t still take place and are voided with everything accepted before.
- A reset empties the skid buffers, pipelines and scoreboard, voids every outstanding grant, and returns the split to 0 and every field format to fp32. SRAM contents are undefined afterwards.
- With ``rst_n`` high from cycle 0, all three readies rise in cycle 2, when the banks have left reset, and a transfer offered in cycle 2 is served. The earliest grant is in cycle 6 and the earliest response in cycle 9.
- Every control output is known from the cycle after ``rst_n`` is first seen low, including after power-up (``scripts/reset_x.sh`` passes on the RTL and on the final netlists of t9 and r11).
- The dispatcher takes the first cycle with ``ord_release_ready`` low as a reset and drops the releases it owes (interface specification, section Sender rules).

The full cycle table is in the interface specification, section Reset.

Scan
====

The block has full scan with mux-D flip-flops (``SDFH``, inverting output) in 40 chains, each of at most 1,000 flops. ``scan_en`` is held low in functional mode and high in shift mode, where ``clk`` runs at 10 ns. While it is high every clock gate is open and the SRAM write enables are forced off. A reset must follow a shift before functional traffic. No test patterns are delivered, and the macros are not covered by scan.

.. table::

   ========================================  =========================  ===========================
   Chains                                    Flops a chain              Run
   ========================================  =========================  ===========================
   bits 4b+2:4b, chains 0 to 2 of bank b     239 (returns inverted)     bank r11 in top t9
   bit 4b+3, chain 3 of bank b               238                        bank r11 in top t9
   bits 38:32, top chains                    696                        top t9
   bit 39, top chain                         694                        top t9
   ========================================  =========================  ===========================

``scan_in[i]`` feeds the chain that ends at ``scan_out[i]``. Bits 31:0 pass straight to the banks (bank b takes bits 4b+3:4b as its ``scan_in[3:0]``), and bits 39:32 are the top's own chains. Every ``SDFH`` inverts, so a chain of odd length returns its input inverted. ``scripts/scan_shift.sh`` shifts a random stream through all 40 chains of the final netlists of t9 and r11 at 10 ns and finds all 13,206 flops on chains (965 s, ``make signoff-checks``).

The top's chains are being restitched so that each chain stays within one clock branch, at most 1,000 flops a chain, to remove the shift hold misses between branches. The ports and the limit stay as above. The top chain lengths above are those of run t9 and will change with the stitching. In t9 the top's flops were split into eight vertical strips of equal count (chain 32 the westernmost), each stitched as a serpentine from north to south (``flow/common/scan_stitch.tcl``).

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

   ==========================  ======================  ==================================
   Figure                      bank r11                top t9
   ==========================  ======================  ==================================
   setup, ``func``, SS         +30.6 ps                -55.0 ps, 189 endpoints, **open**
   hold, ``func``, SS / FF     +47.8 / +19.0 ps        -24.2 / -22.5 ps, **open**
   outputs, setup at SS        +169.4 ps               +103.9 ps (``grant_valid[0]``)
   outputs, hold at FF         +43.6 ps                +37.5 ps (``rsp_data[300]``)
   setup, ``shift``, SS        +3,174.6 ps             +4,540.3 ps
   ==========================  ======================  ==================================

The top's worst setup path is internal (request crossbar read slot to a bank request register). Its worst hold path starts at the input ``req_data[454]`` and misses by 24.2 ps with zero minimum input delay. The top's timing ECO is to repair it inside the block, and the budget stays at zero.

The hand-off views of both levels are built by ``make handoff`` into ``build/handoff/tmem/`` and ``build/handoff/tmem_bank/``. No hand-off set has been built from t9 and r11 yet (**open**).

.. table::

   ================================  ===================================================================
   View                              Content
   ================================  ===================================================================
   GDS                               final layout, the top's with the bank GDS merged
   LEF abstract                      outline, pins, obstructions and supply pins
   Liberty SS, TT, FF                timing model per corner (0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C),
                                     written without the clock port's driving cell
   netlist                           with and without physical cells (taps and fillers)
   SPEF                              one per extraction corner
   SDC                               one per mode (``func``, ``shift``) and corner, its header naming
                                     the port reference register and its clock arrival
   manifest                          every file of the set with its checksum
   ================================  ===================================================================

The bank's Liberty views put the insertion delay into their arcs and carry it as ``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. The hand-off Liberty leaves out the clock driver, so the chip's own clock buffer drives the pin in its timing. ASAP7 gives one set of RC rules for every corner, and t9's final report and sign-off read one SPEF for both the slow and the fast corner. Note that in t9's database ``VDD`` and ``VSS`` are special nets without ports, so the abstract must show the M9 straps as the supply pins. The set has not been checked against this.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains and no power switches.

.. table::

   ======================  ======  =========  ==========  ======================  =================================
   Straps (top run t9)     Dir     Width      Pitch       Count (VDD / VSS)       Use
   ======================  ======  =========  ==========  ======================  =================================
   M9                      V       1.6 um     10.8 um     41 / 42                 the block's supply pins, bumps
   M8                      H       1.6 um     10.8 um     21 / 21                 mesh
   M7                      V       0.544 um   10.8 um     42 / 42                 lands on the banks' M6 pins
   M1, M2 rails            H       0.018 um   0.54 um     rows                    the top's own cells
   bank M6 (bank r11)      H       0.288 um   5.4 um      11 / 11                 the bank's supply pins
   ======================  ======  =========  ==========  ======================  =================================

On M8 and M9 the VDD and VSS straps alternate, 3.2 um apart from centre to centre. Signals never use M8 or M9. In the bank, M5 straps (5.4 um pitch, 2.16 um over the macros) join the M6 pins to the rails and to the macros' M4 supply bars.

We assume the top is fed by flip-chip bumps on a 50 um array per rail, VDD at (25 + 50i, 25 + 50j) um and VSS offset by half a pitch, at (50 + 50i, 50 + 50j) um, each a 16 um pad on M9. The drop analysis feeds each bump at every strap of its net under the pad, 56 points on VDD and 52 on VSS (``scripts/bump_sources.py``, which generates the power sources in ``signoff/tmem.power.toml``). The chip's package must give at least this bump density.

The specification's 3% static IR-drop limit per rail is split into 0.5% for the bank, fed at its M6 pins, and 2.5% for the top, fed at the bumps. The two add, because each level is analyzed alone.

.. table::

   ===================================  =====================================  ==============================================
   Figure (TT, ``func``, ``workload``)  bank r12                               top t9
   ===================================  =====================================  ==============================================
   power                                31.56 mW                               278.9 mW
   clock network                        0.72 mW                                5.74 mW
   sequential                           0.79 mW                                6.14 mW
   combinational                        2.15 mW                                14.47 mW
   macros                               27.90 mW, the four SRAM macros         252.54 mW, the eight banks at 31.567 mW each
                                                                               (bank r11)
   leakage, within the groups           0.52 mW (0.516 mW in the macros)       0.03 mW, the top's own cells
   pins annotated                       100% of 46,616                         100% of 146,358
   static IR drop, VDD                  0.29% (2.04 mV), limit 0.5%            5.11% (35.8 mV at ``u_bank_0``), limit 2.5%,
                                                                               **open**
   static IR drop, VSS                  0.29% (2.02 mV), limit 0.5%            4.63% (32.4 mV at ``u_bank_4``), limit 2.5%,
                                                                               **open**
   ===================================  =====================================  ==============================================

Power comes from the testbench's ``workload`` run (four accesses and two checks every cycle) without cell delays, so glitch power is left out. The sign-off simulates that run on each level's final netlist (2,163 cycles at 1.112 ns) and annotates every pin with the activity it saw, where at least 95% of pins must be annotated. At the top each bank is a single macro at the total of its own sign-off run, so the bank's leakage and SRAMs sit in the macro group. Top t9 was signed off before bank r12 and counts r11's 31.567 mW per bank, 9 uW more than r12.

The SRAM macros are counted at the specification's 2 mW each at full load on top of what their typical Liberty view gives. In bank r12 that is 8.00 mW of the macros' 27.90 mW (19.90 mW from Liberty), and over the 32 macros of the block it adds 64 mW to top t9's 278.9 mW. Both are estimates.

The top's worst drop lies in banks 0 and 4. The top's M8 and M9 mesh and its connections to the banks are being resized for it, and the figure stays open until that run.

Layers, fill, DRC and LVS
=========================

.. table::

   ==============================  ======================================  ==========================================
   Item                            bank r11                                top t9
   ==============================  ======================================  ==========================================
   signal routing                  M2 to M6 (M1 for cell rails only)       M2 to M7, 0 signal wire on M8 and M9
   pins                            M5                                      M4 (west, east), M5 (north, south)
   supply                          M1, M2 rails, M5 straps, M6 pins        M1, M2 rails, M7, M8, M9 mesh
   router violations               0                                       104 (47 M3 shorts), **open**
   DRC markers                     0                                       4 (2 M4.S.2, 2 V4.S.1-2-3), **open**
   LVS                             passes                                  5 shorts at router leftovers, **open**
   SLVT instances                  0 (netlist and GDS)                     0 (netlist and GDS)
   ==============================  ======================================  ==========================================

Every row gap holds filler cells of both Vt flavours. The flow puts no metal fill in, because the platform has no fill rules, so density fill is left to the chip. The sign-off DRC deck ran on sampled windows (36 of 63 in the bank, 212 of 1,058 at the top), and the markers in rules that stock ASAP7 blocks break as well are not judged. ASAP7 has no LVS deck, so LVS traces the GDS's metal to the cells' pins and extracts no devices, and at the top the banks are traced to their pins only. The top's router stopped at its cap of four passes, and the DRC and LVS markers lie at its leftovers. The next top run routes without the cap.

Estimates
=========

- The SRAM macro ``fakeregfile_128x64`` has only a typical Liberty view in the kit. The bank's SDC derates it by 10% instead of 5%, and the bank's views read that view at every corner. Every timing figure through a macro (the bank's worst setup path ends at a macro's write data) is an estimate.
- The macro's power is only what its typical view and the specification's 2 mW per macro at full load give, so the power and IR-drop figures are estimates.
- The macro is an empty cell in the GDS. DRC and LVS take it as its LEF pins.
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
   ``make handoff``              the hand-off set of each level from its routed database
   ``make top-eco``              the top's timing ECO, with every wire routed again (not part of
                                 ``make signoff``, not run)
   ============================  ==================================================================

``make signoff`` runs up to three steps side by side and holds them to 15 threads in all (``flow/signoff.mk``). The bank is built on 4 threads, because its layout changes with the thread count. The top runs to global route on 10 threads beside the bank's sign-off run on 4, and its detailed route on 14 alone. The top's sign-off run (8) then runs beside the project's checks and the flat timing (2 each). The bank's timing ECO runs only with ``BANK_ECO=1``.

``make signoff`` has not been run as one command. The stages of the last pass were run one by one, with other runs beside them, at these thread counts:

.. table::

   ====================================  ==============  ============  =====================
   Stage                                 Threads         Wall time     Run
   ====================================  ==============  ============  =====================
   bank to GDS                           8               41 min        bank r10
   bank timing ECO                       4               53 min        bank r11
   bank views                            not recorded    1 min         bank r11
   bank sign-off run                     ``-j 4``        15.5 min      bank r11
   top synthesis to global route         8, then 12      88 min        top t9
   top detailed route to GDS             14              126 min       top t9
   project checks                        not recorded    22 min        top t9, bank r11
   flat timing                           not recorded    11 min        top t9, bank r11
   top sign-off run                      ``-j 10``       53.5 min      top t9
   total                                                 about 6.9 h
   ====================================  ==============  ============  =====================

The top's time leaves out two global routes that were stopped. Its detailed route peaked at 32.0 GB and was capped at four passes, and one run through ``make signoff`` routes without the cap, so its route will take longer. Run t9 also began with bank r10's views and moved to r11's at global route, which ``make signoff`` does not do.
