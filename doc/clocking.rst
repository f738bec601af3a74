Clocking and resets
===================

The block runs from one clock root. The fast clock comes from port ``clk``
and the half and quarter clocks are made from it at the top by a divider and
two integrated clock gates. The register port has its own asynchronous clock.
A frame sync from the modem fixes the phase of both divided clocks, and every
sequencer at the top and in the partitions restarts from it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Sinks
   * - ``clk_fast``
     - port ``clk``
     - 7.407
     - divider, frame sync capture, sync and reset control, branch filter,
       halfband, output
   * - ``clk_half``
     - ``u_divider.u_half_gate``
     - 14.814
     - register bridge (half side), register file, configuration masters,
       frame assembler, frame buffer, frame reader, IFFT
   * - ``clk_quarter``
     - ``u_divider.u_quarter_gate``
     - 29.628
     - the clock pin of each partition, nothing at the top
   * - ``clk_reg``
     - port ``clk_reg``
     - 40, asynchronous
     - register bridge (register side)

Dividers
--------

The divider is a 7-bit fast frame counter, ``fast_count``, whose two low
bits are the divider count. It counts every fast cycle, wraps from 127 to 0
and is cleared by the fast reset and by a frame sync. Two clock gates
(``fca_clock_gate``) pass selected fast edges:

* the half gate is enabled while the count is 1 or 3 (``fast_count[0]``),
* the quarter gate is enabled while the count is 3, from a register that is
  loaded with the next count's value.

A gate that is enabled during fast cycle [n, n+1) passes fast edge n+1, so a
divided clock is a pulse of one fast high phase. Quarter edges are the fast
edges at which the count goes from 3 to 0, and every quarter edge is also a
half edge.

A sync only clears the count, so it can delay a divided edge but never bring
one forward. Between two divided edges there are always at least two fast
periods (half) and four fast periods (quarter, once the partitions run), for
a sync in any phase. A
sync can stretch one half period to three fast periods and one quarter period
to as many as seven. Assertions in ``fca_top_divider`` check the minimum
spacing on the gate enables.

In ``shift`` mode ``scan_mode`` drives the test enable of both gates, so
every fast edge passes and the half and quarter clocks equal ``clk`` for the
whole test. The gates use ``scan_mode`` rather than ``scan_en`` so that the
capture cycles see the same clock as the shift cycles.

Register clock gates
--------------------

Seven more ``fca_clock_gate`` instances clock the register groups at the
top that load only under an enable launched on their own clock. Each group
is clocked by its own gated clock and has no enable multiplexer, and the
gate's check is timed within one clock like any data path.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
     - Bits
   * - ``u_reg_bridge.u_hold_gate``
     - ``clk_reg``
     - ``accept``
     - ``write_hold``, ``address_hold``, ``wdata_hold``
     - 45
   * - ``u_reg_bridge.u_rdata_gate``
     - ``clk_reg``
     - request pending and ``ack_sync``
     - ``reg_rdata``
     - 32
   * - ``u_reg_bridge.u_access_gate``
     - ``clk_half``
     - ``start``
     - ``access_write``, ``access_addr``, ``access_wdata``
     - 45
   * - ``u_regs.u_rdata_gate``
     - ``clk_half``
     - a local access or a read data strobe
     - ``access_rdata``
     - 32
   * - ``u_feeder.u_filter.u_read_gate``
     - ``clk_fast``
     - phase 0 (``!fast_count[0]``)
     - ``access``, ``address``, ``new_sample``
     - 39
   * - ``u_feeder.u_filter.u_coef.u_capture_gate``
     - ``clk_fast``
     - phase 0 (``!fast_count[0]``)
     - ``coefficient``
     - 64 (96 at 6 taps)
   * - ``u_feeder.u_filter.u_coef.u_rdata_gate``
     - ``clk_half``
     - register read of a coefficient word
     - ``coef_rdata``
     - 32

The test enable of these gates is ``scan_en``, as for the gates that
synthesis infers in the partitions. They pass every edge while a pattern
is shifted and follow their enables in the capture cycles.

The frame assembler's capture registers (``north_word``, ``south_word``,
``position``, ``frame``) and the frame reader's address, count and output
registers keep their enables as multiplexers. Both enables hold
``flush_window``, whose term ``flush_pending`` is a fast register, and the
assembler's also holds ``quarter_enable``. A sync whose flush starts at a
fast edge between two half edges changes the enable at the next half edge,
so no half-clock register can carry it one half cycle ahead. Groups of
fewer than four bits, such as the handshake flags, also keep their
multiplexers.

The 6-tap top has the same seven gates. They gate 321 of its 462 enabled
bits, against 289 of 428 at 4 taps (``scripts/gated_bits.py`` on each
netlist, ``runs/synthesis.rst``). The filter's ``written`` flags, one for
each state slot, grow from three bits to five and keep their multiplexer, since
both builds share the filter's RTL as release 1.0 signed it off.

Frame sync
----------

``frame_sync`` is sampled by a fast register at the east edge. A sync is a
fast edge e0 at which ``frame_sync`` is sampled high after being sampled low
at the edge before. A pulse of any length is therefore one sync, and two
syncs are at least two fast cycles apart. All times below count fast edges
from e0.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Event
   * - e0
     - ``frame_sync`` sampled high
   * - cycle [e0, e0+1)
     - in-phase decision from ``fast_count`` and the partition reset register
   * - e0+1
     - ``fast_count`` cleared to 0, ``flush_fast`` rises for one cycle (out
       of phase only)
   * - e0+3
     - first half edge, ``flush_half`` rises for one half cycle (out of phase
       only)
   * - e0+4
     - ``slot_sync`` rises for one cycle, and after a reset the partition
       reset register releases the partitions (out of phase only).
       ``STATUS.RUNNING`` is set with the partition release (first sync
       after a reset)
   * - e0+5
     - first quarter edge Q0, at which the partitions sample ``slot_sync``.
       ``STATUS.RESYNC`` is set (out of phase only)
   * - e0+3+2j, e0+5+4j
     - half and quarter edges until the next sync takes over at its own
       e0+2

The number 5 is fixed. The phase test compares every divided edge with an
independent model that uses only these offsets.

A sync is in phase when the partitions are out of reset and ``fast_count``
is 127 in the cycle that follows edge e0, so the counter would have
wrapped to 0 at e0+1 anyway. An in-phase sync changes nothing: no flush, no
``slot_sync`` and no status flag. The first sync after a reset is always out
of phase.

An out-of-phase sync restarts everything that runs in frame time.

* ``flush_fast`` (to the feeder) is high in [e0+1, e0+2), and the feeder
  drops ``out_valid`` from e0+2.
* ``flush_half`` (to the feeder) is high for the half cycle [e0+3, e0+5).
  The feeder restarts its half domain at e0+5.
* The frame assembler and the frame reader restart at the half edges e0+3
  and e0+5. ``fft_in_valid`` is low from e0+3, and the assembler ignores the
  partition samples that it captures at e0+5 and before.
* The partitions see ``slot_sync`` at Q0, restart their slot counters there
  and cancel the visits in flight (partition chapter, section Reset and sync).
* ``STATUS.RESYNC`` is set.

The register bridge and the configuration links are not affected by a
sync.

A sync that comes while an earlier one is still settling takes over from it.
A sync at e0+2 or e0+3 clears the counter before Q0 of the earlier sync, so
that Q0 and its ``slot_sync`` never happen, and only the later sync's
``slot_sync`` is issued. ``slot_sync`` is therefore always followed by a
quarter edge.

A sync is ignored while the fast logic is in reset. The first edge that can
sample one is the third fast edge after ``rst_n`` rises. A ``frame_sync``
that is already high at the first edge that can sample a sync counts as a
sync at that edge. You must send a sync after every reset, because the
divided clocks run at a free phase until then and the partitions stay in
reset.

A first sync at the third or fourth fast edge after ``rst_n`` rises comes
while ``rst_half_n`` is still low at e0+3. The half logic is then cleared at
e0+3 instead of restarted, and it leaves reset before e0+5, where it takes
``flush_half`` as after any other sync. ``flush_half`` itself is cleared by
``rst_fast_n`` so that it still rises at e0+3. Such a sync therefore has
every effect listed above.

Resets
------

Both reset ports are active low and asserted asynchronously. Every register
clears while its reset is low. Each reset is released through a
``fca_reset_sync``, which holds its output low until the second edge of its
own clock after its input rises. In ``shift`` mode every reset synchronizer,
and the partition reset, passes its reset port straight through.

.. list-table::
   :header-rows: 1

   * - Internal reset
     - From
     - Clock of release
     - Released at
     - Clears
   * - ``rst_fast_n``
     - ``rst_n``
     - fast
     - second fast edge after ``rst_n`` rises
     - divider, sync control (with its half-clock ``flush_half``), fast part
       of the feeder
   * - ``rst_half_n``
     - ``rst_fast_n``
     - half
     - second half edge after ``rst_fast_n`` rises, which is the fourth fast
       edge after it, because the divider starts at count 0
     - bridge half side, register file, configuration masters, frame
       assembler and reader, half part of the feeder
   * - partition ``rst_n``
     - ``rst_fast_n``
     - fast
     - e0+4 of the first sync
     - the four partitions
   * - ``rst_reg_side_n``
     - ``rst_reg_n``
     - register
     - second ``clk_reg`` edge after ``rst_reg_n`` rises
     - bridge register side
   * - ``rst_half_to_reg_n``
     - ``rst_half_n``
     - register
     - second ``clk_reg`` edge after ``rst_half_n`` rises
     - read by one register of the bridge's register side, which tells the
       sequencer that the half side is in reset
   * - ``rst_reg_to_half_n``
     - ``rst_reg_n``
     - half
     - second half edge after ``rst_reg_n`` rises
     - read by one register of the bridge's half side, which tells it that
       the register side is in reset

The last two resets assert asynchronously to the clock of the side that
reads them. Each is therefore read there by a single register, and every
decision of that side is taken from the register.

The divider count is held at 0 while ``rst_fast_n`` is low, so the half
clock stops. It starts with the count at the release, at a phase that
depends on when ``rst_n`` rose, and runs freely until the first sync. The
quarter gate passes every fast edge for as long as the partitions are held
in reset, from ``rst_n`` until the partition reset is released at e0+4, and
divides from the first quarter edge at e0+5 on. The partition reset is
released one fast cycle before that edge, so without these edges no clock
edge would reach a partition register while its reset is low, and a
simulation that starts with the reset already low would never clear them.
Every partition register is held in reset while they come.

rst_n alone
~~~~~~~~~~~

``rst_n`` clears the fast and half logic and holds the partitions in reset
until the next sync, with ``in_ready`` low. ``CONTROL`` and ``STATUS`` read
0 afterwards. The coefficient memories keep their contents, because their
controls come from registers without reset (feeder data path chapter,
section Coefficient memories and register access). The frame buffer and the
filter's state memories are not cleared either, but nothing reads a word of
theirs before it is written again.

The register side keeps its state.

* An asserted ``reg_ack`` stays high until ``reg_req`` falls, with its read
  data.
* A request that was not yet acknowledged is withdrawn when the register
  side sees the half side in reset, and issued again exactly once when the
  half side is back. If the half side had already done the access and its
  acknowledge was lost in the reset, the access is done a second time. A
  read returns the data of the execution that is acknowledged.
* The register side sees the half side in reset at the second ``clk_reg``
  edge after ``rst_n`` falls, at the latest. It raises ``reg_ack`` one edge
  after the acknowledge has crossed, and only if it does not yet see the
  reset. A ``rst_n`` that falls at least one ``clk_reg`` period before the
  edge at which ``reg_ack`` would rise therefore always withdraws the
  request. One that falls within that last period can come too late, and
  ``reg_ack`` then rises for the execution before the reset, whose write to
  ``CONTROL`` or ``STATUS`` the reset clears.
* A new request is not accepted while the half side is in reset. It waits on
  the port with ``reg_ack`` low.

rst_reg_n alone
~~~~~~~~~~~~~~~

``rst_reg_n`` clears the register side. ``reg_ack`` goes low and the access
in progress is abandoned. The half side drops a request that it has not
started, because it starts an access only while its register of
``rst_reg_to_half_n`` is high. An access that it has started runs to the
end, so a write takes effect completely or not at all. The held address and
data, and the half side's copy of them, have no reset, so no reset can turn
a request into a write of 0 to address 0. The register side
accepts a new request once its own synchronizer has released and the half
side has finished. Its synchronizers of the half side's busy and acknowledge
levels are cleared with it and read as idle, so it waits two more
``clk_reg`` edges for them to refill before it trusts them. Without that
wait, a request taken while the half side still finishes a cut write would
be acknowledged by that write, with its read data. The first request is
therefore accepted at the fifth ``clk_reg`` edge after ``rst_reg_n`` rises
at the earliest. The data path is not affected.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
   * - ``rst_n``
     - one fast period, 7.407 ns
   * - ``rst_reg_n``
     - one ``clk_reg`` period, 40 ns

No clock has to run during the reset, because every register clears
asynchronously. The minimum
length only has to clear the first stage of each reset synchronizer. The
synchronizers then stretch every internal reset, whatever the length of the
port pulse:

* ``rst_fast_n`` stays low through two fast edges after ``rst_n`` rises,
  and ``rst_half_n`` through two half edges after that, so a pipeline that
  clears on a clock edge sees two of them,
* the partitions stay in reset until e0+4 of the next sync,
* the register side sees the half side in reset for at least two
  ``clk_reg`` edges, so it withdraws every request that it has not
  acknowledged (see rst_n alone for the last ``clk_reg`` period before
  ``reg_ack``),
* the half side sees the register side in reset until three half edges
  after ``rst_reg_n`` rises, which is after its request synchronizer has
  flushed.

A request that the register side withdraws under ``rst_n`` can still be
high when the half side's request synchronizer first samples it after the
reset, since the withdrawal takes up to two ``clk_reg`` periods. After its
reset the half side therefore starts no request until that synchronizer has
refilled and shown the request low, so the request runs only once the
register side has raised it again.

Frame assembly
--------------

The two inner partitions each send one sample per quarter cycle. An inner
stream runs own channel 0 (``out_first`` high), west channel 0, own channel
1, and so on up to west channel 15, so sample k of the stream (counted from
``out_first``) is channel ``k/2`` of the own partition for even k and of the
west neighbour for odd k. u_partition1 sends the north stream and
u_partition3 the south stream.

The assembler captures both streams at every quarter edge. North's sample is
written into the frame buffer in the first half cycle after the capture and
south's in the second. The frame index is

    g = 2k + row = 4c + 2 * west + row

with row 0 for north and 1 for south, and the buffer address is
``{frame[1:0], g[5:0]}``, so the buffer holds four frames. If sample k of an
inner stream is launched at quarter edge Q(k), it is captured at Q(k)+4 and
written at the half edge W(g) = Q(0) + 6 + 2g (in fast edges), one index per
half cycle in natural order. The word is ``{I[15:0], Q[15:0]}``. A sample
with ``out_valid`` low is written as 0, so every index of a frame is written
and no output depends on the random power-up contents of the memory.

After a reset or an out-of-phase sync the assembler waits for a north sample
with ``out_first`` high before it writes. With the partition's output
schedule (own channel 0 leaves in slot 7), Q(0) is e0+33, the first write of
a frame is at e0+39 and its last write at e0+165.

``STATUS.FRAME_ERROR`` is set when the two streams disagree on ``out_first``
or when ``out_first`` does not come exactly every 32 samples. A misplaced
``out_first`` starts a new frame at k = 0, and the reader drops the frame
that was cut.

Frame buffer read
-----------------

The IFFT takes its input in bit-reversed order, one sample per half cycle.
The reader reads sample n of a frame (n = 0 to 63) from index ``rev(n)``,
the 6-bit reversal of n. Counted in half edges from W(0), index g is written
at edge g. The reader loads the first read address at the edge that writes
index 49, so the memory samples read n at half edge

    R(n) = 50 + n

which puts the first read 13 half cycles before the last write at edge 63.
The read data is registered, and ``fft_in_*`` for sample n is launched at
half edge R(n) + 1. ``fft_in_first`` is therefore launched 12 half cycles
before the frame's last write. Reads of one frame follow each other without
a gap, and the next frame's read starts right after sample 63.

A read never overtakes its write. Read n takes index ``rev(n)``, written at
half edge rev(n), so the read comes after the write exactly when
rev(n) − n ≤ 49. Writing n = Σ b_i 2^i gives

    rev(n) − n = 31 b0 + 14 b1 + 4 b2 − 4 b3 − 14 b4 − 31 b5

whose largest value, 49, needs b0 = b1 = b2 = 1 and b3 = b4 = b5 = 0, so
n = 7. Read 7 takes index 56 one half edge after its write, and every other
read has more margin. Starting one half cycle earlier would read index 56 at
the edge that writes it, so 13 half cycles is the earliest start. The same
index is written again only four frames later, 256 half cycles after its
write, while the last read of the frame (n = 63) comes 50 half cycles after
it, so a read never sees a later frame either.

A flush or a cut frame stops the reader. ``fft_in_valid`` stays low until
index 49 of the next frame that the assembler starts from ``out_first``. With a
sync every frame period, the feeder's first sample of a frame follows the
frame's last write by 162 fast cycles (its 186 from ``fft_in_first`` less
the 24 by which ``fft_in_first`` comes before the last write), against the
specification's limit of 200.
