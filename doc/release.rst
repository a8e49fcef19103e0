Release notes
=============

Release 1.1
-----------

Release 1.1 replaces the top's ``clk`` tree with a planned one and closes
the top again with margin at both corners. The RTL, outlines, pins, the
tile and its committed views are those of release 1.0, so integration
gets new timing figures and no new abstract.

Its figures come from run top-r18 (runs/top-r18.rst): ``make top-final``
at ``THREADS`` = 7 in a new clone with an empty top build, started at
commit 60807d0 and restarted in its folder at 4ef7610, c156a8d and
df1cdb1, each time for a defect that a trial or the run had just shown.
The tile's build of tile-r24 was copied in, since no tile input had
changed (tile-r25 is that build). Both levels passed ``signoff run
--release`` on those databases at commit df1cdb1 (runs/tile-signoff.txt,
runs/top-signoff.txt). A repeat of the top's stages from top-r18's tree
database, in a folder of its own, wrote byte-identical databases from the
global route to the final database.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The top's ``clk`` tree is planned: a port line, a four-level binary trunk
  with matched segments under the rule ``clk_trunk`` (0.160 um, bar vias,
  M6 and M7) to the final database, 16 taps, branches and leaves of 8
  registers, clock gates sized and hung by trunk level, and a balance step
  (doc/floorplan.rst, Clock tree).
- The global route's setup repair removes no buffer, which had raised
  GRT-0229; the rule no longer comes off any net.
- The top's SDC holds every pin to 320 ps of slew, the tiles' input pins
  and the ports among them. Release 1.1's first run, top-r17, failed flat
  timing by 82.8 ps on nets that reached ``u_tile_11`` with 1.6 ns of slew.
- Ports are buffered in the tree stage. Each ECO round repairs slew with
  a 30% margin, routes the whole top again from its guides and stops on
  any router marker. A slew split stage after the rounds buffers the nets
  that the extraction still reads over 224 ps. The Vt swaps leave
  registers in LVT, take paths into a tile to 55 ps, and give back the
  swaps that took hold under 14 ps.
- Flat timing also judges every pin's slew limit. The scan flush and the
  four-state run model every clock-gate size.

Both releases side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (top-r16, commit a26395f)
     - 1.1 (top-r18, commit df1cdb1)
   * - Spread of the spine's ``clk`` registers at SS (``make clock-reading``)
     - 132.2 ps
     - 56.4 ps
   * - Setup at SS, sign-off
     - +9.3 ps
     - +25.2 ps
   * - Hold at FF, sign-off
     - +4.7 ps
     - +13.6 ps
   * - Setup at SS, flat timing
     - +9.3 ps
     - +25.2 ps
   * - Hold at FF, flat timing
     - +2.9 ps (a top path)
     - +7.6 ps (inside the tiles, the tile's own path); +11.0 ps into a tile
   * - Global-route overflow
     - 0
     - 0
   * - Static IR drop
     - 1.54%
     - 1.54% (10.8 mV)
   * - SLVT share of the top's cells
     - 2.3%
     - 2.5% (1,558 of 62,005)
   * - Power at the workload
     - 87.1 mW
     - 86.7 mW
   * - Clock network's share of power
     - not measured at the top (its databases are gone)
     - 2.87 mW: 14.1% of the top's own cells, 3.3% of the block; tile 12.0% in both
   * - Sign-off verdict
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release`` (tile 29 checks, top 31)

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The tile was not rebuilt in this run. Its databases are tile-r24's,
  whose views sign-off rebuilt and found equal to the committed ones.
- ``make -j 2 signoff`` did not run as one command. Its parts ran one by
  one on the same databases: ``make top-final``, both sign-off runs,
  ``make flat-timing``, ``scan-top``, ``xcheck-netlist``, ``check-final``
  and ``handoff``. ``scan-tile`` was not run again on the unchanged tile.
- Sign-off, flat timing and the scan flush on the repeat, whose databases
  are byte-identical to top-r18's.
- Hold at FF in flat timing misses the target of +10 ps inside the tiles
  (+7.6 ps), which only a new tile can change.


Release 1.0
-----------

Release 1.0 hands ``rxeq_top`` to chip integration: one receive port's DSP
(12-phase FFE, narrowband-interference canceller and speculative DFE) as a
hardened block of twelve ``rxeq_tile`` partitions on ASAP7 at 900 MHz.

Its figures come from one ``make -j 2 signoff`` in a clean clone with an
empty ``build/``, at commit a26395f with ``THREADS`` = 7 (runs tile-r23 and
top-r16, 3 h 13 min). Both levels passed ``signoff run --release`` on those
databases at commit 63502ce, which differs from a26395f only in documents,
the committed views, the tile's ``[[rebuilt]]`` entries, the four-state
bench and make's bookkeeping of the top floorplan's stamp. No stage script
changed, and ``make -n signoff`` at the release commit lists no stage. The
tile's release run passed 29 checks, the committed views and the lock
among them, and the top's passed 31 (runs/tile-signoff.txt,
runs/top-signoff.txt).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Made by
   * - Tile abstract, Liberty at SS and FF
     - ``views/`` (committed, held to the rebuilt views by sign-off)
     - ``make release-views``
   * - Top and tile GDS (the top's with the tile's layout in it)
     - ``build/handoff/rxeq_top.gds``, ``build/handoff/tile/rxeq_tile.gds``
     - ``make handoff``
   * - Top abstract, Liberty at SS, FF and TT
     - ``build/handoff/rxeq_top.lef``, ``build/handoff/rxeq_top_*.lib``
     - ``make handoff``
   * - Tile Liberty at TT
     - ``build/handoff/tile/rxeq_tile_tt.lib``
     - ``make handoff``
   * - Netlists and SPEF of both levels
     - ``build/handoff/rxeq_top.v``, ``.spef``; ``build/handoff/tile/``
     - ``make handoff``
   * - Top SDC, functional mode (the shift mode's is in ``constraints/``)
     - ``build/handoff/rxeq_top.sdc``
     - ``make handoff``
   * - Clock insertion and pin table
     - ``build/handoff/integration/``
     - ``make integration-figures``

The integration notes (doc/integration.rst) give the clock insertion that
the chip's tree must meet, the pins, keep-outs, power, resets, scan and
modes.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile-r23)
     - Top (top-r16)
   * - Sign-off, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS, functional
     - +156.2 ps
     - +9.3 ps
   * - Hold at FF
     - +7.6 ps
     - +4.7 ps
   * - Setup and hold in shift mode
     - +3,713 ps, +7.6 ps
     - +6,534 ps, +4.7 ps
   * - Flat timing, setup at SS and hold at FF
     -
     - +9.3 ps, +2.9 ps
   * - Global-route overflow
     - 0
     - 0 on every layer
   * - Static IR drop
     - 0.08%
     - 1.54%
   * - Power at the workload
     - 5.54 mW
     - 87.1 mW
   * - Placed cells, SLVT share
     - 16,591, 0.2%
     - 61,542, 2.3%
   * - Utilization
     - 62.8%
     - 
   * - DRC markers judged
     - 0
     - 0

What was checked
~~~~~~~~~~~~~~~~

- Every check of ``signoff`` on both levels: the testbench on the RTL and
  on the synthesized and final netlists, coverage and mutants, equivalence,
  crossings, setup and hold in both modes at SS and FF with extracted
  parasitics and 5% OCV, port budgets and skew, slew, capacitance and
  fanout, placement, routing, the power grid and static IR drop, DRC and
  LVS, the locked limits and goals, the size plan and the committed views.
- The project's own scripts on the same databases: scan flush of both
  levels, flat timing of the top with all twelve tiles in both modes at SS
  and FF, the floorplan and scan targets, the register-stage proof, the
  four-state run on the netlists, and the clock-sink check inside the flow.
- Outside ``make signoff``: the reference model's checks, the three formal
  proofs (``make formal``) and CI (``.ci/run``, passed in a fresh clone at
  commit d01afd2 in 12 minutes).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Equivalence compares with ``scan_en`` low only, and leaves the scan
  outputs out. The scan chains are covered by the flush instead.
- LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, so no device was extracted.
- The kit has no antenna rules, and the activity for power comes from a
  run without cell delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner.
- The four-state run on the netlists ran with the bench of a26395f inside
  ``make signoff``. The wider bench of the release commit (every FFE tap and
  the NCO, notch and monitor registers) ran afterwards on the same netlists
  (runs/xcheck-netlist.txt).
- No abutment to a real ADC macro, decision receiver or controller was
  checked. The block keeps no clearance inside its west, east and north
  edges.

Known limits
~~~~~~~~~~~~

- Hold margins are thin (+4.7 ps in sign-off, +2.9 ps in flat timing).
- The spine's ``clk`` registers spread over 132 ps at SS, and the routed
  trunk moved the insertion by 28 ps between top-r15 and top-r16 with
  almost the same tree. The figures hold for this build at 7 threads.
- The design review lists its open points (doc/design_review.rst).
