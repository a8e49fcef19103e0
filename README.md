# Cotoneaster-RXEQ

Cotoneaster-RXEQ is the DSP of one receive port of a PAM4 camera-link
deserializer, on ASAP7 at 900 MHz. Each clock it takes 12 signed 8-bit ADC
samples and returns 12 PAM4 decisions (10.8 GBaud, 21.6 Gb/s), after a
20-tap feed-forward equalizer, a narrowband-interference canceller (NCO,
quarter-wave table, RLS weights and an adaptive notch) and a speculative
one-tap decision-feedback slicer resolved across the 12 phases in one cycle.
Twelve hardened tiles (`rxeq_tile`), one per symbol phase, sit in two rows
along a spine of top logic (`rxeq_top`).

![Plan of the routed top: tiles with their pin edges, spine groups, clock tree and ports (top-r18)](runs/top_plan.png)

**Status: release 1.1 signed off.** Release 1.1 replaces the top's `clk`
tree with a planned one: a port line, a four-level binary trunk along the
spine with matched segments and the non-default rule `clk_trunk` (0.160 um
wires, bar vias, M6 and M7) from the tree to the final database, 16 taps,
branches and leaves of 8 registers, and clock gates balanced by trunk
level (doc/floorplan.rst, Clock tree). It is cut from run top-r18 with the
tile of tile-r25 (runs/top-r18.rst). Both levels pass `signoff run
--release` with nothing open, and the project's scan flush, flat timing,
floorplan and register-stage checks and the four-state run on the
netlists pass on the same databases. The run gives

- the spine's `clk` registers over 56.4 ps (410.1 to 466.5 ps) at SS (`make
  clock-reading`), against 132.2 ps in release 1.0 and a target of 60 ps;
- +25.2 ps setup at SS and +13.6 ps hold at FF at the top in sign-off,
  and +25.2 ps setup at SS and +7.6 ps hold at FF in flat timing with all
  twelve tiles (targets +20 and +10 ps);
- a slew limit of 320 ps on every pin of the top, the tiles' input pins
  among them, held from the placement repair to sign-off, and a last
  routing stage that splits the nets that the extraction still reads
  slow. Release 1.1's first run, top-r17, failed flat timing by 82.8 ps on
  nets that reached a tile with 1.6 ns of slew, which the tile's view
  does not limit;
- no global-route overflow, no router marker, the trunk rule kept to the
  final database, and a repeat of the top's stages from the tree database
  that wrote byte-identical databases to the end.

Open, with the figure and what limits it:

- Hold at FF in flat timing is +7.6 ps, under the target of +10 ps. The
  path lies inside every tile (`u_error.es13[1]` to `u_slicer.cand8[1]`
  `SI`), where the tile's own sign-off reads the same +7.6 ps. Release 1.1
  keeps the tile and its views as released, so no change at the top can
  move it. Paths that cross a tile's edge keep +11.0 ps into a tile and
  +18.5 ps out of one.
- A clean `make -j 2 signoff` at 635cd22 (top-r19, runs/top-r19.rst)
  signed off but did not repeat top-r18's top: the two part at global
  route (-81.7 ps against -74.1 ps at SS before repair), with equal slack
  at the tree stage. The cause was not found, and `make` on another
  machine should be expected to give figures of its own.
- The notch's pull-in figures (a tone within about 15 MHz of `NCO_FREQ`
  and at least about 28 MHz from 0 and 5400 MHz) come from 8,000 runs of
  the reference model with one channel, noise level and tone amplitude
  (runs/notch-pull-in.rst, Distance and clearance). One run from 20 MHz
  locked late, after the NCO had held 3 to 4 MHz past the tone (cause not
  found), and one from 22 MHz did not lock, as the FFE adapted on a
  closed eye during the pull-in.

Release 1.0 (tile-r23, top-r16) stays described in doc/release.rst. The
RTL and both outlines are frozen (doc/verification.rst, RTL freeze, and
doc/floorplan.rst). `signoff/pending` is empty.

## Targets and results

Figures are those of release 1.1: tile-r25 (tile-r24's build, the flow of
tile-r23 unchanged) and top-r18, signed off with `--release` at commit
df1cdb1. Release 1.0's are in doc/release.rst.

| Item | Target | Tile (tile-r25) | Top (top-r18) |
|---|---|---|---|
| Compute clock `clk` | 900 MHz (1,111 ps) at SS with 5% OCV, 30 ps setup uncertainty | +156.2 ps setup at SS | +25.2 ps at SS in sign-off and in flat timing |
| Hold | 8 ps uncertainty, at FF | +7.6 ps | +13.6 ps at FF in sign-off, +7.6 ps in flat timing (inside the tiles) |
| Fabric clock `cfg_clk` | 400 MHz, asynchronous | none in the tile | timed with the top above |
| Scan shift | 100 MHz | +3,713 ps setup, +7.6 ps hold in shift mode; 2 chains flushed | +6,545 ps setup, +13.6 ps hold in shift mode; 13 chains flushed |
| Throughput | 12 decisions a cycle | bench `symbols_per_cycle` 12 | same bench |
| Latency | at most 14 cycles ADC to decision | bench `latency_cycles` 13 | same bench |
| Port budgets | ADC 390 ps, decisions 500 ps, configuration 1.25 ns | tile's own 667 ps outside, met | met; port skew 13.1 ps against sign-off's 55.6 ps |
| Vt mix | SLVT at most 25% of cells | 0.19%, 32 of 16,591 cells (`make check-final` on tile-r26, whose sign-off figures equal tile-r25's) | 2.39%, 1,480 of the top's own 62,002 cells (`make check-final` on top-r19, a rebuild of release 1.1's flow; top-r18's databases are no longer on the machine) |
| Tile utilization | 62%, near-square outline frozen | 62.8% routed, 61.668 x 61.560 um (3,796.3 um2) | |
| Channels | at most 10 um | | 6.156 um, spine 42.12 um, die 400.788 x 169.560 um (67,957.6 um2) |
| Global-route overflow | zero in spine and channels | 0 | 0 on every layer in the spine, channels and over the tiles |
| Static IR drop | 3% a rail (2% at the top, 1% in the tile) | 0.08% | 1.54% (10.8 mV) on VSS, 1.49% on VDD |
| Power | | 5.54 mW | 86.7 mW, 66.4 mW of it in the tiles; clock network 2.87 mW |
| Clock | slew and port skew by sign-off; spine spread at most 60 ps at SS | 40.9 ps slew at TT, 25.4 ps skew | 23.1 ps slew at TT, `clk` insertion 401.8 ps at SS (mean of the spine's registers), spread 56.4 ps |
| Size | twice the corrected plan: 32,000 cells a tile, 104,000 at the top | 15,324 logic cells (15,822 synthesized), 16,591 placed | 51,743 logic cells, 62,005 placed |

The first estimates of the plan were 24,000 cells a tile and 17,000 for the
top. The size plan was corrected to the measured design (doc/spec.rst,
Size and the number of taps).

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts. `make -j 2 signoff` builds both levels to GDS and
runs it on the tile, then on the top, with the project's own checks beside
it: the scan flush of both levels, flat timing of the top with all twelve
tiles, the floorplan and register-stage checks on the final databases, the
four-state run on the netlists, and the hand-off views. Flat timing also
judges every pin's slew limit, which the tiles' views do not carry.
Excerpts of both release runs are in runs/tile-signoff.txt and
runs/top-signoff.txt, and the run records in runs/tile-r23.rst and
runs/top-r18.rst.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of function, logic, timing, layout and decks (`signoff run signoff/NAME.toml`) |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys (with `read_slang`), Verilator, Icarus Verilog | synthesis, the testbench, the four-state run |
| sby with Yices and Z3 | the handshake and mutant proofs in `tests/formal` |
| KLayout | GDS and layout pictures |
| Python 3 with NumPy | the reference model, vector generator and project scripts |

## Building and testing

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): `signoff run signoff/rxeq_top.toml --only lock,design,bench,coverage,mutants`, the tile and top flows through global placement with their fatal checks, `signoff run --early` on both levels, the floorplan and scan check, the register-stage proof, the four-state run, the clock-sink, clock-arrival and router-marker self-tests and the RTL freeze check (22 minutes in a fresh clone with an empty HOME and the system's Python, commit df1cdb1, beside the top's release sign-off run) |
| `make` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; `make top-eco` stops at the top's ECO stage on the routed database |
| `make -j 2 signoff` | both levels to GDS, both sign-off runs, `scan-tile`, `scan-top`, `flat-timing`, the floorplan and register-stage checks on the final databases (`check-final`), the four-state run on the netlists (`xcheck-netlist`) and `handoff`; two jobs of 7 threads (`THREADS`, pinned in the Makefile) |
| `make handoff` | in `build/handoff`: the tile's GDS, LEF, Liberty (SS, FF, TT), netlist and SPEF, and the same views of the top with its functional-mode SDC; the shift-mode SDC is `constraints/rxeq_top.shift.sdc` |
| `make release-views` | copies the tile's LEF and SS and FF Liberty from `build/handoff` into `views/` |
| `make integration-figures` | clock insertion at the port registers (one session a corner) and the pin table of the final top, in `build/handoff/integration` |
| `make clock-reading` | the spine's clock arrivals by trunk, leaf buffer and wire on the final top |
| `make check-clock-sinks` | self-test of the flow's stop on a clock buffer without a sink |
| `make check-clock-arrivals`, `make check-trunk-rule`, `make check-route-markers` | self-tests of the clock arrival report's stop on an empty group, of the stages' stop on a trunk net without its rule, and of the ECO's stop on markers that the router left |
| `make clock-power` | the clock network's share of each level's sign-off power |
| `make bench` | the twelve testbench runs with Verilator |
| `make model-check`, `make model-vectors` | the reference model's own checks, and the vectors in `tests/cases` |
| `make xcheck`, `make check-stages`, `make formal` | the four-state run, the register-stage proof and the three sby proofs |
| `make check-freeze`, `make rtl-freeze` | compare the RTL with `rtl/FROZEN`, or write that file anew after an RTL change with its reason |

`build/` holds every result. Each stage writes its own database and runs
again when the content of its inputs changes.

Results repeat exactly at one thread count from one database: the
stages of top-r17 and of top-r18 from the tree to the final database, each
run twice, wrote byte-identical databases. Two clones in different folders do not: the
databases keep the RTL's source paths, and from the placement repair on
the top's cells land differently (94 cells in the case measured;
runs/top-c1.rst, Placement in two clones). Compare runs from the same
folder, or from one copied database.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | testbench, four-state run, vectors and their generator, formal checks, planted faults |
| `model/` | bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages, by level |
| `scripts/` | project checks |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `doc/` | specification, interface, floorplan, crossings, integration notes, verification plan, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `views/` | the tile's abstract and its SS and FF Liberty for integration (generated by `make release-views`) |
