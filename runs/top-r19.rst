Clean rebuild of release 1.1's flow (tile-r26, top-r19)
=======================================================

tile-r26 and top-r19 are one ``make -j 2 signoff`` in a new clone with an
empty ``build/`` at commit 635cd22, the flow of release 1.1, with
``THREADS`` = 7 as the Makefile pins it. No stage was restarted. It ran
from 18:47:01 to 23:49:50 (18,169 s, rc 0), and every target of
``signoff`` passed: both sign-off runs, ``scan-tile``, ``scan-top``,
``flat-timing``, ``check-final``, ``xcheck-netlist`` and ``handoff``. The
clone has no lock beside it, so both runs report the lock as not
applicable. ``signoff lock`` passes in the project folder.

The tile repeats tile-r25. Its views equal the committed ones byte for
byte, and ``signoff run --release`` on it (from the project folder, with
the lock) passed 29 checks with every figure equal to the record in
runs/signoff.csv.

The top did not repeat top-r18. The placement repair matched (920 buffers
on 342 nets, +5.9 ps setup at SS, +5.0 ps hold at FF) and so did the tree
stage's slack (+5.0 ps, +12.0 ps), but the global route read -81.7 ps at
SS before repair where top-r18 read -74.1 ps, and the two runs part from
there. Since top-r18's repeat from its own tree database was byte-identical
to the end, the tree databases must differ. top-r18's databases are no
longer on the machine, so the cause was not found. Release 1.1 stays
top-r18.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Tile, synthesis to views and GDS
     - 19:03:02
     - 16.0
   * - Top synthesis (ORFS)
     - 19:04:52
     - 1.8
   * - Floorplan, scan swap, tiles, grid, pins
     - 19:05:17
     - 0.4
   * - Global placement
     - 19:24:33
     - 19.3
   * - Placement repair
     - 19:32:11
     - 7.6
   * - Planned tree, balance
     - 19:38:58
     - 6.8
   * - Tile branch, port buffers, tree repair
     - 20:02:56
     - 24.0
   * - Global route with two repair rounds
     - 20:20:16
     - 17.3
   * - Detailed route and its extraction
     - 20:54:53
     - 34.6
   * - Extraction and ECO round 1
     - 21:40:54
     - 46.0
   * - Extraction and ECO round 2
     - 22:21:15
     - 40.4
   * - Slew split and its extraction
     - 23:04:52
     - 43.6
   * - Vt swaps, final database, GDS
     - 23:11:37
     - 6.8
   * - Sign-off, scan, flat timing, checks, hand-off
     - 23:49:50
     - 38.2

The slew split found 45 pins over 224 ps and split 21 nets (top-r18: 31).
The Vt swaps put 915 cells on SLVT and no driver for slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r18 (release 1.1)
     - top-r19
   * - Setup at SS, sign-off
     - +25.2 ps
     - +26.7 ps
   * - Hold at FF, sign-off
     - +13.6 ps
     - +13.0 ps
   * - Flat timing, setup at SS / hold at FF
     - +25.2 / +7.6 ps
     - +26.7 / +7.6 ps
   * - Pins over their slew limit, flat
     - 0
     - 0
   * - Spine ``clk`` registers at SS (``make clock-reading``)
     - 410.1 to 466.5 ps (56.4 ps)
     - 411.5 to 456.8 ps (45.3 ps)
   * - Port skew, clock slew at TT
     - 13.1 ps, 23.1 ps
     - 12.4 ps, 24.8 ps
   * - Static IR drop
     - 1.54%
     - 1.54% (10.8 mV)
   * - Power
     - 86.7 mW
     - 86.7 mW
   * - Cell area, wire
     - 7,370.0 um2, 692,541 um
     - 7,367.7 um2, 690,562 um
   * - Global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - Scan chains flushed, four-state run
     - 13, pass
     - 13, pass

Vt mix check
------------

``scripts/check_floorplan.tcl`` now counts the SLVT cells of each level
and fails above 25% of the cells, taps, fill, decap and the tiles not
counted. ``make check-final`` at fc4f816 on this run's final databases:

::

   PASS tile: SLVT 32 of 16591 cells (0.19%), at most 25%
   PASS top: SLVT 1480 of 62002 cells (2.39%), at most 25%
   all checks passed

The check was seen to fail once on a bad input. A copy of tile-r26's
``5_cts.odb``, with every third LVT cell swapped to its SLVT twin by
``swapMaster`` (5,515 cells), gave

::

   FAIL tile: SLVT 5542 of 16572 cells (33.44%), at most 25%

The same check on the placed databases in the CI dry run at fc4f816 read
18 of 15,618 tile cells and none of the top's 58,054.

Not run
-------

The top was not signed off with ``--release``, since it is no release and
its figures differ from the record by more than the 2% that such a run
allows. ``make integration-figures`` and the clock power reading were not
run on it.
