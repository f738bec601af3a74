Margin of the 6-tap top
=======================

Release 1.1 signed off the 6-tap top with +0.140 ns of setup, against
+0.227 ns at 4 taps, and its flat timing on the flow's extraction had only
+0.018 ns on the halfband's partial sum. Both tops started detailed routing
with gcell edges over their adjusted capacity. This record gives the cause
of each, the fix and the result. Both tops were laid out again from the
synthesized netlists of the release (``make route-top`` and ``make
TAPS=6 route-top``, four threads each, side by side) beside the released
partition, and judged with ``signoff run signoff/fca_top.toml --only
slack`` (``-D variant=-taps6`` for 6 taps), flat timing in func at both
corners and ``make extraction-compare``. The "before" figures are those of
the release 1.1 layouts, rebuilt unchanged from the flow of commit
``f140425``.

Halfband partial sum
--------------------

The worst path of the 6-tap top in flat timing runs from ``pair[2][1]``
through the constant products into ``partial_low[26]``, 49 cells deep. Two
of its stages take 1.24 ns of the 7.41 ns period:

.. code-block:: text

   3    0.141    0.685    0.575    4.382 v _30823_/Y (sg13g2_nand2_2)
   1    0.121    0.503    0.662    5.044 ^ _30824_/Y (sg13g2_nand2b_2)

The placer split the halfband across the east state memory: 918 of its
1,270 registers stood in band H above the memory and 352 in band F below
it. ``_30823_`` stood above the memory at (3258.7, 1338.1) and its load
``_30824_`` at (3280.8, 1292.8), just above it. ``_30824_`` drives
``remap12439`` at (3297.6, 1194.5), below the memory, and that wire goes
round the memory's east end. The net carries 0.11 pF and ``_30823_``'s
net 0.13 pF on two-input NANDs, which is under a fifth of their Liberty
limit of 0.6 pF, so the repair on the global routes left both unbuffered.

Three fixes at the placement were tried and dropped. A region that held the
filter and the halfband with their logic in band F overflowed global
routing on both tops (3,073 gcell edges at 4 taps), since every wire to
band H then crossed under the state memories' pins. A region for the
halfband at the east end of band H took the place of the coefficient read
path and left the 4-tap top -1.95 ns at global route. A region for the
pair sums, products and partial sums under the east state memory took the
place of the state read path (-1.13 ns at global route, 598 edges over).

The fix is in the repair instead. Before its rounds on the global routes,
``10_route.tcl`` gives each logic gate's output a load limit of 0.5 ns over
its drive resistance (``gate_load_time``), so that with the repair's 20%
margin no gate charges its load for longer than 0.4 ns. The limits live in
that session only, and buffers and inverters keep their Liberty limits.
With this limit alone on the release layout's flow, the 6-tap top's first
round found 118 loads over the new limits and added 217 buffers, among them
``max_cap15544`` on the halfband path. Sign-off then read +0.422 ns on
``partial_low[26]``, against +0.190 ns before, and +0.285 ns on its worst
path, the coefficient memory's read data (4 taps: +0.412 ns). The state
read path, the worst before, gained as well. The RTL and the latency are
unchanged.

Flow extraction against sign-off's
----------------------------------

The flow extracts with the router and timed the result unscaled at every
corner. Sign-off extracts again with OpenRCX and the same rules file, and
its slow and fast files carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``.
``scripts/extraction_compare.tcl`` (``make extraction-compare``) loads
both levels as flat timing does, takes the 20 worst paths, and times them
again on sign-off's parasitics at the top, then on the flow's unscaled
file, with the netlist, Liberty and constraints unchanged. On the release
1.1 layouts at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4-tap top
     - 6-tap top
   * - sign-off's capacitance over the unscaled flow file's, median (range)
     - 1.000 (0.925 to 1.106)
     - 1.002 (0.965 to 1.108)
   * - sign-off's capacitance over the flow file's scaled by 1.12
     - 0.970 (0.854 to 1.002)
     - 0.973 (0.890 to 1.001)
   * - slack on sign-off's parasitics less slack on the unscaled file, ns
     - -0.011 (-0.056 to +0.060)
     - -0.114 (-0.142 to +0.013)
   * - slack on sign-off's parasitics less slack on the scaled file, ns
     - +0.088 (+0.013 to +0.203)
     - +0.086 (+0.009 to +0.108)

Capacitance is that of the nets above 5 fF on the paths, pins included.
The flow's file had sign-off's capacitance at nominal, so it read about 11%
light at the slow corner: the halfband path had +0.018 ns on it and
-0.091 ns on sign-off's parasitics in the same session. The router's
extraction itself reads about 3% above sign-off's on these nets (4% over
the whole top), with more of it as
coupling (136 pF against 85 pF over the whole top) and about half the
resistance. Taking the resistance from the technology LEF
(``-lef_res``) doubled it and moved these 20 slacks by 8 ps at most, so
resistance is not the cause.

``flow/top/parasitics.tcl`` now scales the extracted capacitance by 1.12 at
the slow corner and by 0.84 at the fast one, for the flow's own timing
(``11_finish``, ``12_eco``, ``13_views``, ``14_handoff``) and for the
top's file in flat timing. Sign-off's capacitance then lies 3% below the flow's at the slow
corner and 1% above it at the fast corner (median of the top's nets on the
20 worst hold paths, 0.935 to 1.065), so setup and hold both read a little
worse in the flow. On the final layouts below, the 20 worst setup paths of
each top read 0.006 ns worse to 0.122 ns better on sign-off's parasitics
than on the flow's, and the top's own worst hold paths at the fast corner
0.019 ns worse to 0.038 ns better (medians +0.006 and +0.115 ns for setup
at 4 and 6 taps, +0.020 and +0.016 ns for hold).

What remains between flat timing and sign-off is the cell library. Flat
timing and the layout flow read the kit's Liberty (release 0.1.4), and
sign-off reads the older copy in the flow scripts' platform (0.1.3). With
that copy and sign-off's parasitics, flat timing read +0.190 ns on
``partial_low[26]`` of the release 1.1 layout, exactly sign-off's figure,
against -0.091 ns with the kit's. The library was left as it is.

Global-route overflow
---------------------

At the last global route before detailed routing, the 4-tap top had one
gcell edge over its adjusted capacity, at (3052.8, 1202.4), and the 6-tap
top two, at (2822.4, 1166.4) and (2944.8, 1195.2). Every edge over
capacity in these and the later runs lay within 50 um of an SRAM's pin
face: below the upper state memories and in the gap between them, and at
4 taps also below the frame buffer and the coefficient memory that face the
frame assembler. The SRAMs have all their signal pins on Metal2 along that
face, up to 22 pin rectangles in one 7.2 um gcell near the middle of the
edge, where the control block sits, and a gcell edge there takes 8 tracks
after the layer adjustments. The 10 um halo gave their wires one row of
gcells to spread in before the first row of cells, and the gap's blockage
ended level with the memories, so cells stood in the gap's mouths.

``2_macros.tcl`` now keeps cells 20 um from each top SRAM's pin face
(``pin_face_halo``) and closes the gap between the SRAMs of a row out to
the halo, so that the wires crossing between the bands leave the gap before
they meet cells. Sharing tie cells among neighbouring constant pins of the
SRAMs was tried and dropped: the repair gives every pin its own tie cell
again, and with the sharing forced the same global route went from 11 to 15
edges over. Extending the gap's blockage 20 um past the halo left one edge
at each top and 6-tap setup at -0.054 ns in the flow. With that extension
and the 20 um pin face, the 4-tap top was clear but the 6-tap flow stopped
at ``10_route``, where the partition clock's lag swung between 0.222 and
0.373 ns round its 0.3 ns target. With that extension and a 15 um pin face,
one edge was left at 6 taps.

Results
-------

The final layouts were built by the flow as changed here, both tops side by
side. Sign-off ran with ``--only slack``. Flat timing is ``make
flat-timing`` on the flow's scaled extraction, in func at both corners and,
for 6 taps, in shift as well. The flow's figure is the slow-corner setup of
``12_eco`` on the same extraction. The "before" flat figures are of the
release 1.1 layouts, with the released unscaled timing and with the
scaling of this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 taps, before
     - 4 taps, after
     - 6 taps, before
     - 6 taps, after
   * - sign-off setup, slow corner, ns
     - +0.227
     - +0.507
     - +0.140
     - +0.297
   * - its worst path
     - ``g_state[1]`` to ``operand[3][5]``
     - ``g_state[0]`` to ``operand[1][1]``
     - ``g_state[1]`` to ``operand[3][4]``
     - ``g_state[1]`` to ``operand[3][3]``
   * - setup of the halfband's partial sums, ns
     -
     -
     - +0.190 at sign-off (``partial_low[26]``)
     - +0.204 on sign-off's parasitics in flat timing (``partial_low[27]``),
       not among sign-off's reported paths
   * - sign-off hold, fast corner, ns
     - +0.076
     - +0.064
     - +0.080
     - +0.061
   * - flat setup, slow, unscaled extraction, ns
     - +0.253
     -
     - +0.018
     -
   * - flat setup, slow, scaled extraction, ns
     - +0.172
     - +0.452
     - -0.193
     - +0.085
   * - flat hold, fast, scaled extraction, ns
     -
     - -0.012 (miss)
     - +0.041 (unscaled)
     - +0.039
   * - flow, extracted setup after ``12_eco``, ns
     -
     - +0.463
     -
     - +0.084
   * - gcell edges over capacity at the last global route before
       detailed routing
     - 1
     - 0
     - 2
     - 0
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0

The 6-tap top's worst setup at sign-off, +0.297 ns, is above the 4-tap
top's release figure of +0.227 ns. Its ``11_finish`` read -0.049 ns on the
flow's scaled extraction, and the ECO gave ten cells a larger drive and
routed 27 nets again, to +0.084 ns, with no edge over capacity in its
incremental global route. Every global route of the 4-tap top was clear.
The 6-tap top's first two had one edge over and the last two none.

.. code-block:: text

   SIGNOFF PARTIAL fca_top (not signed off): 1 passed
   figures: period_ns=7.407 setup_slack_ns=0.50668 hold_slack_ns=0.063697
   SIGNOFF PARTIAL fca_top-taps6 (not signed off): 1 passed
   figures: period_ns=7.407 setup_slack_ns=0.29696 hold_slack_ns=0.060565

Hold at the fast corner
-----------------------

The 4-tap layout above left flat timing 0.012 ns short of hold at the fast
corner, from ``u_reg_bridge.access_wdata[3]`` (``clk_half``) into the
coefficient memory's ``A_DIN[35]`` (``clk_fast``). The last hold repair
runs on the global routes, where this path had +0.114 ns or more, and the
detailed routes and their extraction took that away. ``12_eco`` showed the
miss on the extracted layout (-0.012 ns at ``clk_fast``) but mends setup
alone.

A new stage, ``flow/top/12_hold.tcl``, starts from the layout that
``12_eco`` kept, times it at both corners on the flow's scaled extraction
and puts a delay cell (``sg13g2_dlygate4sd1_1``) before each endpoint pin
that holds less than 0.03 ns (``eco_hold_target``), beside the pin. It
legalizes only the new cells, routes again the nets at them, fills again
and keeps the result only if the extracted hold gained and setup is still
met. Two other forms were tried on the 4-tap top and dropped:

.. list-table::
   :header-rows: 1

   * - Hold ECO
     - cells added or resized
     - flow setup after, ns
     - sign-off after
   * - repair in a session of the fast corner alone
     - 168 (106 without ``sg13g2_buf_1``)
     - not timed at slow
     - setup +0.087 ns, five coefficient-memory data pins over their
       0.595 ns slew limit (0.682 ns)
   * - repair with both corners loaded
     - 196
     - +0.188 (was +0.445)
     - not run
   * - a delay cell before each pin short of 0.03 ns
     - 3
     - +0.445, unchanged
     - setup +0.507 ns, hold +0.071 ns, electrical clean

The repair pads many paths near the target and resizes along them, and in
a session without the slow corner it cannot see what that costs there. The
three delay cells went before ``A_DIN[35]``, ``A_DIN[18]`` and ``A_DIN[3]``
of the coefficient memory (-0.012, +0.013 and +0.020 ns before), and the
fast corner's worst hold in the stage became +0.032 ns. The 6-tap top's
worst hold in the stage was above the target, so it was left as it was.

Release pins at 4 taps
----------------------

The layouts above let the pin placer place the 4-tap top's pins, as
release 1.0 did, and with the SRAM pin faces kept clear it moved 108 of
them (``clk_reg`` by 30.7 um, ``frame_sync`` by 9.2 um and most outputs by
about 1 um). The abstract comparison with release 1.0 found it. Both tops
now take their pins from the plan of release 1.0's layout
(``flow/top/pin_plan.tcl``), which the 6-tap top used already.

With those pins the 4-tap top's routing stage could not balance the
partitions' clock against the top's: the lag stayed at 0.413 ns for 40
rounds while each round delayed both. An earlier round had put the quarter
clock gate behind a delay buffer, so every load of the clock port led to
the partitions too. ``balance_partition_clock`` (``flow/top/clock.tcl``)
now takes out the delay buffers ahead of the quarter gate before it delays
the rest, and returns only the buffers that are still there.

The 4-tap top then routed, but with release 1.0's pins the cleared pin
faces and the gates' load limit did not serve it. Its flow read -0.052 ns
of setup on the halfband's ``partial_high[31]`` on the scaled extraction
(the setup ECO made it -0.184 ns and was dropped), and sign-off, which read
+0.300 ns of setup, failed two state-memory outputs over their 64 fF load
limit (71.5 fF) at the slow corner. With the pins from the plan and release
1.0's settings otherwise, the flow's ``11_finish`` read -0.381 ns on
``partial_high[23]``, and the setup ECO, -0.001 ns on its estimate, read
worse once extracted and was dropped. The plan's pins stand where the pin
placer put them, but the database differs from the placer's, and the
placement that follows it differs as well.

The 4-tap top therefore keeps release 1.0's layout settings and pin placer,
and only the 6-tap top takes the pin plan, clears its SRAM pin faces and
limits its gates' loads (``FLOW_PIN_PLAN``, ``FLOW_PIN_FACE_HALO`` and
``FLOW_GATE_LOAD_TIME`` in ``mk/flow.mk``). The 4-tap top's
``11_finish`` DEF is then byte for byte release 1.1's, ``12_eco`` found
setup met on the scaled extraction (+0.163 ns in the flow) and ``12_hold``
found hold at +0.066 ns and left it, so its final layout is release 1.1's.
Its global-route edge over capacity stays, as an open item, and the 4-tap
"after" column of the results above and the hold ECO's three delay cells
belong to the trial layout with moved pins, which was not kept.

What failed or was not checked
------------------------------

* Before ``12_hold``, flat timing of the 4-tap top missed hold at the fast
  corner in func by 0.012 ns, on ``u_reg_bridge.access_wdata[3]`` into the coefficient
  memory's ``A_DIN[35]`` (clock ``clk_half`` to ``clk_fast``). Sign-off
  reads +0.064 ns on the same path, and flat timing on sign-off's parasitics
  +0.021 ns. With the fast scale at 0.88 the path reads -0.000 ns, and
  unscaled +0.036 ns. A trial that repaired hold to 0.15 ns on the global
  routes gave -0.017 ns on this path, so more margin there does not help.
  The hold ECO above mends it on the extracted layout.
* The 4-tap top keeps release 1.1's layout, with its one global-route edge
  over capacity, as above. A later change keeps that top's global routes on
  their tracks, which clears the edge without moving its pins or placement
  (``runs/route_top_5.rst``).
* The partition's flow still times and writes its views on its unscaled
  extraction, and flat timing reads the partition's file unscaled to match
  (scaled, it read a shift path inside a partition 1.1 ns below the
  partition's views, and the hand-off check failed them), and ``scripts/handoff_sdc.tcl``, ``handoff_insertion.tcl``,
  ``handoff_sdc_check.tcl`` and ``state_loop.tcl`` read the top's SPEF
  unscaled. None of these was changed or run here.
* The checks that this record leaves out on the final layouts (the own
  checks, the GDS and a full sign-off) are run by the release run
  (``runs/release_1_2.rst``).
* The cell library that sign-off reads differs from the flow's, as above.
