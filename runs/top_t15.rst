Run t15: make signoff with the ECO route in sessions of its own (cut off)
=========================================================================

Run t15 was ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit
52cdf20 with an empty build folder, the first whole run with the ECO's
detailed route in a session of its own (``flow/common/eco_route.tcl``). The
bank is run r15. The machine was shut down during the second ECO round's
detailed route, about 2 h 30 min into the run, and its build folder did not
survive, so t15 has no sign-off run. The figures below were read from the
run's logs and reports while it ran; the logs themselves are lost.

Steps reached
-------------

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - verdict and figure
   * - platform
     - 1
     - 2 s
     - PASS
   * - bank to GDS (r15)
     - 4
     - 22.3 min
     - PASS; ``6_final.odb`` byte-identical to r13's and r14's; flow's
       final setup +94.7 ps at SS, hold +13.5 ps at FF
   * - bank views
     - 4
     - 35 s
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 6.3 min, beside the top
     - SIGNOFF PASS, 28 passed (``frozen``, ``antenna``, ``rebuilt``,
       ``levels``, ``faults`` and ``record`` not applicable to the bank)
   * - top to global route
     - 10
     - 26.7 min
     - PASS; 815 clock balance buffers (passes of 523, 231, 61 and 0),
       2847 hold buffers at the tree; at global route 560 slew buffers in
       610 nets, setup +20.07 ps against the 20 ps margin, hold +9.71 ps
   * - top detailed route to GDS
     - 14
     - 48.5 min
     - PASS; 13824 / 1487 / 1055 / 38 / 6 / 5 / 4 / 4 / 0 violations in
       nine passes; flow's final setup -18.5 ps at SS, hold -20.7 ps at SS
       and -15.6 ps at FF
   * - top timing ECO, round one
     - 14
     - about 49 min
     - see below
   * - top timing ECO, round two
     - 14
     - cut off in its detailed route
     -

What round one showed
---------------------

.. code-block:: text

   clock spread before: 53.0 ps (limit 55.6 ps), no removal
   4 clock leaf splits, 40 slew buffers in 169 nets
   67 setup and 689 hold endpoints, 503 hold buffers
   session slack after repair: setup +10.38 ps, hold +10.02 ps
   1458 nets routed again (240 of them with the non-default rule)
   detailed route, new session, attempt 1: 3280 / 1541 / 20 / 2 / 2 / 0 violations, no DRT-1231
   round one's final report: setup +14.75 ps at SS, hold -7.44 ps at FF

The repeatable clock balance with chains at the centre of their pins gave a
routed spread of 53.0 ps on the ECO's extraction, under the specification's
55.6 ps before any removal (t14: 89.7 ps, t13: 63.5 ps at sign-off). Round
two began at 54.9 ps with no removal and read +14.75 ps of setup and
+10.02 ps of hold in its session after repair; its route was running when
the machine was shut down.

What it decided
---------------

- The routed spread of the new clock balance is within the limit without
  the ECO's removals, in the one run that measured it.
- The ECO's detailed route in a session of its own converged in round one
  in six passes. No DRT-1231 came up, so the path through a new session
  after DRT-1231 was still not met.
- The bank's flow is repeatable from an empty build folder (r13, r14, r15
  wrote the same final database).

Not checked
-----------

Round two's route, the top's sign-off run, the project checks and the flat
timing did not run. The whole run was started again on the next machine as
run t16.
