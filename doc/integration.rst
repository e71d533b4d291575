==============================
Ruian-TMEM integration notes
==============================

Ruian-TMEM is placed beside one shader core's load-store pipeline, register file and fragment dispatcher, with the load-store pipeline and the dispatcher on its west edge and the register file on its east edge. It is a hard block of about 410 x 205 um (plan, 2:1) with eight bank partitions inside, signals on M1 to M7, and M8 and M9 for power only. The ports and their behaviour are defined in the Ruian-TMEM interface specification, and these notes give what the chip must provide around them.

Clock
=====

- ``clk`` is the only clock, 900 MHz in functional mode and 100 MHz in scan shift. Every port is synchronous to it, and the block has no synchronizers, so the neighbouring units must run on the same clock.
- The ``clk`` and ``rst_n`` pins are on the west edge, in line with the channel between the partition rows, where the internal clock trunk starts.
- Budgets assume a setup uncertainty of 33 ps and a hold uncertainty of 8 ps at the block's ports. The block's clock insertion delay comes with its Liberty view.

Reset sequencing
================

- ``rst_n`` is synchronous and active low, with a shortest pulse of one cycle. It is timed at half the period (555 ps external delay).
- The block registers the reset twice (top, then banks). With ``rst_n`` high from cycle 0, every ready is first high in cycle 2, and a transfer offered in cycle 2 is served normally.
- A reset discards every request, check and release accepted up to the cycle in which ``rst_n`` is first low, voids every outstanding grant and restores the configuration to its reset values. Memory contents are undefined after it.
- Every control output is known from the cycle after ``rst_n`` is first seen low, so the block needs one reset after power-up. A reset is also needed after every scan shift, before functional traffic.

Port timing budgets
===================

The chip must meet these external delays against ``clk``. Inputs are modelled as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - Ports
     - Edge
     - Neighbour
     - External delay
   * - ``req_*`` (including ``req_ready``)
     - west
     - load-store pipeline
     - 500 ps
   * - ``ord_*`` (including both readies)
     - west
     - fragment dispatcher
     - 550 ps
   * - ``rsp_*``
     - east
     - register file
     - 445 ps
   * - ``grant_*``
     - east
     - fragment dispatcher
     - 550 ps
   * - ``rst_n``
     - west
     - reset controller
     - 555 ps
   * - ``scan_*``
     - north and south
     - scan controller
     - 555 ps in functional mode, 5 ns in shift

Hold is met with zero external delay.

Sender rules
============

The block checks none of these, and a breach gives wrong ordering without any error.

- The sequences of all quads in flight at the scoreboard, from check to release, lie within a span below 2^15.
- Checks of one quad position and group are sent in sequence order. The two checks of one cycle may be in either order.
- A release names the ``grant_id`` of a grant that has been received and not yet released, once.
- A quad is released only after every one of its stores has been acknowledged (``rsp_valid`` with the store's tag and zero data) and every one of its atomics has responded. A compute barrier waits in the same way for the workgroup's stores. The acknowledgements arrive on the east edge with the read data, so the unit that counts a quad's outstanding stores must see ``rsp_valid`` and ``rsp_tag`` there.
- The dispatcher takes the first cycle in which ``ord_release_ready`` is low as a reset, and drops every release it owes for grants received up to the cycle before.
- Responses and grants have no ready, so the register file and the dispatcher take them in the cycle in which they are shown.
- Accesses that must see each other go on one access port, or the second is sent once the first's response or acknowledgement is shown. Across ports, the order at a bank is that of its arbitration.

Configuration
=============

The split and the eight field formats are set by one configuration packet (``req_op`` = 2) on any access port. The packet applies to requests accepted from the next cycle, and requests already accepted keep the format they were given, so a tile's configuration can be changed without draining the block. When packets arrive on several ports in one cycle, only the highest-numbered port's takes effect, so one packet per cycle is the normal use. The registers cannot be read back, and after reset all memory is workgroup memory (split 0) and every field is fp32. The packet's layout is in the interface specification, section Configuration.

Scan
====

- ``scan_en`` is held low in functional mode. In shift it is high and ``clk`` runs at 100 MHz.
- There are 40 chains of at most 1,000 flip-flops each. ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` belong to bank b, and bits 39:32 to the top.
- The SRAM write enables are forced off during shift. The macros are not covered by scan, and the block has no memory self-test.

Hand-off views
==============

The repository's Makefile builds these views for both levels, ``tmem`` and ``tmem_bank``, from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - final layout, with the partitions and the SRAM macros
   * - LEF
     - abstract with pins, obstructions and the M8 and M9 supply straps
   * - Liberty
     - timing model at the slow (SS, 0.63 V, 100 C) and fast corners
   * - netlist
     - final Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed design
   * - SDC
     - constraints for the functional and shift modes

The SLVT-free set-up script and the RVT and LVT instance counts of each level come with the views. Timing that passes through an SRAM macro rests on the kit's typical-only view of it and is an estimate.
