Clock gates at the top
======================

Synthesis infers no clock gate at the top, for the two reasons given in
``runs/synthesis.rst`` (section Clock gating at the top): every clear at the
top passes the reset synchronizers' scan bypass, and some enables are
launched on ``clk_fast`` for ``clk_half`` registers. The top's gates are
therefore instantiated in the RTL through ``fca_clock_gate``
(``sg13g2_slgcp_1``), one gate for each register group whose enable is
launched on the clock of its registers. The registers of a group are clocked
by the gated clock and keep no enable multiplexer. The test enable of every
new gate is ``scan_en``, as in the partitions, so the gates pass every edge
while a pattern is shifted. Resets are unchanged, and the divider, the reset
synchronizers and the synchronizer stages are not gated.

The layouts below were built from the RTL of commit ``23bc693`` with these
gates added, in a build folder of its own. The figures before come from the
layouts and sign-off runs of the same commit without them.

Register groups
---------------

Every register at the top that holds its value under a condition is listed.
Registers that load in every cycle of their clock (IFFT delay lines, twiddle
and halfband registers, the output stage, the sync control) have no enable
and are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Bits
     - Enable
     - Register clock
     - Enable launched on
     - Gate
   * - register bridge
     - ``write_hold``, ``address_hold``, ``wdata_hold``
     - 45
     - ``accept``
     - ``clk_reg``
     - ``clk_reg``
     - ``u_hold_gate``
   * - register bridge
     - ``reg_rdata``
     - 32
     - ``(request_level || retry) && ack_sync``
     - ``clk_reg``
     - ``clk_reg``
     - ``u_rdata_gate``
   * - register bridge
     - ``access_write``, ``access_addr``, ``access_wdata``
     - 45
     - ``start``
     - ``clk_half``
     - ``clk_half``
     - ``u_access_gate``
   * - register file
     - ``access_rdata``
     - 32
     - local access or a read data strobe
     - ``clk_half``
     - ``clk_half``
     - ``u_rdata_gate``
   * - branch filter
     - ``access``, ``address``, ``new_sample``
     - 39
     - ``!fast_phase``
     - ``clk_fast``
     - ``clk_fast``
     - ``u_read_gate``
   * - filter coefficients
     - ``coefficient``
     - 64
     - ``!fast_phase``
     - ``clk_fast``
     - ``clk_fast``
     - ``u_capture_gate``
   * - filter coefficients
     - ``coef_rdata``
     - 32
     - ``coef_access && !coef_write``
     - ``clk_half``
     - ``clk_half``
     - ``u_rdata_gate``
   * - frame assembler
     - ``north_word``, ``south_word``
     - 64
     - ``quarter_enable && !flush``
     - ``clk_half``
     - ``clk_fast``
     - none, enable on ``clk_fast``
   * - frame assembler
     - ``position``, ``frame``
     - 7
     - as above, ``frame`` also at a frame start
     - ``clk_half``
     - ``clk_fast``
     - none, enable on ``clk_fast``
   * - frame reader
     - ``fft_in_i``, ``fft_in_q``
     - 32
     - ``!stop && data_valid``
     - ``clk_half``
     - ``clk_fast`` and ``clk_half``
     - none, enable on ``clk_fast``
   * - frame reader
     - ``count``, ``read_addr``, ``frame``
     - 16
     - ``!stop`` with ``frame_ready`` or ``active``
     - ``clk_half``
     - ``clk_fast`` and ``clk_half``
     - none, enable on ``clk_fast``
   * - several
     - handshake flags, ``coef_loaded``, ``written``, ``frame_loaded``,
       ``aligned``, ``pair_valid``, ``active``, ``frame_done``,
       ``out_valid`` of the IFFT, ``blocked``
     - 20, in groups of 1 to 3
     - various
     - all three
     - own clock
     - none, under 4 bits

The frame assembler's enable holds ``quarter_enable`` and ``flush_window``,
and the frame reader's ``stop`` holds ``flush_window``. The term
``flush_pending`` of ``flush_window`` is a fast register that a sync sets at
any fast edge. A sync whose flush starts at an edge between two half edges
changes the enable of the next half edge, so no half-clock register can
carry the enable one half cycle ahead with the same function. These groups
keep their multiplexers. A half-clock register could carry
``quarter_enable``, which follows the count, but not the flush term.

Of 428 enabled register bits, 289 are gated by 7 gates. 139 bits keep their
multiplexers: 119 in the frame assembler and reader, and 20 in groups of
fewer than four bits. Synthesis lists exactly these 139 bits as registers
with an enable (``$_DFFE`` cells in ``synth.v``).

Synthesis
---------

``make synth-top`` (TAPS 4, slow corner, ``build/synth/fca_top``). The
synthesis log now reads ``[SEQ-011] module fca_top: no clock gates: no
enable can be taken``, so it adds no gate of its own beside the nine
instantiated ones, and it keeps all nine. Every gate drives the clock pins
of its own group alone (32 to 64 sinks). The layout estimate is unchanged, a
0.10 ns miss on the port path ``in_ready``, as before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 27,428
     - 26,692
   * - buffers
     - 721
     - 642
   * - inverters
     - 2,319
     - 2,048
   * - logic cells
     - 26,689
     - 26,032
   * - registers
     - 4,636
     - 4,636
   * - clock gates
     - 2 (dividers)
     - 9
   * - cell area (um2)
     - 445,607.9
     - 438,890.4
   * - area with macros (um2)
     - 693,341.9
     - 686,624.4

The gated groups lose their enable multiplexers, and the netlist has 736
fewer cells and 6,718 um2 less cell area.

Equivalence
-----------

``make equiv-top`` proves the netlist equal to the new RTL (exit 0, 20 s).
A second job proves the same netlist equal to the RTL of commit
``23bc693`` without the gates (exit 0, 11 s). It takes the reference from
that commit's RTL and otherwise runs the job of ``make equiv-top``, which
takes each clock gate as the enable of its registers. The same job with that
RTL changed to load ``coef_rdata`` on every coefficient access, reads and
writes alike, failed with exit 1. The change therefore keeps the function of
the frozen RTL exactly.

Layout
------

``make route-top`` and ``make gds-top`` rebuilt the top from floorplan to
GDS. The partition was synthesized again because the sources had newer
times than its netlist. Its netlist came out byte for byte the same, so its
layout stages did not run. The partition GDS was merged again from the same
DEF. That merge matched the signed-off GDS in every shape but not in its
bytes, so the signed-off file was put back, because sign-off counts the
partition's power only for the GDS of its own run. Neither
``flow/top/clock.tcl`` nor ``9_cts.tcl`` changed.

The chains keep 4,636 registers at the top, all 289 gated bits among them
(``7_scan_stitch.chains.rpt``), in the same eight chains and lengths as
before. Every clock gating check of the layout is met
(``12_eco.clock_gates.rpt``). The least slack on a new gate is 0.365 ns
of hold at ``u_reg_bridge.u_hold_gate`` (fast corner) and 2.774 ns of setup
at ``u_feeder.u_filter.u_read_gate`` (slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - standard cells without fill, decap and diodes
     - 34,763
     - 34,391
   * - design area with partitions and memories (um2)
     - 5,456,241
     - 5,450,205

Clock tree
----------

``make clock-report`` on the final layouts, slow corner.

.. list-table::
   :header-rows: 1

   * - Clock and level
     - Insertion before (ns)
     - Skew before (ns)
     - Insertion after (ns)
     - Skew after (ns)
   * - ``clk_fast``, top
     - 1.836 to 1.937
     - 0.101
     - 1.812 to 1.965
     - 0.153
   * - ``clk_half``, top
     - 1.738 to 1.882
     - 0.144
     - 1.657 to 1.944
     - 0.288
   * - ``clk_reg``, top
     - 1.813 to 1.836
     - 0.023
     - 1.824 to 1.843
     - 0.019
   * - ``clk_quarter``, all levels
     - 1.981 to 2.152
     - 0.172
     - 2.013 to 2.188
     - 0.174

Every top sink stays under the 3.0 ns insertion cap and every skew under
0.6 ns in a level and 0.8 ns across the hierarchy. At the fast corner the
half clock's skew grew from 0.060 to 0.115 ns. The wider half-clock spread
lies in the IFFT's delay lines, which have no gate. The gated groups arrive
inside it, from 1.60 to 1.80 ns on the flow's own extraction at the slow
corner.

Timing and power
----------------

``make flat-timing`` meets every check in func and shift at both corners:
worst func setup +0.464 ns at the slow corner (before +0.277) and worst
hold +0.060 ns, in shift at the fast corner (before +0.053).

Sign-off ran as ``signoff run signoff/fca_top.toml --only
slack,electrical,clocks,power`` on the final layout. Power is the ``power``
check on the bench's ``workload`` run at the typical corner, with each
partition counted at the 5.718 mW of its own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack (ns)
     - +0.478
     - +0.454
   * - hold slack (ns)
     - +0.065
     - +0.085
   * - clock skew, sign-off (ns)
     - 0.166
     - 0.262
   * - total power (mW)
     - 81.89
     - 80.11
   * - clock power (mW)
     - 7.03
     - 6.47
   * - sequential power (mW)
     - 25.09
     - 24.54
   * - combinational power (mW)
     - 9.86
     - 9.20

Power falls by 1.79 mW (2.2%). The workload streams frames without a break,
so the filter groups open in every other fast cycle, while the register
port's groups open only for register accesses.

What was run
------------

* ``make bench``: all 12 runs pass.
* The feeder bench (``tests/feeder/feeder_bench.py --taps 4``) could not
  compile the new filter, because its source list named neither
  ``rtl/fca_clock_gate.sv`` nor the gate's cell model. Its stimulus was
  simulated with the two files added and the trace checked with ``--trace``:
  4,663 samples and 14 register reads without error. With
  ``--break-model`` the same trace failed with 153 errors. The source list
  now names both files, and the bench passes as committed.
* ``make checks``: four-state reset check on RTL, synthesized and stitched
  netlists, scan shift through all 16 chains and the phase test pass.
* ``signoff run signoff/fca_top.toml --only bench,gatesim,coverage,mutants``:
  all pass, mutants 93.3% over all modules and 100% in control logic.
* ``signoff run signoff/fca_top.toml --only
  design,crossings,equiv,rtl,structure``: all pass. The crossing of the held
  request and read data keeps its listed scheme behind the new gates. The
  RTL comparison rests on random cycles for 363 of 15,704 compare points
  (361 before).

Nothing was run at the partition level beyond its synthesis, and no full
sign-off run was made. The ``record`` check compares power with
``runs/signoff.csv`` within 2%, which this change exceeds.

Final layouts
-------------

The layouts of the release run (commit ``04442c3``, ``runs/release.rst``)
were built with the repair margins that the first full sign-off of the
gated top called for (commit ``9303753``). Their sign-off gives the top
80.18 mW in the workload, against 81.89 mW before the gates, and the clock
report gives ``clk_half`` at the top 1.539 to 1.838 ns with 0.299 ns of skew
and ``clk_fast`` 1.705 to 1.850 ns with 0.145 ns at the slow corner, inside
the caps and skew limits.
