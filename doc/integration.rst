Integration notes
=================

This chapter is for the chip team that places ``fca_top`` in the modem. It
lists what the block expects at its ports and what it hands over.

Clocks
------

``clk`` must be the 135 MHz chip clock, taken from the root that also
clocks the modulator bank and the DAC interface. The block divides it by 2
and by 4 itself. ``clk_reg`` is the 25 MHz register clock and has no phase
relation to ``clk``.

The insertion delays from the clock pins to the sinks are part of the
hand-off, so that the chip tree can balance the modulator bank and the DAC
interface against them. The specification caps them at 3.0 ns for the top's
own sinks and 4.6 ns for the partition sinks, divider included. The
measured values stand in the hand-off timing report, with the run that made
them.

Frame sync and the quarter phase
--------------------------------

``frame_sync`` must be driven from a register on ``clk`` at the east edge,
with at most 3.7 ns of delay outside the block. The block takes a rising
edge of the sampled ``frame_sync`` as a sync. The first quarter edge follows
the fast edge that samples the sync by exactly five fast cycles, and every
fourth fast edge after it is a quarter edge.

A frame sync is required after every reset of ``rst_n``. Until the first
sync the partitions stay in reset and ``in_ready`` stays low. A sync in
phase with the running frame changes nothing. A sync out of phase flushes
the data path, and ``out_valid`` stays low until the first complete frame
after it reaches the output.

The modulator bank launches ingress samples on the quarter clock. Each
partition gives its slot phase on ``in_phase`` (the low bit of its slot
counter, launched on the quarter clock), so the bank can check that it
divides in step. The ingress ports are timed with 14.8 ns of outside delay
in each direction, half the quarter period, because the bank is across the
die.

Resets
------

``rst_n`` and ``rst_reg_n`` are asynchronous and active low. The clocking
chapter gives the minimum length of each and what each does alone. During
scan shift (``scan_mode`` high) the tester holds both resets inactive, and
the resets pass straight to the registers.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. Drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` with
``reg_req`` and hold them until ``reg_ack`` rises, then drop ``reg_req`` and
wait for ``reg_ack`` to fall. The interface chapter gives the register map,
the acknowledge latencies and the outcome of every collision.

Before the feeder output is used, software writes the filter coefficients
and then sets the coefficients-loaded bit in CONTROL. ``out_valid`` stays low
until then.

Scan
----

In ``shift`` mode the tester drives ``clk`` and ``clk_reg`` at 25 MHz with
``scan_mode`` and ``scan_en`` high. The top has sixteen chains. Ports 0 to 7
carry the partitions' chains (two for each partition), ports 8 to 14 the
top's chains on the ``clk`` root and port 15 the chain on ``clk_reg``. The
layout flow writes the length of each chain to its chain report.

Hand-off views
--------------

The make targets build the views of each level in ``build/``: the GDS, the
LEF abstract, Liberty timing views at the slow, typical and fast corners,
the netlist, the extracted parasitics and the constraints of each mode.
