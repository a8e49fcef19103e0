Top of release 1.1's second clean run (top-r18)
===============================================

top-r18 follows top-r17, whose flat timing failed setup at SS by 82.8 ps
on nets that reach ``u_tile_11`` with 1.6 ns of slew (runs/top-r17.rst,
Flat timing). The tiles' views give their input pins no slew limit, so no
repair saw those nets. The top's SDC now holds the whole design to 320 ps,
the kit cells' own limit, which reaches the tiles' pins from the placement
repair on and which sign-off's electrical check reads too.

The run is one ``make top-final`` at ``THREADS`` = 7 in a new clone with
the top's build empty, at commit 60807d0. The tile's build (tile-r24) was
copied in, since no tile input had changed and make ran none of its
stages; tile-r25 below is that same build. The run was stopped or started
again three times in its folder, each time for a defect that a trial or
the run itself had just shown, at the commit that mended it. make then ran
again only the stages whose inputs' content had changed:

- in the first ECO round, at commit 4ef7610: a trial on top-r17 (below)
  showed the ECO's 5% slew margin leaving nets that flat timing reads
  over the limit, and paths into the tiles that flat timing reads 25 ps
  under the views. The ECO now repairs slew with a 30% margin, and the Vt
  swaps take paths into a tile to 55 ps and leave registers in LVT.
- after the final database, at commit c156a8d: the second ECO round left
  19 pins over the 320 ps limit in its extraction (sign-off's electrical
  check would fail), ten of them on one repeater net that repair_design
  split in neither round. A new stage splits such nets ahead of the Vt
  swaps (below).
- after the final database, at commit df1cdb1: the split left
  ``scan_out[2]`` at 323.2 ps (its buffer stands 131 um from the port),
  which flat timing and the flow both read. The Vt swaps now put the
  driver of each net left over the limit on SLVT (313.0 ps there).

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Top synthesis (ORFS)
     - 06:39:38
     - 1.6
   * - Floorplan, scan swap, tiles, grid, pins
     - 06:39:59
     - 0.4
   * - Global placement with the broadcast lines
     - 06:55:49
     - 15.8
   * - Placement repair
     - 07:03:03
     - 7.2
   * - Planned tree, balance
     - 07:08:34
     - 5.5
   * - Tile branch, port buffers, tree repair
     - 07:29:44
     - 21.2
   * - Global route with two repair rounds
     - 07:46:03
     - 16.3
   * - Detailed route and its extraction
     - 08:19:25
     - 33.4
   * - ECO round 1 at 60807d0, stopped in its route
     - 08:51:17
     - 31.9
   * - Extraction and ECO round 1 (full route from the guides)
     - 09:33:52
     - 42.6
   * - Extraction and ECO round 2 (full route from the guides)
     - 10:09:59
     - 36.1
   * - Slew split (full route from the guides) and its extraction
     - 10:54:40
     - 36.9 (from the restart at 10:17:48)
   * - Vt swaps, final database, GDS
     - 10:59:09
     - 4.5
   * - Vt swaps with the slew step, final database, GDS (restart at 11:17:58)
     - 11:24:03
     - 6.1

The Vt swap and final stages also ran once at 4ef7610 on ``12_eco``
(10:09:59 to 10:14:35); that database is the "before the split" column
below.

Tree and routing
----------------

The tree stage built the planned tree on this placement: 2,084 registers
and 41 clock gates on ``clk``, 301 leaves under 37 branches on 16 taps. 51
ports were buffered in the tree stage, and the ECO rounds found none left.
The placement repair met 342 slew misses with 920 buffers (top-r17: 332,
887), ten more nets than top-r17, the long nets into the tiles among them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold (worst of SS and FF)
   * - Placement repair (placement parasitics)
     - +5.9 ps
     - 0
     - +5.0 ps
   * - Tree, repaired
     - +5.0 ps
     - 0
     - +12.0 ps
   * - Global route, before repair
     - -74.1 ps
     -
     - -3.6 ps
   * - Global route, round 1
     - -7.2 ps
     -
     - +13.7 ps
   * - Global route, round 2
     - +20.3 ps
     - 0
     - +14.0 ps
   * - Detailed route, extracted
     - -22.3 ps
     - -291.9 ps
     - +4.2 ps
   * - ECO round 1, extracted
     - -31.4 ps
     - -143.4 ps
     - +12.5 ps
   * - ECO round 2, extracted
     - -23.1 ps
     - -44.3 ps
     - +13.6 ps
   * - Slew split, extracted
     - +4.0 ps
     - 0
     - +13.6 ps
   * - Vt swaps (955 cells to SLVT, 2 undone, then 1 driver for slew)
     - +25.2 ps
     - 0
     - +13.6 ps

The global route has no overflow on any layer in the spine, the channels
or over the tiles (runs/top-r18-overflow.txt). The detailed route ended
with no marker in 30 minutes. ECO round 1 met 553 slew misses under the
30% margin with 636 buffers on 491 nets and 167 resized cells, added 83
hold buffers, and routed the top again from its guides (1,490 changed
nets, 33 minutes, no marker). Round 2 added 43 buffers on 57 nets and 20
hold buffers (120 changed nets, 28 minutes, no marker). The 19 trunk nets
kept ``clk_trunk`` at every stage to the final database.

Slew split
----------

The ECO rounds repair slew on the placement estimate of the nets they
change. After round 2 the extraction read 19 pins over 320 ps. Ten sat on
``u_lms/net12696``, which round 1 had made: a ``BUFx16f`` at x = 223 um
driving ten gates 64 to 76 um east, with 29 fF and 6.9 kohm of routed wire,
15 ps of slew at the driver and 345 ps at the loads. The same pins were
over the limit after round 1, and round 2 left them, since its estimate
of the net was well inside the margin. Four more were on
``u_resolve/net12691`` (6.2 kohm), three on other nets in ``u_lms``,
and two on the scan outputs ``scan_out[0]`` (386 ps) and ``scan_out[2]``,
which the SDC's limit now reaches at the ports.

``flow/top/slew_split.tcl`` reads the extraction, lists every pin over 70%
of the limit (224 ps), and puts a ``BUFx4`` half-way between each such
net's driver and the centre of its loads. Only the new buffers are
legalized, and the top is routed again from its guides. In top-r18 it
split 31 nets (64 pins over 224 ps), routed with no marker in 29 minutes,
and its extraction read +4.0 ps of setup at SS and no pin over the limit;
the Vt swaps then took setup to +25.2 ps.

Trials on top-r17
-----------------

Both ran in folders of their own on copies of top-r17's databases, were
timed by flat timing, and were not signed off.

- The limit in the ECO alone: ``set_max_transition 320`` in a copy of
  ``flow/top/eco.tcl``, both rounds from top-r17's ``10_drt``. After the
  Vt swaps (494 cells, 29 undone), the flow read +26.0 ps of setup at SS,
  and flat timing +15.6 ps (``u_align/h1[9]`` to ``u_tile_11/win3[17]``,
  with 58 ps of slew at the tile's pin) and 4 pins over their slew limit.
  The flow's view put the same path into a tile at +40.9 ps before the
  undo. Two pins were over 320 ps in the flow's own reading of the final
  database, so sign-off's electrical check would have failed.
- The Vt swaps of commit 4ef7610 on that trial's ``12_eco``: registers
  stay in LVT and paths into a tile go to 55 ps. 689 cells to SLVT, none
  undone, +26.0 ps in the flow and 55.7 ps into a tile; flat timing
  +26.0 ps at SS, hold +7.6 ps at FF, still 4 pins over the slew limit.
  Those four were loads of tile outputs and a broadcast repeater, which
  flat timing reads slower than the views (256 ps through the view, 343 ps
  flat at ``u_rls/u_gain/det3[10]`` ``SI`` from ``u_tile_8/scan_out[0]``),
  hence the ECO's 30% margin.

Sign-off
--------

A first ``--record`` run on the final database of commit c156a8d was
stopped when flat timing showed ``scan_out[2]`` over the limit.
``signoff run signoff/rxeq_top.toml --record -j 7`` then ran from the
project's folder with ``build/`` on this run's, at commit df1cdb1. Every check
passed but ``levels``: it started before the tile's release run had
written its report, so the top found no judged run of the tile, and its
power counted the top's own cells alone (20.3 mW). ``--record --only
power,levels`` then renewed the power figure with the tiles counted
(86.7 mW) and passed ``levels``. The tile's ``signoff run --release`` at
the same commit ended ``SIGNOFF PASS rxeq_tile: 29 passed``, its three
rebuilt views equal to the committed ones. The top's release run is below
(Release).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r16 (1.0)
     - top-r17
     - top-r18
   * - Setup at SS, functional
     - +9.3 ps
     - +25.0 ps
     - +25.2 ps
   * - Hold at FF (at SS)
     - +4.7 ps (+21.8 ps)
     - +12.9 ps (+32.3 ps)
     - +13.6 ps (+32.1 ps)
   * - Setup at SS and hold at FF, shift
     - +6,534 ps, +4.7 ps
     - +6,549 ps, +12.9 ps
     - +6,545 ps, +13.6 ps
   * - Clock slew at TT, port skew
     - 29.2 ps, 31.7 ps
     - 23.9 ps, 14.1 ps
     - 23.1 ps, 13.1 ps
   * - Mean ``clk`` arrival at SS
     - 438.9 ps
     - 390.3 ps
     - 401.8 ps
   * - Static IR drop, power
     - 1.54%, 87.1 mW
     - 1.54% (10.8 mV), 86.3 mW
     - 1.54% (10.8 mV), 86.7 mW
   * - Placed cells, SLVT
     - 61,542, 1,397 (2.3%)
     - 61,345, 1,076 (1.8%)
     - 62,005, 1,558 (2.5%)
   * - Cell area, wire length
     - 7,319.1 um2
     - 7,252.7 um2, 676,272 um
     - 7,370.0 um2, 692,541 um
   * - Clock network's power (``scripts/clock_power.py``)
     - not measured
     - 2.80 mW: 14.1% of the top's own 19.86 mW
     - 2.87 mW: 14.1% of the top's own 20.29 mW, 3.3% of 86.7 mW

The SLVT count is of cells whose master ends in ``_SL`` in the final
netlist. tile-r25's own clock network takes 0.66 of its 5.54 mW (12.0%).

Flat timing
-----------

``make flat-timing`` (both netlists, both SPEF, one ``sta`` session a
corner and mode, with the slew verdict of commit 4b616f1) passes all eight
sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Pins over their slew limit
   * - Functional, SS
     - +25.2 ps
     - +30.9 ps
     - 0
   * - Functional, FF
     - +447.5 ps
     - +7.6 ps
     - 0
   * - Shift, SS
     - +6,486.0 ps
     - +30.9 ps
     - 0
   * - Shift, FF
     - +6,686.9 ps
     - +7.6 ps
     - 0

The worst setup path is the top's own (``u_cfg_regs/step_q[0]`` to
``u_lms/ffe_tap[4].integrator[13]``); paths into a tile keep +39.6 ps
(``u_align/h1[16]`` to ``u_tile_11/win3[24]``). The worst hold, +7.6 ps at
FF, is the tile's own path (``u_error.es13[1]`` to ``u_slicer.cand8[1]``
``SI`` in every tile), as in tile-r23's sign-off; paths into a tile keep
+11.0 ps and paths out of one +18.5 ps. The same script on top-r17's final
databases fails the slew verdict with 20 pins at SS (up to 1,608 ps at
``u_tile_11/hold1199/A``), and on the final database of top-r18 before
the Vt swaps' slew step it failed with one (``scan_out[2]``, 323.2 ps).

Clock reading
-------------

``make clock-reading`` on the final database with its extraction
(runs/top-r18-clock-tree.txt) reads the late arrivals of the spine's
3,412 ``clk`` registers from 410.1 to 466.5 ps at SS: a spread of
56.4 ps, inside the target of 60 ps (43.5 ps in top-r17, 132.2 ps in
top-r16). The latest leaves (``clk_leaf_393`` to ``clk_leaf_397``, 464 to
467 ps) hang 90 to 94 um west of the root at trunk depth 4, where the
trunk alone takes 429.6 ps against 378.9 ps for the earliest tenth. ``make
integration-figures`` gives the mean of early and late arrival: ADC port
registers 396.2 ps at SS and 249.5 ps at FF, decision registers 392.7 and
246.9 ps, all spine registers 401.8 and 252.9 ps, the tiles' ``clk`` pins
303.9 and 194.0 ps; ``cfg_clk`` registers 129.3 and 70.2 ps.

Repeat from the tree
--------------------

The repeat copied top-r18's build up to its tree database (``8_cts.odb``)
into a folder of its own and ran ``make top-final`` at 7 threads beside
the clean run. It started at commit 4ef7610, took c156a8d before its
second ECO round ended and df1cdb1 before its Vt swaps, and was started
once more after make stopped on the missing slew split database, so its
stages ran the same scripts as top-r18's. Every database it wrote was
byte-identical to top-r18's: ``9_grt.odb``, ``10_drt.odb``,
``11_eco.odb``, ``12_eco.odb``, ``12_slew.odb``, ``13_vt.odb`` and
``6_final.odb``, and the final netlist. The SPEF files differ only in their
date line. Sign-off, flat timing and the scan flush were not run on the
repeat, since its files are the same, so it lands on the same side of
every target.

Checks on the same databases
----------------------------

- ``scan-top``: 13 chains flushed. ``scan-tile`` was not run again (the
  tile is tile-r24's).
- ``check-final``: the floorplan and scan items and the register-stage
  proof pass.
- ``xcheck-netlist``: ``XCHECK PASS`` on the final netlists of both levels.
- ``flat-timing``: passes, as above.
- ``clock-reading`` and ``integration-figures``: as above.
- ``handoff``: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC
  of both levels in ``build/handoff`` (2.6 minutes at ``THREADS`` = 2).

Release
-------

``signoff run signoff/rxeq_top.toml --release -j 12``, after the tile's
release run, ended ``SIGNOFF PASS rxeq_top: 31 passed`` with nothing open
and the record check within its bounds (runs/top-signoff.txt): +25.2 ps
setup at SS, +13.6 ps hold at FF, 86.7 mW, 1.54% IR drop (10.8 mV), no
DRC marker judged (114,317 markers in 16 rules that stock blocks break
too, on 140 of 697 windows). Both release runs ran at commit df1cdb1 with
only documents and run records changed in the working tree. A CI dry run
(``bash .ci/run`` in a new clone of df1cdb1, ``env -i``, empty ``HOME``,
the system's Python) passed in 1,313 s beside it.

Open after top-r18
------------------

- Hold at FF in flat timing is +7.6 ps inside every tile, under the
  target of +10 ps; release 1.1 keeps the tile and its views unchanged, and
  no change at the top reaches that path.
- The view's setup times at the tiles' pins do not follow the slew or the
  derates, so paths into a tile are held to 55 ps in the view for +20 ps
  flat (+39.6 ps flat in top-r18).
- The slew split routes the whole top once more (29 minutes), on top of
  two ECO rounds of about 35 minutes each.
