Design review
=============

The plan was reviewed before design work against the requirements alone.
Concrete cases were worked through it for three kinds of failure (ordinary
operation, limits and mode changes, budgets), and a second pass added cases
S1 to S6. Every fault below was shown with a failing case, the plan was
corrected, and each row names the test or run that covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A state word is random after reset. A read pointer of 0x45 against a
       write pointer of 0 gives a fill of 59, and in four-state simulation
       phase, pointer and integrator stay unknown. The coefficients are
       random until loaded while ``out_valid`` is high.
     - serious
     - A channel uses its state only after its first write-back since reset
       and outputs zero until then. The feeder output is zero with
       ``out_valid`` low until the coefficients-loaded bit is set.
     - sign-off gate simulation from random memory contents; the four-state
       reset simulation (tests/xprop); bench run ``regs``, which checks
       ``out_valid`` before and after the coefficient load
   * - O2
     - With a nominal rate of 0.9 and a first sample 2 us late, the read
       pointer passes the write pointer, the fill reads 127, every later
       sample is dropped and the PI loop runs away.
     - serious
     - Fill levels are registers. A channel consumes nothing until its fill
       first reaches 32, never reads an empty buffer (it repeats its last
       sample and sets underflow) and its integrator saturates.
     - bench runs ``channels`` (late, idle and rate-stepped channels) and
       ``workload`` against the model; the partition pair bench
   * - O3
     - The 64 bins fill the 67.5 MHz band, so bins near 33.75 MHz fall in
       the halfband's transition band (bin 31 at -4.4 dB with an image at
       -3.7 dBc for a 23-tap halfband).
     - serious
     - The halfband is specified by its response (passband to 30 MHz,
       images 50 dB down from 37.5 MHz, 55 taps). Bins 29 to 35 are listed
       with their response in the feeder chapter. Bin 32 cannot be fixed in
       this structure. The longer halfband's latency is recovered by the
       early frame read.
     - feeder model self-test (response of every bin); bench run ``bins``;
       frame latency figure of the bench
   * - O4
     - The ingress must decide "full" for one channel while another is
       visited, but read pointers live only in the booked state memories. A
       write-back lag of 2 or 4 collides with a read.
     - moderate
     - Fill counters are registers. Write-backs fall in odd slots, three
       slots after the read.
     - bench run ``overflow``; the RTL assertion that no state memory is
       read and written in one cycle
   * - O5
     - With a pin register on the cascade input, the west partition's sample
       reaches the inner merge in an odd slot, which belongs to the inner
       partition's own channels, and every west sample is lost.
     - moderate
     - The hop from the west out register to the east out register is
       exactly one register, so west samples fill the even slots.
     - bit-exact comparison of every channel in every frame (bench run
       ``workload``, partition pair bench)
   * - O6
     - At 8 taps the filter state slots narrow to 2 x 13 bits, one bit below
       the output.
     - moderate
     - No change. The feeder chapter states the precision at each tap
       count.
     - feeder model self-test and unit bench at 4 to 8 taps

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The registers that drive the partitions' reset are scanned. Shifting a
       0 through one clears all four partitions' chains for a cycle.
     - serious
     - In ``shift`` mode every reset synchronizer and the partition reset
       pass the reset port straight through.
     - scan shift simulation through every chain at both levels
       (tests/scan)
   * - L2
     - ``rst_n`` is released asynchronously, so two releases 1 ns apart leave
       the quarter clock one fast period apart, and ingress is sampled
       7.4 ns after the modulator bank launches it.
     - serious
     - The partitions stay in reset, with ``in_ready`` low, until the first
       quarter edge after the first frame sync. A frame sync is required
       after every reset.
     - phase test (tests/phase): ``rst_n`` released at 128 offsets and a
       resync at 128 phases; bench run ``phase``
   * - L3
     - A sync one fast cycle out of phase stretches a half period to three
       fast cycles. The filter's read/write pairing and the halfband phase
       lose step while ``out_valid`` is high.
     - serious
     - Every top sequencer restarts from the sync, the filter's read/write
       phase comes from the divider counter, and ``out_valid`` is low until
       the first complete frame after the resync.
     - bench run ``resync`` (resyncs in mid-traffic, compared with the model
       from a flushed state); feeder unit bench
   * - L4
     - ``rst_n`` 50 ns after the half side raises ack clears the read data
       while the register side already holds ack, so ``reg_ack`` rises with
       wrong data. ``rst_reg_n`` just after ``reg_req`` clears the held
       address while the half side holds the request, so a write of 0 to
       address 0 lands.
     - moderate
     - The held address, data and read data have no reset and load only when
       idle. Each side's reset is synchronized into the other.
     - bench runs ``reset_fast``, ``reset_reg`` and ``resets_both`` (each
       reset alone and together at its minimum length, in each cycle of a
       register transfer, and an access in the first cycle after each reset)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - 0.6 ns of partition skew (with a 0.5 ns SRAM advance) and 0.3 ns
       between partition clock pins give 0.9 ns across the hierarchy, over
       the 0.8 ns limit. With 5% OCV the advance buys only about 0.43 ns of
       the SRAMs' 1.0 ns input hold.
     - serious
     - SRAM advance at most 0.25 ns and a delay cell on each switching SRAM
       input. Skew inside a partition at most 0.45 ns.
     - the insertion delay and skew script at every corner and both levels;
       sign-off hold slack
   * - B2
     - Top sinks at 2.6 ns and partition sinks at 4.3 ns need 2.1 ns of
       minimum delay on every half-to-quarter configuration bit.
     - serious
     - The partition tree is budgeted at about 1.4 ns, partition sinks near
       3.1 ns and top sinks within 0.5 ns of them. The caps are limits, not
       targets.
     - the hand-off report of every 2:1 and 4:1 path group; flat timing
       across the hierarchy
   * - B3
     - The cascade and forward links cross the channel between partitions
       whose trees part for about 3 ns, so they miss hold by about
       0.2 ns.
     - moderate
     - The partition's port budgets for these links carry the neighbour's
       skew, so hold repair inside the abstract covers every copy.
     - flat timing across the hierarchy at both corners
   * - B4
     - The top grid had only Metal1 rails, TopMetal1 and TopMetal2.
       TopMetal1 runs parallel to the SRAMs' vertical Metal4 supply stripes
       and crosses none, so the top SRAMs would not reach the grid.
     - serious
     - Metal5 stripes over each top SRAM, one in each supply band, tied up to
       TopMetal1.
     - sign-off grid checks; the flow's check for unconnected supplies

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A gate that only skips fast edges still allows two quarter pulses one
       fast period apart. With the quarter gate enabled at count 0, a clear
       at edge 2 gives a 14.8 ns quarter period, and a clear at edge 1
       gives 7.4 ns.
     - serious
     - A sync clears the counter to 0, the quarter gate opens only at count
       3 and the half gate only at counts 1 and 3, so a sync in any phase
       leaves at least 4 and 2 fast periods between edges.
     - RTL assertions on the edge spacing; phase test at every phase
   * - S2
     - A resync makes an interpolator write-back collide with a read, or, if
       the write-back is cancelled after the fill was already decremented,
       leaves the fill one below the true occupancy for good.
     - serious
     - The fill decrement, integrator update and state write-back commit
       together at the write-back. An out-of-phase sync cancels all of them
       for every visit in flight, so the visit repeats from unchanged state.
     - partition pair bench (resyncs in mid-traffic against the model);
       bench run ``resync``
   * - S3
     - Neither the quarter clock nor its phase is given at the ingress, and
       the plan did not say which fast edge after ``frame_sync`` is a quarter
       edge, so a modulator bank that clears its divider one edge earlier
       launches samples that are captured after 7.4 ns.
     - serious
     - ``in_phase`` gives each partition's slot phase at the west edge, and
       the first quarter edge follows the sampled sync by exactly five fast
       cycles.
     - phase test and bench run ``phase``, both against an independent
       divider model
   * - S4
     - A configuration request held for one quarter period can fall between
       quarter edges when a resync stretches the period, and ``reg_ack``
       never rises.
     - moderate
     - The configuration link is a level handshake. A resync never flushes
       it.
     - bench run ``resync`` (resyncs during partition register accesses)
   * - S5
     - ``rst_n`` alone during a register access either hangs the four-phase
       handshake or acknowledges a repeated access as the next one.
     - moderate
     - Under ``rst_n`` alone the register side keeps its state, holds an
       asserted ``reg_ack`` until ``reg_req`` falls and issues an
       unacknowledged request again once. Only ``rst_reg_n`` abandons an
       access.
     - bench run ``reset_fast``
   * - S6
     - After a resync the filter history in SRAM mixes frames, and five
       frames marked valid carry misaligned history.
     - moderate
     - An out-of-phase sync marks every filter slot unwritten and the
       halfband history invalid, exactly as after reset.
     - bench run ``resync``, compared with the model from the first valid
       sample; feeder unit bench

Closure
-------

These rows were found after the first sign-off, from its reports and from
tests added since.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Synthesis infers no clock gate at the top, since every clear passes
       the reset synchronizers' scan bypass and some enables are launched
       on ``clk_fast`` for ``clk_half`` registers. 0 of 428 enabled bits
       are gated, against 264 gates in each partition.
     - moderate
     - Seven ``fca_clock_gate`` instances with test enable ``scan_en``
       clock the groups whose enable comes from their own clock, 289 of 428
       bits. The frame assembler and reader keep their multiplexers, since
       their flush term comes from the fast clock.
     - ``make bench``, ``make equiv-top``, the scan shift check, the phase
       test's scan section, sign-off ``slack`` (gate checks) and ``power``
       (``runs/clock_gating_top.rst``)
   * - C2
     - Six partition mutants survive the top's bench, three of them on
       forwarded configuration fields that the west partition samples only
       at its access edge, and two on output resets.
     - moderate
     - A stand-alone partition bench compares every output pin with the
       model in every quarter cycle, under traffic, forwarded accesses,
       resyncs and resets. It is the partition's sign-off bench.
     - sign-off ``bench``, ``gatesim`` and ``mutants`` of the partition
       (29 of 30 and 20 of 20) and ``make proof-mutants``
       (``runs/mutants_partition.rst``)
   * - C3
     - The frame sync may move 0.8 ns ahead of a partition's mean clock by
       its budget. Hold repair put about 0.7 ns of delay on segments shared
       with longer branches, which left the sync +0.060 ns of setup in one
       fast period at the slow corner.
     - serious
     - The sync's hold delay goes at each register's data pin and the
       cascade inputs are padded on their own branches. The sync's minimum
       input delay is derived from the top's launch, -0.55 ns.
     - partition sign-off ``slack``, flat timing through ``slot_sync`` at
       both corners (``runs/route_partition_2.rst``)
   * - C4
     - A partition's abstract has no antenna values, so a long top wire into
       a partition gate passes the router's check. Without the edge diodes
       the stricter deck finds 46 gates over the limit, worst ratio 811.7.
     - serious
     - A diode beside each partition input and each top gate that a
       partition drives, placed before global routing. A leftover supply
       piece in the channel crossing was removed, which cleared the global
       route overflow there.
     - ``make antenna-strict`` on the merged top GDS, sign-off ``antenna``
       and ``routing`` (``runs/route_top_4.rst``)
   * - C5
     - In shift, ``scan_mode`` passes both reset ports to every clear, so
       the reset bound and its hold cut covered 4,661 clears with no
       removal check, 9,514 excepted endpoints in all.
     - moderate
     - In func the bound ends at the synchronizers' own clear pins. In shift
       the reset ports take the tester budget, so every clear keeps its
       recovery and removal checks.
     - sign-off ``exceptions`` and ``slack`` (190 excepted endpoints), flat
       timing in both modes
   * - C6
     - The filter's access-order assertions fire in RTL shift, where the
       new read gate passes every edge and the RTL has no chains. The
       crossing bound from ``clk_half`` to ``clk_reg`` had no assertion on
       the read data.
     - minor
     - The two assertions stand down under ``scan_en``. ``rdata_stable``
       and the write bit in ``hold_stable`` cover the register crossing.
     - the phase test's scan and register reset sections
       (``runs/phase.rst``), ``make bench``

Results
-------

Every covering test and run named above exists and passes on the design as
committed. The release run (``runs/release.rst``), one ``make signoff`` from
a clean checkout, gave SIGNOFF PASS at both levels. The bench runs pass in
RTL and in sign-off's gate simulation of both levels from three random
starts and from all ones, and the stand-alone partition bench passes in RTL.
The phase test released ``rst_n`` at 128 offsets and at its minimum length,
resynced at 128 phases, pulsed ``rst_reg_n`` alone 32 times and shifted
scan patterns, with the first quarter edge always five fast cycles after
the sampled sync. The scan shift check passed all sixteen chains of the top
and both of the partition. Flat timing, the clock report and the hand-off
report met every limit at both corners in func and shift
(``runs/handoff.rst``), the strict antenna deck found no ratio over 200 on
the merged top, and sign-off's grid, drop, macro, DRC and LVS checks passed
at both levels (``runs/signoff/``).

Two rows needed more than their planned fix once the design ran:

* S1 and L2: the partition reset is released one fast cycle before the first
  quarter edge, so a partition never saw a clock edge in reset, and gate
  simulation from a random start left its registers unset. The quarter gate
  now passes every fast edge while the partitions are held in reset, and the
  phase test checks it.
* L4: after ``rst_reg_n`` the register side read its cleared synchronizers
  of the half side as idle and could take a new request while a cut access
  finished. It now waits for both synchronizers to refill (bench run
  ``reset_reg``).
