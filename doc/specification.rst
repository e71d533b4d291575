========================
Ruian-TMEM specification
========================

Ruian-TMEM is the tile memory and raster-order scoreboard of one shader core in a mobile GPU. It stores 32 KB in eight identical bank partitions (``tmem_bank``) under one top level (``tmem``), which holds the request and return crossbars, the configuration registers and the ordering scoreboard. Requests enter on the west edge, and read data and grants leave on the east edge. The block runs on one clock, ``clk``, at 900 MHz (1.111 ns) in ASAP7 with RVT and LVT cells only.

Function
========

Tile memory holds the current tile's per-pixel multisample data as programmable image-block fields, and the same storage serves as workgroup memory for compute. Per cycle the block can take:

- four quad accesses from the load-store pipeline (four lanes of 32 bits with byte masks), each a load, store, atomic or configuration packet
- two fragment-quad ordering checks and two releases from the fragment dispatcher

It returns up to four quads of read data to the register file and up to two grants to the dispatcher per cycle. Without bank conflicts the block sustains four accesses and two checks per cycle, for any scoreboard depth from 24 to 40 entries.

- Addresses below the split register are image-block memory. Each of the eight fields has a format (fp32, fp16x2 or unorm8x4), loads return the selected half or byte of each lane as fp32, and stores take fp32 and write only that half or byte.
- Addresses at or above the split are workgroup memory, accessed as raw 32-bit lanes.
- Atomics are raw 32-bit on four lanes: add, signed and unsigned minimum and maximum, and, or, xor and exchange.
- The scoreboard holds each checked quad until the quads of every older primitive at the same position and raster-order group have been released.

The ports, registers and cycle-exact behaviour are defined in the Ruian-TMEM interface specification. This document gives the structure, floorplan, clocking and budgets that implement them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level
     - Contents
   * - ``tmem_req_xbar``
     - top, west
     - four two-entry skid buffers, format resolution, bank decode, a round-robin arbiter per bank, one request register per bank
   * - ``tmem_cfg``
     - top, west
     - split and field format registers, written by configuration packets
   * - ``tmem_order_sb``
     - top, west to east
     - check and release input registers, ``SB_DEPTH`` entries with dependency rows and an age matrix, grant pick and grant register, east retiming register
   * - ``tmem_ret_xbar``
     - top, channel and east
     - per-port metadata pipeline (valid, tag, bank), 8:1 selection for each return port, ``rsp_`` output registers
   * - ``tmem_reset_pipe``
     - top
     - reset register and its second stage
   * - ``tmem_bank``
     - partition
     - reset register, input register, read and write control, write register and forwarding, four ``tmem_sram``, output register
   * - ``tmem_sram``
     - partition
     - wrapper of one ``fakeregfile_128x64``, with the write enable forced off while ``scan_en`` is high
   * - ``tmem_field_conv``
     - partition, one per lane
     - fp32 to and from fp16x2 and unorm8x4
   * - ``tmem_atomic_alu``
     - partition, one per lane
     - 32-bit atomic operations
   * - ``tmem_clock_gate``
     - both
     - wrapper of the kit's LVT integrated clock gate, test enable on ``scan_en``

The partitions are instantiated as ``u_bank_0`` to ``u_bank_7`` with no parameter override.

Memories
========

A bank word is one quad, four lanes of 32 bits. Each bank has four ``fakeregfile_128x64`` macros (128 rows of 64 bits, 8.36 x 33.6 um, one read and one write port, bit write mask), 32 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address bits
     - Use
   * - quad address [2:0]
     - bank, so consecutive quads go to different banks
   * - quad address [10:3]
     - bank word (``req_word``)
   * - word [7]
     - macro pair (pair 0 holds words 0 to 127)
   * - word [6:0]
     - macro row
   * - data bits 63:0 and 127:64
     - macro 0 (lanes 0 and 1) and macro 1 (lanes 2 and 3) of the pair

A bank holds 256 words of 16 bytes, 4 KB, and the block 32 KB. The bit write mask takes byte masks directly, so no store needs a read-modify-write. The macro reads on the rising edge and its data is valid in the same cycle. A read of a word written on the same edge returns the old data. Contents are undefined after reset.

The kit ships only a typical Liberty view of this macro. Every timing and power figure that rests on it is an estimate and carries a 10% derate.

Pipeline
========

We number cycles from the handshake. A transfer whose valid and ready are both high in cycle h is captured at the edge that ends cycle h (edge a0), and a result said to be in cycle h+N is shown by an output register during cycle h+N.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Ends cycle
     - Stage
   * - a0
     - h
     - request in its port's skid buffer, format resolved against the configuration of cycle h
   * - a1
     - h+1
     - bank arbitration, winner in the bank request register
   * - a2
     - h+2
     - bank input register, after the request crossing
   * - a3
     - h+3
     - macro read address captured, store data and mask in the lane registers
   * - a4
     - h+4
     - read data register with the write two ahead merged, converted store data
   * - a5
     - h+5
     - write one ahead merged, load conversion or atomic result in the output register, write captured by the macros and the write register
   * - a6
     - h+6
     - return selection into the ``rsp_`` output register, after the return crossing

A conflict-free load, store or atomic with its handshake in cycle h has ``rsp_valid`` high in cycle h+7 (a store's response is its acknowledgement). The load latency is therefore 7 cycles from the handshake cycle, two below the limit of 9. A request that waits w cycles for its bank responds w cycles later. The two spare stages are held in reserve for retiming flops in either crossing or for the load converter. Using one would change the latency, and the interface specification with it.

All writes (stores and atomic results) are captured by the macros at a5, and all reads at a3. Store data is converted between a3 and a4, so a formatted store writes at a5 like any other write. A store passes the ALU as an exchange. A read then needs the writes of the two requests ahead of it in the same bank.

- The macros capture each write at a5 from the same bus that loads the write register (the ALU output). The write register feeds forwarding only.
- The write two ahead reaches the macro on the read's a3 edge, so the macro returns old data. It is merged byte by byte under its mask into the read data register at a4.
- The write one ahead is captured at the read's a4 edge. It is merged in the next stage by a byte mux in front of both the load converter and the atomic ALU.
- A write three or more ahead is already in the macro when the read address is captured.

We do not write the macros from the write register a cycle later. A read three behind the write would then read the macro on the edge of that write and get old data, and a third forwarding distance would be needed. The bank pipeline model shows this failure (counterexample B3 in Protocol models).

The atomic loop is therefore the write register, one byte mux and one 32-bit ALU, and the same path ends at the macros' write data pins. After routing it is the bank's worst setup path, +68 ps at SS into the write data of ``u_sram_1_1`` (estimate, because it rests on the macro's typical view).

Three more rules hold in the bank and the crossbars:

- The bank treats every atomic as ``RAW``, whatever ``req_format`` holds, and treats format code 3 as ``RAW``. The top already sends atomics as ``RAW``.
- Reserved ops 4 to 7 are consumed at the crossbar like configuration packets. They take no skid buffer entry and no bank cycle.
- The top does not use the bank's ``rsp_valid``. The return crossbar makes ``rsp_valid`` from its own metadata pipeline, which carries the port's response flag, an acknowledgement flag, bank and tag from a1 to a6. An acknowledgement selects no bank at a5, so its ``rsp_data`` is zero.

The ordering path has its own pipeline.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Ends cycle
     - Stage
   * - h
     - check captured in the west input register
   * - h+1
     - compared with every valid entry and the other lane, allocated, and written with its dependency row and age
   * - h+2
     - picked (up to two grantable entries, oldest first), granted flag set, scoreboard grant register loaded
   * - h+3
     - east retiming register loaded

A check that meets no dependency and no older grantable entry has ``grant_valid`` high in cycle h+4. The plan first gave this as three cycles, counted from the capture edge. We count from the handshake cycle, as for the load latency, so the grant latency is 4 cycles.

Ordering scoreboard
===================

The scoreboard keeps ``SB_DEPTH`` entries, set to 24 (32 planned, 24 to 40 accepted, see Sizes from first synthesis). An entry holds position (12 bits), sequence (16), group (2), tag (8), a valid and a granted flag, and one dependency bit for every other entry. The age matrix holds N(N-1)/2 bits. The state that sets the size is then:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``SB_DEPTH``
     - Entry fields
     - Dependency rows and age
     - Flip-flops
   * - 24
     - 960
     - 552 + 276
     - 1,788
   * - 32
     - 1,280
     - 992 + 496
     - 2,768
   * - 40
     - 1,600
     - 1,560 + 780
     - 3,940

In the compare cycle, each of the two checks is compared with every valid entry and with the other check, so each incoming position bit fans out to every entry's comparator. The match and the hold decision are made in that one cycle. The grant pick reads only the valid and granted flags, the row-empty test and the age matrix, and its result is registered at the scoreboard on the edge that sets the granted flags. The east register then only retimes the grant across the die.

The scoreboard orders grants, not the memory accesses of the granted quads. A quad's store can still wait in its skid buffer behind the other ports (up to 7 cycles with all four on one bank) when the quad is released, and the next quad at the position, granted four cycles after the release, can load the word on a free port and reach the bank first. Every store is therefore acknowledged on its own port, in the response slot a load would use, with zero data and the store's tag. A quad's load can wait in the same way, and the next quad's store on a free port can then reach the bank first and change the data that the load returns. The sender releases a quad only after the responses of all its loads and atomics and the acknowledgements of all its stores have been shown. It passes a compute barrier only after the responses of all loads and atomics and the acknowledgements of all stores from before the barrier have been shown. A load or atomic accepted in the cycle of an acknowledgement or later, on any port, sees the store, and a store accepted in the cycle of a load's response or later cannot change the load's data. The acknowledgement takes no bank cycle and uses response slots that stores left empty. The rule is in the interface specification, section Store acknowledgement.

Two rules keep the tables consistent when a release and a check meet. The new row is masked with the releases applied in the same cycle, because the column clear cannot reach a row that is being written. An entry freed in one cycle is allocatable only from the next. Flow control uses a count of unreserved entries that falls when a check is accepted and rises once for each entry that a release frees, and ``ord_ready`` is high when the count after the edge is at least two. The exact rules are in the interface specification, section Ordering scoreboard.

These points are settled as well:

- ``ord_ready`` is one bit for both lanes and needs two unreserved entries, so with one entry left even a lone check waits.
- The dependency rows and the age matrix have no reset. The row and age bits of a free entry are never read, because only a valid entry is grantable, and they are written in full at allocation. This keeps the reset off about 830 flops at depth 24.
- ``grant_id`` and ``grant_tag`` are loaded in every cycle and are meaningful only in a lane whose ``grant_valid`` is high.
- Equal sequences are not dependencies, so two quads of one position and group with one sequence can be granted together.
- The sender sends the checks of one position and group in sequence order (the two checks of one cycle may come in either order). Only the new entry's row is written, so an entry already held never waits for a later check.
- The dispatcher is reset with the block, or takes the first cycle with ``ord_release_ready`` low as a reset and in that cycle drops every release it owes for grants seen up to the cycle before. The scoreboard cannot tell a stale release from a good one, so this is the sender's duty. Without it two quads at one position can run together (counterexample O4).

Clocks, reset and test
======================

- There is one clock, ``clk``, at 1.111 ns in functional mode (``func``, ``scan_en`` low) and 10 ns in scan shift (``shift``, ``scan_en`` high). There are no other clock domains and no synchronizers, so a reset always resets the whole block.
- ``rst_n`` is synchronous and active low, because no ASAP7 scan flip-flop has an asynchronous reset. The top registers it once, and each bank registers the top's register once more, so the banks enter and leave reset one cycle after the top. All readies stay low until the banks have left reset.
- If ``rst_n`` is first low in cycle t, the readies shown in cycle t were set before the reset, so transfers still take place in cycle t. Everything taken in cycle t or before is voided (no response, no grant, and a store may or may not be written). ``req_ready``, ``ord_ready`` and ``ord_release_ready`` are gated combinationally by the top's reset register and its second stage, so they fall in cycle t+1 and rise again in the second cycle after ``rst_n`` returns high, when the banks have left reset.
- ``rsp_valid`` and ``grant_valid`` are also low from cycle t+1. They are gated by a copy of the top's reset register kept at the east edge in each of ``tmem_ret_xbar`` and ``tmem_order_sb``, sampled from ``rst_n`` on the same edge as the west register. Gated from the west register, the path crossed the die and failed setup after the first clock tree.
- Register groups with an enable are clock gated through ``tmem_clock_gate``, whose test enable is ``scan_en``. A gated group that has a reset value takes its level's reset register into the gate enable (enable or reset), so the synchronous reset always gets an edge.
- Scan is full scan with mux-D flip-flops (``SDFH``, whose output inverts), stitched by location. Each bank has four chains and the top has eight, 40 in all, and no chain is longer than 1,000 flops. The bank's 955 flops give chains of about 240. The top has about 5,500 flops at ``SB_DEPTH`` 24 (about 4,700 in the west region and 800 in the row channel and the east region), so its chains are about 700 long.
- The SRAM write enables are forced off while ``scan_en`` is high, so a shift never writes a macro.

Library
=======

A set-up script (``make platform``) builds a run-time ASAP7 platform from the installed kit's platform folder. It reads the kit's Liberty, LEF and GDS views, its Yosys maps and its config.mk with the cell lists in it (dont-use, fill and decap, ties, taps and clock buffers). It writes ``build/platform/asap7``, which holds the kit's files without the SLVT and SRAM-Vt views, the multi-bit flip-flop LEFs without their SLVT macros, and a config.mk that refuses SLVT and keeps fill, decap and clock buffer cells in the primary flavour. A list of the files left out and a digest of the kit and the script are written beside them, and the platform is rebuilt only when the digest changes. Synthesis, the clock tree, hold fixing and repair then cannot pick an SLVT cell. LVT is the first flavour (flip-flops and clock buffers) and RVT the second, with no limit on either.

The absence of SLVT is shown at three points:

- Before the set-up script replaces the platform, it searches every file it wrote for an SLVT cell name and stops if it finds one. A platform check runs the same search on a given platform folder and also fails on a file of the SLVT or SRAM-Vt views and on a config.mk without the refusal. Its selftest shows it failing on each of these bad inputs.
- The platform's config.mk stops every flow step that asks for SLVT in ``ASAP7_USE_VT`` before the step runs.
- A script counts RVT, LVT and SLVT instances in each level's final netlist and GDS, and fails on any SLVT instance.

The slowest logic without SLVT is the atomic loop and the float conversions at SS. The atomic loop, the store conversion (a3 to a4) and the load conversion (a4 to a5) have one stage each, and bank placement timing checks them.

The fp32 to unorm8 conversion has exactly one tie, x = 0.5 (127.5), which rounds to even, 128. The converter rounds up on the bit below the integer point alone. That gives 128 at the tie and the nearest value everywhere else, so no sticky bit is kept.

Floorplan
=========

The outlines below are derived from the first synthesis at full size and the bank's placed area, at 54% utilization of the partition core. Utilization counts cells, taps and macros (by their LEF outline) over the core, as sign-off does. The outlines are fixed at RTL freeze.

Sizes from first synthesis
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Level
     - Planned cells
     - Synthesized
   * - ``tmem_bank``
     - 23,000
     - 11,664 cells at first synthesis. The current RTL (955 flops) places at 11,263 cells without taps.
   * - ``tmem`` at ``SB_DEPTH`` 32
     - 18,000
     - about 32,200 cells, of which the scoreboard is about 20,100
   * - ``tmem`` at ``SB_DEPTH`` 24
     - 18,000
     - 29,176 cells (top runs t9 and t13)

The top exceeds its planned 18,000 cells. It synthesized to about 32,200 cells at ``SB_DEPTH`` 32, and to 29,176 at 24 in top run t9. The excess is the scoreboard. Each incoming check is compared with every entry (2 x N compares of position, group and a 16-bit modulo sequence), the dependency rows are an N x N matrix with a column clear on every release, and the pick counts the older grantable entries of every entry, again N x N. Unplaced synthesis gives these scoreboard sizes (estimates):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``SB_DEPTH``
     - Cells
     - Flip-flops
   * - 24
     - 14,258
     - 2,018
   * - 32
     - 20,022
     - 2,999
   * - 40
     - 27,913
     - 4,175

We set ``SB_DEPTH`` to 24, the smallest depth accepted, because the top is over its plan. The stated rates hold at that depth. The remaining excess of about 11,000 cells is accepted, and the west region is sized from the real area below.

The bank is under its planned 23,000 cells with its full function. We correct the planned size and the outline here and add no logic to reach the estimate.

Partition
---------

The first cut stacked the two macros of each lane pair on the west and east edges, so the stacks (67.2 um) set the bank's height. At the synthesized size that bank is a 63.61 x 72.36 um core in a 65.77 x 76.68 um die. Two rows of it with the row channel and the strips make the top 235.4 um tall, while the banks, column channels and end regions span only 341 um. A 2:1 die would then be 471 um wide, and 130 um of its width would hold nothing, 43% of the top's area outside the banks.

We therefore place the four macros in one row along the bank's south edge, away from the pin edge. The logic fills two channels of 18.5 um between the macros of each half and the full width above them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 28 16 20

   * - Macro
     - Lanes
     - Place
     - Orientation
     - Pins face
   * - ``u_sram_0_0``
     - 0 and 1
     - west edge of the core
     - MY
     - east
   * - ``u_sram_1_0``
     - 0 and 1
     - west of the centre
     - R0
     - west
   * - ``u_sram_0_1``
     - 2 and 3
     - east of the centre
     - MY
     - east
   * - ``u_sram_1_1``
     - 2 and 3
     - east edge of the core
     - R0
     - west

The two centre macros stand back to back, one halo (2 um) apart, with no rows between them. The halo is 2 um at the sides and 1 um above. The macro row starts on a multiple of 2.16 um, so the macros' M4 pins lie on the tracks.

The outline is sized for the 2:1 top:

- The placed area of the stacked bank (run r4) was 2,494.7 um2 (1,351.3 um2 of cells, 19.8 um2 of taps and 1,123.6 um2 of macros). At 54% the core needs A = 2,494.7 / 0.54 = 4,620 um2.
- The die is 2.16 um wider and 4.32 um taller than the core (1.08 um at each side and 2.16 um at the bottom and top). With a core height h, the bank die is w = A/h + 2.16 wide and h + 4.32 tall.
- The top is 4w + 12 + 48 + 18 wide (four banks, three 4 um column channels, the west and east regions) and 2(h + 4.32) + 10 + 72 tall (two rows, the row channel and two strips).
- 2:1 gives 4h^2 + 94.64h - 4A = 0, so h = 57.16 um.
- On the grid the core is 212 rows of 0.27 um, 57.24 um tall, and 4,620 / 57.24 = 80.71 um rounds up to 1,495 sites of 0.054 um, 80.73 um.

The bank is an **80.73 x 57.24 um** core in an **82.89 x 61.56 um** die. The channels are 18.58 and 18.52 um wide and 129 rows tall, and 83 full-width rows lie above the macros. Early sign-off finds no cell beyond the kit's tap distance.

All signal pins are on the north edge on M5, lanes 0 and 1 in the west half and lanes 2 and 3 in the east half, with requests ahead of responses in each lane group. The edge carries 161 request, 129 response and 11 clock, reset and scan pins on 82.9 um, 0.275 um a pin against a 0.048 um M5 track pitch.

In bank run r13 the floorplan check reads 54.0% utilization at placement, and sign-off counts 13,423 cells at 57.9%. After routing the bank has +83.7 ps of setup slack at SS (sign-off of bank run r13, which repeats bank run r12 in every sign-off figure).

Top
---

The partitions stand in two rows of four. Banks 0 to 3 form the south row and 4 to 7 the north row, west to east. The north row is placed R0 and the south row MX, so all partitions face their pins towards the die edge.

- The channels between columns are 4 um wide and carry power and the clock branches. The channel between the rows is 10 um, within the 12 um limit, and carries the clock trunk, the metadata pipeline and the grant path from west to east.
- The array is 4 x 82.89 + 3 x 4 = 343.56 um wide and 2 x 61.56 + 10 = 133.12 um tall.

Bus strips
----------

The request and return buses of each row run in a strip between that row's pin edge and the die edge, on M4 and M6, with M2 left to the repeaters' pin access.

- At a cut west of a bank k of the row (k = 0 to 3), the strip carries the requests of banks k to 3 and the returns of banks 0 to k-1, so (4 - k) x 161 + k x 129 bits. The worst cut is at k = 0, 4 x 161 = 644 bits.
- M4 (0.048 um pitch) and M6 (0.064 um) give 20.8 + 15.6 = 36.4 tracks per um. The platform's global-route adjustment of 0.25 leaves 27.3, and the supply via stacks take about a tenth, leaving 24.6.
- At 75% use that is 18.4 tracks per um, so 644 bits need 35.0 um. The strips are **36 um** and are sized by global route before RTL freeze.

Die and end regions
-------------------

- The die is 133.12 + 2 x 36 = **205.1 um** tall. With the 48 um west region and the 18 um east region it is 343.56 + 66 = **409.6 um** wide, 0.68 um short of 2:1, and the west region takes up the difference. These are plan figures. The top's own flow re-derives the outline from the bank's LEF on its grid.
- The west region holds the request crossbar, the configuration registers and the scoreboard. In the first top synthesis they take about 4,830 um2 of cells with scan flops. Filled to about half over the 203 um core height, they need 47.6 um, so the region is **48 um** wide.
- The east region holds the return selection and the grant output registers. The 8:1 selections need about 520 vertical wires. M3, M5 and M7 give 64.2 tracks per um, and the same three reductions leave 32.5 usable, so the wires need 16 um. With the selection cells' pin access that is about 17 um, within **18 um**.
- The west edge carries about 790 signal pins and the east edge 578, on M4 at about 0.26 and 0.35 um a pin. ``clk`` and ``rst_n`` are placed on the west edge in line with the channel between the rows, where the clock trunk starts. The scan ports of banks 4 to 7 are on the north edge and those of banks 0 to 3 on the south edge, and the top's own chains use both.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Plan
     - Margin
   * - partition
     - 82.89 x 61.56 um die, 80.73 x 57.24 um core
     - 54.0% utilization at placement (bank run r13)
   * - channels
     - 4 um between columns, 10 um between rows
     - 2 um below the 12 um limit
   * - bus strips
     - 36 um each
     - 1 um over the 35.0 um derived
   * - west region
     - 48 um
     - about half filled before repair
   * - east region
     - 18 um
     - 1 um over the 17 um needed
   * - die
     - 409.6 x 205.1 um
     - 2:1 within 0.68 um, 84,150 um2 at 2:1 against 110,800 um2 with stacked banks

RTL freeze
----------

The RTL is frozen from the commit that carries this section, after the store acknowledgement and the east copy of the reset register. The outlines are fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Level
     - Die
     - Core
   * - ``tmem_bank``
     - 82.89 x 61.56 um (5,102.7 um2)
     - 80.73 x 57.24 um, four macros in one row on the south edge
   * - ``tmem``
     - 451.98 x 225.99 um (102,143 um2), 2:1
     - eight banks in two rows of four, 4.05 um column channels, 10.26 um between the rows, 90.2 um west region, 18 um east region

The top's flow derives its die from the bank's LEF and the strip and region widths. The west region came out at 90.2 um rather than the planned 48 um because the top is over its planned cell count (see Sizes from first synthesis), and the die grew to 451.98 um to keep 2:1. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and the outlines change only with the RTL.

Top as built
------------

Top run t9 was the first top run to routed GDS on the frozen outline. Top run t13, built by one ``make signoff`` from an empty build folder, is the top of release 1.0.

- The strips came out at 46.17 um (south) and 46.44 um (north) in t9, 10 um over the 36 um minimum, because the west region sets the die height. The outline has not changed since, and the outline check passes on t13.
- Global route runs with the capacity of M2 cut by 0.5, M3 by 0.4, M4 by 0.25 and the layers above by 0.2. It ends without overflow in both runs, so the strips are not the limit at this size.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Top run t9
     - Top run t13
   * - Standard cells
     - 43,208 in the final layout, without its 6,489 taps
     - 29,176 synthesized, 38,970 at the end of global route
   * - Vt
     - 12,542 LVT, 30,666 RVT, no SLVT
     - 13,020 LVT, 25,950 RVT in the final netlist, no SLVT in netlist or GDS
   * - Standard-cell area
     - 5,744 um2
     - 5,605 um2, 46.3% utilization
   * - Global route
     - no overflow at 20.9% of the resources (M2 33.0%, M3 20.5%)
     - no overflow at 21.62% of the resources
   * - Detailed route
     - capped at four passes, 107 violations left, mostly M3 shorts and M2 end-of-line keep-outs
     - no cap, 0 violations after eight passes (69.6 min on 14 threads, peak 33.5 GB)
   * - Wire
     - 55,390 um of signal wire on M7
     - 1,000,045 um, 69,616 um of it on M7, and 517,299 vias
   * - DRC and LVS
     - both open at sign-off, with markers at the router's leftovers
     - DRC passes on 212 of 1,058 windows, LVS passes

16,683 of the 43,208 cells are buffers. ``scripts/buffer_count.tcl`` sorts the buffers and inverters of a database by the name prefix that the tool gave each instance and by the type of net it drives. A repair buffer counts as a strip repeater when its centre lies between a row's pin edge and the die edge, over the array's width. The script fails on a prefix that it does not know. On top run t9, 2 threads:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 10 10 10

   * - Kind
     - Names
     - Buffers after placement
     - Buffers after the tree
     - Buffers, final
     - Inverters, final
   * - repeaters in the strips
     - repair names of the resizer (``place``, ``wire``, ``load_slew``, ``rebuffer``) on signal nets, in a strip
     - 1,625
     - 1,625
     - 1,683
     - 0
   * - other repair buffers
     - the same, outside the strips
     - 3,436
     - 3,431
     - 3,485
     - 0
   * - port buffers
     - ``input``, ``output``
     - 1,375
     - 1,375
     - 1,367
     - 0
   * - hold buffers
     - ``hold``
     - 0
     - 7,742
     - 8,834
     - 0
   * - clock tree
     - ``clkbuf``, ``clkload``, ``delaybuf``, and repair names on clock nets
     - 0
     - 805
     - 805
     - 195
   * - clock balance
     - ``clock_balance``
     - 0
     - 509
     - 509
     - 0
   * - synthesis
     - ``_N_``
     - 0
     - 0
     - 0
     - 3,637
   * - total
     -
     - 6,436
     - 15,487
     - 16,683
     - 3,832

The final total agrees with t9's final report (1,314 clock buffers and 15,369 timing repair buffers). Half of the buffers are hold buffers, nearly all added with the tree and mostly on scan inputs, where a chain links registers of different clock branches (Ruian-TMEM design review, finding T3). The resizer's log reports 3,873 hold buffers after the tree and 730 after global route, fewer than the databases hold, so buffer counts are taken from the database. The strips hold a tenth of the buffers. The 2,838 buffers of synthesis are removed before global placement.

In top run t13 ``scripts/buffer_count.tcl`` on the final database counts 12,304 buffers and 3,903 inverters among its 38,970 cells:

.. list-table:: Buffers and inverters of top run t13 by kind
   :header-rows: 1

   * - Kind
     - Buffers
     - Inverters
   * - repeaters in the strips
     - 2,342
     - 0
   * - other repair buffers
     - 3,839
     - 0
   * - port buffers
     - 1,446
     - 0
   * - hold buffers
     - 3,148
     - 0
   * - clock trunk
     - 20
     - 0
   * - clock tree
     - 703
     - 266
   * - clock balance
     - 806
     - 0
   * - synthesis
     - 0
     - 3,637

The trunk halves the balance buffers of top run t11 (1,568), and the hold buffers fall from the 4,600 of top run t9 to 3,148.

Clocking
========

The clock enters on the west edge and its trunk runs east along the channel between the rows. Branches run north and south through the 4 um column channels to the strips, where each partition has its clock pin on its pin edge, and to the west and east regions. Clock buffers and clock gates are LVT. Within each partition the clock tree is built by the partition's flow, and the top balances to the partitions' clock pins through their Liberty views. Skew at the port registers is part of sign-off.

Timing budgets
==============

Setup is closed at SS, 0.63 V, 100 C, and hold at both SS and FF, with 5% OCV on extracted parasitics.

Ports
-----

The west and east budgets are the requirements' external delays. The ready outputs belong to their interfaces. The reset port takes half the period, and the scan ports half the period of each mode, because in functional mode the scan inputs still reach the scan flops' SI pins. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The time left inside the block is the period less the external delay and the 33 ps setup uncertainty. Hold is checked with 8 ps uncertainty and zero external delay.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Direction
     - External delay (ps)
     - Left inside (ps)
   * - ``req_*`` except ``req_ready``
     - in
     - 500
     - 578
   * - ``req_ready``
     - out
     - 500
     - 578
   * - ``ord_*`` inputs
     - in
     - 550
     - 528
   * - ``ord_ready``, ``ord_release_ready``
     - out
     - 550
     - 528
   * - ``rsp_*``
     - out
     - 445
     - 633
   * - ``grant_*``
     - out
     - 550
     - 528
   * - ``rst_n``
     - in
     - 555
     - 523
   * - ``scan_*`` in ``func``
     - in, out
     - 555
     - 523
   * - ``scan_*`` in ``shift``
     - in, out
     - 5,000
     - 4,967

The ready outputs come from registers. The request inputs pass the format lookup (a 12-bit compare with the split and a field table read) before the skid buffer, which fits the 578 ps.

Partition boundary
------------------

Each crossing gives 65% of the period to the top and 35% to the bank, on both the request and the response side. That is 0.65 x 1,111 = 722 ps and 0.35 x 1,111 = 389 ps. Each partition input goes straight to a flip-flop and every output comes straight from one, so the bank's share covers one pin path and one register.

- The longest request crossing runs from the west region to bank 3, lanes 2 and 3, and the longest return crossing from bank 0 through the south strip to the east region and up to its selection. They were about 430 and 570 um on the first-cut 476 um die, and on the 410 um die they are about 370 and 430 um (Manhattan, from the plan).
- Repeated on M6 or M4 at SS, the first-cut lengths take 230 to 420 ps (planning figures), so these are upper bounds. On the return side, 722 - 33 - 420 = 269 ps remain for the 8:1 selection and the register setup. After placement repair in top run t6 (ideal clocks, bank views, so estimates), the worst request crossing has +428 ps and the worst return crossing +276 ps. After routing, the worst setup path of top run t9 lies inside the request crossbar and is not a crossing. In top run t13 setup passes at every corner after extraction, +6.6 ps at SS.
- The crossings in the strips are buffered wires. Retiming flops may go there only as one of the two spare latency stages.
- The top's timing sees the banks only through their Liberty views, so a project script times both levels flat.
- The SRAM read path inside the bank (macro read to the read data register) is timed on the typical view with the derate, so its slack is an estimate.

The grant crossing from the scoreboard grant register to the east register runs in the row channel and has a whole cycle, 1,111 - 33 = 1,078 ps, for about 380 um of wire.

Power
=====

- At the top, M8 and M9 carry only power, as a mesh over the whole die. M7 straps land on the partitions' M6 supply pins. The top's standard-cell rows in the strips and end regions use M1 and M2 rails, joined to the mesh by via stacks at the strap pitch, which take about a tenth of the strips' M4 and M6 tracks.
- Partitions use M1 to M6, with M5 straps over the macros' M4 supply pins.
- The top is fed at bumps on a 50 um array per rail. Each bump is modelled as the points where its 16 um pad covers the M9 straps, because one source point per bump concentrates the current and overstates the drop.

The static IR-drop limit of 3% per rail is split into **0.5%** for the partition, fed at its supply pins, and **2.5%** (17.5 mV at 0.7 V) for the top. The shares add because each level is analyzed alone. A cell in a partition sees the top's drop at the partition's pins plus the partition's own drop from those pins. The partition is small and fed over its whole area from M7, so its drop path is short, and the top carries the die's whole current from the bumps and takes the larger share. Bank run r13 signs off at 0.29% on each rail (2.04 mV on VDD at ``u_sram_1_1``, 2.02 mV on VSS). Top run t13 signs off at 1.93% on VDD (13.5 mV at ``u_bank_6``) and 1.73% on VSS (12.1 mV at ``u_bank_4``), fed at 104 points on each rail. Together the two levels stay within the 3% limit.

Power is analyzed with 2 mW per SRAM macro at full load, added to the power of the macro's typical Liberty view, so the 32 macros of the eight partitions carry 64 mW more than their views give (estimate). The array was planned at about 1.6 W/mm2, about 114 mW over the first-cut array of 0.071 mm2 (estimate). The row floorplan puts the same logic in an array of 0.046 mm2, so at the same power the density is about 2.5 W/mm2. The sign-off of top run t9 counts 278.9 mW, with each partition at bank run r11's 31.57 mW, so the partitions alone put 252.5 mW on the array, about 5.5 W/mm2. At that load the first top grid failed the top's share, and the grid below is sized from that run. The sign-off of top run t13 counts 279.1 mW, 252.47 mW of it in the partitions at bank run r13's 31.56 mW. The standard-cell activity comes from the workload run of the testbench.

Sign-off power
--------------

Both levels are analyzed at TT (0.7 V, 25 C) in mode ``func``, with the parasitics of the final layout. The sign-off simulates the testbench's ``workload`` run on the final netlist without cell delays, 2,163 cycles at 1.112 ns, and annotates every pin with the toggle rate and duty it saw there, so glitch power is left out. Leakage is part of each group and is also listed on its own.

.. list-table:: Power of bank run r13 (sign-off)
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Bank run r13
   * - Total
     - 31.56 mW
   * - Clock network
     - 0.72 mW
   * - Sequential
     - 0.79 mW
   * - Combinational
     - 2.15 mW
   * - Macro
     - 27.90 mW, the four SRAM macros
   * - 2 mW per macro
     - 8.00 mW of the macro group (19.90 mW from the macros' Liberty view)
   * - Leakage
     - 0.52 mW
   * - Annotated pins
     - 100% of 46,616 (at least 95%)
   * - Corner
     - TT, ``func``

.. list-table:: Power of top run t13 (sign-off)
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Top run t13
   * - Total
     - 279.1 mW
   * - Clock network
     - 5.95 mW
   * - Sequential
     - 6.07 mW
   * - Combinational
     - 14.60 mW
   * - Macro
     - 252.47 mW, the eight partitions at 31.56 mW each (bank run r13)
   * - 2 mW per macro
     - 64 mW over the 32 SRAM macros, inside the partitions' figures
   * - Leakage
     - 0.03 mW, the top's own cells only
   * - Annotated pins
     - 100% of 137,949 (at least 95%)
   * - Corner
     - TT, ``func``

At the top a partition is one macro with the total of its own sign-off run, so its leakage and its SRAM macros are in the macro group, and the other groups hold only the top's own 26.62 mW. Top run t13 counts the partitions at the total of bank run r13, built in the same ``make signoff``. The 2 mW per macro makes up 8 mW of the 31.56 mW of bank run r13 (25%) and 64 mW of the 279.1 mW of top run t13 (23%). Both figures are estimates, because the macros have only a typical Liberty view.

Static drop of top run t9
-------------------------

The sign-off of top run t9 gives 35.8 mV (5.11%) on VDD at bank 0 and 32.4 mV (4.63%) on VSS at bank 4. The top's analysis sees a partition as a block and draws its current at the centre of each of its M6 pin straps (x = partition origin + 41.445 um). A partition draws 45.1 mA per rail (31.57 mW at 0.7 V), 4.1 mA in each of its eleven pin straps. The partition's own grid is covered by its own sign-off.

To see where the drop builds up, we rebuilt the resistor network of the t9 database with ``write_pg_spice``, with the sheet and via resistances of the sign-off analysis and the sign-off's instance power, and solved it outside the sign-off tool. This is our own estimate, not sign-off. It reads 36.6 mV on VDD and 33.8 mV on VSS, 2.5% and 4% above the sign-off figures.

.. list-table:: Worst paths of the top run t9 grid (own estimate)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - VDD, bank 0 (mV)
     - VSS, bank 4 (mV)
   * - M9, from the bump to the M8 crossing
     - 17.2
     - 23.5 (M9 and M8)
   * - V8 and M8, to the M7 strap
     - 2.1
     - with M9
   * - V7 and M7, to the landing
     - 2.7
     - 4.3
   * - V6 landing on the bank's M6 pin
     - 4.0
     - 2.4
   * - M6 pin, from the landing to its centre
     - 10.7 (2.3 um)
     - 3.5 (1.0 um)
   * - Total
     - 36.6 (5.23%)
     - 33.8 (4.82%)
   * - Top rows, worst node
     - 20.9 (2.98%), channel
     - 26.2 (3.74%), west row end

The mesh carries about half of the VDD drop and 70% of the VSS drop. At 10.8 um a 16 um bump pad covers only one or two straps of its rail, so each bump's current leaves through one or two M9 straps. The landing part differs from bank to bank because the bank pitch (86.928 um) is not a multiple of the M7 pitch. The nearest VDD landing lay 0.6 um from the pin centre on bank 3 but 2.3 um on bank 0. The top rows fail as well. In the sign-off their worst nodes are 20.0 mV (2.85%) on VDD in the channel above bank 3 and 25.2 mV (3.61%) on VSS at the west row end beside bank 4, where the last M7 strap of each rail lay 8 to 9.5 um away.

Grid sizes
----------

.. list-table:: Top grid (``flow/tmem/pdn.tcl``)
   :header-rows: 1
   :widths: 22 22 22 34

   * - Straps
     - Top run t9
     - New grid
     - Placement
   * - M9, vertical
     - 1.6 um on 10.8 um
     - 1.6 um on 5.4 um
     - whole die, 1.1 um between the rails
   * - M8, horizontal
     - 1.6 um on 10.8 um
     - 1.6 um on 5.4 um
     - whole die, 1.1 um between the rails
   * - M7 over each partition
     - top straps on 10.8 um
     - 0.544 um on 1.8 um
     - from the partition's origin, one VSS-VDD pair across its centre line
   * - M7 elsewhere
     - 0.544 um on 10.8 um, offset 2.0 um
     - 0.544 um on 10.8 um, offset 9.856 um
     - one VSS-VDD pair at the west row end

Pitches are per rail. The via cut pitches (V6 0.34 x 0.08 um, V7 0.08 um, V8 0.114 um) are those of top run t9. The sizes follow from the sign-off's resistances (0.38 ohm/sq on M6, 0.401 ohm/sq on M7 to M9, 8.2 ohm per V6 cut) and the 4.1 mA per pin strap:

- Landing. A 0.288 um M6 pin strap is 1.32 ohm/um, and the six V6 cuts under a 0.544 um M7 strap are 1.37 ohm. At 10.8 um the nearest landing was up to 2.3 um from the centre, 1.37 + 2.3 x 1.32 = 4.4 ohm, and landing and pin took 14.7 mV on bank 0. On 1.8 um from the partition's origin the nearest strap of each rail lies 0.36 um from the centre (1.85 ohm), and with the rail's straps every 1.8 um on both sides in parallel the landing comes to about 0.7 ohm, 3 mV, the same on every partition.
- Width. The kit's M7 width table ends at 0.544 um, and the DRC deck flags M7 wider than 0.64 um (M7.W.2), so the landing grows by strap count.
- Mesh. Straps of width w on pitch p act as a sheet of R x p / w per rail. At 0.401 ohm/sq, 1.6 um on 5.4 um gives 1.35 ohm/sq, half the 2.71 ohm/sq of 10.8 um, and a 16 um pad covers three straps of its rail. M8 and M9 now cover 59% of their layers.
- Row ends. M1 and M2 rails together are 28 ohm/um, so a rail end fed from one side drops fast. The M7 offset puts a pair at 86.26 to 88.09 um, inside the west row end (88.24 um) and 2 um short of bank 0. At the east end the first pair is at 442.7 to 444.5 um, with the rows starting at 436.0 um.

Drop estimate for the new grid
------------------------------

We removed the grid from the top run t9 database, rebuilt it once with the t9 grid script and once with the new one, and solved both with the same model, power and bump feed points (``scripts/bump_sources.py`` on each database). The t9 placement and signal routing are kept, so the signals overlap the new M7 over the partitions, which the supply analysis ignores. The figures are our own estimate. The sign-off of top run t13 on this grid gives 1.93% on VDD at bank 6 and 1.73% on VSS at bank 4.

.. list-table:: Worst drop, own estimate on the top run t9 database (% of 0.7 V)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Worst node
     - VDD, t9 grid
     - VDD, new grid
     - VSS, t9 grid
     - VSS, new grid
   * - Partitions
     - 5.23 (bank 0)
     - 1.98 (bank 6)
     - 4.82 (bank 4)
     - 1.78 (bank 4)
   * - Rows, west end
     - 2.90
     - 0.91
     - 3.74
     - 0.98
   * - Rows, east end
     - 1.99
     - 1.49
     - 2.35
     - 1.57
   * - Rows, strips and channel
     - 2.98
     - 1.15
     - 3.66
     - 1.59

The VDD margin to 2.5% is about 0.5% in this estimate. Most of what is left (about 9 mV on bank 6) lies in the M8 and M9 mesh between the bumps and the partition's centre line, and M8 and M9 already cover 59% of their layers. The sign-off's feed points follow the M9 straps, so they were generated again from the routed database of top run t10 on this grid, 104 points on each rail, and the sign-off of top run t13 reads them.

M7 use
------

M8 and M9 stay power only. M7 has 0.064 um tracks. A 0.544 um strap blocks 0.72 um of track centres (its width, the 0.072 um wide-wire spacing and half a 0.032 um wire on each side), 11.25 tracks, so a VSS-VDD pair blocks 22.5 tracks.

.. list-table:: M7 tracks blocked by power
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Top run t9
     - New grid
   * - Outside the partitions
     - 13.3% (22.5 of 168.75 per 10.8 um)
     - 13.3%
   * - Over the partitions
     - 13.3%
     - 80% (22.5 of 28.1 per 1.8 um)

The top's signals hardly use M7 over the partitions. In top run t9, 1,045 um of its 55,390 um of M7 signal wire lay over them (49 nets), and 20% of the tracks stay free there. Top run t13 has 69,616 um of wire on M7, and how much of it lies over the partitions is not recorded.

Verification
============

The interface specification and a reference model come before the RTL. The top-level testbench checks all responses and grants against the model (a memory updated in bank service order, and the ordering rules) and tests the partitions where they stand. A run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - sustained conflict-free traffic, four accesses and two checks per cycle with releases. Prints ``FIGURE access_rate``, ``FIGURE order_rate`` and ``FIGURE load_latency``, and gives the activity for power. Passes at 4.0 accesses and 2.0 checks per cycle with all conflict-free loads at 7 cycles
   * - ``conflicts``
     - ports meeting on one bank, round-robin order and the latency added by waiting
   * - ``hazards``
     - atomic then load, atomic then formatted load, formatted store then load and atomic then atomic on one word, at bank distances 1, 2 and 3, and on two ports in one cycle. Back-to-back requests in one bank, a store or atomic to a word then a load or atomic of it at distances 1 to 4 with requests to other words between, on one port and on two or three ports in one cycle
   * - ``atomics``
     - every atomic op under partial masks, with signed and unsigned limits
   * - ``formats``
     - all conversions in both directions, all components, rounding cases and special values
   * - ``config``
     - split at 0, 2047, 2048 and 4095, a packet beside other requests and behind requests in flight, two packets in one cycle
   * - ``ordering``
     - dependencies, sequence wrap, allocation, oldest-first pick with several entries grantable at once, ``ord_ready`` with two and one entries short of full, duplicate and stray releases, and the sequence-span assertion. Quads whose stores wait behind the other ports are released when the store is acknowledged, and the next quad's load on another port must find the data. A raster-order blend of sixteen quads at four pixels follows the same rule
   * - ``release_race``
     - a release and an overlapping check in one cycle, then a younger check given the freed entry
   * - ``reset``
     - reset in mid-traffic with the scoreboard full, granted entries held and the skid buffers full, a release during reset and in the first cycle after it, and a request in the first cycle after reset. One-cycle and four-cycle resets with requests and checks offered in every cycle, where the transfers of the first reset cycle must give no response or grant and the offers waiting when the readies return must be served
   * - ``random``
     - a random mix of all ops, checks and releases on all ports, against the model
   * - ``sender_rules``
     - the testbench's sender rule checks (sequence order, sequence span, release of a held grant), each of which must catch one breach made on purpose, and the block's outcome of each breach. Passes only when every check has fired exactly once

The sign-off goals take ``access_rate`` at least 4.0, ``order_rate`` at least 2.0, the largest ``load_latency`` over the runs at most 9, and the spread of ``load_latency`` over the runs at zero.

Beside the testbench the project runs a four-state simulation in Icarus in which no control output is unknown after reset, a scan shift simulation through every chain, flat timing across both levels, the Vt count, and a CI check of the placed design against the floorplan and scan targets.

Protocol models
---------------

The scoreboard protocol and the bank pipeline are model-checked in Murphi (rumur) before their RTL is written, by ``make model``, outside CI. Each model is at the smallest size at which requests collide, and each counterexample has become a directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Content and size
     - Checks
   * - ordering protocol model
     - the dispatcher and the scoreboard cycle by cycle, exchanging checks, grants, releases and reset, with the scoreboard's tables (valid, granted, dependency rows, age, count, input registers). Three entries, two check and two release lanes, one position with two groups, sequences modulo 8 within a span below 4, and a dispatcher with five tags. A message that a state does not expect is an error
     - no quad is granted while an older overlapping quad is unreleased or still waiting, no accepted check finds the scoreboard full, and every held check is granted once the dispatcher releases (checked by letting the dispatcher stop and drain from any state)
   * - bank pipeline model
     - one bank cycle by cycle from a2 to a5, with the write register, the merge at a4, the byte mux and only the bypasses stated here. One lane of two bytes with values 0 and 1, word 0 tracked and word 1 written by stores only, and load, masked store and masked atomic add
     - every load and atomic returns the value of sequential execution in bank order, and the macro equals that memory whenever the pipeline is empty

On 4 threads the ordering model explores 181,248 states in about 40 s and the bank model 1,182,384 states in about 60 s. Both stay under the five-minute limit that ``make model`` enforces. ``make model-faults`` builds each fault below back into a copy of its model and fails unless every copy ends in a counterexample.

The models leave out these points:

- The oldest-first pick is not model-checked. At three entries the age order is never visible, because ``ord_ready`` needs two unreserved entries and two grantable entries are then always in index order. A four-entry run had 1.64 million states after 8.5 minutes and did not finish. The ``ordering`` run covers the pick with several entries grantable at once.
- Release ids of ``SB_DEPTH`` or more, releases of entries that the dispatcher does not hold, and a release in the same cycle as its ``grant_valid``.
- Position and tag widths, configuration packets and depths of 24 to 40. The rules depend on the depth only through the ready threshold of two.
- In the bank, byte values above 1 (three values reached 99 million states in 10 minutes without finishing), every atomic except add, the conversions (a formatted store is a masked store there), the other lanes and ports, arbitration, reset and the write-enable forcing in scan.
- Memory accesses of granted quads. The ordering model has no memory and the bank model no ports, so the rule that a quad is released only after its loads, stores and atomics have been answered is covered for stores by the ``ordering`` run alone, and for loads by no run.

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Case
     - Fault put back
     - Failing case
     - Directed test
   * - O1
     - ``ord_ready`` from free entries
     - pairs of checks in two consecutive cycles with three entries free, and the second pair finds no entry
     - ``ordering``, pairs offered every cycle two and one short of full
   * - O2
     - a duplicate release counted twice
     - one granted entry released on both lanes, then pairs in the next two cycles, and the second pair finds one entry for two checks
     - ``ordering``, duplicate release two short of full
   * - O3
     - new row not masked with the same-cycle release
     - a release of entry 0 and a check at its position in one cycle, and the check is never granted
     - ``release_race``
   * - O4
     - releases accepted in reset, no drop rule
     - a release for a grant made before reset frees the entry of a quad granted after it, and a younger quad at that position runs beside it
     - ``reset``
   * - B1
     - no byte mux for the write one ahead
     - masked store, then a load of the word in the next bank cycle returns the old byte
     - ``hazards``, distance 1 and two ports in one cycle
   * - B2
     - no merge at a4
     - store, one idle cycle, load
     - ``hazards``, distance 2
   * - B3
     - macros written from the write register at a6
     - store, two idle cycles, load
     - ``hazards``, distance 3, and back to back with other words between at distances 1 to 4

Flow runs
---------

The floorplan and budgets are checked by bank placement timing (runs r1 to r6), the bank's routing to GDS (run r6), the bank's floorplan check and early sign-off in CI, scoreboard synthesis at ``SB_DEPTH`` 24, 32 and 40, and the top runs below. Each finding of the design review names the run or test that covers it (Ruian-TMEM design review).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - top run t6, placement
     - +1.5 ps of setup slack at SS after placement repair, on ideal clocks with the bank views (estimate). Global route of the placement has no overflow at 16.9% of the resources.
   * - top run t9, global route
     - no overflow at 20.9% of the resources. Setup -3.6 ps and hold -20.1 ps at the flow's figures, after hold repair stopped at its cap.
   * - top run t9, final and sign-off
     - detailed route left 107 violations at its cap of four passes. After extraction, setup -55.0 ps at SS (189 endpoints) and hold -24.2 ps at SS and -22.5 ps at FF. Register clock arrivals spread 125.1 ps at SS and 108.5 ps at FF, against 55.6 ps. Static IR drop is 5.11% on VDD and 4.63% on VSS against the top's share of 2.5%.
   * - flat timing, top run t9 with bank run r11
     - top setup -55.0 ps at SS, hold -26.5 ps at FF in ``func`` and -26.1 ps at SS in ``shift``. Inside the banks, flat timing equals the bank alone.
   * - ``make signoff``, bank run r13 and top run t13
     - one command from an empty build folder, 3 h 27 min on 15 cores and 48 GB. Bank run r13 repeats bank run r12 in every sign-off figure.
   * - bank run r13, sign-off
     - SIGNOFF PASS without the timing ECO (29 checks passed), and a ``--release`` run passes as well. Setup +83.7 ps at SS, hold +39.3 ps at SS, +24.1 ps at TT and +13.5 ps at FF, register spread 19.0 ps at SS and 13.0 ps at FF, and IR drop 0.29% against the bank's share of 0.5%.
   * - top run t13, sign-off
     - 26 checks pass, among them routing, DRC, LVS, equivalence, the grid, structure and every testbench run on the final netlists. Load latency is 7 cycles in every testbench run on the RTL. Setup passes in both modes at every corner (+6.6 ps at SS) and port skew passes (36.7 ps at SS). Hold reads -14.7 ps at SS on 2 endpoints and -12.3 ps at FF on 31, on inputs into request-entry registers. Ten pins exceed the slew limit at SS, and clock slew at TT reaches 73.1 ps on 15 pins. Static IR drop is 1.93% on VDD and 1.73% on VSS against the top's share of 2.5%.
   * - top run t13, project checks
     - register arrivals spread 63.5 ps at SS and 42.0 ps at FF, against 55.6 ps. Scan shift finds all 13,206 flops on the 40 chains, the four-state reset simulation passes on the RTL and both final netlists, and the outline and floorplan checks pass.
   * - flat timing, top run t13 with bank run r13
     - setup passes. Hold -15.9 ps in ``func`` and -15.3 ps in ``shift`` at SS, -9.9 ps in ``func`` and -9.1 ps in ``shift`` at FF. Inside the banks, flat timing equals the bank alone.
   * - top run t13f, t13 after two rounds of the timing ECO, sign-off
     - every check passes but the record, which held t13's hold; after t13f's figures were recorded, the ``--release`` run ends in SIGNOFF PASS (30 passed). Setup +8.3 ps at SS, hold +24.4 ps at SS, +15.2 ps at TT and +9.0 ps at FF, no pin over the slew limit, clock slew 53.5 ps at TT, port skew 23.5 ps, IR drop 1.93% on VDD, 279.2 mW.
   * - top run t13f, project checks and flat timing with bank run r13
     - register arrivals spread 52.3 ps at SS and 41.4 ps at FF. Flat timing passes at SS and FF in both modes (hold +24.4 ps at SS, +9.0 ps at FF). Scan shift finds all 13,206 flops on the 40 chains and the four-state reset simulation passes on its netlist; neither netlist nor GDS holds an SLVT cell.
   * - ``make signoff`` with one ECO round, bank run r14 and top run t14
     - one command on a clean clone of d854cde, 3 h 9 min. Bank run r14 repeats r13 and passes sign-off. The top's layout departs from t13's at the clock balance, and the routed register spread is 89.7 ps at SS before the ECO.
   * - top run t14, sign-off and project checks
     - SIGNOFF FAIL (26 checks passed). Setup -82.5 ps at SS on ``rst_n`` behind a slew buffer that the ECO added, hold -2.9 ps at FF, clock slew 77.9 ps at TT on 8 pins, one pin over the slew limit at SS. Register spread 68.2 ps at SS and 44.7 ps at FF. IR drop 1.93%, 279.3 mW.

Top run t13 was therefore not signed off: its sign-off run failed the electrical check (slew) and left slack (hold) and clocks (clock slew) open, and the project's clock report and flat timing failed on the spread at SS and on hold. The timing ECO on its routed database, with the extracted parasitics and only the changed nets routed again, repaired them in two rounds (t13e and t13f), and the top is signed off on t13f. ``make signoff`` runs that ECO as a step of its own since, but has not yet run as one command with it. What is still open stands on the pending list with its figure. The two constant ``grant_id`` bits that top run t9 reported are listed as allowed constant outputs (Ruian-TMEM interface specification, section Top ports).
