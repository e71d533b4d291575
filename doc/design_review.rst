=========================
Ruian-TMEM design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Each fault shown is listed below with its failing case, the fix now in the Ruian-TMEM specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An atomic add to word 9 of bank 1 is followed in the next bank cycle by a load of word 9 (or the two arrive together on two ports). The load reads the macro at a3, before the add writes at a5, and at the load's a4 the add's result is only at the ALU output, so the load returns the value from before the add. A formatted store one ahead fails the same way.
     - serious
     - One write register serves both forwarding distances. The write two ahead is merged into the read data register at a4, and the write one ahead by a byte mux in front of the load converter and the atomic ALU. Store conversion moves before a4, so every write lands at a5.
     - ``hazards`` (distance 1 and two ports in one cycle), ``make model`` (bank pipeline model, case B1)
   * - S2
     - With 30 of 32 entries held, no releases and checks on both lanes in every cycle, a ready taken from the free entries accepts a second pair while the first pair is still in the input register, and two of the four checks find no entry. Two release lanes naming one entry also counted it free twice.
     - serious
     - A count of unreserved entries falls when a check is accepted and rises once for each entry actually freed. ``ord_ready`` is high when the count after the edge is at least two.
     - ``ordering`` (two and one entries short of full, duplicate release), ``make model`` (ordering protocol model, cases O1 and O2)
   * - S3
     - Entry 5 (position P, group 0) is released in the cycle in which check C at P is compared. C records a dependency on entry 5, and the column clear misses it because C's row is being written. Check D at P then takes the freed entry 5 and waits on C, while C waits on bit 5, now D, and neither is ever granted.
     - serious
     - The new row is masked with the releases applied in the same cycle, and an entry freed in one cycle is allocatable only from the next.
     - ``release_race``, ``make model`` (ordering protocol model, case O3)
   * - S4
     - Releases had no ready, so a release offered during reset was taken. A release for a grant made before the reset then freed an entry allocated after it, and two quads at one position ran together.
     - serious
     - ``ord_release_ready`` is low while the scoreboard is in reset. A reset voids every outstanding grant, and the sender drops releases for grants made before it.
     - ``reset``, ``make model`` (ordering protocol model, case O4)
   * - S5
     - A clock-gated group with a reset value (scoreboard valid and granted flags, skid buffer occupancy) gets no edge during reset while its enable is low. Its flags survive the reset, and after power-up they stay unknown.
     - serious
     - Such groups take their level's reset register into the gate enable (enable or reset).
     - ``reset``, four-state reset simulation
   * - S6
     - At ``SB_DEPTH`` 40, the row-empty test, an oldest-first pick of two by 16-bit sequence compare, the tag select and 480 to 600 um of wire to the east register take 940 to 1,120 ps against a 1,111 ps period.
     - serious
     - An age matrix is written at allocation. Grants are registered at the scoreboard on the edge that sets their granted flags, and the east register only retimes the crossing. The grant takes one more cycle, and the match stays in one cycle.
     - ``ordering`` (oldest-first case), scoreboard synthesis at ``SB_DEPTH`` 40 (unplaced); sign-off timing of top run t17 at SS, where the scoreboard's worst path, ``ord_valid[1]`` into ``u_order_sb/ready_q``, has +9.3 ps of slack (setup at SS, ``func``) (``runs/top_t17.rst``)
   * - M1
     - A load with its handshake in cycle 0 has ``rsp_valid`` in cycle 7, not 6. Counting from the capture edge showed three spare stages where there are two.
     - minor
     - Latency is counted from the handshake cycle, and the testbench measures it so.
     - ``workload``
   * - M2
     - An 11-bit split reaches only 2047, so quad 2047 can never be image-block and a 32 KB image block is impossible.
     - minor
     - The split is 12 bits, 0 to 2048, and larger values act as 2048.
     - ``config`` (split 0, 2047, 2048 and 4095)
   * - M3
     - An entry with sequence 0x0010 is held when a check with sequence 0x8011 arrives at the same position. The modulo compare takes the held entry as younger, and the check does not wait for it.
     - minor
     - None in hardware, because no 16-bit modulo compare can order a span of 2^15 or more. A span below 2^15 is a sender rule.
     - ``ordering`` (testbench assertion)
   * - M4
     - The scan inputs reach the scan flops' SI pins in functional mode too, where a half-shift-period budget of 5 ns cannot be met with a 1.111 ns clock.
     - minor
     - The scan ports carry half the functional period (555 ps) in ``func`` and half the shift period in ``shift``.
     - early sign-off of the bank and the top in every CI run (``make ci``); sign-off timing of bank run r17 and top run t17 in ``func`` and ``shift`` at SS, TT and FF
   * - M5
     - The strips were sized on every M2, M4 and M6 track. After the 0.25 global-route adjustment, the supply via stacks and M2 kept for the repeaters' pin access, the 644 bits at the worst cut need 35 um, not 32.
     - minor
     - Strips of 36 um, sized by global route before RTL freeze. The metadata pipeline and the grants run in the channel between the rows.
     - global route of every top run since t9; in top run t17 no overflow on any layer (21.5% of the resources used) and a routed database without router violations
   * - M6
     - The top is flop-heavy at about 0.18 um2 a cell. Splitting the 48 um of end width evenly gives the west region 24 um, where its 3,200 um2 of cells reach 56% before repair.
     - minor
     - 30 um west and 18 um east in the plan. Re-derived from the first top synthesis, the west region is now 48 um (about 4,830 um2 of cells filled to about half).
     - placement of every top run since t9, with the west region at 90.24 um (Ruian-TMEM integration notes, section Outline); in top run t17 placement is legal (sign-off ``placement``). No check measures the fill of the west region.
   * - M7
     - The longest return crossing, from bank 0 through the south strip to the east region, is about 570 um, not 420 um.
     - minor
     - None needed. The budget still holds, and the crossing figures are corrected.
     - sign-off timing of top run t17, where the return group's outputs (``rsp_*``) have +325.7 ps of setup slack at SS (full run of the boundary comparison; the top's worst output is ``grant_valid[1]`` at +32.1 ps), and flat timing of t17 with bank run r17
   * - M8
     - With each 50 um bump modelled as one source point, the top grid shows 2.7% drop at 1.6 W/mm2, which with the partition's own drop exceeds 3%.
     - minor
     - The limit is split 0.5% for the partition and 2.5% for the top, and each bump is modelled by the points where its 16 um pad covers the M9 straps.
     - sign-off IR-drop check of top run t17 with the bumps' pad points: 1.93% on VDD and 1.73% on VSS (T5)
   * - A1
     - Later change. With the synthesized bank (11,263 cells) in the first-cut outline, whose stacked macros set the height, the bank die is 65.77 x 76.68 um and the top 235.4 um tall. The banks, column channels and end regions span 341 um, so a 2:1 die is 471 um wide and 130 um of its width holds nothing, 43% of the top's area outside the banks.
     - serious
     - The four macros stand in one row along the bank's south edge, ``u_sram_0_0`` and ``u_sram_1_1`` at the side edges and ``u_sram_1_0`` and ``u_sram_0_1`` back to back at the centre, with the logic in two 18.5 um channels and the full width above. The outline is re-derived for the 2:1 top, an 82.89 x 61.56 um bank die and a 409.6 x 205.1 um top.
     - bank placement timing and routing (run r6), the bank floorplan check in every CI run, and the outline check of ``make signoff`` on top run t17

Row A1 comes from later work that changed the architecture. It has not had an independent review yet. The smaller die also raises the planned power density of the array from about 1.6 to about 2.5 W/mm2, so finding M8 must be checked again at that density.

Second review
=============

A second review worked four more cases through the plan and the RTL as they stood after the bank's layout. One showed a fault at the interface, which is fixed. The design or a stated sender rule already handled the other three, and each now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 20 10

   * - No.
     - Failing case
     - Severity
     - Finding and fix
     - Covered by
     - Result
   * - R1
     - A store to word W, then two requests to other words and a load of W, back to back in one bank. The claim is that the macros capture writes from the write register at a6, so the load reads the macro on the edge of that write and returns the old data, and an atomic in its place loses the update.
     - not a fault
     - The macros capture every write at a5 from the ALU output bus, and the write register feeds forwarding only (specification, section Pipeline). A read three or more behind a write finds it in the macro.
     - ``hazards`` (store or atomic, then load or atomic, at distances 1 to 4 with other words between, on one port and on two or three ports in one cycle), ``make model`` (bank pipeline model, case B3)
     - already handled
   * - R2
     - All four ports contend for one bank. Quad A's store waits at the head of port 0's skid buffer while the sender releases A. Quad B at the same position is granted four cycles later, and its load of the same word on another port reaches the bank before A's store and returns the old data.
     - serious
     - Every store now returns an acknowledgement on its own port, in the slot a load would use, with zero data and the store's tag. The sender releases a quad, or passes a compute barrier, only after the responses of its loads and atomics and the acknowledgements of its stores have been shown. A load accepted in the cycle of the acknowledgement or later, on any port, sees the store.
     - ``ordering`` (12 rounds of a store that waits behind the other ports, released at its acknowledgement, and a raster-order blend of 16 quads). With the release moved to the store's handshake, B's load returned the old data in all 12 rounds.
     - fixed
   * - R3
     - A (sequence 10) is granted, then C (sequence 12) and B (sequence 11) arrive in that order at one position and group. C's row does not include B, so B and C are granted together when A is released.
     - not a fault
     - The sender rule already required checks of one position and group in sequence order, except the two checks of one cycle. The interface specification now states the rule more plainly and gives the outcome of a breach.
     - ``sender_rules`` (the testbench's order check must catch C sent before B exactly once, and B and C are granted together)
     - already handled
   * - R4
     - A check offered in the first cycle of a one-cycle reset, or just after it, is accepted and then lost, and the sender waits for its grant.
     - not a fault
     - Every ready is gated combinationally by the top's reset register and its second stage, so the readies fall in the cycle after ``rst_n`` is first low and rise two cycles after it returns high. A check taken in the first reset cycle is voided with everything before it, and a later one waits for the readies. The specification now states both.
     - ``reset`` (one-cycle and four-cycle resets with requests and checks offered in every cycle)
     - already handled

The fix of R2 changes the interface, and it has not had an independent review yet.

Findings from the top runs
==========================

The first top run to routed GDS (top run t9), its sign-off run and the bank rebuild before it (bank runs r10 and r11) showed the faults below, which no review of the plan had found. They are kept in the same form. Where a fix has not yet been through a run, the last column names the run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's clock tree is built and timed with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), but the router takes clock nets from M4 up, the platform's default lowest clock layer, and pin access drops to M2 and M3. In top run t9 the net ``clknet_2_1_0_clk_regs`` (BUFx12, 16 loads) was routed over about 200 um on M4 and M5 and reached ``clkbuf_leaf_31_clk_regs`` with 202 ps of slew and 66 ps of wire delay. That late launch clock makes the worst setup path (-55.0 ps at SS), and routed clock nets give the clock-slew miss (216.9 ps at TT against 60 ps).
     - serious
     - Clock nets are routed from M5 up, so that the routed clock matches its estimate. Clock wires longer than 80 um get repeaters before the branches are balanced, and a leaf buffer that stands more than 25 um from its registers is moved to them.
     - top run t13: port skew passes (36.7 ps at SS) and setup passes, clock slew at TT 73.1 ps on 15 pins; after the ECO's leaf splits, top run t13f: 53.5 ps, sign-off clocks check passes (``runs/top_t13e.rst``)
   * - T2
     - Each bank's request clock gate in the request crossbar drives 160 registers. In top run t9 (global route, SS) they arrive between 696 and 765 ps, while the rest of the top lies between 680 and 725 ps, so they are up to 60 ps late. The branch balance moves whole branches only and cannot reach the spread inside one gate's subtree. After routing, the register arrivals spread 125.1 ps at SS against 55.6 ps.
     - serious
     - Before the tree is built, a clock gate whose registers span more than the clustering diameter (40 um) is split, and each part gets a gate of its own at the centre of its registers.
     - top run t13, clock report: spread 63.5 ps at SS and 42.0 ps at FF; top run t13f, after the ECO took out three balance buffers ahead of the latest registers: 52.3 ps at SS and 41.4 ps at FF (``runs/top_t13e.rst``)
   * - T3
     - The top's chains are stitched by location, so a chain links registers of different clock branches, and a shift path from an early register into a late one needs more delay than the hold repair places. In top run t9 the repair after global route stalled at -20.1 ps (its 10 ps margin included) on ``u_req_xbar/bank_req_data[845]/SI``, and its last 300 buffers changed no slack until its cap stopped it. Flat timing in ``shift`` fails hold by 26.1 ps at SS.
     - serious
     - Chains are ordered by clock-gate group and within 40 um tiles, so that neighbours on a chain share a branch.
     - top run t13: scan shift of all 13,206 flops passes; no chain path among the hold misses of the sign-off run or of flat timing in ``shift`` (the misses are ``req_data`` inputs, T18)
   * - T4
     - A clean rebuild of the bank (bank run r10) fails sign-off on clock slew, 86.8 ps at TT against 60 ps, on the 16 registers of one leaf net whose BUFx8 driver stands about 40 um away. The flow does not see it, because Liberty's slew limits are far above sign-off's limit for clock pins and the flow loads no typical corner. Bank run r11 passed only after the timing ECO added a leaf buffer and routed every net again.
     - serious
     - The bank's flow moves a leaf buffer that stands more than 25 um from a register it drives to its registers, so that a clean rebuild passes without the ECO. The timing ECO stage stays for a layout that still misses.
     - bank run r12: clean rebuild with the leaf rule, SIGNOFF PASS without the ECO, clock slew 31.7 ps at TT
   * - T5
     - Static IR drop at sign-off of top run t9 is 5.11% on VDD and 4.63% on VSS, worst at banks 0 and 4, against the top's share of 2.5%. The M8 and M9 mesh and its connections to the banks' supply pins were planned at 1.6 W/mm2 and have not been sized for the row floorplan's density of about 2.5 W/mm2.
     - serious
     - M8 and M9 straps at 5.4 um pitch, M7 over each bank at 1.8 um from the bank's origin, and a pair at the west row end, derived in the specification, section Power (our estimate on the t9 database: 1.98% VDD, 1.78% VSS).
     - sign-off IR-drop check of top runs t10, t11 and t13: 1.93% on VDD, 1.73% on VSS in t13
   * - T6
     - ``make signoff`` has never run as one command. Its steps, run one by one beside other runs in top run t9's pass, add up to about 6.9 hours (bank to GDS 41 min, bank ECO 53 min, top to global route 88 min, top detailed route to GDS 126 min, top sign-off run 53.5 min, and the rest), so a whole sign-off cannot be repeated within one working session after a fix.
     - minor
     - ``make signoff`` runs independent steps side by side within the machine's threads, the bank's sign-off run beside the top's flow and the project checks beside the top's sign-off run.
     - run t13: one ``make signoff`` from an empty build folder in 3 h 27 min (``runs/top_t13.rst``)
   * - T7
     - Integration times the top against its hand-off views (Liberty and LEF written from the final database), and nothing compares them with the full run. A view written at another corner or from other parasitics would give port arcs that differ from the signed-off timing without any check failing.
     - minor
     - A boundary comparison (``make handoff-boundary``) times the top's Liberty view as a black box with the port budgets and compares each port group's worst slack with the full run's. It found output hold up to 206 ps optimistic in the view, since the model keeps one clock-to-output arc per output; the views now carry the measured arrivals and a min view for hold.
     - top run t9: 36 of 36 port groups within 5 ps; top run t13f: 35 of 36 (T19, ``runs/handoff_boundary.rst``)
   * - T8
     - The README shows three layout pictures (bank after placement, bank after routing, top after routing), where the requirements ask for one small layout picture.
     - minor
     - The README keeps one small picture, the top after routing; the other pictures stand in the run records.
     - README at top run t11
   * - T9
     - ``write_timing_model`` leaves the SDC's derates out of a view's setup and hold checks, so the bank views that the top's flow and sign-off read gave 8 to 12 ps too much setup slack and 22 ps too much hold slack at the bank inputs (bank run r11). The hand-off comparison found it.
     - serious
     - The bank views are written by the hand-off script, which measures each input's checks again with the derates on and writes them over the model's.
     - bank views of bank run r12, read by top run t10
   * - T10
     - The tree builder puts the eight banks on a tree of their own and delays the register tree to match the banks' insertion delay. In top run t10 that put 13 delay buffers (330 ps at SS) ahead of the register tree's root, and the register leaves reached 840 to 920 ps at SS after the tree, against about 690 ps in top run t9. The root stands at the die's centre, so the west fences are reached over the centre and back.
     - serious
     - The tree is built with ``-no_insertion_delay``, and the branch balance brings the banks (at their pin arrival plus insertion delay) and every other branch to one target, filling 70% of each deficit in its first pass. Replayed on the t10 placement: target 670 ps, branch means 655.5 to 680.6 ps. Hanging the banks' pins higher on the register tree was tried in the same replay and gave 1,005 ps, because their long wires loaded the root net. The root and trunk as the specification plans them are open.
     - tree stage replayed on the t10 placement (``runs/top_t10.rst``); top runs t13 to t17, whose sign-off runs pass port skew (17.1 ps in t17)
   * - T11
     - The global router keeps only non-leaf clock nets on the clock layers (M5 to M7) and routes leaf clock nets, which drive registers and clock gates, with the signals on M2 to M4, while the placement estimate prices every clock wire as M5. Long horizontal trunk nets go on M6, which has less resistance than the estimate. In top run t10 the branches moved by -41 to +10 ps between the tree stage and extraction, and the spread grew from 59.7 to 96.3 ps.
     - serious
     - Judge the tree with the global router's parasitics before detailed routing. A single balance pass with them did not help on t11 (64.0 ps against 65.2), because the error comes from the tree's shape (T12). Open.
     - t10 and t11 clock reports, t11 route guides (``runs/top_t11.rst``)
   * - T12
     - The tree builder roots the top's tree at the die's centre and routes its levels across the banks, where only M7 may cross at the top. In top run t11 the clock of bank 2's request gate at x = 82 um went east to x = 360 um, across bank 2 and back west along the south strip, about 560 um of wire, and arrived 45 ps later at global route than estimated.
     - serious
     - The trunk as the specification's clocking section plans it (``CLOCK_TRUNK``, ``flow/tmem/clock_trunk.tcl``): from the west-edge port along the channel between the rows to the centre, split in a balanced binary tree to eight taps in the channel, each sink on the tap of its slice, the builder making trees below the taps and clock gates only. Replayed on the t11 placement: target 726.6 ps with 790 balance buffers and 35.3 ps of spread at the estimate (t11: 764.0 ps, 1,568, 46.7 ps). In the flow (top run t12): target 721.1 ps, 807 balance buffers, 42.2 ps at the estimate and 49.8 ps with the global router's parasitics. Not yet routed.
     - tree stage replayed on the t11 placement; top run t12 to global route (``runs/top_t12.rst``); routed from top run t13 on, and signed off in t16 and t17
   * - T13
     - The banks' clock pins sit on the register tree, where they arrive with the registers, so every register branch is delayed by the bank's insertion delay (194 ps at SS) to meet the banks' registers. In t11 that cost 1,568 balance buffers and a target of 764 ps.
     - moderate
     - Each bank's clock pin is taken off before the tree and hung on a tree net ahead of every clock gate that arrives one insertion delay early (``BANK_CLOCK_TAPS``, ``flow/tmem/bank_clock_tap.tcl``). The first replay could pick a net behind a clock gate, which would gate a bank's clock, so only nets reached from the port through buffers qualify now. Replayed on t11's placement: target 710 ps, 1,250 balance buffers, 37.2 ps at the estimate.
     - tree stage replayed on the t11 placement; top runs t13 to t17 (``runs/top_t13.rst``, ``runs/top_t17.rst``)
   * - T14
     - The timing ECO with only the touched nets rerouted stopped with DRT-1231 on an untouched pin, and once that net was rerouted as well (bank test e3), the router left 209 violations on kept clock wires at the bank's clock gates and wrote the database without an error.
     - serious
     - ``eco.tcl`` reroutes a net that DRT-1231 names and runs the detailed route again (at most three times; since T24 in a new session, ``flow/common/eco_route.tcl``), and fails when the router's last count is above zero. In the touched mode, nets with a non-default rule lose their wires too, and the router runs one pass for the nets without wires and then its DRC-mode passes only. Bank test e4 then routed clean in four passes.
     - bank ECO tests e2, e3 and e4 (``runs/eco_incremental.rst``)
   * - T15
     - The timing ECO's session loaded the design without the platform's dont-use list, which the flow's own stages set each time, so the repair could use every cell of the library. In top round t11e it repaired slew on ``rst_n`` with an ``HB1xp67`` delay cell (217 ps, 590 ps of slew on 30 fF), and setup fell to -190.4 ps.
     - serious
     - ``eco.tcl`` sets ``DONT_USE_CELLS`` after loading the design.
     - top ECO rounds t11e and t11f (``runs/top_t11e.rst``)
   * - T16
     - The nets that the ECO's repair makes have no parasitics once the SPEF is read (EST-0027), so each new buffer's wire counts as none, and a placement estimate ahead of the SPEF stops the repair (EST-0104). In top round t11f the repair estimated +7.0 ps of setup and the route gave -67.8 ps, 54 ps of it on one new wire on ``rst_n``.
     - serious
     - Open. The new nets are still unpriced in the session. The top's ECO runs with 10 ps margins for hold and setup (t13e, with 5 ps for setup, read -2.4 ps at sign-off on a clock-gate enable behind a new hold buffer), and its clock steps change no more than a leaf or a balance buffer.
     - top ECO rounds t11f (``runs/top_t11e.rst``), t13e and t13f (``runs/top_t13e.rst``): t13f's sign-off passes slack at every corner; top run t14 (``runs/top_t14.rst``): one round put a ``BUFx2`` on ``rst_n`` that drives 28.5 fF, setup -82.5 ps at SS, so ``make signoff`` now runs two rounds
   * - T17
     - The top's detailed route took about three hours on 14 threads in runs t10 and t11, the largest step of ``make signoff``, and its cause was not found.
     - moderate
     - Each router worker logs its box, time and violations (``flow/common/route_worker_times.tcl``) and ``scripts/route_worker_times.py`` sums them by region. In t13 the west region, 20% of the die, takes 59% to 84% of the router's time in passes 0 to 3, and a worker over the banks costs 0.4 s against 3.0 s for the others, so the banks' obstructions are not the cause. On the current machine the route took 69.6 min and ``make signoff`` 3 h 27 min. Why the violations gather in the west region is open.
     - top run t13 (``runs/top_t13.rst``)
   * - T18
     - Inputs into the request-entry registers miss hold after the route (t13: -14.7 ps at SS on 2 endpoints, -12.3 ps at FF on 31, worst ``req_data[136]`` into ``u_req_xbar/gen_port[1].gen_slot[0].entry[35]``). They are timed with a zero minimum input delay from the port reference register. The global route's parasitics price the 70 um input wire of ``req_data[136]`` at 29.0 fF against 13.8 fF after extraction, so the hold repair saw +20.9 ps where the extracted path has -22.7 ps. The same estimate prices strip nets to the banks 40% under their extracted capacitance, which left 10 slew pins.
     - serious
     - The timing ECO repairs them on the extracted database: 488 hold buffers, 35 slew buffers and 62 resized cells in round t13e, 13 hold buffers, 2 slew buffers and 3 resized cells in t13f. The global-route estimate itself is not calibrated against extraction; that stays open for the flow before the ECO.
     - top runs t13 (misses), t13e and t13f (sign-off slack, electrical and flat timing pass, ``runs/top_t13e.rst``)
   * - T19
     - The top's Liberty view read the clock 10 to 12 ps early at SS against the full layout (t13: 14 of 36 port groups outside 5 ps). The view's arcs and checks are tables of the output load only, so they keep the input slews of the session that writes them, and that session reads the SDC without its driving cells (T9): every input, ``clk`` among them, had an ideal edge, while the SDC's ``BUFx4`` gives ``clk`` 54.7 ps of slew at SS into the trunk's first buffer.
     - moderate
     - A session of its own times the top with the SDC as it stands and writes each input's slew, which the Liberty session sets on the inputs before it writes the view (``scripts/handoff_views.tcl``, task ``input_slew``). The clock's slew alone moved the output groups into 3.3 ps and the input groups 7 to 12 ps the other way; with every input's slew 35 of 36 groups are within 5 ps. Input setup of ``req`` at SS stays 5.4 ps pessimistic in the view (open). Timed point by point on ``req_op[4]``: without a driver the first input net gets 9.0 ps of delay and 75.7 ps of slew at the first buffer against 0.0 ps and 58.3 ps behind the SDC's ``BUFx4``, so the check is 8.3 ps pessimistic, and the ``BUFx4`` into the view's lumped 11.7 fF is 3.0 ps faster than into the routed nets (``runs/handoff_boundary.rst``).
     - hand-off set of top run t13f, ``make handoff-boundary`` (``runs/handoff_boundary.rst``); with the input checks measured behind the SDC's drivers, the release set of t17: 35 of 36 groups, ``req`` setup at SS 0.5 ps, at FF 6.3 ps optimistic on ``req_valid[1]``, whose long first net the view keeps only as a lumped load (open)
   * - T20
     - The ECO's detailed route keeps every untouched wire, but its first two passes visit every worker of the die: 20 minutes each in t13f for 283 nets, as long as for 1,410 in t13e. ``make signoff`` now runs one ECO round after the top's GDS, which adds about an hour, and has not run as one command with it; t13f needed two rounds, the second for a 2.4 ps setup miss behind a new hold buffer and for the spread step.
     - moderate
     - One round with the 10 ps margins on a fresh copy of t13 (t13g, as ``make signoff``'s step runs it) gave SIGNOFF PASS (30 passed). ``make signoff`` then ran as one command (top run t14, 3 h 9 min) and failed at the top (T21 to T23). It now runs two ECO rounds. Whole runs with the fixes of T21 to T23 (t16, t17) pass. Open: restrict the router's first passes to the workers that hold a net without wires.
     - ECO rounds t13e, t13f and t13g (``runs/top_t13e.rst``), top run t14 (``runs/top_t14.rst``)
   * - T21
     - The top's layout is not repeatable from the clock tree on. Top run t14, the same flow as t13 from an empty build folder, gave byte-identical databases up to detailed placement and the same tree builder log, but its clock balance put 224 buffers in pass 2 where t13 put 226, and the routed spread was 89.7 ps at SS against 63.5 ps. The balance placed each chain at the first of its pins after ``lsort -unique`` over odb handles, whose order is that of their addresses.
     - serious
     - The balance keeps the pins in the timer's order and places each chain at the centre of its pins. Two runs of the tree stage on t14's placement wrote identical databases.
     - tree stage run twice on t14's placement (``runs/top_t14.rst``); top run t15 (``runs/top_t15.rst``, cut off in its second ECO round): routed spread 53.0 ps at SS on round one's extraction, before any removal
   * - T22
     - The ECO's spread step took out the last buffer of a balance chain, the one that drives the registers. In top run t14 the 24 registers of ``u_req_xbar/gen_port[2].write_slot``'s branch, which span 59 um, moved to the buffer above, their leaf net was routed again, and 8 clock pins read 77.9 ps of slew at TT against 60 ps. The step also stopped at its limit of 40 removals with the spread at 70.8 ps.
     - serious
     - Only chain links that drive one pin are taken out, so no register changes its leaf net, and up to 200 may be taken out. A second round on a copy of t14 (t14b) then took out 23 buffers and left the spread at 68.2 ps: the latest registers sit behind a bank request gate whose chain carries the gate's module in its name, which the step's ``clock_balance*`` match missed. The step now matches the last part of the name, works on the latest register only, and ends when that one has nothing to take out. With it, a second round on a fresh copy of t14 (t14c) brought the spread in its session from 68.2 to 51.3 ps.
     - t14b and t14c (``runs/top_t14.rst``); whole runs t16 and t17: spread 55.3 ps at SS after the ECO (``runs/top_t16.rst``, ``runs/top_t17.rst``)
   * - T23
     - ``make signoff`` as one command with one ECO round (top run t14) gave a different layout from t13 (T21), and that round's unpriced slew buffer on ``rst_n`` (T16) left setup at -82.5 ps. One round had passed only on t13's layout (t13g).
     - serious
     - ``make signoff`` runs two ECO rounds (``TOP_ECO_ROUNDS``), the second on the extraction of the first, as t13e and t13f did by hand.
     - whole runs t16 and t17, two rounds each, SIGNOFF PASS (``runs/top_t16.rst``, ``runs/top_t17.rst``). The second round on a copy of t14 (t14b, ``runs/top_t14.rst``) first stopped on a clock-split name that round one had used (names now skip those in use), and then its detailed route stayed at 187 violations for 24 passes, many on the clock gates' root nets with the non-default rule. t14c's route stayed at 213 in the same way; the cause is T24.
   * - T24
     - The ECO's detailed route, started again in the same session after DRT-1231 (a pin without an access point on an untouched net), began with the markers of the pass that had stopped and never removed them: t14b stopped in pass 0 at 187 violations and then read 187 for 24 passes, t14c 213 and 213 (both on ``u_order_sb/age_q[254]$_DFF_P_/SE``). Rounds that met no DRT-1231 (t14 round one, t13e, t13f) converged.
     - serious
     - The ECO ends after its edits with the touched nets' wires removed (``6_0_eco_unrouted.odb``); the detailed route and fill run in a session of their own (``flow/common/eco_route.tcl``), and after DRT-1231 a new session starts, at most four in all.
     - t14b and t14c logs (``runs/top_t14.rst``); the new stage routed a copy of bank r13 with 40 nets' wires removed in three passes; in top run t15 (``runs/top_t15.rst``) round one's route ran in a session of its own and converged in six passes with no DRT-1231; whole runs t16 and t17 met no DRT-1231 either, so the path through a new session after one is still to be met in a run
