Release 1.1 runs
================

Release 1.1 is not declared. This record gives the ``make signoff`` run
that was made for it and what it found.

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

After the fix
-------------

Commit ``11afcc2`` holds the 6-tap top's pins to release 1.0's. On its
layout, built in the working build, ``signoff run signoff/fca_top.toml -D
variant=-taps6 --only slack,electrical`` passed (setup +0.140 ns, hold
+0.080 ns) and the abstract comparison passed (273 of 273 pins). No full
sign-off and no clean ``make signoff`` ran on that commit: a clean run was
started and stopped at once, since it could not end within the working
session. Release 1.1 therefore waits for one clean ``make signoff`` of
commit ``11afcc2`` or later.
