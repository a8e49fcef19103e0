Top, first whole pass to GDS and sign-off (top-r11, top-r12)
=============================================================

top-r11 is the first top routed in detail, streamed to GDS and run through
``signoff`` in full. It was built at commit ad716b8 (``make top-final
THREADS=12``) from the clock tree of top-r09, so it carries none of the
fixes that it led to. top-r12 (commit 6cc9f70, ``make top-final
THREADS=10`` in a second checkout) is placed again with the broadcast lines
and the new tile clock tree.

Global route and detailed route (top-r11)
-----------------------------------------

Global route repeated with electrical repair added ahead of timing repair.
Repair brought setup from -113.2 ps to +3.0 ps on its own estimates, but
once the new nets were routed it read -210.6 ps at SS (TNS -6,134.6 ps),
hold +5.1 ps at FF, with no overflow anywhere. The worst path ran through
``load_slew9695`` (BUFx8), 715 ps behind ``wire12276``, a BUFx24 in the
north channel at (261.4, 123.1) um that drove the coefficient bit 196 of
seven tiles from x = 0 to 260 um on one net (225 guide boxes, 580 um).

Detailed route: 1 h 29 min on 12 threads, 0 violations after 17
iterations, 695,602 um of wire and 684,943 vias, 25.3 GB at the peak.

Final database (``flow/top/final.tcl``, extracted): setup -101.4 ps at SS,
TNS -4,758.9 ps; hold +7.2 ps at SS and +1.9 ps at FF.

Sign-off (top-r11)
------------------

``signoff run signoff/rxeq_top.toml --out build/signoff/rxeq_top -j 4``,
1 h 33 min. Verdict: SIGNOFF FAIL. The failed checks below are those
whose pending row had nothing left to fail (they passed in substance); the
open ones are real misses:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage (98.3% lines, 96.8% branches), mutants
       (100%), goals (12 symbols a cycle, 13 cycles latency)
   * - pass, stale pending row
     - gatesim, structure, placement, macros, grid, routing, power
       (84.7 mW), ir (1.42%), lvs, corners, parasitics, sdc, constrained,
       exceptions, levels, faults
   * - open
     - size, equiv, rtl, crossings, drc, slack, clocks, electrical, record

Excerpts from the run's output:

::

   OPEN  equiv        5 of 6 items passed, 556 s
           fail macros: 12 of 5436 macro inputs differ from the synthesised netlist: u_tile_5/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed, 1967 s
           error registers: 149 of 3599 registers' next states are undecided, with differences elsewhere: u_lms.esq14[0], ...
   OPEN  crossings    1 of 2 items passed, 201 s
           fail unlisted/func: 6733 crossings with no [[crossing]] entry: ...
   OPEN  drc          3 of 4 items passed, 5562 s
           fail rule/V7.AUX.1: 36 of 'V7 must be inside M7 and M8' at (259.93, 103.90) in rxeq_top, ...
           note: the deck ran on 136 of the die's 680 windows; --seed draws others
   OPEN  slack        31 of 36 items passed, 1012 s
           fail setup/func/SS: -0.1014 ns (at least 0), u_lms/ffe_tap[19].integrator[16]$_SDFF_PN0_/QN to u_cfg_regs/read_data_q[6]$_DFF_P_/D; 129 of 12501 endpoints miss, by 4.759 ns in all
           fail hold/func/FF: -0.002645 ns (at least 0), scan_in[0] to u_align/h2[34]$_DFF_P_/SI; 1 of 12497 endpoints miss
   OPEN  clocks       14 of 16 items passed, 1527 s
           fail slew/func/TT: 166.61 ps (at most 60), u_rls/gc15[0]$_DFF_P_/CLK; 130 of 3542 pins over
   OPEN  electrical   0 of 13 items passed, 1012 s
           fail slew/func/SS: 3717 pins over; worst u_resolve/cand9[95]$_DFF_P_/SE 89.93 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst u_align/_3804_/Y 100.4 fF (at most 92.16)

Figures: 57,989 placed cells, 51,743 logic cells, 3,542 registers, cell
area 7,027.5 um2, clock latency 427.8 ps at SS, clock skew 107.8 ps, port
skew 51.5 ps (the port-register item passed), IR drop 1.42% (9.9 mV),
84.7 mW of which 65.5 mW in the tiles.

Causes and what was done (commit ab3de99 unless noted):

- crossings: the top had no ``[[crossing]]`` entries. The handshake and
  both reset pins are now listed; ``--only crossings`` then passes on
  top-r11.
- equiv and rtl: the top's flops came ahead of the tiles in each chain, so
  the tiles' scan inputs lost the drivers that the RTL gives them. The
  chains now enter the tiles first. The 149 undecided registers sit behind
  the same difference and are to be judged again.
- electrical: the functional SDC holds scan_en low, so the timer saw no
  slew on it and no stage buffered its 3,586 loads. Every electrical repair
  now runs with scan_en free.
- clocks: leaf clusters of 30 sinks up to 40 um across gave up to 166.6 ps
  of clock-pin slew at TT. Clusters now span 20 um, as in the tile.
- slack: the broadcast nets (commit 6cc9f70, top-r12 below).
- drc: not yet mended. The markers stand on an M7 strap at the bottom edge
  of tile 3, where the tiles' M8 grid meets the spine's.

Other project checks on top-r11: ``make scan-top`` flushed all 13 chains
(runs/scan-top.txt). ``make flat-timing`` failed setup at SS (-481.6 ps)
and FF (-173.4 ps) on a window net whose slew the views do not see, and
passed hold in all four sessions (runs/flat-timing.txt).

top-r12 to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - +5.7
     - +5.0
     - 3,554 line buffers on 507 broadcast nets; 58,931 cells, SLVT 0.1%
   * - clock tree
     - +1.4
     - +11.7
     - tile pins 291.4 to 299.3 ps at SS, port registers within 27.2 ps of the mean; 917 hold buffers
   * - global route
     - -1.0
     - +8.0
     - after two repair rounds (-85.8, -37.2, -1.0 ps); no overflow
   * - detailed route
     - -40.4
     - -55.6 (worst of both corners)
     - own extraction; 1 h 49 min on 10 threads beside other runs, 0 violations; 3,681 slew and capacitance misses, scan_en among them
