Top of release 1.1's clean run (top-r17)
========================================

top-r17 is the top of release 1.1's clean run: ``make -j 2 signoff`` in a
new clone with an empty ``build/``, with ``THREADS`` = 7 as the Makefile
pins it, beside tile-r24. It is the first run of the planned ``clk`` tree
(doc/floorplan.rst, Clock tree) from synthesis to sign-off. The run did
not end as one make call. It started at commit c525dd0 and was stopped
twice in the same folder, each time for a defect that it had just shown,
and started again at the commit that mended it; make then ran again only
the stages whose inputs' content had changed:

- after the detailed route, at commit fdfc635: the ECO round had written
  its database with 1,379 router markers in top-c1, so each round now
  routes the whole top from its guides and stops on any marker
  (runs/top-c1.rst, First ECO round). No stage before the ECO changed.
- after the final database, at commit e39c495: the Vt swaps had taken hold
  at FF from 14.0 to 9.9 ps, and the top's scan flush stopped on the
  planned tree's ``ICGx2`` to ``ICGx5``, which had no model. The swaps
  now undo the swapped cells on the worst hold path while hold is under
  14 ps, and the scan flush and the four-state run get a model of every
  clock-gate size. The ECO rounds' databases were kept.

Its sign-off runs (``--record``) were made from the project's own folder
with ``build/`` on this run's folder, at commit e39c495. The tile is
tile-r23's flow rebuilt unchanged: tile-r24 ended ``SIGNOFF PASS`` with
tile-r23's figures (+156.2 ps setup at SS, +7.6 ps hold at FF, 5.54 mW)
and its three rebuilt views equal to the committed ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Tile, synthesis to views (beside the top's synthesis)
     - 00:47:13
     - 12.0
   * - Top synthesis (ORFS)
     - 00:48:30
     - 13.2
   * - Floorplan, scan swap, tiles, grid, pins
     - 00:48:47
     - 0.3
   * - Global placement with the broadcast lines
     - 01:02:02
     - 13.3
   * - Placement repair
     - 01:08:45
     - 6.7
   * - Planned tree, balance
     - 01:13:56
     - 5.2
   * - Tile branch, port buffers, tree repair
     - 01:33:32
     - 19.6
   * - Global route with two repair rounds
     - 01:50:25
     - 16.9
   * - Detailed route
     - 02:27:27
     - 37.0
   * - Extraction and ECO round 1 (full route from the guides, with the first restart)
     - 03:06:38
     - 39.2
   * - Extraction and ECO round 2 (full route from the guides)
     - 03:48:00
     - 41.4
   * - Extraction, Vt swaps, final database, GDS (after the second restart)
     - 04:28:10
     - 5.5

From the global route on, the repeat below ran beside the clean run with
another 7 threads. The first Vt swap stage, at commit fdfc635, ended at
03:50:02, and its final database and GDS at 03:53:26.

Tree and routing
----------------

The tree stage built the plan of top-c1 on this placement: 2,084
registers and 41 clock gates on ``clk``, 304 leaves under 38 branches on
16 taps. After the tree repair the port registers lie within 11.2 ps of
the spine's mean. 57 ports were buffered in the tree stage, and both ECO
rounds found none left to buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold (worst of SS and FF)
   * - Placement repair (placement parasitics)
     - +5.0 ps
     - 0
     - +5.0 ps
   * - Tree, repaired
     - +5.7 ps
     - 0
     - +11.8 ps
   * - Global route, before repair
     - -69.3 ps
     - -1,270 ps
     -
   * - Global route, round 1
     - -0.4 ps
     -
     - +14.0 ps
   * - Global route, round 2
     - +20.0 ps
     - 0
     - +14.0 ps
   * - Detailed route, extracted
     - -11.6 ps
     - -54.4 ps
     - +8.9 ps
   * - ECO round 1, extracted
     - -6.5 ps
     - -6.5 ps
     - +13.0 ps
   * - ECO round 2, extracted
     - +11.3 ps
     - 0
     - +14.0 ps
   * - Vt swaps, first run (577 cells to SLVT)
     - +25.0 ps
     - 0
     - +9.9 ps
   * - Vt swaps, second run (550 cells, 27 swaps undone)
     - +25.0 ps
     - 0
     - +12.9 ps

The global route has no overflow on any layer in the spine, the channels
or over the tiles (runs/top-r17-overflow.txt, 78 rows, all zero), with M6
at 74.4% and M7 at 41.5% in the spine. The detailed route ended with no
marker after 14 iterations and 37 minutes. ECO round 1 repaired 390 slew
and capacitance misses (236 buffers, 16 resized cells), swapped 77 cells'
Vt and added 87 hold buffers, and routed the top again from its guides:
9 iterations, 29 minutes, no marker. Round 2 added 19 buffers, swapped 34
cells and added 22 hold buffers: 8 iterations, no marker. The 19 trunk
nets kept ``clk_trunk`` at every stage to the final database.

Vt swaps and hold
-----------------

The first run of the swap stage took setup at SS from +11.3 to +25.0 ps
with 577 cells and took hold from +14.0 to +9.9 ps. The worst hold paths
were scan hops from a swapped flop's ``QN`` straight into the next flop's
``SI`` (``u_align/h1[23]`` to ``u_align/h1[19]``: 25.4 ps clock to output
in SLVT, 31.5 ps in LVT). A first mend read hold through each cell after
its swap and undid the swap where it fell under 14 ps. In that session
the timer's figures went wrong: it read -664.7 ps of setup and went on
swapping to 2,653 cells, where a new session on its database read
+78.3 ps. The committed mend runs the swaps as before and then, while
hold is under 14 ps, sets the swapped cells on the worst hold path back
to LVT. It undid 27 swaps and stopped at +12.9 ps, where the worst hold
path holds no swapped cell; setup stayed at +25.0 ps, and a new session
on the database read +25.0 ps and +12.9 ps.

Sign-off
--------

``signoff run signoff/rxeq_top.toml --record -j 7``, from the project's
folder with ``build/`` on this run's, ended ``SIGNOFF PASS rxeq_top: 30
passed`` (lock included; runs/top-r17-signoff.txt). Sign-off reads the
tiles through their views.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r16 (1.0)
     - top-r17
   * - Setup at SS, functional
     - +9.3 ps
     - +25.0 ps
   * - Hold at FF (at SS)
     - +4.7 ps (+21.8 ps)
     - +12.9 ps (+32.3 ps)
   * - Setup at SS and hold at FF, shift
     - +6,534 ps, +4.7 ps
     - +6,549 ps, +12.9 ps
   * - Clock slew at TT, port skew
     - 29.2 ps, 31.7 ps
     - 23.9 ps, 14.1 ps
   * - Mean ``clk`` arrival at SS
     - 438.9 ps
     - 390.3 ps
   * - Static IR drop, power
     - 1.54%, 87.1 mW
     - 1.54% (10.8 mV), 86.3 mW
   * - Placed cells, SLVT
     - 61,542, 1,397 (2.3%)
     - 61,345, 1,076 (1.8%)
   * - Cell area
     - 7,319.1 um2
     - 7,252.7 um2
   * - Clock network's power (``scripts/clock_power.py``)
     - not measured
     - 2.80 mW: 14.1% of the top's own 19.86 mW, 3.2% of 86.3 mW

The SLVT count is of cells whose master ends in ``_SL`` in the final
netlist. tile-r24's own clock network takes 0.66 of its 5.54 mW (12.0%).

Flat timing
-----------

``make flat-timing`` (both netlists, both SPEF, one ``sta`` session a
corner and mode) fails in one session of eight:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - Functional, SS
     - -82.8 ps (fails)
     - +30.9 ps
   * - Functional, FF
     - +171.2 ps
     - +7.6 ps
   * - Shift, SS
     - +6,492.4 ps
     - +30.9 ps
   * - Shift, FF
     - +6,692.6 ps
     - +7.6 ps

The three failing setup paths run from ``u_align/h0[48]`` to
``h0[50]`` into ``u_tile_11/win3[152]`` to ``win3[154]`` (-82.8, -49.6
and -21.6 ps). The worst one's net, ``history[241]``, runs from its
inverter ``u_align/_3991_`` at the ADC end of the spine (x = 18 um) to
``u_tile_11/win_sample[153]`` at x = 359 um with no repeater: 67.8 fF of
wire, one segment of 7,868 ohm, and a slew of 1,607 ps at the tile's pin.
``u_tile_11``'s ``win_sample[152]`` to ``[159]`` see 496 to 1,607 ps, and
846 of the 5,412 tile input pins more than 150 ps (``get_property
slew_max`` on the final database with its extraction). The timing in the flow and in sign-off reads the
tile's view, which gives its input pins no slew limit and a setup time
that does not follow the slew, so it puts the same path at +260.7 ps, and
no repair saw the net. Flat timing times the tile's first cell on that
slew: 918.6 ps through ``u_tile_11/hold1199``. The net was already so at
placement (``7_place.odb``: the driver ``u_align/_3991_``, a
``load_slew8757`` buffer beside it, and the tile's pin).

The worst hold in flat timing, +7.6 ps at FF, is the tile's own path
(``u_error.es13[1]`` to ``u_slicer.cand8[1]`` ``SI`` in every tile), as in
tile-r23's sign-off. Paths into a tile keep +12.5 ps
(``u_align/h1[17]`` to ``u_tile_6/win3[65]``), and paths out of a tile
+19.0 ps.

Clock reading
-------------

``make clock-reading`` on the final database with its extraction
(runs/top-r17-clock-tree.txt) reads the late arrivals of the spine's
3,412 ``clk`` registers from 397.8 to 441.3 ps at SS: a spread of
43.5 ps (132.2 ps in top-r16, 57.2 ps on top-c1's detailed route). The
latest leaves (``clk_leaf_382`` to ``clk_leaf_399``, 436 to 441 ps) lie 90
to 114 um west of the root, two buffers below the trunk, and take 40 ps
in the leaf where the rest take 31 to 39 ps. ``make integration-figures`` gives the mean of early and
late arrival: ADC port registers 379.9 ps at SS and 240.4 ps at FF,
decision registers 393.0 and 248.9 ps, all spine registers 390.3 and
247.0 ps, the tiles' ``clk`` pins 298.1 and 190.0 ps; ``cfg_clk``
registers 114.6 and 63.8 ps.

Repeat from the tree
--------------------

The repeat copied top-r17's build up to its tree database
(``8_cts.odb``) into a folder of its own and ran ``make top-final`` at 7
threads beside the clean run, from the same commit. Every database it
wrote was byte-identical to the clean run's: ``9_grt.odb``,
``10_drt.odb``, ``11_eco.odb``, ``12_eco.odb``, the first run's
``13_vt.odb`` and ``6_final.odb``. The SPEF files differ only in their
date line, and the GDS in its time stamps. The second Vt swap stage ran
once more on the repeat's ``12_eco.odb`` in a third folder and wrote a
``13_vt.odb`` byte-identical to the clean run's. Sign-off, flat timing and
the scan flush were not run on the repeat, since its files are the same.
The repeat therefore lands on the same side of every target.

top-c1's placement differs from top-r17's in 94 cells although both come
from the same scripts (runs/top-c1.rst, Placement in two clones), so
top-c1 is no repeat of top-r17.

Checks on the same databases
----------------------------

- ``scan-tile``: 2 chains flushed. ``scan-top``: 13 chains flushed, with
  the clock-gate models of commit e39c495 (at fdfc635 it stopped on
  ``ICGx2_ASAP7_75t_L``).
- ``check-final``: 52 floorplan and scan items pass.
- ``xcheck-netlist``: passes on the final netlists of both levels.
- ``flat-timing``: fails, as above.
- ``handoff`` did not run, since make stopped on ``flat-timing``. The
  clock-insertion figures above come from ``make integration-figures``
  run afterwards.
- ``scripts/clock_power.py`` on the record run's output (``make
  clock-power`` reads the default folder): 2.80 mW, 3.2% of the block.

Trial: a slew limit in the last ECO round
-----------------------------------------

In a folder of its own, top-r17's ``12_eco`` database and extraction went
through one more ECO round with a single line added to a copy of
``flow/top/eco.tcl``: ``set_max_transition 320 [current_design]`` after
the SDC, so that the round's electrical repair sees the tiles' input pins.
The round found 18 slew misses, put 43 buffers on 25 nets, swapped 17
cells' Vt and added 6 hold buffers, and routed the top again from its
guides with no marker. Then the committed extraction, Vt swap (531 cells,
30 undone) and final stages ran, and ``make flat-timing`` on the result:

.. list-table::
   :header-rows: 1

   * - Reading
     - top-r17
     - Trial
   * - Flow, final: setup at SS, hold at FF
     - +25.0 ps, +12.9 ps
     - +26.3 ps, +12.9 ps
   * - Flat timing, functional SS: setup
     - -82.8 ps
     - +26.4 ps (``u_nco/ncob[57]`` to ``u_rls/correlation_sum[43]``)
   * - Flat timing, functional FF: hold (into a tile)
     - +7.6 ps (+12.5 ps)
     - +7.6 ps (+12.8 ps)

All eight flat sessions of the trial passed (``make flat-timing`` exit 0,
shift +6,492.1 ps setup at SS). Sign-off did not run on it,
and the trial's databases are not kept in the project. It shows the cause
and the size of the fix; the flow change itself is for the next run.

Open after top-r17
------------------

- Flat timing misses setup at SS by 82.8 ps on three unbuffered nets into
  ``u_tile_11``, which the view-based timing cannot see. The flow needs a
  slew limit on the tiles' input pins, so that the placement repair and
  the ECO buffer such nets; a design-wide limit of 320 ps, the kit's own
  cell limit, gives 18 slew misses on the final database, and one ECO
  round with it took flat setup at SS to +26.4 ps in a trial (above).
- Release 1.1 is not cut: ``signoff run --release`` was not run, and
  the target of +20 ps setup in flat timing is missed.
- Hold at FF in flat timing is +7.6 ps inside the tiles, the tile's own
  figure, which the release keeps unchanged.
