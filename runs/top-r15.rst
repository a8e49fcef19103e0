Top with the new clock tree (top-r15)
=====================================

top-r15 is top-r14 built again from global placement with commit 38ea0ac:
leaves of 12 sinks with every sink over 20 um from its buffer split off
(commit 99ff767), and new nets named apart from their buffers. Placement
repeated top-r14's exactly (+5.0 ps setup at SS, +5.0 ps hold at FF, 59,179
cells). ``make top-grt THREADS=12``.

The first global route stopped inside the repair round:

::

   0* |  0 | 0 | 0 | 0 | 0 | +0.0% | -85.584 | -2672.3 | -4034.0 | 250 | u_lms/esq14\[19\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (99, 151) usage=65535 limit=3400

A usage of 65535 is an underflow in the router's incremental update. The
stage now takes the tree's non-default rules off its 94 nets ahead of
routing, as such rules had caused a heap underflow in the router's repair
on another design, and the rerun (commit ba8e005) went through both repair
rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - clock tree
     - +5.2
     - +12.0
     - 60 leaf buffers split off, 1,019 hold buffers; port registers within 16.3 ps of the mean (43.6 ps in top-r14)
   * - global route
     - +3.0
     - +8.0
     - -90.7 ps and -13.0 ps before repair, -11.9 ps after the first round; no overflow anywhere (runs/top-r15-overflow.txt)

Clock arrivals after the tree at SS (placement parasitics): tile clk pins
272.0 to 280.6 ps, spine registers 333.2 to 413.9 ps (mean 381.1 ps), ADC
port registers 385.0 to 394.6 ps, decision port registers 375.6 to
387.1 ps. The tile pins sit 25 ps later than the 250.2 ps that balance the
tiles' 128.0 ps of insertion against the spine.

The same probe as in top-r14 (the kit's TT Liberty, the tile's TT view,
global-route parasitics) now reads a worst clock-pin slew of 49.0 ps, with
no pin over 60 ps (106.6 ps and 228 pins in top-r14):

::

   TT clock pin slew: worst 48.967205 ps, 0 over 60 ps

Detailed route, ECO and final database
--------------------------------------

The next session continued from the global-route database with
``make top-final``. The detailed router (commit 444c22f, 12 threads) took
24 minutes and ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 20079.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The routed top read -40.6 ps of setup at SS (TNS -1,272.8 ps) on its own
extraction, +0.3 ps of hold, and 347 slew and capacitance misses with
``scan_en`` free. The worst path ran from ``u_nco/ncob[82]`` to
``u_rls/correlation_sum[31]``, where an ``INVx1`` drove 32.6 fF at a slew
of 359 ps and the capture clock came 58 ps before the launch clock.

The first ECO stage (one round, full repair) foresaw +2.4 ps and its final
extraction read -26.5 ps of setup and -10.8 ps of hold. The repair had
timed every net it changed on wire-load models (EST-0027), and had sized a
buffer for a net of 81 um as if it had no wire (``u_lms/wire10814``,
``BUFx2`` on 25.3 fF). A sign-off probe on that database (``signoff run``
on a copy, 31 minutes at 6 jobs) then found:

- structure, equiv and rtl: the tile chains' scan outputs were joined to the
  scan ports in the netlist. The scan stitch had moved each port onto the
  top's last flop and left the tile's output on a net still named
  ``scan_out[c]``, which Verilog reads as the port's bit. The scan flush's
  trace failed on the same fork, and the flat hold of -23.5 ps on a tile
  scan output came from it too.
- electrical: 56 ports met logic with no buffer (the configuration ports,
  both reset pins, twelve scan inputs into the tiles, six scan outputs), and
  14 pins were over the 320 ps slew limit at SS.
- ir: one of the committed power sources lay on no VDD wire, and VSS read
  5.0%, because the sources were still top-r11's. Regenerated from the
  frozen grid, both rails pass.
- drc and clocks passed.

The fixes (commits 6fd149e and ad0ca02) gave the ECO two rounds on their
own extractions, port buffers, slew repair with a 5% margin, Vt swaps ahead
of the full setup repair and no buffer removal, and the final stage a
rename of the nets that kept a port's name. A try with the placement
estimate as the source and buffer removal allowed stopped with GRT-0703 in
the incremental router, and port buffers made in the database stopped the
repair with EST-0104 until the estimate and the SPEF were read again.

The rounds still foresaw more than they gained, since the repair estimates
each net of a changed cell from placement. We sampled 1,224 nets of the
first final database: their extracted wire capacitance is 1.19 times the
placement estimate (median 1.21 over nets above 1 fF). A last stage
(``flow/top/vt_swap.tcl``) now swaps the LVT cells of the worst path to
SLVT with ``replace_cell``, which keeps the extraction, and routes nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Foreseen setup SS (ps)
     - Extracted setup SS (ps)
     - Hold (ps)
     - Changes
   * - detailed route
     -
     - -40.6 (TNS -1,272.8)
     - +0.3
     -
   * - ECO round 1
     - +10.6
     - -20.3 (TNS -204.1)
     - +4.6
     - 56 port buffers, 236 slew buffers, 84 Vt swaps, 12 hold buffers, 597 nets routed again
   * - ECO round 2
     - +10.4
     - -12.9 (TNS -84.0)
     - +4.6
     - 24 slew buffers, 50 Vt swaps, 1 hold buffer, 42 nets routed again
   * - Vt swaps
     - +7.6
     - +7.6 (TNS 0)
     - +4.0 (SS +18.3)
     - 721 cells to SLVT, no wire moved

The last stages ran with ``make top-final THREADS=12`` (flow at commit
d5a84ba). With the swaps of the worst path alone (72 cells, commit
ad0ca02) the final database read +7.6 ps of setup at SS and +4.6 ps of
hold at FF, but flat timing then read -14.2 ps into ``u_tile_11``, where
the tile's view gave +18.6 ps. The swaps now also take every path into a
tile to 40 ps on the view, which left flat timing at +7.6 ps of setup at
SS and +3.6 ps of hold at FF (runs/flat-timing.txt).

Sign-off of the final database (``signoff run signoff/rxeq_top.toml -j 8
--record``, 35 minutes) ends SIGNOFF OPEN with 29 checks passed and size
open, the one pending row (runs/top-signoff.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r11 sign-off
     - top-r15 sign-off
   * - Setup, SS
     - -101.4 ps
     - +7.6 ps
   * - Hold, FF
     - -2.6 ps
     - +4.0 ps
   * - Clock-pin slew, TT
     - 166.6 ps
     - 29.0 ps
   * - Port skew
     - 51.5 ps
     - 29.9 ps
   * - Slew and capacitance misses
     - 3,717 and 1
     - 0
   * - DRC markers judged
     - 36
     - 0
   * - Static IR drop
     - 1.42%
     - 1.54% (10.8 mV)
   * - Power
     - 84.7 mW
     - 87.0 mW, 66.4 mW of it in the tiles
   * - Placed cells (top)
     - 57,989
     - 61,321, SLVT 2.1%

The scan flush (13 chains), flat timing in both modes at SS and FF, the
floorplan and stage checks and the four-state run all pass on the final
netlists (runs/scan-top.txt, runs/flat-timing.txt, runs/xcheck-netlist.txt). The remaining -12.9 ps path of the second round ran from
``u_reset_sync/stage2_q`` through the override decode of ``u_cfg_regs`` to
``u_lms/ffe_tap[16].integrator[13]``, with the launch clock 85 ps after the
capture clock. The spine's registers spread from 350.3 to 462.7 ps at SS on
the final extraction, and that skew, not the logic, sets most of the
misses that the rounds met.

Weaknesses seen and left open:

- One register-tree leaf, ``clkbuf_leaf_28_clk_regs``, drives nothing: the
  leaf split moved all its sinks to new buffers. It costs a cell and its
  clock power, and the flat timing counts it among 157 drivers without
  parasitics (the other 156 are the tiles' own dummy clock loads).
- The ECO's legalization still moves a few new cells up to 32.5 um.

Clock tree reading
------------------

We read the register tree of the final database with its extraction at SS
(``make clock-reading``, runs/top-r15-clock-tree.txt). Late arrivals of
``clk`` at the 3,412 spine registers run from 373.0 to 492.5 ps. Sign-off's
mean of early and late gives 350.3 to 462.7 ps over the 3,275 registers it
counts.

.. list-table::
   :header-rows: 1

   * - Decile
     - Arrival (ps)
     - Depth
     - Trunk (ps)
     - Leaf buffer (ps)
     - Leaf wire (ps)
   * - earliest
     - 410.7
     - 2
     - 382.2
     - 27.7
     - 0.8
   * - middle
     - 440.0
     - 6
     - 398.1
     - 40.6
     - 1.3
   * - latest
     - 467.6
     - 9
     - 414.4
     - 51.9
     - 1.4

The leaf wires are short everywhere (1 to 2 ps). The spread comes from
three places:

- The latest leaves are not at the far ends of the spine. They lie within
  30 um of the root at the centre (``clkbuf_leaf_154`` to ``_159``), and
  their level-4 buffer, ``clkbuf_4_3__f_clk_regs``, stands 55 um west of
  them after the builder's branch ran 100 um west and came back. Its net
  feeds 12 leaves and costs 45 ps of wire, against 6.5 ps on the
  corresponding net at the east end. Their trunk arrives at 430 ps, against
  381 ps at the east end.
- Leaf buffers (BUFx8) with 10 to 13 registers take 50 to 58 ps. The
  buffers that the leaf split added keep 2 or 3 registers and take 30 ps,
  so the split leaves run early.
- Gated branches (the LMS tap clocks, the configuration read clock, the
  gain divider) have two or three levels after their gate and arrive 30 to
  60 ps ahead of the ungated leaves. The builder balances gated against
  free branches only coarsely.

No change went into the rebuild for this. Each of the three needs a new
tree and a run from the tree to judge, and the margins that the ECO and the
Vt swaps reach hold without it. It is the first item for timing margin in
the floorplan notes.
