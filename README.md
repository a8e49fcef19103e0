# Cotoneaster-RXEQ

Cotoneaster-RXEQ is the DSP of one receive port of a PAM4 camera-link
deserializer, on ASAP7 at 900 MHz. Each clock it takes 12 signed 8-bit ADC
samples and returns 12 PAM4 decisions (10.8 GBaud, 21.6 Gb/s), after a
20-tap feed-forward equalizer, a narrowband-interference canceller (NCO,
quarter-wave table, RLS weights and an adaptive notch) and a speculative
one-tap decision-feedback slicer resolved across the 12 phases in one cycle.
Twelve hardened tiles (`rxeq_tile`), one per symbol phase, sit in two rows
along a spine of top logic (`rxeq_top`).

![Routed top with its twelve tiles (top-r15)](runs/top_routed.png)

**Status: not signed off.** Both levels are routed to GDS on the frozen
outlines and run through a whole sign-off run. The tile passes (tile-r22,
SIGNOFF PASS). The top ends SIGNOFF OPEN (top-r15): every check passes but
size, whose locked plan of 34,000 cells the top's 51,743 logic cells exceed
by more than the 1.5 times allowed. The requirements leave the top's spine
logic uncapped, so that row stays in `signoff/pending` and the top is kept
whole. The RTL is frozen (doc/verification.rst, RTL freeze), and so are
both outlines (doc/floorplan.rst).

## Targets and results

| Item | Target | Tile | Top |
|---|---|---|---|
| Compute clock `clk` | 900 MHz (1,111 ps) at SS with 5% OCV, 30 ps setup uncertainty | +156.2 ps setup at SS, signed off (tile-r22) | +7.6 ps at SS in sign-off and in flat timing (top-r15) |
| Hold | 8 ps uncertainty, at FF | +7.6 ps, signed off (tile-r22) | +4.0 ps at FF in sign-off, +3.6 ps in flat timing (top-r15) |
| Fabric clock `cfg_clk` | 400 MHz, asynchronous | none in the tile | timed with the top above |
| Scan shift | 100 MHz | +3,713 ps setup, +7.6 ps hold in shift mode (tile-r22); chains flushed (scan-tile, tile-r20) | +6,527 ps setup, +4.0 ps hold in shift mode; 13 chains flushed on the routed top-r15 (scan-top) |
| Throughput | 12 decisions a cycle | bench `symbols_per_cycle` 12 | same bench |
| Latency | at most 14 cycles ADC to decision | bench `latency_cycles` 13 | same bench |
| Port budgets | ADC 390 ps, decisions 500 ps, configuration 1.25 ns | tile's own 667 ps outside, met | met; port skew 29.9 ps, within sign-off's bar (top-r15) |
| Vt mix | SLVT at most 25% of cells | 0.19% (tile-r22) | 2.1% of the top's own cells, 1,301 of 61,321 (top-r15) |
| Tile utilization | 62%, near-square outline frozen | 62.8% routed, 61.668 x 61.560 um (tile-r22) | |
| Channels | at most 10 um | | 6.156 um, spine 42.12 um, die 400.788 x 169.560 um (frozen) |
| Global-route overflow | zero in spine and channels | 0 (tile-r20, tile-r21) | 0 on every layer (top-r15) |
| Static IR drop | 3% a rail (2% at the top, 1% in the tile) | 0.08% (tile-r22) | 1.54% (top-r15 sign-off) |
| Power | | 5.54 mW (tile-r22) | 87.0 mW, 66.4 mW of it in the tiles (top-r15 sign-off) |
| Size | tile about 24,000 cells, top about 17,000 | 16,591 placed, 15,822 synthesized (20 taps) | 61,321 placed, 51,743 logic cells synthesized (top-r15) |

Open items, each with its figure, are listed in `signoff/pending`.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts. `make signoff` builds both levels to GDS and runs it
on the tile, then on the top, followed by the scan flush of both levels,
flat timing of the top with all twelve tiles, and the hand-off views.
`signoff/pending` lists the one check of the top that is open in its last
whole run (top-r15): size, which the locked plan of 34,000 cells judges
although the requirements leave the top's spine logic uncapped. Excerpts of
both runs are in runs/tile-signoff.txt and runs/top-signoff.txt.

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
| `make test` | what CI runs (`.ci/run`): `signoff run signoff/rxeq_top.toml --only lock,design,bench,coverage,mutants`, the tile and top flows through global placement with their fatal checks, `signoff run --early` on both levels, the floorplan and scan check, the register-stage proof, the four-state run and the RTL freeze check (28 minutes in a fresh clone) |
| `make` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; `make top-eco` stops at the top's ECO stage on the routed database |
| `make -j 2 signoff` | both levels to GDS, both sign-off runs, `scan-tile`, `scan-top`, `flat-timing`, the floorplan and register-stage checks on the final databases (`check-final`), the four-state run on the netlists (`xcheck-netlist`) and `handoff`; two jobs of 7 threads (`THREADS`, pinned in the Makefile) |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and SDC of both levels in `build/handoff` |
| `make bench` | the twelve testbench runs with Verilator |
| `make model-check`, `make model-vectors` | the reference model's own checks, and the vectors in `tests/cases` |
| `make xcheck`, `make check-stages`, `make formal` | the four-state run, the register-stage proof and the three sby proofs |
| `make check-freeze`, `make rtl-freeze` | compare the RTL with `rtl/FROZEN`, or write that file anew after an RTL change with its reason |

`build/` holds every result. Each stage writes its own database and runs
again when the content of its inputs changes.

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
