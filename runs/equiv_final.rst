Equivalence of the final netlists
=================================

Sign-off's RTL comparison of the tops pairs registers by name and leaves the
filter's output sample registers (``u_feeder.u_filter.out_sample``) to
20,000 random cycles: 363 of 15,704 points at 4 taps and 418 of 16,650 at
6. ``make equiv-final`` now proves each routed netlist equal to its RTL with
the equivalence checker, so that the whole function, these registers
included, rests on a proof.

The netlist is the one the layout flow writes last (``final.v`` of the top,
and a netlist written from the partition's ``final.odb``), with its scan
chains, clock tree, repair and hold buffers. Before the proof the
``scan_out`` port is removed, together with every fill, decap and antenna
diode cell, and ``scan_en`` and ``scan_mode`` are held at 0. The partitions
and the memories are compared at their pins. The checker proves every output
and every macro pin of the netlist equal to the RTL's from any power-up
state of the netlist, with registers free, which covers whatever the output
sample registers feed. The job for the top lets the checker drop or guess
nothing beyond that.

Runs
----

Every run used copies of the release build's ``build/top``,
``build/top-taps6``, ``build/partition`` and ``build/synth`` and the RTL of
this commit, on 4 threads, one run at a time.

.. list-table::
   :header-rows: 1

   * - Target
     - Removed cells
     - Points compared
     - Registers
     - Result
     - Time
   * - ``make equiv-final-top``
     - 112,055
     - 1,815 (70 outputs, 1,718 macro and partition pins)
     - 4,645
     - equivalent
     - 100 s (23 s in an earlier run of the same job)
   * - ``make TAPS=6 equiv-final-top``
     - 117,172
     - 2,371 (70 outputs, 2,274 pins)
     - 4,775
     - equivalent
     - 22 s
   * - ``make equiv-final-partition``
     - 39,820
     - 984 (112 outputs, 872 pins)
     - 1,489 in the RTL, 1,753 in the netlist
     - equivalent
     - 10 s

The same job without the synthesis hints took 60 s at 4 taps. The job of
``make equiv-top`` on the netlist with its physical cells, which the checker
then drops by itself, passed in 94 s. A run with
registers paired by name stopped after 346 s with 345 points undecided
(``out_sample`` of the filter and the twiddle registers of the IFFT), so
the job pairs none.

Bad input
---------

A copy of the 4-tap ``final.v`` had the ``sg13g2_a21oi_1`` ``_32171_``,
which drives bit 5 of ``out_sample`` through a repair buffer, changed to an
``sg13g2_o21ai_1``. The target failed after 7 min 39 s::

    equivalence: fca_top INCONCLUSIVE in 458 s, 0 points (70 outputs, 1718 box pins), registers 4645 in the RTL and 4645 in the netlist
    equivalence: fca_top: verdict INCONCLUSIVE, exit 2: no relation between the registers was found; ...
    equivalence: fca_top: no point compared

The checker's log names ``out_sample[5]``'s data as the point that differs
and ``_32171_`` as the gate that mends it, but it found no trace to a port
from a free power-up state, so the verdict is no answer (exit 2), not a
difference. The target fails on exit 2 as on exit 1. A missing netlist, a
missing ECO source folder and an unreadable report were also seen to fail.

Open points
-----------

* The proof does not pair registers, so it says nothing of a register whose
  difference no output or macro pin can show.
* Glitches on clocks and resets are not looked for at the top
  (``control_rule: off``), as in ``make equiv-top``.
* Shift mode is not compared, because scan is held off. The scan shift
  simulation covers it.
* The run time at 4 taps varied from 23 s to 100 s between two runs of the
  same job.
* The ECO build passes its own sources and netlist (``make ECO=invert
  TAPS=6 VARIANT=-invert equiv-final-top``). It was not run, because no
  ECO layout existed.
