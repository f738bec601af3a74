Release 1.1 runs
================

Release 1.1 adds the top at the planned 6 taps beside release 1.0. This
record gives the ``make signoff`` runs that were made for it, what each
found, and the fix that followed.

Run of commit ``c31b0e3``
-------------------------

One ``make signoff`` from a clean checkout of commit ``c31b0e3``, with
``build/`` a link to an empty folder under ``/var/cache``, from 09:09 to
10:46 UTC on 2026-12-24 (1 h 37 min; largest process 6.7 GB, memory in use
on the machine at most 13.6 GB in 20 s samples; no stage repeated). It
rebuilt the partition and both tops from RTL to GDS with their hand-off
views, and exited 2.

.. code-block:: text

   SIGNOFF PASS fca_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fca_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fca_top-taps6: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
   * - setup slack, slow corner with OCV (ns)
     - +0.447
     - +0.227
     - +0.236
   * - hold slack (ns)
     - +0.091
     - +0.076
     - +0.068
   * - power in the workload (mW)
     - 5.74
     - 80.18
     - 91.19
   * - worst static drop
     - 0.010%
     - 0.167%
     - 0.190%
   * - excepted endpoints
     - 0 of 10,066
     - 190 of 29,314
     - 190 of 30,514
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The 4-tap top's figures are release 1.0's; its hand-off views had release
1.0's digests but for the GDS, which is now written without time stamps.
Every own check of the 4-tap top passed. Of the 6-tap top's own checks, the
four-state reset checks, scan shift, phase test, flat timing, clock report
and hand-off report passed; ``make handoff-check TAPS=6`` failed, because
113 of the 273 pins of the 6-tap abstract stood elsewhere than release
1.0's (``runs/layout_top_taps6.rst``, Pins held to release 1.0's). The run
stopped there, so the 6-tap top's hand-off table, strict antenna deck and
state loop report, and the feeder bench, were not run in it.

Pins held to release 1.0's
--------------------------

Commit ``11afcc2`` holds the 6-tap top's pins to release 1.0's. On its
layout, built in the working build, ``signoff run signoff/fca_top.toml -D
variant=-taps6 --only slack,electrical`` passed (setup +0.140 ns, hold
+0.080 ns) and the abstract comparison passed (273 of 273 pins). No full
sign-off and no clean ``make signoff`` ran on that commit.

Run of commit ``8e9e024``
-------------------------

One ``make signoff`` from a clean checkout of commit ``8e9e024``, with
``build/`` a link to an empty folder, from 15:00 to 16:31 UTC on
2026-12-24 (1 h 30 min; largest process 7.1 GB, memory in use on the
machine at most 13.9 GB in 20 s samples; no stage repeated). It exited 2.

.. code-block:: text

   SIGNOFF PASS fca_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fca_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fca_top-taps6: 31 passed; not applicable: frozen, rebuilt, faults

The 6-tap top gave setup +0.140 ns, hold +0.080 ns, 91.86 mW and a static
drop within the limits, and its record check passed against the rows of
``runs/signoff.csv``. Every own check of the 4-tap top passed again. Of the
6-tap top's, the four-state reset checks, scan shift and the phase test
passed, and flat timing failed at the slow corner in func:

.. code-block:: text

   timing: setup    clk_fast     clk_fast        -0.002  MISS u_feeder.u_halfband.pair[2][1]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_low[25]$_DFF_PP0_/D
   timing: FAIL, 2 of 34 checks miss at the slow corner

Make stopped there, so the 6-tap clock report, hand-off report, abstract
comparison, hand-off table, strict antenna deck and state loop report, and
the feeder bench, did not run. The cause was the ECO, which had found the
path but had been discarded after its legalizer moved 96 cells. Commit
``628908d`` holds the other cells while the ECO legalizes
(``runs/layout_top_taps6.rst``, ECO with the other cells held), which gives
+0.018 ns on that path in flat timing. Its layout was signed off again with
``--record`` in the working build, which wrote the 6-tap rows of
``runs/signoff.csv`` that the release run compares against.

Release run of commit ``3d325de``
---------------------------------

Release 1.1 rests on one ``make signoff`` from a clean checkout of commit
``3d325de``, with ``build/`` a link to an empty folder under ``/var/cache``.
It rebuilt the partition and both tops from RTL to GDS with their hand-off
views, wrote the drop sources of both tops, ran ``signoff run`` on
``fca_partition``, ``fca_top`` and ``fca_top-taps6``, then the project's own
checks on both tops and the feeder bench at 4 to 8 taps. It started at
17:58 and ended at 20:02 UTC on 2026-12-24, and it exited 0. CI of the same
commit ran beside it for its first 9 minutes (``bash .ci/run`` in a fresh
clone with an empty ``HOME``: 17 passed, 0 failed, 9 min 17 s).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 2 h 03 min
   * - largest process (resident)
     - 6.3 GB
   * - memory in use on the machine, peak of 20 s samples
     - 13.3 GB
   * - stages repeated
     - none, every stage ran once

.. code-block:: text

   SIGNOFF PASS fca_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fca_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fca_top-taps6: 31 passed; not applicable: frozen, rebuilt, faults

Each run includes the lock, DRC, LVS and the record check against
``runs/signoff.csv``. The lists of checks are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
   * - setup slack, slow corner with OCV (ns)
     - +0.447
     - +0.227
     - +0.140
   * - hold slack (ns)
     - +0.091
     - +0.076
     - +0.080
   * - cell area (um2)
     - 244,260
     - 579,930
     - 629,110
   * - power in the workload (mW)
     - 5.74
     - 80.18
     - 91.87
   * - worst static drop
     - 0.010%
     - 0.167%
     - 0.201%
   * - excepted endpoints
     - 0 of 10,066
     - 190 of 29,314
     - 190 of 30,514
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The partition's and the 4-tap top's figures are release 1.0's, and their
final DEF, netlist and SPEF have release 1.0's digests.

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
   * - phase test
     - pass
     - pass
   * - flat timing, func and shift, both corners
     - pass, worst setup +0.253 ns
     - pass, worst setup +0.018 ns
   * - clock report, func and shift
     - pass
     - pass
   * - hand-off report, every 2:1 and 4:1 group at both corners
     - pass
     - pass
   * - hand-off views and, at 6 taps, the abstract against release 1.0's
     - pass
     - pass, 273 of 273 pins equal
   * - strict antenna deck on the merged GDS
     - pass, no ratio over 200
     - pass, no ratio over 200
   * - filter state loop
     - +1.646 ns, worst fast path +0.245 ns
     - +1.534 ns, worst fast path +0.016 ns

The feeder bench passed at every accepted tap count:

.. code-block:: text

   feeder: 4 taps, log build/feeder/taps4/bench.log
   bench: 4 taps: throughput 1.0000 samples per fast cycle over 17 frames back to back (2176 cycles); first sample 186 fast cycles after its frame's first IFFT input
   feeder: 4 taps PASS
   feeder: 5 taps, log build/feeder/taps5/bench.log
   bench: 5 taps: throughput 1.0000 samples per fast cycle over 15 frames back to back (1920 cycles); first sample 186 fast cycles after its frame's first IFFT input
   feeder: 5 taps PASS
   feeder: 6 taps, log build/feeder/taps6/bench.log
   bench: 6 taps: throughput 1.0000 samples per fast cycle over 15 frames back to back (1920 cycles); first sample 186 fast cycles after its frame's first IFFT input
   feeder: 6 taps PASS
   feeder: 7 taps, log build/feeder/taps7/bench.log
   bench: 7 taps: throughput 1.0000 samples per fast cycle over 15 frames back to back (1920 cycles); first sample 186 fast cycles after its frame's first IFFT input
   feeder: 7 taps PASS
   feeder: 8 taps, log build/feeder/taps8/bench.log
   bench: 8 taps: throughput 1.0000 samples per fast cycle over 15 frames back to back (1920 cycles); first sample 186 fast cycles after its frame's first IFFT input
   feeder: 8 taps PASS
   feeder: passed at taps 4 5 6 7 8

The hand-off tables of this run are ``runs/handoff.rst`` and
``runs/handoff-taps6.rst``.
