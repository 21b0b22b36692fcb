Tile routed run
===============

This run took the placed tile through the clock tree, global and detailed
routing, fill and the final stage, and wrote the GDS and the views for the
top. Every stage passed on its first try, so no setting was changed between
stages. Each stage took under ten seconds.

An abstract from the placed tile was written first, so that the top could be
floorplanned while the tile was routed. Its outline and pins equal those of
the final abstract.

Clock tree
----------

The tree has 408 buffers in 9 to 10 levels for 1,917 sinks, with no leaf
driving more than 8 of them. The repair after the tree found no setup miss
and padded 37 ports and register pairs for hold.

.. code-block:: text

   [INFO CTS-0016]     Fanout distribution for the current clock = 3:2, 4:2, 5:6, 6:28, 7:39, 8:179..
   [INFO RSZ-0032] Inserted 37 hold buffers.

The tree builder gave a latency of 1339.3 to 1407.3 ps, a skew of 68.0 ps,
a largest slew at a register of 101.4 ps and 63,687 um of clock wire.

Global routing
--------------

With the reserves of 65%, 50% and 15% on Metal2, Metal3 and above, the first
routes overflowed on 579 gcell edges, and the router cleared them in two
extra rounds. Repair on the global routes added 24 hold buffers, and 24 nets
got antenna diodes.

.. code-block:: text

   Total           268216        101230           37.74%             0 /  0 /  0
   [INFO GRT-0015] Inserted 24 diodes.

The tightest gcell area, at (316.8, 288.0) to (345.6, 316.8) um, reached 93%
of what detailed routing can fill, and no part of the die was above 100%.

Detailed routing
----------------

The router started with 113 violations, mostly spacing and shorts on Metal2,
and ended clean after the fourth pass. It then found 49 nets over the antenna
ratio, mended them with 51 jumpers and 15 diodes, and routed them again
without a violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0302] Inserted 51 jumpers for 49 nets.
   Total wire length = 748567 um.
   Total number of vias = 116378.

Results
-------

Setup and hold are given at the slow and the fast corner, on the flow's
nominal RC after global routing and after extraction, and as sign-off read
them (slow corner with maximum RC, fast corner with minimum RC).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Setup WNS, fast
     - Hold WNS, slow
     - Hold WNS, fast
     - Utilization
   * - Placed (ideal clocks)
     - 0.928 ns
     -
     - 0.295 ns
     -
     - 61.5%
   * - Global routes
     - 1.329 ns
     - 2.603 ns
     - 0.210 ns
     - 0.059 ns
     - 64.1%
   * - Routed, extracted
     - 1.317 ns
     - 2.620 ns
     - 0.193 ns
     - 0.050 ns
     - 64.1%
   * - Sign-off
     - 1.209 ns (worst of all corners)
     -
     -
     - 0.046 ns (worst of all corners)
     - 64.1%

TNS is 0 at both corners for setup and hold. The worst setup paths still run
from the stage A select and chunk registers into the lanes' ``v_term`` and
``k_term`` registers, as after placement. The worst hold paths run from the
``cost_data`` and ``rb_data`` ports into their input registers, which are
padded to the 0.05 ns margin.

The final report of the flow gave a static drop of 0.43% on ``VDD`` and
0.57% on ``VSS`` with its own vectorless estimate of 25 mW. Sign-off, with
the workload's activity, gave 12.9 mW and 0.10%.

Not checked here
----------------

The views were not read back by the top in this run. The shift mode was
timed only by sign-off.
