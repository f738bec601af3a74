Feeder datapath
===============

The feeder datapath (``fca_top_feeder``) turns 64-channel frames from the
frame buffer into the 135 MS/s feeder output. A 64-point IFFT places each
channel on its bin, a polyphase branch filter with ``TAPS`` taps per branch
shapes the channels, and a fixed 2x halfband interpolator doubles the rate
to the fast clock. The output stage rounds to 14-bit I and Q and drives the
ports.

The IFFT runs on the half clock and takes one sample per half cycle. The
branch filter's memories and arithmetic, the halfband and the output run on
the fast clock, which gives two fast cycles for every branch. One bank of
multipliers in the filter and one adder tree in the halfband serve the I part
in one fast cycle and the Q part in the next. The sample hold, the slot
count and the register read data of the filter stay on the half clock. Every
crossing between the two clocks is synchronous and is timed as a single fast
period.

This document is the reference for the model in ``model/feeder_model.py``.
Where the two disagree, the model is wrong.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_fast``, ``clk_half``
     - in
     - 1
     -
     - fast clock and the gated half clock
   * - ``rst_fast_n``, ``rst_half_n``
     - in
     - 1
     -
     - synchronized resets of the two domains
   * - ``scan_en``
     - in
     - 1
     -
     - test enable of the branch filter's three clock gates
   * - ``fast_count``
     - in
     - 7
     - fast
     - fast frame counter, bit 0 gives the phase
   * - ``next_phase``
     - in
     - 1
     - fast
     - ``fast_count[0]`` of the coming fast cycle
   * - ``flush_fast``
     - in
     - 1
     - fast
     - one-cycle pulse in [e0+1, e0+2) after an out-of-phase sync
   * - ``flush_half``
     - in
     - 1
     - half
     - high for the half cycle [e0+3, e0+5) after an out-of-phase sync
   * - ``fft_in_valid``, ``fft_in_first``
     - in
     - 1, 1
     - half
     - one frame sample per half cycle, bit-reversed order
   * - ``fft_in_i``, ``fft_in_q``
     - in
     - 16, 16
     - half
     - two's complement
   * - ``coef_loaded``
     - in
     - 1
     - half
     - CONTROL[0]
   * - ``coef_access``, ``coef_write``
     - in
     - 1, 1
     - half
     - one-half-cycle strobe of a register access to 0x400 to 0x4FF
   * - ``coef_start``
     - in
     - 1
     - half
     - ``coef_access`` of the next half cycle
   * - ``coef_addr``, ``coef_wdata``
     - in
     - 8, 32
     - half
     - word address bits [7:0] and write data
   * - ``coef_rdata``
     - out
     - 32
     - half
     - read data, held from the half edge after the strobe
   * - ``out_valid``, ``out_i``, ``out_q``
     - out
     - 1, 14, 14
     - fast
     - registered feeder output

Clock phase
-----------

A half edge is a fast edge that ends a fast cycle with ``fast_count[0]``
high. The datapath calls a fast cycle with ``fast_count[0]`` low phase 0
and one with it high phase 1. In normal operation every half cycle is a
phase-0 cycle followed by a phase-1 cycle. An out-of-phase sync can stretch
one half cycle to phase 0, phase 0, phase 1. Every memory access that the
datapath repeats in such a cycle is idempotent, and the flush discards the
data anyway.

Half cycles are numbered in this document by the half edge that starts
them. The frame's reference is half cycle ``f``, in which
``fft_in_first`` is high.

Frame acceptance
----------------

A frame is accepted when ``fft_in_valid`` and ``fft_in_first`` are high in
half cycle ``f`` and ``fft_in_valid`` is high with ``fft_in_first`` low in
half cycles ``f+1`` to ``f+63``. Sample ``t`` of the frame (half cycle
``f+t``) carries channel ``g = bitrev6(t)``. The sample index counts on
modulo 64 from the last ``fft_in_first``, so frames may follow each other
directly or after any whole number of frame periods. A frame that is not
accepted passes through as an invalid frame, and its output is zero with
``out_valid`` low.

A restart clears the frame tracking and every valid flag in the datapath.
It is caused by ``flush_half`` and by a misaligned first sample. A first
sample is misaligned when a frame has been seen since the last restart and
the sample index would not wrap to 0 with it. The misaligned frame itself starts the new phase and is
accepted. A frame whose first sample falls in the ``flush_half`` cycle is
not accepted.

IFFT
----

The IFFT computes, up to rounding,

.. math::

   x[n] = \frac{1}{64} \sum_{g=0}^{63} X[g]\, e^{+j 2 \pi n g / 64}

which is the normalization and sign of ``numpy.fft.ifft``. Channel ``g`` is
therefore placed at ``+g`` times 1.0547 MHz, and channels 33 to 63 appear at
negative frequencies.

It is a radix-2² single-path delay feedback pipeline with decimation in
time. The input register is followed by six butterfly stages with delay
lines of 1, 2, 4, 8, 16 and 32 samples and two twiddle multipliers ahead of
stages 2 and 4. Each twiddle multiplier registers three products and then
combines and rounds them. Samples leave in natural order. In what follows ``i`` is
the index of a sample at the input of the unit concerned.

.. list-table::
   :header-rows: 1

   * - Unit
     - Operation
   * - butterfly stage ``s`` (span ``L = 2^s``)
     - pairs sample ``i`` (bit ``s`` set) with sample ``i-L``
   * - stages 1, 3, 5
     - multiply the later sample by ``+j`` when bit ``s-1`` of ``i`` is set
   * - twiddle ahead of stage 2 (``M = 4``) and stage 4 (``M = 16``)
     - multiply by ``W(e)``, ``e = (i mod M) * d * 16 / M``, with
       ``d = bitrev2((i / M) mod 4)``

The butterfly writes ``(a + b)`` to the earlier and ``(a - b)`` to the
later position, where ``a`` is the earlier sample and ``b`` the rotated
later one.

Arithmetic
~~~~~~~~~~

Every word in the IFFT is 16-bit I and 16-bit Q.

* A butterfly output is ``sat16(floor((a ± b + 1) / 2))``. The sum is
  formed exactly before the halving, so the six stages scale by 1/64 in all.
* A twiddle is ``W(e) = (C, S)`` with ``C = round(16384 cos(2 pi e / 64))``
  and ``S = round(16384 sin(2 pi e / 64))`` (Q1.14, 16-bit, 1.0 is 16384).
* A twiddle product is ``sat16(floor((P + 8192) / 16384))``, where ``P`` is
  the exact real or imaginary part of ``(I + jQ)(C + jS)``.
* The multiplier forms ``P`` from the exact products ``C(I + Q)``,
  ``I(S - C)`` and ``Q(C + S)`` as ``C(I + Q) - Q(C + S)`` for the real part
  and ``C(I + Q) + I(S - C)`` for the imaginary part. Its table holds ``C``,
  ``S - C`` and ``C + S``, each within 16 bits. Rounding follows the full
  sum, so the result equals that of four products bit for bit.
* ``sat16`` clamps to -32768 and 32767.

The rounding adds half an LSB where the sum is odd, so the output carries a
small positive bias. For frames with ``|X[g]| <= 32767`` no saturation
occurs before rounding, and the output differs from the exact value by at
most 9 LSB in magnitude (6 butterflies at 0.71 LSB, 2 product roundings at
0.71 LSB and 2 twiddle errors at 1.41 LSB). The model's self-test found at
most 2.97 LSB and 0.98 LSB rms over 400 random frames. A partition can
deliver -32768, so a frame that holds components of opposite full scale can
saturate in the first stage. The testbench's limits run reaches that case
on both I and Q.

Polyphase branch filter
-----------------------

Branch ``k`` filters sample ``k`` of successive IFFT frames:

.. math::

   y_m[k] = \sum_{t=0}^{TAPS-1} c_k[t]\, x_{m-t}[k]

State word
~~~~~~~~~~

The history of branch ``k`` is one state word at address ``k`` of the state
memories. The word holds ``TAPS-1`` slots, and slot ``s`` holds
``x_{m-1-s}[k]`` while frame ``m`` is filtered. A slot is ``{I, Q}`` with I
in the upper half. Slot ``s`` occupies bits ``[s*W +: W]`` of the
concatenation of the memories, memory 0 lowest, and unused upper bits are
written as zero. Only the memories that the slots need are instantiated.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Slot bits W
     - I and Q bits
     - State bits
     - State memories
     - Coefficient memories
   * - 4
     - 32
     - 16
     - 96
     - 2
     - 1
   * - 5
     - 32
     - 16
     - 128
     - 2
     - 2
   * - 6
     - 32
     - 16
     - 160
     - 3
     - 2
   * - 7
     - 32
     - 16
     - 192
     - 3
     - 2
   * - 8
     - 26
     - 13
     - 182
     - 3
     - 2

At 4 to 7 taps the slots keep the IFFT output exactly. At 8 taps every IFFT
sample, including the new one, is first rounded to 13 bits as
``sat13(floor((x + 4) / 8))``, one bit below the output width. The model's
chain check against floating point found at most 1.25 LSB of output error
at 4 to 7 taps and 2.05 LSB at 8 taps.

Read and write-back
~~~~~~~~~~~~~~~~~~~

In the half cycle ``F`` in which the IFFT output holds sample ``k``, the
datapath reads state word ``k`` and coefficient word ``k`` in the phase-1
cycle. In the following phase-0 cycle it writes the state word back,
shifted up by one slot, with the new sample in slot 0. The shift is wiring,
so the read data goes from the memory outputs to the write inputs within
one fast cycle with no register. The coefficient read data is captured at
the end of that phase-0 cycle, before the register port uses the memories.
The state memories are idle when the IFFT sample is invalid.

The registers that load only at the end of a phase-0 cycle (the state
memory's access, address and new sample, and the coefficient capture) are
clocked through clock gates enabled by ``!fast_count[0]``, and
``coef_rdata`` through a gate enabled by a register read strobe. The
chapter on clocking lists the gates.

The operand registers of the multipliers take the I parts of the new sample
and of the slots at the end of the same phase-0 cycle, and the Q parts at
the end of the phase-1 cycle that follows. The state memories keep their
read data through the write-back, because its read enable is low, so both
loads come straight from the memory outputs.

Written slots
~~~~~~~~~~~~~

A register of ``TAPS-1`` bits marks which slots have been written since the
last restart. It is cleared by a restart and takes one more bit after
branch 63 of each accepted frame. A slot whose bit is clear is taken as
zero. The first frame after a reset or flush is therefore filtered as if
the earlier history were zero, whatever the memories hold.

Arithmetic
~~~~~~~~~~

Coefficients are signed Q1.15. The products of the ``TAPS`` 16-bit
coefficients with the ``B``-bit samples (``B`` = 16, or 13 at 8 taps) are
summed exactly in an accumulator of ``B + 19`` bits, which cannot overflow.
A bank of ``TAPS`` multipliers registers the products of the I parts in one
fast cycle and those of the Q parts in the next. The sum of the products,
its rounding and the saturation take one more fast cycle, so the filter
output carries the I part of a branch in a phase-1 cycle and its Q part in
the phase-0 cycle after it. The branch output is

``y = sat16(floor((sum + 2^(B-2)) / 2^(B-1)))``

so that at every tap count a coefficient of 1.0 would pass a sample at
unity gain on the 16-bit scale. The output is zero when the frame is not
accepted or when its coefficients are not loaded (see below).

Coefficient memories and register access
----------------------------------------

Coefficient memory 0 holds taps 0 to 3 of branch ``k`` at address ``k``,
16 bits a tap from bit 0, and memory 1 holds taps 4 to 7. Register word
``w = coef_addr[1:0]`` of branch ``coef_addr[7:2]`` holds taps ``2w``
(bits 15:0) and ``2w+1`` (bits 31:16), in memory ``w[1]``. At 4 taps memory
1 is not built, and words 2 and 3 read as zero and ignore writes. Taps at
or above ``TAPS`` are stored but not used.

The register port uses the phase-0 cycles, and every access is complete
within the strobe's half cycle, so strobes may follow each other in
consecutive half cycles.

* A read reads the memory in the phase-0 cycle of the strobe's half cycle.
  ``coef_rdata`` is loaded at the half edge that ends the strobe's half
  cycle and holds until the next read. A write leaves it unchanged.
* A write writes its 32 bits in the phase-0 cycle of the strobe's half
  cycle under the bit mask of its half of the 64-bit word. The other half
  of the word keeps its value, so no read is needed.

The coefficients must survive both resets. The memories' enable, write and
address therefore come from registers without reset, which are loaded one
fast cycle ahead with what the coming cycle's phase selects (``next_phase``
from the divider and ``coef_start`` from the register file). The register
port's write flag, address and data have no reset either. A reset assertion
then changes no memory control between two clock edges, so it can neither
write nor disturb a coefficient word.

The filter reads branch ``k`` of the frame with reference ``f`` in the
phase-1 cycle of half cycle ``f+74+k``. A write whose strobe falls in that
half cycle or earlier is seen by that read, which gets the new 32 bits and
the unchanged other half. A write whose strobe falls in a later half cycle
is seen first by the next frame.

Halfband interpolator
---------------------

The halfband doubles the rate with the 55-tap filter ``g[j]``
(``j = 0..54``, center ``g[27]``). With the branch outputs in time order as
``x[p]`` (``p = 64m + k``) and ``u[2p] = x[p]``, ``u[2p+1] = 0``, the
feeder sample is

``z[n] = sat14(floor((sum_j g[j] u[n-j] + 2^16) / 2^17))``

``g`` includes the interpolation gain of 2 in Q1.15. The center tap is
``g[27] = 32768`` and is built as a delay, so the odd phase is
``z[2p+1] = sat14(floor((x[p-13] + 2) / 4))``. The other nonzero taps are
``g[2i] = g[54-2i] = G[i]``, so the even phase is
``sum_i G[i] (x[p-i] + x[p-27+i])``.

The halfband takes the filter output as one stream of I and Q parts in
turn. Its history holds the last 54 words, so tap ``n`` of either part lies
``2n`` places back, and one set of pair adders and constant products
serves both parts. The 14 pair sums are registered, the constant products
are added in two registered partial sums of seven, and the third fast cycle
adds the two, rounds and saturates. Each partial sum is kept in 33 bits,
which is exact because the magnitudes of ``G[i]`` add up to 40716 and a pair
sum never exceeds 2^16 in magnitude. Two hold registers pair each I result
with the Q result that follows it, and the center samples are paired the
same way.

.. list-table::
   :header-rows: 1

   * - i
     - G[i]
     - i
     - G[i]
   * - 0
     - -91
     - 7
     - 1015
   * - 1
     - 112
     - 8
     - -1372
   * - 2
     - -179
     - 9
     - 1870
   * - 3
     - 269
     - 10
     - -2620
   * - 4
     - -388
     - 11
     - 3908
   * - 5
     - 544
     - 12
     - -6793
   * - 6
     - -748
     - 13
     - 20807

The coefficients come from ``model/halfband_design.py``, which designs a
minimax halfband by reweighted least squares, rounds it to Q1.15 and writes
``rtl/fca_top_halfband_coef.sv``. With these values the passband ripple up
to 30 MHz is ±0.013 dB and images from 37.5 MHz up are 56.3 dB down
(output of ``python3 model/halfband_design.py``).

Bins in the transition band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 bins fill the 67.5 MHz band, so the bins nearest 33.75 MHz fall in
the transition band. Bin 32 lies at the halfband's half-gain point and its
image falls on itself, so no halfband of this structure can pass it. The
table gives the response at each bin center (same run).

.. list-table::
   :header-rows: 1

   * - Bin
     - Frequency (MHz)
     - Gain (dB)
     - Image (MHz)
     - Image (dBc)
   * - 29
     - +30.586
     - -0.14
     - -36.914
     - -35.9
   * - 30
     - +31.641
     - -0.86
     - -35.859
     - -19.6
   * - 31
     - +32.695
     - -2.65
     - -34.805
     - -9.0
   * - 32
     - ±33.750
     - -6.02
     - ∓33.750
     - 0.0
   * - 33
     - -32.695
     - -2.65
     - +34.805
     - -9.0
   * - 34
     - -31.641
     - -0.86
     - +35.859
     - -19.6
   * - 35
     - -30.586
     - -0.14
     - +36.914
     - -35.9

Bins 0 to 28 and 36 to 63 lie in the passband.

Output
------

Each half cycle gives two feeder samples. The output register shows the
even-phase sample after the phase-0 cycle and the center-tap sample after
the phase-1 cycle, both rounded as above. ``out_i`` and ``out_q`` are zero
whenever ``out_valid`` is low.

A frame's output is the 128 samples that start with its branch 0 at the
halfband center tap, ``z[2(64m)+27]`` in the notation above, and end with
the even-phase sample after branch 63. ``out_valid`` is high for all 128
exactly when the frame was accepted, ``coef_loaded`` was high in half cycle
``f+75`` (sampled once for the whole frame) and no restart came before the
sample. The first valid frame after a reset, after ``coef_loaded`` is set
or after a flush is the first accepted frame that meets these conditions.
After a flush that is the first frame whose ``fft_in_first`` falls after
the ``flush_half`` cycle.

Spectral inversion
------------------

The spectral-inversion build (``fca_top-invert``) mirrors the feeder
spectrum for frequency plans that need it. CONTROL.INVERT_Q is sampled once
for each frame, in half cycle ``f+75`` together with ``coef_loaded``. When
the sample is high, every one of the frame's 128 output samples carries

``out_q = min(-z_q, 8191)``

where ``z_q`` is the Q sample of section Output, so -8192 gives +8191.
``out_i`` is unchanged, and samples with ``out_valid`` low stay zero. A
frame is sent wholly one way, because the flag changes only between the
last sample of one frame and the first of the next. The latency (186 fast
cycles from half cycle ``f``, 162 from the frame's last write) and the
throughput of one sample per fast cycle are the same as without the
inversion. A restart drops the sampled flag as it drops the
coefficients-loaded sample, and ``rst_n`` clears INVERT_Q.

Flush
-----

``flush_fast`` drives ``out_valid`` low from the next fast edge, because
the stretched half cycle would repeat a sample. It stays low until the half
edge that ends the ``flush_half`` cycle. That edge restarts the half
domain: the frame tracking and all valid flags are cleared, the written
slots are marked unwritten, and the coefficients-loaded sample is dropped.
Frames in flight are lost, and a frame whose output had started is cut.

The halfband's history registers are not cleared. The filter output is
zero while no accepted frame passes, and at least 75 such samples enter the
halfband between a restart and the first accepted frame's branch 0, so the
history holds only zeros by then. The result is the same as clearing it.

The register port is not affected by a flush.

Latency
-------

The frame's first output sample is on ``out_i`` and ``out_q`` from the fast
edge 186 fast cycles after the half edge that starts half cycle ``f``. The
IFFT sections run on the half clock and take two fast cycles a register.

.. list-table::
   :header-rows: 1

   * - Section
     - Fast cycles
   * - IFFT input register
     - 2
   * - IFFT delay lines (1 to 32)
     - 126
   * - IFFT butterfly and twiddle registers
     - 20
   * - branch filter (hold, operands, products, sum and output)
     - 5
   * - halfband history to the center tap (13 samples)
     - 26
   * - halfband pair sums, partial sums and result
     - 3
   * - pairing of I and Q results
     - 2
   * - output register (center sample follows the phase-0 sample)
     - 2
   * - total
     - 186

The frame buffer read starts 13 half cycles before the frame's last write.
If ``fft_in_first`` is launched ``r`` half cycles after the read starts,
the time from the last write to the first feeder sample is
``186 + 2 (r - 13)`` fast cycles. The frame reader launches it one half
cycle after the read starts (``r = 1``), which gives 162, and the limit of
200 would be reached at ``r = 20``.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Checks
   * - ``a_single_access``
     - no state memory read and write in one cycle
   * - ``a_read_phase``, ``a_write_phase``
     - state reads only in phase 1, write-backs only in phase 0
   * - ``a_read_then_write``, ``a_write_after_read``
     - each read is followed by the write-back of the same address

The phase checks are disabled in the ``flush_fast`` cycle, when a stretched
half cycle may give two reads in a row.

Model and bench
---------------

``python3 model/feeder_model.py`` runs the model's self-test and prints
PASS or FAIL. It checks the IFFT against ``numpy.fft.ifft``, the halfband
against its targets and the generated coefficient file, the chain at every
tap count against floating point, and the valid rules.

The feeder bench (``tests/feeder/feeder_bench.py`` with
``tests/feeder/feeder_tb.sv``) builds a cycle-exact scenario, runs the
datapath in the simulator and compares every output sample and register
read with the model. ``make feeder-bench`` runs it at every accepted tap
count, 4 to 8, or at those that ``FEEDER_TAPS`` lists (``make feeder-bench
FEEDER_TAPS="4 6"``). Each tap count writes its log to
``build/feeder/tapsN/bench.log`` and prints a PASS or FAIL line, and the
target fails if any tap count fails. The simulator's build command comes
from the tools' make include, so run the script through make.

The scenario programs all coefficients through the register port with
strobes in consecutive half cycles, reads a word back in the half cycle
after its write, sets ``coef_loaded`` mid-frame, and covers an empty frame period, a frame with one invalid
sample, full-scale frames, an in-phase sync, an out-of-phase sync
mid-frame, a misaligned first sample and writes one half cycle before, in
and one half cycle after the half cycle of the filter's read. It checks the
186-cycle latency of every frame, ``out_valid`` outside the frames and zero
data while invalid. It also measures the throughput over the longest run of
valid frames back to back, which must be one sample in every fast cycle over
at least eight frames. ``FEEDER_BREAK=1`` (``--break-model``) flips one
frame's ``coef_loaded`` in the model, and ``FEEDER_LATENCY_OFFSET=N``
(``--latency-offset N``) expects every frame ``N`` fast cycles late, to show
that the checks fail. The runs at every tap count and the failing ones are
recorded in ``runs/feeder.rst``.

The bench also writes its stimulus and a source list (``sources.f``) to
its build folder. ``--trace FILE`` checks the trace of another simulator run
on them, such as a four-state one, instead of simulating. A trace that
misses cycles or holds an unknown value fails.
