Faults at a release
===================

At a release, ``signoff run --release`` plants each ``[[fault]]`` with
``release = true`` in a throw-away copy of the project and its build. A
fault is a patch (whose first line says it is a deliberate test bug) or a
build step that damages a built file, and it names an own check as its
command. The command must pass on a clean copy and fail on the faulted one
with the text given in ``says``. The faults of the partition are in
``signoff/fca_partition.faults.toml`` and those of the top in
``signoff/fca_top.faults.toml``, which the two configurations include. The
patches and scripts are in ``tests/faults/``.

Every own check that needs no new layout has one fault, so a release
repeats what was shown once by hand for each of them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Configuration
     - Check
     - What the fault breaks
     - ``says``
   * - ``scan_link_cut``
     - fca_partition
     - ``make scan-partition``
     - The 101st scan data input in the stitched netlist is tied low,
       which cuts chain 1.
     - ``SCAN FAIL (1 of``
   * - ``elastic_buffer_turned``
     - fca_partition
     - ``make check-floorplan-partition``
     - The elastic buffer's memory is flipped to FS in the placed DEF,
       which turns its pin side away from where the check expects it.
     - ``check: FAIL macro elastic buffer``
   * - ``in_ready_reset_removed``
     - fca_top
     - ``make xprop``
     - The partition's ``in_ready`` register loses its reset, so the pin is
       unknown until the first quarter edge after the first sync.
     - ``in_ready is xxxx``
   * - ``quarter_phase_moved``
     - fca_top
     - ``make phase``
     - The quarter divider enables two fast cycles early, so each quarter
       edge after a sync comes at e0+3 instead of e0+5.
     - ``first quarter edge after a sync: e0+3``
   * - ``feeder_model_broken``
     - fca_top
     - ``make feeder-bench-4``
     - ``FEEDER_BREAK`` defaults to 1, so the bench runs with
       ``--break-model`` and one frame's ``coef_loaded`` is flipped in the
       model.
     - ``mismatch slot``
   * - ``scan_link_cut``
     - fca_top
     - ``make scan-top``
     - The 101st scan data input of the top's stitched netlist is tied low,
       which cuts one of its 16 chains.
     - ``SCAN FAIL (1 of``
   * - ``partition_turned``
     - fca_top
     - ``make check-floorplan-top``
     - ``u_partition0`` is flipped to FS in the placed DEF, which moves its
       pins out of the band that the check expects.
     - ``check: FAIL partition u_partition0``
   * - ``frame_sync_moved``
     - fca_top
     - abstract comparison with release 1.0
     - ``frame_sync`` of the 6-tap top's abstract moves 4.2 um along the
       east edge, which only the comparison with release 1.0 can see.
     - ``moved ['frame_sync at``

The ``says`` text is the bench's or the script's own finding, never the
make wrapper's FAIL line, because the wrapper prints that line after a crash
too, and a crash is no catch.

How the faults are run
----------------------

The fca_top configuration runs for both tops, so the 6-tap run plants the
same faults again. Make takes the tap count from ``TAPS``, which the
variant's name does not set, so every fault of the top is planted in the
4-tap top's build except the abstract comparison, which only the 6-tap top
has. The 6-tap run copies the 4-tap top's files through ``needs``.

The abstract comparison runs as the first step of ``make TAPS=6
handoff-check`` alone::

    python3 scripts/handoff_check.py --release build/handoff/fca_top/fca_top.lef \
      --record runs/handoff.rst build/handoff-taps6

The rest of that target also compares the views with the flat clock
reports, which ``make signoff`` writes only after the sign-off runs, so the
whole target fails on a clean copy at that point. The comparison also
checks that ``runs/handoff.rst`` lists the digest of the 4-tap top's
abstract. After a change to the 4-tap layout, that record must be written
again before the fault can pass its clean run.

The fault check copies files of over 1 MB only where the run reads them or
a fault names them in ``needs``, once the project is over 3 GB. The scan
netlist writer and the floorplan checks go through make, which hashes every
layout stage up to the one that they read. A missing stage database would
restart the layout flow in the copy, so ``needs`` lists the synthesized
netlists and the stage databases up to 7_scan_stitch (scan) or 8_place
(floorplan). The top's checks also need every partition database, because
the partition's abstract and timing views are inputs of the top's first
stage. The RTL faults and the comparison need no large file.

Runs
----

``--release`` cannot be combined with ``--only``, so each fault was planted
by hand on 2026-12-24, on the layouts of commit ``f140425`` (the partition
and both tops built and handed off) with the faults of this record added.
For each fault the project was copied to a scratch folder as the fault
check copies it (files up to 1 MB, the tracked files and ``needs``, with
their dates), and the command ran there with ``bash -eo pipefail``. A second
copy took the patch or the build step first. No run restarted a layout
stage or synthesis. Times are wall times on one machine, one fault at a
time, with the tools at 4 threads.

.. list-table::
   :header-rows: 1

   * - Fault
     - Clean run
     - Build step
     - Faulted run
     - Faulted exit
   * - fca_partition ``scan_link_cut``
     - PASS, 0.9 s
     - 0.4 s
     - 1.0 s
     - 2
   * - fca_partition ``elastic_buffer_turned``
     - PASS, 4.8 s
     - 0.1 s
     - 3.7 s
     - 2
   * - fca_top ``in_ready_reset_removed``
     - PASS, 0.2 s
     - patch
     - 0.2 s
     - 2
   * - fca_top ``quarter_phase_moved``
     - PASS, 3.8 s
     - patch
     - 4.3 s
     - 2
   * - fca_top ``feeder_model_broken``
     - PASS, 1.6 s
     - patch
     - 1.2 s
     - 2
   * - fca_top ``scan_link_cut``
     - PASS, 3.7 s
     - 1.0 s
     - 2.9 s
     - 2
   * - fca_top ``partition_turned``
     - PASS, 45.5 s
     - 0.2 s
     - 30.1 s
     - 2
   * - fca_top ``frame_sync_moved``
     - PASS, 0.1 s
     - 0.1 s
     - 0.1 s
     - 1

Each copy took 0.2 s to 0.4 s (up to 425 MB). In a row, the partition's
faults take 12 s and the top's 98 s, copies included. The fault check plants
the faults side by side and runs last, so a release run of the partition
gains about 10 s and each top's run about the top's floorplan check, 76 s
with its clean run. The three runs together should add about 3 minutes to
``make signoff``, whose release 1.1 run took 2 h 03 min.

The faulted runs printed these lines, among others:

.. code-block:: text

   SCAN FAIL (1 of 2 chains, 33 mismatches)
   check: FAIL macro elastic buffer: u_buffer.u_macro MX, pins face north onto 20.0 um of logic
     miss at 7.4 ns (reset): in_ready is xxxx
   first quarter edge after a sync: e0+3 to e0+7
     mismatch slot 21 sample 101 cycle 3036: valid 1 rtl (-130, 716) model (-132, 717)
   SCAN FAIL (1 of 16 chains, 33 mismatches)
   check: FAIL partition u_partition0: MX, mean pin height 2487.3 um in a box from 1381.8 to 2693.5
   handoff-check: FAIL  fca_top: 272 of 273 pins with the same layers and rectangles, moved ['frame_sync at Metal3 (3659.28 1307.36 3660 1307.56), release Metal3 (3659.28 1303.16 3660 1303.36)']

What was not run
----------------

No ``signoff run --release`` ran with these faults, so the sign-off command
itself has not yet planted them. Its first release run does. The 6-tap
run's copies were not made apart from the 4-tap run's, since they run the
same commands on the same files. A project under 3 GB is copied whole,
which only makes each copy slower. The gate-level phase test gets no fault
here, and the phase fault stays on ``make phase``, the RTL run.
