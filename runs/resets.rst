Top resets
==========

Four faults sat at the edges of ``rst_n`` and ``rst_reg_n`` in the top's
RTL. Two failed in RTL simulation at the specified clocks with legal input.
The other two are reset-domain crossings that a zero-delay simulation
cannot show. This record gives each cause and its mend, the test or check
that failed before the mend and passes after it, and the rerun of the
mutant 19 proof. The RTL runs are of commit ``acc076f`` (the tests and
the check, before the mend) and of the mended RTL that follows it.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A write that ``rst_n`` met after the half side had done it was
       acknowledged and then cleared by the reset (CONTROL read 0)
     - The register side's sequencer tested the synchronized acknowledge
       before the half side's reset, and the acknowledge synchronizer, which
       only ``rst_reg_n`` clears, still held the acknowledge from before the
       reset
     - The half side's reset takes priority, and ``reg_ack`` rises one
       ``clk_reg`` edge after the acknowledge has crossed, so a reset that
       fell before the acknowledge reached the register side is seen first.
       ``reg_rdata`` loads at that edge
   * - A first sync at the third or fourth fast edge after ``rst_n`` never
       started the output
     - ``flush_half`` was cleared by ``rst_half_n``, which is still low at
       the sync's first half edge e0+3, so the stretched flush never came.
       The output stayed blocked and RESYNC was never set
     - ``flush_half`` is cleared by ``rst_fast_n``. The rest of the half
       logic is cleared at e0+3 and takes the flush at e0+5
   * - The bridge's start and accept decisions read the other side's reset
       level in several registers and a clock gate
     - ``rst_half_to_reg_n`` and ``rst_reg_to_half_n`` assert by an
       asynchronous clear from the other side, so their fall is not
       synchronous to the clock of the logic that read them
     - Each level is read by one register (``half_ready``,
       ``reg_ready``), and every decision is taken from that register. After
       its own reset the half side starts nothing until its request
       synchronizer has refilled and shown the request low, because the
       register side now withdraws a cut request up to two ``clk_reg``
       periods after ``rst_n`` falls
   * - The coefficient memories' controls switched asynchronously when
       ``rst_n`` asserted
     - Enable, write and address were selected by ``fast_count[0]`` among
       signals of the fast and half resets, while ``clk_fast`` ran on
     - The controls come from registers without reset, loaded one fast
       cycle ahead with what the coming cycle's phase selects
       (``next_phase`` from the divider, ``coef_start`` from the register
       file). The bridge's copy of the held request, which gives the write
       flag, address and data, has no reset either. The IFFT's output
       index is counted in a register of its own, so that the read row's
       register takes it bit for bit

The acknowledge of an access from an idle bridge now comes one
``clk_reg`` edge later than before (interface chapter, Register port
protocol). The frame latency and the throughput are unchanged: the feeder
bench still gives 1.0000 samples per fast cycle and the first sample 186
fast cycles after its frame's first IFFT input, at 4 to 8 taps.

Tests and checks
----------------

Two sweeps were added to the top's bench, and one check to the top's own
checks. Sign-off takes at most 12 bench runs, so the access sweep runs at
the end of ``reset_fast`` and the first-sync trials at the end of
``resync`` (``+test=reset_access`` and ``+test=first_sync`` run either
alone). Each failed on the RTL of ``acc076f`` and passes on the mended RTL,
at 4 and 6 taps and on the ECO's patched copy.

.. list-table::
   :header-rows: 1

   * - Run or check
     - What it does
     - Before the mend
     - After
   * - ``reset_fast``, access sweep
     - pulses ``rst_n`` at 120 points 2 ns apart from the accepting edge of
       a CONTROL write, and again of a STATUS read; a reset at least one
       ``clk_reg`` period before the edge that raises ``reg_ack`` must leave
       the execution after the reset acknowledged
     - FAIL, 40 errors (writes and reads with ``rst_n`` at A+80.4 to
       A+118.4 ns acknowledged at A+4 with the execution before the reset)
     - PASS, 80 trials re-issued and read back, 20 in the last period and
       20 after ``reg_ack`` took the execution before the reset
   * - ``resync``, first-sync trials
     - first sync at k+2 to k+8 after ``rst_n`` and once held high over the
       release; RESYNC, ``in_ready`` at e0+5 and ``out_valid`` at e0+327
     - FAIL, 9 errors (k+2, k+3 and the held sync: no ``out_valid``, STATUS
       0x100)
     - PASS, all eight trials at e0+5 and e0+327
   * - ``reset-crossings``
     - every asynchronously asserted reset reaches another clock's logic
       only through one register, and no coefficient memory control pin
       (``scripts/reset_crossings.py``)
     - FAIL, 20 violations
     - PASS, 0 violations, 15 crossings through one register

The check's 20 violations on the old RTL were the bridge's two levels, each
into two registers and a clock gate, and ``fast_count[0]``, the filter's
read enable and address, the register file's ``coef_access`` and the
bridge's copy of the request into the coefficient memories' enable, write,
address and mask. On the first mended RTL it still gave five: the IFFT's
index reached several bits of the new read row register through the
subtraction that formed the output index. The output index now has its own
register.

.. code-block:: text

   ERROR 95163000: CONTROL write 59: rst_n at A+118.4 ns, 41.6 ns before reg_ack rose at A+160.0 ns, but CONTROL reads 0x00000000
   bench: reset_access BENCH FAIL test=reset_access with 40 errors
   ERROR 187883000: sync at k+2, held over the release (fast edge 23662): out_valid rose at no edge, expected e0+327
   bench: first_sync BENCH FAIL test=first_sync with 9 errors
   reset-crossings: 20 violations, 4 crossings through one register, 4 memories checked

The netlist phase test now fails on any timing-check violation at the
coefficient memories, also inside the window after a reset's assertion in
which other violations are counted apart (``PHASE_KEEP_CONTENTS``). A
synthetic report with one setup violation there fails it.

What the tests do not cover: ``first_sync`` switches the bench's divider
model and output monitor off during its trials, since the model takes a
sync only where ``frame_sync`` rises. The structural check reads the
elaborated RTL, not the netlist, and judges the partition as a black box.
A reset that falls within the last ``clk_reg`` period before the
acknowledge can still find the access acknowledged for its execution
before the reset, which the clocking chapter states.

The dividers' reset at 6 taps
-----------------------------

Release 1.4's run failed the netlist phase test of the 6-tap top and the
ECO at the slow corner: the half clock gave an edge 5.4 ns after ``rst_n``
fell, where the test allows 5.0 ns, because the fast reset reached the
dividers through 25 buffers of the placement's and the repairs' tree
(4.36 ns from the synchronizer). The flow now gives the dividers' reset
pins a branch of their own right after the timing-driven placement
(``flow/top/reset.tcl``): a buffer beside the divider, ``sg13g2_buf_8``
repeaters every 400 um back to the synchronizer's bypass multiplexer, and
one buffer there for the other 1,600 to 1,750 loads. The branch is kept
out of later repair, and every stage from ``8_place`` on reports its delay
(``reports/STAGE.divider_reset.rpt``).

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.4, slow corner
     - Release 1.5 runs, slow corner
     - Release 1.5 runs, fast corner
   * - 4 taps
     - 4.00 ns
     - 0.614 to 0.745 ns
     - 0.252 to 0.314 ns
   * - 6 taps
     - 4.36 ns
     - 0.957 to 1.123 ns
     - 0.395 to 0.477 ns

With the half clock now stopping promptly, the 4-tap netlist at the fast
corner gave three quarter edges without a half edge 4.8 ns after ``rst_n``
fell, before the partitions' reset pins had fallen. The clocking chapter
lets the quarter gate pass every fast edge from ``rst_n`` on, and the
partition pins see the reset after the gate does, so the phase test no
longer asks a quarter edge to be a half edge while ``rst_n`` is low. Its
bad-reference run (``PHASE_BREAK=1``) and the netlist with the late quarter
enable (``PHASE_BREAK=quarter``) still fail.

Mutant 19
---------

``make proof-config-strobe`` was run again on the mended RTL. The harness
compares the bridge's copy of the held request, and the partition link's
address and data that follow it, only once the first access has loaded
both copies, since that copy has no reset.

With both clocks free the proof fails at step 79 (5 min 7 s), by another
sequence than before the mend: the free model drops ``reg_req`` before the
acknowledge, and the copies differ in ``reg_rdata`` only while ``reg_ack``
is low, where the port carries no data. At the specified clocks it had not
ended after 90 minutes. Mutant 19 therefore stays undecided
(``runs/mutants_top.rst``).
