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

Mutant 19 was first left undecided on the register path of the RTL before
the reset mend (``runs/resets.rst``). With both clocks free (task
``inverted``) abc pdr then found, in 3 min 10 s, a trace in which
``reg_rdata`` differed at step 172: the register side re-raised a withdrawn
request while its acknowledge synchronizer still held the acknowledge from
before an ``rst_n`` pulse, took that acknowledge and loaded ``reg_rdata``
between the original strobe and the mutant's. That sequence was the fault
that the reset mend removed, and it happens at the specified clocks too.
At the specified clocks (task ``timed``) the proof had not ended in two
hours.

On the mended RTL the harness compares the bridge's copy of the held
request, which has no reset now, and the link's address and data that
follow it, only once the first access has loaded both copies. The
free-clock proof fails again, at step 79 in 5 min 7 s, by another
sequence: the master drops ``reg_req`` before the acknowledge, which the
free model allows, the register side loads ``reg_rdata`` at its confirming
edge with ``reg_ack`` staying low, and the mutant's later strobe has not
yet loaded ``access_rdata`` there. The two copies then differ in
``reg_rdata`` while ``reg_ack`` is low, where the port carries no data, and
no ``reg_ack`` differs. The variant with the select stuck at 0 fails at
step 87, as it must. At the specified clocks (task ``timed``) abc pdr had not
ended when the 90-minute limit stopped it (``PROOF_LIMIT_S=5400``, frame
100 reached), so mutant 19 stays undecided there and the target fails on its
time limit.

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
   * - 19, free clocks, before the reset mend
     - ``inverted``
     - FAIL at step 172, ``reg_rdata``
     - 3 min 10 s
   * - 19, specified clocks, before the reset mend
     - ``timed``
     - undecided
     - stopped at 20 min, and at 2 h
   * - 19, variant that differs, before the reset mend
     - ``stuck0``
     - FAIL at step 93, ``reg_rdata``
     - 9 min 17 s
   * - 19, free clocks, mended RTL
     - ``inverted``
     - FAIL at step 79, ``reg_rdata`` while ``reg_ack`` is low
     - 5 min 7 s
   * - 19, specified clocks, mended RTL
     - ``timed``
     - undecided
     - stopped at 90 min
   * - 19, variant that differs, mended RTL
     - ``stuck0``
     - FAIL at step 87, ``reg_rdata``
     - 5 min 7 s

After the reset mend
--------------------

Sign-off's draw on the mended RTL (``signoff run signoff/fca_top.toml
--only lock,design,bench,coverage,mutants``, 4 and 6 taps) first left a
third survivor, mutant 92: ``u_reg_bridge.confirm`` stuck at 1 in the read
data register's enable. The register then loads on every ``clk_reg`` edge
of a request in flight instead of only at the edge that raises ``reg_ack``,
and the data at the acknowledge is the same. The interface chapter now
states that ``reg_rdata`` changes only at that edge, and every bench run
checks it. With the check, all twelve runs fail on the mutant, and the
draw gives 28 of 30 over all modules and 20 of 20 in control logic again,
with mutants 19 and 24 the survivors, as before the mend.
