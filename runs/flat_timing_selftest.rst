Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` times the top with every bank on the bank's own
netlist, in one sta session for each corner and mode. It reads the SS or FF
standard cells (LVT and RVT) and the macro's view, links ``tmem`` without
black boxes, checks that ``u_bank_0`` to ``u_bank_7`` are hierarchical
instances of ``tmem_bank``, reads the top's SPEF and then the bank's SPEF
once for each instance (``read_spef -path``), and reads
``constraints/tmem.sdc`` with the tree built. The bank's 10% macro derate is
set again, because the top's constraints name no macro. The run fails on
negative slack, a missing file, a bank that did not link, a warning or error
from a read, a loaded net without parasitics, a net that is only partly
annotated, and an unconstrained endpoint. Slew, capacitance and fanout
violations are counted and reported only, since each level's sign-off judges
them. ``scripts/flat_timing.sh CORNER MODE`` runs the bank alone with the
same script and the same session set-up, then the top, and compares the worst
hold inside a bank.

Development runs
----------------

The top is not routed yet. We developed on a copy of run t7's clock-tree
database, whose netlist was written by ``write_verilog`` without the
physical-only cells, and on the bank's final netlist and SPEF of run r9.
Without a top SPEF the script says so and fails
(``no top SPEF (placement-stage development run)``). To see the crossings
with wires, we also wrote a placement estimate of t7's parasitics
(``estimate_parasitics -placement -spef_file``) and gave it as the top's
SPEF. Those figures are estimates of a placed top, not sign-off figures.
A top flow run was using the machine at the same time, and sta had 4
threads.

.. list-table::
   :header-rows: 1

   * - level, top parasitics
     - corner, mode
     - setup WNS (ps)
     - hold WNS (ps)
     - hold inside a bank, flat against alone (ps)
     - time
   * - bank alone, r9 SPEF
     - SS func
     - +90.7
     - +42.5
     - 42.5
     - 23 s
   * - bank alone, r9 SPEF
     - FF func
     - +227.4
     - +15.0
     - 15.0
     - 25 s
   * - bank alone, r9 SPEF
     - SS shift
     - +3,217.4
     - +42.5
     - 42.5
     - 22 s
   * - top t7, none
     - SS func
     - +81.1
     - -133.8
     - 42.5 against 42.5
     - 112 s
   * - top t7, placement estimate
     - SS func
     - -41.3
     - -218.3
     - 41.8 against 42.5
     - 162 s
   * - top t7, placement estimate
     - FF func
     - +116.1
     - -250.0
     - 8.1 against 15.0
     - 147 s
   * - top t7, placement estimate
     - SS shift
     - +3,302.4
     - -218.3
     - 41.8 against 42.5
     - 132 s

The bank alone gives sign-off's own figures (setup +90.7 ps at SS and hold
+15.0 ps at FF in the bank's sign-off record), so the session set-up matches.
A corner of the top takes a little over two minutes: about 50 s for the nine
SPEFs, 40 to 55 s for the SDC, whose mean clock arrival times the whole
design, and 40 s for the paths. The top's setup and hold misses are those of
the unrepaired t7 tree (see the top clock tree record), in the top's own
logic.

At FF the worst hold inside banks 0, 3, 4 and 7 is 8.1 ps flat against
15.0 ps alone, 6.9 ps worse, at ``u_sram_1_1/u_macro/wdata_in[25]``. Banks
1, 2, 5 and 6, which hang on other branches of the top's tree, lose 0.8 ps.
The sign-off tool's closing notes (``signoff help closing``) give 4 to 6 ps
for this difference.
The figure rests on an estimated top tree and will be measured again on the
routed top.

.. code-block:: text

   inside each bank, worst setup and hold
     u_bank_0   setup    538.3 ps  hold      8.1 ps at u_bank_0/u_sram_1_1/u_macro/wdata_in[25]
     u_bank_1   setup    538.3 ps  hold     14.2 ps at u_bank_1/u_sram_1_1/u_macro/wdata_in[25]
   inside a bank: hold 8.1 ps flat (u_bank_0) against 15.0 ps alone, -6.9 ps; setup 538.3 ps flat against 538.3 ps alone

Order of the SPEFs
------------------

The first version read the bank SPEFs first and the top's last. The crossing
nets were then only partly annotated, and their wire delay to the loads
inside the bank was lost:

.. code-block:: text

   Found 968 unannotated drivers.
   Found 2388 partially unannotated drivers.

Read the other way round, every crossing net joins the top's wire to the
bank's, and no driver is left partly annotated. On the path from the request
crossbar to ``u_bank_5/req_data[77]`` the stage into the bank took 132.6 ps
instead of 65.4 ps, and the slack fell from 680.7 to 635.0 ps. The script
reads the top first and fails on any partly annotated net. The 968
unannotated drivers are the trees' dummy loads, which drive no pin, and are
not counted.

Shift mode and clock gates
--------------------------

With ``scan_en`` held at 1 by the SDC, sta passes no clock edge through the
ICGs, whose SE pin is then constant. The bank alone had 1,440 unconstrained
endpoints in shift mode, every register and macro pin behind a clock gate,
and its hold read 56.3 ps. In shift mode the script moves the case analysis
to the SE pins of the scan flops (955 in the bank, 13,188 in the top) and
leaves the clock gates and the macro write enables free. Nothing is then
unconstrained, setup is +3,217.4 ps (sign-off gives +3,219 ps) and hold is
42.5 ps.

The SDCs now hold the scan flops' SE pins themselves, so the script reads
shift mode from them like every other setting and no longer moves the case
analysis (run t19).

Selftest
--------

``scripts/flat_timing_selftest.sh`` runs the bank alone and the top on the
inputs below and expects each verdict and reason. It took 3 min 1 s with
``TOP_NETLIST`` set to the t7 netlist and ``TOP_SPEF=none``:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - bank_good
     - the bank's final netlist and SPEF
     - ``FLAT TIMING PASS``
   * - bank_fast_clock
     - tests/cases/flat_timing_fast_clock.sdc, the clock at 900 ps
     - ``setup slack -120.3 ps``
   * - bank_other_spef
     - parasitics of another block, written by the selftest under build/, nets of another block
     - ``net split_q[0] not found``, 13,417 loaded nets unannotated
   * - top_missing_bank_spef
     - a bank SPEF path that does not exist
     - ``missing bank SPEF``
   * - top_unlinked_bank
     - tests/cases/flat_timing_unlinked_bank.sed, ``u_bank_3`` on a module
       that no netlist holds
     - ``module tmem_bank_stale not found for instance u_bank_3``
   * - top_good
     - the t7 netlist without a top SPEF
     - eight banks linked, fails on ``no top SPEF`` and hold slack only

.. code-block:: text

   ok      bank_good: exit 0 in 21 s, FLAT TIMING PASS
   ok      bank_fast_clock: exit 1 in 20 s, FLAT TIMING FAIL (1): setup slack -120.3 ps
   ok      top_good: exit 1 in 112 s, FLAT TIMING FAIL (2): no top SPEF (placement-stage development run); hold slack -133.8 ps
   FLAT TIMING SELFTEST PASS

Not checked
-----------

- No run with the routed top's SPEF exists, so the script has not passed on
  the top, and the crossings carry estimated wires only.
- FF in shift mode was not run on the top in development.
- The port budgets count from the register nearest the mean arrival of all
  registers, the banks' included (``u_order_sb/age_q[252]`` on the estimate).
  Sign-off of the top reads the banks as their views, so its port paths can
  differ by a few ps.
- Every figure that passes through a macro rests on its typical-only view
  and is an estimate.
