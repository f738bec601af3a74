Phase test
==========

The phase test shows that the half and quarter clocks take the same phase
against ``frame_sync`` after every reset and every resync, that a pulse on
``rst_reg_n`` alone leaves them on their phase, and that both divider gates
pass every fast edge in scan mode. It runs on the RTL (``make phase``) and
on the routed netlists of the hand-off with the delays of the final
extraction (``make phase-gates``, once at each of the slow, typical and
fast corners; the typical corner since release 1.2's last run, section
Typical corner). ``make checks`` runs both, so ``make signoff`` runs the netlist
test on the 4-tap and the 6-tap top.

The runs below are of the RTL of commit ``f140425`` with the bench of this
record, seed 1, and of the netlists that the hand-off wrote at commit
``72b1f86`` (``build/handoff`` and ``build/handoff-taps6``), whose layout
is that of ``f140425``. The RTL run and the netlist runs of both tops at
both corners passed, the latter after the change that section A register
reset at a clock edge describes. The logs are in
``build/checks/phase/`` and ``build/checks-taps6/phase/``.

What the testbench drives
-------------------------

``tests/phase/phase_tb.sv`` runs the whole ``fca_top`` with the partitions
and the feeder in place. ``clk`` runs at 7.407 ns and ``clk_reg`` at 40 ns,
and a frame sync comes every 128 fast cycles, as the modulator bank sends
it. The sections run in the order of the table.

.. list-table::
   :header-rows: 1

   * - Section
     - Inputs
     - What the run does
   * - Reset sweep
     - ``rst_n``
     - Asserted for at least five fast cycles and released 128 times, once
       at each fast cycle of the sync period, at one of eight points inside
       the cycle. Three sync periods are checked after each release.
   * - Resync sweep
     - ``frame_sync``
     - The sync stream is moved by 1 to 128 fast cycles, which gives a
       resync at each of the 128 frame counter phases (the last one in
       phase). Two sync periods are checked after each move.
   * - Minimum reset sweep
     - ``rst_n``
     - Low for exactly 7.407 ns, the minimum of the clocking chapter
       (section Minimum lengths), and released 128 times, once at each fast
       cycle of the sync period.
   * - ``rst_reg_n`` alone
     - ``rst_reg_n``, ``reg_req``
     - 32 pulses at 32 frame counter values, fast cycle points and
       ``clk_reg`` phases. Sixteen are 40 ns long (the minimum), twelve
       47 ns to 252 ns, and four 1 us with a resync inside them. In the 13
       pulses longer than 90 ns a read of ID is raised while ``rst_reg_n``
       is low.
   * - ``rst_reg_n`` with ``rst_n``
     - both resets
     - 16 resets. ``rst_n`` is low for 7.407 ns or 38 ns to 57 ns, and
       ``rst_reg_n`` for 40 ns or 137 ns, falling with ``rst_n``, 60 ns
       before it, inside it or 150 ns after it rose.
   * - Scan
     - ``scan_mode``, ``scan_en``, ``rst_n``, ``frame_sync``
     - Two sessions of eight patterns, 24 shift and 2 capture cycles, with
       the clock stopped while ``scan_mode`` and ``scan_en`` switch. Each
       session takes five frame syncs (four in shift, one held through a
       capture), and the first also two 7.407 ns ``rst_n`` pulses, one with
       the clock stopped and one inside the low phase of the clock. The
       first session leaves scan through a minimum ``rst_n`` pulse with the
       clock stopped, the second through a longer one. On the RTL the
       second session runs at 135 MHz, on the netlists at 25 MHz, the rate
       at which the shift mode is specified and timed.

The bench compares every fast edge with its own divider model, which knows
only the port timing of the clocking chapter (section Frame sync): a sync
sampled at e0 governs from e0+2, half edges fall at e0+3+2j and quarter
edges at e0+5+4j. It reads neither the divider's counter nor its enables.

These checks are new in this version:

* A read raised while ``rst_reg_n`` is low must see ``reg_ack`` low until
  the release and be acknowledged with the ID value (0x46434131) at the
  ninth or tenth ``clk_reg`` edge after it (eighth to eleventh on a
  netlist). The register side accepts it at the fifth edge at the earliest
  (clocking chapter, section Resets).
* In scan mode every fast edge must reach ``clk_half`` and the four
  partitions whatever ``frame_sync`` and ``rst_n`` do, and an ``rst_n``
  pulse must reach the partitions' ``rst_n`` while it is low and leave them
  out of reset once it rises, without a sync.

RTL result
----------

``make phase`` passed in 4.9 s of wall time.

.. code-block:: text

   resets 128, resyncs 128, syncs 1298, quarter edges checked 36870
   minimum resets 128, rst_reg_n alone 32, rst_reg_n with rst_n 16, scan edges checked 416
   reads across rst_reg_n 13, acknowledged at clk_reg edges 9 to 9 after the release
   in scan mode: frame syncs 10, rst_n pulses 2
   first quarter edge after a sync: e0+5 to e0+5
   PHASE PASS

Routed netlists
---------------

``scripts/write_sdf.tcl`` writes an SDF for each level and corner in a
timing session of its own, from the hand-off netlist and SPEF, the
functional constraints without the OCV derates and, for the top, the
partition's Liberty view. The top's SDF annotates the top without its four
partition cells, and the partition's SDF each partition instance. The slow
corner takes the max field and the fast corner the min field. The cells
and memories run the kit's models. A timing-check violation sets X through
the cell's notifier, and every violation is listed.

.. list-table::
   :header-rows: 1

   * - Top, corner
     - Result
     - Syncs
     - Quarter edges
     - Reads acknowledged at edge
     - Violations before judging, in reset windows, elsewhere
     - Latest after an assertion
   * - 4 taps, slow
     - pass
     - 1,295
     - 36,819
     - 9
     - 83, 1,300, 0
     - 10.268 ns
   * - 4 taps, fast
     - pass
     - 1,295
     - 36,819
     - 9
     - 87, 490, 0
     - 3.849 ns
   * - 6 taps, slow
     - pass
     - 1,295
     - 36,819
     - 9
     - 282, 604, 0
     - 11.675 ns
   * - 6 taps, fast
     - pass
     - 1,295
     - 36,819
     - 9
     - 3, 1,101, 0
     - 4.426 ns

Every scope was annotated in full: at 4 taps 33,107 top cells with 121,045
delay paths and 16,060 cells of each partition with 60,708, at 6 taps
36,847 top cells with 134,655 paths. The simulator left 576 of the top's
wires unresolved. They end on a partition pin and carry at most 42 ps (4
taps) and 32 ps (6 taps) at the slow corner. The bench counts three syncs
and 51 quarter edges fewer than on the RTL because it samples the divided
clocks 3.9 ns after the fast edge instead of 0.5 ns. The RTL gives the same
counts with that sample time. All 1,295 syncs put the first quarter edge at e0+5, and the register resets held
2,711 half and 1,355 quarter edges on the running phase.

The violations in reset windows fall up to two fast periods after an
assertion of ``rst_n`` or ``rst_reg_n``, where a register whose reset has
not yet arrived sees a neighbour clear inside its setup window. The 4-tap
slow run gave these lines:

.. code-block:: text

   timing: 83 violations before 70.4 ns, 1300 while a reset asserts, 0 elsewhere
   timing:   678 $setup on sg13g2_sdfrbpq_1 while a reset asserts
   timing:   298 $setup on sg13g2_slgcp_1 while a reset asserts
   timing:   147 $setup on sg13g2_sdfrbpq_2 while a reset asserts
   timing:   106 $setup on RM_IHPSG13_1P_64x64_c2_bm_bist while a reset asserts
   timing:   55 $hold on RM_IHPSG13_1P_64x64_c2_bm_bist while a reset asserts
   timing:   16 $setup on RM_IHPSG13_2P_256x32_c2_bm_bist while a reset asserts
   timing:   the latest of them 10.268 ns after its reset's assertion
   timing: PASS

A register reset at a clock edge
--------------------------------

The first 4-tap slow run failed its timing summary on one violation,
although the bench passed:

.. code-block:: text

   timing:   at 1235584.456 ns $setup on phase_tb.dut.u_reg_bridge.u_busy_sync.stage2$_DFF_PP0_ (sg13g2_sdfrbpq_1), limit 355 ps, short by 111 ps
   timing: FAIL, 1 timing-check violations after reset

``rst_reg_n`` had fallen at 1235584.3 ns, 1.2 ns after a ``clk_reg`` port
edge and before that edge reached the second stage of the busy
synchronizer. Its first stage cleared, and its output changed 244 ps before
the clock pin of the second stage, whose own reset came just after. This is
the same race as at an ``rst_n`` assertion, which the summary already
counted apart, so the window now follows both resets. The window holds at
most one ``clk_reg`` edge. The reads across ``rst_reg_n`` and the register
side's checks after every pulse show that no X outlived it.

.. list-table::
   :header-rows: 1

   * - 4 taps, slow
     - Before
     - After
   * - Reset assertions with a window
     - 275
     - 323
   * - Violations in reset windows
     - 1,299
     - 1,300
   * - Violations elsewhere
     - 1
     - 0

The same run showed that the bench held ``rst_reg_n`` low 4 ns longer than
its nominal length on a netlist, because the wait for the register side's
reset had grown with the settle time. The pulse now ends at its nominal
length, so the 40 ns minimum is run on the netlists too, and the results
above are from the runs after both changes.

Partition resets in flight
--------------------------

On the 6-tap top's layout of this release the slow run failed twice on
the comparison of the four partitions' ``rst_n`` pins, each time a fast
edge after a one-period ``rst_n`` pulse:

.. code-block:: text

   phase test: rst_n asserted at 1284975.3 ns
   phase test: rst_reg_n asserted at 1284979.0 ns
     mismatch at 1284980.6 ns: partition resets differ (0101)

The assertion reaches the partitions through the fast reset synchronizer,
the ``running`` register's reset and the buffers of ``partition_rst_n``,
and at the slow corner partitions 0 and 2 still read high 5.3 ns after the
port fell, while 1 and 3 had gone low. The bench compared the four pins at
every fast edge with no allowance, so any skew between them failed it when
an edge fell inside it. The comparison now waits one fast period after any
of the four pins changed (``PHASE_RESET_SKEW`` of 7.407 ns in the netlist
runs, 0 on the RTL): four pins that still differ then fail it, and so does a
skew of two periods or more. The RTL run is unchanged by it.

Faults
------

Each of these runs failed.

.. list-table::
   :header-rows: 1

   * - Command
     - What is wrong
     - Result
   * - ``make phase-gates-slow PHASE_BREAK=quarter``
     - the 4-tap netlist with the quarter enable register loading at count
       3 instead of 2
     - ``PHASE FAIL (113574 mismatches)``, from the first sync
   * - ``make phase-gates-slow PHASE_BREAK=sync``
     - ``frame_sync`` driven 0.8 ns after the fast edge
     - ``PHASE FAIL (924111 mismatches)``, the sync register's setup
       violated by 63 ps to 103 ps and the divided clocks unknown from there
   * - ``make phase PHASE_SHIFT=1``
     - the model expects the first quarter edge at e0+6
     - ``PHASE FAIL (72750 mismatches)``
   * - ``make phase PHASE_BREAK=1``
     - the model takes ``rst_reg_n`` for a fast reset
     - ``PHASE FAIL (2701 mismatches)``
   * - ``make phase PHASE_BREAK=2``
     - the model expects the dividers to keep dividing in scan mode
     - ``PHASE FAIL (520 mismatches)``, from the first scan edge
   * - ``make phase PHASE_BREAK=3``
     - the model ignores an ``rst_n`` pulse shorter than five fast periods
     - ``PHASE FAIL (2658 mismatches)``, from the minimum reset sweep on
   * - ``make phase PHASE_BREAK=4``
     - the model counts a read's ``clk_reg`` edges from the request, as if
       it were accepted in reset
     - ``PHASE FAIL (13 mismatches)``, one for each read
   * - ``make phase PHASE_BREAK=5``
     - the model expects an ``rst_n`` pulse in scan mode to hold the
       partitions until a sync
     - ``PHASE FAIL (2 mismatches)``, one for each pulse

.. code-block:: text

   mismatch at 1104.0 ns: quarter edge missing at e0+5
   mismatch at 1111.4 ns: quarter edge that is not a half edge
   mismatch at 1111.4 ns: quarter edge present at e0+6
   mismatch at 1074.4 ns: divided clock unknown
   mismatch at 1233903.1 ns: read 7 not acknowledged after the release
   mismatch at 1237303.1 ns: read 9 acknowledged at clk_reg edge 11 after the release
   mismatch at 1334678.4 ns: partition resets 1111 after rst_n rose in scan mode

The first three lines are from the late quarter netlist, the fourth from
the late sync, the next two from ``PHASE_BREAK=4`` and the last from
``PHASE_BREAK=5``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make phase`` (RTL)
     - 4.9 s
   * - SDF of one level at one corner
     - 10 s to 18 s
   * - Netlist run at one corner, 4 taps
     - 3 min 53 s (fast), 4 min 49 s (slow)
   * - Netlist run at one corner, 6 taps
     - 3 min 30 s (fast), 3 min 28 s (slow)
   * - ``make phase-gates -j4``, 4 taps, SDF written before
     - 4 min 49 s
   * - ``make phase-gates -j4``, 6 taps, SDF written before
     - 3 min 30 s
   * - ``make phase-gates -j4``, 6 taps, with the SDF
     - 4 min 42 s
   * - ``make phase-gates``, 4 taps, with the SDF, as ``make checks`` runs it
     - 7 min 46 s

With ``-j4`` the two corners ran side by side on a shared machine, one
simulator thread each. The last row ran the corners one after the other
with four simulator threads, as ``make signoff`` does, so ``make signoff``
spends about 16 minutes on the two tops. No run took more than 0.9 GB. The
late sync fault ran 9 min 5 s, because its unknown values spread.

Typical corner
--------------

``make phase-gates-typ`` runs the same test with the delays of the typical
corner, from an SDF that ``scripts/write_sdf.tcl`` writes with the typical
Liberty of the cells and memories and the partition's typical view. Its
triplets are ``(min::max)``, so the run takes the max field. A first run
took the empty typical field, ran with next to no delays and ended at the
15-minute time-out; the timing summary now fails a scope with more empty
values in its field than cells (``tools/README.rst``).

The runs below are of commit ``fde35de`` with this change in the working
tree, on the final layouts that it builds (the 4-tap top routed on its
tracks, ``runs/route_top_5.rst``, and the 6-tap top of release 1.2). Both
passed, with every section's counts equal to those of the other corners.
The release run of commit ``74f6422`` (``runs/release_1_2.rst``) ran all
three corners on both tops and gave the same figures at the typical
corner.

.. list-table::
   :header-rows: 1

   * - Top
     - Result
     - Violations before judging, in reset windows, elsewhere
     - Latest after an assertion
     - Wall time
   * - 4 taps
     - pass
     - 811, 840, 0
     - 6.605 ns
     - 3 min 29 s
   * - 6 taps
     - pass
     - 227, 2,196, 0
     - 6.644 ns
     - 4 min 0 s

Shift and the filter's assertions
---------------------------------

The first RTL run of the scan section ended with 132 failures of the
filter's ``a_read_then_write`` and ``a_write_after_read``, all while
``scan_en`` was high. The filter's read gate takes ``scan_en`` as its test
enable, so in shift its access registers are clocked on every fast edge
and the RTL, which has no chains, loads them from their functional inputs.
Both assertions name ``scan_en`` in their disable condition since then.

What is not covered
-------------------

* The stages of the reset synchronizers and the first stages of the
  register bridge's synchronizers run without timing checks on the
  netlists, because they sample an asynchronous input by design.
* Violations up to 14.814 ns after a reset assertion are counted apart,
  not failed. The bench's checks after each reset are what shows that none
  of them leaves an X behind.
* The memories run their functional models. Their timing checks are
  reported at the pins without setting X.
* On the netlists both scan sessions shift at 25 MHz, and ``clk_reg`` keeps
  running at 40 ns from its own source in scan mode. Shift data is not
  checked here (the scan shift check does that).
* The filter's two state order assertions are off while ``scan_en`` is
  high. No ``rst_n`` pulse is shorter than the minimum.
* The typical corner runs on the max field of its SDF, whose typical field
  is empty; no min-field run is made there.
