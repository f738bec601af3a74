Phase test
==========

The phase test shows that the half and quarter clocks take the same phase
against ``frame_sync`` after every reset and every resync, that a pulse on
``rst_reg_n`` alone leaves them on their phase, and that both divider gates
pass every fast edge in scan mode. It ran with ``make phase`` on the RTL of
commit ``d59cb5b``, seed 1, and
passed in 3.1 s of wall time. The log is ``build/checks/phase/phase.log``.

What the testbench drives
-------------------------

``tests/phase/phase_tb.sv`` runs the whole ``fca_top`` RTL, the partitions
and the feeder included, with the kit's cell and SRAM models. ``clk`` runs
at 7.407 ns and ``clk_reg`` at 40 ns, and a frame sync comes every 128 fast
cycles, as the modulator bank sends it. The sections run in the order of
the table.

.. list-table::
   :header-rows: 1

   * - Section
     - Inputs
     - What the run does
   * - Reset sweep
     - ``rst_n``
     - Asserted for at least five fast cycles and released 128 times, once
       at each fast cycle of the sync period, at one of eight points inside
       the cycle (0.2 ns to 6.5 ns after the edge). Three sync periods are
       checked after each release.
   * - Resync sweep
     - ``frame_sync``
     - The sync stream is moved by 1 to 128 fast cycles, which gives a
       resync at each of the 128 frame counter phases (the last one in
       phase). Two sync periods are checked after each move.
   * - Minimum reset sweep
     - ``rst_n``
     - Low for exactly 7.407 ns, the minimum of the clocking chapter
       (section Minimum lengths), and released 128 times, once at each fast
       cycle of the sync period, at one of eight points inside the cycle.
       Three sync periods are checked after each release.
   * - ``rst_reg_n`` alone
     - ``rst_reg_n``
     - 32 pulses. They fall at 32 different frame counter values, 0.3 ns to
       6.2 ns into the fast cycle and 0.4 ns to 38.1 ns after a ``clk_reg``
       edge. Sixteen are 40 ns long (the minimum), twelve 47 ns to 252 ns,
       and four are 1 us long with a resync inside them. One sync period is
       checked after each release.
   * - ``rst_reg_n`` with ``rst_n``
     - both resets
     - 16 resets. ``rst_n`` is low for 7.407 ns or for 38 ns to 57 ns.
       ``rst_reg_n`` is low for 40 ns or 137 ns and falls with ``rst_n``,
       60 ns before it, halfway through it, or 150 ns after ``rst_n`` rose
       (before the first sync). Three sync periods are checked after each
       reset.
   * - Scan
     - ``scan_mode``, ``scan_en``, ``rst_n``
     - Two sessions of eight patterns, 24 shift cycles with ``scan_en``
       high and 2 capture cycles with it low. The clock is stopped while
       ``scan_mode`` and ``scan_en`` switch. The first session runs ``clk``
       at the tester's 25 MHz and leaves scan mode through a 7.407 ns
       ``rst_n`` pulse with the clock stopped. The second runs ``clk`` at
       135 MHz and leaves through ``rst_n`` held for at least five fast cycles.
       Three sync periods are checked after each.

``frame_sync`` is held low in scan mode and ``rst_reg_n`` high outside its
own sections. The bench reads the clocks where they are used: ``clk_half``
at the feeder's clock pin and ``clk_quarter`` at the clock pin of each of
the four partitions, which must agree at every edge.

Independent divider
-------------------

The bench compares every fast edge with its own divider model, which knows
only the port timing of the clocking chapter (section Frame sync). A sync is
a fast edge e0 at which ``frame_sync`` is sampled high after a low sample,
from the third fast edge after ``rst_n`` rises. From e0+2 on, half edges
fall at e0+3+2j and quarter edges at e0+5+4j, until the next sync takes
over. The model forgets the phase at every falling edge of ``rst_n``. It
reads neither the divider's counter nor its gate enables, and it ignores
``rst_reg_n``, so every divided edge around a register reset is held to
the phase of the last sync.

It also checks that no half edge comes while ``rst_n`` is low, that every
fast edge reaches the partitions while they are held in reset, that divided
edges keep their minimum spacing, that the partitions leave reset at e0+4
with ``slot_sync`` high, that ``in_ready`` rises at e0+5, and that
``in_phase`` is 0 in slot 0 and toggles from there. These checks are new in
this version:

* once the partitions have left reset they stay out of it, with
  ``in_ready`` high, until ``rst_n`` falls,
* each ``rst_reg_n`` pulse puts the register side into reset
  (``rst_reg_side_n`` and ``rst_reg_to_half_n`` low 1 ns after the fall) and
  the register side is out of reset three ``clk_reg`` edges after the
  release,
* in scan mode every rising fast edge reaches ``clk_half`` and all four
  partitions, and both clocks are low 0.5 ns after every falling edge.

Result
------

.. code-block:: text

   releasing rst_n after the minimum of 7.407 ns at each fast-cycle offset
     128 releases done, 0 mismatches so far
   pulsing rst_reg_n alone
     rst_reg_n 0: falls at frame counter 4 +0.3 ns, clk_reg phase 0.4 ns; low 40.0 ns, released at clk_reg phase 0.4 ns; 75 half and 38 quarter edges on the sync phase, 0 mismatches
     rst_reg_n 1: falls at frame counter 41 +1.1 ns, clk_reg phase 23.5 ns; low 47.3 ns, released at clk_reg phase 30.8 ns; 73 half and 36 quarter edges on the sync phase, 0 mismatches
     rst_reg_n 7: falls at frame counter 7 +6.2 ns, clk_reg phase 2.5 ns; low 1000.0 ns across a resync, released at clk_reg phase 2.5 ns; 139 half and 69 quarter edges on the sync phase, 0 mismatches
   pulsing rst_reg_n with rst_n
     rst_n low 7.407 ns released at frame cycle 22, rst_reg_n low 40.0 ns from with rst_n: first quarter edge at e0+5, 0 mismatches
     rst_n low 51.335 ns released at frame cycle 100, rst_reg_n low 137.0 ns from 60 ns before rst_n: first quarter edge at e0+5, 0 mismatches
   scan mode
     208 edges at 40.000 ns in scan mode, 0 mismatches so far
     left scan mode: first quarter edge at e0+5, 0 mismatches so far
     208 edges at 7.407 ns in scan mode, 0 mismatches so far
     left scan mode: first quarter edge at e0+5, 0 mismatches so far
   resets 128, resyncs 128, syncs 1298, quarter edges checked 36870
   minimum resets 128, rst_reg_n alone 32, rst_reg_n with rst_n 16, scan edges checked 416
   first quarter edge after a sync: e0+5 to e0+5
   PHASE PASS

All 1,298 syncs put the first quarter edge at e0+5. The 32 register resets
held 2,692 half and 1,345 quarter edges on the phase of the running frame,
at least 36 quarter edges each. All 16 combined resets and both exits from
scan mode ended with the first quarter edge at e0+5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - ``rst_n`` releases (of them at the minimum length)
     - 128 (0)
     - 274 (137)
   * - ``rst_reg_n`` pulses after the start
     - 0
     - 48
   * - Syncs
     - 667
     - 1,298
   * - Quarter edges checked on the sync phase
     - 19,184
     - 36,870
   * - Fast edges checked in scan mode
     - 0
     - 416
   * - Wall time of ``make phase``
     - 2.5 s
     - 3.1 s

The 137 minimum-length releases are the 128 of the sweep, eight combined
resets and the first exit from scan mode.

Shift and the filter's assertions
---------------------------------

The first run of the scan section ended with 132 assertion failures in the
filter, 68 of ``a_read_then_write`` and 64 of ``a_write_after_read``
(``rtl/fca_top_filter.sv``, lines 268 and 270), every one of them while
``scan_en`` was high and none in capture or in functional mode:

.. code-block:: text

   ERROR: rtl/fca_top_filter.sv:268: [ProcAssertFail] concurrent assertion failed
          Time: 1331765040  Scope: phase_tb.dut.u_feeder.u_filter.a_read_then_write
   ERROR: rtl/fca_top_filter.sv:270: [ProcAssertFail] concurrent assertion failed
          Time: 1331765040  Scope: phase_tb.dut.u_feeder.u_filter.a_write_after_read

The filter's read gate takes ``scan_en`` as its test enable, so in shift its
access registers are clocked on every fast edge. The RTL has no scan chains
and loads them from their functional inputs there, where the netlist shifts
a chain, so the memory access order that the assertions check has no
meaning in shift. Both assertions now name ``scan_en`` in their disable
condition, and the run above passed with no assertion switched off by the
bench. No other assertion failed in shift.

Bad references
--------------

Each switch changes only the bench's own model, and each run failed on the
same RTL (wall times 2.5 s to 3.4 s).

.. list-table::
   :header-rows: 1

   * - Command
     - The model then
     - Result
   * - ``make phase PHASE_SHIFT=1``
     - expects the first quarter edge at e0+6
     - ``PHASE FAIL (72750 mismatches)``
   * - ``make phase PHASE_BREAK=1``
     - takes ``rst_reg_n`` for a fast reset
     - ``PHASE FAIL (3360 mismatches)``, all in the ``rst_reg_n`` sections
   * - ``make phase PHASE_BREAK=2``
     - expects the dividers to keep dividing in scan mode
     - ``PHASE FAIL (520 mismatches)``, from the first scan edge
   * - ``make phase PHASE_BREAK=3``
     - ignores an ``rst_n`` pulse shorter than five fast periods
     - ``PHASE FAIL (2658 mismatches)``, from the minimum reset sweep on

.. code-block:: text

   mismatch at 1100.6 ns: quarter edge present at e0+5
   mismatch at 1224783.7 ns: in_ready high before the first sync
   mismatch at 1331645.5 ns: half edge in scan where a divider would not give one
   mismatch at 738300.3 ns: partitions back in reset without rst_n
   mismatch at 738315.1 ns: half edge missing at e0+129

The earlier version of this record showed the mismatch times in
picoseconds with a nanosecond label. The bench now prints nanoseconds.

What is not covered
-------------------

* No register access is in flight during a ``rst_reg_n`` pulse. The
  top-level testbench runs ``reset_reg`` and ``resets_both`` cover the
  handshake under reset without judging the clock phase.
* In scan mode the run checks the clocks at their sinks only. The RTL has
  no chains, so shift data is not modelled, and ``clk_reg`` keeps running
  at 40 ns from its own source instead of the tester's. ``frame_sync`` and
  both resets stay inactive in scan mode. The top-level testbench run
  ``scan_mode`` takes a sync and both resets in scan mode.
* The filter's two state order assertions are off while ``scan_en`` is
  high.
* No ``rst_n`` pulse is shorter than the minimum.
* The run is on RTL only, not on the routed netlist.
