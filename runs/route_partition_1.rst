Partition routing, first run
============================

``make route-partition views-partition gds-partition`` took the placed
partition through the clock tree (``9_cts``), global and detailed routing
(``10_route``) and the finish (``11_finish``), then wrote the abstract, a
timing view for each corner and the merged GDS. Repair ran with the slow and
fast corners in one session and a hold margin of 0.1 ns. The numbers below
are from the last run, with all the fixes in place.

SRAM clocks
-----------

On the first tree the builder gave the three SRAMs a branch of their own.
Their clock pins were the earliest sinks of the tree, up to 0.77 ns ahead
of the registers that they exchange data with, against a budget of 0.25 ns:

.. code-block:: text

   flow: slow  registers  1489  latency 1.610 to 1.712 ns, mean 1.656, spread 0.102
   flow: slow  u_buffer.u_macro/A_CLK at 1.204 ns, 198 registers at 1.663, advance 0.458
   flow: slow  u_state.u_state_high.u_macro/A_CLK at 0.900 ns, 133 registers at 1.666, advance 0.766
   flow: slow  u_state.u_state_low.u_macro/A_CLK at 0.906 ns, 74 registers at 1.644, advance 0.738

The SRAM clock pins are now taken off the clock net before the tree is built
and hung on the nearest leaf net that has room under the fanout limit of 8.
Each SRAM is then clocked with the registers around it, and the registers'
mean latency fell from 1.66 to 1.22 ns on estimated wires.

Reset tree and hold
-------------------

The constraints give ``rst_n`` and ``slot_sync`` a minimum input delay of
-0.8 ns on the top's fast clock, so hold and removal repair at the fast
corner pad them by about 1 ns. The reset net came out of placement as an
unbalanced buffer chain whose arrivals spread over 2.2 ns at the slow
corner. Padding at its root for the nearest register then broke recovery at
the farthest ones:

.. code-block:: text

   flow: setup clk_quarter  endpoints   5033  worst   -0.653 ns  wns   -0.653 ns  tns   -128.833 ns  at u_loop.integ[54]$_DFFE_PN0P_/RESET_B

The reset net is now rebuilt by the tree builder on a temporary clock,
which spread the arrivals over 0.22 ns before padding.

The constraints set the fast clock's latency to the registers' mean arrival,
a single number for every corner of a session. Hold repair first ran with
the fast corner's mean (0.59 ns), so at the slow corner it saw 0.63 ns of
setup slack that isn't there, and spent it:

.. code-block:: text

   flow: setup clk_quarter  endpoints   5033  worst   -0.585 ns  wns   -0.585 ns  tns    -46.363 ns  at u_output.out_i[8]$_DFF_PN0_/D

The flow now gives that clock the fast corner's mean arrival as its early
latency and the slow corner's as its late one, as sessions of one corner
each see it. The constraints also clear ``arrival_corner`` before they read
it, at global scope, which stopped every session of two corners:

.. code-block:: text

   Error: fca_partition.sdc, 116 mean_clock_arrival: name one of the corners slow fast, or use at_mean_arrival

A write trace in the flow keeps the variable until the constraints are
mended.

Setup repair aimed at zero slack at first, and the extracted layout met
setup by 29 ps. It now aims at 0.15 ns, which hold repair then keeps in
hand on the paths that it pads.

.. list-table::
   :header-rows: 1

   * - After the tree (estimated wires)
     - First tree
     - Reset tree, one latency
     - Early and late latency
     - Setup margin 0.15 ns
   * - setup WNS (ns)
     - -0.653
     - -0.585
     - +0.023
     - +0.243
   * - setup TNS (ns)
     - -128.833
     - -46.363
     - 0.000
     - 0.000
   * - hold WNS (ns), margin 0.1
     - +0.100
     - +0.100
     - +0.100
     - +0.100
   * - setup WNS after extraction (ns)
     -
     -
     - +0.029
     - +0.274

Two of the router's own options, a bound on the tree's skew and a switch
that keeps the repair off nets that only crosstalk would call for, were
tried on the way and are left out, so that the scripts keep to OpenROAD's
commands. Without the SRAMs the tree's skew stayed at 107 ps without the
bound.

Layers for sign-off
-------------------

The first sign-off run stopped reading the DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the platform's technology LEF, whose via rules and TopMetal1
pitch differ from the kit's. Both levels now take the platform's technology,
cell and SRAM LEFs, and the kit's where the platform has none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - ``9_cts``, estimated wires
     - +0.243
     - +0.100
     - 801 hold cells inserted
   * - ``10_route``, global routes before repair
     - +0.547
     - -0.003
     - no gcell edge over its adjusted capacity
   * - ``11_finish``, extracted, slow and fast
     - +0.274
     - +0.067
     - 0 router violations, 0 antenna violations
   * - views, one corner a session
     - slow +0.380, typ +1.617, fast +2.312
     - slow +0.140, typ +0.095, fast +0.055
     -

Detailed routing closed in three passes (138, 4, then 0 violations).
Antenna repair put 8 diodes on the global routes and 3 more during detailed
routing, where the router also added 23 jumpers. The worst setup path runs
from ``slot_sync`` to the output registers through delay cells that hold
repair put on a segment common to shorter branches.

.. list-table::
   :header-rows: 1

   * - Clock tree, extracted
     - Slow
     - Fast
   * - register latency (ns)
     - 1.026 to 1.174, mean 1.099
     - 0.462 to 0.519, mean 0.486
   * - spread (ns)
     - 0.148
     - 0.058
   * - SRAM advance over their registers (ns)
     - -0.036 to +0.020
     - -0.023 to +0.012

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - logic and registers
     - 14,444
     - 219,042
   * - hold cells (320 at SRAM inputs)
     - 863
     - 12,588
   * - clock tree
     - 657
     - 6,310
   * - reset tree
     - 278
     - 1,963
   * - port buffers
     - 235
     - 1,736
   * - decap, 20 pF
     - 770
     - 9,170
   * - antenna diodes
     - 11
     - 60
   * - fillers
     - 39,794
     - 473,500

Design area is 606,845 um2 (53% of the core with the SRAMs). The signal
wires are 865,829 um long, with 117,077 vias and none above Metal5. The
flow's own reading of the grid before decap gave a worst drop of 0.79% on
VDD at the slow corner.

Sign-off, ``--only slack,electrical`` on ``final.def``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 21 s
   PASS  electrical   19 of 19 items passed, 21 s
   figures: period_ns=29.628 setup_slack_ns=0.31251 hold_slack_ns=0.075292

In the functional mode that is +0.313 ns of setup at the slow corner and
+0.075 ns of hold at the fast one, against +0.202 and +0.121 ns of hold at
the slow and typical corners. A second partial run of the layout groups
passed placement (3 items), grid (7), macros (11), antenna (1), clocks (10)
and routing (6).

The picture ``doc/images/partition_routed.png`` is drawn from this run's
``final.def``.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/partition/final.def``, ``final.odb``
     - the routed layout with fillers, written before extraction
   * - ``build/partition/final.spef``
     - the parasitics that the timing views were written from
   * - ``build/partition/final.gds``
     - the layout merged with the kit's cell and SRAM GDS
   * - ``build/partition/fca_partition.lef``
     - the abstract for the top
   * - ``build/partition/fca_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing views

Not checked
-----------

DRC and LVS decks, IR drop, power, the stricter antenna deck on the GDS, a
gate-level run of the routed netlist and its equivalence with the RTL were
not run. The top has not yet been placed against these views, so the hold
budgets of the cascade and forward links across the hierarchy are unproven.
