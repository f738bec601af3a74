Top routing, fourth run
=======================

This run checks the antennas of the nets that cross a partition's edge with
a stricter antenna deck, and removes the global-route overflow where the
center channel meets the column channel. The top was rebuilt from the
synthesized netlists of commit cb60d9a with ``make route-top gds-top`` in a
build folder of its own. The partition was rebuilt on the way with its
scripts unchanged, and its abstract and slack came out identical.

Antennas across the partition edges
-----------------------------------

The partition's abstract carries no antenna values, so the router's own
check can't see a long top wire that ends on a gate inside a partition, or a
partition driver that reaches a top gate only on a higher metal. The top
flow already places an ``sg13g2_antennanp`` beside each switching partition
input and beside each top cell input that a partition drives, then
legalizes, before global routing (``place_partition_diodes`` in
``flow/top/antenna.tcl``, called from ``10_route.tcl``). That gave 596 diodes
in both layouts of this record.

``make antenna-strict`` runs the kit's ``antenna.drc`` on the merged top
GDS in a stricter copy, which counts a diode only on the layers that already
join it to the gate, as the ihp-sg13g2 part of the sign-off notes gives it.
The copy is written into the build folder at run time and never committed.
``scripts/antenna_summary.py`` then lists every marker with its rule, ratio,
place, instance and net, taken from the layout's DEF. A marker passes only
on a metal rule with the limit of 200 and a ratio up to ``ANTENNA_LIMIT``
(220), and such markers stay listed. Any other marker, a ratio that can't
be read, a report that is missing or incomplete, or a rule missing from it
fails the target. The deck takes about 14 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Gates
     - Worst ratio
     - Target
   * - cb60d9a, as signed off
     - 0
     - 0
     - none from 200
     - pass
   * - this run
     - 0
     - 0
     - none from 200
     - pass
   * - cb60d9a without its 596 partition diodes
     - 206
     - 46
     - 811.7
     - fail, 32 gates over 220

The third row is the check's bad input: the signed-off DEF with the diode
instances taken out, merged by the flow's own script. Every gate it flags
lies inside a partition of the east column, next to a pin that a long top
wire reaches: the register side's ``cfg_addr`` and ``cfg_wdata`` from the
east half, and the cascade and forwarded configuration links from the west
column. The markers break the rule from Metal3 or Metal4 upwards:

.. code-block:: text

   antenna: 206 markers on 46 gates in 31 rules, accepted up to 220 against 200
   antenna: over     ratio    811.7 Ant.b_Metal4 and 3 more, at (1824.37, 1726.58) inside u_partition1, nearest pin cfg_wdata[22], net net1903
   antenna: over     ratio    340.8 Ant.b_Metal3 and 4 more, at (1013.96, 1160.00) inside u_partition3, nearest pin cfg_fwd_addr[3], net _00187_
   antenna: accepted ratio    217.6 Ant.b_Metal3 and 4 more, at (1111.33, 1114.88) inside u_partition3, nearest pin cfg_fwd_rdata[12], net _00432_
   antenna: FAIL, 32 of 46 gates over 220 or unjudged

The pin and net of a gate inside a partition are those of the nearest
partition pin, which the summary takes from the abstract, so they point to
the right link but are not traced through the partition's netlist.

Channel crossing
----------------

The third run's first global route left three gcell edges one track over
their adjusted capacity, all with free tracks, and its last route after
repair left five, four of them at the crossing:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net7031 net:net7035 net:net7119 net:net7127 net:net7139 net:net7883 net:net8380 net:net9816 net:quarter_leaf7645
       comment: capacity:8 usage:9 congestion:1
       bbox = (921.6000, 1346.4000) - (928.8000, 1353.6000) on Layer -

Each of the four is an upright edge in the column channel (x 920.2 to 949.9
um) within 15 um of the center channel (y 1352.0 to 1381.8 um). The wires
from the west strip to the inner partition pins run along the center channel
and turn into the column channel there, about 40 of them across each mouth
on Metal2 and Metal4, as counted on the routed DEF. Three TopMetal1 supply
straps cross the same place: the column channel's own VDD and VSS straps at
x 932.2 and 939.0 um, and a 16 um piece of the core grid's VSS strap at x
922.8 um, which survives between the partitions' halos. Each strap drops a
via stack, 4 um wide on Metal2 to Metal5, onto every rail beneath it, and so
takes most upright tracks of its gcell column. The four edges lie in these
three columns, at a capacity of 8 to 10 tracks, where a column of the
channel without a strap has 25.

In a session from the third run's ``9_cts`` database, a global route
without the core grid's piece and its stacks left no edge over capacity,
while a second route of the unchanged layout repeated the overflow. The
piece joins no TopMetal2 strap, and its three rails are also fed by the
column channel's VSS strap. ``4_pdn.tcl`` now removes any core-grid
TopMetal1 piece that lies wholly inside the crossing, with the stacks under
it (19 shapes here), before the grid check. A first version left the
stacks' Metal5 pads behind, which that check stopped as unconnected VSS
shapes. Both supplies now stay in one piece:

.. code-block:: text

   flow: 19 supply shapes taken out of the channel crossing
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The placement from ``6_global_place`` to ``9_cts`` came out identical to the
third run, so all differences below come from the routes and from repair
on them. The first global route is now clean. The first repair round ended
with 0.158 ns of setup, under the 0.3 ns kept, so a second round ran. The
first round's route left three edges one track over, none at the crossing
(two in band F under the state memories, one near the east edge), and the
second round's route left none. The congestion report file still holds the first
round's three markers, since the last route stored none.

Leaving the column channel without rows across the crossing and 20 um
beyond it was tried first and dropped. The cells that stood there moved to
the rows next to the gap, and 106 edges overflowed by 298 tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (cb60d9a)
     - This run
   * - gcell edges over capacity, first global route
     - 3, at the crossing
     - 0
   * - gcell edges over capacity, last route after repair
     - 5, four at the crossing
     - 0
   * - repair rounds at global route
     - 1
     - 2
   * - router violations after detailed routing
     - 0
     - 0
   * - flow setup, slow, extracted (ns)
     - +0.277
     - +0.168
   * - flow hold, extracted (ns)
     - +0.053
     - +0.067
   * - sign-off setup, func, slow (ns)
     - +0.478
     - +0.336
   * - sign-off hold (ns)
     - +0.065
     - +0.058
   * - design area (um2)
     - 5,456,241
     - 5,458,457
   * - sign-off wire length (um)
     - 1,807,200
     - 1,810,500

The setup loss is on the halfband's partial sums in band F, which move with
each new set of global routes and repair, as in the second run. The crossing
lies more than 1,000 um west of them. The worst paths, as items of the
sign-off report:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.33629 ns (at least 0), u_feeder.u_halfband.pair[8][0]$_DFF_PP0_/Q to u_feeder.u_halfband.partial_high[31]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.058367 ns (at least 0), u_frame_assembler.north_word[30]$_DFFE_PP0P_/Q to u_frame_buffer.u_macro/A_DIN[30]

What ran
--------

* ``make route-top gds-top`` from ``4_pdn`` to the merged GDS, with the
  partition rebuilt unchanged; ``build/top/final.gds`` holds the four
  partitions. Then ``make views-top``, whose sessions of one corner each
  gave the same worst setup and hold as the extracted layout above.
* ``make antenna-strict`` on the third run's GDS, on this run's GDS and on the
  bad input above.
* ``signoff run signoff/fca_top.toml --only antenna,routing,electrical,slack``:
  every item passed, with setup +0.336 ns and hold +0.058 ns.
* ``signoff run signoff/fca_top.toml --only grid`` and ``--only ir``, for the
  changed grid: both passed, with a static drop of 0.17% (2.0 mV).

Not run: the hand-off views, flat timing, the project's other checks, the
DRC and LVS decks, and a whole sign-off of the new layout. The strict deck
reports no ratio under 200, so the margin of the protected nets is unknown.
