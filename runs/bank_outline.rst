Bank outline
============

The bank holds four ``fakeregfile_128x64`` macros (8.36 x 33.6 um each) and
about 1,370 um2 of standard cells and taps at placement. The utilization that
we hold the floorplan to counts cells, taps and macros (by their LEF outline,
4 x 280.9 um2) over the core, as sign-off does, and is 54% at placement,
before the clock tree and hold buffers.

Stacked outline (runs r1 to r5)
-------------------------------

The plan's first cut stacked the two macros of each lane pair on the west
and east edges, so two macros (67.2 um, 68.16 um on the 2.16 um placement
grid) set the core height at 72.36 um. The first synthesis gave about half
of the planned cells, and the placed area of r1 (2,486 um2 with macros and
taps) sized the width for 54%: a 63.612 x 72.36 um core in a 65.772 x
76.68 um die (run r2, 54.3%).

At the top that bank leaves the 2:1 die largely empty. Four banks, three
4 um channels, the 48 um west region and the 18 um east region span 341 um,
while two rows of banks, the 10 um channel between them and two 36 um bus
strips make the die 235 um tall, so a 2:1 outline would be 471 um wide.

Row outline (run r6)
--------------------

The macros now stand in one row along the bank's south edge, away from the
pin edge, and the logic fills two channels between them and the full width
above them:

.. list-table::
   :header-rows: 1

   * - macro
     - lanes
     - place
     - orientation
     - pins face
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

The two centre macros stand back to back, one halo (2 um) apart, so no rows
remain between them. flow/tmem_bank/macro_place.tcl finds the macros by
master and takes pair and half from the instance name.

Sizing
~~~~~~

With a bank core of area A and height h, the bank is A/h wide. The top is
then 2h + 10 + 2 x 36 um tall and 4A/h + 3 x 4 + 48 + 18 um wide, and 2:1
gives

.. math::

   4A/h + 78 = 2(2h + 82), \qquad 4h^2 + 86h - 4A = 0 .

The top places the bank's die, which is 2.16 um wider and 4.32 um taller
than its core (the margins of the stacked outline, kept). With those
margins the same rule reads

.. math::

   4h^2 + 94.64h - 4A = 0 .

A is the placed area of r4 (1,351.3 um2 of cells, 19.8 um2 of taps and
1,123.6 um2 of macros) at 54%, 4,620 um2. The core-only equation gives
h = 58.06 um, and the one with margins gives h = 57.16 um, which we take. On
the grid:

- core height 57.24 um, 212 rows of 0.27 um, with the core starting at
  2.16 um so the macro row lies on the M4 tracks,
- core width 4,620 / 57.24 = 80.71 um, rounded up to 1,495 sites of
  0.054 um, 80.73 um,
- die 82.89 x 61.56 um, core 80.73 x 57.24 um (4,621 um2).

The top is then 4 x 82.89 + 78 = 409.56 um wide and 2 x 61.56 + 82 =
205.12 um tall, 0.68 um short of 2:1, which the west region takes up.
Without the margins the die would be 81.73 x 62.38 um and the top
404.9 x 206.8 um (1.96:1).

Rows and taps
~~~~~~~~~~~~~

The macros' halo is 2 um at the sides and 1 um above. The rows are cut into
two channels of 18.58 and 18.52 um, each 129 rows tall beside the macros,
and 83 full-width rows above the macros from y = 36.99 um. No row segment is shorter than
18.5 um, and the tap cell command put an end cap at both ends of each of the
341 segments and 128 taps inside them, so every cell lies within 9.3 um of a
tap in the channels. Early sign-off finds no cell beyond the kit's tap
distance. The cells and taps (1,373 um2) fill 44% of the 3,100 um2 of
rows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - stacked (r4, r5)
     - row (r6)
   * - bank core (um)
     - 63.612 x 72.36
     - 80.73 x 57.24
   * - bank die (um)
     - 65.772 x 76.68
     - 82.89 x 61.56
   * - top outline from the bank (um)
     - 341.1 x 235.4 (1.45:1)
     - 409.6 x 205.1 (2.00:1)
   * - top die at 2:1 (um2)
     - 110,800
     - 84,150
   * - utilization at placement
     - 54.2%
     - 54.0%
   * - cells at placement (taps apart)
     - 11,283
     - 11,263
   * - taps and end caps
     - 678
     - 810
   * - placer congestion
     - 1.12
     - 0.98
   * - global route usage, overflow
     - 20.3%, 0
     - 17.7%, 0
   * - global route wire length (um)
     - 82,689
     - 75,373
   * - WNS func SS at global route (ps)
     - +26.5
     - +48.7
   * - hold func FF at global route (ps)
     - +10.0
     - +10.1
   * - hold buffers (tree and global route)
     - 793 + 21
     - 856 + 12

Timing and the routed figures are in the bank's timing and routing records.
The north edge carries the same 301 pins on 82.9 um instead of 65.8 um.

.. figure:: tmem_bank_place.png

   The bank after detailed placement at the outline above.
