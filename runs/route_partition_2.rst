Partition routing, second run
=============================

The frame sync reaches every slot counter, valid flag and output register of
a partition in one fast period: ``slot_sync`` is launched by a fast register
at the top one fast edge before the quarter edge that samples it. Sign-off
of the layouts of commit ``cb60d9a`` had its worst partition setup slack on
this path, +0.060 ns at the slow corner. This run moves the path's hold delay
to the branches that need it and derives the port's minimum budget again
from the top's launch. Both changes are in the layout built here from
synthesis with ``make gds-partition views-partition``.

Cause
-----

The constraints let ``slot_sync`` change 0.8 ns before the partition's mean
clock arrival, so hold repair at the fast corner must add about 0.7 ns to
every path from the port. The repair pads the first failing driver after the
port, on segments that many branches share, and it resized the port's own
buffer into a delay cell. Each branch then carried the delay of the
shortest one behind the same segment:

.. code-block:: text

     8   34.6677    0.1093    0.2522   27.6244 v rebuffer2201/X (sg13g2_buf_2)
     1    4.2026    0.0646    0.6722   28.2966 v hold4447/X (sg13g2_dlygate4sd3_1)
     1    5.8099    0.0716    0.6531   28.9497 v hold4448/X (sg13g2_dlygate4sd3_1)
     4   17.0022    0.1213    0.1324   29.0820 ^ _13910_/Y (sg13g2_inv_1)
     ...
                                        0.0598   slack (MET)

At the fast corner the three worst setup ends (``out_q[13]``, ``out_q[11]``
and ``out_q[4]``) met hold from ``slot_sync`` by 0.30 to 0.32 ns, three times
the repair's margin. Once the sync was padded at the data pins alone, the
repair put the cascade inputs' delay on the same pins, where they meet the
sync in the output register's multiplexer. A delay cell gives
about 2.4 times its fast-corner delay at the slow corner, so each 0.1 ns of
surplus hold cost about 0.24 ns of setup in a window of 7.407 ns.

The budget itself was too early. It counted the top's sink offset and pin
spread but neither the sync register's clock to output nor the wire from
the top's east edge. In flat timing of the same layouts the sync reached the
nearest partition pin 0.063 ns after that partition's mean clock arrival,
not 0.8 ns before it.

Fix
---

The partition's tree and routing stages now pad the cascade inputs on their
own branches, ahead of the gate where they meet the sync, and then pad each
register behind ``slot_sync`` at its own data pin, one delay cell a round,
to a margin of 0.15 ns. Only then does the general hold repair run, with the
nets and gates of the sync's cone kept out of its reach. In a trial session
it had added 47 cells on sync paths whose ends already met the margin.

The minimum input delay of ``slot_sync`` is now -0.55 ns, derived in the
constraints chapter from the top's measured launch. ``rst_n`` keeps -0.8 ns.

.. list-table::
   :header-rows: 1

   * - Partition layout
     - ``slot_sync`` setup, slow (ns)
     - ``slot_sync`` hold, fast (ns)
     - Sign-off setup, slow (ns)
     - Sign-off hold, fast (ns)
   * - commit ``cb60d9a``
     - +0.060
     - +0.128
     - +0.060 (``slot_sync``)
     - +0.095
   * - pads at the data pins only, budget -0.8
     - +0.269
     -
     - +0.255 (``rst_n``)
     - +0.097
   * - and cascade branches, budget -0.55
     - +0.570
     -
     - +0.479 (``rst_n``)
     - +0.094
   * - and the cone kept from the general repair, margin 0.15 (this run)
     - +0.524
     - +0.097
     - +0.447 (``rst_n``)
     - +0.091

The sync figures are the worst ends from the port, timed one corner a
session on each routed database with sign-off's parasitics. The last row is
``signoff run signoff/fca_partition.toml --only
slack,electrical,placement,routing,antenna``, which passed all five groups:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 33 s
   PASS  routing      6 of 6 items passed, 61 s
   figures: die_area_um2=1.1541e+06 core_area_um2=1.1349e+06 cell_area_um2=2.4426e+05 wire_length_um=8.6574e+05 period_ns=29.628 setup_slack_ns=0.4471 hold_slack_ns=0.091281

The worst sync path now ends at ``out_i[10]`` and carries its own padding:

.. code-block:: text

     1    4.0301    0.1595    0.0845   28.0749 v _15138_/Y (sg13g2_a21oi_1)
     1    1.6411    0.0341    0.3912   28.4661 v hold_pad3834/X (sg13g2_dlygate4sd2_1)
     1    2.3077    0.0282    0.2356   28.7017 v hold_pad3869/X (sg13g2_dlygate4sd1_1)
     ...
                                        0.5238   slack (MET)

Sign-off's worst setup figure is now the recovery of ``rst_n`` at the rate
registers, +0.447 ns, whose -0.8 ns minimum is unchanged. The die is
unchanged at 1,154,050.9 um2. Cell area grew by 2,279 um2 to 244,256 um2
(53.7%), with 354 padding cells and 736 cells of the general repair, against
849 before.

Flat timing
-----------

``make route-top gds-top`` with the new views stopped at global route of the
top, on the halfband's own fast paths:

.. code-block:: text

   Error: 10_route.tcl, 69 flow: setup slack -0.527 ns at global route, past -0.100

The same top flow with the partition views of commit ``cb60d9a`` passed that
step in a scratch build (+0.373 ns). The partition's outline, pins and clock
differ only in antenna figures and by a few picoseconds of latency, so the
top's repair rounds on the global routes are that sensitive. Flat timing was
therefore run on the top of commit ``cb60d9a`` with the new partition
netlist and parasitics (``make flat-timing clock-report TIMING_AS_BUILT=1``).
Every check passed in func and shift at both corners.

.. list-table::
   :header-rows: 1

   * - Flat timing, worst path through ``slot_sync``
     - Before (ns)
     - After (ns)
   * - setup, slow corner
     - +1.884
     - +2.351
   * - hold, fast corner
     - +1.014
     - +0.715
   * - fast to quarter hold, every path, fast corner
     - +0.134
     - +0.123
   * - every hold, fast corner
     - +0.053
     - +0.053

The clock report was met at both corners, with quarter skew across the
hierarchy of 0.170 ns at the slow corner and 0.080 ns at the fast one.

The stop at global route did not recur once the top was built with its own
clock gates and the repair margins of commit ``9303753``. On the final
layouts of commit ``04442c3`` the same query (``report`` of the worst path
through ``u_partition*/slot_sync`` in the flat session of
``scripts/flat_timing.tcl``, func) gave +2.425 ns of setup at the slow
corner and +0.577 ns of hold at the fast corner, both to partition 1's and
partition 0's registers, and the partition's sign-off in the release run
gave +0.524 ns through ``slot_sync`` (``runs/release.rst``).

Not checked
-----------

The top was not rebuilt on the new views, so its sign-off, hand-off views
and GDS still hold the partition of commit ``cb60d9a``. The partition passed
``sdc``, ``clocks``, ``equiv``, ``structure``, ``constrained`` and
``exceptions`` in further partial runs. DRC, LVS, gate-level simulation,
power, IR drop and a full sign-off were not run. The layout flow reads the
kit's Liberty and sign-off the platform's, which read this path about
0.08 ns apart at the slow corner.
