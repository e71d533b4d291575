Run t17: the release run of release 1.3
=======================================

Run t17 is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit
358c265 (flow of commit 52cdf20, the same flow as run t16) with an empty
build folder, on 15 cores and 47 GB. The bank is run r17. It ended in
4 h 9 min (14,981 s) with every step PASS. The hand-off set of release 1.3
was written from its two final databases.

.. list-table:: Steps, from ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - threads
     - wall time
     - verdict and figure
   * - platform
     - 1
     - 2 s
     - PASS
   * - bank to GDS (r17)
     - 4
     - 26.2 min
     - PASS; flow's final setup +94.7 ps at SS, hold +13.5 ps at FF
   * - bank views
     - 4
     - 42 s
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 7.5 min, beside the top
     - SIGNOFF PASS, 28 passed, figures written with ``--record``
   * - top to global route
     - 10
     - 35.0 min
     - PASS; no overflow (21.46% of the resources), setup +20.07 ps,
       hold +9.71 ps after the repair at global route
   * - top detailed route to GDS
     - 14
     - 63.2 min
     - PASS; flow's final setup -18.50 ps at SS, hold -20.71 ps at SS and
       -15.61 ps at FF
   * - top timing ECO, two rounds
     - 14
     - 99.4 min
     - PASS; round two routed its nets in 683 / 248 / 2 / 0 violations,
       final setup +12.6 ps at SS, hold +7.9 ps at FF; no DRT-1231
   * - project checks
     - 2
     - 12.4 min, beside the top's sign-off run
     - PASS, every check
   * - flat timing
     - 2
     - 6.6 min, beside the top's sign-off run
     - PASS at SS and FF in ``func`` and ``shift``
   * - top sign-off run
     - ``-j 8``
     - 25.2 min
     - SIGNOFF PASS, 29 passed, figures written with ``--record``

Every stage figure above and every sign-off figure equals run t16's, and
``runs/signoff.csv`` came out byte for byte as t16 wrote it. The route and
the ECO took 9 and 17 minutes longer than in t16 because proofs and a CI run
shared the machine with them; the thread counts are pinned, so the layout
did not change.

.. code-block:: text

   signoff-bank   PASS  SIGNOFF PASS tmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS tmem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock-top-slow PASS  all 5574 sinks: min 701.6 mean 727.7 max 756.9 ps, spread 55.3 ps (limit 55.6 ps)
   clock-top-fast PASS  all 5574 sinks: min 413.5 mean 429.0 max 457.4 ps, spread 43.9 ps (limit 55.6 ps)
   vt-count       PASS  tmem_bank netlist all 9601 3822 0 4; tmem netlist all 26428 13064 0 8
   make signoff ended 2026-12-23 01:58:38, wall time 4 h 9 min (14981 s)

Sign-off figures
----------------

.. list-table:: Whole sign-off runs of r17 and t17 (ps)
   :header-rows: 1

   * - figure
     - bank r17
     - top t17
   * - setup, ``func``, SS / TT / FF
     - +83.7 / +182.4 / +223.9
     - +5.2 / +146.1 / +210.7
   * - hold, SS / TT / FF
     - +39.3 / +24.1 / +13.5
     - +25.7 / +15.0 / +8.8
   * - clock slew at TT
     - 31.7
     - 49.4
   * - port register skew at SS
     - 7.2
     - 17.1
   * - IR drop, VDD / VSS
     - 0.29% / 0.29%
     - 1.93% / 1.73%
   * - power at TT
     - 31.56 mW
     - 279.1 mW

The top's worst setup path at SS runs from ``req_op[8]`` into the enable of
``u_req_xbar/gen_port[2].gen_slot[0].u_entry_gate/u_icg``. The gate's clock
pin arrives at 567.1 ps, against 728.0 ps at the register that the port
budgets count from, so the gate's check takes about 161 ps of the input's
500 ps budget. The integration notes name it as the block's limiting path.

Release runs and the commit
---------------------------

The release commit adds a testbench section (fp16 stores with a sticky
subnormal, ``runs/bench_mutants.rst``), the equivalence proofs and the
hand-off script's input checks, and changes no RTL, constraint or flow file.
With the clone brought to commit 7a1f304, which holds the new testbench,
``signoff run --release`` was run again on t17's and r17's databases:

.. code-block:: text

   SIGNOFF PASS tmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked
-----------

- The top's mutants draw in the whole sign-off run left one survivor, the
  ``u_gate_a4`` enable of bank 7 without ``a3_reader``, which
  ``make formal`` proves equal at the bank's ports.
- Peak memory was not recorded in this run.
