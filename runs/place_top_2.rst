Top placement, second run
=========================

``make place-partition place-top`` placed both levels again after three
changes to the scan stitch and the port buffering. The top netlist is the
one synthesized after the halfband change, with 4,636 registers. Timing is
at the slow corner on estimated wires and ideal clocks, as in the first
runs.

Scan ports by clock root
------------------------

The stitch used to hand out the free scan ports in the order of the clock
roots' names, so the register clock's chain landed on ``scan_in[11]``,
between the fast and half chains, and moved whenever a root was added. Each
level's settings now give every root a fixed list of port pairs
(``scan_chain_ports``), and the stitch stops if a root has no entry, if a
listed pair is not free or if a root's flops don't fit its chains.

.. list-table::
   :header-rows: 1

   * - Ports
     - Root
     - Clock in the constraints
     - Flops each
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the partitions' ``clk``
     - ``clk_quarter`` inside each partition
     - 745 and 744
   * - ``[8]`` to ``[10]``
     - ``clk``
     - ``clk_fast``
     - 544
   * - ``[11]`` to ``[14]``
     - ``u_divider.u_half_gate.u_cell/GCLK``
     - ``clk_half`` (every fast edge in shift)
     - 729, 729, 729, 727
   * - ``[15]``
     - ``clk_reg``
     - ``clk_reg``
     - 90

Chain ends
----------

The four-state reset check failed on the stitched netlists with 251 misses,
all on ``scan_out[11]``: the register clock's chain ended on a held-data
register of the register bridge (``wdata_hold``), which has no reset. A
chain now ends on the last flop of its order whose ``RESET_B`` is on a reset
net rather than a tie, and never on a synchronizer's first stage. The
floorplan check holds every chain's tail to the same rule and every chain to
the port map.

.. code-block:: text

   flow: chain 15 root clk_reg length 90 from scan_in[15] to scan_out[15], ends on u_reset_control.u_reg_sync.stage2$_DFF_PN0_

Port buffers
------------

Port buffering left 124 inputs of the top without a buffer, because they
reach only partition pins, and ``scan_mode``, because it is held by case
analysis. Both levels now insert a ``sg13g2_buf_4`` at each switching port
that has no buffer of its own, once after port buffering and again after
the repair in case it split a port's net. Tied outputs and inputs that
drive nothing are left out. ``scan_en`` keeps one buffer at its port and a
tree of 4,640 loads behind it.

.. code-block:: text

   flow: 125 port buffers inserted
   flow: 0 port buffers inserted

The partition needed one, on ``rst_n``, which port buffering had left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - floorplan check, top
     - 30 passed, 3 failed
     - 33 passed, 0 failed
   * - floorplan check, partition
     - 19 passed, 0 failed
     - 20 passed, 0 failed
   * - ``make xprop-stitched``
     - fail, 251 misses on ``scan_out[11]``
     - pass, 774 fast and 143 register samples, no miss
   * - ``make scan-partition``
     - pass
     - pass, chains of 745 and 744
   * - ``make scan-top``
     - pass
     - pass, 16 chains, 128 bits each without a mismatch

The failing column of the top's floorplan check is its placed DEF from the
first run, kept outside the build:

.. code-block:: text

   check: FAIL chain scan_in[11]: scan_in[11] to scan_out[11], 88 flops, roots clk_reg, ends on u_reg_bridge.wdata_hold\[28\]$_DFFE_PP_ without reset, port map gives u_divider.u_half_gate.u_cell/GCLK
   check: FAIL chain scan_in[15]: scan_in[15] to scan_out[15], 727 flops, roots u_divider.u_half_gate.u_cell/GCLK, port map gives clk_reg
   check: FAIL port buffers: 125 switching ports without a buffer, such as in_channel[0]

With the constraints now timing the chain ends on ``clk_reg``, the top's
placement has no negative slack:

.. code-block:: text

   setup clk_fast     endpoints   5184  worst    0.437 ns  at u_feeder.u_filter.product[2][24]$_DFF_PP0_/D
   setup clk_half     endpoints   8805  worst    0.625 ns  at u_feeder.u_filter.u_coef.coef_rdata[29]$_DFFE_PP0P_/D
   setup clk_reg      endpoints    288  worst    6.401 ns  at u_reset_control.u_reg_sync.stage1$_DFF_PN0_/RESET_B

The top's timing-driven placement ended at an overflow of 0.0999, with a design
area of 5,403,606 um2 (54%).

Not checked
-----------

The top has no clock tree, routing or hold repair yet, and it still reads no
timing view of the partition. The synthesized top changed under these runs,
so the chain lengths differ from the first run's.
