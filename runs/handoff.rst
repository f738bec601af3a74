Hand-off timing report
======================

This report is written by ``scripts/handoff_table.py`` from the reports of ``make flat-timing clock-report handoff-report`` on the final layouts built from commit ``cb60d9a``. The top is linked with the partition's netlist in all four copies, with each level's extracted parasitics and ``constraints/fca_top.sdc`` in func mode, one corner a session. Insertion delays are late rising arrivals from the clock pin with 5% derates. Skew in the path groups is the capture insertion delay less the launch insertion delay of the paths in each group.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
     - Skew, slow (ns)
     - Specification's cap (ns)
   * - ``clk_fast``
     - top sinks
     - 1.836 to 1.937
     - 0.781 to 0.836
     - 0.101
     - 3.0
   * - ``clk_half``
     - top sinks
     - 1.738 to 1.882
     - 0.752 to 0.812
     - 0.144
     - 3.0
   * - ``clk_quarter``
     - partition sinks
     - 1.981 to 2.152
     - 0.890 to 0.974
     - 0.144
     - 4.6
   * - ``clk_reg``
     - top sinks
     - 1.813 to 1.836
     - 0.783 to 0.800
     - 0.023
     - 3.0

Path groups
-----------

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Ratio
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Setup (ns)
     - Hold (ns)
   * - slow
     - ``clk_fast`` to ``clk_half``
     - 2:1
     - 1.859 to 1.920
     - 1.790 to 1.847
     - -0.130 to -0.012
     - 0.549
     - 0.612
   * - slow
     - ``clk_half`` to ``clk_fast``
     - 2:1
     - 1.812 to 1.878
     - 1.857 to 1.937
     - -0.007 to 0.124
     - 2.204
     - 0.332
   * - slow
     - ``clk_half`` to ``clk_quarter``
     - 2:1
     - 1.819 to 1.842
     - 1.992 to 2.125
     - 0.160 to 0.295
     - 5.520
     - 2.683
   * - slow
     - ``clk_quarter`` to ``clk_half``
     - 2:1
     - 1.993 to 2.112
     - 1.813 to 1.847
     - -0.293 to -0.152
     - 10.964
     - 0.839
   * - slow
     - ``clk_fast`` to ``clk_quarter``
     - 4:1
     - 1.890 to 1.890
     - 1.981 to 2.152
     - 0.091 to 0.262
     - 2.048
     - 2.461
   * - fast
     - ``clk_fast`` to ``clk_half``
     - 2:1
     - 0.789 to 0.836
     - 0.777 to 0.803
     - -0.051 to 0.015
     - 4.591
     - 0.204
   * - fast
     - ``clk_half`` to ``clk_fast``
     - 2:1
     - 0.784 to 0.811
     - 0.788 to 0.834
     - -0.016 to 0.046
     - 5.098
     - 0.142
   * - fast
     - ``clk_half`` to ``clk_quarter``
     - 2:1
     - 0.785 to 0.798
     - 0.890 to 0.946
     - 0.097 to 0.155
     - 10.420
     - 1.058
   * - fast
     - ``clk_quarter`` to ``clk_half``
     - 2:1
     - 0.891 to 0.938
     - 0.785 to 0.803
     - -0.153 to -0.091
     - 12.950
     - 0.326
   * - fast
     - ``clk_fast`` to ``clk_quarter``
     - 4:1
     - 0.836 to 0.836
     - 0.890 to 0.974
     - 0.055 to 0.138
     - 4.633
     - 0.954
