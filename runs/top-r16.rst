Top in the clean rebuild (top-r16)
==================================

top-r16 is the top of the closure milestone's clean rebuild: one
``make -j 2 signoff`` in a new clone with an empty ``build/`` at commit
a26395f, with ``THREADS`` = 7 as the Makefile pins it, beside the tile of
tile-r23. Against top-r15 the flow changed in one place. The leaf split
after the register tree now moves a leaf buffer that keeps no sink within
20 um to its first group, instead of leaving it empty, and both tree stages
and the final stage stop on a clock buffer or inverter without a sink. On
this placement the split made 59 new leaf buffers and moved one, and no
clock cell drives nothing.

The whole run took 11,589 s (3 h 13 min) from the tile's synthesis to the
top's verdict, and every project script passed in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Minutes
   * - Synthesis (ORFS)
     - 07:34:20
     - 1.2
   * - Floorplan, scan swap, tiles, grid, pins
     - 07:35:29
     - 0.3
   * - Global placement
     - 07:35:47
     - 9.0
   * - Placement repair
     - 07:44:49
     - 6.3
   * - Register tree and leaf split
     - 07:51:04
     - 0.5
   * - Tile tree, port branches, tree repair
     - 07:51:33
     - 20.8
   * - Global route with two repair rounds
     - 08:12:18
     - 11.7
   * - Detailed route
     - 08:23:58
     - 38.4
   * - Extraction and ECO round 1
     - 09:02:21
     - 28.3
   * - Extraction and ECO round 2
     - 09:30:38
     - 27.5
   * - Extraction and Vt swaps
     - 09:58:07
     - 1.6
   * - Fill, final database, extraction, GDS
     - 09:59:44
     - 3.2
   * - Sign-off (``-j 7``, beside the project scripts)
     - 10:03:31
     - 33.6

The global route has no overflow on any layer in the spine, the channels or
over the tiles (runs/top-r16-overflow.txt, 78 rows, all zero). The detailed
router ended with no violation after 38 minutes on 7 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold
   * - Tree (placement parasitics)
     - +5.2 ps
     - 0
     - +12.0 ps at FF
   * - Global route
     - +3.1 ps
     - 0
     - +8.0 ps at FF
   * - Detailed route, extracted
     - -40.5 ps
     - -917.5 ps
     - +0.6 ps
   * - ECO round 1, extracted
     - -17.0 ps
     - -124.1 ps
     - +4.8 ps
   * - ECO round 2, extracted
     - -1.3 ps
     - -1.3 ps
     - +4.7 ps
   * - Vt swaps (777 cells to SLVT)
     - +9.3 ps
     - 0
     - +4.7 ps

Sign-off
--------

``signoff run signoff/rxeq_top.toml -j 7`` in the rebuild ended
``SIGNOFF PASS rxeq_top: 30 passed`` on the corrected size plan and the
frozen outlines (runs/top-signoff.txt holds the release run of the same
databases).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r15
     - top-r16
   * - Setup at SS, functional
     - +7.6 ps
     - +9.3 ps
   * - Hold at FF (at SS)
     - +4.0 ps (+18.3 ps)
     - +4.7 ps (+21.8 ps)
   * - Setup at SS, shift
     - +6,527 ps
     - +6,534 ps
   * - Flat timing, setup at SS and hold at FF
     - +7.6 ps, +3.6 ps
     - +9.3 ps, +2.9 ps
   * - Clock slew at TT, port skew
     - 29.0 ps, 29.9 ps
     - 29.2 ps, 31.7 ps
   * - Mean ``clk`` arrival at SS (spine registers less the port
       registers), spread of the spine
     - 410.2 ps, 112.4 ps
     - 438.5 ps, 132.2 ps
   * - Static IR drop, power
     - 1.54%, 87.0 mW
     - 1.54%, 87.1 mW
   * - Placed cells, SLVT
     - 61,321, 1,301 (2.1%)
     - 61,542, 1,397 (2.3%)
   * - Cell area
     - 7,295.4 um2
     - 7,319.1 um2

Where the rebuild departs from top-r15
--------------------------------------

Timing lands on the same side of zero at every corner and mode, in
sign-off and in flat timing. Flat hold at FF is 0.7 ps thinner (+2.9 ps).
The clock insertion is not repeated: the mean ``clk`` arrival of the spine
is 28 ps later at SS and the spread 20 ps wider.

We traced it stage by stage. After the tree the two runs agree within
1.8 ps in every group (``8_cts_arrivals.txt``: spine mean 381.1 ps at SS in
both). At the detailed route they already differ: the late arrivals of the
spine run from 369.7 to 492.0 ps in top-r15 and from 393.3 to 534.9 ps in
top-r16 (``scripts/clock_tree_reading.tcl`` on each ``10_drt`` database
with its extraction). The tree's ``clknet`` nets carry the same
capacitance in both (2.0 pF), but the trunk's wires are slower. On the path
to ``clkbuf_leaf_154_clk_regs`` the wire into ``clkbuf_regs_0_clk`` takes
35 ps instead of 22.5 ps, and each level after it a few picoseconds more.

The scripts of the global and detailed route are the same in both runs. Two
of their inputs differ: the tree, where one leaf buffer now moves to its
sinks, and the thread count (top-r15 routed with ``THREADS`` = 12, top-r16
with 7). We did not separate the two. The tile, routed at 8 threads in
tile-r22 and at 7 in tile-r23 from the same tree, came out equal, so the
count alone need not move a route. The rebuild, with ``THREADS`` pinned in
the Makefile, is the reference from now on. The reading also shows that
the wires' resistance, not their load, sets much of the spread
(doc/floorplan.rst, Timing margin).

After the run, ``make -n signoff`` in the rebuild's folder listed the whole
top again from its floorplan. The floorplan's content stamp is computed
when make starts, before the tile's views exist in a clean run, so it
left them out. Commit 63502ce writes the stamp again inside the rule, once
the views exist. The rebuild's stamp was given the views' hash and the time
at which that rule writes it (the start of the floorplan stage), after
which ``make -n signoff`` lists no stage, only the checks.

Checks on the same databases
----------------------------

- ``scan-tile``: 2 chains flushed. ``scan-top``: 13 chains flushed, each
  ``clk`` chain through one column's two tiles and then 284 top flops.
- ``flat-timing``: every session passes (setup +9.3 ps at SS, hold
  +2.9 ps at FF, shift +6,500.6 ps setup at SS).
- ``check-final``: 52 floorplan and scan items and the register-stage
  proof pass.
- ``xcheck-netlist``: passes on the final netlists of both levels.
- ``handoff``: GDS, LEF, Liberty (SS, FF, TT), netlists, SPEF and SDC of
  both levels.

Weaknesses left open:

- Hold is thin: +4.7 ps at FF in sign-off and +2.9 ps in flat timing.
- The spine's ``clk`` registers spread over 132 ps at SS (370.0 to 502.2 ps).
- The clock's insertion moved by 28 ps between two runs whose trees agreed
  within 1.8 ps, so the routed trunk is sensitive to small changes ahead of
  it.

Release and record runs
-----------------------

At commit 63502ce, with ``build/`` on the rebuild's folder, we ran
``signoff run --release`` on both levels (top ``-j 6``, tile ``-j 1``) and
``signoff run --record`` beside them. Both release runs passed: the tile
with 29 checks, the committed views and the lock among them, and the top
with 31, with the same figures as the rebuild's own runs
(runs/tile-signoff.txt, runs/top-signoff.txt). The first ``--record`` run
of the top was killed by the kernel for memory (one of its Python
processes held 16.6 GB while the other three runs were going), and it was
run again alone with ``-j 8``.
