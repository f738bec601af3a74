Spectral-inversion ECO of the 6-tap top
=======================================

``fca_top-invert`` is the 6-tap top with CONTROL.INVERT_Q (interface
chapter, Registers; feeder data path chapter, Spectral inversion), made by
an all-layer ECO with placement held on the 6-tap top's routed database.
The base's RTL and scripts are unchanged. ``make ECO=invert`` applies
``eco/invert_q_1_rtl.patch``, ``eco/invert_q_2_model.patch`` and
``eco/invert_q_3_tests.patch`` to a copy in ``build/eco/invert``,
synthesizes the patched RTL with the same script at 6 taps, and runs two
stages on ``build/top-taps6/final.odb``:

* ``flow/eco/12_eco.tcl`` brings in the cut of ``eco/invert_q_cut.v`` in
  place of the cones of the endpoints that it drives, and the patched
  netlist's cones of the other changed registers (Cones and cut, below),
  places the new cells in free sites near what they connect to with every
  start cell locked, puts each new register on the nearest leaf of its
  clock and ahead of the nearest flop of a chain with the same clock root,
  and routes the touched nets again with antenna repair and fill. Detailed
  routing holds the wiring of every other net (Held wiring, below).
* ``flow/eco/12_hold.tcl`` repairs timing on the ECO's own cells and nets,
  every other cell and net held, routes what the repair touched in the same
  way, traces the scan chains and writes the final layout, netlist and SPEF.

Release 1.4 rebuilds the ECO on a new 6-tap layout with the cut bound by
query (On the 1.4 base, below). The figures before that section come from
the ECO of commit ``82d7a32`` (the cut, commit
``63a99ca``, and its placement and routing, ``4105203``) on the 6-tap
layout, which is the same as that of the release runs of ``ec37675`` and
``7677177``. Where a figure comes from one of the earlier ECOs, or from a
trial on the way, the text says so.

Cones and cut
-------------

Flat synthesis draws its cells afresh on any change of the text: 21,415 of
the patched netlist's 24,196 gates have no structural twin in the 6-tap
netlist, and a structural comparison flagged about 1,600 endpoints. A rerun
of the base synthesis with the synthesis tool's operator memory of the
first run kept 74 of 75 operators and still differed everywhere.
``scripts/eco_cones.py`` therefore matches by value. It simulates the
patched netlist and the layout's own netlist on 4,096 biased random
patterns, with register names, ports and block pins as the shared inputs,
and calls an endpoint changed where the values differ or where a new
register reaches it. The saturation of -8192 on ``out_q[0]`` was missed by
the random values until that rule came in.

.. code-block:: text

   endpoints: 16660 in the layout, 16669 in the ECO netlist, 15 changed
   registers: 3 new, 0 gone
     changed u_feeder.u_output.out_q[0..13]$_DFF_PP0_/D
     changed u_regs.access_rdata[1]$_DFF_P_/D
     new register u_feeder.frame_invert$_DFFE_PP0P_ (sg13g2_dfrbpq_1)
     new register u_feeder.u_output.invert$_DFFE_PP0P_ (sg13g2_dfrbpq_1)
     new register u_regs.invert_q$_DFFE_PP0P_ (sg13g2_dfrbpq_1)

The patched netlist's cones of these endpoints hold 93 gates besides the
three registers: synthesis builds the sample select of ``out_q`` again from
the halfband's registers (80 gates), and the read multiplexer of bit 1
again from its sources. Brought in whole, as the earlier ECOs did, they
took out 33 released cells and needed 40 buffers to reach distant signals.

The released layout already computes the old next state at each changed
register's D pin, and the change is a function of that next state and of
the new registers: ``out_q``'s new next state is the old one negated with
saturation where the frame's flag is set (the negation of 0 is 0), the read
data's bit 1 is the old one ORed with INVERT_Q on a local read of CONTROL,
and INVERT_Q loads write data bit 1 through ``coef_loaded``'s write enable.
``eco/invert_q_cut.v`` gives these as 52 gates of the kit, written by hand,
and ``eco/invert_q_cut.map`` binds its ports to the released layout's D
nets, three gates of its CONTROL write decode (``_26312_`` and ``_26359_``, the
local-access and address terms, and ``_50500_``, the write enable) and the
new registers. The negation flips every bit above the lowest set bit, from
prefix ORs two or three gates deep, with the saturation term and the flag
doubled so that no net drives more than seven loads. The registers of bits
9 and 13 stand below an SRAM whose other side holds their released next
state, so their last gate is an XOR and an inverter, which placement puts
on the two sides of the SRAM: the XOR drives the wire round it, the
inverter the register's pin.

``scripts/eco_cones.py --cut`` brings the cut in place of the patched
netlist's cones of the 16 pins that it drives, and the patched netlist's
cones of the two frame registers (10 gates). It evaluates the cut on the
same random values and stops where an output differs from the patched
netlist's; a binding to a neighbouring gate of the write decode and one to
the write decode's own inverse were each seen to stop it. The random values
do not reach the saturation of -8192: a cut with one saturation input
moved passed them. ``tests/eco/check_cut.py`` therefore compares the cut
with its formulas on all 32,768 values of the negation's inputs and all 64
of the others (``make ECO=invert eco-cut-check``, run before the edits are
written and in CI); that cut failed it at ``old_d`` 0x2000, and CI plants
another. Sign-off's ``equiv`` check proves the ECO's final netlist equal to
the resynthesized one, and ``make ECO=invert equiv-final-top`` proves it
equal to the patched RTL.

.. code-block:: text

   cut: eco/invert_q_cut.v, 52 gates, 16 endpoints in place of their cones
   new cells: 10 gates of the patched netlist, 52 of the cut and 3 registers

Footprint
---------

From sign-off's ``frozen`` check against ``build/top-taps6/final.def`` in
the release run of ``82d7a32``, with the DEF files' comparison for the
split:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO with the cut
     - ECO with wiring held (``7677177``)
     - Goal
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     -
   * - cells removed
     - 0
     - 33 (the out_q next-sample multiplexer and the bit-1 read multiplexer)
     -
   * - cells added
     - 76: 52 of the cut, 10 of the patched netlist's frame registers'
       cones, 3 registers, 7 buffers that join new loads to distant
       signals, 4 of timing and fanout repair
     - 158: 91 logic cells, 3 registers, 40 buffers, 24 repair cells
     - at most 80
   * - nets routed again
     - 136: 76 nets of the added cells, 40 existing nets that gain or lose a
       pin, 20 neighbours
     - 435
     - at most 200

The goals were set from the resynthesized netlist's difference before the
first ECO run and stay as set. Both are met with the cut, and the rows that
listed them as missed have left ``signoff/pending``.

Two of the four repair cells are fanout buffers on scan enable nets: a new
register joins the enable net of the flop that it precedes in its chain,
and the stage does not look for a net of the enable's tree with room. The
other two buffer the output of ``u_feeder.u_output.invert`` and the XOR of
bit 9.

Six attempts were made at the footprint.

1. The first ECO, on release 1.2's 6-tap layout, added 183 cells (55
   buffers from a blanket rule that isolated every new load over 30 um from
   its signal, 37 repair cells) and routed 550 nets again.
2. Trials on the same layout joined new loads directly where extraction
   allowed, copied full drivers instead of buffering, and buffered only nets
   that extraction flagged: 98, 85 and 82 cells, with 462, 461 and 459 nets
   routed again, but the 85-cell layout read +0.023 ns of setup and the
   82-cell one -0.050 ns, and the latter reused the old multiplexer's
   outputs in a way that sign-off's equivalence check rejected. None of
   these is kept.
3. Repair held to the released layout's own slack (commit ``ec37675``): 158
   cells, 731 nets on the first 6-tap rebuild and 719 on the final one.
   Detailed routing ripped up about 300 untouched neighbours of the changed
   nets, and on the flow's extraction the halfband path ``partial_low[26]``
   beside them fell to -0.065 ns.
4. Held wiring (commit ``b5c6dda``, release run of ``7677177``): 158 cells,
   435 nets, described below.
5. A synthesized cut, not kept: the negation alone, synthesized with the
   synthesis tool at a 2.0 ns budget (50 gates), between the released D net
   of each ``out_q`` register and its pin, beside the patched netlist's
   other cones. It added 103 cells (50 of the cut, 20 other cone gates, 3
   registers, 10 buffers, 20 repair cells) and routed 234 nets again by the
   DEF comparison, but missed setup by 0.118 ns on the flow's extraction
   after repair. Its files were not committed.
6. The hand-written cut (kept, commits ``63a99ca`` and ``4105203``): 76
   cells, 136 nets, setup met. The trials on the way, each a whole ECO in
   the working build, counted by the DEF comparison and timed on the flow's
   extraction after repair:

   .. list-table::
      :header-rows: 1

      * - Trial
        - Cells added
        - Nets routed again
        - Setup, ns
      * - negation cut (44 gates), other cones from the patched netlist
        - 98
        - 178
        - +0.138
      * - read and INVERT_Q cut too; a released next state's new loads
          join its net directly
        - 89
        - 219
        - -0.294
      * - new cells kept clear of blockages
        - 84
        - 321
        - +0.071
      * - fanout limits in the cut, direct joins with slack, crossing
          sides chosen by wire
        - routing left 57 to 73 violations
        -
        -
      * - the same with twelve routing attempts
        - 74
        - 303
        - -0.289
      * - TopMetal1 over the SRAMs kept from the ECO's nets
        - 74
        - 130
        - -0.425
      * - XOR and inverter for bits 9 and 13, the stronger OR for
          ``p[4]``
        - 76
        - 136
        - +0.139

   The worst paths of the failing trials ran into ``out_q[13]``: the last
   gate of bits 9 and 13, legalized beyond the SRAM from its register,
   drove the wire round it (0.10 pF, 1.23 ns from an XNOR). In the first
   trials legalization put cells up to 747 um from where they were pulled,
   since their pulls met inside a macro's halo; the routes that failed left
   their violations on TopMetal1 and Metal5 over the SRAM between the
   register block and the IFFT, where the new nets crossed among held
   wires and the grid.

Placement
---------

Each new cell starts where the cells that it connects to pull it, a changed
register with eight times a signal driver's weight. A new register and its
loads don't pull each other: it goes where its inputs pull it, since its
output has a whole cycle to reach them. Where the pulls meet inside a
macro, a partition or a placement blockage, the cell moves clear of it to
the side that its pulls reach with the least wire; fill is taken out in a
window round each cell that grows until it gives the cell room. The
released layout's next-state nets of ``out_q``, which lose their only load
to the cut, take the cut's pins directly. Other signals take new loads
directly where they lie within 100 um and the signal's driver has 1.5 ns of
setup slack, and otherwise through a buffer beside their nearest pin; a
clock leaf takes a new sink where it has its one free place. In the kept
ECO the new cells stand 619 um in all from where they were pulled, at most
119 um (``eco_cut_out9``, which legalization put beyond the SRAM from its
register since the rows by the SRAM's pin face have no free site clear of
the wiring).

Held wiring
-----------

Detailed routing on the routed base moves any sound wire that stands in
its way: with ``dont_touch`` on every other net, 146 held nets still
changed in the repair stage of ``ec37675``. ``route_and_mend_antennas``
(``flow/eco/eco.tcl``) therefore takes each other routed net's wire off the
net, keeps it unchanged, and gives the net special wiring of the same
shapes, which the router treats as fixed and does not route; after the
route each net gets its own wire back. A trial on the ECO layout of
``ec37675``, with its 226 touched nets unrouted and the other 39,397 held
(588,000 shapes, half a second to hold), routed them in 9 s and left every
held net's DEF text unchanged.

Where held wiring covers a new cell's pins (DRT-0073), the router also
routes every net with wire over a new cell: first on Metal1 within 0.2 um,
then on Metal1 and Metal2 within 0.5 um, then up to Metal3 within 1.5 um.
Where a route leaves violations, the nets with wire within 4 um of them,
8 um on the next attempt and so on, go free too; a net that an attempt
freed or routed stays free.

A wire that crosses an SRAM vertically has only TopMetal1 over it, whose
tracks the held wiring and the grid's straps fill. The ECO's trials that
crossed the SRAM between the register block and the IFFT there left 57 to
73 violations after eight attempts, and one that closed in twelve had freed
and moved 189 neighbours. Global routing now keeps 90% of TopMetal1 over
each SRAM from the ECO's nets (``limit_routes_over_macros``). In ``12_eco``
of the kept ECO
the first attempt stopped on 20 pins without access, and the 80 nets with
Metal1 over the new cells went free and closed the route with no violation;
in ``12_hold`` the same step freed 81.

Timing
------

Sign-off's worst slack figures, in ns, on the kit's Liberty (output ports
included), from the release run of commit ``82d7a32`` for the base and the
ECO with the cut, and from that of ``7677177`` for the ECO with wiring held:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - 6-tap base
     - ECO with the cut
     - ECO with wiring held
   * - func setup, slow
     - +0.222
     - +0.222
     - +0.048
   * - func setup, fast
     - +2.735
     - +2.742
     - +2.719
   * - func hold, slow
     - +0.226
     - +0.217
     - +0.249
   * - func hold, fast
     - +0.032
     - +0.028
     - +0.043
   * - shift setup, slow
     - +16.285
     - +16.284
     - +16.234
   * - shift hold, fast
     - +0.032
     - +0.028
     - +0.043

The ECO's worst setup path is the base's own, the halfband's ``pair[6][2]``
to ``partial_low[27]``: the cut reads the released next state of ``out_q``
and leaves the filter's index decode, which the earlier ECO loaded, as it
was. The worst hold paths run from ``u_reg_bridge.access_wdata`` into the
coefficient memory's data inputs, as in the base.

On the flow's own scaled extraction the base and the ECO both read
+0.139 ns of setup; the ECO reads +0.033 ns of hold (the base +0.036 ns).
Before the repair stage the new logic was 0.187 ns short at ``out_q[9]``;
the repair buffered the XOR of bit 9 and the inversion flag.

The worst paths through the ECO's added cells, timed on sign-off's slow
and fast parasitics of the ECO in the layout flow's session, without
sign-off's 5% OCV (``flow/eco/eco_paths.tcl`` of commit ``106d44d``, which
``make ECO=invert eco-paths`` runs, on the build of the release run of
``82d7a32``):

.. code-block:: text

   setup, slow corner
     u_divider.fast_count[0] -> out_q[13]          +0.259
     u_divider.fast_count[0] -> out_q[9]           +0.563
     u_divider.fast_count[0] -> out_q[2]           +0.874
     u_feeder.u_ifft.index[2] -> frame_invert      +9.347
     u_reg_bridge.access_addr[9] -> access_rdata[1] +9.941
     u_reg_bridge.access_addr[0] -> invert_q       +10.058
   hold, fast corner
     frame_invert -> u_feeder.u_filter.held_index[5] (scan link)  +0.246
     u_feeder.u_output.invert -> product[1][3] (scan link)        +0.250
     frame_invert -> u_feeder.u_output.invert                     +0.288

The path into ``out_q[13]`` runs from the phase counter through the
released sample select (``_50418_``, ``_50419_``) and the cut's prefix ORs
``p[4]`` and ``p[13]``, ``keep[13]``, its XOR and its inverter:

.. code-block:: text

   2.320 ^ u_divider.fast_count[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   5.976 v _50419_/Y (sg13g2_inv_1)
   6.551 v eco_cut_p4/X (sg13g2_or4_2)
   7.058 v eco_cut_p13/X (sg13g2_or4_1)
   7.540 ^ eco_cut_keep13/Y (sg13g2_o21ai_1)
   8.235 ^ eco_cut_out13/X (sg13g2_xor2_1)
   8.429 v eco_cut_drive13/Y (sg13g2_inv_1)
   8.688   data required time
   0.259   slack (MET)

The XOR of bit 13 stands above the SRAM and drives the wire round it
(0.045 pF); its inverter stands by the register, and the repair stage took
it from the cut's ``inv_4`` down to ``inv_1`` (that of bit 9 to
``inv_2``).

Cut bound by query
------------------

The cut above named three gates of the released layout in its map and gave
bits 9 and 13 an ending placed for that layout, so a rebuilt base broke it.
The map now binds the CONTROL write decode's terms by what they decode, as
expressions of the register bridge's registers:

.. code-block:: text

   rdata_local    decode  u_reg_bridge.access & u_reg_bridge.access_addr[11:8] != 4'h4 & !u_reg_bridge.access_addr[11]
   rdata_control  decode  u_reg_bridge.access_addr == 12'h001
   write_enable   decode  u_reg_bridge.access & u_reg_bridge.access_write & u_reg_bridge.access_addr == 12'h001

``scripts/eco_cones.py`` evaluates every net of the logic that those
registers alone drive on every value of them, and takes the one net equal
to the expression. Nets that buffers and inverters copy from one net count
as one, since the repair's inverter pairs copy the address bits many
times. On the released 6-tap layout it finds the nets that the map named,
and the edit script is the same as the release's:

.. code-block:: text

   binding rdata_control: _01404_ (_26359_/X) decodes u_reg_bridge.access_addr == 12'h001 (12 signals, 192 nets of their logic tried)
   binding rdata_local: _01357_ (_26312_/Y) decodes u_reg_bridge.access & ... (5 signals, 29 nets of their logic tried)
   binding write_enable: _25545_ (_50500_/Y) decodes u_reg_bridge.access & ... (14 signals, 215 nets of their logic tried)

The stage stops where no net or several decode a term. An address that
nothing decodes (``12'h003``) and an IFFT index that two gates decode
(``u_feeder.u_ifft.index == 6'd63``, ``_27005_`` and ``_50562_``) were each
seen to stop ``make ECO=invert eco-edits``, and so was the old map's gate
binding.

Every bit of ``out_q`` now ends in one XNOR, and ``tests/eco/check_cut.py``
fails a cut whose bit ends otherwise (the released cut fails at bits 9 and
13). The first ECO with that cut read -0.414 ns of setup at ``out_q[13]``:
legalization put the XNORs of bits 9 and 13 above the SRAM of
``g_state[1]`` (DPL-9537, up to 189 um from where they were pulled), and
the XNOR of bit 13 drove 0.102 pF round it with a slew of 1.32 ns. The
repair stage buffered bit 9 and left bit 13, whose wire its placement
estimates take straight across the SRAM (127 um) where the route went round
it (374 um). The stage now gives a new gate whose load stands
beyond a macro, across both L-shaped wires between them, a ``buf_4`` beside
the gate for that load (``drive_across_macros``, ``flow/eco/eco.tcl``). It
added three: for bits 9 and 13 and for the frame flag's cone
(``eco_cell_4``, whose 1.8 ns slew the release also had).

The ECO on the release's 6-tap layout in a working build, with sign-off's
``frozen`` and ``goals`` checks and the flow's own scaled extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release ECO
     - XNOR endings, no drive rule
     - XNOR endings and drive rule
   * - cells added
     - 76
     - not counted
     - 73: 50 of the cut, 10 cone gates, 3 registers, 7 buffers to distant
       signals, 3 drive buffers, no repair
   * - nets routed again
     - 136
     - not counted
     - 130
   * - cells moved
     - 0
     - not counted
     - 0
   * - setup, flow, ns
     - +0.139
     - -0.414 (``out_q[13]``)
     - +0.139 (the base's own path)
   * - hold, flow, ns
     - +0.033
     - +0.035
     - +0.033
   * - ``out_q[9]`` and ``out_q[13]``, flow, ns
     - not timed
     - -0.414 at ``out_q[13]``
     - +0.168 and +0.588

Sign-off's ``slack`` and ``electrical`` checks passed on the new layout:
setup +0.182 ns at the slow corner, into ``out_q[9]`` from
``u_divider.fast_count[0]`` (the release +0.222 ns, the base's own path),
and hold +0.029 ns at the fast corner (the release +0.028 ns). A ``buf_8``
in place of the ``buf_4`` gave ``out_q[9]`` 0.021 ns more on the flow's
extraction and was not kept. ``make ECO=invert equiv-final-top`` proved the
new layout's netlist equal to the patched RTL.

``12_eco`` wrote its corner copies of the base's SPEF beside it, into the
6-tap top's folder, which belongs to that build. It now scales them in a
private copy (``read_scaled_spef``), and the ECO's layout came out the same.

On the 1.4 base
---------------

Release 1.4 lays the 6-tap top out again, with the corrected extraction and
the halfband held on one side of the state memories
(``runs/extraction_vias.rst``, ``runs/halfband_6tap.rst``). The base's RTL
and synthesized netlist are unchanged, so the goals stay as set (80 cells
added, 200 nets routed again, none moved). On the new base the bindings
found the same three nets by what they decode (``_01404_``, ``_01357_``,
``_25545_``), and the ECO added 63 cells in its first stage (50 of the cut,
10 of the patched netlist's cones, 3 registers) and 8 buffers in all. The
figures of its working build, from sign-off's ``frozen``, ``goals``,
``slack`` and ``electrical`` checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - 1.4 base, working build
   * - cells added
     - 76
     - 71
   * - nets routed again
     - 136
     - 134
   * - cells moved
     - 0
     - 0
   * - setup, ns
     - +0.222
     - +0.250
   * - hold, ns
     - +0.028
     - +0.072

Two placements of the halfband broke the ECO before the kept one. With the
output stage held in the halfband's strip, the dividers' select into
``out_q`` crossed the state memories' row twice and the base's ``out_q``
paths kept 1.86 ns, where the cut needs about 2.3: the flow read -0.341 ns
after repair. With the halfband in a square at the core's east end, the
ECO's detailed routing stopped on held wiring six times and routed 249 nets
again, over the goal. Both are in ``runs/halfband_6tap.rst``. The release
run's figures are in ``runs/release_1_4.rst``.

Run times and what failed
-------------------------

In the working build of ``82d7a32``, ``make ECO=invert handoff
power-sources`` took 3 min 01 s with four router threads, the two ECO
stages about one of them, and sign-off of the ECO at the release bars
(``signoff run signoff/fca_top_invert.toml --release``) 24 min 35 s:
SIGNOFF PASS, 33 checks. Each trial of the cut was one ``make ECO=invert
eco-layout``, a few minutes each.

* The structural cone comparison, above.
* Overloading the phase-select inverter with new loads gave -3.45 ns, and
  spreading the new cells -2.1 ns; the stage now buffers distant loads and
  pulls new cells toward their endpoints.
* The repair moved ECO cells without legalizing them (144 router
  violations and RCX-0577); they are now placed before routing.
* On the first 6-tap rebuild the repair worked its own cells for paths of
  the released layout that the flow's scaled extraction reads short, and a
  round that changed no cell left four nets without wires (RCX-0577). The
  repair now holds the released layout's own slack as its target and
  routes any net left without wires.
* The testbench patch's ``'{default: 0}`` on a two-dimensional array did
  not build in sign-off's bench; an explicit pattern replaced it.
* Held wiring: new cells without pin access (DRT-0073), and a route that
  did not close in six attempts with a fixed 3 um margin (122 to 54
  violations); the margin now grows. A net that one attempt routed and the
  next held while still open failed extraction, which keeps no parasitics
  for a layout with an open net; such nets now stay free.
* The stage reads the boxes of the router's violation report and stops
  where a violation has none. It stopped the clean run of ``55fbb07`` on a
  box written with spaces inside its brackets; such boxes are now read
  (``7677177``), and a report with a violation but no readable box, or no
  report, still stops it (tried on a hand-made report).
* In the synthesized cut trial the sweep of dead cells took out the old
  multiplexer (33 cells) although the cut's pins were still to join its
  nets; nets that new pins are still to join now count as read.
* The first cut gave a cell and a net of its own the same name
  (``eco_cut_g47``), which sign-off's netlist reader refused; the cut's
  nets now carry ``eco_cut_net_``.
* With new loads kept below seven on every net, the clock leaves, which
  hold seven sinks and one free place, were passed over and two new
  registers were hung 593 and 820 um from their leaf; a clock pin now takes
  the clock's own fanout limit. That trial was stopped.
* Legalization, the crossing of the SRAM and the drive of bits 9 and 13:
  the trials in Footprint, above.

The ECO's own checks, its hand-off views of both modes and its abstract
against the 6-tap top's run in ``make signoff`` (``runs/release_1_3.rst``).
