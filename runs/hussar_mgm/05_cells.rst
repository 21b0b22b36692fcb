Where the top's cells come from
===============================

The top ``hussar_mgm`` leaves synthesis with 19,041 standard cells and 18
macros (four ``mgm_tile`` copies and fourteen SRAMs). The routed top that
went to sign-off after the scan stitch change holds 31,321 standard cells
without fillers (``build/hussar_mgm/final/hussar_mgm.odb``, laid out with
``make top-layout``), so layout adds 12,280 cells net. The earlier routed top
of ``03_routed.rst`` (layout run 2) had 31,672. This record breaks the count
down by group, says which requirement each group serves, and tests the two
groups that looked removable.

Counting
--------

``flow/hussar_mgm/report_cells.tcl`` groups every instance of one database
by name prefix, with tie cells by master, sorts hold buffers by the pins they
lead to, counts tie-cell loads and traces the rebuffer trees back to their
drivers. Given an earlier stage in ``CELLS_BASE_ODB``, it also lists the cells
added and removed per group. The figures in the first table come from::

   make cells-top

which compares the final database with the synthesized one. The stage
columns come from the same script run on each pair of stage databases of
layout run 2.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Added at (run 2)
     - Requirement served
   * - Rebuffer (timing-driven placement repair)
     - 4,650
     - floorplan 487, global placement 4,776 (259 removed)
     - Slew, capacitance and fanout limits of long nets, and setup on the
       row-buffer and cost buses. The largest tree, 930 cells 16 deep over
       3,959 x 1,561 um, buffers ``scan_en`` to its 6,338 scan enable pins
       under the kit's fanout limit of 8.
   * - Tie cells
     - 3,575
     - floorplan, merged in placement repair
     - Constant pins. 5,457 reset pins of flops without reset share 844 tie
       cells (606 of them at the limit of 8 loads). The SRAMs' BIST, mask and
       delay pins take 2,720, one per pin.
   * - Clock tree
     - 1,921
     - clock tree
     - Skew and slew of ``clk`` and ``ring_clk`` over 6,338 flops, 43 clock
       gates and the four tiles.
   * - SRAM clock branches
     - 47
     - clock tree
     - Early clock to the SRAMs, whose read path binds.
   * - Capacitance, fanout and slew repair
     - 779 (279, 308, 192)
     - placement, clock tree, global route
     - Capacitance limits less the 20% margin, fanout of 8, slew limits.
   * - Hold repair
     - 663
     - clock tree, global route
     - Hold at the fast corner with 0.1 ns of margin. 536 lead to SRAM
       inputs, 63 to functional flop or logic pins in function mode, and 64
       to scan data pins alone, which the shift mode needs.
   * - Port buffers
     - 60
     - global placement
     - Defined drive and load at the block's ports.
   * - Tile-edge antenna diodes
     - 1,677
     - global route
     - Antenna rules at the tiles' pins, whose abstract has no gate area.
   * - Router antenna diodes
     - 56
     - detailed route
     - Antenna rules on the top's own nets.
   * - Logic remapped by timing repair
     - 21
     - global route
     - Setup repair that rebuilt small gates.

Synthesis cells removed on the way number 1,167: buffers that the floorplan's
repair and global placement drop before their own repair.

Tests of the two large groups
-----------------------------

**Rebuffer cells.** The group formed 1,785 trees in run 2, of which 1,347
had a depth of one and 275 a depth of two. None was a chain on a side path.
At the clock-tree stage, 636 rebuffer outputs had less than 1 ns of setup
slack and 1,179 more than 7 ns, so most of the group serves electrical
limits. Two runs tested it, both at 4 threads.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage of run 2, placement estimates
     - Cells
     - Rebuffer
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - As saved
     - 29,551
     - 5,004
     - 0.774
     - 0.100
   * - 3,477 rebuffer buffers removed
     - 26,074
     - 1,527
     - -13.728
     - 0.063
   * - Then repair of slew, capacitance and fanout
     - 28,823
     - 1,527
     - 0.348
     - 0.063
   * - Then setup and hold repair
     - 28,698
     - 1,689
     - 0.904
     - 0.100
   * - Control: the same repair on the saved database
     - 28,863
     - 4,546
     - 1.231
     - 0.100

Removed, the group left 1,760 slew, 515 capacitance and 499 fanout
violations, and repair put back 2,756 buffers. The end result was 165 cells
below the control. A whole layout from placement to the final database with
``GPL_KEEP_OVERFLOW = 0``, so that placement keeps none of its resizing,
ended with 31,781 cells against 31,884 as configured (setup 0.668 against
0.523 ns at the slow corner, hold 0.038 against 0.044 ns at the fast corner,
no router violations in either). The later repairs replace the rebuffer
cells almost one for one under other names. Note that the same layout at 4
and at 8 threads differs by 212 cells, more than either saving, so the group
stays as it is.

**Tie cells on SRAM pins.** Neighbouring pins of one SRAM may legally share
a tie cell up to 8 loads. A script merged them after the clock tree, within
40 um of each group's first pin, and removed 2,262 tie cells. The setup and
hold repair that follows put every one of them back, with its message that
the tie cells held too many pins or too much wire, and the routed count was
unchanged. The group therefore stays.

What was not run
----------------

Sign-off was not run on the variant layouts, which were checked by the
router's own DRC and the project's routed timing report only. The variant
runs and their scripts were kept in the build folder and are not part of
the flow.
