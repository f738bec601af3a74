Partition extraction scaled by corner
=====================================

The partition's flow, its timing views and flat timing read the
partition's own SPEF at nominal capacitance at every corner, while the
tops read theirs scaled by corner. Unscaled, the file is light at the slow
corner, so the partition's slow view gave the tops arcs that were a little
fast, and its fast view arcs that were a little slow. This record derives
the partition's own factors from its 20 worst paths, makes every timing
session read each level's SPEF with its own factors, and rebuilds the
partition's views and both tops from them. A trial that scaled the
partition's resistance as well is not kept.

The runs started from the clean release build of commit ``74f6422`` with
the flow of commit ``951a573`` and the change below in the working tree,
four router threads and one flow at a time. Sign-off ran with ``--only
slack,electrical``, each run in a folder of its own, on the kit's Liberty.

Comparison and factors
----------------------

``make extraction-compare`` now takes ``COMPARE_LEVEL=fca_partition``,
which times the partition alone on ``constraints/fca_partition.sdc``,
first on the flow's file scaled, then on sign-off's parasitics of the
release run (``build/signoff/fca_partition/parasitics``), then on the
flow's file unscaled. The constraints must be read again after each SPEF.
The partition's fast launch clock takes the quarter registers' mean arrival
as a number when the constraints are read, and kept from the flow's file it
put the worst path 0.03 ns away from sign-off's own figure. Read again, the
worst path reads +0.39653 ns on sign-off's parasitics, exactly sign-off's
figure.

Each factor is the one nearest nominal, in steps of 0.02, at which every
one of the 20 worst paths reads at or below its slack on sign-off's
parasitics: setup at the slow corner, hold at the fast corner. Slack is
that on sign-off's parasitics less that on the scaled file, median and
range over the 20 paths, in ns.

.. list-table::
   :header-rows: 1

   * - Slow factor
     - Setup
   * - 1.00 (unscaled)
     - -0.046 (-0.069 to -0.040)
   * - 1.08
     - -0.010 (-0.014 to -0.006)
   * - 1.10
     - -0.002 (-0.005 to +0.007)
   * - 1.12, chosen
     - +0.008 (+0.004 to +0.022)
   * - 1.14
     - +0.017 (+0.013 to +0.037)

.. list-table::
   :header-rows: 1

   * - Fast factor
     - Hold
   * - 1.00 (unscaled)
     - -0.012 (-0.034 to -0.006)
   * - 0.88
     - -0.002 (-0.009 to +0.026)
   * - 0.84
     - +0.001 (-0.005 to +0.037)
   * - 0.80
     - +0.006 (-0.003 to +0.048)
   * - 0.78, chosen
     - +0.009 (+0.002 to +0.054)

The worst setup paths are the recovery of ``rst_n`` into
``u_regfile.rate_nominal[*]`` and ``slot_sync`` into
``u_output.out_i[10]``, both from the top's fast clock:

.. code-block:: text

   timing: path  1 flow   0.389 sign-off   0.396 unscaled   0.444 ns  rst_n -> u_regfile.rate_nominal[18]$_DFFE_PN0P_/RESET_B
   timing: path 11 flow   0.407 sign-off   0.429 unscaled   0.497 ns  slot_sync -> u_output.out_i[10]$_DFF_PN0_/D

The worst hold paths run from ``slot_sync`` and into the elastic buffer's
data inputs:

.. code-block:: text

   timing: path  1 flow   0.017 sign-off   0.071 unscaled   0.078 ns  slot_sync -> u_farrow.first_valid$_DFF_PN0_/D
   timing: path  3 flow   0.065 sign-off   0.071 unscaled   0.080 ns  u_ingress.ingress_sample[0]$_DFFE_PN0P_/Q -> u_buffer.u_macro/A_DIN[0]

On the nets above 5 fF of these paths, sign-off's capacitance is 0.979
(0.935 to 1.006) of the scaled file's at the slow corner and 1.042 (0.979
to 1.151) at the fast corner. The partition takes 1.12 at the slow corner,
as the tops do, and 0.78 at the fast corner, against the tops' 0.84.

The fast factor lies so far below sign-off's 0.88 because the residue is
resistance, not capacitance. The router's file has about half of sign-off's
resistance, which slows the partition's clock tree at sign-off. The
registers' mean clock arrival reads 1.136 ns on the file scaled by 1.12
against 1.167 ns on sign-off's parasitics, and 0.465 ns at the fast corner
(0.78) against 0.515 ns. In a trial copy with the resistance doubled, the
tops' factors of 1.12 and 0.84 gave 0.374 ns of setup and 0.069 ns of hold
against sign-off's 0.397 and 0.071 ns, with the mean arrivals within
0.012 ns. The trial at the end of this record followed from this.

The change
----------

* ``flow/parasitics.tcl`` (formerly ``flow/top/parasitics.tcl``) holds the
  factors by level, the top's unchanged, and its procedures take the level.
  The copy of a scaled file is renamed into place once written.
* The partition's ``11_finish``, ``13_views`` and ``14_shift_views`` read
  the SPEF scaled for each corner of the session.
* Flat timing reads the partition's SPEF scaled as well, from a copy in
  ``build/timing/fca_partition/``. The hand-off constraints
  (``scripts/handoff_sdc.tcl``), their check (``scripts/handoff_sdc_check.tcl``)
  and the SDF of the phase test (``scripts/write_sdf.tcl``) read each level's
  hand-off SPEF scaled by its own factors from a private copy.
* ``extraction_compare.tcl`` logs the quarter registers' mean clock
  arrival on each reading.
* Make hashes ``flow/parasitics.tcl`` into the partition stages that read
  the SPEF and into every top stage.

Failures on the way
-------------------

The partition's layout did not change: ``make route-partition
views-partition`` ran ``11_finish`` and the views again, and ``final.def``,
``final.spef``, the LEF and the GDS came out byte for byte as released. The
typical views are unchanged. Both tops were laid out again from the
floorplan, since their inputs hold the partition's views.

The 4-tap top stopped in ``10_route`` with ``flow: partition clock lag not
reached``. Its slow partition view now gives 0.03 ns more clock-tree delay,
and the lag between the top's and the partitions' registers fell between
two settings of the root delay buffer:

.. code-block:: text

   flow: slow top registers at 1.633 ns, partition registers at 2.025, lag 0.392
   flow: slow top registers at 1.772 ns, partition registers at 2.009, lag 0.237

One buffer moves the lag by up to 0.16 ns, more than the window of
0.3 +- 0.06 ns is wide, and the loop took the same buffer in and out for
its 40 rounds. ``balance_partition_clock`` now keeps the nearer of the two
readings once a step has crossed the target (0.237 ns, one buffer).

The 4-tap top then missed setup at sign-off by 0.0002 ns, from the state
memory's read data ``g_state[0]/A_DOUT[15]`` into ``operand[1][15]``. Its
read buffer ``rebuffer11925`` (``sg13g2_buf_1``) drove 186 fF with a 1.18 ns
edge. At ``11_finish`` that net held 0.089 pF and its path had more than
0.357 ns. The setup ECO mended ``operand[1][13]``, whose buffer drove
0.197 pF, and the router, rerouting those two nets, took the neighbour's
net to 0.164 pF. ``12_eco`` now repeats its pass on the extracted layout,
up to three times (``eco_passes``), and keeps the best one. The second pass
gave the 4-tap top +0.327 ns in the flow.

The 6-tap top missed setup at sign-off by 0.001 ns on the halfband's
partial sum, ``pair[2][6]`` to ``partial_low[26]``. The ECO was no help
there: each pass lengthened other halfband nets (one from 0.028 to
0.149 pF), the passes read -1.075, -0.870 and -0.784 ns in the flow against
-0.214 ns before, and the layout of ``11_finish`` was kept. On the path a
repair buffer, ``rebuffer17829`` (``sg13g2_buf_1``), drove 98.5 fF in
0.50 ns. The 6-tap top's load limit of 0.5 ns of drive on the global routes
now holds data buffers too, not only logic gates, clock nets aside. The
6-tap top's ``11_finish`` then read -0.059 ns in the flow and +0.115 ns at
sign-off. The 4-tap top, which has no such limit, gave the same
``final.def`` again.

Results
-------

Partition views, read from the tables at a clock slew of 0.1 ns, a data
slew of 0.1 ns and a load of 10 fF, in ns. The reference column is a view
written by ``13_views`` from sign-off's parasitics of the same corner, as a
measure only.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, before
     - Slow, after
     - Slow, reference
     - Fast, before
     - Fast, after
     - Fast, reference
   * - largest input setup
     - 6.182 (``cfg_wdata[8]``)
     - 6.273 (``cfg_addr[3]``)
     - 6.226
     - 2.603 (``cfg_wdata[8]``)
     - 2.551
     - 2.533
   * - largest input hold, scan ports aside
     - -0.118 (``in_sample[22]``)
     - -0.104
     - -0.057
     - -0.017 (``in_sample[22]``)
     - -0.029
     - +0.028
   * - largest input hold (``scan_in[1]``)
     - 0.622
     - 0.638
     - 0.664
     - 0.300
     - 0.286
     - 0.331
   * - largest clock to output, late (``scan_out[1]``)
     - 3.529
     - 3.662
     - 3.682
     - 1.520
     - 1.418
     - 1.506
   * - largest clock to output, late, scan ports aside (``in_ready``)
     - 2.710
     - 2.756
     - 2.797
     - 1.174
     - 1.139
     - 1.205
   * - smallest clock to output, early (``cfg_fwd_wdata[8]``)
     - 1.596
     - 1.635
     - 1.668
     - 0.702
     - 0.675
     - 0.728
   * - clock-tree path, early and late
     - 1.020, 1.201
     - 1.050, 1.234
     - 1.085, 1.263
     - 0.473, 0.545
     - 0.449, 0.519
     - 0.500, 0.579

The shift views moved alike. The hand-off func SDC gives the virtual
``clk_fast`` the latencies 1.1361, 0.7124 and 0.4647 ns (slow, typical,
fast), against 1.1053, 0.7124 and 0.4886 ns before.

Sign-off, worst setup (recovery included) at the slow corner and worst hold
at the fast corner, func, in ns. The before figures are those of the
release layouts on the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - ``fca_partition``
     - +0.397
     - +0.397
     - +0.071
     - +0.071
   * - ``fca_top``
     - +0.304
     - +0.344
     - +0.063
     - +0.064
   * - ``fca_top-taps6``
     - +0.202
     - +0.115
     - +0.040
     - +0.012

The 6-tap top's figures above are those of its first rebuild. Its repair
rounds on the global routes read -0.249, +0.246 and +0.087 ns, the last
round's routes undoing part of the second's repair, and its routed layout
then read -0.059 ns of setup and -0.036 ns of hold in the flow. The hold
ECO that mended the coefficient memory's inputs was thrown away because
setup stood below zero. Commit ``4a7667c`` stops the rounds once setup holds
0.2 ns and keeps a hold ECO that loses no setup. The 6-tap top then reads
+0.139 ns of setup and +0.036 ns of hold in the flow, and +0.222 ns and
+0.032 ns at sign-off; the 4-tap top, whose first round holds +0.449 ns,
gives the same final DEF.

The 4-tap top's worst setup path is ``g_state[0]/A_DOUT[16]`` to
``operand[1][0]``, and its worst hold ``access_wdata[23]`` into the
coefficient memory. The 6-tap top's are ``pair[0][8]`` to
``partial_low[23]`` and ``access_wdata[17]`` into the coefficient memory's
``A_DIN[17]``, which the flow read at +0.031 ns. The partition's layout is
unchanged, so its sign-off figures are too. Flat timing of the 4-tap top in
func (``make flat-timing TIMING_MODES=func``) passed at both corners, with
+0.327 ns of setup at the slow corner and +0.065 ns of hold at the fast
corner, on a partition path into the elastic buffer. The top's comparison
with the constraints read again (``make extraction-compare
COMPARE_RUN=FOLDER`` on the new 4-tap layout and its sign-off run) read
its worst path at +0.344 ns on sign-off's parasitics, exactly sign-off's
figure. Over the 20 worst paths sign-off read +0.015 ns better than the
scaled file in the median (-0.032 to +0.094 ns).

Resistance, a trial not kept
----------------------------

The capacitance factors leave the partition's clock tree short, because
the router's file carries about half of sign-off's wire resistance. With a
fast factor of 0.78, a hold check from a top into the partition reads up to
0.057 ns better on the fast view than on a view written from sign-off's
parasitics (largest functional input hold -0.029 ns against +0.028 ns).
A trial scaled the partition's ``*R_UNIT`` as well. Its factors came from
the same comparison and from the quarter registers' mean clock arrival
(sign-off 1.1667 ns slow, 0.5147 ns fast): resistance 2.0 with capacitance
1.08 at the slow corner (+0.005 ns median, arrival 1.1674 ns), and 2.2
with 0.76 at the fast corner (+0.015 ns, arrival 0.5112 ns), where no pair
near sign-off's 0.88 kept every path at or below sign-off. The fast view's
largest functional input hold then read +0.023 ns against the reference's
+0.028 ns, and the slow view's input setup 0.027 ns better than the
reference.

.. list-table:: Sign-off with the resistance trial, setup slow and hold fast, ns
   :header-rows: 1

   * - Level
     - Capacitance only
     - With resistance
   * - ``fca_partition``
     - +0.397 / +0.071
     - +0.397 / +0.071
   * - ``fca_top``
     - +0.344 / +0.064
     - +0.423 / +0.046 (shift, ``clk_reg``)
   * - ``fca_top-taps6``
     - +0.115 / +0.012
     - -0.110 / -0.023

The 6-tap top first stopped in ``10_route``: the ``clk_reg`` alignment loop
took the same delay buffer in and out, one buffer moving the registers
0.123 ns against a window of +-0.06 ns, and then passed on buffers it had
removed. ``align_port_clock`` now keeps the nearer setting once a step
crosses the target, as the lag loop does, and the 4-tap top came out byte
for byte the same with it. The 6-tap top then stopped at its setup limit
before detailed routing: its repair rounds on the global routes read
-0.361, +0.180 and -0.309 ns, all on the halfband's ``partial_low`` sums,
since the slower partition view moved the top's registers 0.034 ns later.
With the rounds stopped at +0.15 ns it routed, and failed sign-off as
above. The trial is not kept: the flow's factors stay at capacitance only,
and the fast view's optimism on hold into the partition is listed as open.

Commands
--------

.. code-block:: text

   make extraction-compare COMPARE_LEVEL=fca_partition TIMING_AS_BUILT=1 TIMING_CORNERS=slow
   make extraction-compare COMPARE_LEVEL=fca_partition TIMING_AS_BUILT=1 TIMING_CORNERS=fast COMPARE_DELAY=min
   make route-partition views-partition                  10 s
   make route-top views-top                               2 min
   make TAPS=6 route-top views-top                        3 min
   make handoff                                           3 min
   make TAPS=6 handoff                                    4 min
   signoff run signoff/fca_partition.toml --only slack,electrical --out DIR
   signoff run signoff/fca_top.toml --only slack,electrical --out DIR
   signoff run signoff/fca_top.toml -D variant=-taps6 --only slack,electrical --out DIR
   make flat-timing TIMING_MODES=func

Each point of the sweep ran once, with its factors set in
``flow/parasitics.tcl`` and a folder of its own.

The comparison failed as it must with ``COMPARE_RUN`` pointing at an empty
folder and with ``COMPARE_LEVEL=partition``.

Not run or not changed
----------------------

The figures above came from ``signoff run --only slack,electrical``; the
release run of the change is in ``runs/release_1_3.rst``. Flat timing ran
in func for the 4-tap top only. ``scripts/state_loop.tcl`` and
``scripts/handoff_insertion.tcl`` still read the top's SPEF unscaled, and
the handed-over SPEF files stay at nominal capacitance. The 6-tap top now
starts detailed routing with one gcell edge a track over its adjusted
capacity, where release 1.2 had none; detailed routing ended without
violations. The top's stage reports of a rejected ECO pass show that pass,
not the layout kept.
