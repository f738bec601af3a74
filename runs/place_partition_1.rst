Partition placement, first run
==============================

``make place-partition`` took the synthesized partition (12,795 instances,
1,489 registers, 264 inferred clock gates) through the eight layout stages
and wrote the abstract. ``make check-floorplan-partition`` then held the
placed DEF to the floorplan and scan targets. Timing is at the slow corner
with the layout flow's constraints (5% derates, 3% setup uncertainty),
estimated parasitics and ideal clocks.

Power grid
----------

The first grid stage stopped in the grid generator:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 3.5600) - (875.0400, 434.9200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, like the Metal1 rails, so core straps on Metal5
cross no rail and no via joins them. The rails now climb straight to the
TopMetal1 straps (4 um at a 50 um pitch), and Metal5 carries supply only
over the SRAMs, where it crosses their upright Metal4 pins. The grid then
checks connected on both nets, with 746 Metal5 to TopMetal1 vias over the
three SRAMs. A first attempt with the SRAM grid's halo at 10 um left the
rail just below the elastic buffer without a via (PDN-0257); a 2 um halo
inside the 10 um row cut cleared it.

Open scan chain
---------------

The floorplan check failed one chain:

.. code-block:: text

   check: FAIL chain scan_in[0]: scan_in[0] to no scan output, 745 flops, roots clk
   check: ok   chain scan_in[1]: scan_in[1] to scan_out[1], 744 flops, roots clk
   check: partition 17 passed, 1 failed

Synthesis drives ``scan_out[0]``, ``scan_out[1]`` and ``cfg_fwd_addr[8]``
from one tie cell through three buffers. Removing the synthesis buffers
before the first global placement joined the three ports on one net. The
stitch then replaced that net's driver for chain 0 and rewired it again for
chain 1, so chain 0 reached no port and ``cfg_fwd_addr[8]`` followed the tail
of chain 1. Each scan output now leaves its old net and gets a net and a
buffer of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - floorplan check
     - 17 passed, 1 failed
     - 18 passed, 0 failed
   * - chains reaching their port
     - 1 of 2
     - 2 of 2 (745 and 744 flops)
   * - ``cfg_fwd_addr[8]``
     - on chain 1's tail
     - tied low

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core (um)
     - 879.84 x 1,311.66, 870.24 x 1,304.10
   * - utilization (cells and macros over the core)
     - 51.8%
   * - cells after placement
     - 14,996 (254 port buffers, 122 repair buffers)
   * - ``clk_quarter`` worst setup slack
     - +0.931 ns (reset recovery from ``rst_n``), no negative slack
   * - global placement overflow
     - 0.0998
   * - scan
     - 2 chains of 745 and 744 flops, one root (``clk``), ``scan_en`` behind
       a buffer tree
   * - floorplan check
     - 19 passed, 0 failed (a supply item was added after the fix above)

The picture is ``doc/images/partition_placed.png``, drawn from this run's
``8_place.def``.

A copy of that DEF with the elastic buffer turned a quarter (orientation E,
in a scratch folder) fails the check as it should, with 17
passed and 2 failed:

.. code-block:: text

   check: FAIL keep-outs: 2609 cells within a halo of 3 macros
   check: FAIL macro elastic buffer: u_buffer.u_macro R270, pins face sideways onto 0.0 um of logic

Not checked
-----------

No clock tree, routing, hold, IR drop or antenna check was run. Slack rests
on estimated wires and ideal clocks. The logic column beside the elastic
buffer holds almost no cells, so whether it carries the band A to band B
wiring is left to global routing.
