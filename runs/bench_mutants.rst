Mutants of the testbench
========================

``signoff run signoff/tmem.toml --only lock,design,bench,coverage,mutants`` was
run at seeds 1, 2 and 3. The first draws left survivors in the pick's count of
older grantable entries (``g_pick[*].older_count``) and in the sequence compare.
We added two directed sections to the ``ordering`` run: every node of the count
tree for every entry, with the two older entries on either side of the node
(528 cases), and a sweep of the deciding bit of the sequence compare on both
lanes, with and without wrap (121 rounds). Each new case fails with its mutant
switched on and passes without it.

.. list-table::
   :header-rows: 1

   * - seed
     - before (all, control)
     - after (all, control)
   * - 1
     - 29/30, 19/20
     - 30/30, 19/20
   * - 2
     - 29/30, 19/20
     - 30/30, 19/20
   * - 3
     - 28/30, 20/20
     - 29/30, 20/20

Line and branch coverage stay at 100%, and the eleven runs take 1.65 s of
simulation (the bench check about 106 s with its build).

At ``SB_DEPTH`` 40 (commit d3b98fe) the default draw catches 30 of 30 mutants over all modules and 19 of 20 in
control logic, with line and branch coverage at 100% (406 of 406 lines, 138 of 138 branches). The
survivor is the bank's ``a3_reader`` stuck at 0 in the enable of ``u_gate_a4``, which the bank's
equivalence proof shows equal at the bank's ports and macro pins (``make formal``, mutant
``gate_a4_without_reader``). The bank is unchanged, so that proof was not run again. The
``ordering`` run needed 40,527 cycles at 40 entries against 17,742 at 24, so the bench's cycle limit
went from 20,000 to 60,000, and its arrays of held and blocked checks now take their size from the
depth. All twelve runs take 1.95 s of simulation at 40.

That draw left three survivors in the bank, which we took to change nothing
at the ports: the enable of ``u_gate_a4`` without ``a3_reader`` (seed 1), a
macro's write enable OR-reduce with one input stuck at 1 (seed 3), and the
bank's own reset register stuck inactive (seed 2). They are settled below.

Current draw
------------

The check was run again on commit 358c265 with signoff 1.6d, one seed at a
time on three cores, each run into its own folder:

.. code-block:: text

   signoff run signoff/tmem.toml --only lock,design,bench,coverage,mutants -j 3 --seed N \
     --out /var/cache/tmem-mutants/before_seedN

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - survivor
   * - 1
     - 30 of 30 (3 more proved equivalent)
     - 20 of 20 (92 and 102 set aside by rule)
     - none
   * - 2
     - 30 of 30
     - 19 of 20 (94 and 106 set aside by rule)
     - 103, ``u_bank_7.rst_q`` stuck at 1
   * - 3
     - 29 of 30 (1 more proved equivalent)
     - 20 of 20
     - 20, bit 0 of the write enable OR of ``u_bank_7.u_sram_0_0`` stuck at 1

.. code-block:: text

   note: survivor 103 (control): rtl/tmem_bank.sv:33: u_bank_7.rst_q stuck at 1
   note: survivor 20 (all): rtl/tmem_bank.sv:355: u_bank_7.a4_write_mask[0] stuck at 1 in
     '|a4_write_mask[0 +: HALF_BYTES]', in the logic of u_bank_7.u_sram_0_0.write_enable
     (Yosys's $reduce_or, pin A, bit 0 of 8)

Every run passed. Coverage was 393 of 393 lines and 136 of 136 branches, and
the bench check took 60 s (seed 1), 90 s (seed 2) and 92 s (seed 3) on three
cores. The seed 1 draw of signoff 1.6d no longer holds the ``u_gate_a4``
mutant, so it has no survivor. We settled that mutant all the same.

Bank equivalence proof
----------------------

A mutant that changes nothing at the ports cannot be caught by a test, so we
prove it. ``formal/bank_equiv.sh PATCH [BUILD_DIR]`` copies ``rtl/`` twice
into the build folder, applies the mutant's patch to the second copy and
renames that copy's modules. SBY then proves ``formal/tmem_bank_equiv.sby``,
whose miter ``tmem_bank_miter`` holds the two banks on the same inputs:

- ``rsp_valid``, ``rsp_data`` and ``scan_out`` of the two banks must be equal
  in every step, valid or not.
- The four macros are cut at their pins. Both banks read the same free data,
  and ``tmem_macro_match`` asserts that each macro gets the same read enable,
  the same row when it reads, the same written bits (write enable and bit
  mask, as the macro model applies a write), and the same row and data for
  those bits. The model's contents and read data depend on nothing else, so
  two banks that pass are equal with their macros.
- The kit's clock gate is a latch open while the clock is low. The clock
  toggles every proof step (``multiclock on``), so each gated register
  loads only on its own enable.
- Both banks start from zeros, as the mutants check's own proofs do.
  ``rst_n``, ``scan_en`` and every request input are free in every step.
- One engine, ``abc pdr``, with a time-out of 3,600 s. The script exits 0
  only on ``DONE (PASS``, 1 on a counterexample and 2 on anything else.

The tools were Yosys 0.69+post with its built-in ``read_slang``, SBY v0.68
and ABC 1.01 (``yosys-abc``). ``formal/formal.mk`` runs the proofs
(``formal``) and the bad inputs (``formal-selftest``). Both were run with
``make -f formal/formal.mk -j 3 -k formal formal-selftest
FORMAL_BUILD=/var/cache/tmem-mutants/formal_make`` and passed, in 13 min 19 s
of wall time and about 236 MB per proof.

.. list-table::
   :header-rows: 1

   * - patch
     - mutant
     - result
     - time
   * - ``formal/mutants/gate_a4_without_reader.patch``
     - ``u_gate_a4`` enabled by ``a3_writer`` alone
     - proved equal
     - 13 min 19 s
   * - ``formal/mutants/write_enable_mask_bit_stuck.patch``
     - write enable of ``u_sram_0_0`` with bit 0 of its OR-reduce at 1
     - proved equal
     - 13 min 2 s
   * - ``tests/cases/bank_equiv_gate_a4_control.patch``
     - ``u_gate_a4_control`` of every lane enabled by ``a3_writer`` alone
     - not equal, ``rsp_data`` at step 13
     - 3 min 55 s
   * - ``tests/cases/bank_equiv_reset_register_stuck.patch``
     - the bank's reset register stuck inactive
     - not equal, macro read enable at step 1
     - 7 s
   * - ``tests/cases/bank_equiv_read_data_bit.patch``
     - bit 0 of every lane's macro read data cleared
     - not equal, macro write data at step 21
     - 1 min 13 s

.. code-block:: text

   engine_0: Property proved.  Time =   792.64 sec
   DONE (PASS, rc=0)
   bank_equiv: gate_a4_without_reader: PROVED EQUAL at the bank ports and the macro pins
   engine_0: Property proved.  Time =   775.73 sec
   DONE (PASS, rc=0)
   bank_equiv: write_enable_mask_bit_stuck: PROVED EQUAL at the bank ports and the macro pins
   summary:   failed assertion tmem_bank_miter._witness_.check_3178 at proof/tmem_bank_miter.sv:75.5-75.49 step 13
   bank_equiv: bank_equiv_gate_a4_control: NOT EQUAL, counterexample in .../engine_0/trace.vcd
   summary:   failed assertion tmem_bank_miter._witness_.check_3237 at proof/tmem_macro_match.sv:26.5-26.55 step 1
   bank_equiv: bank_equiv_reset_register_stuck: NOT EQUAL, counterexample in .../engine_0/trace.vcd

The first bad input is observable on purpose: a formatted load keeps the
previous request's format and returns the wrong conversion. It also shows that
the clock gate model holds a register whose enable is low. The third shows
that the macros' read data is free in the proof and not tied to a constant.
It was added after the make run above and run alone with
``make -f formal/formal.mk formal-case-bank_equiv_read_data_bit``.

A copy of the set-up with a time-out of 20 s ended in
``DONE (TIMEOUT, rc=8)``. The script gave exit 2 and its make target failed.
A patch that does not apply also gives exit 2.

The first set-up left the read data undriven in the macro model and assumed
the two banks' copies equal through hierarchical references. After
``read_slang`` the references and the nets they name got separate free
drivers, so the assumption bound nothing, and the ``u_gate_a4`` mutant failed
at step 9 on write data that came from two different reads. The miter now
assigns one free input to the read data of both banks' macros, and the model
has no undriven net left.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - ``u_gate_a4`` enable without ``a3_reader``
     - invisible by reasoning
     - proved equal at the bank's ports and macro pins
   * - write enable OR-reduce with one input at 1
     - invisible by reasoning
     - proved equal at the bank's ports and macro pins
   * - bank reset register stuck inactive
     - invisible by reasoning
     - not equal at the bank, allowed at the top's ports, kept as a weakness

The ``u_gate_a4`` enable is redundant logic. The a4 word register is used only
under the a4 write mask, which is non-zero only when a4 holds a writer, and a
writer still opens the gate. The design keeps the input, since the design is
not changed to remove a mutant.

The write enable mutant raises the enable of ``u_sram_0_0`` whenever a4's
word is in pair 0, with an all-zero mask unless a4 holds a writer of lanes 0
and 1. The macro has a read port of its own, so a write never takes the place
of a read. The macro model writes ``(old & ~mask) | (data & mask)``, so a zero
mask changes no bit, and a read of that row on the same edge returns the old
data in either case (Ruian-TMEM specification, section Memories). The only
other trace is in a power estimate, where the Liberty view gives ``wen_in``
its own transition energy.

The reset register mutant stays a weakness. The proof shows it at the bank's
boundary. An atomic add reaches the bank while the bank's reset register is
low, the mutant reads the macro for it and will write it, and the design drops
it. At the top's ports the Ruian-TMEM interface specification, section
Reset, voids every request accepted up to the first cycle of the reset. Its
response is not shown, which the top ensures by resetting its own return
tracking, and "a store may or may not have been written". Memory contents are
undefined after reset.

With ``rst_n`` first low in cycle t, the last voided write lands at the edge
ending t+4, and a request accepted after the reset reads the macro at the edge
ending t+6 at the earliest, so no later request meets a voided one in the
pipeline. What remains is memory contents that the specification leaves
undefined, and no test written from it can fail on the mutant. The seed 2 draw
keeps it as its one control survivor, 19 of 20 against a bar of 14.

Not checked
-----------

- The proofs start both banks from zeros. An equal but arbitrary start, as
  after a scan shift without the reset that must follow it, was not proved.
- The macro is taken as its model defines it. No behaviour of the silicon for
  a write with an all-zero mask is assumed.
- The mutants check still counts the two proved mutants as survivors when it
  draws them, because its own proof cuts the macros out and compares their
  pins. Its figures above are therefore unchanged.
- No testbench section was added, so the bench time is unchanged. The proofs
  take about 13 min each and are not part of CI.

Bank sign-off draw
------------------

The bank's whole sign-off run in a ``make signoff`` of commit 358c265
(``signoff run signoff/tmem_bank.toml``, signoff 1.6d, default seed) draws its
mutants in ``tmem_bank`` and tests them through the top bench, where the bank
stands as ``dut.u_bank_0``. It passed with 26 of 30 (all) and 14 of 20
(control), and none of its ten survivors was settled by the check's own
proofs:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
   note: survivor 29 (all): rtl/tmem_fp32_to_fp16.sv:27: g_lane[0].u_field_conv.u_fp32_to_fp16.subnormal_aligned[18]
     stuck at 0 (Yosys's $shr, pin Y, bit 18 of 34)
   note: survivor 97 (control): rtl/tmem_bank.sv:248: g_lane[3].u_gate_a4_control.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - settled by
     - result
   * - 29 (all)
     - bit 18 of ``subnormal_aligned`` in lane 0 stuck at 0
     - new section of the ``formats`` run
     - caught
   * - 11 (all)
     - write enable of ``u_sram_1_0`` without its mask OR
     - ``formal/mutants/write_enable_1_0_without_mask.patch``
     - proved equal
   * - 107 (control)
     - write enable of ``u_sram_0_1`` without its mask OR
     - ``formal/mutants/write_enable_0_1_without_mask.patch``
     - proved equal
   * - 109 (control)
     - write enable of ``u_sram_1_1`` without its mask OR
     - ``formal/mutants/write_enable_1_1_without_mask.patch``
     - proved equal
   * - 97 (control)
     - ``u_gate_a4_control`` of lane 3 always open
     - ``formal/mutants/gate_a4_control_lane_3_always_on.patch``
     - proved equal with ``scan_en`` low
   * - 95 (control)
     - ``rsp_valid`` set in reset
     - ``tests/cases/bank_equiv_response_valid_set_in_reset.patch``
     - not equal at the bank, weakness
   * - 92 (control)
     - ``a4_reader`` stuck at 1
     - ``tests/cases/bank_equiv_a4_reader_stuck_high.patch``
     - not equal at the bank, weakness
   * - 8 (all)
     - output register of lane 2 loaded in every cycle
     - ``tests/cases/bank_equiv_output_gate_lane_2_always_on.patch``
     - not equal at the bank, weakness
   * - 102 (control)
     - every live request reads the macros
     - ``tests/cases/bank_equiv_every_request_reads.patch``
     - not equal at the bank, weakness
   * - 28 (all)
     - lane 3 loads format code 3 as unorm8
     - ``tests/cases/bank_equiv_lane_3_format_3_loads_unorm8.patch``
     - not equal at the bank, weakness

Rounding test
~~~~~~~~~~~~~

Bit 18 of ``subnormal_aligned`` reaches the result only through the sticky OR
of a subnormal fp16 result. It decides the rounding when the guard bit is set,
the kept result is even and no other sticky bit is set, which the random
subnormal stores of the ``formats`` run almost never give. We added a section
to that run, written from the rounding rule in the Ruian-TMEM interface
specification, section Conversions. For every exponent from 102 to 112 and
every sticky bit of that exponent, a value with only the guard bit and that
sticky bit set is stored as fp16 in every lane of every bank and read back
through an fp32 field, and the correct result rounds up by one unit. Exponent
103 is left out, because its kept result is the implicit bit and always odd.
That gives 176 values and 2,816 requests.

With the bit cleared in a copy of the RTL, the run fails, and it passes
without the change:

.. code-block:: text

   ERROR cycle 527 test formats: port 0 rsp_data 00008200000082000000020000008200, expected
     00008201000082010000020100008201 (known bits 0000ffff0000ffff0000ffff0000ffff), op 0 format 0 accepted in cycle 520
   BENCH FAIL

The ``formats`` run grows from 600 to 1,311 cycles and from 2,104 to 4,920
checked responses, and its simulation from 0.017 s to 0.048 s.

Proofs
~~~~~~

Each proof ran with ``make -f formal/formal.mk formal-proof-NAME
FORMAL_BUILD=/var/cache/tmem-mutants2/formal``, three at a time on three cores
beside a layout run, in 14 to 26 min and about 240 MB each.

.. code-block:: text

   engine_0: Property proved.  Time =   821.56 sec
   bank_equiv: write_enable_1_0_without_mask: PROVED EQUAL at the bank ports and the macro pins
   engine_0: Property proved.  Time =  1443.18 sec
   bank_equiv: write_enable_0_1_without_mask: PROVED EQUAL at the bank ports and the macro pins
   engine_0: Property proved.  Time =  1197.34 sec
   bank_equiv: write_enable_1_1_without_mask: PROVED EQUAL at the bank ports and the macro pins
   engine_0: Property proved.  Time =  1528.99 sec
   bank_equiv: gate_a4_control_lane_3_always_on: PROVED EQUAL at the bank ports and the macro pins, with scan_en low

The three write enable mutants drop the whole mask OR of one macro, so its
enable follows the pair select alone. Outside a write the mask is all zero and
the macro model writes no bit, as for the single stuck input above.

The lane 3 gate mutant loads that lane's a4 operation, format and component in
every cycle. They are read only when a4 holds a reader or a writer, and then
both banks loaded them on the same edge. With ``scan_en`` free the proof ends
in a counterexample at step 13 after 6 min, in which ``scan_en`` opens every clock gate and
the output registers load a conversion outside a response. The RTL does not
model the chains, which the flow stitches, and the interface specification,
section Scan and clock gating, requires a reset after a shift. The mutants
check itself holds ``scan_en`` at 0 (the ``[[inserted]]`` table of the bank's
sign-off configuration) and sets aside a mutant that shows only when a clock
gate's test pin rises. We therefore prove this one in functional mode:

- ``tmem_bank_miter`` has a parameter ``SCAN_HELD_LOW`` that assumes
  ``scan_en`` low in every step.
- ``formal/bank_equiv.sh --scan-low PATCH`` sets it, works in its own folder
  and says "with scan_en low" in its verdict.
- ``formal.mk`` lists the patches proved so in ``FORMAL_SCAN_LOW``, and
  ``formal-selftest`` also runs the ``u_gate_a4_control`` bad input with
  ``scan_en`` low, which still ends in a counterexample (``rsp_data``, step 17,
  79 s), so the assumption leaves a functional fault visible.

Weaknesses
~~~~~~~~~~

The other five end in counterexamples, and their patches are bad inputs of
``formal-selftest``. Lines 86 and 87 of the miter are ``rsp_valid`` and
``rsp_data``, and line 26 of ``tmem_macro_match`` is a macro's read enable.

.. code-block:: text

   bank_equiv_response_valid_set_in_reset: failed assertion proof/tmem_bank_miter.sv:86.5-86.51 step 1 (10 s)
   bank_equiv_a4_reader_stuck_high: failed assertion proof/tmem_bank_miter.sv:86.5-86.51 step 5 (14 s)
   bank_equiv_output_gate_lane_2_always_on: failed assertion proof/tmem_bank_miter.sv:87.5-87.49 step 5 (140 s)
   bank_equiv_every_request_reads: failed assertion proof/tmem_macro_match.sv:26.5-26.55 step 1 (10 s)
   bank_equiv_lane_3_format_3_loads_unorm8: failed assertion proof/tmem_bank_miter.sv:87.5-87.49 step 13 (426 s)

Each mutant changes only something that the top does not look at in that
cycle, so no test at the top's ports can fail on it:

- 95 and 92 change the bank's ``rsp_valid``. The top does not use it, because
  its return crossbar carries each response's port, bank and tag from a1
  (interface specification, section Partition ports). In reset the top's
  ``rsp_valid`` comes from that crossbar's own valid register and is low from
  cycle t+1 (section Reset).
- 8 and 92 also load output registers between responses. The top captures a
  bank's ``rsp_data`` only at a6 of a load or atomic that it sent there, and
  both banks load the output register for that request. The lane 2 case also
  fails with ``scan_en`` held low (``formal/bank_equiv.sh --scan-low``, step
  13, 108 s), where a load voided by the bank's reset loads the mutant's
  register, so the difference is functional at the bank.
- 102 makes a store read the macros and raise ``rsp_valid``. A read changes no
  contents, the response is not used, and the store's acknowledgement comes
  from the return crossbar alone (section Store acknowledgement).
- 28 differs only for format code 3, which the top never sends to a bank
  (section Format codes), because the configuration decodes the reserved field
  code to ``RAW``. The counterexample is a load with ``req_format`` 3.

They stay as weaknesses with the bank reset register above. Only a bench of
the bank alone could catch them, and the bank's sign-off runs the top bench.

Rerun
~~~~~

.. code-block:: text

   signoff run signoff/tmem_bank.toml --only lock,design,bench,coverage,mutants -j 3 \
     --out /var/cache/tmem-mutants2/after_bank

The rerun used the working tree of commit 5ab8da6 with the new test section.
Its RTL, bench configuration and sign-off files are those of 358c265.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - mutants, all
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 14 of 20
   * - survivors proved equal by ``formal/``
     - none
     - 11, 107, 109, 97 (with ``scan_en`` low)
   * - survivors kept as weaknesses
     - none
     - 8, 28, 92, 95, 102
   * - coverage
     - 141 of 141 lines, 71 of 71 branches
     - unchanged

.. code-block:: text

   PASS  bench        14 of 14 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 112 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   29,all,caught,test=formats,"rtl/tmem_fp32_to_fp16.sv:27: g_lane[0].u_field_conv.u_fp32_to_fp16.subnormal_aligned[18] ..."
   SIGNOFF PARTIAL tmem_bank (not signed off): 5 passed; not run: gatesim, size, equiv, ...

With the scripts in their final form, the older proofs and every bad input
were run again with ``make -f formal/formal.mk -j 3 -k
formal-proof-gate_a4_without_reader formal-proof-write_enable_mask_bit_stuck
formal-selftest``, which passed in 20 min 29 s. Both older proofs were equal
again (1,180 s and 975 s in the engine). Each of the eight bad inputs, and the
``u_gate_a4_control`` one once more with ``scan_en`` low, ended in a
counterexample.

The draw is the same fifty mutants with the same verdicts apart from 29. The
check still counts the four proved mutants as survivors, since its own proofs
do not settle them within their time.

Not checked here
~~~~~~~~~~~~~~~~

- No proof was made at the top's ports. The five weaknesses rest on the top's
  RTL and the interface specification.
- The local check of the rounding test cleared bit 18 in every lane of every
  bank. The drawn mutant was checked by the rerun above.
- The proofs take the macro model and a start of zeros, as above, and are not
  part of CI.
