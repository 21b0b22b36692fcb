Cells and area of the release 1.4 top
=====================================

The routed top ``hussar_mgm`` of release 1.4 holds 32,875 standard cells in
645,573 um2, beside four ``mgm_tile`` copies and fourteen SRAMs. This record
breaks that count and area down by kind and by RTL unit, as a base for the
smaller outline of release 1.5. The layout is commit ``bd1bba1``'s, rebuilt
with ``make layout`` and its build folder copied aside as ``REF14`` (final DEF
SHA-256 ``bd40881c581d83f5...``).

Command
-------

``flow/hussar_mgm/report_cells.tcl`` now adds to each group of cells its
area, summed from the masters' sizes, and its share of the top's standard
cell area. It also counts cells and area by unit. You run it on any top
database with::

   make cells-top CELLS_ODB=$REF14/final/hussar_mgm.odb \
       CELLS_BASE_ODB=$REF14/orfs/results/ihp-sg13g2/hussar_mgm/base/1_synth.odb \
       CELLS_REPORT=build/cells/ref14.txt

Leave ``CELLS_BASE_ODB`` empty to skip the comparison with an earlier stage.
The run takes under two seconds. Its totals read:

.. code-block:: text

   cells: 32875 standard cells, 18380 from the netlist, 14495 added by layout, 18 macros, 1302421 fillers
   cells: standard cell area 645573 um2, without 1302421 fillers (4709682 um2), 0 tap cells (0 um2) and 18 macros (4980321 um2)

The standard cells exclude fill cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``, 4,709,682 um2) and macros (4,980,321 um2). The database
holds no tap cells, so none are counted. Antenna diodes, tie cells and spare
cells are counted. The total equals the cell area that sign-off reported for
the top in ``runs/grade120/02_closure.rst``.

By kind
-------

Share is of the 645,573 um2 of standard cells. The release 1.0 column
repeats the counts of ``runs/hussar_mgm/05_cells.rst``, which gave no areas.

.. list-table::
   :header-rows: 1

   * - Kind (group in the report)
     - Cells
     - Area (um2)
     - Share
     - Release 1.0 cells
   * - Synthesis logic (``synthesis``)
     - 18,380
     - 527,310
     - 81.7%
     - \-
   * - Rebuffer (``rebuffer``)
     - 4,902
     - 35,970
     - 5.6%
     - 4,650
   * - Tie cells (``tie``)
     - 3,657
     - 26,541
     - 4.1%
     - 3,575
   * - Clock tree (``clock_tree``)
     - 1,503
     - 19,269
     - 3.0%
     - 1,921
   * - Hold repair (``hold``)
     - 1,176
     - 11,436
     - 1.8%
     - 663
   * - Tile-edge antenna diodes (``tile_antenna``)
     - 1,740
     - 9,471
     - 1.5%
     - 1,677
   * - Slew repair (``load_slew``)
     - 446
     - 4,950
     - 0.8%
     - 192
   * - Spare cells (``spare``)
     - 320
     - 3,803
     - 0.6%
     - \-
   * - Fanout repair (``fanout``)
     - 392
     - 3,016
     - 0.5%
     - 308
   * - SRAM clock branches (``sram_clock``)
     - 74
     - 1,745
     - 0.3%
     - 47
   * - Capacitance repair (``max_cap``)
     - 116
     - 958
     - 0.1%
     - 279
   * - Router antenna diodes (``router_antenna``)
     - 105
     - 572
     - 0.1%
     - 56
   * - Port buffers (``port_buffer``)
     - 53
     - 450
     - 0.1%
     - 60
   * - Logic remapped by timing repair (``remap``)
     - 11
     - 82
     - 0.0%
     - 21
   * - Standard cells
     - 32,875
     - 645,573
     - 100%
     - 31,321

The spare cells and the remapped logic fell into the group ``other`` before
this change. They now have groups of their own, so the report lists no cell
of unknown group on this top. Cells added by layout take 118,263 um2
(18.3%), of which rebuffers, tie cells and the clock tree make up 69%.

By unit
-------

A cell whose name carries an RTL hierarchy prefix (``u_rb_left.``,
``u_cost_unit.`` and so on) belongs to that unit. The 11,199 unnamed
synthesis cells (``_N_``) take the unit of the named cells and SRAMs that they
drive, through other unnamed cells and repair buffers, or failing a single
one, the unit of the named cells that drive them. This is the cone rule of
``flow/scripts/draw_units.py`` without its vote among neighbours. Every
unnamed cell of this top found a single unit. The cells that layout added
(every group but ``synthesis``, spare cells included) are given apart,
because the table by kind covers them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Named cells
     - Cells by cone
     - Cells
     - Area (um2)
     - Share
   * - ``u_cost_unit``
     - 1,277
     - 3,356
     - 4,633
     - 115,708
     - 17.9%
   * - ``u_rb_up``
     - 1,036
     - 624
     - 1,660
     - 62,706
     - 9.7%
   * - ``u_rb_left``
     - 1,036
     - 627
     - 1,663
     - 62,633
     - 9.7%
   * - ``u_rb_upright``
     - 1,036
     - 621
     - 1,657
     - 62,584
     - 9.7%
   * - ``u_rb_upleft``
     - 1,036
     - 618
     - 1,654
     - 62,568
     - 9.7%
   * - ``u_census_feeder``
     - 670
     - 1,631
     - 2,301
     - 57,961
     - 9.0%
   * - ``u_selector``
     - 573
     - 1,906
     - 2,479
     - 54,138
     - 8.4%
   * - ``u_sequencer``
     - 377
     - 1,551
     - 1,928
     - 38,019
     - 5.9%
   * - ``u_config_ring``
     - 82
     - 163
     - 245
     - 6,548
     - 1.0%
   * - ``u_config_sync``
     - 52
     - 102
     - 154
     - 4,148
     - 0.6%
   * - ``u_ring_reset_sync``
     - 3
     - 0
     - 3
     - 151
     - 0.0%
   * - ``u_core_reset_sync``
     - 3
     - 0
     - 3
     - 147
     - 0.0%
   * - Added by layout
     - \-
     - \-
     - 14,495
     - 118,263
     - 18.3%

The four row buffers together take 250,491 um2 (38.8%) and the cost unit
17.9%. Their SRAMs are macros and are not in these figures.

Checks and limits
-----------------

The report stops with an error when the database cannot be read, when the
standard cells have no area, and when the unit counts do not add up to the
standard cell count. The first was seen once:

.. code-block:: text

   $ make cells-top CELLS_ODB=build/cells/absent.odb
   cells: ERROR no readable database in CELLS_ODB
   make: *** [tools/checks.mk:198: cells-top] Error 1

The same command on the placed database (``3_place.odb``, no base) gave
27,507 standard cells in 599,236 um2, with one unnamed cell left to "several
or no units". The other two errors were not provoked. The unit of an unnamed
cell is an estimate from its connections and was not compared with the
picture script's assignment. Repair buffers are left out of the units, even
where they serve a single unit's nets.
