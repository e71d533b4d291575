Bank sign-off
=============

We ran the whole sign-off of the bank on run r9 (the routed database, the GDS
and the synthesised netlist of build/tmem_bank), on 4 jobs:

.. code-block:: text

   signoff run signoff/tmem_bank.toml --out build/signoff_bank -j 4 --record
   signoff run signoff/tmem_bank.toml --out build/signoff_bank -j 4

The bench is the top-level testbench with the bank at ``dut.u_bank_0``, and
sign-off tests all eight copies through it. A whole run took 18 min on a
shared machine, and DRC and mutants were the last checks to finish.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tmem_bank

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - lock
     - pass
     - locked files and limits included
   * - design, bench
     - pass
     - 11 runs pass on the RTL; access rate 4, ordering rate 2, load latency 7
       cycles in every run
   * - coverage
     - pass
     - 100% of 141 lines and of 71 branches
   * - mutants
     - pass
     - 26 of 30 caught (at least 85%), 14 of 20 in control logic (at least
       70%)
   * - gatesim
     - pass
     - 22 runs on the synthesised and the final netlist, from seeds 1 to 3
       and all ones
   * - size
     - pass
     - 10,517 cells, buffers and ties aside (46,000 planned)
   * - equiv, rtl
     - pass
     - 129 outputs, 955 registers and 584 macro inputs proved equal, with
       ``scan_en`` at 0
   * - structure, crossings
     - pass
     - no latch, loop or unlisted crossing
   * - placement
     - pass
     - legal, every cell within 12.4 um of a tap; utilization 57.8%
   * - macros, grid
     - pass
     - four macros inside the die on their LEF; both supplies connected
   * - routing
     - pass
     - no marker, open or short; nothing above M6; 58,056 um of wire
   * - power
     - pass
     - 31.49 mW at TT on the workload run, 27.90 mW of it in the macros
       (their Liberty energies and the specification's 2 mW each)
   * - ir
     - pass
     - 0.29% on VDD (2.04 mV) and 0.29% on VSS, against 0.5%
   * - drc
     - pass
     - no marker outside the 15 rules that stock blocks break (8,194 markers
       there), on 36 of the 63 windows
   * - lvs
     - pass
     - no open or short, 303 ports labelled, every n-well tapped
   * - corners, parasitics
     - pass
     - SS with maximum RC and FF with minimum RC in both modes; every loaded
       net extracted
   * - slack
     - pass
     - setup +90.7 ps (func, SS), hold +15.0 ps (func, FF); shift mode
       +3,219 ps setup
   * - clocks
     - pass
     - mean arrival 184 ps at SS, port register skew 4.6 ps (limit 55.6 ps),
       clock slew 29.1 ps at TT (limit 60)
   * - electrical
     - pass
     - worst slew 243 ps (limit 320), worst load 15 fF (limit 23)
   * - sdc, constrained, exceptions
     - pass
     - 5,304 endpoints timed; two exceptions, the case analysis on
       ``scan_en``
   * - record
     - pass
     - figures within 2% of runs/signoff.csv
   * - frozen, rebuilt, antenna, levels, goals, faults
     - not applicable
     - nothing frozen or rebuilt; ASAP7 has no antenna rules; the bank holds
       no hardened block; no goal or fault is listed

The first of the two runs recorded 20 figures in runs/signoff.csv. It failed
only on two rows of signoff/pending (``tmem_bank:ir:drop/VDD`` and
``tmem_bank:record``), under which nothing failed any more, so both rows were
removed and the second run passed.

Earlier run
-----------

The same run on r8 failed two checks:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 514 s
           fail drop/VDD: 0.53757 % (at most 0.5), 3.76 mV at clkbuf_macro_2 (53.406, 34.29)
   FAIL  gatesim      0 of 22 items passed, 618 s
           fail synth/test=workload: fails from seed3, ones: %Error: tmem_order_sb.sv:450: Assertion failed in tmem_tb.dut.u_order_sb: granted entry is not valid

The drop came from a macro clock buffer at the end of a row fed from one
side, and r9 moves each such buffer under a power strap (bank clock tree and
hold margin record). The gate-level runs failed in the scoreboard, which is
RTL there, not in the bank: its assertions were gated by the top's reset
register alone, which a random or all-ones start sets to 1 before any reset
has acted. The scoreboard's checks now start once a reset has acted, and
gatesim passed on r9.

Vt count
--------

``make vt-count VT_LEVELS=tmem_bank`` on the final netlist and GDS of r9:

.. code-block:: text

   level        source   scope                             RVT      LVT   SLVT   other
   tmem_bank    netlist  all                              9547     3819      0       4
   tmem_bank    gds      all                             19355     9695      0  140918

No SLVT instance is in either. The four others in the netlist are the
macros, and the GDS count includes fill and taps. The hold buffers are RVT
BUFx2, so the netlist holds 985 more RVT instances than r6 (8,562 RVT and
3,846 LVT then). A plain
``make vt-count`` also counts the top, whose final netlist does not exist
yet, so it fails until the top is routed.

Not checked
-----------

- Every path and every power figure that touches the macros rests on their
  typical-only Liberty view, so those figures are estimates.
- DRC ran on 36 of the die's 63 windows.
- Flat timing of the bank inside the top is the top's own script and was
  not run here.

Run again after the store acknowledgement
-----------------------------------------

The bank's bench runs on the whole design, so the store acknowledgement and
the new directed tests changed its inputs. The whole run was repeated on the
same r9 layout (``signoff run signoff/tmem_bank.toml --out
build/signoff_bank -j 4 --record``) and gave SIGNOFF PASS again: 27 checks
passed, 7 not applicable, setup +90.7 ps, hold +15.0 ps, power 31.55 mW.
The bench figures are unchanged (access rate 4, order rate 2, load latency 7).
This run's figures replace the earlier ones in ``runs/signoff.csv``.

Run r11
-------

The bank was rebuilt from a clean build folder (r10), failed clock slew at
the typical corner, and was repaired by the timing ECO stage (r11). The
whole sign-off run on r11 gives SIGNOFF PASS again (27 passed, 7 not
applicable) and its figures replace r9's in ``runs/signoff.csv``. The
diagnosis and figures are in ``runs/bank_eco.rst``.
