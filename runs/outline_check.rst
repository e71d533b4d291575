Top outline and channel check
=============================

``scripts/check_outline.py`` holds a top database and the bank's own
database to the floorplan targets that sign-off does not measure:

- die width to height 2:1 within 1%, long from west to east,
- eight ``tmem_bank`` instances ``u_bank_0`` to ``u_bank_7``, FIRM or
  LOCKED, inside the core and clear of each other,
- banks 0 to 3 in the south row in MX and 4 to 7 in the north row in R0,
  each row from west to east, bank i + 4 above bank i (as placed by
  flow/tmem/banks.tcl),
- every plain channel between neighbouring banks at most 12 um, three in
  each row and one between the rows in each column, each width printed,
- ``MAX_ROUTING_LAYER`` M7 in flow/tmem/config.mk, no signal special wire or
  pin above M7, and once the top is routed no signal wire above M7,
- the bank's partition utilization, standard-cell area over the core less
  the macros, at 54% within the floorplan check's 3 points.

It runs as ``openroad -python -no_init -exit scripts/check_outline.py
--database TOP.odb --bank-database BANK.odb`` and exits 1 on any FAIL or a
missing input. ``make signoff`` gives it the top's final database and the
bank's placed one, so the utilization is read before the clock tree and hold
buffers, as in the floorplan check.

Run t7
------

On the t7 placement and clock-tree databases the top passes every part it
can judge, and the bank fails its utilization:

.. code-block:: text

   PASS  outline        die 451.980 x 225.990 um, width:height 2.0000 (target 2:1 within 1%, long from west to east)
   PASS  banks          u_bank_0 at (90.240, 46.170) MX, status LOCKED, inside the core True, overlaps none
   PASS  rows           north row above the south row True, columns aligned True
   PASS  channels       u_bank_0 to u_bank_1 (south row): 4.086 um (at most 12)
   PASS  channels       u_bank_0 to u_bank_4 (between rows): 10.260 um (at most 12)
   PASS  layers         above M7: supply shapes M8 1806, M9 1826, signal special wires and pins none
   SKIP  layers         no signal net is routed yet, so signal wires above M7 are not judged
   FAIL  utilization    tmem_bank 39.2%: 1372.6 um2 of cells over a core of 4621.0 um2 less 1123.6 um2 of macros (target 54 +- 3), 3_place.odb; 54.0% with the macros counted as cells
   check_outline: FAIL, 1 failed

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
   * - u_bank_0 to u_bank_1, u_bank_4 to u_bank_5
     - 4.086
   * - u_bank_1 to u_bank_2, u_bank_2 to u_bank_3, and the same in the north
       row
     - 4.038
   * - between the rows, every column
     - 10.260

The bank's core was sized by the floorplan check's measure, which counts the
four macros as used area: 54.0% of the core at placement (run r9). Over the
area that cells can use, the core less the macros, the cells fill 39.2% at
placement and 44.2% in the final database. The bank's outline therefore
misses the specification's 54% by this measure, and the bank would be about
a fifth smaller at 54%. The outline is frozen at RTL freeze, so this is for
the plan to decide, and the check fails until then.

The routed part of the layer check was tried on the bank's routed database
in a scratch session with the limit lowered to M5. It found 46 nets with
wires on M6, and none above M7 with the top's limit.

Bad input
---------

tests/cases/outline_wide_channel.tcl makes a copy of a top database with
``u_bank_3`` moved 10 um east, ``u_bank_4`` moved eight rows north and
``u_bank_7`` left PLACED. On the copy of the t7 placement the check fails on
each of them:

.. code-block:: text

   FAIL  banks          u_bank_7 at (351.072, 117.990) R0, status PLACED, inside the core True, overlaps none
   FAIL  rows           north row u_bank_4 to u_bank_7: one level False, west to east True, all R0 True
   FAIL  rows           north row above the south row True, columns aligned False
   FAIL  channels       u_bank_2 to u_bank_3 (south row): 14.038 um (at most 12)
   FAIL  channels       u_bank_0 to u_bank_4 (between rows): 12.420 um (at most 12)
   check_outline: FAIL, 6 failed

A missing database gives ``FAIL  input`` and exit 1.

Not checked
-----------

- Signal wires on M8 and M9 wait for the routed top.
- Halos and blockages are not taken from the area that cells can use.
