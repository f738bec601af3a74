Release 1.2 run
===============

Release 1.2 hands off timing views of both modes, runs the phase test on
the routed netlists, judges every level at the sign-off command's release
bars, lays out the 6-tap top again for margin and routes the 4-tap top
within capacity. It rests on one ``make signoff`` from a clean checkout of
commit ``74f6422``, with ``build/`` a link to an empty folder under
``/var/cache``. The run rebuilt the partition and both tops from RTL to GDS
with their hand-off views in both modes, ran ``signoff run --release`` on
``fca_partition``, then on ``fca_top`` and ``fca_top-taps6`` side by side,
each with its own checks, and the feeder bench at 4 to 8 taps. It started
at 05:14 and ended at 06:29 UTC on 2026-12-25 and exited 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 1 h 15 min
   * - largest process (resident)
     - 6.4 GB
   * - memory in use on the machine, peak of 20 s samples
     - 22.9 GB, with CI running beside the run's first 10 minutes
   * - stages repeated
     - none, every stage of each level ran once

CI of commit ``74f6422`` (``bash .ci/run`` in a fresh clone with an empty
``HOME``) ran beside the run's first 10 minutes: 19 passed, 0 failed.

Earlier runs of this release
----------------------------

Release 1.2 was first declared on commit ``3b8147c``. Its clean ``make
signoff`` (01:45 to 03:06 UTC, 1 h 20 min) passed every sign-off run and
every own check, but exited 2: the sub-make of each top's own checks took
the parent's two job slots and wrote the hand-off table before the clock
report that it reads.

.. code-block:: text

   handoff_table: no clock report build/timing/clocks_slow.rpt (make clock-report)
   make[2]: *** [mk/handoff.mk:156: handoff-table] Error 1

Commit ``f23e1b8`` runs each top's own checks one at a time in their
listed order. A clean ``make signoff`` of ``af8236a``, which differs from
``f23e1b8`` in documents only, ran from 03:51 to 05:02 UTC (1 h 12 min,
largest process 5.9 GB, machine peak 23.2 GB) and exited 0 with SIGNOFF
PASS at the release bars on all three configurations, every own check of
both tops and the feeder bench at 4 to 8 taps, on the layouts of
``3b8147c``. Commits ``cedf9db`` and ``f3585c3`` then routed the 4-tap top
on its tracks (``runs/route_top_5.rst``), ``fde35de`` made the netlist
run's timing summary fail an SDF field that is mostly empty, and
``74f6422`` added the typical corner to the phase test, so the release run
above was made again from ``74f6422``.

Sign-off at the release bars
----------------------------

.. code-block:: text

   SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fca_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-taps6: 32 passed; not applicable: frozen, rebuilt

At a release the partition's mutants and coverage count from its own bench
alone, each configuration's faults are planted (``runs/release_faults.rst``)
and every figure is compared with ``runs/signoff.csv``. The lists of checks
are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
   * - setup slack, slow corner with OCV (ns)
     - +0.447
     - +0.337
     - +0.297
   * - hold slack (ns)
     - +0.091
     - +0.090
     - +0.061
   * - cell area (um2)
     - 244,256
     - 579,948
     - 630,520
   * - power in the workload (mW)
     - 6.31
     - 82.42
     - 95.01
   * - worst static drop
     - 0.010%
     - 0.171%
     - 0.188%
   * - excepted endpoints
     - 0 of 10,066
     - 190 of 29,314
     - 190 of 30,514
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - faults planted and caught
     - 2 of 2
     - 6 of 6
     - 6 of 6

The partition's layout is release 1.1's. The 4-tap top's is release
1.1's up to the clock tree, and its routes keep to their tracks
(``runs/route_top_5.rst``). The 6-tap top's layout is new
(``runs/taps6_margin.rst``). The partition's power
comes from its own bench's workload now, and each top counts its four
partitions with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - fca_top (4 taps)
     - fca_top-taps6
   * - four-state reset check, RTL, synthesized and stitched netlists
     - pass
     - pass
   * - scan shift through all 16 chains
     - pass
     - pass
   * - phase test, RTL
     - pass
     - pass
   * - phase test, routed netlists with SDF, slow, typical and fast
     - pass; no timing-check violation outside the first 70 ns and the
       reset windows (70, 811 and 96 before judging, 1,910, 840 and 271 in
       them)
     - pass; the same (292, 227 and 0 before judging, 1,901, 2,196 and 231
       in them)
   * - flat timing in func, setup at slow and hold at fast (ns)
     - +0.307 and +0.073
     - +0.085 and +0.039
   * - flat timing in shift, setup at slow and hold at fast (ns)
     - +15.861 and +0.028
     - +15.861 and +0.039
   * - clock report, func and shift
     - pass
     - pass
   * - hand-off report, every 2:1 and 4:1 group at both corners
     - pass
     - pass
   * - hand-off views of both modes read back, and the shift views against
       flat timing
     - pass
     - pass, and 273 of 273 pins equal to the 4-tap top's
   * - hand-off table
     - pass
     - pass
   * - strict antenna deck on the merged GDS
     - pass, no ratio over 200
     - pass, no ratio over 200
   * - filter state loop
     - +1.851 ns, worst fast path +0.377 ns
     - +1.669 ns, worst fast path +0.294 ns

Flat timing reads the top's extraction scaled by corner and the partitions'
unscaled, as each level's flow does (``scripts/timing_README.rst``). The
feeder bench passed at 4, 5, 6, 7 and 8 taps. The hand-off tables
(``runs/handoff.rst``, ``runs/handoff-taps6.rst``) and the sign-off
excerpts (``runs/signoff/``) are this run's.

What was not run
----------------

A min-field run of the gate-level phase test at the typical corner (its
SDF has no typical value; the max field runs), a clean ``make signoff`` of
the documents' commit that declares this release (it changes no input of
the build), and the figures of a flow whose partition times its own
extraction scaled by corner.
