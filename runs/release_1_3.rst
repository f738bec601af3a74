Release 1.3 run
===============

Release 1.3 times every level with the kit's Liberty, gives the partition's
flow, views and flat timing its extraction scaled by corner, proves the
final netlists equal to their RTL, and adds the spectral-inversion ECO of
the 6-tap top. It rests on one ``make signoff`` from a clean checkout of
commit ``7677177``, with ``build/`` a link to an empty folder under
``/var/cache``. The run rebuilt the partition and both tops from RTL to GDS
with their hand-off views in both modes, made the ECO on the rebuilt 6-tap
layout with its own views, ran ``signoff run --release`` on
``fca_partition`` with the equivalence of its final netlist, then on
``fca_top`` and ``fca_top-taps6`` side by side, each with its own checks,
then on ``fca_top-invert`` with its own checks beside the feeder bench at 4
to 8 taps. It started at 15:17 and ended at 17:23 UTC on 2026-12-25 and
exited 2, on the ECO's goals alone.

Release 1.3 was first declared on commit ``ec37675`` (First release run,
below). Commit ``7677177`` differs from it in the ECO's routing, which now
holds the wiring of every net that it does not touch (``runs/eco_invert.rst``),
and in records; the partition's and both tops' layouts came out the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - wall time
     - 2 h 06 min
   * - largest process (resident)
     - 7.0 GB
   * - memory in use on the machine, peak of 20 s samples
     - 22.6 GB, with CI running beside the run's first 10 minutes
   * - stages repeated
     - none, every stage of each level ran once

CI of commit ``7677177`` (``bash .ci/run`` in a fresh clone with an empty
``HOME``) ran beside the run: 22 passed, 0 failed, in 9 min 45 s.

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

Sign-off at the release bars
----------------------------

.. code-block:: text

   SIGNOFF PASS fca_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fca_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fca_top-taps6: 32 passed; not applicable: frozen, rebuilt
   FAIL  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL fca_top-invert (not signed off): 32 passed; failed: goals; not applicable: rebuilt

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
     - +0.048
   * - hold slack (ns)
     - +0.071
     - +0.064
     - +0.032
     - +0.043
   * - power in the workload (mW)
     - 6.37
     - 83.81
     - 95.49
     - 95.65
   * - static IR drop, worse rail
     - 0.011%
     - 0.177%
     - 0.191%
     - 0.192%
   * - wire length (m)
     - 0.866
     - 1.781
     - 2.104
     - 2.134
   * - checks passed
     - 31
     - 32
     - 32
     - 32, goals failed (158 cells added, 435 nets routed again)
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
(1,815 points at 4 taps, 2,371 at 6, equivalent). The partition's final
netlist is equivalent to its RTL (984 points, 9 s). The feeder bench passed
at 4 to 8 taps.

The ECO passed every own check as well: the reset check, the scan shift
through the lengthened chains with its chain trace and register census, the
phase test at the three corners, flat timing and the clock report in func
and shift at both corners (worst setup +0.075 ns on the flow's extraction,
worst hold +0.022 ns), the hand-off report, the hand-off check (its abstract
against the 6-tap top's), the hand-off table, the strict antenna deck, the
state loop (+1.529 ns) and the equivalence of its final netlist with the
patched RTL (2,371 points, 194 s). The feeder bench's inversion scenario
passed at 4 to 8 taps. The run's only failure is the ECO's goals on cells
added and nets routed again, which stand in ``signoff/pending``
(``runs/eco_invert.rst``).

First release run
-----------------

Release 1.3 was first declared on commit ``ec37675``, from a clean ``make
signoff`` that started at 10:31 and ended at 12:59 UTC on 2026-12-25 (2 h
28 min, largest process 7.5 GB, machine peak 24.2 GB with CI and two
mutant proofs beside it) and exited 2. It gave the same verdicts and
figures on ``fca_partition``, ``fca_top`` and ``fca_top-taps6``. The ECO's
sign-off failed on its goals (158 cells added, 719 nets routed again) with
+0.080 ns of setup and +0.041 ns of hold, and two of its own checks failed
in func at the slow corner on the flow's extraction:

.. code-block:: text

   timing: setup    every        every           -0.065  MISS u_feeder.u_halfband.pair[0][8]$_DFF_PP0_/Q -> u_feeder.u_halfband.partial_low[26]$_DFF_PP0_/D
   timing: flat did not pass in func at the slow corner, exit 1
   timing: clocks did not pass in func at the slow corner, exit 1

That path lies outside the ECO: the router moved its neighbouring wires
while it routed the changed nets again. Holding those wires in commit
``b5c6dda`` cured it. CI of ``ec37675``: 22 passed, 0 failed, in 11 min
43 s.

What was not run
----------------

No metal or active fill, and so no density check. The ECO's footprint goals
stand in ``signoff/pending`` (``runs/eco_invert.rst``). ``make
proof-top-mutants`` is not part of ``make signoff``.
