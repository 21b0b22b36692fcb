The top in the 4,040 x 2,020 um slot
====================================

Release 1.5 places the top in the chip's slot of at most 4,040 x 2,020 um,
with the tile of release 1.4 unchanged. ``doc/plan.rst`` derives the
outline, the channels and the power grid. This record gives the layout runs
that took the floorplan to a routed top, each judged at placement and
global route before detailed routing. Every run used 8 threads
(``make top-layout``), and the tile's routed DEF stayed release 1.4's
(``make tile-released``).

Floorplan and first routed top
------------------------------

The die is 4,039.68 x 2,018.52 um and the core 3,999.36 x 1,973.16 um. The
column stack keeps release 1.4's order with a 60 um south channel and strip
and a 344 um spine, the east band is 40 um and the census feeder's channel
347.5 um. Four changes came with the outline, each from a report:

* **TopMetal1 at its true pitch.** The top takes its TopMetal1 tracks at
  3.28 um (``flow/hussar_mgm/tracks.tcl``). The first global route on them
  overflowed 1,069 gcells on TopMetal1, 453 of them over the tiles, because
  a gcell of 7.2 um holds two or three such tracks and the 15% reserve
  rounded one away. Global routing now counts every TopMetal1 track
  (``flow/hussar_mgm/fastroute.tcl``), and TopMetal1 overflow fell to 0.
* **TopMetal1 straps 45 um apart.** ``pdn_check.tcl`` counts 193 to 198
  wires over each inner SRAM and tile against 150 crossing (77%). With
  straps 30 um apart about 175 fit (86%).
* **Macro blockages held to their halos.** The macro placer stretched the
  soft blockages of the east column over its south channel and strip, and
  placement stopped with GPL-0303 (no room for the capture region of
  ``u_rb_upright.u_sram_0``). ``tapcell.tcl`` now removes each macro
  blockage that reaches beyond the 5 um halo (4 in this floorplan).
* **SRAM clock branches.** ``make top-clock`` on release 1.4's top showed
  ``u_line_right`` 0.24 ns early instead of 0.8 ns. In the new outline the
  same hook left it 0.37 ns early. The cause is the far corner: the tree
  nets near the south-west corner switch late, the early nets with room
  under the fanout limit lie 2 to 3.5 mm away, and a branch with a buffer
  every 250 um costs about 0.15 ns per buffer, which the early nets could
  not spare. The branches now take a buffer every 600 um, the clock port's
  own net is a candidate too, and a branch from an early net gets extra
  buffers to reach the aim. At the clock tree stage every SRAM then sat
  within 0.03 ns of its aim, and on the routed top (flow's extraction):

.. code-block:: text

   SRAM clock offset at the slow corner: register mean 2.318 ns over 6318 clock pins
     SRAM                                     Clock pin      Lead   Read slack  Input slack
     u_census_feeder.u_line_left.u_macro          1.525     0.793        0.614        4.602
     u_census_feeder.u_line_right.u_macro         1.288     1.029        0.771        4.385
     u_rb_left.u_sram_0.u_macro                   1.421     0.897        0.699        2.187
     u_rb_up.u_sram_0.u_macro                     1.499     0.819        0.659        2.200
     u_rb_upright.u_sram_0.u_macro                1.431     0.886        0.684        1.850

Placement, global route and routed figures against release 1.4, both at
8 threads from the same netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5, first routed top
   * - Die (um, mm2)
     - 4,641.60 x 2,347.38, 10.896
     - 4,039.68 x 2,018.52, 8.154
   * - Utilization at placement (cells and macros over core)
     - 52.7%
     - 70.7%
   * - Placed standard cells (um2)
     - 599,236
     - 598,518
   * - Placed setup WNS, ideal clocks (ns)
     - -0.283
     - -0.148
   * - Global route: gcells over capacity, all layers, TopMetal1
     - 1,589, 175 (on 2.28 um tracks)
     - 828, 0 (on 3.28 um tracks)
   * - Detailed route violations
     - 0
     - 0
   * - Routed setup and hold WNS, flow (ns)
     - 0.123, 0.051
     - 0.614, 0.100
   * - Routed standard cells, count and area (um2)
     - 32,875, 645,573
     - 32,413, 644,629
   * - Row-buffer and broadcast nets over twice their box, extra wire
     - 206, 233,526 um
     - 88, 83,764 um
   * - Power, top without its tiles (mW)
     - 152.05
     - 150.31

The power is sign-off's ``--only power`` on the routed top with no tile
run beside it, as in ``runs/grade120/02_closure.rst``. Sign-off's slack,
electrical and power checks passed on this top (``--only
slack,electrical,power``: setup 0.501 ns, hold 0.097 ns). ``make
tile-ports`` passed with the worst tile input at 4.396 ns (``cfg_p1[2]`` of
``u_tile_upright``) and the earliest output required at 2.556 ns
(``scan_out[1]`` of ``u_tile_upright``).

Cells by channel
----------------

``make top-channels`` sorts the placed cells into the channels. The spines
hold 17% to 34% of their area in cells, the south channels and strips 24% to
27%, the census feeder's channel 16% and the west band 19%. The east band
holds 294 um2.

Repair buffers
--------------

The smaller die shortened the wires, and the count of repair buffers fell
by 14% (rebuffer, fanout, slew and capacitance repair: 5,856 to 5,061
cells). Their area fell by only 0.6% (44,894 to 44,630 um2). By the driver
of each rebuffer tree (``make cells-top`` with ``CELLS_TREES``), the
``scan_en`` tree fell from 1,661 cells and 12,485 um2 to 1,122 and
10,859 um2, the tiles' output trees from 2,650 to 1,567 um2 and the census
feeder's from 1,510 to 1,022 um2, while the row buffers' trees grew from
5,751 to 8,721 um2. Nearly all of that growth lies on the trees of
``write_high``, the registers that drive the data inputs of SRAM 1 and
SRAM 2 (2,337 to 4,960 um2).

Those buffers were placed as 4x drives with 8 ns of setup slack. The repair
after the clock tree then sized them to 8x and 16x: with 25 failing ends it
sizes every cell of the top for slack and area (1,813 cells up and 1,015
down, then 2,389 up and 708 down in its second round). Release 1.4's run did
the same with other cells (2,463 up and 1,173 down).

A second run sized only the cells of failing paths after the tree (the
repair's ``-few_cells``, in both of the clock tree stage's repairs). It left
the 25 failing ends, ``scan_en`` into the clock gates' scan enables at
-0.502 ns, to the repair at global route, and the routed top came out
worse:

.. list-table::
   :header-rows: 1

   * - Run
     - Rebuffer (um2)
     - Slew repair (um2)
     - Standard cells (um2)
     - Routed setup, flow (ns)
     - Sign-off slack, electrical, power
   * - First routed top
     - 34,637
     - 4,258
     - 644,629
     - 0.614
     - pass, pass, 150.31 mW
   * - Failing paths sized alone
     - 32,233
     - 8,504
     - 646,886
     - 0.508
     - pass (0.384 ns), FAIL, 151.01 mW

The slew repair at global route put 56 16x and 127 8x buffers where the
cells had not been sized, so the setting was dropped again. The first
routed top was rebuilt from the same files and its DEF came out identical
(SHA-256 ``a0c02d6d4b3ef86c...``). The upsized buffers in front of the SRAM
data inputs stay, and are part of the power table of the release.
