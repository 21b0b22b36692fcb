Runs
====

Each row is one run of a level to the stage given. Setup WNS and TNS are at
the slow corner in function mode with 5% OCV and 0.3 ns of uncertainty. Hold
is the worst over the fast and slow corners. Overflow is the placer's final
overflow for a placed stage and the global router's overflowing edges for a
routed one. Area is the standard-cell area with utilization over the core.
Sign-off rows take their figures from the command's ``report.json``. Every
run that decided something has a record beside the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - mgm_tile
     - ``flow/mgm_tile/placement_run.rst``
     - global and detailed placement, ideal clocks
     - 0.928
     - 0
     - 0.295 (slow)
     - 0.0996
     - not run
     - 225,604 um2, 61.5%
   * - mgm_tile
     - ``mgm_tile/01_routed.rst``
     - routed, extracted by the flow
     - 1.317
     - 0
     - 0.050 (fast)
     - 0 edges
     - 0 (router)
     - 64.1%
   * - mgm_tile
     - ``mgm_tile/02_signoff.rst``
     - whole sign-off run, SIGNOFF PASS
     - 1.209
     - 0
     - 0.046 (fast)
     - 0 edges
     - 0
     - 235,306 um2, 64.1%
   * - hussar_mgm
     - ``hussar_mgm/01_floorplan.rst``
     - floorplan and global placement, ideal clocks
     - 0.370
     - 0
     - not timed
     - 0.0995
     - not run
     - 5,572,254 um2 with macros, 52.6%
   * - hussar_mgm
     - ``hussar_mgm/03_routed.rst``
     - routed, extracted by the flow
     - 0.525
     - 0
     - 0.048 (fast)
     - 295 edges into the reserve, none over their tracks
     - 0 (router)
     - 5,610,112 um2 with macros, 53.0%
   * - hussar_mgm
     - ``hussar_mgm/04_signoff.rst``, first run
     - whole sign-off run, stopped in DRC
     - 0.446
     - 0
     - 0.034 (fast)
     - as above
     - not finished
     - as above
   * - hussar_mgm
     - ``hussar_mgm/04_signoff.rst``, second run
     - whole sign-off run, SIGNOFF PASS
     - 0.446
     - 0
     - 0.034 (fast)
     - as above
     - 0
     - 629,791 um2 of cells, 53.0% with macros

The tile rows come from one netlist (11,370 cells from synthesis) and repeat
exactly at four threads: the routed figures of ``01_routed.rst`` were
measured again on a rebuild from a clean build folder before the sign-off
run.

Lanes per tile
--------------

The tile was first synthesized with 16 lanes, and ``LANES`` was then to be
set to the lane count whose tile comes nearest 16,000 cells.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells from synthesis
     - Source
   * - 16
     - 11,370 (flat), 12,211 with the lane, register file, read port and
       minimum modules kept
     - ``make tile-synth``, flat and with ``TILE_KEEP_MODULES``
   * - 24
     - about 16,100 (flat), estimated
     - the kept-hierarchy counts of 16 lanes, with the lanes (367 cells
       each), the two read ports (2,011) and the three minimum trees
       (1,590) taken 1.5 times, about 340 more cells for regrouping the
       16-entry port chunks, and the same flat-to-kept ratio of 0.93

By the synthesis counts, 24 lanes comes nearer 16,000 cells than 16 lanes.
The 24-lane tile was not synthesized, because its RTL does not exist: the
tile fixes ``LANES`` at 16, and 24 lanes need a schedule of two compute
cycles per pixel with a regrouping of the 16-entry port chunks. The design
keeps 16 lanes. Counted as placed cells, which include scan, the clock tree
and repair, the 16-lane tile has 13,749 (``runs/mgm_tile/02_signoff.rst``)
and a 24-lane tile would have about 19,500 at the same growth, so by that
count 16 lanes is the nearer. The choice is open until a 24-lane tile is
synthesized.
