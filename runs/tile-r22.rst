Tile with the frozen outline (tile-r22)
=======================================

At RTL freeze we fixed the tile outline from the routed cell area of
tile-r21 (2,191.7 um2) at 62% utilization. The core grew from 58.482 x
58.860 um to 59.508 x 59.400 um, and the die to 61.668 x 61.560 um
(doc/floorplan.rst, Outline). The netlist is the same as tile-r21's.
``make tile-final tile-views THREADS=8`` took 13 minutes in a new build.

The routed tile holds 16,591 cells with 2,219.7 um2 of cell area, which is
62.8% of the core. The flow's own final report read -10.6 ps of setup at
SS and -0.2 ps of hold at FF, both on paths from ``scan_en``, which the flow
leaves free:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ffe.product4[32]$_DFF_P_
           667.0  815.7 v input external delay
             1.5 1173.8 v u_ffe.product4[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                  -10.6   slack (VIOLATED)

The first sign-off run read the same path at -14.8 ps, since the tile's
functional mode timed ``scan_en`` as an ordinary port at 900 MHz
(``SIGNOFF FAIL``, slack only). The top holds ``scan_en`` low in its
functional mode and drives the tile's pin from its own port, so the path
never toggles at speed in the die. The tile's functional mode at sign-off
now does the same with a second SDC (``constraints/rxeq_tile.func_mode.sdc``).
The flow still reads the functional SDC alone, so that the shift paths keep
their hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r21
     - tile-r22
   * - Die
     - 60.642 x 61.020 um
     - 61.668 x 61.560 um
   * - Routed cell area, utilization
     - 2,191.7 um2, 63.7%
     - 2,219.7 um2, 62.8%
   * - Setup at SS, functional
     - +46.6 ps
     - +156.2 ps
   * - Hold at FF
     - +10.1 ps
     - +7.6 ps
   * - Setup at SS, shift
     - +3,733 ps
     - +3,713 ps
   * - Clock slew at TT, skew
     - 32.7 ps, 14.1 ps
     - 40.9 ps, 25.4 ps
   * - Power, IR drop
     - 5.47 mW, 0.07%
     - 5.54 mW, 0.08%

``signoff run signoff/rxeq_tile.toml --out build/signoff/rxeq_tile -j 3
--record`` then gave ``SIGNOFF PASS`` in 20 minutes and wrote the figures
to runs/signoff.csv (excerpt in runs/tile-signoff.txt). tile-r21 was timed
with ``scan_en`` free, so the two setup figures are not like for like. The drc check ran the deck on 36 of
the die's 49 windows.
