Extraction with the kit's via resistance
========================================

The flow extracts each level with the router's extractor and the platform's
rules file, the same file that sign-off's extraction reads. Its SPEF still
carried far less resistance than sign-off's, and the capacitance factors of
``flow/parasitics.tcl`` stood in for the missing resistance
(``runs/partition_extraction.rst``). This record finds the cause, corrects
it in the flow, and compares both extractions of each level before and
after.

The runs started from the clean release build of ``82d7a32`` with the flow
of the commit named in each section, four router threads. Sign-off ran with
``--only slack,electrical`` into folders of its own.

Cause
-----

Sign-off gives each cut layer of the database the technology LEF's
resistance before it extracts (``signoff help timing``, parasitics;
``signoff help layout``, ir). The flow sourced the platform's RC script,
whose ``set_layer_rc -via`` lines set every via a tenth of the kit's value,
and the router's extractor reads the database's value. The flow's databases
held these values:

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Kit, ohm per cut
     - Flow before, ohm per cut
   * - Cont
     - 22
     - 22
   * - Via1 to Via4
     - 20
     - 2.0
   * - TopVia1
     - 4.0
     - 0.4
   * - TopVia2
     - 2.2
     - 0.22

``make spef-compare`` (``scripts/spef_compare.py``) sums each net group's
resistance and capacitance in both files and counts the group's vias per
cut layer in the DEF. On the release layouts the vias times the difference
per cut explain 99.4 to 99.7% of the observed difference in every group.
The rest is wire resistance, 0.5% of the difference.

The fix
-------

``set_layer_parasitics`` (``flow/common.tcl``) now sources the platform's
script and then gives every cut layer the technology LEF's resistance with
``set_layer_rc -via``, for the estimates of every stage and the extraction
alike, and stops where the database does not hold the kit's value. The
ECO's stage takes the same procedure. The partition's layout changed with
the estimates: the repair and the tree now see the vias' resistance.

Comparison
----------

Resistance in ohm, summed over each group's nets, and sign-off's total
over the flow's. Capacitance at the slow corner, both files scaled by 1.12.
The setup and hold groups are the nets of the 20 worst paths of each check
(``scripts/extraction_compare.tcl`` lists them). The before figures are the
release layouts, the after figures the new layouts with sign-off's
extraction of each.

.. list-table:: ``fca_partition``
   :header-rows: 1

   * - Group
     - R flow, before
     - R sign-off, before
     - Ratio
     - R flow, after
     - R sign-off, after
     - Ratio
     - C ratio before, after
   * - clock nets
     - 41,512
     - 196,931
     - 4.744
     - 166,334
     - 166,848
     - 1.003
     - 0.936, 0.938
   * - 20 worst setup paths
     - 2,096
     - 9,146
     - 4.363
     - 6,812
     - 6,806
     - 0.999
     - 0.954, 0.958
   * - 20 worst hold paths
     - 8,562
     - 27,344
     - 3.194
     - 26,588
     - 26,634
     - 1.002
     - 0.976, 0.974
   * - all nets
     - 613,879
     - 2,750,033
     - 4.480
     - 2,715,106
     - 2,726,108
     - 1.004
     - 0.967, 0.967

.. list-table:: ``fca_top`` (4 taps), the top's own nets
   :header-rows: 1

   * - Group
     - R flow, before
     - R sign-off, before
     - Ratio
     - R flow, after
     - R sign-off, after
     - Ratio
     - C ratio before, after
   * - clock nets
     - 72,638
     - 367,083
     - 5.054
     - 381,480
     - 382,932
     - 1.004
     - 0.912, 0.911
   * - 20 worst setup paths
     - 13,496
     - 51,811
     - 3.839
     - 27,082
     - 27,189
     - 1.004
     - 0.948, 0.966
   * - 20 worst hold paths
     - 1,324
     - 2,230
     - 1.684
     - 9,998
     - 10,031
     - 1.003
     - 0.982, 0.938
   * - all nets
     - 1,253,361
     - 5,710,937
     - 4.556
     - 5,686,403
     - 5,710,026
     - 1.004
     - 0.959, 0.958

By layer, the difference lies in the cuts alone. On the partition's
release layout the routing holds 55,655 Via1, 47,661 Via2, 10,040 Via3 and
4,700 Via4 cuts, which explain 1,001,790, 857,898, 180,720 and 84,600 ohm
of the 2,136,153 ohm difference; no net uses Cont, TopVia1 or TopVia2. After
the fix every cut layer holds the same resistance in both files, and the
partition's remaining difference is 11 kohm (0.4%), the top's 24 kohm
(0.4%). Before the fix the top's hold group was its six quarter-clock trunk
nets, since its 20 worst flat hold paths lay inside the partitions; after
it, with the top's file read ahead of the partitions' (Timing across the
hierarchy), the group holds 36 top nets.

Capacitance stays 3 to 6% higher in the flow's file than in sign-off's at
both levels, and the flow's file holds more of it as coupling (60 against
33 pF of the partition's 127 pF). That difference is the extractors' own and
does not move with the resistance.

Mean clock arrival at the partition's quarter registers, in ns, on the
flow's file scaled by its level's factor and on sign-off's file:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow, before
     - Sign-off, before
     - Flow, after
     - Sign-off, after
   * - slow
     - 1.1361 (1.12)
     - 1.1667
     - 1.1273 (1.12)
     - 1.1216
   * - fast
     - 0.4647 (0.78)
     - 0.5147
     - 0.4847 (0.86)
     - 0.4848

Capacitance factors
-------------------

With the resistance right, each factor was read again from the 20 worst
paths of each level (``make extraction-compare``): slack on sign-off's file
less slack on the flow's, minimum, median and maximum, in ns. A positive
figure means the flow reads the path worse than sign-off.

.. list-table:: ``fca_partition``
   :header-rows: 1

   * - Factor
     - Setup, slow
     - Factor
     - Hold, fast
   * - 1.08
     - +0.005, +0.007, +0.013
     - 0.88
     - -0.005, -0.001, 0.000
   * - 1.10
     - +0.013, +0.016, +0.022
     - 0.86, chosen
     - -0.003, 0.000, +0.005
   * - 1.12, chosen
     - +0.023, +0.026, +0.032
     - 0.84
     - -0.002, +0.003, +0.009
   * -
     -
     - 0.82
     - -0.001, +0.005, +0.013

.. list-table:: ``fca_top`` (4 taps)
   :header-rows: 1

   * - Factor
     - Setup, slow
     - Factor
     - Hold, fast
   * - 1.10
     - -0.023, -0.014, +0.080
     - 0.86, chosen
     - -0.009, 0.000, +0.017
   * - 1.12, chosen
     - -0.012, -0.010, +0.111
     - 0.88
     - -0.013, 0.000, +0.014
   * - 1.14
     - -0.008, -0.005, +0.131
     -
     -

Both levels take sign-off's own 1.12 at the slow corner. The fast corner
takes 0.86 where sign-off takes 0.88, because the router's extractor gives
3 to 6% more capacitance: at 0.86 the partition's mean quarter clock
arrival matches sign-off's to 0.1 ps and the median hold path reads the
same on both files. No factor puts every path at or below sign-off's
reading. The partition's scan path ``scan_in[0]`` to ``u_slot.in_phase``
stays 1 to 3 ps better on the flow's file from 0.88 down to 0.82, and the
top's SRAM read paths (``g_state[1]/A_DOUT`` into ``operand[3]``) 5 to 12 ps
better from 1.10 up to 1.14: their residue follows neither factor. The old
factors, 0.78 for the partition and 0.84 for the top, had stood in for the
missing resistance.

Partition views
---------------

The partition's views after the fix against views written by
``13_views.tcl`` from sign-off's parasitics of the same layout
(``FLOW_VIEW_PARASITICS``, a measurement only), read by
``scripts/view_arcs.py`` at a clock slew of 0.1 ns, a data slew of 0.1 ns
and a load of 10 fF, in ns. The before columns are the release views and
the views written from sign-off's parasitics of the release layout.

.. list-table:: Slow corner
   :header-rows: 1

   * - Arc
     - Before
     - Reference, before
     - After
     - Reference, after
     - After less reference
   * - clock pin latency, early
     - 1.053
     - 1.097
     - 1.061
     - 1.057
     - +0.004
   * - clock pin latency, late
     - 1.234
     - 1.263
     - 1.254
     - 1.250
     - +0.004
   * - largest input setup (``cfg_addr[3]``)
     - 6.273
     - 6.226
     - 6.387
     - 6.357
     - +0.030
   * - largest input hold, scan ports aside
     - -0.104
     - -0.057
     - -0.017
     - -0.024
     - +0.007
   * - largest clock to output, late, scan ports aside (``in_ready``)
     - 2.756
     - 2.797
     - 2.880
     - 2.868
     - +0.011
   * - largest clock to output, late (``scan_out[1]``)
     - 3.661
     - 3.682
     - 3.069
     - 3.035
     - +0.035

.. list-table:: Fast corner
   :header-rows: 1

   * - Arc
     - Before
     - Reference, before
     - After
     - Reference, after
     - After less reference
   * - clock pin latency, early
     - 0.449
     - 0.502
     - 0.470
     - 0.471
     - -0.001
   * - clock pin latency, late
     - 0.519
     - 0.579
     - 0.555
     - 0.557
     - -0.001
   * - largest input setup
     - 2.551
     - 2.532
     - 2.449
     - 2.453
     - -0.004
   * - largest input hold, scan ports aside
     - -0.029
     - +0.028
     - +0.030
     - +0.029
     - +0.001
   * - largest clock to output, late, scan ports aside
     - 1.139
     - 1.205
     - 1.227
     - 1.226
     - +0.001
   * - smallest clock to output, early, scan ports aside
     - 0.675
     - 0.728
     - 0.721
     - 0.721
     - 0.000

Before the fix the fast view read hold into the partition 0.057 ns better
than its reference and the clock 0.06 ns early. After it every arc lies
within 5 ps of the reference at the fast corner, and at the slow corner the
view reads setup 30 ps worse, from the factor of 1.12. The slow view's scan
input setup (-0.240 against -0.228 ns) and scan hold (0.643 against
0.648 ns) read 5 to 13 ps better than the reference.

The partition's layout
----------------------

The partition was laid out again by the same flow with the new estimates.
Sign-off reads +0.478 ns of setup and +0.071 ns of hold on it, against
+0.397 and +0.071 ns on the release layout; the flow's ``11_finish`` reads
+0.455 and +0.070 ns. Its own figures are in ``runs/release_1_4.rst``.

Timing across the hierarchy
---------------------------

``make flat-timing-signoff`` times each top flat on sign-off's own
extraction of both levels, and ``make view-timing`` on the partition's
views. Flat timing read the top's SPEF after the partitions', which dropped
the partition side of every port net (706 drivers), and now reads it first.
The worst paths into and out of the partitions, from the release run, are in
``runs/release_1_4.rst``.

Commands
--------

.. code-block:: text

   make spef-compare COMPARE_LEVEL=fca_partition TIMING_AS_BUILT=1 COMPARE_RUN=DIR
   make spef-compare COMPARE_LEVEL=fca_top TIMING_AS_BUILT=1 COMPARE_RUN=DIR
   make extraction-compare COMPARE_LEVEL=fca_partition TIMING_AS_BUILT=1 TIMING_CORNERS=slow COMPARE_RUN=DIR
   make extraction-compare COMPARE_LEVEL=fca_partition TIMING_AS_BUILT=1 TIMING_CORNERS=fast COMPARE_DELAY=min COMPARE_RUN=DIR
   FLOW_VIEW_PARASITICS=SPEF FLOW_VIEW_OUT=LIB (13_views.tcl, by hand, one corner a run)
   python3 scripts/view_arcs.py --diff after,after_ref before=LIB after=LIB after_ref=LIB before_ref=LIB
   signoff run signoff/fca_partition.toml --only slack,electrical --out DIR

Each factor was set in ``flow/parasitics.tcl`` for its run. The comparison
failed, as it must, with a net list naming a net that the SPEF lacks, with
an empty net list, with an unread line in a ``*RES`` section and with the
partition's SPEF against the top's; the view reader failed on a truncated
view, an unknown arc type and a missing table.

Not run or not changed
----------------------

The typical corner was not compared. The top's comparison covers the 4-tap
top; the 6-tap top's extraction was read only through its sign-off slack.
The top's hold group lists top nets only, and the partition nets of the top's
flat hold paths were not compared. The capacitance difference between the
two extractors is left as it is.
