First layout of the 6-tap top
=============================

The derivative top was laid out from its netlist (``make synth-top
TAPS=6``, ``runs/synthesis.rst``) with the release's top flow unchanged:
``make TAPS=6 route-top``, then ``gds-top``, ``views-top`` and
``handoff-views-top``, into ``build/top-taps6``, beside the released
partition and the 4-tap top. The run was repeated from an empty build
folder at commit ``4262add`` with the default four threads
(``make all`` and ``make TAPS=6 all handoff-views-top``, 5 minutes for the
partition and both tops): the 6-tap final DEF came out byte for byte the
same as the first run's at eight threads, and the 4-tap top's final DEF,
netlist and SPEF the same as release 1.0's.

Floorplan
---------

``2_macros`` finds the third state memory and the second coefficient
memory by the same queries as the other top SRAMs: the lower coefficient
memory faces band H from below, the third state memory faces band F from
below, under the state memory that feeds its low slots, 100 um from its
neighbours. The partitions, the channels and the column east of them are
unchanged, and so are the pins (``make handoff-check TAPS=6`` compares the
abstracts). ``make check-floorplan-top TAPS=6`` passes its 36 checks,
among them the macro count (one frame buffer, two coefficient and three
state memories) and the pin faces of all six. Picture:
``doc/images/top-taps6_placed.png``.

Stages
------

Worst slack at the slow corner (setup) and over both corners (hold), ns,
from the stage reports in ``build/top-taps6/reports``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``clk_fast``
     - Setup ``clk_half``
     - Hold, worst
     - Note
   * - 8_place (ideal clocks)
     - -0.268 at ``scan_out[5]``
     - +0.229
     - not timed
     - port budgets against ideal clocks, as at 4 taps (-0.406)
   * - 9_cts, after repair
     - +0.153
     - +0.289
     - +0.101
     -
   * - 10_route, global routes
     - -0.521 at the filter's ``out_sample``
     - +0.435
     - -0.014
     - before the repair rounds
   * - 10_route, round 1
     - +0.437
     - +0.446
     - +0.103
     - one round met both margins
   * - 11_finish, extracted
     - -0.027 at the halfband's ``partial_low[27]``
     - +0.463
     - +0.079
     -
   * - 12_eco, extracted
     - +0.104
     - +0.460
     - +0.079
     - four cells given a larger drive, 15 nets routed again

Global routing lists five gcell edges at their adjusted capacity, three of
them one track over (capacity 19, 6 and 9; usage 20, 7 and 10), along the
south face of the upper state memories and at the frame assembler; none
lies at the channel crossing. Detailed routing finished with 0 violations,
at 10_route and again after the ECO, and ``check_antennas`` found none.

The first ECO found a fault of the flow: it took every spacer cell out
before its incremental route, and the kit's decap cells are spacers, so
the layout lost its 755 decap cells. The ECO now takes out the fill cells
alone (commit ``f1bdbb1``); the 4-tap top, whose ECO had nothing to mend,
was not affected.

Filter state loop
-----------------

``make TAPS=6 state-loop`` reports the worst path from the state memories'
read data, through the tap shift and new-sample select, into their write
data, beside the worst fast path of the top. The path leaves the memory
5.5 ns after its clock at the slow corner. At placement its worst path runs
from the second state memory down to the third, below band F; on the final
layout, from the second memory back into itself.

.. list-table::
   :header-rows: 1

   * - Top, stage
     - State loop slack (ns)
     - Worst ``clk_fast`` slack (ns)
   * - TAPS 6, 8_place
     - +1.756
     - -0.268 (``scan_out[5]``, ideal clocks)
   * - TAPS 6, final
     - +1.915
     - +0.104 (halfband ``partial_low[27]``)
   * - TAPS 4, 8_place
     - +1.879
     - -0.406 (``scan_out[1]``, ideal clocks)
   * - TAPS 4, final
     - +1.646
     - +0.245 (filter ``operand[3][5]``)

The loop is not the worst fast path of either build, so nothing was
changed for it.

Own checks on the first layout
------------------------------

On this layout, ``make TAPS=6 checks flat-timing clock-report
handoff-report antenna-strict state-loop`` passed: the four-state reset
check on RTL, synthesized and stitched netlists; scan shift through all 16
chains (top chains of 587 to 729 flops); the phase test; flat timing in
func and shift at both corners (34 and 18 checks); the clock report in both
modes; every hand-off path group at both corners; and the strict antenna
deck on the merged GDS, with no marker. Clock insertion at the slow corner
in func: top sinks 1.848 to 2.079 ns, partition sinks 2.142 to 2.314 ns,
largest skew in a domain 0.204 ns (``clk_half``); in shift, 0.466 ns across
the hierarchy. Sign-off's figures are those of the release run
(``runs/release_1_1.rst``).

Sign-off on the first layout
----------------------------

``signoff run signoff/fca_top.toml -D variant=-taps6 --record``, on the
layouts of the repeated run (commit ``4262add`` with the bench and cases of
``41e54db``), after ``signoff run signoff/fca_partition.toml`` on the same
partition:

.. code-block:: text

   SIGNOFF PASS fca_top-taps6: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.2363 hold_slack_ns=0.067756 power_mw=91.187
            cell_area_um2=6.2189e+05 die_area_um2=1.0006e+07 timed_endpoints=30514
            excepted_endpoints=190 bench_output_samples_per_cycle=1
            bench_frame_latency_cycles=162

The run wrote the derivative's rows of ``runs/signoff.csv``, against which
the record check of later runs compares.

Pins held to release 1.0's
--------------------------

The first ``make signoff`` of both tops (commit ``c31b0e3``) passed sign-off
on all three configurations, but ``make handoff-check TAPS=6`` failed: only
160 of the 273 pins of the 6-tap abstract had release 1.0's layers and
rectangles. The ingress pins, which the flow fixes beside the partitions'
own, matched; the east and south pins did not, because the pin placer sets
them from the netlist's pull and the 6-tap netlist pulls otherwise
(``clk`` 117.6 um lower on the east edge, ``clk_reg`` 44.2 um along the
south edge, for example).

The derivative now takes those pins from a pin plan,
``flow/top/pin_plan.tcl``, which ``scripts/pin_plan.py`` wrote from release
1.0's ``3_pins.def`` (147 pins placed by the pin placer there); the 4-tap top
keeps the pin placer. After ``3_pins`` all 271 pins of the 6-tap DEF equal
release 1.0's, and the abstract comparison passes (273 of 273 pins on the
same edge with the same layers and rectangles).

The layout from the new pins: global routing lists two gcell edges at their
adjusted capacity, detailed routing ended with 0 violations, and the ECO
made setup worse (-0.995 ns against -0.004 ns before it on the flow's
extraction), so the final layout stayed that of ``11_finish``, as the ECO
stage provides. Sign-off's timing on it
(``signoff run signoff/fca_top.toml -D variant=-taps6 --only
slack,electrical``): setup +0.140 ns, hold +0.080 ns, electrical clean.

ECO with the other cells held
-----------------------------

The clean ``make signoff`` of commit ``8e9e024`` (``runs/release_1_1.rst``)
gave SIGNOFF PASS on that layout, but flat timing across the hierarchy,
which times the flow's own extraction, missed setup at the slow corner in
func:

.. code-block:: text

   timing: setup    clk_fast     clk_fast        -0.002  MISS u_feeder.u_halfband.pair[2][1]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_low[25]$_DFF_PP0_/D
   timing: FAIL, 2 of 34 checks miss at the slow corner

The path is the halfband's partial sum, 49 cells deep, with two nets of
0.11 and 0.13 pF on a two-input NAND, which has no larger drive in the kit.
Sign-off extracts it more lightly and read +0.140 ns as the top's worst.

The ECO had found this path and given six of its cells a larger drive,
+0.016 ns on unchanged parasitics. It then legalized the whole top, and the
legalizer moved 91 decap cells, two port buffers and three logic cells, one
decap cell by 88 um, since it found no free place nearer (``DPL-9537``).
After the 29 nets at the moved cells were routed again, setup read
-0.995 ns at ``partial_low[26]``, and the stage discarded its result. Commit ``628908d`` holds every other cell
(``LOCKED``) while the changed cells are legalized, and releases them after.
Three cells then move, by at most 4 um, and 18 nets are routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO before
     - ECO with cells held
   * - cells moved by legalization
     - 96
     - 3
   * - nets routed again
     - 29
     - 18
   * - flow's setup after the ECO, slow corner (ns)
     - -0.995 (discarded, final = ``11_finish``, -0.004)
     - +0.016 (kept)
   * - flat setup, func, slow corner (ns)
     - -0.002 at ``partial_low[25]``
     - +0.018 at ``partial_low[25]``
   * - detailed route violations
     - 0
     - 0

With the held cells, ``make TAPS=6 flat-timing`` passed all 34 and 18
checks at both corners, and ``checks``, ``clock-report``,
``handoff-report``, ``handoff-check`` and ``state-loop`` passed on the
working build. The state loop reads +1.534 ns, against +0.016 ns for the
worst fast path. The 4-tap top's ECO has nothing to mend, and its final
DEF, netlist and SPEF kept their digests. The margin of the halfband path
on the flow's extraction is small. A full sign-off of this layout,
``signoff run signoff/fca_top.toml -D variant=-taps6 --record``, passed and
wrote the derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fca_top-taps6: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.13981 hold_slack_ns=0.079782 power_mw=91.866
            cell_area_um2=6.2911e+05 wire_length_um=2.1141e+06

The figures of the release run are in ``runs/release_1_1.rst``.
