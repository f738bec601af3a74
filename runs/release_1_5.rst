Release 1.5 run
===============

The work of release 1.5 mends four faults of the top's RTL at the edges of
``rst_n`` and ``rst_reg_n`` (``runs/resets.rst``), gives the dividers' reset
a branch of its own, lays out the 4-tap top with the 6-tap top's settings
(release 1.0's pin places from the plan, the halfband's adder trees on one
side of the state memories, clear SRAM pin faces and limited gate loads),
and rebuilds the spectral-inversion ECO on the new 6-tap layout with its
patches rebased. Two runs from clean checkouts, each with ``build/`` a link
to an empty folder under ``/var/cache``, make the release.

* Run A, one ``make signoff`` of commit ``ea9af8f``. It rebuilt the
  partition and both tops from RTL to GDS with their hand-off views in both
  modes, made the ECO on the rebuilt 6-tap layout with its own views, ran
  ``signoff run --release`` on ``fca_partition`` with the equivalence of
  its final netlist, then on ``fca_top`` and ``fca_top-taps6`` side by
  side, each with its own checks, then on ``fca_top-invert`` with its own
  checks beside the feeder bench at 4 to 8 taps. It started at 12:23 UTC
  on 2026-12-26 and ended at 15:19 (2 h 56 min, beside run B and development runs), exit 2 on the 4-tap top. ``fca_top`` failed sign-off's clock
  check there (below), and every other configuration passed.
* Run B, of commit ``4563450``, which gives the 4-tap top the 6-tap top's
  pin-face halo and gate load limit (``0094b9f``). It rebuilt the partition
  and both tops, wrote the hand-off of both, ran ``make signoff-partition``
  and the 4-tap top's hand-off table, then ``make signoff-top-4``, sign-off
  at the release bars with every own check. It started at 13:29 and ended
  at 15:09 (1 h 39 min). Its script waited idle from 13:36 to 13:49 on its own
  memory sampler and was restarted from that step.

The partition's and the 6-tap top's final DEF and netlist are the same in
both runs (equal SHA-256), and the ECO, which starts from that 6-tap
layout, was built in run A alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Run A
     - Run B
   * - wall time
     - 2 h 56 min
     - 1 h 39 min, 13 min of it idle
   * - memory in use on the machine, peak of 20 s samples
     - 23.5 GB, with development runs beside it
     - 20.1 GB, with run A beside it
   * - stages repeated
     - none
     - none

CI (``bash .ci/run`` in a fresh clone with an empty ``HOME``) passed on
``ea9af8f`` (23 passed, 0 failed, 565 s of steps) and on ``4563450`` (23
passed, 0 failed, 699 s of steps, beside run A). The largest process of
run A held 6.9 GB.

Sign-off at the release bars
----------------------------

.. code-block:: text

   run A  SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   run A  SIGNOFF FAIL fca_top (not signed off): 31 passed; failed: clocks; not applicable: frozen, rebuilt
   run A  SIGNOFF PASS fca_top-taps6: 32 passed; not applicable: frozen, rebuilt
   run A  SIGNOFF PASS fca_top-invert: 33 passed; not applicable: rebuilt
   run B  SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   run B  SIGNOFF PASS fca_top: 32 passed; not applicable: frozen, rebuilt

At a release each configuration's faults are planted and every figure is
compared with ``runs/signoff.csv``. The lists of checks are in
``runs/signoff_1_5/``, ``fca_top.txt`` from run B and
``fca_top-ea9af8f.txt`` the failed one of run A. There the 4-tap top's
clock check read 0.232 ns of slew at the typical corner on 13 clock pins,
against 0.150 ns: the leaf ``clknet_leaf_178_clk``, driven from beside the
second state memory's clock pin on its bottom edge, also clocked four
halfband registers in the strip above the memory, and its route went round
the memory (0.118 pF of wire). With the 6-tap top's pin-face halo the
worst clock-pin slew of run B is 0.088 ns.

The figures of the 4-tap top are those of run B, the others those of run
A.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
     - fca_top-invert
   * - setup slack, slow corner with OCV (ns)
     - +0.478
     - +0.119
     - +0.240
     - +0.242
   * - hold slack (ns)
     - +0.071
     - +0.050
     - +0.057
     - +0.056
   * - power in the workload (mW)
     - 6.36
     - 84.01
     - 94.29
     - 94.35
   * - static IR drop, worse rail
     - 0.018%
     - 0.179%
     - 0.199%
     - 0.199%
   * - wire length (m)
     - 0.869
     - 1.929
     - 2.132
     - 2.141
   * - clock-pin slew at the typical corner (ns)
     - 0.096
     - 0.088
     - 0.119
     - 0.120
   * - checks passed
     - 31
     - 32
     - 32
     - 33, goals met (71 cells added, 129 nets routed again, none moved)

Timing across the hierarchy
---------------------------

Worst slack of each top, in ns, in func, setup at the slow corner and hold
at the fast corner, on the partition's views (``make view-timing``), flat
on the flow's extraction (``make flat-timing``) and flat on sign-off's own
extraction of both levels (``make flat-timing-signoff``). Into: paths that
pass a partition's input pin and end inside a partition. Out: paths that
pass a partition's output pin. Rest: the other paths.

.. list-table::
   :header-rows: 1

   * - Top, timing
     - Into, setup
     - Into, hold
     - Out, setup
     - Out, hold
     - Rest, setup
     - Rest, hold
   * - 4 taps, views
     - +1.212
     - +0.137
     - +1.243
     - +0.324
     - +0.110
     - +0.065
   * - 4 taps, flat, flow
     - +1.213
     - +0.137
     - +1.243
     - +0.315
     - +0.110
     - +0.065
   * - 4 taps, flat, sign-off
     - +1.210
     - +0.136
     - +1.262
     - +0.313
     - +0.119
     - +0.067
   * - 6 taps, views
     - +1.386
     - +0.186
     - +0.857
     - +0.332
     - +0.216
     - +0.047
   * - 6 taps, flat, flow
     - +1.386
     - +0.186
     - +0.856
     - +0.332
     - +0.216
     - +0.047
   * - 6 taps, flat, sign-off
     - +1.404
     - +0.186
     - +0.877
     - +0.338
     - +0.240
     - +0.057
   * - ECO, views
     - +1.383
     - +0.188
     - +0.860
     - +0.327
     - +0.219
     - +0.046
   * - ECO, flat, flow
     - +1.383
     - +0.188
     - +0.859
     - +0.327
     - +0.219
     - +0.046
   * - ECO, flat, sign-off
     - +1.399
     - +0.188
     - +0.882
     - +0.333
     - +0.242
     - +0.056

Every table of the three timings is in ``build/timing*/`` of the runs; each
passed in both modes at both corners. The 4-tap top's rows come from run B,
the others from run A.

Own checks
----------

Each top's own checks ran after its sign-off: the reset-crossing check,
the four-state reset check on RTL, synthesized and stitched netlists, scan
shift through every chain, the phase test on RTL and on the routed
netlists at the slow, typical and fast corners, flat timing on the flow's
and on sign-off's extraction and timing on the views in func and shift at
both corners, the clock report, the hand-off report, the hand-off check,
the hand-off table, the strict antenna deck, the state loop and the
equivalence of the final netlist with its RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - 4 taps (run B)
     - 6 taps (run A)
     - ECO (run A)
   * - every own check
     - passed
     - passed
     - passed, with the scan census and the feeder bench's inversion scenario at 4 to 8 taps
   * - phase test on the routed netlists, slow, typical, fast
     - passed, no timing violation at the coefficient memories
     - passed, no timing violation at the coefficient memories
     - passed, no timing violation at the coefficient memories
   * - state loop, slow corner
     - +1.708 ns
     - +1.224 ns
     - +1.210 ns
   * - strict antenna deck
     - no marker
     - no marker
     - no marker
   * - equivalence of the final netlist
     - 1,815 points in 22 s
     - 2,371 points in 21 s
     - 2,371 points in 306 s

The partition's final netlist is equivalent to its RTL in both runs (984
points, 11 s). In run A the 4-tap top of ``ea9af8f``, which failed
sign-off's clock check, passed every own check.

