Phase test
==========

The phase test shows that the half and quarter clocks take the same phase
against ``frame_sync`` after every reset and every resync. It ran with
``make phase`` on the RTL of commit ``23bc693`` (the RTL was last changed in
``38bc07c``), seed 1, and passed. The log is
``build/checks/phase/phase.log``.

What the testbench drives
-------------------------

``tests/phase/phase_tb.sv`` runs the whole ``fca_top`` RTL, the partitions
and the feeder included, with the kit's cell and SRAM models. ``clk`` runs
at 7.407 ns and ``clk_reg`` at 40 ns, and a frame sync comes every 128 fast
cycles, as the modulator bank sends it.

.. list-table::
   :header-rows: 1

   * - Input
     - What the run does
   * - ``rst_n``
     - Asserted for at least five fast cycles and released 128 times, once
       at each fast cycle of the sync period, at one of eight points inside
       the cycle (0.2 ns to 6.5 ns after the edge). Three sync periods are
       checked after each release.
   * - ``frame_sync``
     - After the resets, the sync stream is moved by 1 to 128 fast cycles,
       which gives a resync at each of the 128 frame counter phases (the
       last one in phase). Two sync periods are checked after each move.
   * - ``rst_reg_n``
     - Released once, at the tenth fast edge, and held high for the rest of
       the run.
   * - ``scan_mode``, ``scan_en``
     - Held low for the whole run.

The bench reads the clocks where they are used: ``clk_half`` at the
feeder's clock pin and ``clk_quarter`` at the clock pin of each of the four
partitions, which must agree at every edge.

Independent divider
-------------------

The bench compares every fast edge with its own divider model, which knows
only the port timing of the clocking chapter (section Frame sync). A sync is
a fast edge e0 at which ``frame_sync`` is sampled high after a low sample,
from the third fast edge after ``rst_n`` rises. From e0+2 on, half edges
fall at e0+3+2j and quarter edges at e0+5+4j, until the next sync takes
over. The model reads neither the divider's counter nor its gate enables.

It also checks that no half edge comes while ``rst_n`` is low, that every
fast edge reaches the partitions while they are held in reset, that divided
edges keep their minimum spacing, that the partitions leave reset at e0+4
with ``slot_sync`` high, that ``in_ready`` rises at e0+5, and that
``in_phase`` is 0 in slot 0 and toggles from there.

Result
------

.. code-block:: text

   phase test: expected half edge at e0+3, quarter edge at e0+5
   releasing rst_n at each fast-cycle offset
     128 releases done, 0 mismatches so far
   resyncing at each of the 128 phases
     128 resyncs done, 0 mismatches so far
   resets 128, resyncs 128, syncs 667, quarter edges checked 19184
   first quarter edge after a sync: e0+5 to e0+5
   PHASE PASS

Every one of the 667 syncs put the first quarter edge at e0+5, whether it
followed a reset or moved a running frame.

To see the check fail, ``make phase PHASE_SHIFT=1`` moves the model's first
quarter edge to e0+6. On the same RTL it ended as it must:

.. code-block:: text

   phase test: expected half edge at e0+3, quarter edge at e0+6
     mismatch at 1101000 ns: quarter edge present at e0+5
     mismatch at 1108000 ns: quarter edge missing at e0+6
   PHASE FAIL (37895 mismatches)

What is not covered
-------------------

* ``rst_reg_n`` is never asserted after the start, so the run does not show
  that a register-port reset leaves the divided clocks alone. That reset
  clears only the register side (clocking chapter, section Resets), and the
  top-level testbench runs ``reset_reg`` and ``resets_both`` cover it
  without judging the clock phase.
* ``scan_mode`` stays low. In shift both gates pass every fast edge, which
  the top-level testbench run ``scan_mode`` covers, and flat timing in
  shift (``make clock-report``) measures the bypassed clocks.
* ``rst_n`` is held low for five fast cycles or more, not for the minimum of
  one fast period.
* The run is on RTL only, not on the routed netlist.
