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
