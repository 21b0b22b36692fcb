Top floorplan with the routed tile
==================================

The top was floorplanned again on the routed tile's own abstract and timing
views, in place of the 760 x 660 um placeholder. The real tile is 773.76 x
495.18 um, so it is 13.76 um wider and 164.82 um lower than planned, and the
four tiles take 0.47 mm2 less than before.

Outline
-------

The core is now sized by ``flow/hussar_mgm/floorplan.tcl`` rather than by the
flow, because the flow would count the flops before the scan swap. Every flop
counts at the size of its scan twin, and the SRAMs and tiles count in full.
At 52% and an aspect ratio of 0.5 this gives a core of 4601.28 x 2302.02 um.

.. code-block:: text

   floorplan: 524220 um2 of cells after the scan swap, 4980321 um2 of macros
   floorplan: core 4601.28 x 2302.02 um at 52.0%, die 0 0 4641.600 2347.380
   floorplan: tile gap 29.76 um, SRAM column gap 19.04 um, feeder channel 494.4 um, selector 495.2 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder tile
     - Routed tile
   * - Die
     - 4797.99 x 2418.99 um
     - 4641.60 x 2347.38 um
   * - Utilization at the floorplan
     - 52.1%
     - 52.0%
   * - Gap between tiles
     - 29.6 um
     - 29.76 um
   * - Spine between tile and SRAM row 1
     -
     - 593.5 um
   * - Utilization after placement
     -
     - 52.6%
   * - Placed setup WNS (slow corner, ideal clocks)
     - -0.085 ns
     - +0.337 ns
   * - Overflow at global placement
     - 0.0985
     - 0.0995

The placed figures come from the first layout on the routed tile. With the
capacitance margin of ``03_routed.rst`` the placed setup WNS is +0.370 ns.

Scan
----

All 6,338 flops were swapped for ``sg13g2_sdfrbpq_1`` before the power grid.
The swap makes each flop anew, and the crossing exceptions of the SDC, which
name flops, were dropped with the old instances (six of them, the held copy,
the toggle and the ring reset paths). The swap hook now reads the constraints
again, and the floorplan's SDC keeps all four ``set_max_delay`` lines.

The pins of the top are all placed by hand in the floorplan, so the flow
skips its placement without pins, and the first stitch found every flop at
the origin (each chain 0 um long). The stitch hook now runs one global
placement of its own before it orders the chains. The chains are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Length by location
   * - scan_in[8] to scan_out[8]
     - clk
     - 1,250
     - 28,606 um
   * - scan_in[9] to scan_out[9]
     - clk
     - 1,251
     - 30,120 um
   * - scan_in[10] to scan_out[10]
     - clk
     - 1,251
     - 46,881 um
   * - scan_in[11] to scan_out[11]
     - clk
     - 1,251
     - 36,609 um
   * - scan_in[12] to scan_out[12]
     - clk
     - 1,251
     - 40,066 um
   * - scan_in[13] to scan_out[13]
     - ring_clk
     - 84
     - 3,865 um

No chain ended on a synchronizer's first stage, so the end check in the
stitch hook changed nothing in this run. In a scratch run whose pattern named
the last flop of chain 13, the hook moved that flop one place up, and the
chain still held its 84 flops and reached ``scan_out[13]``. Placement buffered ``scan_en`` into
a tree of at most 8 loads a net.

Constraints
-----------

The first placed report had a setup WNS of -7.29 ns from ``scan_en`` into the
ring's flops. The flow times ``scan_en`` on the core clock, and its paths into
``ring_clk`` flops were checked against the common edge of the two clocks
(1479.36 ns). Those paths are now cut in the flow's branch of the SDC only,
since both sign-off modes hold ``scan_en`` constant.

Floorplan check
---------------

``make top-check`` passes on the placed top. The check now counts the SRAMs
and tiles into the utilization, as the plan defines it, and balances the
chains of each clock among themselves, because the ring's 84 flops cannot
match a core chain. It also reports the timer's warnings as notes instead of
taking them for unconstrained endpoints.

.. code-block:: text

   ok:   utilization 52.6% (5570268 um2 of cells and macros in 10592239 um2 of core)
   ok:   6338 scan enables on a tree of at most 8 loads a net
   ok:   6 chains hold 6338 flops
   Floorplan check: passed

Not checked
-----------

The chains were not shifted in simulation. The tile's scan ports
``scan_in[0]`` to ``scan_in[7]`` pass through the top unchanged, and were not
traced here.
