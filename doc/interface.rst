===================================
Ruian-TMEM interface specification
===================================

Ruian-TMEM is seen through four interfaces on one clock. The load-store pipeline sends quad accesses on the ``req_`` ports of the west edge and receives read data and store acknowledgements on the ``rsp_`` ports of the east edge. The fragment dispatcher sends ordering checks and releases on the ``ord_`` ports of the west edge and receives grants on the ``grant_`` ports of the east edge. Scan uses the ``scan_`` ports. This document gives what is seen at these ports and in the block's registers, cycle by cycle, as the testbench checks it.

Conventions
===========

- All ports are synchronous to the rising edge of ``clk``.
- A transfer on a valid/ready pair takes place in the cycle in which both are high. We call it the handshake cycle h. It is captured at the edge that ends cycle h, and a result "in cycle h+N" is shown by an output register during cycle h+N.
- An offer may change or be withdrawn while its ready is low.
- Responses and grants have no ready. The receiver must take them in the cycle they are shown.
- Ports are packed vectors with port or lane 0 in the low bits. A field of width W for port p is at bits W*p+W-1 down to W*p. Lane l of port p's data is ``req_data[128p+32l+31:128p+32l]``, and bit b of a port's mask enables byte b of its 128-bit word, so lane l owns mask bits 4l to 4l+3.
- Data outputs are don't-care in a cycle in which their valid is low.
- No register can be read back. Configuration is write-only.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 44 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge, budget
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns in ``func``, 10 ns in ``shift``
     - west
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
     - west, in 555 ps
   * - ``req_valid``
     - in
     - 4
     - request valid, one per access port
     - west, in 500 ps
   * - ``req_ready``
     - out
     - 4
     - request ready, one per access port, registered
     - west, out 500 ps
   * - ``req_op``
     - in
     - 4 x 4
     - op code (table Op codes)
     - west, in 500 ps
   * - ``req_addr``
     - in
     - 4 x 11
     - quad address, bank in bits 2:0
     - west, in 500 ps
   * - ``req_field``
     - in
     - 4 x 3
     - image-block field
     - west, in 500 ps
   * - ``req_component``
     - in
     - 4 x 2
     - half (bit 0) or byte (bits 1:0) of each lane for formatted accesses
     - west, in 500 ps
   * - ``req_data``
     - in
     - 4 x 128
     - store, atomic operand or configuration data, four lanes of 32 bits
     - west, in 500 ps
   * - ``req_mask``
     - in
     - 4 x 16
     - byte mask of stores and atomics
     - west, in 500 ps
   * - ``req_tag``
     - in
     - 4 x 8
     - tag, returned on ``rsp_tag``
     - west, in 500 ps
   * - ``rsp_valid``
     - out
     - 4
     - response valid, one cycle per load, store or atomic, on the requesting port
     - east, out 445 ps
   * - ``rsp_data``
     - out
     - 4 x 128
     - read data, old values for an atomic, zero for a store
     - east, out 445 ps
   * - ``rsp_tag``
     - out
     - 4 x 8
     - the request's tag
     - east, out 445 ps
   * - ``ord_valid``
     - in
     - 2
     - check valid, one per check lane
     - west, in 550 ps
   * - ``ord_ready``
     - out
     - 1
     - check ready for both lanes, registered
     - west, out 550 ps
   * - ``ord_position``
     - in
     - 2 x 12
     - quad position in the tile
     - west, in 550 ps
   * - ``ord_sequence``
     - in
     - 2 x 16
     - primitive sequence, modulo 2^16
     - west, in 550 ps
   * - ``ord_group``
     - in
     - 2 x 2
     - raster-order group
     - west, in 550 ps
   * - ``ord_tag``
     - in
     - 2 x 8
     - tag, returned on ``grant_tag``
     - west, in 550 ps
   * - ``ord_release_valid``
     - in
     - 2
     - release valid, one per release lane
     - west, in 550 ps
   * - ``ord_release_id``
     - in
     - 2 x 6
     - entry to release, as given by ``grant_id``
     - west, in 550 ps
   * - ``ord_release_ready``
     - out
     - 1
     - release ready for both lanes, low only around reset
     - west, out 550 ps
   * - ``grant_valid``
     - out
     - 2
     - grant valid per grant lane (00, 01 or 11)
     - east, out 550 ps
   * - ``grant_id``
     - out
     - 2 x 6
     - scoreboard entry of the granted quad
     - east, out 550 ps
   * - ``grant_tag``
     - out
     - 2 x 8
     - the check's tag
     - east, out 550 ps
   * - ``scan_en``
     - in
     - 1
     - low in ``func``, high in ``shift``
     - north and south, in 555 ps (``func``), 5 ns (``shift``)
   * - ``scan_in``
     - in
     - 40
     - chain inputs, bits 4b+3:4b for bank b, 39:32 for the top
     - north and south, as ``scan_en``
   * - ``scan_out``
     - out
     - 40
     - chain outputs, numbered as ``scan_in``
     - north and south, out 555 ps (``func``), 5 ns (``shift``)

Budgets are external delays against ``clk``. Inputs are driven by ``BUFx4_ASAP7_75t_R``, outputs load 4 fF, setup uncertainty is 33 ps and hold uncertainty 8 ps. How the remaining time is used inside the block is given in the Ruian-TMEM specification, section Timing budgets.

``grant_id`` and ``ord_release_id`` are 6 bits a lane for every accepted depth. Entries are numbered 0 to ``SB_DEPTH`` - 1, and the largest accepted depth, 40, needs 6 bits, so the ports do not change when the depth is set anywhere from 24 to 40. At the built depth of 24 the top bit of each grant lane's id (``grant_id[5]`` and ``grant_id[11]``) is always 0, and both outputs are tied to 0 in the final netlist. The sign-off configuration lists the two as allowed constant outputs for this reason. This paragraph was added after RTL freeze because the sign-off report of top run t9 flagged the two constant outputs. The RTL and the ports are unchanged.

Partition ports
===============

Each ``tmem_bank`` has these ports. Every input goes straight to a flip-flop and each output comes straight from one. Functional ports have an external delay of 722 ps (65% of the period, the top's share) on both inputs and outputs. All signal pins are on the partition's north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's reset register, registered once more in the bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and the bank's four chains (``scan_out`` tied low in the RTL, chains stitched by the flow)
   * - ``req_valid``
     - in
     - 1
     - request valid, no ready (the top's arbiter sends at most one request per cycle)
   * - ``req_op``
     - in
     - 4
     - op code
   * - ``req_word``
     - in
     - 8
     - bank word, quad address bits 10:3
   * - ``req_format``
     - in
     - 2
     - bank format code, resolved at the top
   * - ``req_component``
     - in
     - 2
     - half or byte select
   * - ``req_data``, ``req_mask``
     - in
     - 128, 16
     - lane data and byte mask
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 128
     - response of a load or atomic, for one cycle

A request presented to the bank in cycle c is captured at the edge ending c (a2), and a load or atomic has ``rsp_valid`` high in cycle c+4, from the output register loaded at a5. The top captures ``rsp_data`` at a6. The top does not use the bank's ``rsp_valid``, because its return crossbar carries each response's port, bank and tag from a1. A store's acknowledgement comes from that pipeline alone, and the bank gives no response for it. The request carries 161 bits and the response 129.

The bank treats every atomic as ``RAW`` whatever ``req_format`` holds, and format code 3 as ``RAW``.

Op codes
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - ``req_op``
     - Name
     - Response
     - Effect
   * - 0
     - ``LOAD``
     - read data
     - formatted by region and field
   * - 1
     - ``STORE``
     - acknowledgement, zero data
     - formatted by region and field, written under the mask
   * - 2
     - ``CONFIG``
     - none
     - writes the configuration registers, never reaches a bank
   * - 3
     - ``EXCHANGE``
     - old values
     - atomic, writes the operand
   * - 4 to 7
     - reserved
     - none
     - accepted, no effect
   * - 8
     - ``ADD``
     - old values
     - atomic, old + operand modulo 2^32
   * - 9, A
     - ``SMIN``, ``SMAX``
     - old values
     - atomic, signed minimum or maximum
   * - B, C
     - ``UMIN``, ``UMAX``
     - old values
     - atomic, unsigned minimum or maximum
   * - D, E, F
     - ``AND``, ``OR``, ``XOR``
     - old values
     - atomic, bitwise

An op is atomic when it is ``EXCHANGE`` or its bit 3 is set.

Format codes
============

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Code
     - Field format (configuration)
     - Sent to the bank as
     - Bank format (``req_format``)
   * - 0
     - fp32
     - ``RAW``
     - ``RAW``
   * - 1
     - fp16x2
     - ``FP16X2``
     - ``FP16X2``
   * - 2
     - unorm8x4
     - ``UNORM8X4``
     - ``UNORM8X4``
   * - 3
     - reserved, acts as fp32
     - ``RAW``
     - never sent, treated as ``RAW``

Requests and responses
======================

Acceptance
----------

Each access port has a two-entry skid buffer. ``req_ready[p]`` is registered and is high in a cycle when the buffer holds at most one entry at its start and the block is out of reset. A port whose head leaves each cycle therefore takes one request per cycle. A request accepted in cycle h enters the buffer at the edge ending h, and its format is resolved then against the configuration registers as they are during cycle h.

- ``LOAD`` and ``STORE`` at an address below the effective split take the format of their field (``req_field``). At or above the split they are ``RAW``.
- Atomics are always ``RAW``, in either region.
- ``CONFIG`` and reserved ops are consumed at the crossbar. They take no skid buffer entry and no bank cycle, and give no response.

Bank arbitration
----------------

In every cycle the heads of the four skid buffers compete for their banks, and the winners are loaded into the bank request registers at the edge ending the cycle (a1 for a request that has not waited).

- For each bank, the candidates are the ports whose head addresses that bank (``req_addr`` bits 2:0).
- Each bank has a two-bit round-robin pointer, reset to 0. The winner is the first candidate in the order pointer, pointer+1, pointer+2, pointer+3, modulo 4.
- After a win the pointer becomes the winner + 1, modulo 4. Without a candidate it is unchanged.
- A losing head stays at its buffer head and competes again in the next cycle. Only the head of a port competes, so a port never has requests at two banks in one cycle.

Timing
------

A request that wins arbitration in cycle d is loaded into the bank request register at the edge ending d and into the bank input register at the edge ending d+1. A load, store or atomic then has ``rsp_valid[p]`` high in cycle d+6 on its port p. A request accepted in cycle h and never made to wait wins at the edge ending h+1, so its response is in cycle h+7. Each cycle of waiting, at the head or behind it, adds one cycle.

- ``rsp_valid[p]`` is high for one cycle per load, store or atomic, and ``rsp_tag[p]`` equals the request's ``req_tag``.
- A store's response is its acknowledgement, and its ``rsp_data`` is all zero.
- Configuration packets and reserved ops give no response.
- A port's requests leave its buffer in order and all bank pipelines have the same length, so the responses of one port come back in the order of its requests. A port never gets two responses in one cycle.

Store acknowledgement
---------------------

A store acknowledged in cycle k won its bank in cycle k-6. A load or atomic on any port whose handshake is in cycle k or later is therefore served after the store and sees its bytes. A load on another port accepted before cycle k may reach the bank first, because the store may still be waiting at its skid buffer head behind other ports (One word in consecutive cycles). In the same way, a load or atomic whose response is shown in cycle k won its bank in cycle k-6, and a store on any port whose handshake is in cycle k or later cannot change its data.

The sender must therefore wait for responses and acknowledgements wherever accesses on different ports must stay in order:

- A quad is released (``ord_release_valid``) only after the responses of all its loads and atomics and the acknowledgements of all its stores have been shown. On any port, the next quad at the position then sees the quad's stores and cannot change the data of the quad's loads.
- A compute barrier is passed only after the responses of all loads and atomics and the acknowledgements of all stores from before the barrier have been shown. On any port, an access from after the barrier then sees the stores from before it and cannot change the data of the loads from before it.

Bank execution
--------------

Each bank executes its requests one per cycle in the order in which they won arbitration. Each request sees the full effect of every earlier request to the same word, whatever the distance between them (Meeting requests). The block therefore behaves as a memory updated in bank service order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bank format
     - ``LOAD``, lane l of the response
     - ``STORE``, lane l of the word
   * - ``RAW``
     - lane l of the word
     - lane l of ``req_data``, bytes with the mask set
   * - ``FP16X2``
     - fp32 of half c of lane l, c = ``req_component[0]`` (0 for bits 15:0, 1 for 31:16)
     - fp16 of lane l of ``req_data`` into half c, bytes 4l+2c and 4l+2c+1 where the mask is set
   * - ``UNORM8X4``
     - fp32 of byte c of lane l, c = ``req_component[1:0]``
     - unorm8 of lane l of ``req_data`` into byte c, byte 4l+c where the mask is set

Loads ignore ``req_mask`` and always return four lanes. ``RAW`` accesses ignore ``req_component``, and ``FP16X2`` ignores its bit 1. A byte that a store does not write keeps its value. Memory contents are undefined after reset, and a load of a word not written since reset returns undefined data.

Atomics
-------

An atomic works on each of the four lanes as a 32-bit value. With ``old`` the lane's current value and ``operand`` lane l of ``req_data``, the new value is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Op
     - New value
   * - ``EXCHANGE``
     - operand
   * - ``ADD``
     - old + operand modulo 2^32
   * - ``SMIN``, ``SMAX``
     - the smaller or larger as two's complement values
   * - ``UMIN``, ``UMAX``
     - the smaller or larger as unsigned values
   * - ``AND``, ``OR``, ``XOR``
     - bitwise of old and operand

The new value is written under ``req_mask``, and a byte whose mask bit is low keeps its old value. The response holds the old values of all four lanes (128 bits), whatever the mask. ``req_field`` and ``req_component`` are ignored.

Conversions
-----------

fp16 to fp32 (formatted load) is exact.

- Normal values keep their sign and value. Subnormal fp16 values are normalized (0x0001 gives 0x33800000).
- Zeros and infinities keep their sign.
- A NaN with mantissa m gives {s, 8'hFF, 1'b1, m[8:0], 13'b0}, so the quiet bit is set and the low payload kept (0x7C01 gives 0x7FC02000).

unorm8 to fp32 (formatted load) gives the nearest fp32 value of k/255. The binary expansion of k/255 repeats the eight bits of k, so a tie never occurs. 0 gives 0x00000000, 1 gives 0x3B808081, 128 gives 0x3F008081 and 255 gives 0x3F800000.

fp32 to fp16 (formatted store) rounds to nearest, ties to even.

- A result that is above the fp16 range after rounding gives an infinity of its sign (0x477FF000, 65520, gives 0x7C00, and 0x477FEFFF gives 0x7BFF).
- Results below the fp16 normal range become fp16 subnormals or zero, rounded to nearest even (0x33000000, 2^-25, gives 0x0000, and 0x33000001 gives 0x0001).
- fp32 subnormal inputs give a zero of their sign. Infinities keep their sign.
- A NaN with mantissa m gives {s, 5'h1F, 1'b1, m[21:13]} (0x7F800001 gives 0x7E00).

fp32 to unorm8 (formatted store):

- NaN gives 0.
- x at or below zero, including -0 and -inf, gives 0.
- x at or above 1.0, including +inf, gives 255.
- Otherwise the result is x * 255 rounded to nearest, ties to even. The only exact tie is x = 0.5 (127.5), which gives 128. 0x3EFFFFFF gives 127.

Configuration
=============

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Register
     - Width
     - Reset
     - Use
   * - split
     - 12
     - 0
     - quad addresses below min(split, 2048) are image-block, the rest workgroup. Values above 2048 act as 2048, so split 0 makes all memory workgroup and 2048 all image-block
   * - field formats
     - 8 x 2
     - all 0 (fp32)
     - format code of field f in bits 2f+1:2f

Packet
------

A configuration packet is a request with ``req_op`` = 2. Only its data is used.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits of the port's ``req_data``
     - Meaning
   * - 11:0
     - split
   * - 15:12
     - ignored
   * - 31:16
     - field formats, field f in bits 16+2f+1:16+2f
   * - 127:32
     - ignored

``req_addr``, ``req_field``, ``req_component``, ``req_mask`` and ``req_tag`` of a packet are ignored. A packet needs ``req_ready`` of its port but never enters the skid buffer, and gives no response.

Timing
------

A packet accepted in cycle h writes both registers at the edge ending h. Requests accepted in cycle h on any port, or earlier, use the old setting. Requests accepted in cycle h+1 or later use the new one. When two or more packets are accepted in one cycle, the one on the highest-numbered port writes both registers and the others have no effect.

Ordering scoreboard
===================

Visible state
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 44

   * - State
     - Size
     - Reset
     - Changed
   * - entry valid
     - 1 per entry
     - 0
     - set when a check is written, cleared by an applied release
   * - entry granted
     - 1 per entry
     - 0
     - set at the end of the cycle in which the entry is picked, cleared by an applied release
   * - position, sequence, group, tag
     - 12, 16, 2, 8 per entry
     - none
     - written with the entry
   * - dependency row
     - one bit per other entry
     - none
     - written with the entry, column cleared in every row by an applied release
   * - age matrix
     - N(N-1)/2 bits
     - none
     - written at allocation, so every valid entry is older than the new one
   * - unreserved count
     - 0 to ``SB_DEPTH``
     - ``SB_DEPTH``
     - every cycle (Flow control)
   * - check and release input registers
     - 2 lanes each
     - empty
     - at the handshake edge
   * - grant register and east grant register
     - 2 lanes each
     - empty
     - at the pick edge and one cycle later

The dependency row and age bits of a free entry are never read, so they have no reset and may be unknown after power-up. ``SB_DEPTH`` is 24, and may be set from 24 to 40. Entries are numbered 0 to ``SB_DEPTH`` - 1, and ``grant_id`` and ``ord_release_id`` name them.

Checks and allocation
---------------------

Check lane i transfers in cycle h when ``ord_valid[i]`` and ``ord_ready`` are high. The lanes are independent, and either or both may be valid. A check accepted in cycle h is in the west input register during cycle h+1, is compared and allocated in that cycle, and is written at the edge ending h+1.

- The checks of one cycle take the lowest-numbered free entries, lane 0 first. If only lane 1 is valid, it takes the lowest.
- An entry is free when it is not valid at the start of the compare cycle. An entry freed in cycle t can be allocated from cycle t+1.

Dependencies
------------

Entry j becomes a dependency of a new check c when all of these hold in the compare cycle:

- j is valid at the start of the cycle and is not freed by a release applied in that cycle
- j has the same position and the same group as c
- j is older by sequence, that is (sequence of c - sequence of j) modulo 2^16 lies in 1 to 2^15 - 1

The two checks of one cycle are compared with each other by the same rule, in both directions, so lane 0 depends on lane 1 when lane 1's sequence is older. Equal sequences make no dependency. A granted entry remains a dependency until it is released. Only the new entry's row is written, so an entry already held never gains a dependency on a later check.

Age and grants
--------------

An entry allocated earlier is older, and of two allocated in one cycle, lane 0's is older. In each cycle the entries that are valid, not granted and have an empty dependency row, all as at the start of the cycle, are grantable. Up to two of them are picked, oldest first.

- The picked entries get their granted flag, and the scoreboard grant register, at the edge ending the pick cycle p. The east register shows them in cycle p+2.
- The older picked entry goes to grant lane 0 and the other to lane 1, so ``grant_valid`` is 00, 01 or 11.
- ``grant_id`` is the entry number and ``grant_tag`` the check's ``ord_tag``. Both are meaningful only in a lane whose ``grant_valid`` is high.
- A check accepted in cycle h with no dependency and no older grantable entry is picked in h+2 and has ``grant_valid`` high in cycle h+4.
- A check whose last dependency is released with its handshake in cycle t has its row empty from cycle t+2 and can be granted in cycle t+4 at the earliest.

Releases
--------

Release lane i transfers in cycle t when ``ord_release_valid[i]`` and ``ord_release_ready`` are high. ``ord_release_ready`` is high whenever the block is out of reset. The release is in the west input register during cycle t+1 and is applied at the edge ending t+1.

- If the named entry is valid and granted at the start of cycle t+1, the release clears its valid and granted flags and its column in every dependency row.
- Otherwise the release is ignored. That covers a free entry, an entry that is valid but not granted, and an id of ``SB_DEPTH`` or more.
- When both lanes name one entry, it is freed once.

Flow control
------------

The unreserved count starts at ``SB_DEPTH``. In every cycle

    count after the edge = count - checks accepted in the cycle + distinct entries freed by releases applied in the cycle

and ``ord_ready`` in the next cycle is high when the count after the edge is at least 2 and the block is out of reset. A check therefore reserves its entry when it is accepted, before it is written, and ``ord_ready`` high always guarantees entries for two checks. A release accepted in cycle t raises the count at the edge ending t+1, so its effect on ``ord_ready`` is seen from cycle t+2. With only one unreserved entry, ``ord_ready`` stays low, so a single check is not accepted either.

Sender rules
------------

The block checks none of these rules. The testbench asserts the first three on the sender's side.

- The sequences of all quads in flight, from check to release, lie within a span below 2^15.
- Checks of one position and group are sent in sequence order. A check must not be older by sequence than a check at its position and group that has been accepted and not yet released. Only the two checks of one cycle may be in either order, because they are compared with each other. An entry already held never waits for a later check, so a breach lets two quads run together (Checks out of sequence order).
- A release names the ``grant_id`` of a grant that has been received and not yet released.
- A quad is released only after the responses of all its loads and atomics and the acknowledgements of all its stores have been shown (Store acknowledgement).
- The sender is reset with the block, or takes the first cycle in which ``ord_release_ready`` is low as a reset and in that cycle drops every release that it owes for the grants it has seen up to the cycle before (Reset).

Reset
=====

``rst_n`` is synchronous and active low, and its shortest pulse is one cycle. The top registers it once (its reset register) and each bank registers that once more. The top's logic is in reset in each cycle in which its reset register is low, and the banks' logic one cycle later. There is one clock domain, so a reset always resets the whole block.

When ``rst_n`` is first low in cycle t:

- ``req_ready``, ``ord_ready`` and ``ord_release_ready`` are low from cycle t+1. ``rsp_valid`` and ``grant_valid`` are low from cycle t+1 until traffic accepted after the reset produces them.
- The readies of cycle t still hold their values from before the reset, so transfers take place in cycle t. They are voided together with everything accepted before cycle t. A response or grant due in cycle t+1 or later is not shown, and a store may or may not have been written.
- The skid buffers and pipelines are emptied, the round-robin pointers return to 0, the split to 0 and all field formats to fp32.
- The scoreboard is emptied and its count returns to ``SB_DEPTH``. Every outstanding grant, including one shown in cycle t, is void.
- Memory contents are undefined.

The load-store pipeline and the dispatcher are reset with the block, or take the first cycle with ``ord_release_ready`` low as a reset and stop waiting for the responses and grants of everything they sent up to the cycle before.

When ``rst_n`` is low in cycle -1 and high from cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - State
   * - 0
     - top reset register low, top in reset, all readies low
   * - 1
     - top out of reset, bank reset register low, all readies low
   * - 2
     - banks out of reset, ``req_ready``, ``ord_ready`` and ``ord_release_ready`` high
   * - 2 and 3
     - a release accepted in these cycles finds no granted entry and is ignored
   * - 6
     - earliest ``grant_valid``, for a check accepted in cycle 2
   * - 9
     - earliest ``rsp_valid``, for a load, store or atomic accepted in cycle 2

A request, check or release offered in cycle 2 is accepted and served normally. No port accepts a transfer while any logic behind it is in reset. Clock-gated registers with a reset value are reset whatever their enable (enable or reset on the gate), so all control outputs are known from the cycle after ``rst_n`` is first seen low, including after power-up.

Scan and clock gating
=====================

- ``scan_en`` is low in functional mode. In shift mode it is high and ``clk`` runs at 10 ns.
- While ``scan_en`` is high, every clock gate is open (test enable) and the SRAM write enables are forced off, so a shift never writes the memory.
- While ``scan_en`` is high the functional inputs are don't-care and the functional outputs are undefined.
- After a shift the flip-flops hold scan data, so functional traffic must follow a reset.
- ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` are the four chains of bank b, passed straight to it, and bits 39:32 are the top's eight chains. No chain has more than 1,000 flip-flops. The chains are stitched by the flow, and the RTL ties ``scan_out`` low. The scan flip-flop (``SDFH``) has an inverting output, so a chain's polarity depends on the flip-flops along it.
- Clock gating is not otherwise visible at the ports.

Meeting requests
================

This section gives the outcome wherever requests can meet on one address or resource. Every case has one defined outcome, which the testbench checks exactly.

One bank in one cycle
---------------------

Heads of two or more ports that address one bank are served one per cycle in the round-robin order of that bank. Each loser adds one cycle to its latency for each cycle it waits. A waiting head is served within three cycles, and when all four ports keep a head at one bank, each is served once in every four cycles. Heads at other banks are not affected.

.. list-table::
   :header-rows: 1
   :widths: 15 35 20 30

   * - Pointer
     - Ports with a head at the bank
     - Served
     - Pointer after
   * - 0
     - 1, 3
     - 1
     - 2
   * - 2
     - 3
     - 3
     - 0
   * - 0
     - 0, 1, 2, 3
     - 0
     - 1
   * - 3
     - 0, 2
     - 0
     - 1
   * - 1
     - none
     - none
     - 1

One word in consecutive cycles
------------------------------

Requests to one word are executed in bank service order. The distance d is the number of cycles between their arbitration wins. The outcome is that of sequential execution at all distances, and only the mechanism differs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Distance
     - Where the later request finds the earlier write
   * - 1
     - the write register, through the byte mux in front of the load converter and the atomic ALU
   * - 2
     - the write register, merged into the read data register at a4
   * - 3 or more
     - the macro

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Earlier
     - Later
     - Outcome at d = 1, 2 and 3 or more
   * - store (any format)
     - load (any format)
     - the load sees the bytes the store wrote, then converts
   * - store
     - store
     - bytes in the later mask come from the later store, the rest from the earlier
   * - store
     - atomic
     - the atomic's old value includes the stored bytes
   * - atomic
     - load
     - the load sees the atomic's new value in the bytes under its mask
   * - atomic
     - atomic
     - the later atomic's old value is the earlier one's new value
   * - formatted store
     - load or atomic
     - the later request sees the converted half or byte
   * - load or atomic
     - store
     - the earlier response does not include the later store
   * - load
     - load
     - both return the same data

Requests of one port are served in the order of their handshakes. Requests of different ports are served in arbitration order, which follows handshake order only when neither waits. A sender that needs one access to see another sends both on the same port, or sends the second once the first's response or acknowledgement is shown.

Two ports to one word in one cycle
----------------------------------

One word is in one bank, so the requests are served in that bank's round-robin order, one cycle apart, with the outcome of the table above at d = 1.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Pointer
     - Requests
     - Outcome
   * - 0
     - store on port 0, load on port 2
     - store first, the load returns the stored bytes one cycle later than a conflict-free load
   * - 1
     - store on port 0, load on port 2
     - load first (order 1, 2, 3, 0), it returns the old data, the store follows
   * - 0
     - stores on ports 1 and 3
     - port 1 then port 3, port 3's bytes win where both masks are set
   * - 3
     - atomic adds on ports 0 and 1
     - port 0 then port 1, port 1's old value includes port 0's add
   * - any
     - loads on two ports
     - both return the same data, one a cycle later

A configuration packet beside other requests
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Request, with a packet accepted in cycle h
     - Setting used
   * - accepted before h, waiting in a skid buffer or in a bank
     - old, resolved at its acceptance
   * - accepted in h on any port
     - old
   * - accepted in h+1 or later
     - new
   * - second packet accepted in h on a higher-numbered port
     - that packet's setting, for requests from h+1
   * - packets accepted in h and h+1
     - requests accepted in h+1 use the first, from h+2 the second

A packet on a port whose buffer holds waiting requests is accepted when ``req_ready`` is high and does not wait for them.

Reserved ops are consumed at the crossbar like packets, so they meet no other request.

Release and check of one entry
------------------------------

Entry E is granted and held at position P in group g. Its release has its handshake in cycle t, and a younger check C at P in group g has its handshake in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check cycle
     - Dependency of C on E
     - Earliest ``grant_valid`` of C
   * - s < t
     - set at the edge ending s+1, cleared by the column clear at the edge ending t+1
     - t+4
   * - s = t
     - never set, because the new row is masked with the release applied in t+1
     - t+4
   * - s > t
     - never set, E is free
     - s+4

In every case C is granted in cycle t+4 at the earliest, as if E had been released before C arrived. With s = t, C cannot take entry E, which is allocatable only from t+2.

Freed entry reused in the next cycle
------------------------------------

Entry E, released with its handshake in cycle t, is freed at the edge ending t+1. A check D accepted in cycle t+1 is compared in t+2 and takes E when E is the lowest free entry. No row holds a stale bit for E, because the column clear reached every row except one written in t+1, and that row was masked. D then depends only on the entries that are older by sequence at its position and group (such as a check C accepted in cycle t), and D's age row makes it younger than every valid entry.

Duplicate and stray releases
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Release
     - Outcome
   * - both lanes name one granted entry in one cycle
     - the entry is freed once, the count rises by 1
   * - both lanes name two different granted entries
     - both are freed, the count rises by 2
   * - names a free entry
     - ignored
   * - names an entry that is valid but not granted at the start of the applying cycle
     - ignored, the entry stays
   * - names an id of ``SB_DEPTH`` or more
     - ignored
   * - repeats a release of an entry that has been reused and granted again
     - frees the new quad. The sender rules forbid this, and it is not detected
   * - offered during reset
     - not accepted, ``ord_release_ready`` is low

Sequence wrap
-------------

Sequences compare modulo 2^16, so they may wrap while the span in flight stays below 2^15.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Held entry
     - New check
     - Outcome
   * - 0xFFF0
     - 0x0005
     - the entry is older, the check depends on it
   * - 0x0005
     - 0xFFF0
     - the check is older by sequence but arrived later, no dependency either way
   * - 0x1234
     - 0x1234
     - equal, no dependency
   * - 0x0010
     - 0x8010
     - difference 2^15, no dependency, outside the sender rules
   * - 0x0010
     - 0x8011
     - difference above 2^15, the entry counts as younger, outside the sender rules

Checks out of sequence order
----------------------------

Quad A (sequence 10) is held at position P in group g, and the sender breaks the order rule by sending C (sequence 12) before B (sequence 11) at P in g.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Outcome
   * - C, accepted first
     - depends on A only
   * - B, accepted in a later cycle
     - depends on A only, because C is younger. C's row is not written again, so C never depends on B
   * - release of A
     - B and C become grantable in the same cycle and are granted together, C on grant lane 0 as the older by age

Sent in one cycle, B and C are compared with each other, C depends on B, and B is granted alone when A is released.

Store and release of one quad
-----------------------------

Quad A accesses a word on port a, and quad B, the next at A's position, accesses the word on port b after its grant.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - A's release
     - Outcome
   * - after A's store acknowledgement
     - B's load returns A's data on any port
   * - after the handshake of A's store but before its acknowledgement, b equal to a
     - B's load returns A's data, because one port is served in order
   * - after the handshake of A's store but before its acknowledgement, b not equal to a
     - B's load may reach the bank before A's store and return the old data. The sender rules forbid this
   * - after the handshake of A's load but before its response, b not equal to a
     - B's store may reach the bank before A's load, which then returns B's data. The sender rules forbid this

Two checks in one cycle
-----------------------

Two checks at one position and group in one cycle are compared with each other. The younger by sequence depends on the older, whatever their lanes, and equal sequences make no dependency. The lane 0 check is the older by age and takes the lower entry.

Several entries grantable at once
---------------------------------

When more than two entries are grantable in a cycle, the two oldest by age are picked and the others wait for the next cycle. Age follows allocation, not sequence.

Scoreboard full
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - ``ord_ready``
   * - 22 of 24 entries reserved (count 2), two checks accepted in cycle h
     - low from h+1
   * - as above, and one entry freed by a release applied in h
     - low from h+1 (count 1)
   * - as above, and two entries freed in h
     - high in h+1 (count 2)
   * - 23 reserved (count 1), no release
     - low, a single check is not accepted either
   * - 23 reserved, both release lanes name one entry, applied in cycle u
     - high from u+1 (count 2)
   * - count 2, one check accepted in h
     - low from h+1 (count 1)

Every accepted check finds a free entry in its compare cycle.

Reset in mid-traffic
--------------------

Reset follows section Reset whatever is in flight. With ``rst_n`` low in cycle t only:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Seen at the ports
   * - t
     - transfers still accepted, and then discarded. Responses and grants shown in t are the last before the reset, and those grants are void
   * - t+1 and t+2
     - every ready, ``rsp_valid`` and ``grant_valid`` low
   * - t+3
     - every ready high, a request, check or release offered is accepted
   * - t+7
     - earliest ``grant_valid``, for a check accepted in t+3
   * - t+10
     - earliest ``rsp_valid``, for a load, store or atomic accepted in t+3

A release for a grant made before the reset must be dropped by the sender. If it is sent anyway in t+3 or t+4 it is ignored, and from t+5 on it can free a quad granted after the reset.
