Top placement with the frozen outline (top-r13, stopped)
========================================================

top-r13 was the first top on the frozen outlines (die 400.788 x 169.560 um,
tile-r22 views), built from commit cd0bd6b with ``make top-final
THREADS=12``. Global placement was sound, but the placement stage ended far
off timing, so the run was stopped in its clock tree stage:

::

   [INFO RSZ-0099] Repairing 1669 out of 1669 (100.00%) violating endpoints...
          0* | ... | -1820.348 | -1059932.6 | ... |   1669 | u_rls/increment_sum\[17\]$_DFF_P_/D
       final | ... |  -565.416 |  -564840.1 | ... |   1615 | u_lms/ffe_tap\[7\].integrator\[11\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup slack SS -574.4 ps, FF -0.3 ps, TNS SS -566194.8 ps
   cells 59599, SLVT 6129 (10.3%), cell area 7051.0 um2, row utilization 39.7%

The worst paths lie inside ``u_rls`` and ``u_lms``, with 13 to 20 fF on
nets of one or two loads. The first legalization of the stage had already
wrecked the placement:

::

   total displacement    1642861.4 u
   average displacement       25.3 u
   max displacement          117.7 u
   delta HPWL                  266 %

Cells left of the die's centre moved west by up to 40 um on average, and
those right of it east, which left the middle of the spine half empty. The
same legalization from the global placement, run alone in three trials,
gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Average displacement
     - Max displacement
   * - legalization only
     - 0.2 um
     - 1.3 um
   * - ``repair_design`` first (1,599 buffers)
     - 0.3 um
     - 33.3 um
   * - broadcast lines first (3,554 buffers)
     - not finished after 12 minutes, stopped
     -

The broadcast lines put all 3,554 of their buffers on the centre row of the
spine, at the x of their tile pins, after global placement, so they lay on
top of each other and of the placed cells. Spreading them over 48 rows at
their columns did not help: that trial was still legalizing after 12
minutes.

Fix (top-r14): the lines are built ahead of global placement, each buffer in
the spine group nearest its column, so that the placer spreads them with the
rest. Before placement a driver's position is taken as the centre of its
group's region.
