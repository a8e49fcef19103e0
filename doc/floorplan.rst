Floorplan
=========

Tile
----

The tile (``rxeq_tile``) is a near-square block of standard cells on M1 to
M5, with every signal pin on its bottom edge. The north row of the die uses
it as drawn, so the bottom edge faces the spine. The south row uses the same
abstract mirrored about the x axis, which puts the pins on its top edge and
keeps their order from west to east.

Outline
~~~~~~~

The outline was frozen at RTL freeze. Up to then the core was sized from
each new netlist at 62% of the cell area after the scan swap, which left the
routed tile at 63.7% (tile-r21). The frozen core is sized from the routed
cell area of tile-r21 instead, so that the routed tile sits at 62%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Routed cell area (tile-r21, taps excluded)
     - 2,191.7 um2
   * - Core area at 62%
     - 3,535.0 um2, a square of 59.46 um
   * - Core, rounded to sites and to an even number of rows
     - 59.508 x 59.400 um (1,102 sites, 220 rows), 3,534.8 um2
   * - Margin on every side
     - 1.08 um (four rows)
   * - Die
     - 61.668 x 61.560 um

The floorplan check (``scripts/check_floorplan.tcl``) holds the die to
these figures. The margin keeps the pins clear of the rows and of the ends
of the straps, and gives the router room to reach the pins from the first
row. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um in each row and at
both row ends, which keeps every cell within the kit's 30 um.

Signals route on M2 to M5. M1 carries the cell pins and the rails, and the
tile has no metal above M5, so the top can route M6 and M7 over it.

Pins
~~~~

The 495 pins stand on the bottom edge in the order of the spine. The window
comes from the west end of the spine, so it takes the west side. The
broadcast from the spine centre follows, then the resolution loop, and the
scan pins close the row at the east end. The clock pin is placed at the
middle of the edge, where the top's column tap feeds the north and the south
tile alike. Bus bits run from bit 0 in the west.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - x (um)
   * - Window
     - ``win_sample``
     - 160
     - 2.34 to 20.06
   * - Coefficients
     - ``coef_ffe``
     - 200
     - 20.12 to 43.42
   * - Clock
     - ``clk``
     - 1
     - 30.29
   * - Slicer
     - ``slc_dfe``, ``slc_level``, ``slc_thr_low``, ``slc_thr_mid``, ``slc_thr_high``
     - 50
     - 43.49 to 49.03
   * - Phase and weights
     - ``nco_phase``, ``nbi_weight_cos``, ``nbi_weight_sin``
     - 32
     - 49.10 to 52.45
   * - Reset and decisions
     - ``rst_n``, ``res_own``, ``res_prev``
     - 5
     - 52.56 to 52.90
   * - Candidates and errors
     - ``cand_symbol``, ``err_value``, ``err_cos``, ``err_sin``
     - 42
     - 53.68 to 57.84
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 5
     - 57.92 to 58.28

Pins alternate between M3 and M5, each on its own track grid, and are
0.27 um long. We keep 2.16 um clear at each corner and 0.1 um either side of
each strap pair, which leaves 41.92 um of edge. The pins share it evenly at a
pitch of 0.085 um, so two pins on one layer are 0.17 um apart, which is 4.7
M3 or 3.5 M5 tracks.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails (0.018 um) on every row boundary and vertical
M5 straps in VDD and VSS pairs. The straps are 0.216 um wide, 0.072 um
apart within a pair, at a pitch of 2.7 um, and the pattern is centred in the
core. They run the full core height and are the tile's supply pins in the
abstract. The top joins them from its M6 straps. The straps end at the core
edge, so none crosses the pin region.

The tile's share of the static drop is 1% of the supply. We check it on the
placed tile with OpenROAD's analysis at SS, with the inputs toggling at 0.2
a cycle, an ideal clock and the straps fed over their full length. The
placed tile draws 41.2 mW and drops 0.87% on VDD and 0.77% on VSS. We chose
the straps on the 16-tap netlist, which drew about 35 mW and gave these
drops:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
   * - 0.12 um, 5.4 um pitch, pattern from the core's west edge
     - 4.86%
     - 2.43%
   * - 0.12 um, 5.4 um pitch, centred
     - 1.90%
     - 1.93%
   * - 0.312 um, 5.4 um pitch, centred
     - 1.78%
     - 1.93%
   * - 0.12 um, 2.7 um pitch, centred
     - 1.44%
     - 1.38%
   * - 0.216 um, 2.7 um pitch, centred (chosen)
     - 0.70%
     - 0.85%

Most of the drop lies in the thin rails and in the via stacks from M2 to
M5, so a finer pitch gains more than wider straps. Sign-off measures the
routed tile with the activity of the bench's workload at TT and finds
5.5 mW and a drop of 0.07%. The activity of 0.2 at SS above is therefore
far on the safe side, and the grid stays as it is.

Port budgets
~~~~~~~~~~~~

Every tile input is captured by a register at the pin and every output is
launched by one, so each tile port is one end of a spine hop. We give the
top 60% of the period (667 ps) outside the tile in both directions, because
its side of each hop holds the long wires (about 430 um from the west end to
the east tile, 230 um from the centre to the outer tiles). Inside, a port
path then has 1,111 - 667 - 30 = 414 ps for the wire to or from the pin
register. Delays count from the mean clock arrival at the tile's registers.
The minimum delays are 0, which takes no credit for the top's
clock-to-output and leaves it as margin for skew between the two trees.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Max outside (ps)
     - Min outside (ps)
     - Routed slack at SS (ps)
   * - Window
     - ``win_sample``
     - 667
     - 0
     - 177.5
   * - Broadcast
     - ``coef_ffe``, ``slc_*``, ``nco_phase``, ``nbi_weight_*``
     - 667
     - 0
     - 170.2
   * - Decisions in
     - ``res_own``, ``res_prev``
     - 667
     - 0
     - 188.2
   * - Reset, registered at the pin
     - ``rst_n``
     - 667
     - 0
     - 201.0
   * - Candidates and errors out
     - ``cand_symbol``, ``err_*``
     - 667
     - 0
     - 232.4
   * - Scan enable
     - ``scan_en``
     - 667
     - 0
     - 39.6
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - 667
     - 0
     - 205.1

In shift mode (10 ns) every port keeps the same share, 6,000 ps outside.
The routed slacks are OpenROAD's on the tile's own SPEF, with the clock
tree built. The input paths lost about 150 ps from placement. Most of it is
the delay cells of the hold repair (about 60 ps each at SS, one or two an
input), and about 14 ps is the derate on the clock, since the port delays
count from the late arrival at the reference register while the capturing
register is timed at its early arrival. The functional constraints leave ``scan_en`` free, so the
flow times the enable tree at speed and repairs hold on the chains. It is
the tile's worst path, because ``scan_en`` reaches all 1,375 flops.

Scan
~~~~

Each flop is replaced by ``SDFHx1`` under its own name after the power grid,
with ``SE`` on ``scan_en``. After global placement the flops are split by x
into two halves of equal count. Chain 0 takes the west half and chain 1 the
east half. Each half is walked in vertical strips from east to west, up one
strip and down the next, so a chain starts and ends near the bottom edge.
``scan_in[i]`` drives the first ``SI``, and the last ``QN`` drives
``scan_out[i]`` through a ``BUFx2``, which replaces the tie of the RTL. The
buffer keeps a register pin from facing the port directly, as the inverters
that synthesis leaves on the functional outputs do. ``SDFHx1`` has only a
``QN`` output, so the data inverts at every flop. The order of each chain is
written to ``build/tile/scan_chains.txt``.

Clock tree
~~~~~~~~~~

The tree is built on the placed tile at the slow corner, from the clock pin
at the middle of the bottom edge. A ``BUFx12`` root feeds ``BUFx4`` to
``BUFx8`` buffers, and the leaves are clusters of at most 30 flops within
20 um, which gives 48 leaf buffers on two levels below the root and 11
dummy loads. The platform estimates clock wire at 51 ohm/um, about the
average of its layers, so the tree is sized with the M5 value of 19 ohm/um
instead. Even so, the estimate came out 12 ps above the routed arrival at
SS. The stock clustering (10 flops
within 50 um) gave 183 buffers and 149 dummy loads, four buffers deep, a
slew of 22 ps and a mean arrival 10 ps later at SS (tile-r17).

The port delays count from the mean clock arrival at the registers, so the
SDC is read again once the tree exists. Setup is then repaired at SS and
hold at SS and FF together, with both corners loaded. Hold is repaired here
and not at placement, where an ideal clock put three quarters of the hold
buffers into the bottom 5 um of the core and most of them proved useless
once the tree existed (tile-r18).

Hold is repaired to 13 ps beyond the 8 ps uncertainty. Routing and
extraction take 3 to 4 ps of it, which leaves about 10 ps at sign-off for
the 4 to 6 ps that flat timing of the top reads worse on a register pair
inside a tile. For this one step the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) are allowed, which the platform otherwise bars
with its other narrow cells. Each pin input needs up to 45 ps at FF, which
one or two ``HB4xp67`` give, where ``BUFx2`` took three or four.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed, own SPEF
     - Sign-off
   * - Mean arrival at the registers, SS
     - 155.2 ps
     - 142.8 ps
     - 142.8 ps
   * - Mean arrival, TT
     -
     -
     - 104.5 ps
   * - Mean arrival, FF
     - 86.6 ps
     - 82.3 ps
     - 82.3 ps
   * - Skew, SS and FF
     - 11.2 ps, 8.2 ps
     - 14.1 ps, 11.5 ps
     - 14.1 ps at SS
   * - Farthest port register from the mean
     - 6.0 ps
     - 7.1 ps
     - 7.1 ps, against 55.6 ps
   * - Worst clock pin slew
     - 43.7 ps at SS
     - 43.8 ps at SS
     - 32.7 ps at TT, against 60 ps
   * - Clock buffers and dummy loads
     - 53 and 11
     -
     -
   * - Hold buffers (``HB4xp67``)
     - 823
     -
     -

The top balances its own tree against the mean arrival of the routed tile
(142.8 ps at SS, 82.3 ps at FF), which the tile's Liberty views carry in
their clock-to-output and constraint arcs.

Routing
~~~~~~~

Global routing uses M2 to M5 with the platform's adjustment of 0.25 on every
layer. ``scripts/overflow_report.tcl`` records the overflow of each run by
layer, from the congestion map that the router leaves in the database, for
named regions. The tile has one region, its core. In that map a layer's
usage counts the tracks that the grid and the pins block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity (tracks)
     - Usage
     - Overflow
   * - M2
     - 153,510
     - 63.4%
     - 0
   * - M3
     - 166,345
     - 67.7%
     - 0
   * - M4
     - 124,746
     - 32.9%
     - 0
   * - M5
     - 124,733
     - 45.7%
     - 0

The detailed router (M2 to M5) ends with no violation after about 5
minutes on 8 threads. Rows are then closed with ``FILLER`` and
``FILLERxp5`` cells. Decap cells are left out, because placed after routing
they can break the spacing to the wires. The ASAP7 technology LEF has no
antenna rules, so the antenna check finds nothing by construction. The
final stage writes the database, DEF, netlist and SPEF, then extracts with
the platform's rules and reads the SPEF once for each corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Cells
   * - Placement (ideal clock)
     - +101.1 ps
     - -9.8 ps
     - 15,528
   * - Clock tree
     - +79.3 ps
     - +11.8 ps
     - 16,415
   * - Global route
     - +30.9 ps
     - +11.7 ps
     - 16,415
   * - Routed, own SPEF
     - +39.6 ps
     - +10.1 ps
     - 16,415
   * - Sign-off
     - +46.6 ps
     - +10.1 ps
     - 16,415

The worst setup path is ``scan_en`` to an ``SE`` pin at every stage, and
the worst hold path at sign-off is a register pair inside the tile. The
routed tile has 52,496 um of signal wire (M2 15.0, M3 28.5, M4 5.1 and M5
3.9 mm). The SLVT share is 0.02%.

Views
~~~~~

The top reads the tile from ``build/tile/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rxeq_tile.lef``
     - outline of 61.668 x 61.560 um, 495 signal pins on the bottom edge
       (M3 and M5), ``VDD`` and ``VSS`` as pins on the M5 straps, M1 to M5
       blocked over the rest
   * - ``rxeq_tile_ss.lib``
     - timing model at SS
   * - ``rxeq_tile_ff.lib``
     - timing model at FF

Each Liberty view is written in a session with only its corner loaded,
because with both corners loaded the fast view gets the slow
clock-to-output. The views are written from the routed tile and its SPEF,
with ``constraints/rxeq_tile.view.sdc``, which has no driving cell, since
``write_timing_model`` would count the driver into every arc. The clock is
propagated through the tile's own tree, so clock-to-output at the pins is
207 to 267 ps at SS and 116 to 153 ps at FF.

``build/tile/views_cts`` holds the same three views written from the clock
tree stage with placement parasitics (``make tile-views-cts``). They serve a
top run that stops at placement, as its CI does, and cannot wait for the
tile to be routed. They are not for sign-off.

Top
---

The top (``rxeq_top``) is two rows of six tiles that face a horizontal spine
running the full width of the die. Phases 0 to 5 form the north row from
west to east, placed as drawn (R0) with their pins on the south edge. Phases
6 to 11 form the south row, mirrored about the x axis (MX), so their pins
face the spine from below. Tile p and tile p + 6 share a column. All of the
top's own logic sits in the spine, and the channels between tiles carry
wires and repeaters only.

The floorplan stage derives the top outline from the tile's abstract. With
the tile outline frozen, the top outline below is frozen with it. Both
outlines are goals of sign-off: at most 3,796.3 um2 for the tile and
67,957.7 um2 for the top.

The size plan was corrected to the measured design. The tile synthesizes
to 15,822 cells (sign-off run of tile-r22) against a first estimate of
24,000, and the top's own logic to 51,743 (sign-off run of top-r15) against
17,000. The spine logic has no cap, and the cell limits are twice these
sizes (32,000 and 104,000).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Tile
     - from the abstract, frozen
     - 61.668 x 61.560 um
   * - Column pitch
     - tile width plus 6 um, rounded to a multiple of 0.432 um
     - 67.824 um
   * - Channel
     - column pitch less the tile width, at most 10 um
     - 6.156 um
   * - Spine
     - at least 40 um, so that the north row starts on a multiple of 2.16 um
     - 42.120 um
   * - Core inset at the south and north edges
     - 2.16 um
     - 2.16 um
   * - Die
     - 5 pitches plus a tile, by two tiles, the spine and both insets
     - 400.788 x 169.560 um

The pitch of 0.432 um is the least common multiple of the site width
(0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um). Since the
tile's own pins stand on its tracks, every tile pin then lands on a top-level
track, and the mirrored row keeps its pins on track because mirroring about
the x axis leaves x unchanged. The 2.16 um step is a multiple of the row
height (0.27 um) and of the M4 pitch (0.048 um). The core stops 2.16 um short
of the south and north die edges, because a rail that lies on the die edge
loses its vias and leaves the outer channel rows unpowered.

The spine height is a starting value (``TOP_SPINE_UM`` in ``flow/top.mk``).
It is to be set by the global-route overflow in the spine and channels once
the top is routed. Rows stop 2 um short of the tiles' pin edges, which keeps
the tile pins free for access, and 1 um short of their sides. Taps stand
every 25 um and at both ends of each row.

Spine groups
~~~~~~~~~~~~

Every standard cell of the synthesized netlist joins one of three groups,
and each group is held in a region of the spine during global placement.
The group of a cell follows from the module of its top-level instance, which
is read from the hierarchical netlist, and the registers at the ADC and
decision ports join the group of their edge wherever the RTL puts them.

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
     - Region
   * - West
     - ``rxeq_align`` (ADC registers, rotator, history) and the ADC port registers
     - from the west edge
   * - Centre
     - every other module (resolution, LMS, RLS and gain unit, NCO, notch,
       monitor, configuration and crossing) and the top's own registers
     - centred on the channel between columns 2 and 3
   * - East
     - ``rxeq_output`` and the decision port registers
     - to the east edge

Each region spans the spine's rows and is as wide as its cells need at a
density of 0.5, and at least 10 um. The centre group holds about 90% of the
top's cell area, so its region is far wider than the centre channel.
Clock, repair and hold buffers that the later stages add join no group of
their own. Ahead of each legalization from the clock tree on, every such
cell that lies inside a region joins that region's group
(``join_regions`` in ``flow/top/regions.tcl``), since the legalizer would
otherwise move it out of the region, up to 60 um into a channel. The
placement stage does not do this yet, and legalized its repair buffers up
to 59 um away in top-r08. Cells outside every region stay free, so the
legalizer may put repeaters in the channel rows.

Broadcast lines
~~~~~~~~~~~~~~~

The coefficients, slicer levels, interference weights, the tiles' reset and
the ADC window reach tiles in several columns from one driver in the spine:
507 nets in all, 351 of them to all twelve tiles. Left to repair, each
became a star of up to 260 um on one large buffer. Placement estimates hid
this, and at global route one such net took 700 ps of wire (top-r11).

Ahead of global placement, ``flow/top/broadcast.tcl`` gives each of these
nets a line of ``BUFx4`` buffers: one buffer for each column that the net
reaches (tile p and tile p + 6 have their pins at the same x), driving that
column's two pins and the next column's buffer, outward from the driver on
both sides. The driver keeps its loads in the spine and the first buffer of
each side. Each buffer joins the spine group nearest its column, and the
placer spreads the buffers with the rest of the spine. Since nothing is
placed yet, the driver's side is judged from the centre of its group's
region. Nets with more than 50 loads in the spine (``scan_en``) are left to
repair. Repair then sizes the buffers and may add more, but removes none
(``repair_timing -skip_buffer_removal``), so the lines keep their shape.

The lines were first built after global placement, with every buffer on the
spine's centre row. In top-r13 legalizing those 3,554 overlapping buffers
moved the spine's cells 25 um on average and up to 118 um, which left setup
at -574 ps after repair (runs/top-r13.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span
   * - West
     - ``clk``, ``rst_n``, ``adc_sample``
     - M4
     - the spine, 1 um clear of the tiles
   * - East
     - ``dec_symbol``, ``dec_valid``, ``dec_err_power``
     - M4
     - the spine, 1 um clear of the tiles
   * - North
     - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5 and M7
     - the channel between columns 2 and 3

The west and east pins stay within the spine, so that their wires never
cross a tile. The 97 north pins stand at the top of the centre channel, one
track apart, and their wires run down the channel to the configuration logic
at the spine centre.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. M1 carries the cell
pins and rails. The tiles obstruct M1 to M5, so the top crosses them on M6
and M7 only. M8 and M9 carry the power mesh alone.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row boundary
     - the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the spine and channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the spine and over every tile
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the full die height
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - the spine and over every tile
   * - M9
     - vertical
     - 1.6
     - 10.8
     - the full die height

The rails reach M6 through the M5 straps. Over each tile the M6 straps cross
the tile's M5 straps, which are its supply pins, and join them with V5
arrays. Each layer joins the one above wherever straps of one net cross. The
vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a cut
pitch of 0.114 um, because pdngen's default arrays break the kit's V6
spacing and the deck's wire rules.

The top's share of the static drop is 2% of the supply, and the tile's 1%
comes on top of it. The package feeds the grid through bumps, which
sign-off takes as the power sources:

- 16 um pads on M9, each rail's pads 50 um apart along rows that are 50 um
  apart
- the VDD pads at x = 12.5 + 50k um and the VSS pads at x = 37.5 + 50k um
- the rows centred on the die height, so that no pad crosses the die edge
- a feed point on every M9 strap of the pad's net under each pad, at the pad
  centre's y

The power grid stage writes the resulting points, in the form that the
sign-off configuration takes, to ``build/top/power_sources.toml``.

Scan
~~~~

Every flop of the top is replaced by ``SDFHx1`` under its own name before
the tiles are placed, with ``SE`` on ``scan_en``. The synchronizer stages
(``stage1_q`` and ``stage2_q`` of ``rxeq_sync``) and the
asynchronous-reset flops of ``rxeq_reset_sync`` stay plain and out of the
chains. After global placement the chains are stitched by location.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - 2c + i, c = 0 to 5, i = 0, 1
     - ``clk``
     - ``scan_in[2c+i]``, chain i of ``u_tile_c``, chain i of
       ``u_tile_(c+6)``, the top's flops of slice 2c + i, ``scan_out[2c+i]``
   * - 12
     - ``cfg_clk``
     - ``scan_in[12]``, every ``cfg_clk`` flop of the top, ``scan_out[12]``

The top's ``clk`` flops are sorted by x and cut into 12 slices of equal
count, west to east, so each chain's flops lie near the column whose tiles
it passes. The tiles come first, so that their scan inputs keep the
drivers that the RTL gives them, which sign-off's equivalence check
compares. Within a slice the order runs from the scan output pin to the
nearest flop and on to each nearest neighbour, and the chain takes it
backwards. In chain 12 it runs from the scan input pin. The RTL
ties ``scan_out[12]`` low, and the tie gives way to the last ``cfg_clk``
flop. ``SDFHx1`` has only a ``QN`` output, so the data inverts at every flop.

Clock tree
~~~~~~~~~~

The top's ``clk`` tree is planned, not left to the tree builder. It is built
in two stages on the placed top at the slow corner, with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``), since the platform's
default of 51 ohm/um is the resistance of a far thinner layer.

1. Register tree (``flow/top/cts.tcl``, ``flow/top/clock_trunk.tcl``). The
   twelve tiles' ``clk`` pins are taken off the net, and the spine's
   registers and clock gates get the trunk, branches and leaves below.
   ``cfg_clk`` keeps the stock builder (``clock_tree_synthesis -clk_nets``).
2. Port registers and tile tree (``flow/top/cts_repair.tcl``), below.

The SDC is read again once the tree exists, so that the port budgets count
from the built tree's mean arrival. Setup is then repaired at SS with 5 ps
of margin, and hold at both corners with 12 ps, the delay cells ``HB1xp67``
to ``HB4xp67`` freed for hold alone. The hold margin leaves room for the 4 to
6 ps that flat timing reads worse inside a block than its views do.

Trunk plan
^^^^^^^^^^

The spine is 400.8 um long and 42.1 um high, and ``clk`` enters at its
west end. Its 3,412 registers lie along the whole length, densest in the
centre group. 2,084 of them hang on ``clk`` itself and the rest behind 41
clock gates, which hold from 10 to 206 registers each. The ADC registers
sit at the west end and the decision registers at the east end. The
tiles' pins stand on both spine edges in six columns and have a tree of
their own.

The tree has the same number of stages to every register:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placement
     - Cell
   * - Port line
     - 3
     - at most 70 um apart from the west port towards the centre
     - ``BUFx16f``
   * - Root ``clkbuf_0_clk``
     - 1
     - spine centre, x = 200.4 um
     - ``BUFx24``
   * - Trunk levels 1 to 3
     - 2, 4, 8
     - centre line, each buffer at the middle of its share of the length
     - ``BUFx24``, ``BUFx16f``, ``BUFx16f``
   * - Taps (level 4)
     - 16
     - centre line, one per 25 um of length
     - ``BUFx12``, ``BUFx16f`` above 6 loads, ``BUFx24`` above 12
   * - Branches
     - one per 10 leaves
     - centre of their leaves, which lie within 50 um
     - ``BUFx8``
   * - Leaves
     - one per 8 registers
     - centre of their registers, which lie within 20 um
     - ``BUFx4``

Each level of the trunk is a binary split whose two segments match: 100.2,
50.1, 25.0 and 12.5 um from levels 1 to 4. Every register belongs to the
tap of its 25 um share of the length. Leaves and branches are cut by
halving the group across its longer side, in proportion to the groups
that each half needs, until every group holds few enough and spans little
enough (width plus height). The leaf size of 8 follows the reading of the
1.0 tree, where leaves of 10 to 13 registers took 50 to 58 ps and leaves of
2 or 3 took 30 ps.

A clock gate takes the place of a branch on its tap when its registers fill
at most 10 leaves, and is sized by its leaves (``ICGx1`` for 2, up to
``ICGx4``). A larger gate drives branches of its own as ``ICGx5`` from
their centre, and hangs from the trunk level, 1 to 3, that brings its
registers nearest the median. Four gates do so (the gain unit's snapshot,
divider and detector gates and the notch's weight gate).

Every driver of leaves is then a unit, timed at SS on the late edge as the
spine's spread is read. Units after the 90th percentile are made one size
larger where that helps, and the rest get ``BUFx2`` delay buffers at their
input, one for each 17 ps that they lead the latest unit by. On the placed
top (run top-c1) the units ranged over 385 to 483 ps before and 421 to
442 ps after, with 125 delay buffers, and the registers' late arrivals over
419.8 to 446.2 ps (26 ps). The tree added 729 cells.

Trunk rule
^^^^^^^^^^

The 19 nets from the port to the taps' inputs carry the rule ``clk_trunk``:
0.160 um wires 0.072 um apart on M6 and M7. The kit's deck refuses a width
that is an even multiple of the minimum (M6.W.3, M7.W.3), and a 3x wire
(0.096 um) fails V6.M7.AUX.2 at every via, since no cut class is that long.
0.160 um is the first wide width of the layers' width table, and the rule
brings two bar vias of its own (``flow/top/trunk_vias.lef``) whose cuts are
the kit's classes Vx_0p480 (V5) and Vx_0p640 (V6). A trial on the tile's
trunk routed this rule with no router marker and no new class in the deck,
through an incremental ECO too, where 2x and 3x failed. The GDS merge reads
the via LEF.

Routing gives the clock layers M6 and M7 to clock nets that drive no
register, so the trunk, the taps and the branches run there, and the leaves
on the signal layers. A wire blocks about five M6 or M7 tracks. The global
route, detailed route, both ECO rounds and the final stage stop if a trunk
net has lost the rule (``flow/top/trunk_rule.tcl``).

Port registers
^^^^^^^^^^^^^^

Sign-off holds every register on a port path within 30 ps of the mean
arrival at each corner. The ADC and decision registers stand at the west and
east ends of the spine, the far ends of the register tree from its root, and
the tree reached them up to 32 ps after the mean (top-r09). Each leaf buffer
that clocks a port register, and the buffer that feeds it, is made larger,
one size at a time up to ``BUFx24``, where that brings the port registers
nearer the mean in sum at both corners and leaves none further from it than
the farthest was. Moving the leaves up a level of the tree was tried first
and brought nothing, since the longer wire cost what the level saved.

Tile tree
^^^^^^^^^

Tile p and tile p + 6 share a column and have their ``clk`` pins at the same
x, on the edges that face the spine. A buffer ``tile_clk_root`` at the
spine's centre takes the clock where the register tree takes it, at the
input of the builder's root buffer ``clkbuf_0_clk``. For each column, a
line of ``BUFx12`` buffers on the spine's centre line, at most 60 um apart,
runs from the root to a column buffer between the column's two pins. Delay
buffers (``BUFx4`` or ``BUFx2``, whichever comes nearer) then go ahead of
the nearer columns' lines until each column meets the latest, and ahead of
the root while that brings the pins nearer their target: the spine
registers' mean at SS less the tile's insertion. The insertion comes from
the tile's slow Liberty view, as the mean of ``min_clock_tree_path`` and
``max_clock_tree_path`` with 5% derates (124.2 ps for the view of
tile-r21), so that the tile's registers are clocked with the spine's.

The builder's own tree to the twelve pins (top-r09) had hung six pins on
each of two buffers, with up to 200 um of wire on one net, and was fed from
the port net 150 um from its last repeater. Its pins spread over 82 ps.

Arrivals
^^^^^^^^

``flow/top/clock_arrivals.tcl`` writes the mean of early and late arrival by
group, as sign-off counts it, after the tree and at each later stage. At SS
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - top-r09: min, mean, max (ps)
     - top-r12: min, mean, max (ps)
   * - Tile ``clk`` pins
     - 12
     - 253.9, 299.4, 336.4
     - 291.4, 294.7, 299.3
   * - Spine registers
     - 3,275
     - 363.4, 401.8, 439.0
     - 360.1, 397.4, 432.5
   * - ADC port registers
     - 96
     - 413.2, 419.4, 432.9
     - 400.2, 410.9, 424.5
   * - Decision port registers
     - 41
     - 427.1, 431.4, 434.2
     - 407.6, 410.1, 418.7

In top-r12 the port registers lie at most 27.2 ps from the mean of all the
spine's registers, against 31.6 ps before their buffers were sized. The tile
lines reach the pins at 293.4 ps before repair, 21 ps after the 272.0 ps
wanted, so no delay buffer went ahead of the root: the lines to the end
columns, three 55 um hops, set the arrival. Repair absorbs the rest (+1.4 ps
setup at SS, +11.7 ps hold at FF, 917 hold buffers in top-r12).

Routing and ECO
~~~~~~~~~~~~~~~

The global route ends with no overflow in the spine, the channels or over
the tiles, and the detailed router then ends with no violation (top-r15:
20,079 markers after the first pass, none after the fifth, 24 minutes on 12
threads). The global route repairs setup at SS and hold at both corners in
up to two rounds while either is short of its margin, 20 ps for setup and
14 ps for hold. Detailed routing and extraction took 44 ps of setup in
top-r16, and the margins also carry the release's targets of +20 ps setup
and +10 ps hold. The routed top is extracted in a session of its own, because
extraction drops the router's patches from the database it runs in.

Two ECO rounds follow, each timed on the extraction of the one before. A
round buffers any port that still meets logic, repairs slew and
capacitance with ``scan_en`` free, repairs setup at SS to a margin of 25 ps
and hold at both corners to 14 ps, and routes the top again. A round
passes the database on unchanged where both margins hold. Unchanged cells
are locked while the new and resized ones are legalized, and the wires of
every net whose pins changed or moved are taken out before the incremental
global route, which gives those nets new guides. Every wire is then taken
out and the detailed router routes the whole top from its guides. On
top-c1 an incremental detailed route of the changed nets stopped on pins
without an access point (DRT-1231) on nets that the round had not
touched, and a full route that followed it in the same session held at
1,379 markers; the full route alone ended clean in 28 minutes
(runs/top-c1.rst, First ECO round). Each round stops on a marker left in
its own router report or its input's (``flow/top/route_markers.tcl``).
Setup is repaired by Vt swaps ahead of any other move, and buffers are
never removed, since merging two routed nets stopped the incremental
router (GRT-0703).

The rounds foresee more than they gain. The repair estimates each net of a
cell that it changes from placement, and in top-r15 that estimate lay about
20% under the extracted wire capacitance (1,224 sampled nets, median ratio
1.21). The first round foresaw +10.6 ps of setup and its extraction read
-20.3 ps, and the second foresaw +10.4 ps and read -12.9 ps. A last stage
(``flow/top/vt_swap.tcl``) therefore swaps the LVT cells of the worst path
to SLVT with ``replace_cell``, which keeps every net's extraction, until
setup at SS clears 25 ps. The two flavors share their layout but for the
implant, so this stage routes nothing and its timing is exact. Paths into a
tile are swapped until they clear 55 ps on the tile's view. The view's
setup times are scalars that carry neither the derates nor the slew of the
tile's first cells, and flat timing read up to 33 ps less than the view on
the broadcast into ``u_tile_11`` in top-r15 (-14.2 ps flat where the view
gave +18.6 ps) and 25 ps less in a trial on top-r17. A swap speeds the
short paths through the cell too: in top-r17 the swaps took hold at FF
from 14.0 to 9.9 ps on scan hops from swapped flops into the next flop's
``SI``. Registers are therefore never swapped, and after the swaps, while
hold is under 14 ps, the swapped cells on the worst hold path go back to
LVT (2 in top-r18, for +25.2 ps setup and +13.6 ps hold).

Slew is held to 320 ps on every pin, the tiles' input pins and the ports
among them, by the top's SDC. The ECO repairs it with a 30% margin, since
flat timing reads the nets at the tiles' pins slower than the views do (a
tile output at 256 ps through the view reached 343 ps at its load in flat
timing). The rounds estimate the nets they change from placement, and some
of their repeaters came out on routes much longer than the estimate:
top-r18's second round left 19 pins over the limit, ten on one net with
6.9 kohm of routed wire. A last routing stage (``flow/top/slew_split.tcl``)
therefore reads the extraction, puts a ``BUFx4`` half-way between the
driver and the loads of each net with a pin over 224 ps, and routes the
top again from its guides (31 nets in top-r18). The Vt swaps follow it.

Ports are buffered in the tree stage (``flow/top/ports.tcl``), since
synthesis and placement leave 57 ports on logic: the configuration ports,
both reset pins, the scan inputs that enter the tiles and the scan outputs
taken from a flop. Each gets a ``BUFx4`` at its loads' centre (an input) or
at its driver (an output). Up to release 1.0 the first ECO round buffered
them, after it had read the routed extraction, and then read the extraction
again to time the new nets. The extraction still named the old pins of
those nets, and the read warned 508 times (STA-1651, STA-1655, top-r16). The ECO still buffers a port that it
finds unbuffered, and counts it in its log.

The final stage fills the rows with ``FILLER`` and ``FILLERxp5`` cells and
renames any net that kept a port's name after the scan stitch moved the
port off it. Such a net is written to Verilog as the port's bit, which
joined each tile chain's output to its scan port in top-r15 and failed the
structure, equivalence and RTL checks of sign-off.

Timing margin
~~~~~~~~~~~~~

Release 1.0 met timing by small margins (top-r16: +9.3 ps setup at SS,
+4.7 ps hold at FF in sign-off and +2.9 ps in flat timing), and most of its
setup paths were set by the skew of the spine's ``clk`` registers, which
spread over 132 ps at SS. The planned tree of release 1.1 reads 43.5 ps on
the final database of top-r17 and 56.4 ps on that of top-r18. Release
1.1 closes at +25.2 ps setup at SS and +13.6 ps hold at FF in sign-off,
and +25.2 ps and +7.6 ps in flat timing (top-r18). These are the places to
find more, first item first:

- Hold at FF in flat timing is the tile's own path (``u_error.es13[1]``
  to ``u_slicer.cand8[1]`` ``SI``, +7.6 ps in every tile, as in
  tile-r23's sign-off). Only a new tile can raise it. Paths that cross a
  tile's edge keep +11.0 ps into a tile and +18.5 ps out of one.
- The view's setup times at the tiles' pins carry neither the derates nor
  the slew of the tile's first cells, so the Vt swaps hold paths into a
  tile to 55 ps in the view for +20 ps flat. A view with slew-dependent
  setup tables would remove that guess.
- The ECO rounds estimate the nets they change from placement. The
  estimate lay about 20% under the extracted wire capacitance in top-r15,
  and repeaters on long spine routes came out far slower (6.9 kohm of
  routed wire on a 64 um span in top-r18), which the slew split then has
  to mend with another full route.
- The ECO's incremental detailed route stopped on pins without an access
  point (DRT-1231) in top-c1, so each round routes the whole top again
  from its guides, about 30 minutes a round. The cause of the lost pin
  access is not found.
- The gain unit's gated branches hang from trunk level 1 and reach their
  leaves 20 to 25 ps after the rest once routed, where the placement
  estimate had them level. They are the latest tenth of the spine.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` holds the placed database of each level
(or its global placement where placement has not run) to the floorplan and
scan targets, and fails on any miss:

- tile utilization, standard cells without taps, fill and decap over the
  core, within 62% plus or minus 3 points
- tile outline within 10% of square, every tile signal pin on its bottom
  edge, tile routing layers within M1 to M5 and no tile metal above M5
- at the top: orientations R0 in the north row and MX in the south row,
  both rows facing the spine, tile p and tile p + 6 in one column, channels
  at most 10 um, signal routing up to M7, the pin edges of the table above,
  and no pin above M7
- at both levels: every flop but the synchronizer stages is a scan flop with
  ``SE`` on ``scan_en`` and ``SI`` driven, every chain runs from its input to
  its output port through the tiles and flops of its clock as the table
  above gives, the chains hold every scan flop, and the ``clk`` chains differ
  by at most one flop
- at both levels: SLVT at most 25% of the cells, taps, fill, decap and the
  tiles not counted

``make check-final`` runs the same script on the final databases of both
levels.
