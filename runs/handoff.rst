Hand-off timing report
======================

``make flat-timing clock-report handoff-report`` timed the final layouts built from commit ``e13dc30``: the top linked with the partition's netlist in all four copies, each level's extracted parasitics, ``constraints/fca_top.sdc`` in func mode, one corner a session. Insertion delays are late rising arrivals from the ``clk`` pin (``clk_reg`` for its own registers), with 5% derates. Skew is the capture insertion delay less the launch insertion delay of the paths in each group.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
     - Specification's cap (ns)
   * - ``clk_fast``
     - top sinks
     - 1.725 to 1.822
     - 0.727 to 0.782
     - 3.0
   * - ``clk_half``
     - top sinks
     - 1.616 to 1.755
     - 0.709 to 0.777
     - 3.0
   * - ``clk_quarter``
     - partition sinks, divider included
     - 1.993 to 2.164
     - 0.895 to 0.978
     - 4.6
   * - ``clk_reg``
     - top sinks
     - 1.721 to 1.744
     - 0.740 to 0.756
     - 3.0

Skew within a domain is at most 0.139 ns at the top and 0.144 ns in each partition, and the quarter clock spreads 0.171 ns over the four partitions (limits 0.6 and 0.8 ns).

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
     - 1.760 to 1.792
     - 1.698 to 1.752
     - -0.094 to -0.024
     - 0.579
     - 0.873
   * - slow
     - ``clk_half`` to ``clk_fast``
     - 2:1
     - 1.720 to 1.755
     - 1.736 to 1.822
     - -0.000 to 0.096
     - 2.501
     - 0.381
   * - slow
     - ``clk_half`` to ``clk_quarter``
     - 2:1
     - 1.723 to 1.741
     - 2.004 to 2.137
     - 0.264 to 0.414
     - 5.783
     - 2.707
   * - slow
     - ``clk_quarter`` to ``clk_half``
     - 2:1
     - 2.005 to 2.124
     - 1.698 to 1.753
     - -0.391 to -0.274
     - 11.311
     - 0.944
   * - slow
     - ``clk_fast`` to ``clk_quarter``
     - 4:1
     - 1.760 to 1.786
     - 1.993 to 2.164
     - 0.218 to 0.403
     - 2.248
     - 2.427
   * - fast
     - ``clk_fast`` to ``clk_half``
     - 2:1
     - 0.756 to 0.760
     - 0.743 to 0.777
     - -0.017 to 0.017
     - 4.613
     - 0.293
   * - fast
     - ``clk_half`` to ``clk_fast``
     - 2:1
     - 0.756 to 0.769
     - 0.733 to 0.774
     - -0.031 to 0.018
     - 5.202
     - 0.162
   * - fast
     - ``clk_half`` to ``clk_quarter``
     - 2:1
     - 0.757 to 0.769
     - 0.895 to 0.951
     - 0.126 to 0.189
     - 10.545
     - 1.060
   * - fast
     - ``clk_quarter`` to ``clk_half``
     - 2:1
     - 0.896 to 0.943
     - 0.743 to 0.765
     - -0.184 to -0.137
     - 13.090
     - 0.365
   * - fast
     - ``clk_fast`` to ``clk_quarter``
     - 4:1
     - 0.756 to 0.782
     - 0.895 to 0.978
     - 0.114 to 0.222
     - 4.729
     - 0.945

The fast-to-quarter group holds the partition reset and slot sync. Its recovery and removal slack are 2.041 and 2.551 ns at the slow corner and 4.692 and 0.983 ns at the fast corner. The quarter clock has no register-to-register path to the fast clock.
