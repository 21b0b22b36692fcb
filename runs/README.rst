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
   * - mgm_tile
     - ``mgm_tile/03_signoff.rst``, working tree
     - whole sign-off run after the scan stitch change, SIGNOFF PASS
     - 1.286
     - 0
     - 0.064 (fast)
     - 0 edges
     - 0, extra rules included
     - 237,314 um2, 64.7%
   * - mgm_tile
     - ``release/01_release.rst``, clean clone of ``622e227``
     - release run, SIGNOFF PASS
     - 1.286
     - 0
     - 0.064 (fast)
     - 0 edges
     - 0
     - 237,314 um2, 64.7%
   * - hussar_mgm
     - ``hussar_mgm/06_signoff.rst``, working tree
     - whole sign-off run after the scan stitch change, stopped after LVS
       with every check so far passed, to free memory for the release run
     - not recorded
     - 
     - 
     - 
     - not run
     - 
   * - hussar_mgm
     - ``release/01_release.rst``, clean clone of ``622e227``
     - release run, SIGNOFF FAIL on ``record`` alone
     - 0.509
     - 0
     - 0.030 (fast)
     - 270 edges in the global router's report
     - 0
     - 627,374 um2 of cells, 52.9% with macros
   * - hussar_mgm
     - ``release/01_release.rst``, same build, record renewed at ``9dab872``
     - release run, SIGNOFF PASS
     - 0.509
     - 0
     - 0.030 (fast)
     - 270 edges in the global router's report
     - 0
     - 627,374 um2 of cells, 52.9% with macros
   * - mgm_tile
     - ``checks/03_tile_equivalence.rst``, clone of the release
     - released placement proved equal to the RTL, planted gate change caught
     - not timed
     - 
     - 
     - 
     - not run
     - 
   * - hussar_mgm
     - ``bench/03_eco_bench.rst``, patched copy in ``build/eco/src``
     - release 1.1 testbench, 12 of 12 runs passed on the patched RTL and on
       the 1.0 RTL, coverage 100% of lines and 99.7% of branches, mutants 27
       of 30 and 18 of 20 in control
     - not timed
     - 
     - 
     - 
     - not run
     - 
   * - hussar_mgm_eco
     - ``hussar_mgm/07_eco.rst``, trial 4 kept
     - ECO stage on the routed 1.0 top: 47 cells added, 6 removed, none
       moved, 86 nets routed again; the stage's own timing on extracted
       wires
     - 0.512
     - 0
     - 0.037 (fast)
     - incremental route of the changed nets
     - not run
     - 31,362 placed cells
   * - hussar_mgm
     - ``hussar_mgm/08_drc_extra.rst``, clean clone of ``9dab872``
     - the kit's extra DRC rules alone on the released 1.0 top; four of six
       decks ended, two stopped
     - not timed
     - 
     - 
     - 
     - 4 M4.d markers, measured 0.1449 um2 on the merged GDS
     - 
   * - mgm_tile
     - ``release/02_release.rst``, clean clone of ``20476c2``
     - release 1.1 run, SIGNOFF PASS, layout byte for byte that of release
       1.0
     - 1.286
     - 0
     - 0.064 (fast)
     - 0 edges
     - 0
     - 237,314 um2, 64.7%
   * - hussar_mgm_eco
     - ``release/02_release.rst``, clean clone of ``20476c2``
     - release 1.1 run of the patched top, SIGNOFF PASS
     - 0.515
     - 0
     - 0.030 (fast)
     - as the ECO stage
     - 0, main rules
     - 31,362 placed cells
   * - mgm_tile
     - ``hussar_mgm/09_release10_config.rst``, working tree at ``2b16fdf``
     - whole sign-off run on a rebuilt layout, SIGNOFF PASS
     - 1.286
     - 0
     - 0.064 (fast)
     - 0 edges
     - 0, extra rules included
     - 237,314 um2, 64.7%
   * - hussar_mgm
     - ``hussar_mgm/09_release10_config.rst``, working tree at ``2b16fdf``
     - whole run of the release 1.0 configuration after the shared file was
       split out: SIGNOFF FAIL on ``levels`` and ``record`` with only a
       partial tile run present, then SIGNOFF PASS after the tile's whole run
     - 0.509
     - 0
     - 0.030 (fast)
     - 270 edges in the global router's report
     - 0, main rules
     - 627,374 um2 of cells, 52.9% with macros
   * - mgm_tile
     - ``power/02_fixes.rst``, runs A to I in scratch clones
     - trial layouts of the power fixes, sign-off's power, clocks, slack and
       electrical groups
     - 0.851 to 1.025
     - 0
     - 0.049 to 0.073 (fast)
     - 0 edges
     - not run
     - 11.93 to 12.58 mW
   * - hussar_mgm
     - ``power/02_fixes.rst``, runs TA to TC in scratch clones
     - trial layouts of the power fixes; TA failed the clocks group (slew
       198 ps, port skew 0.57 ns)
     - 0.464 to 0.871
     - 0
     - 0.004 to 0.034 (fast)
     - 0 edges
     - not run
     - own cells 37.3 to 39.4 mW
   * - mgm_tile
     - ``power/02_fixes.rst``, working tree at ``c2fc915``
     - whole sign-off run of release 1.2's tile, SIGNOFF PASS (30 passed)
       after the flat timing learned to skip the spares' open outputs
     - 0.933
     - 0
     - 0.058 (fast)
     - 0 edges
     - 0, extra rules included
     - 233,629 um2, 11.84 mW
   * - hussar_mgm
     - ``power/02_fixes.rst``, working tree at ``b8ad7bf``
     - clocks, power and slack groups and the recording run of the final top;
       two earlier builds failed the clocks group (slew 344 and 762 ps) and
       one the flat timing (-0.68 ns of shift recovery)
     - 0.520
     - 0
     - 0.012 (fast)
     - 0 edges
     - not run
     - 175.24 mW
   * - mgm_tile
     - ``release/03_release.rst``, clean clone of ``2a57f5d``
     - release run, SIGNOFF PASS (30 passed, lock 3 of 3)
     - 0.933
     - 0
     - 0.058 (fast)
     - 0 edges
     - 0, main rules (sign-off leaves the extra rules out of a release)
     - 233,629 um2, 11.84 mW
   * - hussar_mgm
     - ``release/03_release.rst``, clean clone of ``9eea634``
     - release run, SIGNOFF FAIL on ``record`` alone (cell area not renewed)
     - 0.520
     - 0
     - 0.012 (fast)
     - 0 edges
     - 0, main rules
     - 641,029 um2, 175.24 mW
   * - hussar_mgm
     - ``release/03_release.rst``, clean clone of ``2a57f5d``
     - release run, SIGNOFF PASS (32 passed, lock 3 of 3)
     - 0.520
     - 0
     - 0.012 (fast)
     - 0 edges
     - 0, main rules
     - 641,029 um2, 175.24 mW
   * - hussar_mgm_eco
     - ``hussar_mgm/10_eco_threshold.rst``, trials 1 to 4, trial 4 kept
     - release 1.3 metal-only ECO on the routed 1.2 top: two spares rewired,
       no cell added, removed, resized or moved, 7 nets routed, 5 masks
       changed (Metal1 to Metal3 with Via1 and Via2); the stage's own timing
       on its extraction
     - 0.561
     - 0
     - 0.060 (fast)
     - incremental route of the changed nets
     - not run
     - 32,567 placed cells
   * - hussar_mgm_eco
     - ``hussar_mgm/10_eco_threshold.rst``, working tree at ``54d88e0``
     - whole recording run, SIGNOFF PASS (32 passed), rows of
       ``signoff.csv`` renewed
     - 0.520
     - 0
     - 0.012 (fast)
     - 0 edges
     - 0, main rules
     - 641,029 um2, 175.24 mW
   * - mgm_tile
     - ``release/04_release.rst``, clean clone of ``a98a4c4``
     - release run, SIGNOFF PASS (30 passed, lock 3 of 3), release 1.2's
       tile layout
     - 0.933
     - 0
     - 0.058 (fast)
     - 0 edges
     - 0, main rules
     - 233,629 um2, 11.84 mW
   * - hussar_mgm_eco
     - ``release/04_release.rst``, clean clone of ``a98a4c4``
     - release run of the patched top, SIGNOFF PASS (33 passed, lock 2 of 2)
     - 0.520
     - 0
     - 0.012 (fast)
     - 0 edges
     - 0, main rules
     - 641,029 um2, 175.24 mW
   * - hussar_mgm_eco
     - ``hussar_mgm/08_drc_extra.rst``, working tree at ``e8cf90a``
     - the kit's extra DRC rules alone on the patched top; four of six decks
       ended, two stopped after 1 h 18 min
     - not timed
     - 
     - 
     - 
     - 6 M4.d and 2 M3.d markers, measured 0.1449 um2 on the delivered GDS
     - 
   * - mgm_tile
     - ``grade120/01_diagnosis.rst``, working tree at ``8c63745`` with the clock at 8.333 ns
     - placed and routed at 8.333 ns before any fix
     - 0.239 (flow)
     - 0
     - 0.011 (fast)
     - 0 edges
     - not run
     - 63.2% placed
   * - hussar_mgm
     - ``grade120/01_diagnosis.rst``, same tree
     - placed at 8.333 ns with ideal clocks, and routed with the 9.8 ns tile's views
     - -1.116 placed, -0.163 routed (flow)
     - -164.99 placed, -1.938 routed
     - 0.089 (fast)
     - not counted
     - not run
     - 607,835 um2 placed, 52.8%
   * - hussar_mgm
     - ``grade120/02_closure.rst``, steps ``ee6cc89`` to ``9693f13``
     - capture regions, pair multiplexers, SRAM lead, routed ECO, each routed in the flow
     - see the record
     - 0
     - see the record
     - TopMetal1 175 to 858 congested edges
     - 0 (router)
     - 
   * - mgm_tile
     - ``grade120/02_closure.rst``, working tree at ``b347721``
     - whole recording run, SIGNOFF PASS (29 passed)
     - 0.116
     - 0
     - 0.036 (fast)
     - 0 edges
     - 0, extra rules included
     - 236,430 um2, 14.03 mW
   * - hussar_mgm
     - ``grade120/02_closure.rst``, same tree
     - whole recording run, SIGNOFF PASS (31 passed), 14 of 14 own checks
     - 0.114
     - 0
     - 0.059 (fast)
     - 0 edges
     - 0, main rules
     - 645,573 um2, 208.18 mW
   * - mgm_tile
     - ``release/05_release.rst``, clean clone of ``bd1bba1``
     - release run, SIGNOFF PASS (30 passed, lock 3 of 3)
     - 0.116
     - 0
     - 0.036 (fast)
     - 0 edges
     - 0, main rules
     - 236,425 um2, 14.03 mW
   * - hussar_mgm
     - ``release/05_release.rst``, clean clone of ``bd1bba1``
     - release run, SIGNOFF PASS (32 passed, lock 3 of 3), 14 of 14 own checks
     - 0.114
     - 0
     - 0.059 (fast)
     - 0 edges
     - 0, main rules
     - 645,573 um2, 208.18 mW
   * - hussar_mgm
     - ``area15/03_floorplan15.rst``, commit ``9cd1802``
     - the 4,040 x 2,020 um slot, placed with ideal clocks
     - -0.148
     - -9.149
     - not timed
     - 0.0905
     - not run
     - 598,518 um2, 70.7%
   * - hussar_mgm
     - ``area15/03_floorplan15.rst``, same commit
     - routed in the flow, and sign-off ``--only slack,electrical,power``
     - 0.614 (flow), 0.501 (sign-off)
     - 0
     - 0.097 (fast)
     - 828 gcells at global route, TopMetal1 0
     - 0 (router)
     - 644,629 um2, 150.31 mW without tiles
   * - hussar_mgm
     - ``area15/03_floorplan15.rst``, the same with ``-few_cells`` after the tree (dropped)
     - routed in the flow, and sign-off ``--only slack,electrical,power``
     - 0.508 (flow), 0.384 (sign-off)
     - 0
     - 0.076 (fast)
     - 701 gcells at global route
     - 0 (router)
     - 646,886 um2, 151.01 mW without tiles, electrical FAIL
   * - mgm_tile
     - ``area15/05_record15.rst``, working tree at ``ad2706a``
     - whole recording run, SIGNOFF PASS (29 passed), release 1.4's DEF
     - 0.116
     - 0
     - 0.036 (fast)
     - 0 edges
     - 0, extra rules included
     - 236,425 um2, 14.03 mW
   * - hussar_mgm
     - ``area15/05_record15.rst``, same tree
     - whole recording run, SIGNOFF PASS (31 passed), 16 of 16 own checks
     - 0.501
     - 0
     - 0.097 (fast)
     - 0 edges
     - 0, main rules
     - 644,629 um2, 206.44 mW
   * - mgm_tile
     - ``release/06_release.rst``, clean clone of ``6e1e4df``
     - release run, SIGNOFF PASS (30 passed, lock 3 of 3)
     - 0.116
     - 0
     - 0.036 (fast)
     - 0 edges
     - 0, main rules
     - 236,425 um2, 14.03 mW
   * - hussar_mgm
     - ``release/06_release.rst``, clean clone of ``6e1e4df``
     - release run, SIGNOFF PASS (32 passed, lock 3 of 3), 16 of 16 own checks
     - 0.501
     - 0
     - 0.097 (fast)
     - 0 edges
     - 0, main rules
     - 644,629 um2, 206.44 mW
   * - hussar_mgm
     - ``release16/01_layout.rst``, first run with the mended crossing
     - routed, sign-off's timing checks alone; the ring reset's bound was then
       halved and the run dropped
     - 0.351
     - 0
     - 0.064 (fast); -0.003 in the flow's report
     - 0 edges
     - 0 (router)
     - not recorded
   * - hussar_mgm
     - ``release16/01_layout.rst``, second run, recording run of sign-off
     - whole sign-off, SIGNOFF PASS (31 passed, record written)
     - 0.609
     - 0
     - 0.085 (fast)
     - 0 edges
     - 0, main rules
     - 652,119 um2, 207.19 mW
   * - hussar_mgm
     - ``hussar_mgm/08_drc_extra.rst``, the kit's extra DRC rules on the release 1.6 top
     - every deck ended (9,551 s); drc failed only on its pending row, since removed
     - not timed
     - not timed
     - not timed
     - not judged
     - 0 in every deck
     - not judged
   * - hussar_mgm
     - ``release/08_release.rst``, clean clone of ``c143e16``
     - release run, SIGNOFF PASS (32 passed, lock 3 of 3), 16 of 16 own checks
     - 0.609
     - 0
     - 0.085 (fast)
     - 0 edges
     - 0, main rules
     - 652,119 um2, 207.19 mW
   * - hussar_mgm
     - ``release17/01_antennas.rst``, first rebuild with SRAM and route diodes
     - routed, sign-off's timing, power and antenna checks; recording run
       passed but not kept, since diodes were found split from their pins
     - 0.620
     - 0
     - 0.108 (fast)
     - 0 edges
     - 0 (router)
     - 692,749 um2, 207.09 mW
   * - hussar_mgm
     - ``release17/01_antennas.rst``, second rebuild, recording run of sign-off
     - whole sign-off, SIGNOFF PASS (31 passed, record written), 16 of 16 own
       checks
     - 0.597
     - 0
     - 0.101 (fast)
     - 0 edges
     - 0, main rules
     - 660,153 um2, 207.31 mW
   * - mgm_tile
     - ``release/09_release.rst``, clean clone of ``9c3aef4``
     - release run, SIGNOFF PASS (30 passed, lock 3 of 3)
     - 0.116
     - 0
     - 0.036 (fast)
     - 0 edges
     - 0, main rules
     - 236,425 um2, 14.03 mW
   * - hussar_mgm
     - ``release/09_release.rst``, clean clone of ``9c3aef4``
     - release run, SIGNOFF PASS (32 passed, lock 3 of 3), 17 of 17 own checks
     - 0.597
     - 0
     - 0.101 (fast)
     - 0 edges
     - 0, main rules
     - 660,153 um2, 207.31 mW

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

By the synthesis counts, 24 lanes would come nearer 16,000 cells than 16
lanes. The requirements also size the block at about 80,000 placed cells for
the four tiles and the top. Counted as placed cells, which include scan, the
clock tree and repair, the 16-lane design has 86,668 over all levels
(``hussar_mgm/04_signoff.rst``), and 24-lane tiles at the same growth from
synthesis to placement would give about 109,500. Sixteen lanes therefore
come nearest the required size, and the design keeps them. The 24-lane tile
was not synthesized, because the tile's RTL fixes the 16-lane schedule. The
decision is recorded in ``doc/plan.rst``.
