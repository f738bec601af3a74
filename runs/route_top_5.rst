Top routing, fifth run: global routes on the tracks at 4 taps
=============================================================

Release 1.1's 4-tap top, which release 1.2 kept, started detailed routing
with one gcell edge a track over its adjusted capacity. This record finds
the cause of that edge and removes it. The trials ran on the synthesized
netlists and placed databases of commit ``af8236a`` (``9_cts.odb`` of each
top, unchanged), with ``make route-top`` and ``make route-top TAPS=6`` from
``10_route`` on, and ``signoff run --only slack,electrical`` on each final
layout in a folder of its own. The trials ran on commit ``cedf9db`` with the
change below in the working tree; ``runs/runs.csv`` names them
``route_top_5`` and ``route_top_5_tracks``. The 4-tap top's own checks
(``checks``, ``flat-timing``, ``clock-report``, ``handoff-report``,
``handoff-check``, ``antenna-strict``, ``state-loop``) all passed on its
trial layout, and ``signoff run --only`` on its ``slack``, ``electrical``,
``power``, ``placement``, ``routing``, ``ir``, ``clocks``, ``parasitics``,
``constrained`` and ``exceptions`` checks passed and renewed its figures in
``runs/signoff.csv`` with ``--record`` (its ``goals`` check failed there,
since that run had no bench figures). The release run of the change is in
``runs/release_1_2.rst``.

The edge
--------

The congestion report of ``10_route`` named one vertical edge, the gcell
(3052.8, 1202.4) to (3060.0, 1209.6) um, at the first global route and again
after the repair round. It lies just below the south face of the upper state
memory ``u_feeder.u_filter.g_state[1].u_sram.u_macro``, whose edge is at
y = 1213.38 um, under its bit slice 19: ``A_DOUT[19]``, ``A_BM[19]`` and
``A_BIST_BM[19]`` stand within 1.4 um of each other there, with
``A_DIN[19]`` and ``A_BIST_DIN[19]`` 7 um to the west. The six nets across
the edge were those three pins' nets (the read data into its gate, and the
two tie cells of the bit masks), a select net of the read multiplexer, and two
nets from inverters below the memory to the registers
``u_feeder.u_filter.operand[3][2]`` and ``operand[3][3]``, which stand
150 um north of them beyond the memory.

The cause
---------

A session that loaded the 4-tap top's ``9_cts.odb``, placed the stage's
diodes and set its layer adjustments, then routed once with the router's
verbose report, showed how the edge came about (excerpt in
``tools/logs/global_route.txt``). The congestion rounds brought the
overflow down to two edges by the sixth round, with free tracks left on
both. After the eighth round the router started again with Metal4's wires
allowed off their tracks, at the least pitch that the layer's rules allow,
which counts 1,389,933 Metal4 resources in place of 1,201,315, and it ended
with one edge over the adjusted capacity. More rounds (100 and 200 in place
of 50) ended the same. With the wires kept on their tracks, the rounds went
on from the same two edges, and the thirteenth cleared the last one. The
edge was therefore not short of room: the router's switch to off-track
wires gave up the rounds that would have cleared it.

The fix
-------

The 4-tap top's ``10_route`` keeps every wire on its track, by the router's
own option, which ``tools/tools.mk`` holds (``PNR_GLOBAL_ROUTE_OPTIONS``) and
``mk/flow.mk`` passes to that stage alone. The stage also removes an earlier
run's congestion report first, since the report is written only where a
route of the session left edges over capacity. With the change, no global
route of the 4-tap stage leaves an edge over capacity and the stage writes no
congestion report; the first pass of detailed routing found 1,030
violations in place of 1,597, and the last pass none.

The 6-tap top keeps the router's default. Its cleared SRAM pin faces
already keep its last global route within capacity, and on the tracks alone
it lost setup: the read net of ``A_DOUT[2]`` of the same state memory, which
goes through an AND-OR-invert gate and an ``sg13g2_inv_1`` to
``operand[3][2]`` beyond the memory, took a detour, and the inverter drove
92.7 fF in 0.498 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - edges over capacity into detailed routing
     - setup at the first global route (ns)
     - flow's final setup / hold (ns)
     - sign-off setup / hold (ns)
   * - 4 taps, router's default (release 1.1's layout)
     - 1
     - -0.028
     - +0.163 / +0.066
     - +0.227 / +0.076
   * - 4 taps, on the tracks (this release)
     - 0
     - +0.043
     - +0.303 / +0.075
     - +0.337 / +0.090
   * - 6 taps, router's default (this release)
     - 0
     - -0.349
     - +0.084 / +0.039
     - +0.297 / +0.061
   * - 6 taps, on the tracks (not kept)
     - 0
     - -0.397
     - +0.058 / +0.058
     - +0.072 / +0.083

The flow's figures are on its extraction scaled by corner; sign-off's on
its own. The 4-tap row of the router's default is the release 1.2 run of
commit ``3b8147c``; the other sign-off figures come from the ``slack`` and
``electrical`` checks of the trials (both passed on every layout). The
6-tap top with the router's default rebuilt release 1.2's DEF byte for byte.
The release run of commit ``74f6422`` gave the trials' sign-off figures
for both tops again.

The 4-tap top's pins did not move. ``scripts/handoff_check.py --release``,
run by hand on the trial's hand-off with the abstract of commit ``af8236a``'s
build (digest ``8c58fea49f2161c4``, as that commit's ``runs/handoff.rst``
lists it), found the same macro size and all 273 pins with the same
direction, use, edge, layers and rectangles. The abstract's pin antenna
figures changed with the routes.

What this record leaves out
---------------------------

* The 4-tap top's worst setup path is now the state memory's read into
  ``operand[3][3]``, the path of one of the six nets, at +0.303 ns in the
  flow. Nothing here moves those registers nearer the memory.
* No other gcell size, layer adjustment or placement was tried, and the
  partition's routing, which ends within capacity, was not changed.
