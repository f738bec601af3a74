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

* ``flow/eco/12_eco.tcl`` brings in the changed registers' fan-in cones,
  sweeps the cells that nothing reads any more, places the new cells in
  free sites near their loads with every start cell locked, puts each new
  register on the nearest leaf of its clock and ahead of the nearest flop of
  a chain with the same clock root, and routes the touched nets again with
  antenna repair and fill. Detailed routing holds the wiring of every other
  net (Held wiring, below).
* ``flow/eco/12_hold.tcl`` repairs timing on the ECO's own cells and nets,
  every other cell and net held, routes what the repair touched in the same
  way, traces the scan chains and writes the final layout, netlist and SPEF.

The figures below come from the release run of commit ``7677177``
(``runs/release_1_3.rst``): the ECO with held wiring (commit ``b5c6dda``,
with the report reading of ``7677177``) on the 6-tap layout, which is the
same as that of commit ``ec37675``. The same figures came from ``make
signoff-top-invert`` in the working build of ``b5c6dda`` before it. Where a
figure comes from the ECO of ``ec37675``, before the wiring was held, the
text says so.

Cones
-----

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
   new cells: 93 gates and 3 registers

The base netlist against the layout's own netlist gives 0 of 16,660
endpoints changed, and a copy with one gate swapped gave 6. The matching
rests on random values; sign-off's ``equiv`` check, which proves the final
netlist against the resynthesized one, and ``make ECO=invert
equiv-final-top``, which proves it against the patched RTL (2,371 points,
equivalent), stand behind it.

Footprint
---------

From sign-off's ``frozen`` check against ``build/top-taps6/final.def``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO, wiring held
     - ECO of ``ec37675``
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
     - 33 (the out_q next-sample multiplexer and the bit-1 read multiplexer)
     - 33
     -
   * - cells added
     - 158: 91 logic cells, 3 registers, 40 buffers that join new loads to
       distant signals, 24 cells of timing and slew repair
     - 158, the same split
     - at most 80
   * - nets routed again
     - 435
     - 719
     - at most 200

The goals were set from the resynthesized netlist's difference before the
first ECO run and stay as set; both are missed and stand in
``signoff/pending``. The bound on cells counted the cone's 56 net new cells,
where the figure counts every cell added, and the patched netlist's cone
alone is 93 gates and 3 registers. A comparison of the DEF files gives 158
nets of the added cells and 78 existing nets that gain or lose a pin, which
exceed the bound on nets even with no neighbour moved.

Five attempts were made at the footprint.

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
4. Held wiring (kept, commit ``b5c6dda``): 158 cells, 435 nets, described
   below.
5. A layout cut, not kept. The patched RTL's next state of ``out_q`` equals
   the released layout's own next state, negated with saturation where the
   frame's flag is set (the negation of 0 is 0). A 14-bit cut between the
   released D net of each ``out_q`` register and its pin, synthesized alone
   with the synthesis tool at a 2.0 ns budget, has 50 gates, against the 80
   that the patched netlist's ``out_q`` cone brings, and the old multiplexer
   stays. The cut's values equalled the patched netlist's at every
   endpoint on the cone script's 4,096 random patterns; no proof was run.
   The layout added 103 cells (50 of the cut, 20 other cone gates, 3
   registers, 10 buffers, 20 repair cells), removed 5 and routed 234 nets
   again by the DEF comparison, but the cut's path missed setup by
   0.118 ns on the flow's extraction after repair: the released D nets have
   2.58 ns of slack at the slow corner, and the cut took more than that
   once placed. A faster cut (64 gates at 1.2 ns) would bring the count
   to at least 87 before any buffer, over the goal. This trial ran in the
   working build only; its files are not committed.

Held wiring
-----------

Detailed routing on the routed base moves any sound wire that stands in
its way: with ``dont_touch`` on every other net, 146 held nets still
changed in the repair stage of ``ec37675``. ``route_and_mend_antennas``
(``flow/eco/eco.tcl``) now takes each other routed net's wire off the net,
keeps it unchanged, and gives the net special wiring of the same shapes,
which the router treats as fixed and does not route; after the route each
net gets its own wire back. A trial on the ECO layout of ``ec37675``, with
its 226 touched nets unrouted and the other 39,397 held (588,000 shapes,
half a second to hold), routed them in 9 s and left every held net's DEF
text unchanged.

On the placed ECO, with every other wire held, 30 pins of new cells had no
way in (DRT-0073): the base routed Metal1 and Metal2 over the fill cells
where the new cells now stand. The router therefore routes, besides the
touched nets and nets without wires, every net with wire over a new cell:
first on Metal1 within 0.2 um, then on Metal1 and Metal2 within 0.5 um, then
up to Metal3 within 1.5 um, each step taken when the one before leaves a pin
without access. Where a route leaves violations, the nets with wire within
4 um of them, 8 um on the next attempt and so on, go free too, and the
router goes on from its wires; a net that an attempt freed or routed stays
free. In ``12_eco`` the second step freed 127 nets and left 121 violations
(TopMetal1 and Metal5 shorts over the filter's first state memory, where
the new buffers' long nets cross), 104 more nets within 4 um left 63, and
82 more within 8 um closed the route. In ``12_hold`` the repair round
changed 64 cells and the second step (132 nets) closed its route.

Timing
------

Sign-off's worst slack figures, in ns, on the kit's Liberty (output ports
included), from the release run of commit ``7677177`` for the base and the
ECO with held wiring, and from that of ``ec37675`` for the earlier ECO:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - 6-tap base
     - ECO, wiring held
     - ECO of ``ec37675``
   * - func setup, slow
     - +0.222
     - +0.048
     - +0.080
   * - func setup, fast
     - +2.735
     - +2.719
     - +2.736
   * - func hold, slow
     - +0.226
     - +0.249
     - +0.262
   * - func hold, fast
     - +0.032
     - +0.043
     - +0.041
   * - shift setup, slow
     - +16.285
     - +16.234
     - +16.187
   * - shift hold, fast
     - +0.032
     - +0.043
     - +0.041

The base's worst setup path is the halfband's ``pair[6][2]`` to
``partial_low[27]``. The held ECO's runs from the IFFT's ``index[1]`` to
the filter's ``out_sample[3]``. The new logic joins the filter's own
decode of the IFFT index: the load of its gate ``_27005_`` rose from 0.06
to 0.15 pF, which costs 0.41 ns on the flow's extraction, and ``_37650_``
gained a load. The ECO of ``ec37675`` lost 0.142 ns on the halfband's
``pair[0][8]`` to ``partial_low[26]`` to neighbouring wires that detailed
routing moved; with the wiring held that path keeps its slack. The worst
hold paths run from ``u_reg_bridge.access_wdata`` into the coefficient
memory's data inputs.

On the flow's own scaled extraction the base reads +0.139 ns of setup and
+0.036 ns of hold. The held ECO reads +0.075 ns (``out_sample[3]``) and
+0.026 ns after repair; before repair its new logic was 0.835 ns short at
``out_q[13]``. The ECO of ``ec37675`` read -0.065 ns on the halfband path,
which failed its ``clock-report`` and ``flat-timing`` checks; with the
wiring held both pass (flat timing met in func and shift at both corners,
worst setup +0.075 ns and worst hold +0.022 ns, at the fast corner).

The worst path through the new logic, timed on sign-off's slow and fast
parasitics of the held ECO in the layout flow's session (without sign-off's
5% OCV), runs from the phase counter through the sample select and the
negation into ``out_q[13]`` with 0.39 ns to spare (0.494 ns in the ECO of
``ec37675``):

.. code-block:: text

   2.29 ^ u_divider.fast_count[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   4.76 v eco_buffer_97/X (sg13g2_buf_2)
   5.19 ^ eco_cell_14/Y (sg13g2_a22oi_1)
   7.86 v eco_cell_43/Y (sg13g2_xnor2_1)
   8.21 ^ u_feeder.u_output.out_q[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   8.60   data required time
   0.39   slack (MET)

The bit-1 read path into ``u_regs.access_rdata[1]`` has 8.72 ns. From the
new registers the least setup slack is 4.41 ns (``u_feeder.u_output.invert``
to ``out_q[9]``), and into them 1.50 ns (``u_feeder.u_output.invert/D``).
The least hold at the fast corner into or out of the new registers is on
their scan links, 0.16 ns into ``u_feeder.frame_invert/SCD``.

Run times and what failed
-------------------------

With wiring held, ``make ECO=invert handoff power-sources`` took 2 min
43 s with four router threads in the working build, and ``make
signoff-top-invert`` (sign-off at the release bars, then every own check
and the feeder bench's inversion scenario) 60 min. The ECO of ``ec37675``
took 5 min 4 s for the first.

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
* In the cut trial the sweep of dead cells took out the old multiplexer
  (33 cells) although the cut's pins were still to join its nets; nets
  that new pins are still to join now count as read.

The ECO's own checks, its hand-off views of both modes and its abstract
against the 6-tap top's run in ``make signoff`` (``runs/release_1_3.rst``).
