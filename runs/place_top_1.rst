Top placement, first runs
=========================

``make place-top`` took the synthesized top through the eight layout stages
on the placed partition's abstract. Timing is at the slow corner with the
layout flow's constraints, estimated parasitics and ideal clocks. The
partitions have no timing view yet, so paths into them are not timed.

Two netlists were placed. The first, at 6 taps, had 29,790 instances with
six SRAMs. The second, at 4 taps, has 26,902 instances with 4,634 registers,
the frame buffer, one coefficient memory and two state memories. The
figures below are from the second.

Memories and bands
------------------

The number of filter memories follows ``TAPS``, so the macro stage places
one or two coefficient memories and one to three state memories in the
planned stack. The frame buffer and the first coefficient memory face
band H from above, a second coefficient memory faces it from below. The
first two state memories face band F from above, and a third faces it from
below, under the second, which feeds its low slots.

The bands are sized from the netlist: 438,629 um2 of cells, grown by 15% for
scan, repair and the tree, over the 1,765 um of the east half at the
placement density of 0.60 give two bands of 238.1 um. On the 6-tap netlist
the bands were first left open above and below, and logic spread from
band F down into the open east half towards ``u_partition3``. With the east
half closed above and below the bands, but for the east column, the output
logic still ran down that column, because the bands had been sized at a
density of 0.65 while the placer spread to 0.60. The bands are now sized at
the placer's density, and the east half is closed above and below them
across its whole width, but for a 120 um strip along the south edge for the
register bridge. The dividers and the frame sync capture are held in a
150 x 240 um region at the east edge beside ``clk``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Root
     - Flops each
   * - ``scan_in[8]`` to ``[10]``
     - ``clk``
     - 544
   * - ``scan_in[11]``
     - ``clk_reg``
     - 88
   * - ``scan_in[12]`` to ``[15]``
     - ``u_divider.u_half_gate.u_cell/GCLK``
     - 729, 729, 729, 727

``scan_in[7:0]`` and ``scan_out[7:0]`` pass to the partitions' chains.

Timing
------

.. code-block:: text

   clk_fast  endpoints 5185  worst -2.664 ns  at scan_out[11]
   clk_half  endpoints 8805  worst  0.712 ns  at u_feeder.u_filter.u_coef.coef_rdata[15]$_DFFE_PP0P_/D
   clk_reg   endpoints  282  worst -4.604 ns  at u_reg_bridge.reg_rdata[22]$_DFFE_PP0P_/SCD

Both large misses are the ends of the ``clk_reg`` chain. The layout flow's
constraints put every scan port on ``clk_fast``, so the chain's head and
tail are timed as crossings between ``clk_fast`` and the asynchronous
``clk_reg``. They are not design paths, and the ports of that chain need a
delay on ``clk_reg`` in the constraints. Without them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - Path
   * - ``clk_fast``
     - -0.008
     - halfband partial sum, ``u_feeder.u_halfband.partial_high[32]``
   * - ``clk_half``
     - +0.712
     - coefficient read data
   * - ``clk_reg``
     - +6.723
     - reset synchronizer recovery

The halfband's partial sums take about 6.6 ns of adder logic in one fast
cycle. They met by 62 ps on the 6-tap netlist and miss by 8 ps here, before
the tree and routing, so they need another pipeline stage or a faster
mapping.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die (um)
     - 3,660.00 x 2,733.78 (1.339:1)
   * - channels between partitions (um)
     - 29.76 between columns, 29.82 between rows
   * - cells after placement
     - 30,682 instances (140 port buffers, 255 repair buffers)
   * - utilization (cells, macros and partitions over the core)
     - 54.3%
   * - global placement overflow
     - 0.0997
   * - floorplan check
     - 32 passed, 0 failed

The picture is ``doc/images/top_placed.png``, drawn from this run's
``8_place.def``. The hatched areas east of the partitions are the placement
blockages above and below the bands.

Not checked
-----------

No clock tree, routing, hold or IR drop was run. Six endpoints have no
capturing clock and were not examined. Port buffering left most ingress
ports, which go straight to partition pins, and ``scan_mode``, which is
held by case analysis, without a buffer. The flow's commands were also run
in stock OpenROAD as a check of portability: the partition placed, but the
top's timing-driven placement there inserted about 5,800 buffers and
detailed placement failed on 154 cells. That was not pursued.
