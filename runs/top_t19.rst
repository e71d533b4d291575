Run t19: the release run of release 1.4
=======================================

Run t19 with bank run r19 is ``make signoff SIGNOFF_RECORD=1`` on a clean
clone of commit 9619a56 (release 1.4's line, the parent of commit d5184c9) with an empty build folder.
That commit is release 1.3 with the shift-mode constraints mended and the
interface rules stated. No RTL or flow file differs from release 1.3, and the
flow reads the SDCs in its own mode, whose lines did not change.

The run was stopped after the top's GDS, because this machine runs the flow
about twice as slowly as t17's and the whole command would have outlasted
the working session. It was resumed in the same clone and build folder from
the step that follows, the top's timing ECO, with the project checks, flat
timing and the top's sign-off run after it, as ``make signoff`` orders them
(``flow/signoff.mk``, ORDER OF THE STEPS). The steps are the recipes of
``make signoff``, called from a make file outside the repository that includes
the project's Makefile, so that the finished steps were not run again. Every
step passed, both levels are signed off in both modes, and ``signoff run
--release`` passes at both levels.

The make file, run as ``make -f resume.mk resume SIGNOFF_RECORD=1`` from the
clone's root (it lay outside the clone, and its path is shortened here), with the summary cut back to the lines up to ``top-gds`` and the
logs and reports of the checks run by hand while stopped moved aside:

.. code-block:: make

   # Resumes make signoff after its top-gds step, in the same clone and build folder (outside the repository).
   include Makefile
   .PHONY: resume resume-eco resume-checks resume-flat resume-top
   resume-eco:
   	$(recipe_top-eco)
   	@touch $(SIGNOFF_STAMPS)/top-eco
   resume-checks: resume-eco
   	$(recipe_signoff-checks)
   	@touch $(SIGNOFF_STAMPS)/signoff-checks
   resume-flat: resume-eco
   	$(recipe_signoff-flat)
   	@touch $(SIGNOFF_STAMPS)/signoff-flat
   resume-top: resume-eco
   	$(recipe_signoff-top)
   	@touch $(SIGNOFF_STAMPS)/signoff-top
   resume:
   	-$(MAKE) -f resume.mk --no-print-directory --keep-going -j3 resume-checks resume-flat resume-top
   	$(MAKE) -f resume.mk --no-print-directory signoff-summary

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
   --release      SIGNOFF PASS tmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's record differs from release 1.3's in one figure: shift mode now
times 5,343 endpoints where it timed 5,304 (``timed_endpoints``).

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

Before the ECO
~~~~~~~~~~~~~~

While the run was stopped, the project checks, flat timing and the top's
sign-off run were run on the database from before the ECO. They failed as t17
did before its ECO: sign-off SIGNOFF FAIL with 26 passed (slack, clocks,
electrical and record), setup -18.5 ps at SS on 13 endpoints, hold -13.6 ps at
SS and -10.1 ps at FF, 19 slew pins, clock slew 61.4 ps on 5 leaves, and a
spread of 65.2 ps at SS. Shift mode timed 12,706 endpoints against 12,579 in
functional mode (the clock gates' SE pins and the paths from ``scan_en``), and
its worst hold at each corner, and its set of missing endpoints, were the
functional ones, so the registers that the old constraints left out added no
miss of their own. DRC passed on 212 of the die's 1,058 windows.

The ECO
~~~~~~~

The two rounds repeat t17's: round one split four clock leaves (10 of 5,574
clock pins were over 55 ps at TT, worst 61.4 ps), took out no balance buffer
(spread 53.0 ps by its estimate) and routed 1,458 nets again in 3,280 / 1,541
/ 20 / 2 / 2 / 0 violations; round two routed 303 nets in 683 / 248 / 2 / 0.
No DRT-1231 came up. The flow's final report read setup +12.58 ps at SS and
hold +25.68 ps at SS and +7.88 ps at FF.

Sign-off
~~~~~~~~

.. code-block:: text

   signoff-top    PASS  SIGNOFF PASS tmem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release      SIGNOFF PASS tmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock-top-slow PASS  all 5574 sinks: min 701.6 mean 727.7 max 756.9 ps, spread 55.3 ps (limit 55.6 ps)
   clock-top-fast PASS  all 5574 sinks: min 413.5 mean 429.0 max 457.4 ps, spread 43.9 ps (limit 55.6 ps)
   flat-shift-fast PASS inside a bank: hold 13.5 ps flat (u_bank_0) against 13.5 ps alone, +0.0 ps; top: FLAT TIMING PASS
   shift-clocks-top PASS shift-clocks: PASS every register and macro clock pin has a clock and every data pin a setup and a hold check
   scan-shift-top PASS  scan flops in the netlist: 13206, on chains: 13206
   make signoff ended 2026-12-24 05:11:31, wall time 9 h 34 min (34445 s)

.. list-table:: Top sign-off slack, t19, registers and outputs (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +5.2
     - +146.1
     - +210.7
   * - hold, ``func``
     - +25.7
     - +15.0
     - +8.8
   * - setup, ``shift``
     - +3,435.9
     - +3,908.9
     - +4,141.6
   * - hold, ``shift``
     - +25.7
     - +15.0
     - +8.8

Each figure is the worst of the register and the output checks. Functional
setup and hold are t17's. Shift setup is now limited by ``scan_en`` into a clock gate's SE
pin (``u_ret_xbar/gen_port[2].u_response_gate/u_icg_part3/SE``), a path that
release 1.3's case analysis held constant; t17 read +4,498.3 ps at SS. Shift
hold equals functional hold at every corner. Clock slew is 49.4 ps at TT,
port skew 17.1 ps at SS, no pin is over the slew limit (worst 0.298 ns at
SS), IR drop is 1.93% on VDD and 1.73% on VSS, and power is 279.1 mW, all as
in t17. ``signoff run --release`` on the same databases, with ``-j 14``
after the run, passed with 30 (``record`` included) in 41 min. ``runs/signoff.csv`` as written by this run differs from release
1.3's in one figure of each level, ``timed_endpoints``: 26,529 for 26,402 at
the top and 5,343 for 5,304 in the bank.

Hand-off set
~~~~~~~~~~~~

``make -j3 handoff HANDOFF_RUN=t19 HANDOFF_BANK_RUN=r19 HANDOFF_THREADS=1``
wrote the 36 files of both levels in 36 min, beside the project checks and
the top's sign-off run, and checked every shift SDC:

.. code-block:: text

   handoff: build/handoff/tmem/tmem.gds: 8 tmem_bank references, a cell of 169440 instances and 4 macros
   HANDOFF PASS: 36 files of runs tmem=t19, tmem_bank=r19 at 9619a561707ddc865e396720c5203040d8dcafb2-dirty in build/handoff/manifest.tsv
   shift-clocks: PASS every register and macro clock pin has a clock and every data pin a setup and a hold check

The manifest names the commit as dirty because the bank's sign-off run had
already written its record into ``runs/signoff.csv`` in the clone. The top's
shift SDCs hold the SE pins of its 5,566 own scan flops at 1 and the bank's
those of its 955.

``make handoff-boundary`` on this set gives t17's comparison line for line:
35 of 36 port groups within 5 ps, input setup of ``req`` at FF 6.3 ps
optimistic in the view on ``req_valid[1]`` (``runs/handoff_boundary.rst``).

Wall times
----------

This machine ran the flow 1.8 to 2.4 times slower by step than t17's. The
summary's wall time of 9 h 34 min includes the 1 h 21 min between the stop
after the top's GDS (23:42:14) and the resume (01:03:27), so the steps took
8 h 13 min.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - t17
   * - bank to GDS
     - 4
     - 54.4 min
     - 26.2 min
   * - bank views
     - 4
     - 85 s
     - 42 s
   * - bank sign-off run, beside the top
     - ``-j 4``
     - 15.2 min
     - 7.5 min
   * - top to global route
     - 10
     - 77.1 min
     - 35.0 min
   * - top detailed route to GDS
     - 14
     - 111.8 min
     - 63.2 min
   * - top timing ECO, two rounds
     - 14
     - 186.5 min
     - 99.4 min
   * - project checks and flat timing, beside the top's sign-off run
     - 2 and 2
     - 30.3 and 15.8 min
     - 12.4 and 6.6 min
   * - top sign-off run
     - ``-j 8``
     - 61.6 min
     - 25.2 min
