Run t19: shift-mode constraints on the release 1.3 design
=========================================================

Run t19 with bank run r19 is ``make signoff SIGNOFF_RECORD=1`` on a clean
clone of commit 9619a56 (branch ``release-1.4``) with an empty build folder.
That commit is release 1.3 with the shift-mode constraints mended and the
interface rules stated. No RTL or flow file differs from release 1.3, and the
flow reads the SDCs in its own mode, whose lines did not change.

Fault and fix
-------------

Both SDCs held the ``scan_en`` port at 1 in shift mode. ``scan_en`` also
drives the SE pin of every ``ICGx1_ASAP7_75t_L``, and OpenSTA passes no clock
edge through an ICG whose SE is constant, so every register and macro pin
behind a clock gate had no clock in shift mode and no setup or hold check.
``check_setup`` does not list such endpoints as unconstrained, so sign-off
passed. The hand-off set's ``*_shift_*.sdc`` files carried the same case
analysis. Flat timing had its own copy of the fix below and timed shift mode
correctly.

The SDCs now hold the SE pins of the ``SDFH`` scan flops at 1, found by
query, and leave ``scan_en`` free. A netlist from before scan insertion has
no scan flop and is timed with ``scan_en`` free. ``scripts/shift_clocks.tcl``
times a level in shift mode and fails on a register or macro clock pin
without a clock edge, or a register or macro data pin without a setup and a
hold check unless case analysis holds it constant. It runs in the project
checks of ``make signoff``, on the placed bank in CI, and on every shift SDC
that ``make handoff`` writes.

.. list-table:: ``scripts/shift_clocks.tcl`` on the databases of this run
   :header-rows: 1

   * - database
     - SDC of release 1.3
     - mended SDC
   * - bank, r19 final (959 register clock pins, 3,441 data pins, 4 macros)
     - FAIL: 900 clock pins without a clock, 1,954 data pins without checks
     - PASS
   * - top, t19 global route (5,574 register clock pins, 18,034 data pins,
       8 banks)
     - FAIL: 4,284 clock pins without a clock, 11,141 data pins without
       checks
     - PASS
   * - bank hand-off shift SDCs of r19 at SS, TT and FF
     - (not written)
     - PASS at each corner

Bank r19
--------

The bank repeats r17 in every stage figure: flow setup +94.7 ps at SS, hold
+13.5 ps at FF. Its sign-off run passed with the mended SDC (SIGNOFF PASS, 27
passed). The clone had no lock folder beside it, so ``lock`` was not
applicable in that run. ``signoff run --only lock`` on the same clone with the
lock in place passed.

.. code-block:: text

   signoff-bank   PASS  SIGNOFF PASS tmem_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In shift mode the bank's case analysis covers the 955 scan flops' SE pins.
Setup is +3,213.5 ps at SS, +3,293.4 ps at TT and +3,334.9 ps at FF, and hold
equals functional mode (+13.5 ps at FF, +24.1 ps at TT, +39.3 ps at SS), so
no path that the old constraints left out limits the bank in shift mode.

Top t19
-------

The top repeats t17 up to its GDS: no overflow at global route (21.46% of
the resources), setup +20.07 ps and hold +9.71 ps after the repair there, and
the flow's final setup -18.50 ps at SS, hold -20.71 ps at SS and -15.61 ps at
FF. Detailed route went 13,824 / 1,487 / 1,055 / 38 / 6 / 5 / 4 / 4 / 0 in
96.4 min with a peak of 34.7 GB.

The ECO was stopped as it started. The project checks, flat timing and the
top's sign-off run (``-j 8``) were then run by hand on the same build, with
the lock folder beside the clone. Before the ECO the top fails as t17 did
before its ECO:

.. code-block:: text

   fail setup/func/SS: -0.018501 ns (at least 0), u_req_xbar/gen_port[2].read_slot$_SDFF_PN0_/QN to u_req_xbar/bank_req_data[532]$_DFF_P_/D; 13 of 12579 endpoints miss
   fail hold/func/FF: -0.010106 ns (at least 0), req_data[194] to u_req_xbar/gen_port[1].gen_slot[1].entry[93]$_DFF_P_/D; 13 of 12579 endpoints miss
   fail hold/shift/FF: -0.010106 ns (at least 0), req_data[194] to u_req_xbar/gen_port[1].gen_slot[1].entry[93]$_DFF_P_/D; 13 of 12706 endpoints miss
   fail slew/func/SS: 19 pins over; worst u_req_xbar/_11697_/Y 0.3745 ns (at most 0.32)
   fail slew/func/TT: 61.395 ps (at most 60), u_req_xbar/gen_port[1].gen_slot[1].entry[31]$_DFF_P_/CLK; 5 of 5566 pins over

Shift mode now times 12,706 endpoints against 12,579 in functional mode (the
clock gates' SE pins and the paths from ``scan_en``), and its worst hold at
each corner is the functional one, so the registers that the old constraints
left out add no miss of their own. Shift setup passes.

.. code-block:: text

   shift-clocks-bank      PASS  shift-clocks: PASS every register and macro clock pin has a clock and every data pin a setup and a hold check
   shift-clocks-top       PASS  shift-clocks: PASS every register and macro clock pin has a clock and every data pin a setup and a hold check
   scan-shift-top         PASS  scan flops in the netlist: 13206, on chains: 13206
   clock-top-slow         FAIL  all 5574 sinks: min 701.6 mean 727.4 max 766.8 ps, spread 65.2 ps (limit 55.6 ps)
   flat-shift-fast        FAIL  inside a bank: hold 13.5 ps flat (u_bank_0) against 13.5 ps alone, +0.0 ps; top: FLAT TIMING FAIL (1): hold slack -9.7 ps

The top's sign-off run ended SIGNOFF FAIL with 26 passed. It failed slack,
clocks and electrical as shown, and record on setup and hold against t17's
recorded figures. DRC passed on 212 of the die's 1,058 windows, and LVS, IR,
routing, power, gatesim, mutants, levels and goals passed.

The spread at SS and flat timing's hold miss are the pre-ECO state that t17's
ECO mended (its spread after the ECO was 55.3 ps).

Wall times
----------

This machine ran the flow about 2.1 times slower than t17's: the bank took
54.4 min to GDS (26.2 min in r17) and the top 77.1 min to global route (35.0
min in t17). At that rate a whole ``make signoff`` with the two ECO rounds
takes about 8.5 hours, longer than the working session, so the release run
was stopped after the top's GDS (see below).

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
   * - bank to GDS
     - 4
     - 54.4 min
   * - bank views
     - 4
     - 85 s
   * - bank sign-off run, beside the top
     - ``-j 4``
     - 15.2 min
   * - top to global route
     - 10
     - 77.1 min
   * - top detailed route to GDS
     - 14
     - 111.8 min
   * - project checks, flat timing and top sign-off run, by hand
     - 2, 2 and ``-j 8``
     - 26 min, 15 min and 52.5 min

Not run
-------

- The top's two ECO rounds, and with them the top's sign-off pass, the
  hand-off set of release 1.4 and its record in ``runs/signoff.csv``.
- ``signoff run --release`` at either level.
