Design plan
===========

beijing-fca is the feeder-link channel aggregator of a satellite gateway's
forward-link modem. It takes 64 user-beam channels from the modulator bank,
resamples each onto the 1.0547 MHz synthesis grid, and synthesizes one feeder
sample stream at 135 MS/s with a 64-point IFFT, a polyphase branch filter and a
2x halfband interpolator. It is built in IHP SG13G2 as four identical hardened
partitions and a top.

This document is the specification's overview. The detailed rules stand in
the chapters on the partition, the feeder data path, clocking and the
interface, and the constraints chapter derives the port budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Clock inside
   * - ``fca_partition``
     - ``u_partition0`` to ``u_partition3``, one abstract
     - ingress, elastic buffer, fill counters, 16 PI loops, cubic Farrow
       interpolator with its state memories, cascade merge, configuration
       port with its forward chain, slot counter
     - ``clk_quarter``
   * - ``fca_top``
     - one
     - dividers, frame sync capture, reset control, register bridge,
       frame assembler and frame buffer, IFFT, polyphase filter, halfband,
       output stage
     - ``clk_fast``, ``clk_half``, ``clk_reg``

Partitions 0 and 2 form the west column and pass their samples and
configuration responses east into partitions 1 and 3 through the cascade and
forward ports. Partitions 1 and 3 each send one stream to the top.

Throughput
----------

A frame is 64 channel samples, one from every channel, and it lasts
128 fast cycles (135 MHz / 128 = 1.0547 MHz). Every stage carries exactly one
frame in that time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Rate
     - Per frame
   * - interpolator, one partition
     - quarter, 33.75 MHz
     - one channel every two cycles
     - 16 samples in 32 cycles
   * - inner partition stream
     - quarter
     - one sample a cycle
     - 32 samples in 32 cycles
   * - frame buffer writes, IFFT
     - half, 67.5 MHz
     - one sample a cycle
     - 64 samples in 64 cycles
   * - polyphase filter
     - fast, 135 MHz
     - one branch every two cycles
     - 64 branches in 128 cycles
   * - halfband and output
     - fast
     - one sample a cycle
     - 128 samples in 128 cycles

The output therefore carries one feeder sample in every fast cycle once the
pipeline runs, which the specification's throughput of 135 MS/s requires.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period (ns)
     - Drives
   * - ``clk_fast``
     - port ``clk``
     - 7.407
     - filter, halfband, output, dividers, frame sync capture
   * - ``clk_half``
     - clock gate, enabled at divider counts 1 and 3
     - 14.814
     - frame assembler, frame buffer, IFFT, register file
   * - ``clk_quarter``
     - clock gate, enabled at divider count 3
     - 29.628
     - the four partitions
   * - ``clk_reg``
     - port ``clk_reg``
     - 40, asynchronous
     - register port

The divided clocks are pulses of one fast high phase, and every quarter edge
is also a half edge. A frame sync clears the divider counter, so the first
quarter edge follows the sampled sync by exactly five fast cycles. Because
the quarter gate opens only at count 3 and the half gate only at counts 1 and
3, a sync in any phase leaves at least four fast periods between quarter
edges and two between half edges, so no divided path sees less than its
nominal period. The clocking chapter gives the exact timing.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives ``clk``
and ``clk_reg`` at 25 MHz, ``scan_mode`` opens both divider gates on every
fast edge, and every reset synchronizer passes its reset port straight
through.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Access
   * - elastic buffer
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 4
     - partition
     - write on port A, read on port B, quarter clock
   * - interpolator state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8
     - partition
     - reads in even slots, write-backs in odd slots
   * - frame buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - top
     - write on port A, bit-reversed read on port B, half clock
   * - branch filter state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 at 4 taps, 3 at 6 to 8
     - top
     - read and write on alternate fast cycles
   * - branch filter coefficients
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1 at 4 taps, 2 at 5 to 8
     - top
     - read every other fast cycle, register accesses between

Only the memories that the state slots and taps need are built, so the
design holds 16 SRAMs at the chosen 4 taps (18 at 6). Every SRAM sits
behind a wrapper that ties ``A_DLY`` and ``B_DLY`` high and the BIST inputs
inactive. SRAM contents are never reset, so no output may
depend on a word before it has been written.

Floorplan
---------

The macro outlines from the kit's LEF views set the sizes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - 2P 1024x32
     - 685.49 x 385.37
     - 264,167
   * - 2P 256x32
     - 702.83 x 136.97
     - 96,267
   * - 1P 64x64
     - 784.48 x 64.36
     - 50,489

A partition holds 365,145 um2 of macros. Its outline of 880 x 1,310 um
(1,152,800 um2) at the specification's 52% utilization leaves about
234,000 um2 for standard cells, which is about 13,000 cells with the flops
that dominate this design. The 1P 64x64 macros are nearly as wide as the
partition, so they are stacked, not placed side by side.

The die is 3,660 x 2,730 um (1.34:1). The west half holds the partitions
2x2: two partitions of 880 um, a 30 um channel and two 40 um port strips
make 1,830 um across, and two of 1,310 um, a 30 um channel and two 40 um
strips make 2,730 um in height. Partitions 0 and 1 form the north row in R0,
and partitions 2 and 3 the south row in MX, so every partition's pin end
faces the center channel.

Inside a partition the pins sit in the southern third (northern after the
flip). The logic next to the pins (band B) holds the ingress, pointers,
PI loops and cascade. The elastic buffer sits above it with its pins facing
down, and the two state memories sit above the buffer, back to back across
band A, which holds the interpolator. The lower state memory is flipped so
that both face band A.

The top logic lies in the east half in two horizontal bands near the die's
centerline. Band H (half clock) holds the frame assembler, the IFFT and the
coefficient read pipeline, with the frame buffer and one coefficient memory
above it and the other coefficient memory below. Band F (fast clock) holds
the filter, the halfband and the output, with two state memories above it
and the third below. The dividers and the frame sync capture sit at the east
edge beside ``clk``, and the register bridge near the south edge.

The fast reset reaches the dividers over a branch of its own, because the
half clock must stop soon after ``rst_n`` falls (the phase test checks it on
the routed netlists). After the timing-driven placement, the flow gives the
divider's reset pins a buffer beside them and a repeater every 400 um back
to the bypass multiplexer of the fast reset synchronizer, and the repairs
leave that branch as it is. Every other load of ``rst_fast_n`` hangs on one
buffer at the multiplexer, behind which the repairs build their tree. Every
stage of the top from placement on reports the branch's delay at each
corner.

The top also places rows in the west strip and in the channels between the
partitions, so that port buffers, antenna diodes and the links' hold cells
sit beside their pins. A 120 um column separates the partitions from the
east half, and the top SRAMs stand 100 um apart in a row, so that TopMetal1
and the lower layers can pass between them. The bands are sized at a
placement density of 0.50, which the halfband's long adder paths needed
after routing (run record Top routing, second run).

Timing budgets
--------------

The slow corner is 1.08 V and 125 C with 5% on-chip variation. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

The filter state loop binds the fast clock. The SRAM's clock-to-data of
5.15 ns, derated by 5%, is 5.41 ns. About 600 um of wire to the write port
and the slot select add about 0.3 ns, and the macro's data setup is -0.4 ns,
so the loop needs about 5.7 ns of the 7.185 ns that remain after
uncertainty.

.. list-table::
   :header-rows: 1

   * - Insertion delay from ``clk``
     - Budget (ns)
     - Specification's cap (ns)
   * - fast and half sinks
     - 2.4 to 2.9
     - 3.0
   * - partition sinks: gate and top trunk 1.7, partition tree 1.4
     - about 3.1
     - 4.6

The partition tree has about 2,000 sinks at a fanout of at most 8, so it
needs five or six levels and about 1.4 ns. The top balances its own sinks to
within about 0.5 ns of the partition sinks, because every path between them
pays the gap in hold delay. Skew inside a partition is held to 0.45 ns and
the top trunk delivers the quarter clock to the four clock pins within
0.3 ns of each other, so the quarter domain stays within the specification's
0.8 ns across the hierarchy.

Each SRAM needs about 1.0 ns of hold on its data and address inputs at the
slow corner. Each SRAM is clocked at most 0.25 ns ahead of its register
group, and each switching input gets about one delay cell.

From the last sample of a frame written into the frame buffer to that
frame's first feeder sample the specification allows 200 fast cycles. The
frame is read 13 half cycles before its last write, the earliest that
bit-reversed order allows. The feeder chapter gives the measured latency of
each stage.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - IR drop share
   * - ``fca_partition``
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 straps, Metal5 over each SRAM's Metal4
       supply pins
     - 1.5%
   * - ``fca_top``
     - Metal1 to TopMetal1
     - Metal1 rails, TopMetal1 outside the partitions, TopMetal2 over the
       die joined to the partitions' TopMetal1, Metal5 over each SRAM
     - 1.5%

The drops of the two levels add, so each keeps half of the 3% per rail. The
top is fed at the die-edge ends of its TopMetal2 straps.

Metal5 runs horizontally in this kit, like the Metal1 rails, so core straps
on Metal5 would cross no rail. In the partition the rails therefore climb
straight to the vertical TopMetal1 straps, and Metal5 carries supply over
the SRAMs, where it crosses their upright Metal4 pins and ties them up to
TopMetal1. The partition's grid thus stands on Metal5 and TopMetal1 as the
specification asks, with Metal5 used where it can connect.

Scan and clock gating
---------------------

Every register is scanned. A chain holds registers of one clock tree root
and at most 1,024 registers: two chains in each partition and the top's own
chains, all reached through the top's ``scan_in`` and ``scan_out`` ports. No
chain ends on a synchronizer's first stage. Synthesis infers clock gates
(``sg13g2_slgcp_1``) for register groups with an enable, with the test
enable on ``scan_en``, and ``scan_en`` gets a buffer tree. At the top the
synthesis tool infers none, because it counts no enable as timed whose
register is cleared through the reset synchronizers' scan bypass, so the
top's enabled registers keep their multiplexers (an open item).
