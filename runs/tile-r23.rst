Tile in the clean rebuild (tile-r23)
====================================

tile-r23 is the tile of the closure milestone's clean rebuild: one
``make -j 2 signoff`` in a new clone with an empty ``build/`` at commit
a26395f, with ``THREADS`` = 7 as the Makefile pins it. The tile's RTL,
outline and flow are tile-r22's, but for the clock-sink check
(``scripts/clock_sinks.tcl``) after the tree and before the final database.

The first two attempts at this rebuild stopped in the tile and were
restarted from an empty folder:

- At commit 1e22614 the tile's tree left out the builder's dummy loads, so
  that no clock inverter would drive nothing. The skew at SS after the tree
  rose from 13.5 to 20.4 ps, setup at global route fell from -9.0 to
  -19.3 ps, and the incremental route after the repair stopped:

  ::

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (60, 59) usage=65530 limit=2500

  A usage of 65530 is the router's 16-bit counter wrapped below zero.
  Taking the tree's non-default rules off, as the top does, did not help,
  and a whole new route after a repair without the incremental mode left
  -31.3 ps, since the repair then read nets without routes (EST-0026). On
  tile-r22's tree the same stage runs clean at 7 threads. The dummy loads
  therefore stay, and the clock-sink check counts them apart: they are
  inverters whose output is left open by the builder to balance its leaves.
- At commit fca929f the views were made to name their generator, which
  restarted the run before the tile's route.

Stage times in the rebuild:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Minutes
   * - Synthesis (ORFS)
     - 07:24:29
     - 0.3
   * - Floorplan, grid, scan swap
     - 07:24:48
     - 0.5
   * - Global placement, placement
     - 07:25:19
     - 1.3
   * - Clock tree
     - 07:26:35
     - 0.6
   * - Global route with repair
     - 07:27:11
     - 0.5
   * - Detailed route
     - 07:27:40
     - 5.9
   * - Fill, extraction, GDS
     - 07:33:35
     - 0.7
   * - Views (one session a corner)
     - 07:34:03
     - 0.2
   * - Sign-off (``-j 7``)
     - 07:34:44
     - 6.1

Sign-off of tile-r23 ended ``SIGNOFF PASS`` with 27 checks passed. Lock
and rebuilt had nothing to judge in that run (the clone had no locked files
beside it, and no view was committed yet). Every figure equals tile-r22's,
and the views differ from tile-r22's only in the generator note: +156.2 ps
of setup and +7.6 ps of hold at FF in the functional mode, +3,713 ps of
setup in shift, 40.9 ps of clock slew at TT, 25.4 ps of skew, 5.54 mW,
0.08% of static IR drop, 16,591 placed cells and 2,219.7 um2 of cell area
(63.3% of the core as sign-off counts it). The tile's abstract and its SS
and FF Liberty from this run are committed in ``views/``.
