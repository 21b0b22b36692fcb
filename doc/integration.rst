Chip integration
================

``hussar_mgm`` is a hard macro with one supply domain, two clocks and two
AXI4-Stream style ports. It sits between the rectifier, which feeds its west
edge, and the post-filter, which takes its results on the east edge, and it
is configured through the SoC's serial configuration ring. Inside, four
copies of the hardened tile ``mgm_tile`` and fourteen SRAMs are placed. This
guide tells you how to place the block, connect it and time it in the chip.
The behaviour at the ports is specified in :doc:`interface`.

Changes in release 1.7
----------------------

Release 1.7 is release 1.6 with more antenna diodes in the top's layout.
Outline, pins, supply pins, keep-outs, function, latency, clock grade, port
budgets, scan, the tile and the top's placement before global routing are
release 1.6's. For a chip that placed release 1.6 the following changes:

* The top's routing is new: its GDS, netlist, SPEF, abstract and Liberty
  views are new files. The netlist holds 1,339 more ``sg13g2_antennanp``
  instances (3,567 in all), whose pin ``A`` joins a signal net and which
  have no function (Antennas below). The outline and the pin placement are
  release 1.6's.
* Power rises by 0.12 mW, and the clock arrives up to 7 ps later (Power and
  Clocks below).

Changes in release 1.6
----------------------

Release 1.6 is release 1.5 with the configuration crossing mended. Outline,
pins, supply pins, keep-outs, function, latency, clock grade, port budgets
and the tile are release 1.5's. For a chip that placed release 1.5 the
following changes:

* A configuration copied from the ring becomes the pending configuration
  three core cycles after the copy, and a ring reset asserted during the
  copy gives the defaults instead of a mixture of two words. A start of
  frame accepted 8 core cycles after the update's ring edge still takes the
  new configuration (Resets and :doc:`interface`).
* The top's layout was built again: its GDS, netlist, SPEF, Liberty views,
  scan chains, clock tree and repair cells are new files and places. The
  abstract's outline, pins and obstructions are release 1.5's.
* Each Liberty view is written from sign-off's SPEF of its own corner. On
  release 1.5's layout that moved the clock tree arcs at the slow corner
  0.05 to 0.13 ns later (``runs/release/07_views.rst``).
* Power rises by 0.75 mW (Power below).

Changes in release 1.5
----------------------

Release 1.5 is release 1.4 in a smaller outline, for the chip's slot of at
most 4,040 x 2,020 um. Function, ports, pin sides and order, latency, clock
grade, port budgets, scan and the tile are release 1.4's. For a chip that
placed release 1.4 the following changes:

* The die is 4,039.68 x 2,018.52 um (8.154 mm2) instead of 4,641.60 x
  2,347.38 um (10.896 mm2), 25% less area (Outline and pins below).
* Every pin moved with the outline. The stream pins stay at the middle of
  the west and east edges, and the north pins keep their order and pitch
  (the table of pin positions below).
* The supply pins are 35 TopMetal2 straps of each net instead of 40 and 41,
  still 60 um apart per net and across the whole width (Supplies below).
* Inside, TopMetal1 straps stand 45 um apart instead of 30 um. The abstract
  still obstructs every layer over the whole outline.
* The top's layout was built again: its GDS, netlist, SPEF, Liberty views,
  abstract, scan chains, clock tree and spare cells are new files and
  places. The tile's files are release 1.4's, unchanged.
* Power falls (Power below).

Release 1.4 stays the release for the 10.9 mm2 outline.

Changes in release 1.4
----------------------

Release 1.4 is a 120 MHz grade of release 1.3: ``clk`` runs at 8.333 ns,
three times a 40 MHz pixel clock, and everything else at the block's edge
stays as released. For you the following changes:

* The clock period in the constraints and in the timing views is 8.333 ns
  (Clocks below). The port budgets stay in nanoseconds: 4.0 ns outside for
  the west stream, 4.4 ns for the east stream, 20 ns for the ring, and half
  the period for scan data (4.17 ns in function mode).
* The latency stays 20 cycles beyond 2 lines + 2 pixel times, which at
  8.333 ns is 166.7 ns, and a pixel time is 25 ns (Latency below).
* Power grows with the clock (Power below).
* Both levels were built again, so every GDS, netlist, SPEF, Liberty view
  and abstract is a new file, the scan chains were stitched again, and the
  spare cells stand at new places. Outlines, pins, supply pins and keep-outs
  are release 1.3's.
* The function is release 1.3's threshold rule, now built from the RTL. The
  tile's penalty registers and the cost unit's ``cfg_p1`` and ``cfg_p2``
  reset to 0, so four-state simulation of the routed netlists gives known
  results.

A chip that clocks release 1.4 at 102 MHz (9.8 ns) may do so: setup was
closed at 8.333 ns and hold does not depend on the period. The port budgets
are in nanoseconds and hold at 9.8 ns as they are; only the scan data budget,
half the period, grows to 4.9 ns. The latency is then 196 ns beyond 2 lines
+ 2 pixel times, as in release 1.3, and power falls to about 102/120 of the
figures below, since leakage is a few microwatts. The hand-off constraints
name 8.333 ns; a chip at 102 MHz replaces the period in them and keeps the
rest. The ring-to-core and reset bounds of 8.333 ns are tighter than the
9.8 ns that release 1.3 met, so they hold at 102 MHz too.

Changes in release 1.3
----------------------

Release 1.3 changes the threshold rule: a result whose minimum equals the
threshold is now sent as code 63 as well (:doc:`interface`). The change is a
metal-only ECO on the routed release 1.2 top, made from two spare cells of
cluster ``spare_c01`` by rewiring (``runs/hussar_mgm/10_eco_threshold.rst``). For you the following
changes:

* The base layers and the masks from Via3 up are release 1.2's. Metal1 to
  Metal3, Via1 and Via2 differ by the wires of seven nets next to
  ``u_selector``, and Metal1 only by two via landing pads inside existing
  pins (``runs/hussar_mgm/10_eco_threshold.rst``).
* The top's GDS, DEF, netlist, SPEF and timing views are new files. The
  tile's files are release 1.2's, unchanged.
* Ports, pins, outline, scan chains and clock trees are release 1.2's, and
  sign-off measured the same setup and hold slack, clock figures, power and
  static drop on the release 1.3 top as on release 1.2's.

Changes in release 1.2
----------------------

Release 1.2 is a power re-spin with release 1.1's function. Both levels were
built again from the RTL, with the outlines, pins, supply pins, keep-outs,
macro places and clock and port budgets of release 1.1. For you the
following changes:

* Power at the typical corner on the workload falls from 186.4 to 175.2 mW
  for the block and from 13.09 to 11.84 mW for a tile (Power below).
* Every GDS, netlist, SPEF, Liberty view and abstract is a new file, and no
  file of release 1.1 may be mixed with release 1.2's.
* Both levels hold spare cells for later metal-only changes (Spare cells
  below).
* The scan chains were stitched again on the new placement, so a pattern set
  for release 1.1 must be regenerated. Spare flops stand off the chains.
* The clock trees are new: the clock's insertion delay and skew figures
  below replace release 1.1's.

Release 1.1 differed from release 1.0 in the outside rule only
(:doc:`interface`), made as an ECO on the routed release 1.0 top. Its records
are ``runs/release/02_release.rst`` and ``runs/hussar_mgm/07_eco.rst``.

Power
-----

Sign-off measures power at the typical corner (1.2 V, 25 C), in function
mode, over the whole ``workload`` run of the top's testbench: three 64 x 16
frames, one pixel every three cycles at 120 MHz. Each tile counts at the
power of the tile's own run, which measures the tile through the left-path
copy (path kind 0). The diagonal copies do other work and take less. The
figures are those of the recording runs of release 1.4
(``runs/grade120/02_closure.rst``), release 1.5
(``runs/area15/05_record15.rst``), release 1.6 (``runs/release/08_release.rst``)
and release 1.7 (``runs/release/09_release.rst``);
the release 1.3 column is release 1.3's measurement at 102 MHz.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 at 102 MHz (mW)
     - Release 1.4 at 120 MHz (mW)
     - Release 1.5 at 120 MHz (mW)
     - Release 1.6 at 120 MHz (mW)
     - Release 1.7 at 120 MHz (mW)
   * - fourteen SRAMs
     - 89.48
     - 104.45
     - 104.44
     - 104.44
     - 104.44
   * - top's own cells, clock tree included
     - 38.42
     - 47.60
     - 45.87
     - 46.62
     - 46.74
   * - one tile, path kind 0 (left and up copies)
     - 11.84
     - 14.03
     - 14.03
     - 14.03
     - 14.03
   * - one tile, path kind 1 (up-left and up-right copies)
     - 11.26
     - 13.34
     - 13.34
     - 13.34
     - 13.34
   * - block, four tiles at kind 0 (sign-off's figure)
     - 175.24
     - 208.18
     - 206.44
     - 207.19
     - 207.31
   * - block, two tiles of each kind
     - 174.09
     - 206.79
     - 205.05
     - 205.80, from the figures above
     - 205.93, from the figures above

The goals of releases 1.4 and 1.5 are release 1.2's scaled by the clock:
208.2 mW for the block and 14.1 mW for a tile. Clocked at 102 MHz, the block
draws about 102/120 of these figures, about 176 mW for release 1.7, since
leakage is a few microwatts. Release 1.5's top draws 1.74 mW less than
release 1.4's, on its shorter wires. The SRAM figure depends on the frame height: the row buffers
leave out the reads of each frame's first row, which no result uses, so for
frames of H rows the SRAMs' read power falls by 1/H against a buffer that
reads every row. The breakdown by unit and kind is in
``runs/grade120/02_closure.rst``.

Hand-off files
--------------

``make handoff`` writes one folder for each level, ``build/handoff/mgm_tile/``
and ``build/handoff/hussar_mgm/``. You need the tile's folder only for a flat
analysis, because the top's views already contain the tiles. The script
prints every file that it writes and stops if one is missing or empty. The
parasitics and the netlist are taken from sign-off's own extraction of each
level, which ``make extract`` keeps in ``build/LEVEL/extracted/`` (set with
``HANDOFF_TILE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``), so the layout must not
change between that extraction and the hand-off.

.. list-table::
   :header-rows: 1

   * - File (in ``hussar_mgm/``)
     - Content
     - Made by
     - Corner
   * - ``hussar_mgm.gds``
     - full layout, merged with the kit's cells, the 14 SRAMs and the four
       tiles
     - GDS merge in KLayout (``make top-gds``)
     - none
   * - ``hussar_mgm.lef``
     - abstract with outline, signal pins, supply pins and obstructions
     - the router's abstract writer (``flow/scripts/views.tcl``)
     - written in the slow session
   * - ``hussar_mgm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model, one a corner, each written in a session with its own
       corner alone
     - the timer (``flow/scripts/views.tcl``, ``make top-handoff-views``)
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - ``hussar_mgm.v``
     - routed netlist with the tiles and SRAMs as instances and the antenna
       diodes, without fill cells
     - sign-off's export of the routed database, from which the SPEF was
       extracted (``make extract``)
     - none
   * - ``hussar_mgm_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics of the top, tiles excluded
     - sign-off's extraction
     - one a corner
   * - ``hussar_mgm_func.sdc``, ``hussar_mgm_shift.sdc``
     - constraints of each mode with every value resolved
     - the timer (``flow/scripts/write_mode_sdc.tcl``)
     - none

The tile's folder holds the same set under the name ``mgm_tile``. The tile
holds no SRAM, and its netlist is flat.

Note the following points before you use the files:

* The SRAMs inside are timed in the fast view with the kit's
  ``fast_1p32V_m55C`` model, their only fast corner.
* The kit's extraction rules are nominal only. The slow and fast SPEF files
  hold the nominal values and scale the capacitance through their header
  (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), and resistance is nominal at
  every corner. Your reader must honour a unit that is not 1.
* Each Liberty view is written from sign-off's SPEF of its own corner, the
  file delivered beside it, so its clock tree and port arcs see the same
  wires as your analysis of the netlist with that SPEF. The top's views time
  the tiles with the tile's views of the same corner.
* The netlist and the SPEF come from the same export of the routed
  database, so their net names agree, antenna diodes included.
* The SDC files name the block's own registers and pins, so they apply to
  ``hussar_mgm.v`` and not to the Liberty model. They read no other file.
* The GDS of the tile and of the top carry no metal fill, and their metal
  density was not checked. Fill the block from its GDS, not from its
  abstract.

``make handoff-readback`` reads every Liberty view, abstract, netlist,
constraint file and SPEF back in the timer and the placer. It is run for a
release, not in CI. It also checks each Liberty view's clock tree arcs
against the timer's figures on the delivered netlist and SPEF of the view's
corner, within 2 ps. In release 1.7 it read every view of the top and of the
tile without a failure, 18 checks passed, and ``make
handoff-readback-fault``, which puts views from the nominal extraction in
their place, failed the six clock tree checks as it must
(``runs/release/09_release.rst``).

Outline and pins
----------------

The die is 4,039.68 um by 2,018.52 um, and the core is 3,999.36 um by
1,973.16 um, 20.16 um inside the die at the sides and 22.68 um at the top
and bottom (``runs/area15/03_floorplan15.rst``). Releases 1.0 to 1.4 had a
die of 4,641.60 um by 2,347.38 um. The block has 78 signal pins on the west,
east and north edges, and the south edge has none. The pins of the two
streams sit at the middle of their edges on a 4.2 um pitch, and the north
pins lie on pitches of 9.6 um and 4.8 um. The positions below are pin
centres in the block's own coordinates, with the origin at the south-west
corner of the die. The exact shapes are in the LEF.

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - Edge and layer
     - Position (um)
   * - ``in_tdata[0]`` to ``in_tdata[15]``, ``in_tvalid``, ``in_tuser``,
       ``in_tlast``, ``in_phase``, ``in_tready``
     - west, Metal3
     - x 0.36, y 966.00 to 1,050.00, 4.2 apart
   * - ``out_tdata[0]`` to ``out_tdata[15]``, ``out_tvalid``,
       ``out_tuser``, ``out_tlast``
     - east, Metal3
     - x 4,039.32, y 970.20 to 1,045.80, 4.2 apart
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``, then ``scan_in[8]``, ``scan_out[8]``
       to ``scan_in[13]``, ``scan_out[13]``
     - north, Metal4
     - x 571.20 to 652.80, 4.8 apart, y 2,018.16
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
     - north, Metal4
     - x 1,171.20 to 1,185.60, 4.8 apart
   * - ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``
     - north, Metal4
     - x 1,972.80 to 1,987.20, 4.8 apart
   * - ``scan_mode``, ``rst_n``, ``clk``, ``scan_en``
     - north, Metal4
     - x 2,006.40 to 2,035.20, 9.6 apart
   * - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``
     - north, Metal4
     - x 2,774.40 to 2,788.80, 4.8 apart
   * - ``scan_in[6]``, ``scan_out[6]``, ``scan_in[7]``, ``scan_out[7]``
     - north, Metal4
     - x 3,580.80 to 3,595.20, 4.8 apart

The budgets below are the time outside the block, counted from the mean
arrival of the clock at the block's registers (not from the ``clk`` pin), as
``constraints/hussar_mgm.sdc`` sets them and ``signoff/hussar_mgm.toml``
checks them. Each input is taken as driven by an ``sg13g2_buf_2``, and each
output as loaded with 20 fF. Every minimum (hold) budget is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Layer
     - Clock
     - Outside the block (max)
   * - ``in_tdata[15:0]``, ``in_tvalid``, ``in_tuser``, ``in_tlast``,
       ``in_phase``
     - in
     - west
     - Metal3
     - ``clk``
     - 4.0 ns input delay
   * - ``in_tready``
     - out
     - west
     - Metal3
     - ``clk``
     - 4.0 ns output delay
   * - ``out_tdata[15:0]``, ``out_tvalid``, ``out_tuser``, ``out_tlast``
     - out
     - east
     - Metal3
     - ``clk``
     - 4.4 ns output delay
   * - ``clk``
     - in
     - north, middle
     - Metal4
     - 
     - 8.333 ns period (40 ns in shift mode)
   * - ``rst_n``
     - in
     - north, middle
     - Metal4
     - none
     - 8.333 ns maximum delay to the synchronizer, no hold check
   * - ``scan_mode``
     - in
     - north, middle
     - Metal4
     - none
     - static, 0 in function mode
   * - ``scan_en``
     - in
     - north, middle
     - Metal4
     - ``clk``
     - half the period (4.17 ns, or 20 ns in shift mode)
   * - ``ring_clk``
     - in
     - north, west part
     - Metal4
     - 
     - 40 ns period
   * - ``ring_rst_n``
     - in
     - north, west part
     - Metal4
     - none
     - 8.333 ns maximum delay to the synchronizer, no hold check
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - north, west part
     - Metal4
     - ``ring_clk``
     - 20.0 ns input delay
   * - ``ring_out``
     - out
     - north, west part
     - Metal4
     - ``ring_clk``
     - 20.0 ns output delay
   * - ``scan_in[12:8]``, ``scan_out[12:8]``
     - in, out
     - north, west part
     - Metal4
     - ``clk``
     - half the period (4.17 ns, or 20 ns in shift mode)
   * - ``scan_in[13]``, ``scan_out[13]``
     - in, out
     - north, west part
     - Metal4
     - ``ring_clk``
     - 20.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - north, above the tile that owns each pair
     - Metal4
     - ``clk``
     - half the period (4.17 ns, or 20 ns in shift mode)

The clocks have 0.3 ns of setup and 0.05 ns of hold uncertainty, and the
timing is derated by 5% late and 5% early.

Keep-outs
---------

The abstract obstructs the whole outline on every layer from Metal1 to
TopMetal2, and the block routes its own signals and supplies on TopMetal2,
the top layer of the kit. You cannot route any signal or supply across the
block, so plan the chip's channels around it. Reach each pin from outside
the outline on the pin's own layer.

Supplies
--------

The block has one domain, ``VDD`` at 1.2 V nominal and ``VSS``. There is no
power switch, no level shifter and no isolation. The SRAMs' array supply
(``VDDARRAY!``) is tied to ``VDD`` inside.

The grid inside is built as follows (``flow/hussar_mgm/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - cell rails
   * - Metal5
     - straps over the SRAMs (2 um wide, 20 um pitch) across their Metal4
       supply pins, and the tiles' own supply straps, both joined to
       TopMetal1
   * - TopMetal1
     - core ring (5 um) and straps (3 um wide, 90 um pitch per net, so a
       strap every 45 um)
   * - TopMetal2
     - core ring (5 um) and straps (4 um wide, 60 um pitch), the block's
       supply pins

The supply pins are the TopMetal2 shapes alone, 35 shapes of ``VDD`` and
35 of ``VSS`` in release 1.5 (40 and 41 in releases 1.0 to 1.4).
They run east to west across the block, with each ``VSS`` strap 30 um above
a ``VDD`` strap, and end just inside the west and east edges. The Metal5 and
TopMetal1 parts of the grid are not pins and cannot be reached from outside.
Your grid must join the TopMetal2 straps, for example by continuing them in
line at the west and east edges.

The requirements limit the static drop to 3% per rail, counted from the
block's TopMetal2 supply pins down to every cell inside, the tiles' cells
included. Sign-off shares this budget between the two levels and holds each
level to its share with ideal supplies at that level's own pins
(``signoff/hussar_mgm.limits.toml`` and ``signoff/mgm_tile.limits.toml``).
The measured figures are those of release 1.7's release run
(``runs/release/09_release.rst``) and the tile's release 1.4 run, at 120 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop counted from
     - Limit per rail
     - Measured
     - Run
   * - ``hussar_mgm``
     - the block's TopMetal2 pins
     - 1.5%
     - 0.214% (0.162% in release 1.4)
     - release 1.7 run (``runs/release/09_release.rst``)
   * - ``mgm_tile``
     - the tile's Metal5 pins
     - 1.5%
     - 0.122%
     - release 1.4 run (``runs/release/05_release.rst``)

From the block's pins to a cell in a tile the two levels add up to about
0.34% at 120 MHz. Both figures are estimates, because the SRAMs enter the analysis
through their abstracts. The SoC's grid above the block's pins is not part
of this budget. Your grid must join every ``VDD`` and ``VSS`` strap at the
west and east edges, because the analysis held every TopMetal2 pin shape at
the ideal supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Source
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - the clock from which the 40 MHz pixel clock is divided by three
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - the configuration ring's clock, asynchronous to ``clk``

The block has its own clock trees, and the SRAMs' clock pins are part of
them. The Liberty models state the insertion delay of each clock as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so your clock tree
can balance the ``clk`` pin against the registers of the rectifier and the
post-filter. Sign-off measured these figures in function mode in release
1.7's release run (``runs/release/09_release.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Mean arrival of ``clk`` at the registers
     - 2.317 ns
     - 1.452 ns
     - 0.960 ns
   * - Mean arrival of ``ring_clk`` at the registers
     - 0.484 ns
     - 0.315 ns
     - 0.220 ns

The skew of the port registers of ``clk`` is 0.121 ns and the skew over all
registers of ``clk`` 0.329 ns, and the largest clock slew is 69 ps at the
typical corner. The SRAMs' clock pins switch 0.79 to 1.01 ns before the mean
of the registers at the slow corner, a planned offset that gives their
read paths time (``make top-clock``). Release 1.4's arrivals were 0.16 ns
later at the slow corner. The arrival at a tile's registers adds
the latency of the tile's own view to the arrival at its pin, so it is an
estimate.

Latency
-------

A result leaves the east port 2 lines + 2 pixel times + 20 cycles of
``clk`` after its pixel entered on the west port (:doc:`interface`). A pixel
time is three cycles. The testbench measures the 20 cycles with no spread in
every run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pixel time
     - 20 cycles
     - Two lines of 640 pixels
   * - 120 MHz (8.333 ns), release 1.4
     - 25.0 ns
     - 166.7 ns
     - 32.0 us
   * - 102 MHz (9.8 ns), releases up to 1.3, or release 1.4 clocked slower
     - 29.4 ns
     - 196.0 ns
     - 37.6 us

The line times hold where the rectifier sends a pixel every three cycles
with no blanking; blanking between lines lengthens a line by its own length.

West stream and ``in_phase``
----------------------------

``clk`` must be the same clock that the divider of the pixel clock runs on.
``in_phase`` must be high in the core cycle that ends on a rising edge of the
pixel clock, as the divider sees it. After each core reset the block locks
its three-cycle slot grid to the first such cycle and ignores ``in_phase``
from then on. The divider must therefore never change its phase unless you
reset the core with it.

``in_tready`` is a register output that can be high only in slot cycle 0,
the core cycle that ends on the pixel-clock edge. The rectifier samples it at
that edge. Because the pixel clock is divided from ``clk``, the handshake
needs no synchronizer. ``in_tlast`` is not used, and you may tie it low.

East stream without TREADY
--------------------------

The east stream has no ready signal, and the block cannot be stalled. Each
result is valid for exactly one core cycle, and results come at most once
per three core cycles. The post-filter must sample the east stream on
``clk`` and accept every beat, because a receiver that runs on the pixel
clock would miss results. Between results, ``out_tdata``, ``out_tuser``
and ``out_tlast`` are zero.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each can be asserted at any
time, without a clock, and each is released through a synchronizer on its
own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core register returns to reset and results in flight are lost.
       The configuration in the ring survives. After the release the block
       locks to ``in_phase`` again and copies the held configuration.
       If ``ring_rst_n`` rose at least three ``ring_clk`` cycles before
       ``rst_n`` rises and neither a ring update nor a ring reset comes
       meanwhile, ``in_tready`` first rises in the first slot cycle 0 that
       begins at the 11th rising ``clk`` edge after the last edge before
       ``rst_n`` rises, or later. A ring reset before the copied
       configuration has settled holds ``in_tready`` low until the ring
       reset has ended, so ``ring_clk`` must run after a ring reset.
   * - ``ring_rst_n`` alone
     - The ring's shift and held registers return to their defaults. The
       ring reset ends at the second rising ``ring_clk`` edge after
       ``ring_rst_n`` rises, and ``ring_shift`` and ``ring_update`` are
       ignored until then. The third edge is the first that shifts,
       updates and flips the toggle. The core takes the defaults within four core cycles, the frame in
       progress keeps its configuration, and the next start of frame uses
       the defaults unless a new update has been made.

Start writing the ring at the third rising ``ring_clk`` edge after
``ring_rst_n`` rises. The exact rules are in :doc:`interface`.

Configuration ring
------------------

The block is one 40-bit stage of the SoC's configuration ring. ``ring_in``
comes from the previous block and ``ring_out``, bit 39 of the shift
register, goes to the next.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default
     - Range taken
   * - [39:34]
     - P1
     - 8
     - 0..63
   * - [33:28]
     - P2
     - 32
     - values above 39 are taken as 39
   * - [27:20]
     - threshold
     - 200
     - 0..255
   * - [19:10]
     - width
     - 640
     - below 64 taken as 64, above 640 taken as 640
   * - [9:0]
     - height
     - 400
     - below 8 taken as 8

To write a configuration, the ring master does the following:

#. Hold ``ring_shift`` high for as many ``ring_clk`` cycles as the ring has
   bits, sending each stage's word most significant bit first, so that this
   block's 40 bits end up in its shift register.
#. Pulse ``ring_update`` high for one ``ring_clk`` cycle. The block copies
   its shift register into its held register.
#. Offer the start of frame that is to use the new configuration at least 8
   core cycles after the ``ring_clk`` edge that carried ``ring_update``.

You can check a write by shifting the ring once more and comparing what comes
back, because shifting leaves the held register unchanged.

Test mode and scan chains
-------------------------

In function mode, tie ``scan_mode``, ``scan_en`` and ``scan_in`` low, and
ignore ``scan_out``. The block has 14 scan chains, each within one clock
domain. The lengths below were traced and shifted in the routed netlists
of release 1.1 (``runs/hussar_mgm/07_eco.rst``, ``tests/scan/README.rst``).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Clock
     - Length (flops)
   * - [0], [1]
     - ``u_tile_left``
     - ``clk``
     - 958, 959
   * - [2], [3]
     - ``u_tile_up``
     - ``clk``
     - 958, 959
   * - [4], [5]
     - ``u_tile_upleft``
     - ``clk``
     - 958, 959
   * - [6], [7]
     - ``u_tile_upright``
     - ``clk``
     - 958, 959
   * - [8] to [12]
     - top
     - ``clk``
     - 1,250, 1,251, 1,251, 1,257 and 1,251
   * - [13]
     - top
     - ``ring_clk``
     - 84

To shift the chains, drive ``scan_mode`` high, which makes both reset pins
act directly on the registers, and run ``clk`` and ``ring_clk`` at 25 MHz
(the ``shift`` constraints). Hold ``scan_en`` high for at least 1,257 cycles
to load or unload the longest chain. In function mode each ``scan_out``
follows the last flop of its chain. Every chain ends on a flop whose value
reset defines, so ``scan_out`` is never unknown after reset, but it toggles
with the design and carries no meaning there.

Spare cells
-----------

Both levels carry spare cells for later metal-only ECOs. They are placed
after global placement, in clusters of 20 cells with their tie cells, and
take about 1% of each level's cells. The tile holds 7 clusters and the top
16, so each tile instance brings its own 7. Every cluster contains the
following cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instance names
   * - ``sg13g2_inv_2``
     - 5
     - ``spare_cNN_inv_0`` to ``_4``
   * - ``sg13g2_buf_2``
     - 2
     - ``spare_cNN_buf_0``, ``_1``
   * - ``sg13g2_nand2_1``
     - 3
     - ``spare_cNN_nand2_0`` to ``_2``
   * - ``sg13g2_nor2_1``
     - 3
     - ``spare_cNN_nor2_0`` to ``_2``
   * - ``sg13g2_a21oi_1``
     - 2
     - ``spare_cNN_a21oi_0``, ``_1``
   * - ``sg13g2_a22oi_1`` (AND-OR)
     - 2
     - ``spare_cNN_a22oi_0``, ``_1``
   * - ``sg13g2_mux2_1``
     - 2
     - ``spare_cNN_mux2_0``, ``_1``
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``spare_cNN_sdfrbpq_0``
   * - ``sg13g2_tielo``
     - 6
     - ``spare_cNN_tielo_0`` to ``_5``, nets ``spare_cNN_low_0`` to ``_5``
   * - ``sg13g2_tiehi``
     - 1
     - ``spare_cNN_tiehi_0``, net ``spare_cNN_high_0``

Every input of a spare cell is tied, and no tie cell drives more than 8
inputs, the kit's fanout limit. The flop's ``RESET_B`` is tied high and
every other input low. Outputs are left open. Every name starts with
``spare_``, so that a check of the frozen layout can except them as
``spare_*``. The cells, the tie cells and the tie nets are set dont_touch.
The flops are not, because the clock tree builder must connect them to its
leaves. Each spare flop is clocked from a leaf of the ungated ``clk`` tree.

The spare flops stand off the scan chains. Their ``D``, ``SCD`` and ``SCE``
are tied low, so they load 0 on every ``clk`` edge and never take part in a
shift. The scan check (``tests/scan/README.rst``) and the floorplan check
hold every spare gate and flop to this tie-off, with its outputs open, and
every spare tie cell to spare inputs alone, at most 8 of them. A spare flop
must also have a clock and stay off the chains.

The table gives each cluster's place in the level's own coordinates, as
the layout log of the placement step prints it (``Spare cluster`` lines), and
the unit that it serves. The tile's lane clusters sit next to the mean place
of a lane's registers, as do the top's clusters of its control units, and the
rest are spread over the standard-cell area, clear of macros and keep-outs.
The places are those of release 1.4's layouts, and they move with each new
placement.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Level
     - x, y (um)
     - Next to
   * - ``spare_c01``
     - tile
     - 57.6, 347.8
     - lane 2 (``g_lane[2]``)
   * - ``spare_c02``
     - tile
     - 647.5, 366.7
     - lane 13 (``g_lane[13]``)
   * - ``spare_c03``
     - tile
     - 230.4, 359.1
     - lane 5 (``g_lane[5]``)
   * - ``spare_c04``
     - tile
     - 420.5, 362.9
     - lane 8 (``g_lane[8]``)
   * - ``spare_c05``
     - tile
     - 105.6, 98.3
     - register file, west
   * - ``spare_c06``
     - tile
     - 373.0, 219.2
     - middle of the core
   * - ``spare_c07``
     - tile
     - 640.3, 98.3
     - register file, east
   * - ``spare_c01``
     - top
     - 2452.8, 1126.4
     - ``u_selector``
   * - ``spare_c02``
     - top
     - 1053.6, 1315.4
     - ``u_sequencer``
   * - ``spare_c03``
     - top
     - 1146.2, 1387.3
     - ``u_config_sync``
   * - ``spare_c04``
     - top
     - 1126.6, 1436.4
     - ``u_config_ring``
   * - ``spare_c05``
     - top
     - 466.6, 362.9
     - grid, south row
   * - ``spare_c06``
     - top
     - 1708.8, 370.4
     - grid, south row
   * - ``spare_c07``
     - top
     - 2905.0, 370.4
     - grid, south row
   * - ``spare_c08``
     - top
     - 4147.2, 362.9
     - grid, south row
   * - ``spare_c09``
     - top
     - 466.6, 1168.0
     - grid, middle row
   * - ``spare_c10``
     - top
     - 1708.8, 1168.0
     - grid, middle row
   * - ``spare_c11``
     - top
     - 2905.0, 1168.0
     - grid, middle row
   * - ``spare_c12``
     - top
     - 4147.2, 1168.0
     - grid, middle row
   * - ``spare_c13``
     - top
     - 466.6, 1973.2
     - grid, north row
   * - ``spare_c14``
     - top
     - 1708.8, 1965.6
     - grid, north row
   * - ``spare_c15``
     - top
     - 2905.0, 1965.6
     - grid, north row
   * - ``spare_c16``
     - top
     - 4147.2, 1973.2
     - grid, north row

An ECO uses a spare in the routed database of its level. Clear dont_touch
on the spare and on the tie net that you take it off, because the database
refuses to connect a pin to a dont_touch net. Then disconnect the inputs
that you need from their tie nets, connect them and the output to the
logic, and route the changed nets again. Take the cluster nearest the
change, and the tile's own spares for a change inside the tile. The ECO
keeps each spare's name and lists every spare that it took into use in a
file, one instance name a line, which both checks read through
``SPARES_USED``. A listed spare must drive a load and have an input driven
by logic, and a listed spare flop must join a chain. Without the list every
spare must still be tied, so the checks fail on a spare that the ECO used
but did not list, and on a listed one that it left tied.

Release 1.3 took two spares of the top's ``spare_c01`` into use by a
metal-only ECO. Release 1.4 builds its threshold rule from the RTL, so no
spare is in use: the top keeps all 320 of its spares (16 flops and 304
gates) and each tile its 140, every one tied and unloaded, as the scan and
floorplan checks of the release 1.4 runs require.

Antennas
--------

The router cannot trust the antenna model of the tile's abstract, so the top
places an ``sg13g2_antennanp`` diode beside each tile input and each gate
that a tile drives (``flow/hussar_mgm/tile_antennas.tcl``), and one just
outside the pin edge of each SRAM input that no tie cell drives
(``sram_antennas.tcl``). After routing, it gives a diode again to each of
those pins and gates whose net a repair buffer had split from its diode, and
places one beside each gate whose antenna ratio, by the router's count, lies
within 30% of its limit (``route_antennas.tcl``); the router bridges what
that leaves. The top's LEF carries antenna areas for
its pins, which your router should read.

On the top of release 1.7, the stricter antenna deck on the GDS, with the
tiles and SRAMs inside (``make antenna-strict``), finds no violation, and
the top's own gates outside the tiles read at most 139.5 of the limit of 200
(``make antenna-strict-near``). Gates inside the tiles on nets that cross the
tile edge read up to 175.1, set by the wire inside the tile
(``runs/release17/01_antennas.rst``). The deck finds no violation on the
tile's GDS either (``make antenna-strict-tile``). Its failure on a bad input
is recorded in ``runs/checks/02_closure_checks.rst``.

What is not delivered
---------------------

The following is not part of the block, and the chip must provide it or do
without it:

* pads, ESD protection and any connection to the die edge
* power switching, retention or a second voltage domain
* access to the SRAMs' built-in self-test ports, which are tied off inside
* test patterns. The chains and their two modes are delivered, but no
  pattern set.
* a timing model for any mode other than ``func`` and ``shift``, such as
  scan capture at speed

Both levels passed their release 1.7 runs (``runs/release/09_release.rst``).
Both release runs left out the kit's extra DRC rules, as sign-off does at a
release of over 10,000 cells. The tile's whole run outside a release ran them
on the same tile layout and passed. Their own run on the release 1.6 top
ended every deck with no marker (``runs/hussar_mgm/08_drc_extra.rst``); they
were not run on the release 1.7 top, which adds diodes and their wires.
DRC and LVS of the top took the tiles and SRAMs as black boxes.
