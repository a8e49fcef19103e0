Top on the planned clock tree (top-c1)
======================================

top-c1 is the first run of the top on the planned ``clk`` tree of release
1.1 (doc/floorplan.rst, Clock tree). It starts from a placement rebuilt in a
new build folder at commit 2a6fabf plus the changes of commit b5c293a,
with ``THREADS`` = 7, and runs the top from the tree to sign-off. The tile
is tile-r23's flow rebuilt unchanged. Run names ``top-c*`` mark the
development runs of release 1.1, whose clean release run will be top-r17.

Tree
----

The tree stage (``flow/top/cts.tcl``) built the trunk, 16 taps, 38 branches
and 304 leaves for the 2,084 registers on ``clk``, and leaves and branches
below the 41 clock gates. Four gates drive branches of their own, and the
trial of trunk levels hung the gain unit's snapshot and divider gates from
level 1, its detector gate and the notch's weight gate from level 3. The
balance tried the latest units one size larger, kept what got faster, and
put 125 ``BUFx2`` ahead of early units.

.. list-table::
   :header-rows: 1

   * - Reading at SS, late edge, placement parasitics
     - Before balance
     - After balance
   * - Units (drivers of leaves)
     - 385.0 to 483.2 ps
     - 421.1 to 442.1 ps
   * - Registers
     - 383.9 to 485.2 ps
     - 419.8 to 446.2 ps

A first trial of the stage gave the trunk three times the minimum width on
M4 to M7 and routed it globally (one repair round, no GRT-0229). A tile
trial of the rule then showed that the kit's deck refuses that width at
every V6 (V6.M7.AUX.2), so the run itself carries the 0.160 um rule with
bar vias on M6 and M7. The tree and its timing do not depend on the rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF
   * - Tree, repaired (placement parasitics)
     - +5.7 ps
     - 0
     - +11.8 ps
   * - Global route, before repair
     - -110.8 ps
     -
     - +3.6 ps
   * - Global route, round 1
     - +7.1 ps
     - 0
     - +13.6 ps
   * - Global route, round 2
     - +20.2 ps
     - 0
     - +14.0 ps
   * - Detailed route, extracted
     - -16.1 ps
     - -117.7 ps
     - +1.0 ps

The tree stage buffered 57 ports, which the first ECO round had done up to
release 1.0. The first round read ``10_drt.spef`` with no STA-1651 or
STA-1655 warning, where top-r16's first round gave 508.

The global route has no overflow on any layer in the spine, the channels
or over the tiles, with M6 at 74.7% and M7 at 41.6% in the spine after
both rounds. The detailed route ended with no violation after 31 minutes.
The 19 trunk nets kept ``clk_trunk`` at every stage.

``scripts/clock_tree_reading.tcl`` on ``10_drt.odb`` with its extraction
reads the spine's registers from 398.5 to 455.7 ps at SS (57.2 ps, against
132.2 ps in top-r16). The latest 10% are the leaves of the gain unit's
gates, hung from level 1, whose leaf inputs arrive at 409 to 414 ps where
the rest of the spine sees 365 to 405 ps. The estimate at placement had put
them level with the rest. The earliest are leaves behind the most delay
buffers.

GRT-0229
--------

Release 1.0's global-route stage took every non-default rule off before
routing, since its incremental route had stopped with GRT-0229. We ran
that stage unchanged on a tree built by the release scripts from today's
placement, twice, at 4 threads. Both runs stopped at the same place:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (99, 152) usage=65535 limit=3400
  Error: global_route.tcl, 106 GRT-0229

The call is ``repair_timing -setup`` inside ``global_route
-start_incremental``, at the end of its setup pass. No net with a rule
crosses the edge, and no net in that run has one. The same stage with the
tree builder's rules kept on its 94 nets passed both rounds (+3.1 ps,
+8.1 ps). The smallest case needs no rule and no electrical repair, only
buffer removal as the repair's one move:

::

  read_db 8_cts.odb                            ;# release 1.0 tree on today's placement
  source $::env(ROOT)/flow/top/timing.tcl
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/constraints/rxeq_top.func.sdc
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_iterations 100
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence unbuffer -verbose
  global_route -end_incremental

It stops after about 210 iterations with ``(251, 181) usage=65535``. With
the builder's 94 rules kept it stops at (221, 165), and with a rule on 40
trunk nets at (151, 180). With ``-skip_buffer_removal`` the full stage
passes with or without rules. The underflow is the router's, in the usage
that it restores while repair removes buffers. The installed OpenROAD
(26Q2) also lacks the fix of the router's NDR accounting (OpenROAD pull
request 11416), which this case does not need.

The work-around is ``-skip_buffer_removal`` on the stage's setup repair
(commit 930e3f2). The ECO rounds already used it. The rule stays on the
trunk. The stage with the option, run at 7 threads from top-c1's tree,
wrote a database byte-identical to top-c1's ``9_grt.odb``, which was made
without it, so top-c1 stands for the committed stage.

Repeatability
-------------

- The tree stages (``cts.tcl``, ``cts_repair.tcl``), run twice from the
  same placement at 4 threads, gave byte-identical ``8_cts_tree.odb`` and
  ``8_cts.odb``.
- The first global route at 1 and at 4 threads gave identical guides and
  slacks. The whole global-route stage with the builder's rules, at 2 and
  at 4 threads, gave byte-identical databases, and dumps of every
  instance and guide after each call matched call by call.
- The committed global-route stage at 7 threads, twice from top-c1's tree,
  gave databases byte-identical to each other and to top-c1's.

So on this machine the stages through the global route repeat exactly,
and the thread count from 1 to 7 did not change the global route. The
other machine's departure from the global route on was not reproduced
here, and we have not found its cause. The detailed route and the ECO
rounds have not been run twice.

First ECO round
---------------

The round read ``10_drt.spef`` without a warning, found no port to buffer,
and started from -16.1 ps of setup at SS (TNS -117.7 ps), +1.0 ps of hold
and 319 slew and capacitance misses. Electrical repair fixed the misses
with 231 buffers and 13 resized cells, the Vt swaps took setup to a
foreseen +25.2 ps with 65 cells, and hold repair to +14.0 ps with 99
buffers. 633 nets were to be routed again.

The incremental detailed route did not finish:

::

  [ERROR DRT-1231] Pin u_notch/minus_nre\[19\]$_DFF_P_/D does not have access point
  eco: DRT-1231 on u_notch/minus_nre\[19\]$_DFF_P_/D, the wires of u_notch/_00450_ are taken out and the route runs again
  [ERROR DRT-1231] Pin u_lms/err_sign_n\[9\]$_DFF_P_/SE does not have access point
  eco: DRT-1231 on u_lms/err_sign_n\[9\]$_DFF_P_/SE, the wires of net9078 are taken out and the route runs again

The first run of the stage stopped at the first of these, since the
retry read the pin's name from the error's return value, which holds only
the code. The retry has never run before (commit 26afc51 keeps the router's
own lines for it). In the second run the retries went through, but the
third route held at 2,700 to 2,750 markers from its 2nd to its 21st
iteration, and we stopped it after 60 minutes. top-r16's first round
routed with no such stop.

A trial of the round with the full setup repair in place of the sequence
of Vt swaps and sizing stopped on the same pin, ``u_notch/minus_nre[19]``
D, so that sequence alone is not the cause. We have not found what keeps those pins from
access or what holds the markers. The round now takes every wire out on
DRT-1231 and routes the whole top again from its guides, in place of the
net-by-net retry (commit b35fa5c).

A trial of that fallback, forced from the start in a folder of its own on
top-c1's ``10_drt`` database at 7 threads, repaired as the round does
(``eco: 633 nets to route again``), then routed the whole top from the
guides: 20,864 markers after the first iteration, none after the 7th, 28
minutes, every trunk net with its rule. Extracted in a session of its own
and timed on both corners, it reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF (SS)
   * - top-r16, ECO round 1, extracted
     - -17.0 ps
     - -124.1 ps
     - +4.8 ps
   * - top-c1 trial, ECO round 1 with full route, extracted
     - -1.9 ps
     - -1.9 ps
     - +11.3 ps (+32.3 ps)

The second ECO round, the Vt swaps, the final stage and sign-off did not
run on it in this session.

First ECO round, as committed at b35fa5c
----------------------------------------

The committed round (incremental route first, the full route from the
guides on DRT-1231) ran on top-c1's ``10_drt`` at 7 threads on
2026-12-26. The incremental route stood at 1,379 markers after its 1st
iteration and stopped on ``u_notch/minus_nre[19]`` D in its 2nd, as
before. The full route that followed in the same session went from 22,243
markers to 1,379 by its 5th iteration and held there to its 64th (28
minutes). 991 of the markers lay
on M6 and M7, most on the trunk nets and ``clk`` (``clk_trunk_2_1_out``
156, ``clkbuf_0_clk_out`` 93, ``clk_trunk_1_0_out`` 87). The trial above,
which ran the same full route without the incremental attempt ahead of
it, ended with none. The same count in both calls suggests that the
second call inherits markers or state from the failed one; we have not
shown which.

The round then wrote ``11_eco.odb`` as routed: neither the detailed-route
stage nor the ECO read the router's marker report, and the second round
started on the database before we stopped it. Since commit edd8787 every
round routes the whole top from its guides without the incremental
attempt, and the rounds stop on any marker that the router leaves, on
their input's report as well as their own (``flow/top/route_markers.tcl``).
Read on this round's report, the check stops with ``1379 router markers
left``; on top-c1's ``10_drt`` report it passes. ``make
check-route-markers`` plants a report with one marker, one with an unread
line and a missing one, and the check refused all three.

Placement in two clones
-----------------------

The clean release run (top-r17) started from a fresh clone in another
folder. Its synthesized netlist equals top-c1's except the RTL paths that
Yosys writes into ``src`` attributes, and its databases hold the same
cells, locations, orientations and connections as top-c1's from the
floorplan to ``6_global.odb`` (a dump of every instance and net). Its
``7_place.odb`` differs: 94 cells sit on other rows, and the first
legalization after ``repair_design`` reports 13,908.6 um of displacement
against 13,908.0 um. The placement repair stage (``flow/top/repair.tcl``)
run once more at 7 threads from top-r17's ``6_global.odb`` in a third
folder wrote a database byte-identical to top-r17's. The stage therefore
repeats from one database, and the two databases differ in the source
paths that the ODB keeps for each module (``/work/main/rtl/...`` against
the clone's folder). We have not shown how those strings change the
repair's result; an order in the tool that follows memory addresses would
do it. The repeat of release 1.1 therefore starts from top-r17's own tree
database, and top-c1 is a run of the same scripts on a placement that
differs in 94 cells. Dropping the ``src`` attributes from the netlist that
the stages read would take the checkout's folder out of the databases; it
was not done in this release, since it reruns every top stage.

Open after top-c1
-----------------

- The second ECO round, the Vt swaps, the final stage and the top's
  sign-off have not run on the planned tree, so none of the release's
  sign-off targets has a figure from it yet. The first round's figures
  come from the trial of the full-route fallback.
- The extraction gives the 0.160 um trunk wires about as much resistance
  as minimum M6 (``clk_trunk_1_0_out``: 2,377 ohm and 23.0 fF over 141 um
  of wire), so the wide rule buys spacing but no delay in our timing.
- The gain unit's gated branches come 20 to 25 ps late after routing,
  where the placement estimate had them level, since they skip the trunk
  levels whose wires route faster than estimated.

Tile
----

The tile's sign-off on the rebuilt databases, ``signoff run
signoff/rxeq_tile.toml -j 7``, ended ``SIGNOFF PASS rxeq_tile: 29 passed``
with tile-r23's figures (+156.2 ps setup at SS, +7.6 ps hold at FF,
5.54 mW), the committed views rebuilt equal (``rebuilt`` 3 of 3). Its clock
network takes 0.66 mW, 12.0% (``scripts/clock_power.py``).
