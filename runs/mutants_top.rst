Top mutants at 4 and 6 taps
===========================

Sign-off's function checks of both tops, ``signoff run signoff/fca_top.toml
--only lock,design,bench,coverage,mutants`` with and without
``-D variant=-taps6`` (commit ``41e54db``'s bench and cases), draw the same
mutants at both tap counts and give the same verdicts: 28 of 30 caught over
all modules (one proved equivalent, two set aside as memory pins while
idle or an inverted address), 20 of 20 in control logic (four proved
equivalent). Both runs took 5 min 28 s on four cores; the coverage of the
twelve runs is 957 of 957 lines and 339 of 339 branches at 6 taps, 959 and
340 at 4 taps.

Survivors
---------

Two mutants survive at both tap counts, as they did in release 1.0. Neither
changes an output under any stimulus that the top's ports can apply, by the
reasoning below; the proof engine of sign-off did not decide either within
its time on a design of this size, so both stand as survivors and no test
was written that could catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 19
     - ``fca_top_cfg_master``, line 49: ``cfg_req`` inverted in the logic
       of ``data_strobe`` (north master)
     - The read-data strobe moves from the acknowledge cycle into the
       release cycles. The partition's acknowledge is still high there and
       its read data still held, so the same word is taken. The register
       side reads that word only after ``done``, no new access can start in
       between, and every reset clears the master and the partitions
       together.
   * - 24
     - ``fca_sram_1p64x64``, line 13: the state memory enable of
       ``u_partition0`` stuck at 1
     - The memory makes an extra read in the odd slot, which has no
       write-back. That read addresses the same channel as the even-slot
       read just before it, with no write between them, so the word on the
       memory's output when it is used two cycles later is the same.

Both would need a stimulus inside the partition or the configuration link
(a read word that changes while its acknowledge is high, or a write between
the two reads), which the top's bench cannot apply through the ports. They
are listed as open in the README.

Proofs
------

``make proof-top-mutants`` (``tests/mutants/README.rst``) proves mutant 24
equivalent. The state pipeline with the mutant, beside the one without it,
gives the same outputs in every cycle from reset under free inputs and free
``slot_sync`` (abc pdr, PASS in 10 min 14 s). With ``PROOF_BREAK=1`` the
memory enable is stuck at 0 instead, and the proof fails at step 9 on
``interp_history`` in 10 s, as it must. Mutant 24 is therefore equivalent,
and stays a survivor of sign-off's check only because sign-off's own proof
does not decide it.

Mutant 19 is not decided. On the register path of the top with both clocks
free (task ``inverted``), abc pdr found in 3 min 10 s a trace in which
``reg_rdata`` differs at step 172. It needs ``rst_n`` pulses of one fast
cycle during accesses and a ``clk_reg`` far slower than the half clock. The
register side then re-raises a withdrawn request (``retry``) while its
acknowledge synchronizer still holds the previous acknowledge, takes that
acknowledge, and loads ``reg_rdata`` from ``access_rdata`` in the half cycle
between the original strobe and the mutant's, just as ``rst_n`` falls
again. ``reg_ack`` stays low throughout, and ``reg_req`` is high only in
a few single steps, which the free model lets it do.
Whether the same can happen at the specified clocks is open: with
``clk_reg`` held to 40 ns against the 7.407 ns fast clock, the specified
minimum reset widths and the port's hold rule (task ``timed``), abc pdr had
not finished after 20 minutes, nor in a later run of two hours
(``PROOF_LIMIT_S=7200``, frame 121 reached), and the variant with the select
stuck at 0 at the specified clocks (task ``timed_stuck0``) also ran two hours
without a counterexample, so neither the proof nor its check on a differing
variant is decided at the specified clocks. With the strobe's select stuck at 0 (task
``stuck0``) the free-clock proof fails at step 93 on ``reg_rdata`` in
9 min 17 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Task
     - Result
     - Time
   * - 24
     - ``stuck1``
     - PASS, equivalent
     - 10 min 14 s
   * - 24, variant that differs
     - ``stuck0``
     - FAIL at step 9, ``interp_history``
     - 10 s
   * - 19, free clocks
     - ``inverted``
     - FAIL at step 172, ``reg_rdata``
     - 3 min 10 s
   * - 19, specified clocks
     - ``timed``
     - undecided
     - stopped at 20 min
   * - 19, variant that differs
     - ``stuck0``
     - FAIL at step 93, ``reg_rdata``
     - 9 min 17 s
