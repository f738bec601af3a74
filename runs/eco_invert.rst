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
  antenna repair and fill.
* ``flow/eco/12_hold.tcl`` repairs timing on the ECO's own cells and nets,
  every other cell and net held, routes what the repair touched, traces the
  scan chains and writes the final layout, netlist and SPEF.

The figures below come from the layouts of commit ``ec37675``, the ECO on
the 6-tap layout rebuilt with the partition's scaled views
(``runs/partition_extraction.rst``),
judged by ``signoff run signoff/fca_top_invert.toml --only ...`` in folders
of their own. The release run of the ECO is in ``runs/release_1_3.rst``.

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
     - ECO
     - Goal
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     -
   * - cells removed
     - 33 (the out_q next-sample multiplexer and the bit-1 read multiplexer)
     -
   * - cells added
     - 158: 91 logic cells, 3 registers, 40 buffers that join new loads to
       distant signals, 24 cells of timing and slew repair
     - at most 80
   * - nets routed again
     - 719
     - at most 200

The goals were set from the resynthesized netlist's difference before the
first ECO run and stay as set; both are missed and stand in
``signoff/pending``. The bound on cells counted the cone's 56 net new cells,
where the figure counts all 87 cells added and the 3 registers, so the logic
alone exceeds it. Nets routed again include about 300 untouched neighbours
that detailed routing rips up beside the changed nets.

Three attempts were made at the footprint. The first ECO, on release 1.2's
6-tap layout, added 183 cells (55 buffers from a blanket rule that
isolated every new load over 30 um from its signal, 37 repair cells) and
routed 550 nets again. A second set of trials on the same layout joined
new loads directly where extraction allowed, copied full drivers instead of
buffering, and buffered only nets that extraction flagged: 98, 85 and 82
cells, with 462, 461 and 459 nets routed again, but the 85-cell layout read
+0.023 ns of setup and the 82-cell one -0.050 ns, and the latter reused the
old multiplexer's outputs in a way that sign-off's equivalence check
rejected. None of these is kept. The third is the layout above, whose
repair is held to the released layout's own slack (731 nets on the first
6-tap rebuild, 719 on the final one).

Timing
------

Sign-off's worst slack, in ns, on the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - 6-tap base
     - ``fca_top-invert``
   * - func setup, slow
     - +0.222
     - +0.080
   * - func setup, fast
     - +2.735
     - +2.736
   * - func hold, slow
     - +0.226
     - +0.262
   * - func hold, fast
     - +0.032
     - +0.041
   * - shift setup, slow
     - +16.285
     - +16.187
   * - shift hold, fast
     - +0.032
     - +0.041

The base's worst setup path is the halfband's ``pair[6][2]`` to
``partial_low[27]``; the ECO's is ``pair[0][8]`` to ``partial_low[26]``,
outside the ECO, which loses 0.142 ns to neighbouring wires that detailed
routing moved beside the changed nets. The worst hold paths of both run
from ``u_reg_bridge.access_wdata`` into the coefficient memory's data
inputs. On the flow's own scaled extraction the base reads +0.139 ns of
setup and +0.036 ns of hold, and the ECO -0.065 ns on that halfband path
and +0.034 ns, so the ECO's own checks that time the flow's extraction
(``clock-report``, ``flat-timing``) miss setup by 0.065 ns.

The worst path through the new logic, timed on sign-off's slow parasitics
in the layout flow's session (without sign-off's 5% OCV), runs from the
phase counter through the negation into ``out_q[13]`` with 0.494 ns to
spare:

.. code-block:: text

   2.314 ^ u_divider.fast_count[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   4.743 v eco_buffer_97/X (sg13g2_buf_2)
   5.152 ^ eco_cell_14/Y (sg13g2_a22oi_1)
   7.790 v eco_cell_43/Y (sg13g2_xnor2_1)
   8.146 ^ u_feeder.u_output.out_q[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   8.640   data required time
   0.494   slack (MET)

From the new registers the least setup slack is 4.366 ns
(``u_feeder.u_output.invert`` to ``out_q[9]``), and the least hold at the
fast corner 0.320 ns (``u_regs.invert_q``).

Run times and what failed
-------------------------

``make ECO=invert handoff power-sources`` took 5 min 4 s with four router
threads: synthesis 12 s, the cone script 8 s, ``12_eco`` and ``12_hold``
about a minute each, the rest the hand-off views and the GDS.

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

The ECO's own checks, its hand-off views of both modes and its abstract
against the 6-tap top's run in ``make signoff`` (``runs/release_1_3.rst``).
