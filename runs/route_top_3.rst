Top routing, third run
======================

Three RTL changes reached the top after the second run: the half reset
synchronizer clears from the ``rst_n`` port, the quarter gate passes every
fast edge while the partitions are held in reset, and the halfband's valid
flags became a packed vector indexed from 0. Each moved the placement, and
the layout was rebuilt from synthesis with ``make handoff`` each time.

Halfband sums at global route
-----------------------------

With the divider change the rebuilt top stopped at global route:

.. code-block:: text

   Error: 10_route.tcl, 69 flow: setup slack -0.111 ns at global route, past -0.100

The halfband sums are about 30 cells deep and synthesis sizes them just to
the clock. Synthesis now gives ``clk_fast`` 1.0 ns of extra setup
uncertainty, in place of 0.5 ns. The top grew by 336 cells to 27,373, and
the rebuilt layout met setup by 0.505 ns in the flow, with the state
memory's read path as the worst.

State memory read path
----------------------

After the valid-flag change the extracted layout read -0.016 ns in the flow,
and the ECO stage's upsizing made it -0.730 ns and was dropped. Sign-off
measured the path:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11598 ns (at least 0), u_feeder.u_filter.g_state[1].u_sram.u_macro/A_DOUT[8] to u_feeder.u_filter.operand[3][8]$_DFF_PP0_/D; 3 of 10011 endpoints miss

The memory's clock-to-data is 5.41 ns. The select gate behind it, an
``sg13g2_a22oi_1`` beside the memory, drove 105 fF across band F with a
1.38 ns edge and took 1.10 ns, inside the library's 2.5 ns slew limit, so no
repair touched it. The top's repairs now hold data edges to 0.6 ns
(``data_max_transition`` in the top's settings). The ECO stage also keeps
the routed layout with a warning when it gains nothing, in place of stopping
the build.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, slow (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - second run, before the RTL changes
     - +0.345
     - +0.490
     - +0.063
   * - valid flags packed, no slew limit
     - -0.016
     - -0.116
     - +0.080
   * - valid flags packed, edges held to 0.6 ns
     - +0.277
     - +0.478
     - +0.065

The partition sets no such limit and its layout did not change.
