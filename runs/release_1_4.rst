Release 1.4 run
===============

The work of release 1.4 extracts every level with the kit's via resistance, rebuilds the
partition's views and both tops on that extraction, times each top flat on
sign-off's own extraction of both levels, holds the 6-tap halfband's adder
trees on one side of the state memories, and rebuilds the
spectral-inversion ECO on the new 6-tap layout with its cut bound by query.
Its run is one ``make signoff`` from a clean checkout of commit
``22afa87``, with ``build/`` a link to an empty folder under
``/var/cache``. The run rebuilt the partition and both tops from RTL to GDS
with their hand-off views in both modes, made the ECO on the rebuilt 6-tap
layout with its own views, ran ``signoff run --release`` on
``fca_partition`` with the equivalence of its final netlist, then on
``fca_top`` and ``fca_top-taps6`` side by side, each with its own checks,
then on ``fca_top-invert`` with its own checks beside the feeder bench at 4
to 8 taps. It started at 00:45 and ended at 02:45 UTC on 2026-12-26 and
exited 2, on the phase test below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 2 h 01 min
   * - largest process (resident)
     - 7.2 GB
   * - memory in use on the machine, peak of 20 s samples
     - 31.8 GB, with the first clean run of ``3cf556f`` (Earlier start,
       below) ending beside the first 63 minutes of this one
   * - stages repeated
     - none, every stage of each level ran once

CI (``bash .ci/run`` in a fresh clone with an empty ``HOME``) passed on
``3cf556f``, whose design, layout and checks ``22afa87`` keeps: 23 passed, 0
failed, in about 8 minutes. CI of ``6896bc9``, which adds this record: 23 passed, 0 failed, in about 9 minutes.

Sign-off at the release bars
----------------------------

.. code-block:: text

   SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fca_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-taps6: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-invert: 33 passed; not applicable: rebuilt

At a release each configuration's faults are planted and every figure is
compared with ``runs/signoff.csv``. The lists of checks are in
``runs/signoff_1_4/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
     - fca_top-invert
   * - setup slack, slow corner with OCV (ns)
     - +0.478
     - +0.482
     - +0.234
     - +0.250
   * - hold slack (ns)
     - +0.071
     - +0.042
     - +0.066
     - +0.072
   * - power in the workload (mW)
     - 6.36
     - 83.33
     - 95.07
     - 95.13
   * - static IR drop, worse rail
     - 0.018%
     - 0.192%
     - 0.188%
     - 0.189%
   * - wire length (m)
     - 0.869
     - 1.797
     - 2.176
     - 2.186
   * - checks passed
     - 31
     - 32
     - 32
     - 33, goals met (71 cells added, 134 nets routed again, none moved)

Timing across the hierarchy
---------------------------

Worst slack of each top, in ns, in func, setup at the slow corner and hold
at the fast corner, on the partition's views (``make view-timing``), flat
on the flow's extraction (``make flat-timing``) and flat on sign-off's own
extraction of both levels (``make flat-timing-signoff``). Into: paths that
pass a partition's input pin and end inside a partition. Out: paths that
pass a partition's output pin. Rest: the other paths, flat with those
inside the partitions, on the views the top's own.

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
     - +0.957
     - +0.233
     - +1.406
     - +0.355
     - +0.492
     - +0.057
   * - 4 taps, flat, flow
     - +0.958
     - +0.233
     - +1.404
     - +0.355
     - +0.492
     - +0.057
   * - 4 taps, flat, sign-off
     - +0.980
     - +0.238
     - +1.447
     - +0.374
     - +0.482
     - +0.062
   * - 6 taps, views
     - +1.646
     - +0.146
     - +1.062
     - +0.350
     - +0.217
     - +0.065
   * - 6 taps, flat, flow
     - +1.647
     - +0.146
     - +1.060
     - +0.348
     - +0.217
     - +0.065
   * - 6 taps, flat, sign-off
     - +1.690
     - +0.135
     - +1.075
     - +0.363
     - +0.234
     - +0.070
   * - ECO, views
     - +1.640
     - +0.148
     - +1.068
     - +0.341
     - +0.232
     - +0.071
   * - ECO, flat, flow
     - +1.641
     - +0.148
     - +1.066
     - +0.339
     - +0.232
     - +0.071
   * - ECO, flat, sign-off
     - +1.684
     - +0.137
     - +1.081
     - +0.351
     - +0.250
     - +0.076

In shift, hold into the partitions at the fast corner reads +0.228, +0.259
and +0.267 ns at 4 taps (views, flow, sign-off), +0.136, +0.200 and
+0.190 ns at 6 taps and +0.140, +0.201 and +0.191 ns on the ECO; every
shift setup has more than 15 ns. Every table of the three timings is in
``build/timing*/``; each passed in both modes at both corners.

Own checks
----------

The 4-tap top passed every own check: the four-state reset check on RTL,
synthesized and stitched netlists, scan shift through every chain, the
phase test on RTL and on the routed netlists at the slow, typical and fast
corners, flat timing on the flow's and on sign-off's extraction and timing
on the views in func and shift at both corners, the clock report, the
hand-off report, the hand-off check, the hand-off table, the strict
antenna deck (no ratio over 200), the state loop (+1.639 ns) and the
equivalence of the final netlist with its RTL (1,815 points in 20 s). The
partition's final netlist is equivalent to its RTL (984 points, 8 s). The
feeder bench passed at 4 to 8 taps.

The 6-tap top and the ECO passed the same checks but one (state loop
+1.357 ns on both; equivalence 2,371 points in 17 s and 134 s). The phase
test on their routed netlists failed at the slow corner, and passed at the
typical and fast corners:

.. code-block:: text

   phase test: rst_n asserted at 3109.7 ns
     mismatch at 3119.0 ns: half edge while rst_n is low
   PHASE FAIL (64 mismatches)
   checks: PHASE FAIL, simulator exit 1
   make[2]: *** [mk/checks.mk:247: phase-gates-slow] Error 1

The test samples 3.9 ns after each fast edge and allows a half edge up to
5.0 ns after ``rst_n`` falls (``PHASE_ASSERT_MARGIN``); the edge came
5.4 ns after it. The fast reset leaves its synchronizer
(``u_reset_control.u_fast_sync.stage2``) and reaches ``u_divider``'s
registers through a chain of 25 buffers that the repair stages laid
(``load_slew*``, ``rebuffer*``), 4.36 ns at the slow corner on the flow's
extraction, against 9 buffers and 2.33 ns in release 1.3's 6-tap layout.
The 4-tap top's chain takes 4.00 ns and passes. No stage of the flow bounds
the reset's insertion delay to the dividers, and the 6-tap placement of
this release lengthened the chain. Because of this miss, the run's
``make signoff`` exited 2 and release 1.4 is not declared.

Earlier start
-------------

A clean ``make signoff`` of ``3cf556f`` (23:44 to 01:48 UTC, 2 h 05 min,
largest process 7.6 GB) built the same layouts and gave SIGNOFF PASS on
``fca_partition`` and ``fca_top-invert``, with every figure above, but
SIGNOFF FAIL on both tops on their faults check alone, and the same
phase test miss at 6 taps and on the ECO:

.. code-block:: text

   error frame_sync_moved: the command fails without the fault: handoff-check: FAIL, 1 comparisons with release 1.0's abstract failed
   handoff-check: FAIL  fca_top: release abstract c96c9a4018f7da88 is the one that runs/handoff.rst lists (94eb86c965c5fe66)

The fault's command compares the released abstract's digest with the one
that the committed hand-off table lists, and both tops' abstracts changed
with their new layouts. Commit ``22afa87`` commits the tables that this run
wrote, and changes nothing else.

What was not run
----------------

No metal or active fill, and so no density check. ``make
proof-top-mutants`` is not part of ``make signoff``.
