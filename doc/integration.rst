Integration notes
=================

These notes are for the chip team that places ``rxeq_top`` beside the ADC
macro, the decision receiver and the link-layer controller. The ports and
registers are specified in ``doc/interface.rst``, and the outline, grid and
trees in ``doc/floorplan.rst``.

The figures below are those of release 1.1, the routed top of run top-r18
with the tile of tile-r25, and each one names its run (runs/top-r18.rst).
Both levels passed ``signoff run --release`` on those databases
(runs/top-signoff.txt, runs/tile-signoff.txt). Release 1.1 changed the
top's clock tree and closure, not its outline, pins or abstract, so the
pin table and the edge clearances below still hold, and the clock
insertion and timing figures are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r16 (1.0)
     - top-r18 (1.1)
   * - Setup at SS, functional
     - +9.3 ps
     - +25.2 ps
   * - Hold at FF (at SS)
     - +4.7 ps (+21.8 ps)
     - +13.6 ps (+32.1 ps)
   * - Setup at SS, shift
     - +6,534 ps
     - +6,545 ps
   * - Clock slew at TT (limit 60 ps)
     - 29.2 ps
     - 23.1 ps
   * - Port skew of ``clk`` (limit 55.6 ps, 5% of the period)
     - 31.7 ps at FF
     - 13.1 ps
   * - Placed cells, SLVT cells among them
     - 61,542, 1,397
     - 62,005, 1,558

Flat timing of top-r18 with all twelve tiles reads +25.2 ps setup at SS
and +7.6 ps hold at FF, the latter inside every tile (What was not
checked).

Placement and neighbours
------------------------

The block is 400.788 x 169.560 um, frozen at RTL freeze. Twelve tiles stand
in two rows of six, facing a horizontal spine 42.12 um tall that holds the
top's own logic. The outer tiles touch the west and east edges.

- The ADC macro abuts the west edge. ``adc_sample``, ``clk`` and ``rst_n``
  enter there on M4, within the spine's height.
- The decision receiver lies to the east. The decisions leave on M4, within
  the spine's height.
- The link-layer controller lies to the north. The configuration stream,
  ``cfg_clk``, ``cfg_rst_n`` and the scan ports enter on M5 and M7 at the
  top of the channel between tile columns 2 and 3.
- No pin stands on the south edge.

Signals route on M2 to M7 and M1 carries the cell pins and rails. M8 and M9
carry the block's power mesh alone. The abstract (``rxeq_top.lef``) blocks
M1 to M9 over the whole outline, so the chip routes nothing across the
block.

Clocks
------

``clk`` (900 MHz) enters on the west edge and ``cfg_clk`` (400 MHz) on the
north edge. The two are asynchronous, and every crossing between them lies
inside the block. In scan shift both run at 100 MHz with ``scan_en`` high.

The port budgets (ADC input 390 ps, decision output 500 ps, configuration
1.25 ns in and out) are timed from the mean clock arrival at the top's own
registers. The SDC takes the register nearest that mean as the reference of
every port delay, and sign-off holds each port register within 55.6 ps of
the mean (13.1 ps in top-r18, 31.7 ps in top-r16). The chip's tree
must therefore clock the ADC's launching registers and the decision
receiver at the mean insertion delay of all the top's ``clk`` registers
(first row of the table) after it clocks our ``clk`` pin, and the
controller at the mean ``cfg_clk`` insertion delay, at both corners. Where
it clocks them earlier or later, the budgets shift by the difference.

The table gives the mean of early and late arrival, as sign-off counts it,
with 5% OCV, on the extracted top. The ADC and decision rows show where the
port registers themselves sit about the mean.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Pins
     - SS mean, top-r18 (ps)
     - SS min to max (spread)
     - FF mean, top-r18 (ps)
     - FF min to max (spread)
   * - ``clk``, all registers of the top
     - 3,412
     - 401.8
     - 383.9 to 437.6 (53.7)
     - 252.9
     - 241.4 to 274.1 (32.7)
   * - ``clk``, ADC input registers
     - 96
     - 396.2
     - 393.3 to 399.7 (6.4)
     - 249.5
     - 247.8 to 251.6 (3.9)
   * - ``clk``, decision output registers
     - 41
     - 392.7
     - 392.1 to 394.0 (1.9)
     - 246.9
     - 246.5 to 247.8 (1.3)
   * - ``clk``, the tiles' ``clk`` pins
     - 12
     - 303.9
     - 280.3 to 340.6 (60.3)
     - 194.0
     - 172.7 to 227.7 (54.9)
   * - ``cfg_clk``, configuration port registers
     - 95
     - 129.1
     - 127.2 to 132.0 (4.8)
     - 70.0
     - 68.6 to 72.4 (3.8)

All 130 ``cfg_clk`` registers have a mean of 129.3 ps at SS and 70.2 ps at
FF in top-r18, so for ``cfg_clk`` the reference and the port registers
agree within 0.2 ps. The spread of the spine's ``clk`` registers is timed
inside the block and does not reach the ports. The tiles' pins sit
earlier than the spine's registers because each tile adds its own tree.

Release 1.1's planned tree moved the mean ``clk`` insertion from 438.9 ps
(top-r16) to 401.8 ps at SS and from 287.4 to 252.9 ps at FF, and the ADC
port registers from 461.6 to 396.2 ps at SS. top-r17, on the same tree
with a different placement, read 390.3 ps for all registers and 379.9 ps
at the ADC registers. A new route of the top can therefore move these
figures, so the chip's tree must be set from the figures of the release
that is delivered.

``make integration-figures`` writes these figures to
``build/handoff/integration`` (``clock_ss.txt``, ``clock_ff.txt``) from
``flow/top/integration_figures.tcl``, one OpenROAD session for each corner
with that corner's SPEF alone. It fails on an empty group or a clock pin
without an arrival. On top-r18 the two sessions ran on one thread each
(``THREADS=1``).

Pins
----

The pin table comes from the final database, from which the abstract is
written. The pin table of top-r18 (``pins.txt``) gives the positions of
the table below. On top-r16 we compared all 236 signal pins of the final DEF
(``build/top/6_final.def``) with the abstract in ``build/handoff`` by layer
and centre, and they matched. Positions are pin centres, as y from the
south edge on the west and east edges and as x from the west edge on the
north edge (``build/handoff/integration/pins.txt``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Position, top-r16 (um)
   * - West
     - ``adc_sample``
     - M4
     - 96
     - y 80.988 to 85.596
   * - West
     - ``rst_n``
     - M4
     - 1
     - y 84.156
   * - West
     - ``clk``
     - M4
     - 1
     - y 104.796
   * - North
     - ``scan_in``, ``scan_out``
     - M5 and M7
     - 26
     - x 197.328 to 203.436
   * - North
     - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - M7
     - 34
     - x 198.224 to 201.936
   * - North
     - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - M7
     - 34
     - x 198.160 to 202.576
   * - North
     - ``cfg_clk``, ``cfg_rst_n``
     - M7
     - 2
     - x 202.640, 201.168
   * - North
     - ``scan_en``
     - M5
     - 1
     - x 202.860
   * - East
     - ``dec_symbol``, ``dec_valid``, ``dec_err_power``
     - M4
     - 41
     - y 83.964 to 85.884

The pin placer chose each position from its register's place, so bus bits
do not stand in order along an edge. In top-r16 ``adc_sample[0]`` is the
southernmost, followed by bits 39, 31 and 93. The abstract is the only
source of the order. The 96 ADC pins and ``rst_n`` occupy 4.6 um of the
40 um that the west edge offers, one M4 track apart. An ADC that abuts
must present its outputs at exactly these places, or the chip must leave a
routing gap between the two.

Keep-outs
~~~~~~~~~

The block keeps no margin of its own inside the west, east and north edges.
Tiles, rows with their taps, the rails and the M6 and M8 straps reach the
west and east edges, and the north pins' wires reach the north edge. The
table gives the nearest shape of each kind to each edge in top-r16.

.. list-table::
   :header-rows: 1

   * - Shapes
     - West (um)
     - East (um)
     - North (um)
     - South (um)
   * - Tiles, rows, taps and fill
     - 0
     - 0
     - 2.160
     - 2.160
   * - Logic cells
     - 0.108
     - 0.486
     - 18.090
     - 61.830
   * - Signal wires, M2 to M7
     - 0.033
     - 0.072
     - 0.035
     - 39.872
   * - Power, M1, M2, M6 and M8
     - 0
     - 0
     - 2.151
     - 2.151
   * - Power, M3 and M5
     - 0.240
     - 0.636
     - 2.137
     - 2.137
   * - Power, M7 and M9
     - 0.200
     - 4.788
     - 0
     - 0

A neighbour must therefore keep its own shapes at least the kit's spacing
away from our outline on every layer at the west, east and north edges, and
on M7 and M9 at the south edge, apart from the wires that meet our pins.
The chip's router does this by itself from the abstract's blockages. An
abutting macro does not, so the ADC's edge that faces the block must be
drawn to it. The per-layer figures are in ``pins.txt``.

Power
-----

Sign-off's power check of top-r18 reads 86.7 mW at TT on the activity of
the bench's workload run, with ``clk`` at 1.111 ns and ``cfg_clk`` at
2.5 ns (87.1 mW in top-r16). The twelve tiles take 66.4 mW of it, each
counted with the 5.54 mW of its own sign-off (tile-r25), and the top's own
cells 20.3 mW, of which the clock network takes 2.87 mW. At 0.70 V, the
supply to which sign-off refers its drop, the block draws about 124 mA,
7.9 mA of it in each tile.

The chip feeds the mesh through bumps on M9, which sign-off takes as ideal
sources:

- 16 um pads, each rail's pads 50 um apart along rows that are 50 um apart
- VDD pads at x = 12.5 + 50k um and VSS pads at x = 37.5 + 50k um, eight of
  each in a row
- four rows, at y = 9.78, 59.78, 109.78 and 159.78 um
- a feed point on every M9 strap of the pad's net under each pad, which
  gives 52 VDD and 48 VSS points (``signoff/rxeq_top.power.toml``)

The static drop is shared between the levels, 2% at the top and 1% in the
tile. The two add on each rail, and the last row adds the worst point of
each level, wherever they lie.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top, from the bumps to the tiles' pins and the spine's cells
     - 2%
     - 1.49% (10.4 mV)
     - 1.54% (10.8 mV)
     - top-r18 sign-off (top-r16: the same)
   * - Tile, from its M5 straps to its cells
     - 1%
     - 0.08% (0.56 mV)
     - 0.08% (0.58 mV)
     - tile-r25 sign-off
   * - Both
     - 3%
     - 1.57%
     - 1.62%
     -

The drops are static, from ideal supplies at the feed points. The package
and the chip's own grid come on top of them, and a bump pattern sparser
than the one above is not covered.

Resets
------

``rst_n`` (``clk`` domain) and ``cfg_rst_n`` (``cfg_clk`` domain) are
asynchronous on assertion and are released inside the block, two edges of
their own clock after the pin rises. Either may be applied alone. The
minimum lengths assume that both clocks run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles (17.8 ns)
     - ``dec_valid`` rises at the 27th rising ``clk`` edge with ``rst_n`` high
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (20 ns)
     - ``cfg_in_ready`` rises two ``cfg_clk`` edges after ``cfg_rst_n`` rises

The lengths are derived in ``doc/interface.rst`` (Resets) and
``doc/crossings.rst`` (Minimum reset lengths). ``cfg_in_ready`` falls at
once with ``cfg_rst_n`` and within three ``cfg_clk`` edges of ``rst_n``. A
request taken in between is answered with status 3 (reset abort) and is
not performed after the reset ends. The reset pins are asynchronous, so
the chip needs no timing between them and either clock.

Configuration
-------------

The controller sends request packets on ``cfg_in_*`` and receives exactly
one response for each request, in order, on ``cfg_out_*``. The block holds
one request at a time. A bring-up from reset runs as follows:

1. Both clocks run. ``rst_n`` and ``cfg_rst_n`` are held low for their
   minimum lengths and released in either order.
2. The controller waits for ``cfg_in_ready`` and may read ``ID`` (0x1FF),
   which returns 0x52584551.
3. ``CONTROL`` (0x000) takes the rotator offset, and ``STEP``, the
   thresholds and ``LEVEL`` are written where their reset values do not
   suit the channel.
4. The FFE, DFE and notch adapt from reset, and the canceller is disabled.
   Software writes ``NCO_COARSE`` (0x006) so that ``NCO_COARSE`` +
   ``NCO_OFFSET`` lies within about 15 MHz of the interferer, and then sets
   the canceller enable (``CONTROL`` bit 4). ``NCO_OFFSET`` is 0 after
   ``rst_n``. The notch pulls in an interferer that lies at least about
   28 MHz from 0 and from 5400 MHz. The offset and the freeze bits share
   ``CONTROL``, so they are written again with the enable. Where the
   interferer is stronger than the PAM4 level, FFE freeze and DFE freeze
   stay set from reset until the canceller has settled.
5. ``dec_valid`` (also ``STATUS`` bit 0) marks valid decisions, and
   ``dec_err_power`` (also ``ERROR_POWER``) the error power.

Test
----

There are 13 scan chains. Scan flops are ``SDFHx1``, whose only output is
inverted, so a chain inverts once per flop. Every chain of the top has an
even number of flops and returns its pattern uninverted. Synchronizer
flops are in no chain. Clock gates pass the clock while ``scan_en`` is
high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in``
     - Flops, top-r18
   * - 2c, c = 0 to 5
     - ``clk``
     - chain 0 of ``u_tile_c``, chain 0 of ``u_tile_(c+6)``, the top's
       flops of slice 2c
     - 1,660
   * - 2c + 1
     - ``clk``
     - chain 1 of ``u_tile_c``, chain 1 of ``u_tile_(c+6)``, the top's
       flops of slice 2c + 1
     - 1,658
   * - 12
     - ``cfg_clk``
     - every ``cfg_clk`` flop of the top
     - 124

Inside each tile, chain 0 holds 688 flops and chain 1 holds 687
(tile-r23, from the tile's scan flush inside ``make signoff``). The slices
cut the top's ``clk`` flops into twelve of equal count from west to east,
284 in each. All 13 chains were flushed on the final netlist of top-r18
with the routed tile of tile-r25 inside (runs/scan-top.txt), with the same
counts as in top-r16.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``clk``, ``cfg_clk``
     - ``scan_en``
     - Port delays outside the block
   * - func
     - ``constraints/rxeq_top.func.sdc``
     - 1,111 ps, 2,500 ps
     - 0
     - ADC in 390 ps, decisions out 500 ps, configuration 1,250 ps in and
       out, scan 30% of the chain's clock period (333 ps, 750 ps for chain 12)
   * - shift
     - ``constraints/rxeq_top.shift.sdc``
     - 10 ns, 10 ns
     - 1
     - scan 3 ns in and out, the other ports as in func

Both modes take 30 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, a ``BUFx2_ASAP7_75t_L`` driving every
input and 4 fF on every output. Minimum delays are 0. The two exceptions in
each mode have their reasons in the SDC:

- ``rst_n`` and ``cfg_rst_n`` are bounded to one ``clk`` period (func) or
  one shift period, with no hold check
- paths between ``clk`` and ``cfg_clk`` are bounded the same way with no
  hold check, because every crossing is a handshake through two-flop
  synchronizers

Views
-----

``make handoff`` builds the views into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rxeq_top.gds``
     - the top with the tiles' GDS merged
   * - ``rxeq_top.lef``
     - abstract: outline, pins, ``VDD`` and ``VSS`` on the mesh, M1 to M9
       blocked over the outline
   * - ``rxeq_top_ss.lib``, ``rxeq_top_ff.lib``, ``rxeq_top_tt.lib``
     - timing models, each written in a session with its corner alone
   * - ``rxeq_top.v``, ``rxeq_top.spef``
     - final netlist and its extraction
   * - ``rxeq_top.sdc``
     - functional constraints as the final stage wrote them
   * - ``tile/``
     - the tile's GDS, abstract, netlist, SPEF and Liberty at SS, FF and TT

The Liberty models were written with the SDC's driving cells turned off,
so the chip's timing adds its own drivers once.
``make integration-figures`` writes the figures of these notes into
``build/handoff/integration``.

What was not checked
--------------------

- The equivalence checks in the sign-off of top-r18 and tile-r25 compared
  with ``scan_en`` low only, and left out the scan outputs (13 at the top,
  2 in the tile). Shifting rests on the scan flush, a two-state simulation
  without delays.
- In top-r18, 110 of the 16,192 compare points of the RTL check rest on
  20,000 random cycles instead of a proof (``u_lms.esq14[10]`` and others).
- DRC ran on 140 of the top's 697 windows (top-r18) and on 36 of the tile's
  49 windows (tile-r25). Markers in rules that stock blocks break too were
  not judged (114,317 in 16 rules at the top, 17,365 in 8 rules in the tile).
- ASAP7 has no LVS deck. Metal and vias were traced to the cells' pins, no
  device was extracted, and at the top the tiles were traced to their pins
  only. The kit has no antenna rules.
- No check covers an abutment. DRC ran on the block alone, with the edge
  clearances given above.
- One set of RC rules serves the slow and the fast corner.
- Sign-off timed the top with the tile's Liberty views. Flat timing with the
  tiles' netlists and SPEF is the project's own check (top-r18: +25.2 ps
  setup at SS, +7.6 ps hold at FF inside every tile, no pin over its slew
  limit, runs/flat-timing.txt). The hold figure is under release 1.1's
  target of +10 ps and is the tile's own path, which the top cannot move.
- ``scan_en`` is a constant in both modes, so its change between shift and
  capture is not timed.
- The crossing check of top-r18 read the structure only. Gray coding, pulse
  widths and the stability of held data are left to the bench, and the
  shift mode was not searched.
- The IR drop is static. Power comes from an activity without cell delays,
  so glitch power is left out, and each tile counts with its own run's
  figure.
- Neither Liberty nor the SDC limits fanout.
- The insertion delays are given at SS and FF only.
