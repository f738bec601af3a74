Partition
=========

A partition resamples 16 user-beam channels onto the 1.0547 MHz synthesis
grid. Samples arrive on a valid/ready stream and are held in an elastic
buffer of 64 samples for each channel. One cubic Farrow interpolator visits
the channels in turn, one every two quarter cycles, so that all 16 are served
in a frame of 32 quarter cycles. A PI loop for each channel trims the
channel's rate word from its buffer fill, so that the buffer stays half full
while the upstream symbol timing drifts. The interpolator state of each
channel (history, fractional phase and read pointer) is kept in two
single-port 64x64 SRAMs. The output leaves through a register that also
forwards the stream of the west neighbour, so that an inner partition sends
one sample in every quarter cycle.

Everything inside runs on the quarter clock (``clk``, 29.628 ns). In the text
below, *slot n* is the quarter cycle during which the slot counter holds n.
An action "in slot n" is set up during that cycle and takes effect at the
clock edge that ends it.

The reference model (``model/partition_model.py``) implements every rule of
this chapter at the pins, edge by edge.

Ports
-----

All ports are synchronous to ``clk``, except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - quarter clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, released one fast cycle before a
       quarter edge
   * - ``slot_sync``
     - in
     - 1
     - high at exactly one quarter edge, the sync edge Q0
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ingress handshake. ``in_ready`` is a register, low only in reset
   * - ``in_sample``
     - in
     - 24
     - {I[11:0], Q[11:0]}, two's complement, I in bits 23:12
   * - ``in_channel``
     - in
     - 4
     - local channel 0 to 15
   * - ``in_phase``
     - out
     - 1
     - register, bit 0 of the slot counter, 0 in reset
   * - ``cascade_in_valid``
     - in
     - 1
     - ``out_valid`` of the west neighbour, tied 0 on an outer partition
   * - ``cascade_in_i``, ``cascade_in_q``
     - in
     - 16, 16
     - ``out_i`` and ``out_q`` of the west neighbour, tied 0 on an outer
       partition
   * - ``out_valid``, ``out_first``
     - out
     - 1, 1
     - registers. ``out_first`` marks the partition's own channel 0
   * - ``out_i``, ``out_q``
     - out
     - 16, 16
     - registers, two's complement
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - configuration request from the east
   * - ``cfg_addr``
     - in
     - 9
     - bit 8 set forwards the access west, bits 7:0 select a local register
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - registers, response to the east
   * - ``cfg_fwd_req``, ``cfg_fwd_write``, ``cfg_fwd_addr``,
       ``cfg_fwd_wdata``
     - out
     - 1, 1, 9, 32
     - registers, request to the west neighbour's ``cfg_*`` inputs.
       ``cfg_fwd_addr[8]`` is always 0
   * - ``cfg_fwd_ack``, ``cfg_fwd_rdata``
     - in
     - 1, 32
     - response of the west neighbour, tied 0 on an outer partition
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, stitched by the layout flow. ``scan_out`` is 0 in the
       RTL

Slot schedule
-------------

A 5-bit slot counter counts the quarter cycles of a frame. At every edge it
loads 0 when ``slot_sync`` is high and otherwise counts up, wrapping from 31
to 0. Slot 0 is therefore the quarter cycle that follows the sync edge Q0,
which at the top is fast edge e0+5. Reset sets the counter to 31, so the
first edge after reset starts slot 0 whether or not ``slot_sync`` is high.

The visit of channel c starts in slot 2c. Reads of the state memories fall in
even slots and write-backs in odd slots, so a read and a write never share a
cycle. The table gives the steps of one visit, with s = 2c.

.. list-table::
   :header-rows: 1

   * - Slot
     - Step
   * - s
     - The state memories are read at address c. The visit takes the
       channel's fill, started flag, integrator, written flag, RATE word and
       the LOOP shifts, and computes the rate word and the error.
   * - s+1
     - The state word arrives. The phase is advanced. If the visit consumes
       a sample, the elastic buffer is read at {c, read pointer[5:0]}.
   * - s+2
     - The buffer sample arrives and the history is updated. The new state
       word is registered at the end of the slot.
   * - s+3
     - Write-back of the state word. The visit commits at the edge that ends
       this slot.
   * - s+4 to s+6
     - The three interpolator stages. Stage 1 reads the written-back word.
   * - s+7
     - The result of channel c is in the out register.

Own channel c therefore leaves in slot L(c) = (2c + 7) mod 32, always an odd
slot, with ``out_first`` high for channel 0 in slot 7. Samples forwarded from
the west neighbour leave in the even slots, so the west partition's channel c
appears in slot (2c + 8) mod 32. An inner partition sends own channel 0, west
channel 0, own channel 1, and so on up to west channel 15, one sample in
every slot. An outer partition sends its own samples in the same slots and
has ``out_valid`` low in the even slots.

Ingress and elastic buffer
--------------------------

A sample is accepted at an edge where ``in_valid`` and ``in_ready`` are both
high, and is held in the pin registers for one cycle. In that cycle the
partition checks the channel's fill. If the fill is 64, the sample is dropped
and the channel's overflow flag is set. Otherwise the sample is written to
the elastic buffer (2P 1024x32) at address {channel, write pointer}, in bits
23:0 under bit mask 0x00FFFFFF, and the channel's write pointer (6 bits) and
fill both count up at the edge that ends the cycle.

The fill of each channel (0 to 64) is a register. It counts up on each write
and down on each committed visit that consumed a sample. Both can happen at
one edge, and the fill then stays the same. A sample that the ingress writes
is counted in the fill from the edge of its write, and a visit only reads a
sample that its own fill counted in slot s, so the buffer is never read and
written at one address in the same cycle.

Visit arithmetic
----------------

All values below are integers, and a right shift (>>) rounds toward minus
infinity.

**Rate word.** In slot s the error is e = fill − 32 (7 bits signed, −32 to
32). The rate word is

  S = RATE + e · 2^kp + integ · 2^ki, computed exactly in 32 bits signed,

  rate = 0 if S < 0, 2^25 − 1 if S ≥ 2^25, and S otherwise.

The rate word is an unsigned fraction of 2^25 and stays below 1.0, so a
visit consumes at most one sample.

**Integrator.** When a visit of a started channel commits, the channel's
integrator becomes integ + e, saturated to −32768 and 32767, where e is the
error that the visit took in slot s. Visits of a channel that has not started
leave the integrator alone.

The reset values kp = 13 and ki = 0 give a proportional gain of 2^−12 and an
integral gain of 2^−25 in rate per sample of fill error, a loop with a
damping of 0.71.

**Phase.** A visit of a started channel forms p + rate in 26 bits, where p is
the 25-bit phase of the state word. Bit 25 is the wrap. The new phase is the
sum's bits 24:0. A visit of a channel that has not started keeps the phase.

**History.** On a wrap the history moves one place toward the oldest sample
and takes a new newest sample. If the fill taken in slot s is at least 1, the
new sample is the buffer word at the read pointer, and the read pointer
(7 bits with its wrap bit) counts up. If the fill is 0, the newest sample is
repeated and the channel's underflow flag is set at the commit. Without a
wrap the history and read pointer stay the same.

**Interpolator.** With the four history samples a (oldest), b, c and d
(newest) of one component, each 12 bits signed, and mu = new phase[24:13]
(12 bits unsigned):

.. list-table::
   :header-rows: 1

   * - Stage
     - Value
     - Width (signed)
   * - 1
     - t3 = (d − a) + 3(b − c)
     - 16
   * - 1
     - t2 = 3(a + c − 2b)
     - 16
   * - 1
     - t1 = 6c − 2a − 3b − d
     - 16
   * - 1
     - u = t2 + ((t3 · mu) >> 12)
     - 16
   * - 2
     - v = t1 + ((u · mu) >> 12)
     - 16
   * - 3
     - w = 6b + ((v · mu) >> 12)
     - 16
   * - 3
     - y = (w · 2731) >> 10, saturated to −32768 and 32767
     - 16

This is the Lagrange cubic through the four samples at −1, 0, 1 and 2,
evaluated at mu/4096 and scaled by six, in Horner form. The factor 2731/1024
divides by six and scales by 16, so a 12-bit input of full scale gives a
16-bit output of full scale, with a gain of 16386/16384. Each of the three
truncations loses less than one unit of 6y, so the output is within 8 LSB of
the exact interpolation. The values u, v and w stay within 16 bits for every
input, and only y can need saturation. I and Q are computed alike, with the
same mu.

State word
----------

The state word of channel c is 128 bits at address c of both state memories.
Bits 63:0 are in the first memory and bits 127:64 in the second. Each sample
in the history has the ingress layout {I[11:0], Q[11:0]}.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - history sample a, oldest
   * - 47:24
     - history sample b
   * - 71:48
     - history sample c
   * - 95:72
     - history sample d, newest
   * - 120:96
     - fractional phase, 25 bits
   * - 127:121
     - read pointer, bit 127 is the wrap bit

Output register
---------------

The out register loads at every edge as follows.

.. list-table::
   :header-rows: 1

   * - Condition in the cycle before the edge
     - ``out_valid``
     - ``out_first``
     - ``out_i``, ``out_q``
   * - out-of-phase ``slot_sync``
     - 0
     - 0
     - 0
   * - even slot, a visit result present
     - 1
     - 1 for channel 0
     - the result y
   * - even slot, no result
     - 0
     - 0
     - 0
   * - odd slot
     - ``cascade_in_valid``
     - 0
     - ``cascade_in_i``, ``cascade_in_q``

The cascade inputs have no pin register. The hop from the west partition's
out register to the east partition's out register is therefore exactly one
register, which places the west samples in the slots that the own samples
leave free. Every visit that was not cancelled yields a result, so
``out_valid`` is high in every odd slot from slot 7 of the first frame after
reset, with zero samples from channels that have not started.

Configuration link
------------------

The link is a level handshake. The requester holds ``cfg_req``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack`` rises. The
partition holds ``cfg_ack`` and ``cfg_rdata`` until ``cfg_req`` falls, and
then drops ``cfg_ack``. Only ``cfg_req`` and ``cfg_fwd_ack`` have pin
registers, because the other request fields are stable whenever the request
level is.

An access starts at the first edge at which the registered request is high
while ``cfg_ack``, ``cfg_fwd_req`` and the registered ``cfg_fwd_ack`` are all
low. For a local access (``cfg_addr[8]`` low), the partition captures the
addressed register's value before the access into ``cfg_rdata``, performs a
write at the same edge and raises ``cfg_ack``. For a forwarded access
(``cfg_addr[8]`` high), it raises ``cfg_fwd_req`` with the write bit, address
bits 7:0 and data. At the first edge at which the registered ``cfg_fwd_ack``
is high, it drops ``cfg_fwd_req``, captures ``cfg_fwd_rdata`` into
``cfg_rdata`` and raises ``cfg_ack``. A local write therefore takes effect
two edges after ``cfg_req`` rises. A sync never affects the link.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[7:0]``
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00 to 0x0F
     - RATE[c]
     - RW
     - [24:0] nominal rate word, unsigned fraction of 2^25
     - 0x1000000 (0.5)
   * - 0x10 to 0x1F
     - STATUS[c]
     - RO, W1C
     - [6:0] fill, [8] overflow, [9] underflow (write 1 to clear either),
       [10] started
     - 0
   * - 0x20
     - LOOP
     - RW
     - [3:0] kp, [7:4] ki
     - 0x0D
   * - 0x30 to 0x3F
     - INTEG[c]
     - RO
     - [31:0] integrator, sign-extended from 16 bits
     - 0
   * - any other
     - none
     - RO
     - reads 0, writes are ignored
     - 0

Unused bits read 0. If a write clears a flag at the same edge as a new
overflow or underflow event of that channel sets it, the flag stays set. A
RATE or LOOP write applies to every visit that takes its inputs after the
write's edge.

Start-up and limits
-------------------

A channel's state word is used only after its first write-back since reset.
Until then the visit reads it as all zeros, so contents left in the SRAMs
from before the reset, or random contents at power-up, never reach an output.
A channel starts at the first edge at which its fill, as it stood before that
edge, is at least 32. Until it starts, its visits write back the zero state
unchanged, consume nothing and output zero. The started flag, like the
overflow and underflow flags, is cleared only by reset.

A channel that needs a sample while its buffer is empty repeats its newest
sample and sets its underflow flag, as described under History. A sample for
a full channel is dropped and sets the overflow flag. The fill therefore
stays within 0 to 64.

Reset and sync
--------------

``rst_n`` clears every register asynchronously. The registers take these
values: slot counter 31, ``in_phase`` 0, ``in_ready`` 0, every fill, write
pointer, flag, integrator and pipeline register 0, RATE 0x1000000 and LOOP
0x0D. The SRAM contents are kept. Every register is cleared while ``rst_n``
is low, so any pulse that meets the cells' minimum reset width is long enough.
``in_ready`` rises at the first edge after the release, so the first sample
can be accepted at the second edge. The configuration link is idle after a
reset, with ``cfg_ack`` and ``cfg_fwd_req`` low, and a request that is still
held when the reset ends is served as a new access.

A ``slot_sync`` is in phase when the slot counter holds 31 at the sync edge.
It then changes nothing, because the counter would have wrapped to 0 anyway.
Any other ``slot_sync`` is out of phase. At its edge the counter loads 0 and
every visit in flight is cancelled. A visit commits its state write-back,
fill decrement, integrator update, underflow flag and written flag together,
at the edge that ends its write-back slot. A visit whose write-back slot ends
at the sync edge commits. Every later visit is cancelled with all of these,
so it repeats from unchanged state when its channel next comes up. The
interpolator stages and the out register are cleared at the same edge, so
the results of committed visits that have not yet left are dropped.
``out_valid`` stays low in the odd slots until the first result of the new
frame reaches the out register in slot 7. Fill levels, write pointers, flags
and the configuration link are not affected by a sync.
