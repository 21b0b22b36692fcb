Cells and area of the release 1.5 top
=====================================

The routed top of release 1.5 holds 32,413 standard cells in 644,629 um2,
against 32,875 cells in 645,573 um2 on release 1.4's top
(``01_cells14.rst``). The outline shrank by 25%, and the cell area by
0.15%. This record compares the two by kind and by unit, from::

   make cells-top CELLS_REPORT=build/cells/final15.txt

on the top of ``03_floorplan15.rst``, whose DEF the recording run used
(SHA-256 ``a0c02d6d4b3ef86c...``).

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 cells
     - Release 1.4 area (um2)
     - Release 1.5 cells
     - Release 1.5 area (um2)
   * - Synthesis logic
     - 18,380
     - 527,310
     - 18,376
     - 526,909
   * - Rebuffer
     - 4,902
     - 35,970
     - 4,030
     - 34,637
   * - Tie cells
     - 3,657
     - 26,541
     - 3,652
     - 26,505
   * - Clock tree
     - 1,503
     - 19,269
     - 1,573
     - 19,216
   * - Hold repair
     - 1,176
     - 11,436
     - 1,162
     - 10,162
   * - Tile-edge antenna diodes
     - 1,740
     - 9,471
     - 2,030
     - 11,050
   * - Slew repair
     - 446
     - 4,950
     - 310
     - 4,258
   * - Spare cells
     - 320
     - 3,803
     - 320
     - 3,803
   * - Fanout repair
     - 392
     - 3,016
     - 654
     - 5,231
   * - SRAM clock branches
     - 74
     - 1,745
     - 43
     - 1,014
   * - Capacitance repair
     - 116
     - 958
     - 67
     - 504
   * - Router antenna diodes
     - 105
     - 572
     - 114
     - 621
   * - Port buffers
     - 53
     - 450
     - 71
     - 619
   * - Remapped logic
     - 11
     - 82
     - 11
     - 100
   * - All standard cells
     - 32,875
     - 645,573
     - 32,413
     - 644,629

The units' own cells (synthesis logic with the cone it drives) stay within
0.1% of release 1.4 in every unit. Layout added 14,037 cells in
117,720 um2, against 14,495 in 118,263 um2.

What fell and what did not
--------------------------

* **Repair buffers.** The four repair groups fell from 5,856 to 5,061 cells
  and from 44,894 to 44,630 um2. The ``scan_en`` tree fell from 1,661 cells
  (12,485 um2) to 1,122 (10,859 um2), and the trees behind the tiles'
  outputs from 2,650 to 1,567 um2. The row buffers' trees grew by
  2,970 um2, nearly all on ``write_high``, whose buffers in front of the
  data inputs of SRAM 1 and SRAM 2 the repair after the clock tree sized up
  while it sized the whole top for its few failing ends
  (``03_floorplan15.rst``). Sizing only the failing paths there was tried and
  cost more than it saved.
* **Fanout repair** grew by 262 cells. The fanout limit of 8 sets it, not
  distance, and which repair names a buffer depends on the stage that
  first fixes the net.
* **Hold repair** fell by 1,274 um2. The buffers ahead of functional flops
  fell from 126 to 29 and those ahead of SRAM inputs from 399 to 353, because
  every SRAM now switches its 0.8 ns early. Those ahead of scan data pins
  alone rose from 608 to 740: the denser placement puts chained flops closer,
  so more shift paths need a delay.
* **SRAM clock branches** fell from 74 to 43 cells with a buffer every 600 um.
* **Tile-edge antenna diodes** rose from 1,740 to 2,030. The rule puts one
  beside each tile input (804) and one beside each gate that a tile output
  drives (1,226 against 936), and the repair left more gates on the tiles'
  output nets.
* **Fill** fell from 1,302,421 cells (4.71 mm2) to 558,052 (2.01 mm2), which
  is most of the area that the smaller core gave back.
