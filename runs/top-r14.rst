Top on the frozen outlines (top-r14)
====================================

top-r14 is the first top on the frozen outlines (die 400.788 x 169.560 um,
spine 42.12 um, channels 6.156 um) with the tile views of tile-r22. It was
built from commit 0e7aea4 with ``make top-final THREADS=12``, from
synthesis on, in a new build. It carries every fix that the sign-off run of
top-r11 led to: tiles first in each scan chain, ``scan_en`` repaired with
its case lifted, the crossings listed, clock clusters of 20 um, and the
broadcast lines, now built ahead of global placement (runs/top-r13.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - +5.0
     - +5.0
     - 59,179 cells, SLVT 0.1%, legalization 0.2 um on average
   * - clock tree
     - -0.5
     - +12.0
     - tile pins 270.4 to 279.0 ps at SS, port registers within 43.6 ps of the mean, 946 hold buffers
   * - global route
     - +1.4
     - +8.0
     - -113.1 ps and -35.3 ps before the repair round; no overflow anywhere (runs/top-r14-overflow.txt)

Clock-pin slew. A probe on the global-routed database at TT (the kit's TT
Liberty, the tile's TT view, global-route parasitics) read a worst clock-pin
slew of 106.6 ps, with 228 of 3,583 register and clock-gate pins over the
60 ps that sign-off allows. The leaves of 30 sinks spanned up to 81 um from
their buffers, though the builder was given 20 um:

::

   106.6 ps u_rls/gc15[4]$_DFF_P_/CLK: driver clkbuf_leaf_28_clk_regs BUFx8_ASAP7_75t_L, 31 pins, sink at 67.0 um
    90.6 ps u_rls/increment_sum[48]$_DFF_P_/CLK: driver clkbuf_leaf_42_clk_regs BUFx12_ASAP7_75t_L, 31 pins, sink at 81.2 um

The same spans stood in the builder's own database (8_cts_tree.odb), so the
builder, not the later repair, made them. Trials of the tree stage on
top-r14's placement, judged on placement estimates at TT:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves
     - Leaves reaching past 30 um
     - Worst slew at TT
     - Pins over 60 ps
   * - clusters of 30 (top-r14)
     - 88
     - 32
     - 92.1 ps
     - 39
   * - clusters of 12
     - 202
     - 20
     - 65.7 ps
     - 1
   * - clusters of 8
     - 299
     - 18
     - 63.4 ps
     - 1
   * - clusters of 12, far sinks split
     - 262
     - 0
     - 49.1 ps
     - 0

Commit 99ff767 builds the last of these: every sink over 20 um from its leaf
buffer goes to a new buffer of the leaf's size at the centre of its group.
top-r14 itself keeps its old tree, so its clock-pin slew is expected to
fail sign-off.

Detailed routing of top-r14 was stopped after 26 minutes. The four-state
run on its placed netlist had shown that the broadcast lines and the tile
clock tree give each new net the name of its buffer, which no Verilog
reader accepts (runs/xcheck-netlist.txt), so top-r14's netlist could not
serve the netlist checks of sign-off. With that and the clock-tree fix,
top-r15 starts again from global placement.
