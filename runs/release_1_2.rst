Release 1.2 run
===============

Release 1.2 hands off timing views of both modes, runs the phase test on
the routed netlists, judges every level at the sign-off command's release
bars, and lays out the 6-tap top again for margin. It rests on one ``make
signoff`` from a clean checkout of commit ``3b8147c``, with ``build/`` a
link to an empty folder under ``/var/cache``. The run rebuilt the partition
and both tops from RTL to GDS with their hand-off views in both modes, ran
``signoff run --release`` on ``fca_partition``, then on ``fca_top`` and
``fca_top-taps6`` side by side, each with its own checks, and the feeder
bench at 4 to 8 taps. It started at 01:45 and ended at 03:06 UTC on
2026-12-25.

The run exited 2. Every sign-off run passed and every own check passed, but
``make handoff-table`` failed on both tops, because the sub-make of each
top's own checks took the parent's two job slots and wrote the table before
the clock report that it reads:

.. code-block:: text

   handoff_table: no clock report build/timing/clocks_slow.rpt (make clock-report)
   make[2]: *** [mk/handoff.mk:156: handoff-table] Error 1

``make TAPS=4 handoff-table`` and ``make TAPS=6 handoff-table``, run once
more in the same checkout and build after the run, passed and wrote
``runs/handoff.rst`` and ``runs/handoff-taps6.rst`` as committed. Commit
``f23e1b8`` runs each top's own checks one at a time in their listed order.
No clean ``make signoff`` of that commit was run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 1 h 20 min
   * - largest process (resident)
     - 6.0 GB
   * - memory in use on the machine, peak of 20 s samples
     - 22.9 GB, with CI and another build's checks running beside it
   * - stages repeated
     - none, every stage ran once

CI of commit ``f4d7c99``, which differs from ``3b8147c`` in documents and
a picture only, ran beside the run's first 13 minutes (``bash .ci/run`` in
a fresh clone with an empty ``HOME``): 19 passed, 0 failed.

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
     - +0.227
     - +0.297
   * - hold slack (ns)
     - +0.091
     - +0.076
     - +0.061
   * - cell area (um2)
     - 244,256
     - 579,926
     - 630,520
   * - power in the workload (mW)
     - 6.31
     - 82.43
     - 95.01
   * - worst static drop
     - 0.010%
     - 0.169%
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

The partition's layout and the 4-tap top's are release 1.1's. The 6-tap
top's layout is new (``runs/taps6_margin.rst``). The partition's power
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
   * - phase test, routed netlists with SDF, slow and fast
     - pass; no timing-check violation outside the first 70 ns and the
       reset windows
     - pass; the same
   * - flat timing in func, setup at slow and hold at fast (ns)
     - +0.172 and +0.066
     - +0.085 and +0.039
   * - flat timing in shift, setup at slow and hold at fast (ns)
     - +15.861 and +0.022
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
     - pass, and 273 of 273 pins equal to release 1.0's
   * - hand-off table
     - failed in the run (order), passed run again
     - failed in the run (order), passed run again
   * - strict antenna deck on the merged GDS
     - pass, no ratio over 200
     - pass, no ratio over 200
   * - filter state loop
     - +1.646 ns, worst fast path +0.245 ns
     - +1.669 ns, worst fast path +0.294 ns

Flat timing reads the top's extraction scaled by corner and the partitions'
unscaled, as each level's flow does (``scripts/timing_README.rst``). Each
corner of the gate-level phase test took about four minutes a top, with
the two tops side by side. The feeder bench passed at 4, 5, 6, 7 and 8 taps.

What was not run
----------------

The typical corner of the gate-level phase test, a clean ``make signoff``
of commit ``f23e1b8``, and the figures of a flow whose partition times its
own extraction scaled by corner.
