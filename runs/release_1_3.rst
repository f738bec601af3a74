Release 1.3 run
===============

Release 1.3 times every level with the kit's Liberty, gives the partition's
flow, views and flat timing its extraction scaled by corner, proves the
final netlists equal to their RTL, and adds the spectral-inversion ECO of
the 6-tap top. It rests on one ``make signoff`` from a clean checkout of
commit ``82d7a32``, with ``build/`` a link to an empty folder under
``/var/cache``. The run rebuilt the partition and both tops from RTL to GDS
with their hand-off views in both modes, made the ECO on the rebuilt 6-tap
layout with its own views, ran ``signoff run --release`` on
``fca_partition`` with the equivalence of its final netlist, then on
``fca_top`` and ``fca_top-taps6`` side by side, each with its own checks,
then on ``fca_top-invert`` with its own checks beside the feeder bench at 4
to 8 taps. It started at 18:53 and ended at 20:45 UTC on 2026-12-25 and
exited 0.

Release 1.3 was declared before on commits ``ec37675`` and ``7677177``
(Earlier release runs, below), whose ECOs missed their goals on cells added
and nets routed again. Commit ``82d7a32`` differs from ``7677177`` in the
ECO alone: a hand-written cut on the released next state stands in for the
patched netlist's cones, and its placement and routing keep clear of the
macros (``runs/eco_invert.rst``); the partition's and both tops' layouts
came out the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 1 h 52 min
   * - largest process (resident)
     - 6.9 GB
   * - memory in use on the machine, peak of 20 s samples
     - 29.0 GB, with the ECO's sign-off in the working build and CI beside
       parts of the run
   * - stages repeated
     - none, every stage of each level ran once

CI (``bash .ci/run`` in a fresh clone with an empty ``HOME``) ran beside the
run on ``169d3cb``, which adds the ECO's path report and a comment to the
cut: 23 passed, 0 failed, in 8 min 10 s.

Sign-off at the release bars
----------------------------

.. code-block:: text

   SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fca_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-taps6: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-invert: 33 passed; not applicable: rebuilt

At a release each configuration's faults are planted and every figure is
compared with ``runs/signoff.csv``. The lists of checks are in
``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fca_partition
     - fca_top (4 taps)
     - fca_top-taps6
     - fca_top-invert
   * - setup slack, slow corner with OCV (ns)
     - +0.397
     - +0.344
     - +0.222
     - +0.222
   * - hold slack (ns)
     - +0.071
     - +0.064
     - +0.032
     - +0.028
   * - power in the workload (mW)
     - 6.37
     - 83.81
     - 95.49
     - 95.55
   * - static IR drop, worse rail
     - 0.011%
     - 0.177%
     - 0.191%
     - 0.191%
   * - wire length (m)
     - 0.866
     - 1.781
     - 2.104
     - 2.117
   * - checks passed
     - 31
     - 32
     - 32
     - 33, goals met (76 cells added, 136 nets routed again)
   * - faults planted and caught
     - 2 of 2
     - 6 of 6
     - 6 of 6
     - 4 of 4

Own checks
----------

Both tops passed every own check: the four-state reset check on RTL,
synthesized and stitched netlists, scan shift through every chain, the
phase test on RTL and on the routed netlists at the slow, typical and fast
corners, flat timing and the clock report in func and shift at both
corners, the hand-off report, the hand-off check, the hand-off table, the
strict antenna deck (no ratio over 200), the state loop (4 taps +1.552 ns,
6 taps +1.527 ns) and the equivalence of the final netlist with its RTL
(1,815 points in 21 s at 4 taps, 2,371 in 22 s at 6, equivalent). The
partition's final netlist is equivalent to its RTL (984 points, 8 s). The
feeder bench passed at 4 to 8 taps.

The ECO passed every own check as well: the reset check, the scan shift
through the lengthened chains with its chain trace and register census, the
phase test at the three corners, flat timing and the clock report in func
and shift at both corners (worst setup +0.139 ns on the flow's extraction,
worst hold +0.027 ns), the hand-off report, the hand-off check (its
abstract against the 6-tap top's), the hand-off table, the strict antenna
deck, the state loop (+1.527 ns) and the equivalence of its final netlist
with the patched RTL (2,371 points in 23 s, where the ECO of ``7677177``
took 194 s). The feeder bench's inversion scenario passed at 4 to 8 taps.

Earlier release runs
--------------------

Release run of ``7677177``. A clean ``make signoff`` from 15:17 to 17:23
UTC on 2026-12-25 (2 h 06 min, largest process 7.0 GB, machine peak
22.6 GB with CI beside its first 10 minutes) gave the same verdicts and
figures on ``fca_partition``, ``fca_top`` and ``fca_top-taps6``, and
SIGNOFF FAIL on ``fca_top-invert`` on its goals alone (158 cells added
against 80, 435 nets routed again against 200), whose 32 other checks
passed with +0.048 ns of setup and +0.043 ns of hold, 95.65 mW and 0.192%
of IR drop. That ECO brought in the patched netlist's cones whole and held
the wiring of every net that it did not touch. Every own check passed on the
three tops, and the run exited 2. CI of ``7677177``: 22 passed, 0 failed,
in 9 min 45 s.

First release run, of ``ec37675``. A clean ``make signoff`` from 10:31 to
12:59 UTC on 2026-12-25 (2 h 28 min, largest process 7.5 GB, machine peak
24.2 GB with CI and two mutant proofs beside it) exited 2. It gave the same
verdicts and figures on ``fca_partition``, ``fca_top`` and
``fca_top-taps6``. The ECO's sign-off failed on its goals (158 cells added,
719 nets routed again) with +0.080 ns of setup and +0.041 ns of hold, and
two of its own checks failed in func at the slow corner on the flow's
extraction:

.. code-block:: text

   timing: setup    every        every           -0.065  MISS u_feeder.u_halfband.pair[0][8]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_low[26]$_DFF_PP0_/D
   timing: flat did not pass in func at the slow corner, exit 1
   timing: clocks did not pass in func at the slow corner, exit 1

That path lies outside the ECO: the router moved its neighbouring wires
while it routed the changed nets again. Holding those wires in commit
``b5c6dda`` cured it. CI of ``ec37675``: 22 passed, 0 failed, in 11 min
43 s.

Earlier starts
--------------

Two clean runs were stopped within minutes of their start, from ``690f2b6``
and from ``9ec2ad7``, because the committed hand-off tables still listed the
abstracts of release 1.2: the 6-tap top's and the ECO's hand-off checks
compare their abstracts with the digests those tables give, and both tops'
abstracts changed with the partition's scaled views. Commit ``ec37675``
writes the tables again from the rebuilt layouts. Between the two starts,
``4a7667c`` mended the 6-tap top's route repair, whose own checks failed on
the flow's extraction (``runs/partition_extraction.rst``).

A clean run of ``55fbb07`` was stopped 25 minutes in: the ECO's routing
stopped on a box of the router's report written with spaces inside its
brackets, which its check that every violation has a box did not read.
Commit ``7677177`` reads it (``runs/eco_invert.rst``).

What was not run
----------------

No metal or active fill, and so no density check. ``make
proof-top-mutants`` is not part of ``make signoff``.
