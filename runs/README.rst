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

The tile rows come from one netlist (11,370 cells from synthesis) and repeat
exactly at four threads: the routed figures of ``01_routed.rst`` were
measured again on a rebuild from a clean build folder before the sign-off
run.
