Mutants of the partition
========================

The partition used to be tested only where it stands in the top, as
``fca_tb.dut.u_partition1``. The top's bench reads the partition through the
frame assembler and the configuration master, so it misses every output
change that these never sample. ``tb/fca_part_tb.sv`` now drives one
``fca_partition`` on its own and compares every output pin with the
reference model in every quarter cycle, also while ``rst_n`` is low (see
``tests/partition/README.rst``). It runs as an extra bench of
``signoff/fca_partition.toml``.

Both runs below use the RTL of commit ``23bc693``. The earlier one is the
last full sign-off in the project's build folder, whose input hashes of every
RTL file equal that commit's.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught
     - Control mutants caught
     - Lines
     - Branches
   * - ``signoff run signoff/fca_partition.toml`` (top's bench only)
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - 272 of 272
     - 116 of 116
   * - ``signoff run signoff/fca_partition.toml --only design,bench,coverage,mutants --out build/so_mut``
       (with the extra bench)
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - 272 of 272
     - 116 of 116

The second run reports the first figures again as those of the design's own
bench alone, which is what binds at a release. The bars are 85% and 70%.
Its checks took 1 s (design), 23 s (bench), 24 s (coverage) and 63 s
(mutants). The seven runs of the new bench took 0.02 to 0.3 s each in
Verilator, 0.68 s together, on a machine shared with other runs.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - After
   * - 6
     - ``fca_part_config.sv:65``
     - ``cfg_rdata`` is never reset
     - survived
     - caught by ``reset`` from every start state
   * - 8
     - ``fca_part_output.sv:22``
     - ``out_first`` is never reset
     - survived
     - caught by ``reset`` from every start state
   * - 15
     - ``fca_part_ingress.sv:63``
     - bit 2 of the index range check of ``write_pointer`` stuck at 1
     - survived
     - survived, equivalent
   * - 26
     - ``fca_part_config.sv:86``
     - ``cfg_fwd_wdata[0]`` inverted
     - survived
     - caught by every run
   * - 97
     - ``fca_part_config.sv:91``
     - ``cfg_fwd_wdata`` loads at every edge
     - survived
     - caught by every run
   * - 111
     - ``fca_part_config.sv:45``
     - an access starts while ``cfg_fwd_req`` is high
     - survived
     - caught by ``fields`` only

Sign-off names ``fields`` as the catching run of all five, because it tries
the shortest run first. To see which runs catch each mutant, each run was
repeated by hand with the command in ``mutants/runs/NUMBER.log.cmd`` under
``build/so_mut``, with ``+signoff_mutant`` set, and with the simulator's
start state at zeros, ones and random values
(``+verilator+rand+reset+0``, ``1`` and ``2``). F marks a failing run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - traffic
     - flags
     - loop
     - config
     - fields
     - resync
     - reset
   * - 6, 8
     - pass, F, F
     - pass, F, F
     - pass, F, F
     - pass, F, F
     - pass, F, F
     - pass, F, F
     - F, F, F
   * - 15
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 26, 97
     - F
     - F
     - F
     - F
     - F
     - F
     - F
   * - 111
     - pass
     - pass
     - pass
     - pass
     - F
     - pass
     - pass

Lost resets (6 and 8)
~~~~~~~~~~~~~~~~~~~~~

Both registers are loaded before anything inside reads them: ``cfg_rdata``
at every access and ``out_first`` at every edge. They are outputs, however,
and ``rst_n`` clears every register while it is low (partition chapter,
section Reset and sync). Most runs catch them only when the register starts
at other than 0. The ``reset`` run asserts ``rst_n`` while ``out_first`` is
high and while ``cfg_rdata`` holds read data, four times with no clock edge
under the reset, and checks the pins under it, so it fails from every start
state. With the start at zeros, mutant 8 and then mutant 6 give::

    ERROR in reset, record 617, 18292.050 ns
      in_ready 0/0 in_phase 0/0 out_valid 0/0 out_first 1/0 out_i 0000/0000 out_q 0000/0000
    ERROR in reset, record 617, 18292.050 ns
      cfg_ack 0/0 cfg_rdata 5b7dcbbc/00000000 fwd_req 0/0 fwd_write 0/0 fwd_addr 000/000 fwd_wdata 00000000/00000000

The same bench was run in the simulator's four states, as
``mk/checks.mk`` runs its benches (``$(SIM_RUN)`` of ``tools/tools.mk``), on
the mutated netlist that sign-off left in ``build/so_mut/mutants``::

    $(SIM_RUN) $(SIM_DEFINE)FUNCTIONAL $(SIM_TOP) fca_part_tb $(SIM_SEED) 1 \
      build/so_mut/mutants/bench1/models.sv build/so_mut/mutants/rtl0.sv \
      rtl/fca_part_*.sv rtl/fca_sram_1p64x64.sv rtl/fca_sram_2p1024x32.sv \
      build/so_mut/mutants/nets.v build/so_mut/mutants/mutated.v \
      tb/fca_part_tb.sv +test=reset +signoff_mutant=8

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First mismatch
     - Verdict
   * - none
     - ``traffic``, ``reset``
     - none
     - BENCH PASS
   * - 6
     - ``traffic``
     - ``cfg_rdata`` is X under the first reset, at 25.5 ns
     - BENCH FAIL
   * - 6
     - ``reset``
     - ``cfg_rdata`` is X under the first reset, at 10.6 ns
     - BENCH FAIL
   * - 8
     - ``traffic``
     - ``out_first`` is X under the first reset, at 25.5 ns
     - BENCH FAIL
   * - 8
     - ``reset``
     - ``out_first`` is X under the first reset, at 10.6 ns, and 1 under
       the reset of record 617
     - BENCH FAIL

Both missing resets can therefore be seen at an output pin, and both
mutants are caught for that reason.

Forwarded fields (26, 97 and 111)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west partition samples ``cfg_fwd_*`` only at its access edge, so the top
never sees these fields between accesses. The new bench compares them in
every cycle, and the requester changes ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` whenever its request level is low. Mutants 26 and 97 change
the pins in every run.

Mutant 111 starts a new access at every edge while a forwarded access waits
for the west partition. That access reloads the forwarded fields from the
request pins, which the requester must hold until ``cfg_ack`` rises
(partition chapter, section Configuration link). Within that rule the mutant
changes no output. Only the ``fields`` run, which changes the held fields
while the west partition is still busy, shows it (``cfg_ack`` rises after an
address whose bit 8 has dropped, and ``cfg_fwd_wdata`` follows the pins).
Note that this catch rests on input that the link's protocol excludes.

Equivalent mutant (15)
~~~~~~~~~~~~~~~~~~~~~~

The mutated cell is the range check that the front end adds to the index of
``write_pointer[ingress_channel]``, a 5-bit signed comparison with zero. In
the mutated netlist it reads::

    assign _0469_ = $signed({ _0462_[4:3], _1078_, _0462_[1:0] }) < $signed(1'h0);
    assign _1078_ = _0462_[2] | _0161_[15];

A signed comparison with zero depends on the sign bit alone, bit 4, so bit 2
stuck at 1 never changes the result. Sign-off's proof ended at its limit of
eight time frames without an answer, and the mutant stays a survivor.

Bad inputs
----------

The bench was seen to fail twice on bad input, run by hand and not
committed:

* ``config_expected.hex`` with bit 0 of ``cfg_fwd_wdata`` flipped in one
  line: five mismatches at records 999 and 1000, ``fwd_wdata
  00000000/00000001``, BENCH FAIL.
* the ``traffic`` cases written from a model whose reset value of kp was 12
  instead of 13: ``out_q fcff/fd02`` at record 590 and BENCH FAIL after ten
  mismatches.

What was not run
----------------

Only the checks design, bench, coverage and mutants were run, not a full
sign-off, so gatesim has not run the new bench on netlists. ``scan_out`` is
not compared, because the stitched netlist drives it. No run of the new bench
saturates an integrator, which takes about 1,000 frames, so that branch is
left to the top's ``limits`` run. The four-state runs of mutants 6 and 8
were made with ``traffic`` and ``reset`` only. ``make bench-partition-xstate``
runs all seven cases in four states on the RTL, and all pass.
