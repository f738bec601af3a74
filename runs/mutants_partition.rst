Mutants of the partition
========================

The partition's sign-off bench is now its own testbench, ``tb/fca_part_tb.sv``,
named in ``designs/fca_partition.json`` with the partition as ``dut``. It
drives one ``fca_partition`` and compares every output pin with the reference
model in every quarter cycle, also while ``rst_n`` is low. Its coverage and
mutants therefore count at a release, where an extra bench does not. Before
this change the design's bench was the top's bench, which reaches the
partition as ``fca_tb.dut.u_partition1`` and reads it only through the frame
assembler and the configuration master. The partition's own bench ran beside
it as an ``[[extra_bench]]``.

The top's bench goes on testing the partition inside the top through
``signoff/fca_top.toml``, where the partition is simulated as its RTL.
``signoff/fca_partition.toml`` has no extra bench any more, so the figures
below are those of the partition's own bench alone, as a release counts them.

Runs
----

Every run used the RTL of commit ``f140425``, unchanged, with the bench,
cases and configuration of this change. The function checks were run as::

    signoff run signoff/fca_partition.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - Run
     - Design's bench
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - last full sign-off before the change, commit ``23bc693``
     - top's bench
     - 272 of 272
     - 116 of 116
     - 26 of 30
     - 18 of 20
   * - the same, with the partition's bench as an extra bench
     - top's bench
     - 272 of 272
     - 116 of 116
     - 29 of 30
     - 20 of 20
   * - the function checks above, without the ``integrator`` run
     - partition's own, seven runs
     - 270 of 272
     - 115 of 116
     - not run
     - not run
   * - the function checks above
     - partition's own, eight runs
     - 272 of 272
     - 116 of 116
     - 29 of 30
     - 20 of 20

The first two rows are those of the earlier record for commit ``23bc693``.
The bars are 90% of lines and of branches, 26 of 30 mutants and 14 of 20 in
control logic. Sign-off replaced four mutants of the draw that its proof
found equivalent (10, 22, 94 and 108). The last run printed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  bench        11 of 11 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 55 s
            note: survivor 15 (all): rtl/fca_part_ingress.sv:63: bit 2 of 'write_pointer[ingress_channel] <= pointer + 6'd1' stuck at 1 ...

The eight runs compare 816 (``fields``) to 36,034 (``integrator``) quarter
cycles and took 0.75 s together in the simulator (sign-off's
``rtl_simulation_s``), far below the 40 s that sign-off allows. The whole
run took 55 s on 4 cores. ``make bench-partition`` and
``make bench-partition-xstate`` passed all eight runs as well, and the
case generator, run again into another folder, wrote the same cases.

Survivors and new cases
-----------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
     - Caught by
   * - 15
     - ``fca_part_ingress.sv:63``
     - bit 2 of the range check of the ``write_pointer`` write stuck at 1
     - proved equivalent by ``make proof-ingress-range``
     - none, survives
   * - 27
     - ``fca_part_fill.sv:38``
     - ``commit_valid`` stuck at 1 in the underflow flag's set term
     - new ``flags`` cases
     - ``flags``
   * - 92
     - ``fca_part_state.sv:154``
     - ``read_valid`` inverted as the load condition of ``step_written``
     - new ``resync`` cases
     - ``resync``
   * - 111
     - ``fca_part_config.sv:45``
     - ``cfg_fwd_req`` stuck at 0 in the access condition
     - proved equivalent within the link's protocol by
       ``make proof-config-access``
     - ``fields`` only, outside the protocol

With the cases of commit ``f140425``, mutants 27 and 92 pass every run of the
partition's bench, which was checked by running sign-off's mutated bench on
the old cases from three start states (``+verilator+rand+reset+0``, ``1``
and ``2``). Only the top's ``overflow`` and ``reset_fast`` runs had caught
them. With the new cases both fail from all three start states. Mutants 6
and 8 (lost resets) and 26 and 97 (forwarded fields) stay caught.

Underflow flag (27)
~~~~~~~~~~~~~~~~~~~

With the mutant, the set term of a channel's underflow flag follows the write
stage's registers, which hold the last visit for one more edge after its
commit. A clear written at that edge is lost. The ``flags`` run now clears
the underflow flag of each drained channel one edge after a visit sets it,
twice for each of channels 4 to 7, and reads STATUS back before the next
visit. The mutant fails at the first read::

    ERROR after an edge, record 3515, 104158.160 ns
      cfg_ack 1/1 cfg_rdata 00000600/00000400 fwd_req 0/0 fwd_write 0/0 ...

History of an unwritten channel (92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, a visit takes its ``written`` flag from the visit read
before it. That differs only while some channel has not been written since
reset, which the earlier runs left behind within one frame. The ``resync``
run now resets the partition and then cuts 40 frames at slot 3, so channel
0 commits and starts while channel 1 is read and cancelled every time. The
first normal frame after that gives channel 0's result from a zero history::

    ERROR after an edge, record 3458, 102461.957 ns
      in_ready 1/1 in_phase 1/1 out_valid 1/1 out_first 1/1 out_i 0000/11e8 out_q 0000/54c7

Integrator limits
~~~~~~~~~~~~~~~~~

Without the top's bench, no run drove a channel's integrator into its
limits, and the saturation branch of ``fca_part_loop.sv:56`` was not
covered (270 of 272 lines, 115 of 116 branches). The new ``integrator`` run
keeps two channels full and two empty for 1,100 frames, until their
integrators hold at ``0x7FFF`` and ``-0x8000``, and reads INTEG back. The
generator stops with an error if either limit is not reached.

Equivalent mutant (15)
~~~~~~~~~~~~~~~~~~~~~~

The front end guards the pointer write with a check that
``~{1'b0, ingress_channel}`` is negative, a 5-bit signed comparison with
zero. Bit 4 is always 1 and the result depends on bit 4 alone, so bit 2
stuck at 1 changes nothing. Sign-off's own proof leaves it undecided.
``tests/mutants/ingress_range.tcl`` applies the same change to a copy of
``fca_part_ingress`` and proves every output and every register's next
state equal, by induction from any equal state::

    Found 173 $equiv cells in equiv:
      Of those cells 173 are proven and 0 are unproven.
      Equivalence successfully proven!

With ``PROOF_BREAK=1`` it ties bit 4 to 0 instead, which drops every pointer
write, and fails::

    Of those cells 77 are proven and 96 are unproven.
    Unproven $equiv ... \write_pointer_gold [95] \write_pointer_gate [95]

Access during a forwarded one (111)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant starts a new access at every edge while a forwarded access waits
for the west partition. That access reloads the forwarded fields from the
request pins, which the requester must hold until ``cfg_ack`` rises
(partition chapter, section Configuration link). The ``fields`` run breaks
that rule on purpose and catches the mutant at its fourth record, and the
other seven runs pass with it. ``tests/mutants/config_access.sby`` runs both
versions of ``fca_part_config`` side by side from reset and compares every
output in every cycle. Under the hold rule, abc pdr proves them equal with
the west neighbour's answer and the local read data left free::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

Without the rule (``PROOF_BREAK=1``) it finds a counterexample, a
``local_write`` that the design does not make, as in the ``fields`` run::

    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion ... at config_access.sv:111.7-111.56 step 3

Both proofs and both broken variants take about a second each. CI runs
them in its ``proofs`` and ``proofs-broken`` steps, and the second passes
only when each broken variant reports its difference.

Gate-level runs
---------------

The same bench ran on the synthesized netlist
(``build/synth/fca_partition/synth.v``) and on the final netlist of
``build/partition/final.def``, from a full build whose synthesis inputs
carry the same RTL hashes as commit ``f140425``, with::

    signoff run signoff/fca_partition.toml --only gatesim

All eight runs passed on both netlists from three random starts and from
all ones, 16 of 16 items in 50 s on 4 cores. The ``integrator`` run
compared 36,034 quarter cycles with no mismatch on either netlist. The
simulator's own times, summed over the four starts, were:

.. list-table::
   :header-rows: 1

   * - Netlist
     - All eight runs
     - ``integrator``
     - ``reset``
     - Longest run from one start
   * - synthesized
     - 18.5 s
     - 9.7 s
     - 3.2 s
     - 2.9 s
   * - final
     - 19.6 s
     - 10.9 s
     - 2.6 s
     - 2.8 s

One start's eight runs thus take about 5 s on a netlist and 0.75 s in RTL,
within the 40 s that sign-off allows for all runs together.

What was not run
----------------

No release run was made, and no check other than those above and one
``power`` run on the same build. Four recorded figures of the partition in
``runs/signoff.csv`` no longer hold, so sign-off's ``record`` check will
fail until the figures are recorded again (``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded, top's bench
     - Now, partition's own bench
   * - ``bench_cycles``
     - 31,558
     - 2,514, the ``traffic`` run
   * - ``bench_frame_latency_cycles``
     - 162
     - not measured
   * - ``bench_output_samples_per_cycle``
     - 1
     - not measured
   * - ``power_mw``
     - 5.743
     - 6.305

The frame latency and the output rate are figures of the top's bench, which
the partition's configuration no longer runs. Power now takes its activity
from ``traffic``. Its inputs take random values in every cycle, including
the cascade samples and the request fields while the request is low, which
is the likely reason that it reads higher. No other workload was tried.

``scan_out`` is still not compared, because the stitched netlist drives it.
The new ``integrator`` run adds about 2.9 MB of generated cases.
