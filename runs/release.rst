Release run
===========

Release 1.0 rests on one ``make signoff`` from a clean checkout of commit
``04442c3``, with ``build/`` a link to an empty folder under ``/var/cache``.
The run rebuilt both levels from RTL to GDS (synthesis, every stage of both
layout flows, the timing views of both levels and the hand-off), wrote
the top's drop sources, ran ``signoff run`` on ``fca_partition`` and then on
``fca_top``, and then the project's own checks. It started at 04:37 and
ended at 05:39 UTC on 2026-12-24, and it exited 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 1 h 02 min
   * - largest process (resident)
     - 6.2 GB
   * - memory in use on the machine, peak of 20 s samples
     - 12.6 GB, with the CI run of the same commit beside it
   * - stages repeated
     - none, every stage ran once

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fca_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fca_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs include the lock with the outline goals, DRC and LVS, and the
``record`` check against ``runs/signoff.csv``, which the ``--record`` runs
on the same layouts had written (commit ``04442c3``). The full lists of
checks are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top
   * - setup slack, slow corner with OCV (ns)
     - +0.447
     - +0.227
   * - hold slack (ns)
     - +0.091
     - +0.076
   * - die area against the goal (um2)
     - 1,154,051 of 1,165,000
     - 10,005,635 of 10,100,000
   * - cell area (um2)
     - 244,260
     - 579,930
   * - power in the workload (mW)
     - 5.74
     - 80.18, the partitions included
   * - excepted endpoints
     - 0 of 10,066
     - 190 of 29,314
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - worst static drop
     - 0.010%
     - 0.167%

Own checks
----------

Every own check passed in the same run:

.. code-block:: text

   checks: XPROP PASS                  (RTL, synthesized and stitched netlists)
   checks: SCAN PASS                   (partition and top, all 16 chains)
   checks: PHASE PASS
   timing: PASS, 34 checks met at the slow corner    (flat, func)
   timing: PASS, 34 checks met at the fast corner
   timing: PASS, 18 checks met at the slow corner    (flat, shift)
   timing: PASS, 18 checks met at the fast corner
   timing: PASS, every clock within its caps and every slack met in func and shift at both corners
   timing: PASS, every hand-off slack met at the slow corner
   timing: PASS, every hand-off slack met at the fast corner
   handoff-check: PASS
   antenna: 0 markers on 0 gates in 31 rules, accepted up to 220 against 200
   antenna: PASS, 0 gates listed, none over 220

``make handoff-table`` wrote ``runs/handoff.rst`` in the run, which is
committed as written.

Hand-off views
--------------

``make handoff`` built, for each level in ``build/handoff``, the GDS (the
top's with the four partitions), the LEF, Liberty at the slow, typical and
fast corners, the netlist, the SPEF, the SDC of func and of shift, and for
the top ``fca_top_insertion.csv``. ``runs/handoff.rst`` lists each file with
its digest.

Release bars
------------

``signoff run signoff/NAME.toml --release`` ran afterwards on the same
layouts, each with its own ``--out``, and gave SIGNOFF PASS on
``fca_partition`` (30 checks) and ``fca_top`` (31 checks). At a release the
partition's mutants count with the top's bench alone, 26 of 30, which meets
the bar, and the kit's extra DRC rules are left out for designs of over
10,000 cells; the ``make signoff`` runs above include them.

Notes
-----

The top's global route left one gcell edge one track over its adjusted
capacity, with free tracks on the edge, at (3052.8, 1202.4) um in the top's
logic east of the partitions. The crossing of the two channels has none.
Detailed routing finished without violation, and DRC is clean.

The CI command (``bash .ci/run``) ran on the same commit in another clean
checkout with an empty ``HOME`` while this run went on, and passed 14 of 14
steps in about 5 minutes.
