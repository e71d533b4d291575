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
