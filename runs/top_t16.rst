Run t16: make signoff as one command, SIGNOFF PASS at both levels
=================================================================

Run t16 is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit
4a0b833 (flow of commit 52cdf20) with an empty build folder, on 15 cores and
47 GB. The bank is run r16. It ended in 3 h 41 min (13,285 s) with every
step PASS, from ``build/signoff/summary.txt``:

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
   * - bank to GDS (r16)
     - 4
     - 26.5 min
     - PASS; flow's final setup +94.7 ps at SS, hold +13.5 ps at FF
   * - bank views
     - 4
     - 50 s
     - PASS
   * - bank sign-off run
     - ``-j 4``
     - 7.4 min, beside the top
     - SIGNOFF PASS, 28 passed, figures written with ``--record``
   * - top to global route
     - 10
     - 33.1 min
     - PASS; setup +20.07 ps, hold +9.71 ps at global route (as t15)
   * - top detailed route to GDS
     - 14
     - 53.9 min
     - PASS; flow's final setup -18.5 ps at SS, hold -20.7 ps at SS and
       -15.6 ps at FF (as t15)
   * - top timing ECO, two rounds
     - 14
     - 82.7 min
     - PASS; final setup +12.6 ps at SS, hold +7.9 ps at FF
   * - project checks
     - 2
     - 11.0 min, beside the top's sign-off run
     - PASS, every check; spread 55.3 ps at SS and 43.9 ps at FF
   * - flat timing
     - 2
     - 6.2 min, beside the top's sign-off run
     - PASS at SS and FF in ``func`` and ``shift``
   * - top sign-off run
     - ``-j 8``
     - 24.4 min
     - SIGNOFF PASS, 29 passed, figures written with ``--record``
   * - total
     -
     - 3 h 41 min
     -

The machine was slower than t15's (bank 26.5 against 22.3 min, global route
33.1 against 26.7 min) and wrote the same figures up to the top's GDS.

ECO rounds
----------

Round one (as t15's): spread 53.0 ps before, no removal; 4 clock leaf splits,
40 slew buffers, 503 hold buffers; 1,458 nets routed again in a session of
its own, 3280 / 1541 / 20 / 2 / 2 / 0 violations; final setup +14.75 ps at SS,
hold -7.44 ps at FF.

Round two, from ``6_0_eco.log`` and ``6_0_eco_route.log``:

.. code-block:: text

   [INFO FLW-0980] clock spread before: 701.6 to 756.5 ps, 54.9 ps (limit 55.6 ps)
   [INFO RSZ-0038] Inserted 6 buffers in 130 nets.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO FLW-0970] timing ECO: 303 nets routed again (touched)
   [INFO FLW-0974] timing ECO: route pass 0 (7 0 3 8 0 8 0.95 3 1), 683 violations
   [INFO FLW-0974] timing ECO: route pass 3 (7 -2 8 8 32 16 0.95 0 0), 0 violations
   [INFO FLW-0960] final timing: worst setup slack at corner slow 12.580604
   [INFO FLW-0960] final timing: worst hold slack at corner fast 7.877698

No DRT-1231 came up in either round.

Sign-off
--------

Top (whole run, then ``--release`` on the same databases): setup +5.2 ps at
SS, hold +8.8 ps at FF, clock slew 49.4 ps at TT, port skew 17.1 ps, static
IR drop 1.93%, power 279.1 mW. The ``--release`` runs after the record gave
SIGNOFF PASS for ``tmem`` (30 passed) and ``tmem_bank`` (29 passed).

Not checked
-----------

- The hand-off views of t16 and r16 (``make handoff``) and the boundary
  comparison were not run on this set.
- The mutants check passed with a note of one surviving control mutant
  (``u_gate_a4`` enable losing ``a3_reader`` in bank 7), the same weakness
  that ``runs/bench_mutants.rst`` lists; no better test has been written.
