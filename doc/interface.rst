Interface
=========

``fca_top`` takes four streams of user-beam samples from the modulator bank
on its west edge, sends one feeder-link stream out on its east edge, and is
configured through a request and acknowledge register port on its south
edge. This chapter gives what you see at those ports. Clocks, resets and the
frame sync timing are in the clocking chapter, the partition's own ports and
registers in the partition chapter, and the feeder data path rules in the
feeder data path chapter.

Ports
-----

Budgets are input or output delays against the named clock. A quarter-clock
port is timed against the quarter clock as it leaves the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     - fast clock root
     - east
     - 7.407 ns period
   * - ``clk_reg``
     - 1
     - in
     - register clock
     - south
     - 40 ns period
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - south
     - at least 7.407 ns low
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - south
     - at least 40 ns low
   * - ``in_valid``
     - 4
     - in
     - quarter
     - west
     - 14.8 ns
   * - ``in_ready``
     - 4
     - out
     - quarter
     - west
     - 14.8 ns
   * - ``in_sample``
     - 96
     - in
     - quarter
     - west
     - 14.8 ns
   * - ``in_channel``
     - 16
     - in
     - quarter
     - west
     - 14.8 ns
   * - ``in_phase``
     - 4
     - out
     - quarter
     - west
     - 14.8 ns
   * - ``out_i``, ``out_q``
     - 14, 14
     - out
     - fast
     - east
     - 3.3 ns
   * - ``out_valid``
     - 1
     - out
     - fast
     - east
     - 3.3 ns
   * - ``frame_sync``
     - 1
     - in
     - fast
     - east
     - 3.7 ns
   * - ``reg_req``, ``reg_write``
     - 1, 1
     - in
     - register
     - south
     - 16 ns
   * - ``reg_addr``
     - 12
     - in
     - register
     - south
     - 16 ns
   * - ``reg_wdata``
     - 32
     - in
     - register
     - south
     - 16 ns
   * - ``reg_ack``
     - 1
     - out
     - register
     - south
     - 16 ns
   * - ``reg_rdata``
     - 32
     - out
     - register
     - south
     - 16 ns
   * - ``scan_en``
     - 1
     - in
     - shift
     - south
     - 16 ns in ``shift``
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - held for the whole test
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - shift
     - south
     - 16 ns in ``shift``

Bit p of ``in_valid``, ``in_ready`` and ``in_phase`` belongs to
``u_partition`` p, as do ``in_sample[24p+23:24p]`` (I in the upper 12 bits,
Q in the lower, two's complement) and ``in_channel[4p+3:4p]``. The ingress
handshake and ``in_phase`` are defined in the partition chapter (section
Ports). ``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]`` are partition p's
chains, and bits 15:8 are the top's own chains. ``scan_out`` is 0 in the RTL
and the chains are stitched by the layout flow.

Registers
---------

``reg_addr`` is a word address. Every access is acknowledged, including one
to an unmapped address, which reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46434131
     - [31:0] block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] ``coef_loaded``, set by software once the coefficients are
       written. [1] INVERT_Q, the feeder output carries Q negated (feeder
       data path chapter, section Spectral inversion). Other bits read 0.
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - [0] RESYNC, an out-of-phase sync (including the first after a
       reset) has occurred. [1] FRAME_ERROR, the inner streams disagreed on
       ``out_first`` or it came at the wrong position. [2] CFG_DROPPED, a
       partition access was discarded because the partitions were in reset.
       [8] RUNNING (RO), the partitions are out of reset. Bits 2:0 are
       sticky and cleared by writing 1.
   * - 0x003 to 0x3FF
     - none
     - RO 0
     -
     -
   * - 0x400 to 0x4FF
     - COEF
     - RW
     - none (memory)
     - branch k = addr[7:2], word w = addr[1:0]. Bits 15:0 hold tap 2w and
       bits 31:16 tap 2w+1, signed Q1.15. Words 0 and 1 are in coefficient
       memory 0, words 2 and 3 in memory 1.
   * - 0x500 to 0x7FF
     - none
     - RO 0
     -
     -
   * - 0x800 to 0xFFF
     - partition
     - as the partition's register
     - partition's
     - partition p = addr[10:9] (row p[1], column p[0]). addr[7:0] selects
       the partition's local register, and addr[8] is ignored.

INVERT_Q exists only in the spectral-inversion build of the 6-tap top
(``fca_top-invert``, made by ECO on the 6-tap layout). In ``fca_top`` and
``fca_top-taps6`` bit 1 reads 0 and a write to it is ignored.

CONTROL and STATUS are cleared by ``rst_n``. The COEF words are stored in
SRAM and keep their contents through both resets. A partition access goes
out on the row's configuration bus (north for partitions 0 and 1, south for
2 and 3) as ``cfg_addr = {~p[0], addr[7:0]}``, so the inner partition serves
it for p[0] = 1 and forwards it west for p[0] = 0. The partition's local
registers (RATE, STATUS, LOOP, INTEG) are listed in the partition chapter,
section Configuration link.

Register port protocol
----------------------

The port is a four-phase handshake synchronous to ``clk_reg``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   and hold all four until ``reg_ack`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it carries no information.
   ``reg_rdata`` changes only at the ``clk_reg`` edge that raises
   ``reg_ack``, and is cleared by ``rst_reg_n``.
3. You drop ``reg_req``.
4. The block drops ``reg_ack`` at the next ``clk_reg`` edge.

The accepting edge is the first ``clk_reg`` edge that samples ``reg_req``
high while the bridge is idle. The request is held in the bridge from that
edge, crosses to the half clock through two-stage synchronizers and is done
there. The acknowledge returns the same way.

.. list-table::
   :header-rows: 1

   * - Target
     - ``reg_ack`` rises at
   * - ID, CONTROL, STATUS, unmapped
     - the 5th or 6th ``clk_reg`` edge after the accepting edge
   * - COEF
     - the 6th or 7th ``clk_reg`` edge after the accepting edge
   * - partition
     - at most the 17th ``clk_reg`` edge after the accepting edge, while the
       partitions are out of reset

The later edge of each pair is taken when a synchronizer's first stage
resolves late. A register write takes effect on the half side between the
accepting edge and the rise of ``reg_ack``. You can raise the next request
in the cycle after ``reg_ack`` falls. The bridge accepts it at the first
``clk_reg`` edge that samples it once the previous access has cleared both
synchronizers, at the latest at the third ``clk_reg`` edge after the one at
which ``reg_ack`` fell, and ``reg_ack`` stays low until then.

A coefficient access reaches the feeder as a strobe (``coef_access``) one
half cycle long, with ``coef_write``, ``coef_addr = reg_addr[7:0]`` and
``coef_wdata`` held from before the strobe until the next access. The bridge
takes ``coef_rdata`` at the half edge after the one that ends the strobe. Strobes are at least
one register round trip apart, well over the two half cycles that the feeder
needs.

Collisions and special cases
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register access while ``rst_n`` is low
     - The request is not accepted and waits on the port with ``reg_ack``
       low. ``rst_half_n`` rises at the sixth fast edge after ``rst_n``
       rises, the register side sees it three ``clk_reg`` edges later and
       accepts the request, which then completes normally. Partition addresses
       complete with read data 0 and set CFG_DROPPED until a frame sync
       takes the partitions out of reset.
   * - ``rst_n`` during an access that is not yet acknowledged
     - The access is issued again once after the reset and then
       acknowledged. A write may be done twice, a read returns the data of
       the execution that is acknowledged. This holds when ``rst_n`` falls
       at least one ``clk_reg`` period before the edge at which ``reg_ack``
       would rise. Within that last period the access can be acknowledged
       for its execution before the reset (clocking chapter, section rst_n
       alone). A write to CONTROL or STATUS done before the reset is
       cleared by it.
   * - ``rst_n`` while ``reg_ack`` is high
     - ``reg_ack`` and ``reg_rdata`` stay until ``reg_req`` falls.
   * - ``rst_reg_n`` during an access
     - ``reg_ack`` goes low and the access is abandoned. A write takes effect
       completely or not at all, and it takes effect when the half side
       started it before it saw the reset. The next request is not accepted
       until the half side has finished the abandoned access, so the next
       read already sees the register as that access left it.
   * - Both resets together
     - As ``rst_reg_n`` alone for the port, and as ``rst_n`` alone for the
       data path. No access is issued again.
   * - Access in the first ``clk_reg`` cycle after a reset ends
     - After ``rst_reg_n``, accepted at the fifth ``clk_reg`` edge after
       ``rst_reg_n`` rises, or later if the half side is still busy. After
       ``rst_n``, accepted once the half side's reset synchronizer has
       released. It then completes normally.
   * - Partition access before the first sync after ``rst_n``
     - Acknowledged with read data 0, a write is discarded, CFG_DROPPED is
       set. No request reaches a partition in reset.
   * - Partition access across a frame sync
     - Completes normally. A sync never flushes a configuration link.
   * - STATUS write of 1 in the half cycle in which the same flag is set
     - The flag stays set.
   * - COEF write while the filter reads the same branch
     - Defined by the feeder data path chapter, section Coefficient memories
       and register access. The read sees the write when the strobe comes
       in an earlier half cycle than the filter's read of that branch.
   * - CONTROL.coef_loaded set or cleared during a frame
     - The feeder samples it once for each frame (feeder data path chapter,
       section Output). Until a frame sees it set, ``out_valid`` is low and
       ``out_i`` and ``out_q`` are 0.
   * - CONTROL.INVERT_Q set or cleared during a frame
     - Sampled in the same half cycle as ``coef_loaded``, so every frame is
       sent wholly inverted or wholly plain (feeder data path chapter,
       section Spectral inversion). A write whose register update is seen
       in half cycle ``f+75`` applies to that frame.
   * - ``frame_sync`` in phase
     - Nothing changes anywhere. No flush, no ``slot_sync``, no flag.
   * - ``frame_sync`` out of phase
     - The divided clocks restart with the first half edge at e0+3 and the
       first quarter edge at e0+5. ``out_valid`` falls at e0+2 and stays low
       until the first complete frame after the sync reaches the output
       (feeder data path chapter, section Flush). RESYNC is set.
   * - Two syncs two or three fast cycles apart
     - The later one governs the phase and issues the only ``slot_sync``.
       From four cycles apart each sync issues its own ``slot_sync``, and
       the later one governs the phase. A ``frame_sync`` pulse longer than
       one cycle is one sync.
   * - ``frame_sync`` while ``rst_n`` or its synchronizer holds the fast
       logic in reset
     - Ignored. The divided clocks run at a free phase after the reset until
       the next sync.
   * - First sync after ``rst_n``
     - Out of phase by definition. The partitions leave reset at e0+4, take
       Q0 as their first edge, and raise ``in_ready`` there. Before it
       ``in_ready`` is low and no ingress sample is accepted.
   * - ``in_phase``
     - 0 while the partitions are in reset. From Q0 it is bit 0 of the
       partition's slot count (0 in slot 0, which starts at Q0), so it
       toggles at every quarter edge and has the same phase against
       ``frame_sync`` after every reset and every sync.
   * - ``in_valid`` while ``in_ready`` is low
     - The sample is not taken (partition chapter, section Ingress and
       elastic buffer).

Assertions in the RTL check the port handshake (``reg_ack`` rises only on a
request, holds while ``reg_req`` is high and falls after it), the held
request staying still while it is in flight, and the internal handshake in
both clock domains.
