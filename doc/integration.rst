Integration notes
=================

``fca_top`` is a hard block of 3,660 x 2,733.78 um in IHP SG13G2. It holds
the four partitions in its west half and the frame buffer, IFFT, branch
filter and halfband in its east half. It takes the chip's 135 MHz clock and
the 25 MHz register clock, routes on Metal1 to TopMetal1 and takes its
supplies on TopMetal2. This chapter tells you how to place and connect it,
what it expects at its ports and which views you get. Port functions and the
register map are in the interface chapter, clocks and resets in the clocking
chapter. It covers release 1.0, whose branch filter has 4 taps, and the
derivative top with 6 taps, which takes the same place in the chip (section
The 6-tap top).

Pins and edges
--------------

Every pin stands on the edge that the plan gives it, on Metal2 (south edge)
or Metal3 (east and west edges). The LEF gives the exact positions, and
``make handoff-check`` holds every pin of the LEF to the edge column of the
interface chapter's port table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``in_valid``, ``in_ready``, ``in_sample``, ``in_channel``, ``in_phase``
   * - east
     - ``clk``, ``frame_sync``, ``out_i``, ``out_q``, ``out_valid``
   * - south
     - ``clk_reg``, ``rst_n``, ``rst_reg_n``, ``reg_*``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``

The west pins of partitions 0 and 2 stand beside their partitions. Those of
partitions 1 and 3 continue along the west edge away from the center line,
and their wires follow the channel between the partition columns.

Clock connection and insertion delay
------------------------------------

Connect ``clk`` to the 135 MHz root that also clocks the modulator bank and
the DAC interface, and ``clk_reg`` to the 25 MHz register clock. The two
have no phase relation. The block divides ``clk`` by 2 and by 4 itself with
two clock gates, so the half and quarter clocks start one gate stage after
``clk``. Their sinks count in the insertion delay of ``clk``.

The insertion delay is measured from the clock pin to every register and
memory clock pin, through the partitions' own trees. The specification caps
it at 3.0 ns at the top's sinks and 4.6 ns at the partition sinks, divider
included. The figures below are the earliest and latest rising arrival at
each corner, with the SDC's driving cell on the clock pin and 5% derates,
measured by ``make handoff`` on the hand-off views of the layouts of commit
``04442c3`` in the release run (``fca_top_insertion.csv``). Shift mode gives the same figures,
because the bypassed gates stay in the clock path. Its rows are measured
with the partition's shift views.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - top (fast and half)
     - 1.361 to 1.850
     - 0.864 to 1.182
     - 0.581 to 0.795
   * - ``clk``
     - partitions (quarter)
     - 1.827 to 2.161
     - 1.184 to 1.413
     - 0.816 to 0.980
   * - ``clk_reg``
     - top
     - 1.498 to 1.703
     - 0.933 to 1.069
     - 0.624 to 0.719

Flat timing across the hierarchy (``make clock-report``, same layouts) puts
the latest partition sink at 2.212 ns slow and 1.002 ns fast. In shift,
where every sink of ``clk`` belongs to one clock, their skew is 0.673 ns
slow and 0.341 ns fast, inside the specification's 0.8 ns. The top's
Liberty views of both modes carry the insertion delay as a minimum and
maximum clock-tree path on ``clk`` and ``clk_reg`` at each corner. They are
written without the driving cell. A view has one such path for each clock
pin, so for ``clk`` it covers the top's and the partitions' sinks together,
and the split above is written into ``fca_top_insertion.csv`` beside the
views. ``runs/handoff.rst`` holds these tables as regenerated from the final
layouts.

Frame sync and the quarter phase
--------------------------------

Drive ``frame_sync`` from a register on the same ``clk`` root at the east
edge, with at most 3.7 ns of delay outside the block. The block takes a
rising edge of the sampled ``frame_sync`` as a sync. If the sampling edge is
e0, the first half edge is e0+3 and the first quarter edge e0+5, and every
fourth fast edge after it is a quarter edge. A sync in phase with the
running frame changes nothing. One out of phase flushes the data path, and
``out_valid`` stays low until the first complete frame after it reaches the
output.

The ingress ports at the west edge belong to the quarter clock. Divide your
own clock from the same ``clk`` and reset your divider from the same sync, so
that your quarter edges fall on the block's. Each partition gives the low
bit of its slot counter on ``in_phase``, launched on the quarter clock and 0
in slot 0, so you can check that your divider runs in step. The ingress
budget is 14.8 ns outside the block in each direction, half the quarter
period, because the modulator bank is across the die. The phase test
(``runs/phase.rst``) shows that the first quarter edge falls at e0+5 after
every reset and every resync.

Resets
------

``rst_n`` and ``rst_reg_n`` are asynchronous and active low. You can assert
and release them at any time, from glitch-free sources, because the block
synchronizes each release itself.

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Minimum low time
   * - ``rst_n``
     - the fast, half and quarter logic, the dividers, CONTROL and STATUS
     - one fast period, 7.407 ns
   * - ``rst_reg_n``
     - the register side of the register bridge
     - one ``clk_reg`` period, 40 ns

No clock has to run while a reset is low. You must send a frame sync after
every ``rst_n``. Until it comes the partitions stay in reset with
``in_ready`` low and the divided clocks run at a free phase. The first edge
that can sample the sync is the third fast edge after ``rst_n`` rises. The
coefficient memories keep their contents through both resets. In ``shift`` mode hold both resets high,
because every reset synchronizer then passes its port straight through.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``.

1. Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   hold all four until ``reg_ack`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. Drop ``reg_req``.
4. The block drops ``reg_ack`` at the next ``clk_reg`` edge.

An access to the top's registers is acknowledged 5 to 7 ``clk_reg`` edges
after the edge that accepts it, and one to a partition within 17 edges.
``reg_rdata`` changes only at the edge that raises ``reg_ack``. A
request is not accepted while either side is in reset and waits on the port.
Before you use the feeder output, write the filter coefficients and then set
the coefficients-loaded bit in CONTROL. ``out_valid`` stays low until then.
The interface chapter gives the register map and the outcome of every
collision with a reset.

Scan
----

Every register is on a scan chain, and every chain holds registers of one
clock root. The tester drives ``clk`` and ``clk_reg`` at 25 MHz from one
source, holds ``scan_mode`` high for the whole test and drives ``scan_en``
high to shift and low to capture.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock root
     - Length (registers)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - two in each partition, ports 2p and 2p+1 for partition p
     - ``clk`` through the quarter gate
     - 745 and 744
   * - ``scan_in[10:8]``, ``scan_out[10:8]``
     - top
     - ``clk``
     - 544 each
   * - ``scan_in[14:11]``, ``scan_out[14:11]``
     - top
     - ``clk`` through the half gate
     - 729, 729, 729, 727
   * - ``scan_in[15]``, ``scan_out[15]``
     - top
     - ``clk_reg``
     - 90

The lengths are those of the chain reports of the layouts of commit
``04442c3`` (``7_scan_stitch.chains.rpt`` of each level). A load takes 745
shift cycles, 29.8 us at 25 MHz.

``scan_mode`` drives the test enable of both divider gates, so every edge
of ``clk`` reaches the half and quarter registers in shift and capture. The
partitions' clock gates (``sg13g2_slgcp_1``) take ``scan_en`` as their test
enable, so their branches are clocked while you shift. The top's seven
register clock gates are of the same kind, with the test enable on
``scan_en`` as well.
``scan_en`` and ``scan_mode`` switch only while the clocks are stopped
between shift and capture, so the constraints hold them constant in each
mode and do not time them.

Power
-----

Connect ``VDD`` and ``VSS`` at the die edge. Both are horizontal TopMetal2
straps across the whole die, 6 um wide at a 60 um pitch, and the LEF gives
them as pins at both the west and the east edge. The block's sign-off feeds
them at those strap ends, as your grid meets them there.

The specification allows 3% of static drop on each rail and splits it
between the levels, 1.5% for each, because their drops add. Sign-off of the
layouts of commit ``04442c3`` measured 0.0104% in the partition and 0.167%
(2.01 mV) at the top with the partitions in place. The block therefore uses
0.18% of its 3%. The drop of your own grid up to the strap ends comes on
top. If you hold the block to 3% in total, about 2.8% (34 mV at 1.2 V)
remains for your grid with these layouts.

Port budgets
------------

Budgets are delays outside the block against the named clock, counted from
the mean clock arrival at the block's registers behind the ports. Every
input is driven by ``sg13g2_buf_4`` and every output carries 10 fF. The
minimum delay is 0 ns for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - func: clock, maximum delay
     - shift: clock, maximum delay
   * - ``in_valid``, ``in_sample``, ``in_channel`` (in), ``in_ready``,
       ``in_phase`` (out)
     - ``clk_quarter``, 14.8 ns
     - ``clk_fast``, 16.0 ns
   * - ``out_i``, ``out_q``, ``out_valid``
     - ``clk_fast``, 3.3 ns
     - ``clk_fast``, 16.0 ns
   * - ``frame_sync``
     - ``clk_fast``, 3.7 ns
     - ``clk_fast``, 16.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``clk_reg``, 16.0 ns
     - ``clk_reg``, 16.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_fast``, 2.963 ns
     - ``clk_fast``, 16.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``, 16.0 ns
     - ``clk_reg``, 16.0 ns
   * - ``rst_n``, ``rst_reg_n``
     - asynchronous, release within 7.407 ns inside the block
     - asynchronous, release within 16.0 ns inside the block

In shift ``clk_fast`` is the 25 MHz tester clock on ``clk`` (40 ns), and
the divided clocks do not exist. ``scan_en`` is held at 0 in func and 1 in
shift, and ``scan_mode`` at 0 in func and 1 in shift.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/fca_top`` and ``build/handoff/fca_partition``, and ``make
handoff-check`` reads them as you would (section Checks below). Each file is
named after its level. With ``TAPS=6`` the same targets write and read the
6-tap top's views in ``build/handoff-taps6`` and never write into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
     - Made by
   * - ``LEVEL.gds``
     - the layout. The top's holds the four partitions and the kit's cell
       and SRAM layouts, merged in place
     -
     - ``make gds-top``, ``make gds-partition`` (``flow/merge_gds.py``)
   * - ``LEVEL.lef``
     - the abstract: outline, pins with antenna data, obstructions and
       supply pins (top on TopMetal2, partition on TopMetal1)
     -
     - stage ``14_handoff_slow`` of the top, ``12_abstract`` of the
       partition
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model with the clock-tree paths of each clock pin
     - func at slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
       (SRAMs at -55 C)
     - stages ``14_handoff_CORNER`` of the top and ``13_views_CORNER`` of the
       partition, one corner a session
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typ.lib``,
       ``LEVEL_shift_fast.lib``
     - timing model of the shift mode, with the scan ports' arcs and the
       clock-tree paths through the bypassed divider gates
     - shift at the same three corners
     - stages ``15_shift_views_CORNER`` of the top and
       ``14_shift_views_CORNER`` of the partition, one corner a session
   * - ``LEVEL.v``
     - netlist of the final layout. The top's instantiates
       ``fca_partition`` four times
     -
     - ``scripts/write_netlist.tcl``
   * - ``LEVEL.spef``
     - parasitics of the final layout, as the layout flow extracted them
     - one extraction
     - stage ``12_hold`` of the top, ``11_finish`` of the partition
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of one mode, with mean arrivals and reference pins
       resolved. Each file reads on its own
     - func, shift
     - ``scripts/handoff_sdc.tcl`` from ``constraints/LEVEL.sdc``
   * - ``fca_top_insertion.csv``
     - earliest and latest insertion delay of each clock pin, split into the
       top's and the partitions' sinks
     - slow, typical and fast in func and shift
     - ``scripts/handoff_insertion.tcl``
   * - ``SHA256SUMS``, ``COMMIT``
     - a digest of every file, and the commit of the layouts
     -
     - ``make handoff``

.. note::

   **Commit of the handed-over layouts.** The views come from the layouts
   named in ``build/handoff/COMMIT``. ``make handoff-table`` writes that
   commit and each file's digest into ``runs/handoff.rst``, section Hand-off
   views, which is the record of the final hand-off. The figures in this
   chapter are of commit ``04442c3``, from the release run
   (``runs/release.rst``).

The GDS files are written with zero time stamps in their library and cell
headers, so a GDS merged again from the same DEF has the same digest as the
one that ``make handoff-table`` recorded. You can therefore identify a GDS
by its digest alone.

Parasitics
~~~~~~~~~~

Each level's SPEF is the router's own extraction of the final layout, at
nominal capacitance (``*C_UNIT 1 PF``), and one file serves every corner.
It carries the kit's via resistance, as sign-off's extraction does. Each
level's layout flow, its timing views, flat timing and the hand-off scripts
read it with its capacitance scaled by corner, by the level's own factors
(``flow/parasitics.tcl``). Do the same when you time a level from this file,
for example by changing its ``*C_UNIT`` line to ``1.12 PF`` in a copy of the
file for the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - slow
     - typ
     - fast
   * - ``fca_top``, capacitance
     - 1.12
     - 1.0
     - 0.86
   * - ``fca_partition``, capacitance
     - 1.12
     - 1.0
     - 0.86

Sign-off extracts the layout again with OpenRCX, the same rules file and the
technology LEF's via resistance, and scales its capacitance by 1.12 at the
slow corner and by 0.88 at the fast corner. The two files then agree on
resistance within 0.5%, and the router's capacitance is 3 to 6% above
sign-off's, so the fast corner takes 0.86. ``make extraction-compare
COMPARE_RUN=FOLDER`` compares the two extractions on the twenty worst paths
(``COMPARE_DELAY=min`` for hold, ``COMPARE_LEVEL=fca_partition`` for the
partition alone on its own constraints), and ``make spef-compare`` their
resistance and capacitance by net group. The table gives the slack on
sign-off's parasitics less that on the scaled SPEF, median (range), in ns,
on the layouts of release 1.4 (``runs/extraction_vias.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 4-tap top
     - Partition
   * - setup, slow corner, 20 worst paths
     - -0.010 (-0.012 to +0.111)
     - +0.026 (+0.023 to +0.032)
   * - hold, fast corner, 20 worst paths
     - 0.000 (-0.009 to +0.017)
     - 0.000 (-0.003 to +0.005)

The partition's registers' mean clock arrival reads 1.127 ns at the slow
corner and 0.485 ns at the fast one on the scaled file, against 1.122 and
0.485 ns on sign-off's. Its views lie within 5 ps of views written from
sign-off's parasitics at the fast corner; at the slow corner they read input
setup up to 30 ps worse. A few paths read up to 12 ps better on the scaled
file than on sign-off's at either level, and no factor moves them. The 6-tap
top was compared through its sign-off slack only.

Sign-off, the layout flow, flat timing and the hand-off views all read the
kit's own Liberty in ``$PDK_ROOT`` for the cells and the SRAMs
(``signoff/kit_liberty.toml``, ``runs/kit_liberty.rst``).

The handed-over SDC files are written with ``write_sdc`` after the level's
own constraints have been read in their mode on the hand-off netlist and
parasitics, so they carry numbers where ``constraints/LEVEL.sdc`` computes
them. The reason for each exception stands in ``constraints/LEVEL.sdc`` and
the constraints chapter. A reference pin is the register nearest the mean
clock arrival at all three corners. The partition's func file gives the
virtual ``clk_fast`` a source latency for each corner. Set the Tcl variable
``sdc_corner`` to ``typ`` or ``fast`` before you read it at those corners;
without it the file takes the slow corner.

Timing views by mode
--------------------

Load the views of the mode that you time, together with that mode's SDC if
you time the block from its netlist. Every view is written one corner a
session from ``constraints/LEVEL.sdc`` without its driving cell, so that
the arcs hold only the block's own delays.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top view
     - Partition view, where you link the top's netlist
     - Constraints
   * - func
     - ``fca_top_CORNER.lib``
     - ``fca_partition_CORNER.lib``
     - ``fca_top_func.sdc``, ``fca_partition_func.sdc``
   * - shift
     - ``fca_top_shift_CORNER.lib``
     - ``fca_partition_shift_CORNER.lib``
     - ``fca_top_shift.sdc``, ``fca_partition_shift.sdc``

The func views are written from the constraints as the layout flow reads
them: functional clocks, ``scan_mode`` held low and ``scan_en`` left free.
They therefore also give the scan ports arcs against the functional clocks,
which do no harm while you hold ``scan_en`` low. The shift views are written
with ``scan_mode`` and ``scan_en`` held high and both clocks at 25 MHz. In
them ``scan_in[14:0]`` and ``scan_out[14:0]`` are timed against ``clk`` and
``scan_in[15]`` and ``scan_out[15]`` against ``clk_reg``, and the clock-tree
path of ``clk`` runs through the bypassed divider gates to every sink. The
top's shift views are written with the partition's shift views in its four
places. Do not mix the modes, because a partition view of one mode under a
top of the other gives the partitions the wrong arcs at their clock and
scan pins.

In shift the top's port budgets count from the register nearest the mean
arrival of ``clk_fast``. ``fca_top_shift.sdc`` names a register of the top,
because the partitions are timing models on the hand-off files, while flat
timing also counts the partitions' registers, which are clocked later. A
path from or to a top port therefore reads better on the views than in flat
timing: flat timing's worst fast-corner setup path from a port reads
0.125 ns better on the views for the 4-tap top (from ``in_sample[2]``) and
0.087 ns for the 6-tap top (from ``in_sample[0]``), and a port path that is
not flat timing's worst can differ more (0.154 ns on the hold of
``out_valid`` in the 4-tap layout of commit ``3b8147c``). A path between
the top's registers reads up to 0.032 ns better on the views at the fast
corner (0.018 ns at 4 taps). Where such a net also drives a partition
input, the views lump that input into one pin capacitance; for the 6-tap
top's path into a state memory's address the cause was not traced. Paths
inside a partition read the same. The hand-off timing report (section
Shift timing on the hand-off views) gives these figures for each top, from
the layouts of commit ``74f6422``.

A Liberty view keeps an exception only where it is given with ``-from``
alone. Those given with ``-to`` in ``constraints/fca_top.sdc`` are left out,
so the top's views can be tighter than the block. The partition's
constraints have no such exception.

.. list-table::
   :header-rows: 1

   * - Exception in ``constraints/fca_top.sdc``
     - Modes
     - Effect on the views
   * - ``set_max_delay 7.407 -from`` the reset ports ``-to`` the reset
       synchronizers' clears
     - func
     - None at the ports. The func views are written with the flow's
       bound from the reset ports to every register, which is wider.
   * - ``set_false_path -hold -from`` the reset ports ``-to`` the reset
       synchronizers' clears
     - func, shift
     - The shift views give ``rst_n`` and ``rst_reg_n`` hold arcs that
       include the synchronizers' own clears, which the block does not
       check. Hold both resets high while you shift, and these arcs then
       never switch.
   * - ``set_max_delay 14.814`` and ``set_false_path -hold`` between
       ``clk_reg`` and ``clk_half``, both directions
     - func
     - None. These paths start and end on registers inside the block, and
       a view holds only the paths from and to its ports.

Checks
------

``make handoff-check`` reads the views as chip integration does and fails
on any fault:

* every file is there and is not empty,
* each GDS has its level as its one top cell, the LEF's outline as its
  extent and the layout of every cell master, and the top's places the
  partition four times,
* every signal pin of each LEF stands on its edge (the top's from the
  interface chapter, the partition's from the plan), and the supply pins
  stand on TopMetal2 at the top and TopMetal1 in the partition,
* the netlist's ports, the LEF's pins and the Liberty pins of each mode and
  corner agree, each Liberty is of its corner's voltage and temperature,
  and each clock pin has a minimum and a maximum clock-tree path that fall
  from slow to typical to fast in each mode,
* every scan input of each shift view has a setup and a hold arc to the
  clock of its chain, and every scan output a clock-to-output arc from it,
* every clock pin's insertion delay is in ``fca_top_insertion.csv`` for
  each corner and mode, within the specification's caps, within 0.25 ns of
  the clock-tree path of the Liberty of that mode and within 0.15 ns of flat
  timing at the slow and fast corners, and the partition sinks' rows are
  taken from the partition's view of the same mode,
* each SDC says that it is generated, reads no other file or environment
  variable, and reads without a warning in a fresh session at each corner
  that holds only the kit's libraries and the hand-off views (the
  partition's Liberty of the same mode, the netlist and the SPEF), with
  every register clocked and the mode's clocks defined. The same session
  reads the level's own Liberty of that mode and corner, which must also
  read without a warning, and the session must end with exit status 0,
* the top timed in shift on its hand-off files with the partition's shift
  views, and the partition timed alone in shift, are met at the slow and
  fast corners, and their worse setup and hold slack is at most 0.05 ns
  better than flat timing in shift finds. Flat timing's worst setup and
  hold paths are also timed on the views and reported. The hand-off timing
  report lists these figures with their worst paths and explains the
  difference.

For the 6-tap top (``make handoff-check TAPS=6``) the check first compares
its LEF with the 4-tap top's, whose pins are release 1.0's, as the next
section describes.

``make handoff-check HANDOFF_CHECK_BREAK=lef`` runs the same checks on a
copy whose top LEF has ``clk`` moved to the west edge, and
``HANDOFF_CHECK_BREAK=lib`` on one whose fast Liberty has lost its maximum
clock-tree paths. ``HANDOFF_CHECK_BREAK=scan`` takes the setup arc of
``scan_in[1]`` out of the partition's slow shift view,
``HANDOFF_CHECK_BREAK=derate`` takes the 5% derates out of both shift SDC
files, so that the views read shift slack better than flat timing does, and
``HANDOFF_CHECK_BREAK=read`` puts a line that no reader can parse into the
top's fast shift view. ``make handoff-check TAPS=6 HANDOFF_CHECK_BREAK=pin``
runs the comparison with release 1.0 on a copy of the 6-tap top's LEF whose
``frame_sync`` has been moved 4.2 um along the east edge, which no other
check can see. Every one of them must fail.

The 6-tap top
-------------

The derivative top has 6 taps in each branch of the polyphase filter, where
release 1.0 has 4. It is built with ``make TAPS=6`` from the same RTL and
scripts and holds the released partition, unchanged, in all four places. Its
outline, its pins with their layers and rectangles, its supply pins, its
modes and its constraints are those of release 1.0. You can therefore place
either top in the same place of the chip floorplan, with the same wiring,
port budgets and supply connection. Everything in this chapter holds for
both tops, except what the table below lists.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0, 4 taps
     - 6 taps
   * - branch filter state memories (1P 64x64)
     - 2
     - 3
   * - branch filter coefficient memories (1P 64x64)
     - 1
     - 2
   * - SRAMs in the block, partitions included
     - 16
     - 18
   * - COEF words that each branch uses
     - 0 and 1. Words 2 and 3 read as zero and ignore writes
     - 0 to 2. Word 3 is stored but not used
   * - insertion delay of ``clk`` at the top's sinks, slow corner
     - 1.609 to 1.979 ns
     - 1.833 to 2.048 ns
   * - insertion delay of ``clk`` at the partition sinks, slow corner
     - 2.063 to 2.244 ns
     - 2.090 to 2.352 ns
   * - insertion delay of ``clk_reg``, slow corner
     - 1.833 to 1.853 ns
     - 1.938 to 1.949 ns
   * - worst setup and hold slack of the top at sign-off
     - +0.337 ns and +0.090 ns
     - +0.297 ns and +0.061 ns
   * - power in the workload, partitions included
     - 82.42 mW
     - 95.01 mW
   * - static drop at the top
     - 0.171%
     - 0.188%
   * - lengths of the top's scan chains (``scan_in[15:8]``)
     - as in section Scan
     - 587, 587, 586, 729, 729, 729, 729 and 90 flops (4 taps: 544, 544, 544, 729, 729, 729, 727 and 90)
   * - hand-off views and timing report
     - ``build/handoff``, ``runs/handoff.rst``
     - ``build/handoff-taps6``, ``runs/handoff-taps6.rst``

The figures of both tops are those of the release run, ``make signoff``
of commit ``74f6422`` (``runs/release_1_2.rst``), with the top's
extraction scaled by corner; insertion delays are from ``make
clock-report`` in func and shift. The 4-tap top's routes changed in
release 1.2 (``runs/route_top_5.rst``); its pins and outline did not. Before you use the 6-tap top's feeder output, write
coefficient words 0 to 2 of every branch, 192 words in all. The filter has
the same pipeline at every tap count, so the frame latency is the same. The
feeder bench checks it at 4 to 8 taps (feeder chapter, section Latency).

Both tops read ``constraints/fca_top.sdc``, and the port budgets of section
Port budgets hold for both. The handed-over SDC files, however, carry mean
clock arrivals and reference pins resolved on each top's own layout, so use
the files of the top that you place. Use its own Liberty views, netlist,
SPEF and GDS as well, and its own LEF for antenna checks, because the pins'
antenna figures follow the routing inside the block.

``make handoff-check TAPS=6`` shows that the two abstracts agree. Before its
other checks it compares ``build/handoff-taps6/fca_top/fca_top.lef`` with
the 4-tap top's ``build/handoff/fca_top/fca_top.lef``, whose outline and
pins are release 1.0's, and fails on any difference:

* the 4-tap LEF must have the digest that ``runs/handoff.rst`` lists,
  so that the comparison is made against the released abstract,
* the macro name and size must be equal,
* every pin of either LEF must be in the other, supply pins included,
* every pin must have the same direction and use, stand on the same edge
  and have the same layers and rectangles, to the LEF's database unit of
  1 nm.

The pins' antenna figures and the obstructions are not compared; the 4-tap
top's antenna figures changed in release 1.2, whose routes inside the block
differ from release 1.0's. If the 4-tap LEF is missing, make first writes it
from the 4-tap layout, and it never rewrites one that is there.

Open items
----------

* The SPEF files are the layout flow's single extraction at nominal
  capacitance, and you must scale their capacitance by corner as section
  Parasitics gives. Sign-off extracts each corner again, so its slacks
  differ a little from a session on the hand-off views.
* The Liberty views leave out path exceptions that are given with
  ``-through`` or ``-to`` (section Timing views by mode), so a model can be
  tighter than the block.
* In shift a path from or to a top port reads up to 0.154 ns better on the
  views than in flat timing, because ``fca_top_shift.sdc`` counts the port
  budgets from a register of the top alone (section Timing views by mode).
* The partition's view gives its tied output ``cfg_fwd_addr[8]`` no arc. The
  top's SDC states the constant on ``u_partition0`` and ``u_partition2``.
* The phase test runs on the routed netlists of both tops with the delays
  of the slow, typical and fast corners. It counts apart the timing-check
  violations in the first two fast periods after a reset asserts, and the
  synchronizer stages that sample an asynchronous input run without timing
  checks (``runs/phase.rst``).
* The strict antenna deck sees antennas only inside the merged top GDS. Nets
  that you route to the block's pins need their own antenna check.
* The layouts carry filler cells but no metal or active fill, and the
  block's sign-off did not check layer density. Fill the block with the
  rest of the chip.
