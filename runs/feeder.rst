Feeder bench at 4 to 8 taps
===========================

The feeder bench drives ``fca_top_feeder`` alone through a cycle-exact
scenario and compares every output sample and coefficient read with the
feeder model (feeder datapath chapter, section Model and bench). It used to
be started by hand, with the simulator named in the script. It now runs as
``make feeder-bench``, with the build command taken from the tools' make
include, one log for each tap count in ``build/feeder/tapsN/``, a PASS or
FAIL line for each tap count and a nonzero exit when any fails.

The bench now also measures the throughput. It takes the longest run of
valid frames back to back in the scenario and counts the cycles with
``out_valid`` high from the first sample of the first frame to the last
sample of the last. The run fails unless that window covers at least eight
frames with ``out_valid`` high in every cycle. The latency of every frame
was already checked, because each sample is compared in the cycle where it
must appear.

Runs
----

All runs below are on commit ``37adca2`` with the bench and make changes of
this record, on one machine with 4 threads for each build.

``make feeder-bench`` (every tap count) passed in 7 s::

    bench: 6 taps: throughput 1.0000 samples per fast cycle over 15 frames back to back (1920 cycles); first sample 186 fast cycles after its frame's first IFFT input
    bench: 6 taps: slots valid 32, invalid 9, partial 4; 4407 samples compared, 0 errors; 14 register reads, 0 errors
    feeder: 6 taps PASS
    ...
    feeder: passed at taps 4 5 6 7 8

.. list-table::
   :header-rows: 1

   * - Taps
     - Valid frames back to back
     - Window (fast cycles)
     - Samples per fast cycle
     - Latency (fast cycles)
     - Samples compared
     - Errors
     - Result
   * - 4
     - 17
     - 2176
     - 1.0000
     - 186
     - 4663
     - 0
     - PASS
   * - 5
     - 15
     - 1920
     - 1.0000
     - 186
     - 4407
     - 0
     - PASS
   * - 6
     - 15
     - 1920
     - 1.0000
     - 186
     - 4407
     - 0
     - PASS
   * - 7
     - 15
     - 1920
     - 1.0000
     - 186
     - 4407
     - 0
     - PASS
   * - 8
     - 15
     - 1920
     - 1.0000
     - 186
     - 4407
     - 0
     - PASS

Every tap count also read back 14 coefficient words without error. The
throughput is therefore unchanged from 4 to 8 taps: one sample in every fast
cycle, with the same latency. The 4-tap scenario has two more valid frames
in a row because it writes half the coefficient words and sets
``coef_loaded`` earlier.

CI runs the bench at 4 and 6 taps (``make feeder-bench FEEDER_TAPS="4 6"``),
which took 3 s in a CI run on 4 cores.

Failing runs
------------

``make feeder-bench FEEDER_TAPS="4 6" FEEDER_BREAK=1`` flips
``coef_loaded`` of one frame in the model. Both tap counts failed, and the
target exited with status 2::

    bench: 4 taps: slots valid 33, invalid 8, partial 4; 4535 samples compared, 153 errors; 14 register reads, 0 errors
    feeder: 4 taps FAIL
    bench: 6 taps: slots valid 31, invalid 10, partial 4; 4279 samples compared, 155 errors; 14 register reads, 0 errors
      mismatch slot 21 sample 101 cycle 3036: valid 1 rtl (-107, 310) model (-106, 310)
    feeder: 6 taps FAIL
    feeder: failed at taps 4 6

``make feeder-bench FEEDER_TAPS=6 FEEDER_LATENCY_OFFSET=1`` expects every
frame one fast cycle late. The window then takes one cycle past the run of
valid frames, so the throughput check fails as well as the comparison::

    bench: 6 taps: throughput 0.9995 samples per fast cycle over 15 frames back to back (1920 cycles); ...
      throughput window of 1920 cycles at 0.9995, not 1 sample per cycle over 8 frames or more
    bench: 6 taps: slots valid 32, invalid 9, partial 4; 4405 samples compared, 4365 errors; 14 register reads, 0 errors
    feeder: 6 taps FAIL

Not checked
-----------

The bench covers the feeder datapath only, in two states. The frame
assembler and frame buffer are left to the top-level testbench, which is
built at 4 and 6 taps only. Its workload run gave one sample per fast cycle
and a frame latency of 162 fast cycles at both tap counts
(``signoff run signoff/fca_top.toml --only lock,design,bench,coverage,mutants``,
with and without ``-D variant=-taps6``). Nothing was synthesized or laid out
at 5, 7 or 8 taps.
