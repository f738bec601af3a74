Top routing, first run
======================

The first runs took the placed top through a clock tree and a global
route, with the partition's timing views of each corner read beside the
kit's libraries. They settled the clock structure and the floorplan changes
that routing needed. Timing is at the slow corner on estimated wires for
the tree and on global routes after it.

Clock tree
----------

The tree builder, run on the whole clock, delayed every fast and half
register by a chain of about twenty buffers at the root. It took the
partitions' own tree to be later than the timing views give, and balanced
the top's registers to that. Built on the quarter clock alone, it left the
four partition clock pins 0.7 ns apart:

.. code-block:: text

   flow: default registers  4636  latency 0.893 to 3.515 ns, mean 3.418, spread 2.622
   arrival u_partition0/clk 1.1556
   arrival u_partition3/clk 1.6932
   [INFO CTS-0901]  Latency 784.0 - 1487.1 ps, skew 703.1 ps, largest slew at a register 315.6 ps, wire 3660 um

The quarter gate is now taken off the clock while the builder makes the
fast, half and register trees. The quarter clock gets a trunk of its own
(``build_partition_trunk``): ``sg13g2_buf_16`` repeaters 900 um apart from
the gate to a fork at the east end of the center channel, and a leaf buffer
for each column of partitions. Buffers ahead of the earlier column's leaf
even out the columns, and buffers at the clock root then set the partition
registers 0.3 ns after the top's, counting the partition's own tree at the
mean of its ``min_clock_tree_path`` and ``max_clock_tree_path``. Global
routing runs the trunk on upper layers, far faster than the estimate, so
``10_route`` measures and adjusts both again on the routes.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Tree builder alone
     - Own trunk, estimated wires
     - Own trunk, global routes
   * - top registers, mean (ns)
     - 3.47
     - 2.25
     - 1.66
   * - partition clock pins (ns)
     - 1.16 to 1.69
     - 1.44 to 1.49
     - 0.84 to 0.88
   * - partition registers minus top (ns)
     -
     - +0.28
     - +0.28

Port buffers and channel rows
-----------------------------

The floorplan left no rows in the west strip or in the channels, since
``cut_rows`` drops pieces under 60 um. The ingress buffers of partitions 0
and 2 were legalized into the east half, and their wires ran back along the
center channel:

.. code-block:: text

   [WARNING GRT-1285] 144 nets must cross the edge of the area from (43.2, 1252.8) to (950.4, 1339.2) um, but at these settings the router counts 106 tracks across it, so the route can't finish.

``2_macros`` now lays rows down the west strip and down the channel between
the partition columns, where the quarter clock's west leaf, the antenna
diodes of the inner pins and their repeaters stand. The grid adds straps for
them. These rows and the column beside the partitions stay closed to
placement until ``8_place`` has placed the logic, which had otherwise
spread the IFFT's registers along the whole height of the die.

Global route
------------

With Metal2 at 0.65 and every layer above Metal3 at 0.15, global routing
overflowed where the bands' wires cross the SRAM row and where the
partitions' east pins meet the east half. Each change below was judged on a
global route before repair:

.. list-table::
   :header-rows: 1

   * - Change
     - Gcell edges over capacity
     - Tracks over
   * - first floorplan (60 um column, 30 um gaps)
     - 1213
     - 2138
   * - rows beside the partitions
     - 1090
     - 1998
   * - column beside the partitions 120 um
     - 1107
     - 1661
   * - TopMetal1 at 0, the only layer over the SRAMs
     - 386
     - 918
   * - Metal2 at 0.5
     - 221
     - 364
   * - 100 um between the SRAMs of a row
     - 9
     - 10
   * - Metal2 at 0.4 (kept)
     - 5
     - 6

Every run reported free tracks on all of these edges. The three that
remain in the final run lie where the center channel meets the column
channel, one track each.

Not checked
-----------

These runs judged timing and congestion only. A flat adjustment of 0.3 on
every layer gave 1350 edges over, so the layer settings were not the main
cause.
