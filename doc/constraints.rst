Constraints
===========

The timing constraints of beijing-fca stand in two files, one for each
level: ``constraints/fca_top.sdc`` and ``constraints/fca_partition.sdc``.
Each file serves every mode. Sign-off names the mode in the environment
variable ``SIGNOFF_MODE`` (``func`` or ``shift``). Synthesis and the layout
flow read the files without it and get the ``flow`` mode, which is the
functional mode with ``scan_en`` left free, so that the shift paths between
scan flops are timed at the functional clocks and get hold repair.

Both files follow the same order: clocks with their uncertainty, on-chip
variation, test controls, port drive and load, then the port budgets, which
count from the mean clock arrival at the registers through
``at_mean_arrival``, and last the exceptions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Modes
   * - ``clk_fast``
     - port ``clk``
     - 7.407
     - 0.223
     - func, flow
   * - ``clk_half``
     - ``u_divider.u_half_gate.u_cell/GCLK``, edges 1, 2 and 5 of ``clk_fast``
     - 14.814
     - 0.445
     - func, flow
   * - ``clk_quarter``
     - ``u_divider.u_quarter_gate.u_cell/GCLK``, edges 1, 2 and 9 of ``clk_fast``
     - 29.628
     - 0.889
     - func, flow
   * - ``clk_reg``
     - port ``clk_reg``
     - 40.0
     - 1.2
     - func, flow
   * - ``clk_fast``, ``clk_reg``
     - ports ``clk`` and ``clk_reg``
     - 40.0
     - 1.2
     - shift

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Cell and
net delays are derated by 5%, early and late.

The divided clocks are declared on the outputs of the two divider gates
(``sg13g2_slgcp_1`` inside ``fca_clock_gate``). A gate passes the fast edge
that follows a cycle in which its enable is high, so each divided clock is one
fast high phase long, and its rising edges fall on fast rising edges. The
half clock therefore takes master edges 1, 2 and 5 and the quarter clock
edges 1, 2 and 9. Both start at time zero with ``clk_fast``, as every quarter
edge is also a half edge. The gate cell has a single timing arc, from
``CLK`` to ``GCLK``, so the timer never traces the divided clocks' latency
through the counter that drives ``GATE``. A ``-combinational`` clock, which an
AND gate or a multiplexer would need, is not used. The generated clocks sit
on a gate after the counter registers, where the clock tree builder accepts
them.

A resync can only remove fast edges from a divided clock, so no divided
period is ever shorter than declared. The assertions ``half_spacing`` and
``quarter_spacing`` in ``fca_top_divider`` check this in every simulation.

In shift mode the tester drives ``clk`` and ``clk_reg`` at 25 MHz from one
source. ``scan_mode`` is held high, so both divider gates pass every fast
edge and the fast clock reaches the half and quarter registers unchanged.
The two shift clocks are timed together, which suits the scan chains, since
each chain holds registers of one clock root.

At the partition the quarter clock is declared on port ``clk``. A virtual
``clk_fast`` of 7.407 ns stands for the top's fast registers that launch
``slot_sync`` and ``rst_n``. After the clock tree is built, its source
latency is set to the mean arrival of the quarter clock at the partition's
registers, so that these two ports count from the same reference as every
other port. A session that holds several corners must name the corner in the
Tcl variable ``arrival_corner``.

Test controls
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
     - flow
   * - ``scan_mode`` (top)
     - 0
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - free, not timed

Outside shift, ``scan_in`` keeps 40% of the fast period at the top and of
the quarter period in a partition, the share that the shift budget gives it.
In func ``scan_en`` disables every scan input. ``scan_out`` keeps the same
40% in func and flow, so that the chains' ends are timed and repaired too.
At the top, port 15 carries the chain of ``clk_reg`` registers and is timed
on ``clk_reg`` with 40% of its period. These budgets stand as ``scan_in*``
and ``scan_out*`` entries in the sign-off configurations.

Top port budgets
----------------

The top's budgets are the specification's and are locked in
``signoff/fca_top.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns), min / max
     - Output delay (ns), min / max
   * - ``in_valid``, ``in_sample``, ``in_channel``
     - ``clk_quarter``
     - 0.0 / 14.8
     -
   * - ``in_ready``, ``in_phase``
     - ``clk_quarter``
     -
     - 0.0 / 14.8
   * - ``out_i``, ``out_q``, ``out_valid``
     - ``clk_fast``
     -
     - 0.0 / 3.3
   * - ``frame_sync``
     - ``clk_fast``
     - 0.0 / 3.7
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 0.0 / 16.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 0.0 / 16.0
   * - every port but the clocks and scan controls, in shift
     - ``clk_fast`` (``reg_*``, ``rst_reg_n`` and ``scan_*[15]`` on
       ``clk_reg``)
     - 0.0 / 16.0
     - 0.0 / 16.0

Every input is driven by ``sg13g2_buf_4`` and every output carries 10 fF.
When timing views of a partition are written, set ``TIMING_VIEWS`` in the
environment. The file then sets no driving cell, because the view would
otherwise count the clock port's driver into every arc.

Partition port budgets
----------------------

A partition sees its ports through the top's wiring, through its
neighbour's outputs, and from a clock pin that is not exactly where the
other copies' clock pins are. Its budgets add these to the top's figures.
The following figures come from the clock and floorplan budgets of the
design plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - spread of the quarter clock between the four partition clock pins
     - 0.30
     - top trunk budget
   * - a port register's offset from its partition's mean arrival
     - 0.225
     - half of the 0.45 ns skew inside a partition
   * - offset between top fast or half sinks and partition sinks
     - 0.50
     - top balance budget
   * - top wiring from the west edge to the ingress pins
     - 1.2
     - about 1 mm of buffered wire along the center channel
   * - top register's clock to output plus wiring to a partition pin
     - 2.0
     - 0.5 for the register, 1.5 for up to 2 mm of buffered wire
   * - wire across the channel between two partitions
     - 0.2
     - 30 um

The neighbour's launch offset on a link between partitions is the pin
spread plus the port register's offset, 0.3 + 0.225 = 0.525 ns, rounded to
0.55 ns where it sets a hold budget.

The partition budgets are then derived as follows, with T the quarter
period (29.628 ns) and U its setup uncertainty (0.889 ns). An output delay
D leaves the partition T - U - D to reach its pin.

* Ingress inputs and outputs take the top's 14.8 ns, the 1.2 ns of top
  wiring and the 0.3 ns pin spread: 16.3 ns. The minimum is the top's 0.0
  less the pin spread: -0.3 ns.
* The output stream (``out_*``) feeds the top's frame assembler, which
  captures it on the next half edge. That edge comes 14.814 ns after the
  quarter edge, less its uncertainty (0.445), the sink offset (0.5), the top
  wiring (1.5) and about 0.3 ns of setup and input gating, so the pin must
  be reached within 12.0 ns. The output delay is T - U - 12.0 = 16.7 ns. The
  minimum is 0.0, because the top repairs hold on its own wires and the
  receiving partition covers the cascade.
* The cascade inputs arrive at most 12.0 ns after the neighbour's edge, plus
  the 0.525 ns launch offset and 0.2 ns of channel: 12.8 ns. They may change
  0.525 ns before this partition's mean edge: -0.55 ns, which the partition's
  own hold repair covers in every copy.
* The configuration inputs (``cfg_*``) come from half registers at the top
  that launch on the half edge between two quarter edges. They arrive at
  14.814 + 0.5 (sink offset) + 0.3 (pin spread) + 2.0 (register and wiring)
  = 17.6 ns, rounded to 17.7 ns. Their minimum is the sink offset and the
  pin spread, -0.8 ns. An outer partition receives them from its neighbour's
  forward outputs, which are registered and arrive much earlier.
* The configuration outputs ``cfg_ack`` and ``cfg_rdata`` are captured by the
  top on the next half edge: 14.814 - 0.445 - 0.5 - 0.3 - 1.5 - 0.3 = 11.77 ns
  to reach the pin, so the output delay is T - U - 11.77, rounded up to
  17.0 ns. The minimum is 0.0.
* The forward outputs (``cfg_fwd_*``) must reach the west neighbour within its
  17.7 ns input budget, less the launch offset and the channel:
  17.7 - 0.525 - 0.2 = 16.975 ns. The output delay is T - U - 16.975, rounded
  up to 11.8 ns. The minimum is 0.0.
* The forward inputs ``cfg_fwd_ack`` and ``cfg_fwd_rdata`` carry the
  neighbour's configuration outputs, within 11.77 + 0.525 + 0.2 = 12.5 ns,
  and change no earlier than -0.55 ns.
* ``slot_sync`` and ``rst_n`` come from fast registers at the top, launched
  one fast period before the quarter edge that samples them. On the virtual
  ``clk_fast`` they arrive 0.5 (sink offset) + 0.3 (pin spread) + 2.0
  (register and wiring) = 2.8 ns after its edge, which leaves the partition
  7.407 - 2.8 less uncertainty, about 3.7 ns, to reach the slot counter and
  every reset pin. The minimum of ``rst_n`` is the sink offset and the pin
  spread, -0.8 ns.
* The minimum of ``slot_sync`` also counts its launch. The sync register
  sits beside the dividers at the top's east edge, far from every partition
  pin, and its clock to output and the buffered wire to the nearest pin take
  at least 0.12 and 0.14 ns at the fast corner (table below). The sync
  therefore changes no earlier than -0.8 + 0.12 + 0.14 = -0.54 ns, taken as
  -0.55 ns. The figure matters because every nanosecond of hold delay that
  the partition adds at the fast corner costs it about 2.4 ns of setup at
  the slow corner, inside a window of one fast period.

.. list-table:: Partition port budgets, func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns), min / max
     - Output delay (ns), min / max
   * - ``in_valid``, ``in_sample``, ``in_channel``
     - ``clk_quarter``
     - -0.3 / 16.3
     -
   * - ``in_ready``, ``in_phase``
     - ``clk_quarter``
     -
     - -0.3 / 16.3
   * - ``cascade_in_valid``, ``cascade_in_i``, ``cascade_in_q``
     - ``clk_quarter``
     - -0.55 / 12.8
     -
   * - ``out_valid``, ``out_first``, ``out_i``, ``out_q``
     - ``clk_quarter``
     -
     - 0.0 / 16.7
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_quarter``
     - -0.8 / 17.7
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_quarter``
     -
     - 0.0 / 17.0
   * - ``cfg_fwd_ack``, ``cfg_fwd_rdata``
     - ``clk_quarter``
     - -0.55 / 12.5
     -
   * - ``cfg_fwd_req``, ``cfg_fwd_write``, ``cfg_fwd_addr``, ``cfg_fwd_wdata``
     - ``clk_quarter``
     -
     - 0.0 / 11.8
   * - ``slot_sync``
     - virtual ``clk_fast``
     - -0.55 / 2.8
     -
   * - ``rst_n``
     - virtual ``clk_fast``
     - -0.8 / 2.8
     -

The launch of ``slot_sync`` was read in the flat timing session
(``scripts/flat_timing.tcl``, fast corner, func mode) on the layouts of
commit ``cb60d9a``, whose partition still had the minimum of -0.8 ns:

.. list-table:: Launch of ``slot_sync`` at the fast corner
   :header-rows: 1

   * - Point
     - Arrival (ns)
   * - clock pin of ``u_sync_control.slot_sync``
     - 0.739
   * - its output, after 0.127 ns
     - 0.866
   * - the nearest partition pin, ``u_partition2/slot_sync``, after 0.145 ns
     - 1.011
   * - mean quarter clock at the registers of ``u_partition2``
     - 0.948

The top thus delivers the sync 0.063 ns after the partition's mean clock
arrival, which leaves about 0.6 ns of the budget in hand for changes to the
top's clock tree. Flat timing checks the budget against the top as built.

In shift mode every partition port but ``clk`` and ``scan_en`` has 0.0 and
16.0 ns on the quarter clock, which is the 25 MHz shift clock there. The
same budgets stand as ``[[timing.port]]`` entries in
``signoff/fca_partition.toml``.

Exceptions
----------

Every exception has its reason in a comment beside it in the SDC. None lies
inside one clock. The fast, half and quarter clocks are timed against each
other without exceptions, so every path between them gets the closest pair
of edges: one fast period from fast to half or quarter, one half period from
half to quarter and from quarter to half. The generated clocks on the two
divider gates are described under Clocks.

The table lists the exceptions of the top in the two sign-off modes. The
endpoint counts are those of sign-off's ``exceptions`` check at the slow
corner, from
``signoff run signoff/fca_top.toml --only sdc,constrained,exceptions,slack,crossings,corners,clocks,electrical,parasitics``
on the top's layout built from commit cb60d9a, which the layout flow
rebuilds unchanged with these constraints. Sign-off adds them up over lines
and modes to 190 excepted endpoints of 29,300 timed ones. With the reset
exceptions as they stood before, the full sign-off of the same layout gave
9,514 of 29,310 (``runs/signoff/fca_top.txt``).

.. list-table::
   :header-rows: 1
   :widths: 18 7 24 9 22 20

   * - Exception
     - Modes
     - Covers
     - Endpoints
     - Why it is safe
     - Backed by
   * - ``set_case_analysis 0`` on ``scan_mode``
     - func
     - The test enables of both divider gates and the bypass select of the
       five reset synchronizers.
     - mode setting
     - ``scan_mode`` is low outside test, so the dividers divide and the
       synchronizers drive the resets.
     - The shift mode times the other value. Every bench run but
       ``scan_mode`` holds it low.
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - The scan enable of all 4,636 registers and the partitions'
       ``scan_en``.
     - mode setting
     - ``scan_en`` is low outside shift.
     - The shift mode times the other value. Sign-off's gate simulation
       holds it low.
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - shift
     - The same pins.
     - mode setting
     - The tester holds both high while it shifts.
     - The scan shift simulation through every chain (``tests/scan``).
   * - ``set_case_analysis 0`` on ``u_partition0/cfg_addr[8]`` and
       ``u_partition2/cfg_addr[8]``
     - func, shift
     - The forward address bit into the two outer partitions.
     - 2 pins
     - An inner partition drives ``cfg_fwd_addr[8]`` with a constant 0,
       and its timing view gives the tied output no arc.
     - ``cfg_fwd_addr = {1'b0, forward_addr}`` in ``fca_part_config``,
       and the partition's ``equiv`` and ``rtl`` sign-off checks.
   * - ``set_max_delay`` of one fast period with
       ``-ignore_clock_latency``, from ``rst_n`` and ``rst_reg_n`` to
       ``u_reset_control.*/RESET_B``
     - func
     - The clears of both stages of ``u_fast_sync`` and ``u_half_sync``
       (from ``rst_n``) and of ``u_reg_sync`` and ``u_reg_to_half_sync``
       (from ``rst_reg_n``).
     - 8 (14 before, and 4,661 in shift, where the tester budget now
       takes its place)
     - Both ports are asynchronous. The second stage resolves a release
       that falls on an edge, and the bound settles the release before the
       next edge.
     - Sign-off ``crossings`` (reset scheme from both ports) and the bench
       runs ``reset_fast``, ``reset_reg`` and ``resets_both``.
   * - ``set_false_path -hold`` on the same paths
     - func, shift
     - The same clears. In shift it also covers the clears of
       ``u_half_to_reg_sync``, which the bypass of ``u_half_sync`` feeds
       from ``rst_n``.
     - 8 in func and 10 in shift (14 and 4,661 before)
     - A removal check means nothing for an asynchronous release into a
       synchronizer.
     - As above.
   * - ``set_max_delay 14.814`` with ``-ignore_clock_latency``, from
       ``clk_reg`` to ``clk_half``
     - func
     - Stage 1 of ``u_request_sync`` and the half side's copy of the held
       request (``access_write``, ``access_addr``, ``access_wdata``).
     - 46
     - The request level crosses through ``fca_sync``. The held request
       loads only while the handshake is idle and stays still until it is
       acknowledged, and the half side copies it only once the level has
       passed both stages.
     - The assertion ``hold_stable`` in ``fca_top_reg_bridge`` (write
       bit, address and write data), sign-off ``crossings`` (synchronizer and qualified
       schemes) and the bench run ``regs``.
   * - ``set_max_delay 14.814`` with ``-ignore_clock_latency``, from
       ``clk_half`` to ``clk_reg``
     - func
     - Stage 1 of ``u_busy_sync`` and ``u_ack_sync``, ``reg_rdata`` and
       the clears of ``u_half_to_reg_sync``.
     - 36
     - The busy and acknowledge levels cross through ``fca_sync``. The
       read data loads no later than the end of the access, a half period
       before the acknowledge level rises, and holds until the next access.
       The half side's reset crosses through a reset synchronizer.
     - The assertion ``rdata_stable`` in ``fca_top_reg_bridge`` (read data
       still while the acknowledge level is high), sign-off ``crossings``
       (synchronizer, qualified and reset schemes) and the bench runs
       ``regs``, ``reset_fast``, ``reset_reg`` and ``resets_both``.
   * - ``set_false_path -hold`` between ``clk_reg`` and ``clk_half``, both
       ways
     - func
     - The same endpoints as the two bounds.
     - 46 and 36
     - The clocks are asynchronous, so no hold relation exists.
     - As for the bounds.

In shift, ``scan_mode`` passes the reset ports straight to the clear of
every register. The ports then take the tester budget of every other shift
port (0.0 and 16.0 ns, ``rst_n`` on ``clk_fast`` and ``rst_reg_n`` on
``clk_reg``), so every clear keeps its recovery and removal checks against
the shift clocks. Only the synchronizers' own clears go without a removal
check. In the run above the worst removal slack in shift is 0.263 ns at the
fast corner, from ``rst_n`` to a register of the IFFT.

The flow mode, which sign-off does not read, keeps the reset bound and its
hold cut from the ports alone, because the layouts were built with them.
With ``scan_mode`` held low they end on the same eight clears and on six
bypass inputs that carry no check. Note that the layout flow's results
change with any change of its constraints, so if you narrow them there,
rebuild the top and run sign-off again. The flow mode also cuts every path
from ``scan_en``, which switches only while the clocks are stopped between
shift and capture.

The write flag and the read data of the register bridge have no assertion
of their own. Sign-off's ``crossings`` check takes their stability as
structure only, and the bench runs check the values that cross.

The partition has no path exception. Its ``scan_en`` is held by case
analysis as at the top, and its ``rst_n`` and ``slot_sync`` are timed as
inputs on the virtual ``clk_fast``, so its sign-off counts no excepted
endpoint.
