First synthesis at full size
============================

Both levels were synthesized from the RTL at commit ``adb3b9d`` with
``make synth-partition`` and ``make synth-top`` (slow corner, 1.08 V and
125 C, with the constraints in flow mode), then proved against their RTL with
``make equiv-partition`` and ``make equiv-top``. At the top the partitions
are black boxes. The tools that ran are listed in ``tools/README.rst``.

Cells and area
--------------

Logic cells leave out buffers, tie cells and macros, since buffers are
rebuilt by placement and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Logic cells
     - Registers
     - Clock gates
     - Macros
     - Cell area (um2)
     - Area with macros (um2)
   * - ``fca_partition``
     - 12,797
     - 796
     - 11,993
     - 1,489
     - 264
     - 3
     - 186,972
     - 552,117
   * - ``fca_top``, TAPS 6
     - 29,798
     - 777
     - 29,001
     - 4,764
     - 2 (dividers)
     - 6 and 4 partitions
     - 471,625
     - 820,337

The partition lies below the plan's estimate of 13,000 cells. The top is at
29,001 logic cells against an estimate of 19,000, so four partitions and the
top come to 76,973 logic cells at TAPS 6.

Timing estimate
---------------

Synthesis reports the layout estimate and the worst path into each
clock with ideal clocks and wires by fan-out (``clocks.rpt``). A separate
OpenSTA 3.1.0 run on each ``synth.v``, with the slow Liberty, the func mode
of the SDC and no wire parasitics, gives the setup slack per clock.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Synthesis estimate (ns)
     - Synthesis, ideal clocks (ns)
     - OpenSTA, no wires (ns)
   * - partition, ``clk_quarter``
     - +0.55 (from ``slot_sync``)
     - +0.52 (``slot_sync`` to ``u_output.out_i``)
     - +1.91
   * - top, ``clk_fast``
     - +0.08 (halfband partial sums)
     - -1.03 (filter ``product`` from ``operand``)
     - +1.29
   * - top, ``clk_half``
     - met
     - -0.41 (IFFT twiddle ``product_common``)
     - +1.14
   * - top, ``clk_reg``
     - met
     - +7.11 (reset synchronizer recovery)
     - +21.41

The partition's closest path runs from ``slot_sync`` through the output
stage to ``u_output.out_i``, inside the one fast period that the top's fast
register leaves it. The top's fast and half clocks are close in every
estimate, on the filter's multiplier and the IFFT's twiddle products. Hold
into the SRAM inputs misses by about 0.8 ns before layout, as the plan
expects, and the reset nets have no buffer tree yet, so their recovery
figures mean nothing before placement.

Choice of TAPS
--------------

The top was synthesized at every accepted tap count with
``make synth-top TAPS=N SYNTH_DIR=build/synth/tapsN``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Top logic cells
     - Top cells
     - Top macros
     - 4 partitions and top, logic cells
     - Estimate (ns)
   * - 4
     - 26,179
     - 26,910
     - 4
     - 74,151
     - +0.13
   * - 5
     - 27,472
     - 28,236
     - 5
     - 75,444
     - +0.08
   * - 6
     - 29,001
     - 29,798
     - 6
     - 76,973
     - +0.08
   * - 7
     - 30,069
     - 30,876
     - 6
     - 78,041
     - +0.10
   * - 8
     - 29,896
     - 30,704
     - 6
     - 77,868
     - +0.03

TAPS 4 comes nearest the specification's 71,000 placed cells, and every
value lies above it. Placement, the clock trees, hold repair and about 1,300
SRAM delay cells will add more, so the total stays over 71,000 at any tap
count unless the RTL shrinks. ``TAPS`` is therefore set to 4 in
``fca_top``. At 4 taps the filter state needs two state memories and one
coefficient memory, so the top holds four SRAMs and the design 16 in all,
where the plan's 6 taps needed 18. No memory is added to reach the planned
count, because it would hold nothing.

Equivalence
-----------

The partition's netlist was proved equal to its RTL in 10 s, and the top's,
with the partitions as boxes, in 21 s (``tools/logs/equivalence.txt``). The
partition's job was also run on a copy of its netlist with one XNOR gate
changed to an XOR, and it failed with exit 1 at ``out_i[0]``, as it must.

Open points
-----------

* Synthesis inferred no clock gates at the top (section Clock gating at the
  top). The gates are now instantiated in the RTL (``runs/clock_gating_top.rst``).
* The crossing entries in ``signoff/fca_top.toml`` name registers of the
  synthesized netlist, but the crossing check runs only on a final layout
  and has not run.
* The sign-off timing groups ran only as early runs on ``synth.v``, which
  judge constraints and not slack (``signoff run --early``, both levels
  SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed).

Clock gating at the top
-----------------------

The top at TAPS 4 still gets no inferred clock gate
(``make synth-top SYNTH_DIR=build/gating/base``). The divided clocks are not
the cause. The scan bypass of the reset synchronizers is.

Synthesis turns an enable into a clock gate only where every signal that
reaches the enable is timed to the clock of the registers behind the gate. A
register that drives an enable counts as timed only if its asynchronous clear
is timed as well, or is a reset port itself. Every clear at the top comes out
of ``fca_reset_sync``, which selects the reset port in place of the second
stage while ``scan_mode`` is high. ``scan_mode`` is cut by case analysis and
has no input delay, and both reset ports carry the asynchronous bound
(``set_max_delay -ignore_clock_latency``), which is an exception. Synthesis
does not carry the case analysis through the selection, so no clear at the
top is timed and every enable at the top is refused. In the partition the
clear is the ``rst_n`` port, and its 264 gates are inferred.

A second limit lies behind the first. Synthesis gates no register whose
enable is launched on another clock, even one generated from the same
source. The frame assembler's capture enable (``quarter_enable`` and the
flush) and the frame reader's stop are launched on ``clk_fast`` and enable
registers on ``clk_half``, about 120 bits.

The trials below ran a copy of the synthesis script in ``build/gating/exp``
that reads another SDC file or another copy of the RTL. The copy of the RTL
drives ``rst_out_n`` from the second stage alone. It only locates the cause,
since it removes the scan bypass.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Inferred gates
     - Gated bits
     - Cells
     - Area (um2)
     - Estimate (ns)
   * - ``base``
     - none
     - 0
     - 0
     - 26,910
     - 686,331
     - +0.13
   * - ``A``
     - input delay on ``scan_mode``
     - 0
     - 0
     - 26,910
     - 686,331
     - +0.13
   * - ``F``
     - as A, and the reset ports timed at their clock without the bound
     - 18
     - 103
     - 26,661
     - 684,339
     - +0.11
   * - ``nomux_full``
     - RTL copy without the bypass
     - 52
     - 289
     - 26,353
     - 682,965
     - +0.09
   * - ``nomux_D``, ``nomux_E``
     - as nomux_full, ``clk_half`` by a divide ratio or by 50% edges
     - 52
     - 289
     - 26,353
     - 682,965
     - +0.09

Run F gated only the fast-clock groups of the filter, because the reset
ports, timed at ``clk_fast``, then reach the half-clock clears from another
clock. Without the bypass the frame assembler and frame reader keep their
multiplexers for the second reason. Neither the form of the generated
clocks (edges, divide ratio, source pin, master), a clock-only SDC file,
nor gating registers held in reset changed the count.

No fix has been adopted. Timing the reset ports as synchronous inputs would
misstate two asynchronous ports and remove the bound that sign-off asks of
them, and the bypass is part of the reset synchronizer that every level
shares. A fix needs a synthesis that keeps a reset port's standing through
the test-mode selection, or an agreed change to the reset synchronizer.
The frame assembler and frame reader would also need enables launched on
``clk_half``. The partition was not resynthesized, since no common setting
changed, and no equivalence check ran.

The top's gates were later instantiated in the RTL for the groups whose
enables are launched on their own clock, which needs neither fix. The frame
assembler and frame reader keep their multiplexers. The change and its runs
are recorded in ``runs/clock_gating_top.rst``.

Derivative at 6 taps
--------------------

The derivative top was synthesized at commit ``37adca2`` with
``make synth-top TAPS=6`` (into ``build/synth/fca_top-taps6``) beside the
release's 4-tap top, whose netlist came out byte for byte the same as
release 1.0's. ``make equiv-top TAPS=6`` proved the netlist equal to the RTL
at 6 taps (exit 0, 18 s).

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Buffers
     - Logic cells
     - Registers
     - Clock gates
     - Macros
     - Cell area (um2)
     - Area with macros (um2)
   * - ``fca_top``, TAPS 4 (release 1.0)
     - 26,692
     - 642
     - 26,032
     - 4,636
     - 9 (7 enable gates, 2 dividers)
     - 4 and 4 partitions
     - 438,890
     - 686,624
   * - ``fca_top``, TAPS 6
     - 29,748
     - 636
     - 29,092
     - 4,766
     - 9 (7 enable gates, 2 dividers)
     - 6 and 4 partitions
     - 473,049
     - 821,762

The layout estimate is the same at both tap counts: 0.10 ns short on the
port path from ``u_partition0/in_ready`` to ``in_ready[0]``, which the
layout flow buffers. At 6 taps the filter holds three state memories (a
192-bit state word for five slots of 32 bits) and two coefficient memories,
so the top holds six SRAMs and the design 18.

Gated bits at 6 taps
~~~~~~~~~~~~~~~~~~~~

``python3 scripts/gated_bits.py`` on each netlist counts the registers behind
each enable gate and those that synthesis leaves with an enable
(``$_DFFE``):

.. list-table::
   :header-rows: 1

   * - Top
     - Gated bits
     - Enabled bits
     - Kept multiplexers
   * - TAPS 4
     - 289
     - 428
     - 139
   * - TAPS 6
     - 321
     - 462
     - 141

The same seven gates serve both builds. At 6 taps the coefficient capture
gate holds 96 bits in place of 64. The two more kept multiplexers are the
filter's ``written`` flags, one for each state slot, which grow from 3 to 5 bits.
At 4 taps that group was left ungated as a group under four bits; at 6 taps
it stays ungated, since both builds share the filter's RTL as release 1.0
signed it off. It is listed as open in the README.

Placed cells
~~~~~~~~~~~~

``python3 scripts/cell_census.py`` counts the placed cells of the final
DEFs by kind (fill cells aside): the netlist's cells with the scan flops,
the clock tree (the tree builder's buffers and the top's own trunk and delay
cells), repair buffers (timing, slew, load, hold and port buffers), decap
and antenna diodes, on the layouts of the release run of commit
``3d325de`` (``runs/release_1_1.rst``). The 4-tap top and the partition are
release 1.0's layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist cells
     - Clock tree
     - Repair
     - Decap
     - Diodes
     - Placed
     - Registers
     - Clock gates
     - SRAMs
   * - ``fca_partition``
     - 12,613
     - 941
     - 3,182
     - 757
     - 13
     - 17,506
     - 1,489
     - 264
     - 3
   * - ``fca_top``, 4 taps
     - 25,778
     - 1,289
     - 7,002
     - 789
     - 598
     - 35,456
     - 4,636
     - 9
     - 4
   * - ``fca_top``, 6 taps
     - 28,875
     - 866
     - 8,411
     - 773
     - 594
     - 39,519
     - 4,766
     - 9
     - 6
   * - design at 4 taps
     - 76,230
     - 5,053
     - 19,730
     - 3,817
     - 650
     - 105,480
     - 10,592
     - 1,065
     - 16
   * - design at 6 taps
     - 79,327
     - 4,630
     - 21,139
     - 3,801
     - 646
     - 109,543
     - 10,722
     - 1,065
     - 18

Netlist cells count the synthesized buffers and tie cells too; the logic
cells of the synthesis tables leave them out (74,004 at 4 taps, 77,064 at
6). The 6-tap top's first layout, with pins of its own (commit
``4262add``), held 38,989 placed cells, 109,013 in the design.
