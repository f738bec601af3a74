Top routing, second run
=======================

``make place-top route-top views-top gds-top`` took the top from the
floorplan to the merged GDS with the clock trunk and channel rows of the
first run. Repair ran with the slow and fast corners in one session, where
the top's arrivals and slack matched sessions of one corner to the
picosecond on this layout. ``13_views`` times each corner in a session of
its own, with the partition's view of that corner, as sign-off does.

Halfband paths on the routes
----------------------------

The halfband's partial sums are about 30 cells deep and span band F. On
global routes they read up to 1.2 ns worse than on the placement's
estimate, and each full global route after a repair moved them by up to
1.2 ns again:

.. code-block:: text

   flow: setup clk_fast     endpoints   5192  worst   -1.242 ns  wns   -1.242 ns  tns    -19.405 ns  at u_feeder.u_halfband.partial_high[31]$_DFF_PP0_/D

Three changes brought them in. The tree's repair aims at 0.5 ns of setup
rather than 0.15. At global route the repair runs inside an incremental
route, so that only the nets it touched are routed again, and repeats up to
three times until 0.3 ns of setup stands. The place density, which also sizes
the bands, went from 0.60 to 0.50.

.. list-table::
   :header-rows: 1

   * - Setup at the slow corner (ns)
     - Density 0.60
     - Density 0.50
   * - global route, before repair
     - -0.098
     - -0.281
   * - global route, after repair
     - -0.098, +0.075, -0.048, +0.114 (rounds)
     - +0.331 (one round)
   * - extracted, flow constraints
     - -0.163
     - +0.345
   * - sign-off, func mode
     - -0.072
     - +0.490

Hold in shift
-------------

The first sign-off run failed hold in shift mode, where the tester drives
``clk`` and ``clk_reg`` and the register bridge's crossings keep their hold
checks:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.55124 ns (at least 0), u_reg_bridge.request_level$_DFFE_PP0P_/Q to u_reg_bridge.u_request_sync.stage1$_DFF_PP0_/D; 37 of 10001 endpoints miss, by 14.25 ns in all

The register clock's tree reached its registers at 0.71 ns, the half
registers at 1.84 ns. ``align_port_clock`` now delays the register clock at
its root until its registers are clocked with the top's others, in
``9_cts`` on estimated wires and again on the global routes. Sign-off puts
them at 1.644 ns against 1.746 ns for the fast clock.

ECO
---

``12_eco`` mends the extracted layout when setup holds less than 0.05 ns. A
first version ran the repair there, which resized 551 cells and added 145
buffers and 261 hold cells. Detailed routing stopped with 339 violations
and extraction refused the layout (RCX-0577). The stage now gives a larger
drive to the cells with slow edges on the late paths, and keeps the result
only if the extracted setup improves. On the layout at density 0.60 that
upsized 13 cells and routed 36 nets again, and the halfband's rerouted nets
came out far longer:

.. code-block:: text

   flow: round 3, 1 cells given a larger drive, setup -0.107 ns
   Error: 12_eco.tcl, 54 flow: setup -0.940 ns after the ECO, -0.163 before it; the final layout stays that of 11_finish

At density 0.50 the extracted layout met setup and the stage changed
nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - ``8_place``, ideal clocks
     - -0.481 (``scan_out[1]``)
     -
     - placement overflow 0.090
   * - ``9_cts``, estimated wires
     - +0.081
     - +0.100
     -
   * - ``10_route``, global routes after repair
     - +0.331
     - +0.101
     - 3 gcell edges one track over, all with free tracks
   * - ``11_finish``, extracted, slow and fast
     - +0.345
     - +0.077
     - 0 router violations, 0 antenna violations
   * - ``13_views``, one corner a session
     - slow +0.345, typ +1.889, fast +2.622
     - slow +0.159, typ +0.135, fast +0.077
     -

.. list-table::
   :header-rows: 1

   * - Clock tree, extracted
     - Slow
     - Typical
     - Fast
   * - top registers (ns)
     - 1.594 to 1.782, mean 1.675
     - 1.006 to 1.135
     - 0.669 to 0.767
   * - partition clock pins (ns)
     - 0.846 to 0.871
     - 0.553 to 0.579
     - 0.382 to 0.407
   * - partition registers, mean (ns)
     - 1.932
     - 1.258
     - 0.871
   * - partition registers minus top (ns)
     - 0.256
     - 0.189
     - 0.147
   * - SRAM advance over their registers (ns)
     - -0.095 to +0.028
     - -0.060 to +0.021
     - -0.041 to +0.015

The partitions' registers reach their clock at most about 2.0 ns after
``clk`` at the slow corner (pin and the view's longest tree path), and the
top's and the partitions' registers lie within about 0.45 ns of each
other. The hold slack of the links into the
partitions at the fast corner is 1.07 ns on the cascade, 0.97 ns on the
forward link, 1.11 ns on the configuration port, 0.96 ns on reset and slot
sync and 0.32 ns on the ingress ports.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - logic, registers and repair buffers
     - 32,650
     - 541,664
   * - clock tree, trunk and root delays
     - 837
     - 13,195
   * - hold cells
     - 655
     - 8,968
   * - port buffers
     - 208
     - 1,534
   * - antenna diodes beside the partitions
     - 602
     - 3,010
   * - decap, 20 pF
     - 760
     - 8,660
   * - fillers
     - 110,483
     - 1,290,261

Design area is 5,444,753 um2 (55% of the core with the SRAMs and
partitions). The signal wires are 1,794,980 um long, with 243,613 vias;
TopMetal1 carries 34,207 um of them.

Sign-off, ``--only slack,electrical,clocks`` on ``final.def``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 50 s
   PASS  clocks       19 of 19 items passed, 109 s
   figures: period_ns=7.407 setup_slack_ns=0.49034 hold_slack_ns=0.062676

The picture ``doc/images/top_routed.png`` is drawn from this run's
``final.def``.

Not checked
-----------

The other sign-off groups, DRC and LVS decks, the stricter antenna deck on
the GDS, and a gate-level run of the routed netlist were not run. The
flow's own reading of the grid before decap gave a worst drop of 8.1% on VDD
at the slow corner, against the 1.5% share in the plan; it is not yet
understood. The merged GDS holds renamed copies of kit cells that
both the partition's GDS and the kit's files bring.
