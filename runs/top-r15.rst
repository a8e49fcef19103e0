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

top-r15 stops at global route in this session. Detailed routing, the ECO,
the final database, sign-off, the scan flush, flat timing and the four-state
run on its netlists are still to run.
