The 6-tap halfband path
=======================

The 6-tap top's worst setup path ran through the halfband's partial sums,
``pair[N]`` to ``partial_low`` or ``partial_high``: seven constant products
and their sum in one fast cycle. Its repair rounds on the global routes
swung by half a nanosecond (release 1.3: -0.225, -0.249 and +0.246 ns, all on
``partial_low[26]`` but the last; the resistance trial of
``runs/partition_extraction.rst``: -0.361, +0.180 and -0.309 ns). This record
reads the path, finds why it swings, and holds its logic on one side of the
state memories.

The runs used the flow with the corrected extraction
(``runs/extraction_vias.rst``), four router threads, and
``make TAPS=6 path-anatomy`` (``scripts/path_anatomy.tcl``) on each layout,
timed on the flow's extraction scaled by 1.12 at the slow corner.

The path
--------

On the 6-tap top laid out with the corrected extraction and the release's
placement settings, the worst halfband path read +0.309 ns:

.. code-block:: text

   path u_feeder.u_halfband.pair[0][6]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_low[27]$_DFF_PP0_/D, slack 0.309 ns
   u_feeder.u_halfband.pair[0][6]$_DFF_PP0_/Q   sg13g2_sdfrbpq_1  3216.7 1169.9         2.278
   _30581_/A                                    sg13g2_inv_1      3290.2 1294.7  187.4  2.556  u_feeder.u_filter.g_state[1].u_sram.u_macro
   _30581_/Y                                    sg13g2_inv_1      3290.2 1294.7    0.0  2.947
   load_slew15653/X                             sg13g2_buf_1      3318.7 1290.9    0.0  4.708
   _31990_/B                                    sg13g2_nand2_1    3325.4 1185.0  112.6  4.753  u_feeder.u_filter.g_state[1].u_sram.u_macro
   u_feeder.u_halfband.partial_low[27]$_DFF_PP0_/D sg13g2_sdfrbpq_1 3462.0 1124.5   4.0  8.382
   cells on the path 31, wire between cells 671 um
   clock arrival at the slow corner, early:late: launch 1.730:1.947 ns, capture 1.771:1.996 ns

The path is 31 cells deep and spends 6.1 of its 7.4 ns in logic. Its cells
stand on both sides of the state memory ``g_state[1]`` (y 1213 to 1278 um):
the pair register below it, part of the adder tree above it, the rest and
the partial register below it again. An ``inv_1`` drives 187 um across the
memory and a ``buf_1`` 112 um back, 0.39 and 0.64 ns. The clock reaches both
ends within 0.05 ns, so the slack is the data's. At placement, on global
routes, the same cone read -1.25 ns, with an ``o21ai_1`` taking 2.0 ns to
drive across the memory.

The placement split the halfband over the state memories' row in both tops:

.. list-table:: Halfband registers above and below the state memories' row after ``8_place``
   :header-rows: 1

   * - Registers
     - 6 taps
     - 4 taps
   * - ``history`` (896)
     - 658 above, 238 below
     - 407 above, 489 below
   * - ``pair`` (238)
     - 166 above, 72 below
     - 117 above, 121 below
   * - ``partial_low``, ``partial_high`` (66)
     - 45 above, 21 below
     - 33 above, 33 below

Why it swings
-------------

Each repair round on the global routes buffers and sizes the late paths,
then routes the touched nets again. A net across the memory's row goes over
the memory while its upper layers have room and round the end of the row
when they do not, 127 against 374 um for one such net of the ECO. So each
round changed the length of the halfband's crossing nets by a few hundred
micrometres, and with them the path's slack by tenths of a nanosecond,
whatever the round had repaired. A change of a few tens of picoseconds in
the clock changes which nets a round touches, and the result swung with it.

The fix
-------

``6_global_place`` now holds the pair, partial and even registers of the
halfband and every cell in the fan-in of their data pins back to a register
(``fanin_cells``, 6,170 cells, 79,725 um2) in a strip above ``g_state[1]``,
from the memory's west edge to the core's east edge and as high as the
cells need at a density of 0.5 (1,287.74 to 1,479.66 um). Only the 6-tap top
takes it (``FLOW_HALFBAND_REGION``). The history registers, which have no
logic between them, follow freely. ``10_route`` logs the worst setup into
the partial registers after each round (``route_watch``).

The halfband's worst path then crosses no macro:

.. code-block:: text

   path u_feeder.u_halfband.pair[8][2]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_high[32]$_DFF_PP0_/D, slack 0.577 ns
   cells on the path 34, wire between cells 703 um
   clock arrival at the slow corner, early:late: launch 2.000:2.260 ns, capture 1.913:2.164 ns

.. list-table:: Worst setup on the global routes, in ns
   :header-rows: 1

   * - Layout
     - After routing
     - Round 1
     - Round 2
     - Round 3
     - Final, extracted
   * - release 1.3, whole design
     - -0.225 (halfband)
     - -0.249 (halfband)
     - +0.246
     -
     - +0.139
   * - corrected extraction, free placement, whole design
     - -1.206
     - +0.165 (halfband)
     - +0.444
     - +0.087 (halfband)
     - halfband +0.309
   * - strip, halfband only
     - +0.757
     - +0.762
     - +0.765
     - +0.727
     - halfband +0.577, design +0.207
   * - strip, release 1.3's partition views, halfband only
     - +0.463
     - +0.489
     - +0.489
     - +0.489
     - halfband +0.189, design +0.133

The last row is the same flow with the partition's views of release 1.3,
whose clock pin reads 16 to 36 ps earlier than the new views' (the
perturbation of the resistance trial). Within each layout the rounds now
move the halfband by at most 0.04 ns. Between the two layouts, however, the
halfband's slack differs by 0.27 ns on the global routes and by 0.39 ns
after detailed routing: the views' change moves the timing-driven placement
and the tree (its pair and partial registers stand 0.06 ns apart in clock
arrival in one layout and 0.13 ns in the other), and the 34-cell cone takes
the difference. That part of the aim, a slack that moves with a later clock
by about as much, is not met; it stays open. A pipeline register in the
partial sums would shorten the cone, at one fast cycle of frame latency and
changes to the output pairing, the model and the ECO's model patch. It was
not made in this release.

Attempts not kept
-----------------

.. list-table::
   :header-rows: 1

   * - Where the halfband was held
     - Result
   * - band F under the state memories, registers only
     - scan swap made new instances and dropped them from the group; held
       again after the swap, the unheld adder cells went to the south
       strip, 770 um away, and the placement read -1.64 ns
   * - band F with the cones (7,280 cells, with the history)
     - the filter lost its room; global routing overflowed round the ends
       of the memories' row (up to 296%) and stopped
   * - band F at 4 taps
     - global routing overflowed below the memories' pin face (up to 395%);
       the 4-tap top keeps its free placement
   * - the whole column above ``g_state[1]``
     - the coefficient memory's read logic lost its place under the memory's
       pins; -1.283 ns on ``coef_rdata`` at global route, stopped
   * - the strip with the output stage in it
     - routed (+0.127 ns); the dividers' select into ``out_q`` crossed the
       row twice, and the ECO read -0.341 ns
   * - a square at the core's east end
     - halfband +0.575 ns; the ECO routed 249 nets again (goal 200), and an
       SRAM output (``g_state[1]/A_DOUT[28]``) drove 72 fF against a limit of
       64 fF at sign-off

One fault of the flow showed on the way: ``balance_partition_clock`` found
no root load to delay once the quarter gate stood behind a delay buffer and
the lag was still short (STA-2200). It now delays the head of the gate's
branch.

Figures
-------

The 6-tap top with the strip, sign-off ``--only slack,electrical``: setup
+0.234 ns, hold +0.066 ns, electrical clean (release 1.3: +0.222 and
+0.032 ns). The 4-tap top is unchanged by the strip; on the new partition
views it reads +0.482 and +0.042 ns. The release figures are in
``runs/release_1_4.rst``.

Commands
--------

.. code-block:: text

   make TAPS=6 place-top route-top
   make TAPS=6 path-anatomy [ANATOMY_STAGE=8_place] [ANATOMY_TO='*u_halfband.partial*/D']
   make TAPS=6 BUILD=DIR route-top -o DIR/partition/fca_partition_slow.lib ...   (release 1.3's views)
   signoff run signoff/fca_top.toml -D variant=-taps6 --only slack,electrical --out DIR

The RTL is unchanged, so the 4-tap netlist and the frame latency are too.
