Design review
=============

The plan was reviewed against the requirements before design work started,
by reading and arithmetic only. Each finding below came with a failing case.
The plan was fixed for each, and each fix is held by a named test of the
top-level testbench (tb/hussar_mgm_tb.sv, cases in tests/cases) or by a run
recorded in runs/. A second reading of the plan later gave five more cases
(R2-1 to R2-5), which are entered the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - At an odd width a row needs one more row-buffer access than the row has
       cycles when word packing restarts at each row (98 reads and 98 writes
       in 195 cycles at width 65).
     - high
     - Each row buffer is a circular buffer of 96-bit chunks in raster order,
       reads trailing writes by 3W - 3 chunks, so every width needs 1.5 reads
       and 1.5 writes per pixel.
     - tests ``odd_width`` (65) and ``wide`` (640), bit-exact, offsets checked
     - passed
   * - 2
     - A new threshold applied at the start of frame reaches the previous
       frame's last six slots in the selector, and a new P1 or P2 its last
       slots in the tiles.
     - high
     - Each slot carries its frame's configuration down the pipeline.
     - test ``config_change``
     - passed
   * - 3
     - With the flush run before the next frame is accepted, back-to-back
       64x64 frames stall for 387 cycles each (3.095 cycles per pixel).
     - medium
     - A frame that follows at the same width overlaps the flush. The
       throughput figure covers the whole run, frame boundaries included.
     - test ``workload``, figure cycles_per_pixel
     - passed, 3.000 cycles per pixel
   * - 4
     - A ring reset alone is lost when the update toggle already reads 0.
     - high
     - The ring flips the toggle in its first cycle after reset, and the core
       also copies the defaults when it sees the ring reset asserted (R2-5).
     - test ``ring_reset`` (after an odd and an even number of updates)
     - passed
   * - 5
     - A start of frame in the first cycle after a core reset runs on reset
       values, because in_tready rises before the configuration is copied.
     - medium
     - The first synchronized toggle sample after a core reset counts as a
       change, and in_tready stays low until the copy has settled.
     - test ``core_reset``
     - passed
   * - 6
     - With blanking between lines the last two columns and rows wait a
       different number of line gaps, so the latency spreads by 18 cycles.
     - medium
     - A free-running slot grid. The last two columns are computed in the two
       slots after the row's last pixel, and the flush rows at the frame's
       line period.
     - test ``blanking``, latency checked on every result
     - passed, spread 0
   * - 7
     - In a diagonal tile, four vectors are not enough if (x - 1, y - 1) takes
       the stage-A role.
     - low
     - For path_kind 1, (x + 1, y - 1) takes the stage-A role and
       (x - 1, y - 1) the prepared-value role.
     - tests ``workload`` and ``wide`` (both path kinds feed the sum)
     - passed
   * - 8
     - The top's estimated area cannot hold the flops that the plan names, and
       four top chains are too few for about 4,500 flops.
     - low
     - Top cells are estimated at about 0.43 mm2 and the core at about
       11.5 mm2, with five core-clock chains in the top, 14 in all.
     - synthesis counts of the top (``runs/hussar_mgm/05_cells.rst``,
       ``runs/hussar_mgm/01_floorplan.rst``), scan shift simulation
       (``runs/checks/02_closure_checks.rst``)
     - 19,041 standard cells and 6,338 flops from synthesis, a core of
       4601.28 x 2302.02 um at 52%, and 14 chains shift in the release run
       (five of 1,250 to 1,251 flops on ``clk``)
   * - 9
     - The gaps between SRAM columns cannot carry the outer SRAM's 141 signals.
     - low
     - The outer SRAM's buses cross the inner SRAM on TopMetal1, with the
       top's TopMetal1 straps spaced to leave them room.
     - the top's routed layout (``runs/hussar_mgm/03_routed.rst``), and the
       count of free TopMetal1 tracks in ``flow/hussar_mgm/pdn_check.tcl``,
       which stops the layout below 141
     - no gcell edge over its tracks, 295 edges into the router's reserve,
       detailed routing clean. The released top's estimated congestion
       map (``runs/hussar_mgm/routed_congestion.png``) shows the crowding
       along the north edges of the tiles, under the SRAM buses.
   * - R2-1
     - The slot grid has no link to the 34 MHz pixel clock's phase, so in two
       phases of three the rectifier never sees in_tready and the block
       fills its rows with copies of one pixel.
     - high
     - A new input, in_phase, marks the core cycle that ends on a pixel-clock
       edge. The grid locks to it after every core reset, before in_tready
       can rise.
     - test ``phase`` (all three phases), test ``core_reset`` (phase change)
     - passed
   * - R2-2
     - Row-buffer reads and writes on fixed delays collide at odd widths and
       after an odd number of idle slots.
     - high
     - Reads in even and writes in odd cycles of a free-running toggle, with
       a prefetch queue and a write queue between the SRAM and the tile.
     - tests ``odd_gap`` and ``gaps``, queue assertions in the row buffer
     - passed, queue assertions and proof pass
   * - R2-3
     - A new frame that starts in step with the flush and then pauses, or
       one that starts a slot late, breaks the flush or stalls for two lines.
     - high
     - The flush has its own column counter and its own SRAM cycle. The
       input is held back only when a pixel would overwrite rows that the
       flush still needs.
     - test ``gaps``
     - passed
   * - R2-4
     - The configuration copy after a core reset can catch the held register
       while it changes, and a waiting start of frame takes the torn value.
     - medium
     - After any copy, in_tready stays low until the synchronized toggle has
       stayed unchanged for four core cycles.
     - test ``core_reset``
     - passed, with the hold-off checked by its timing, because RTL
       simulation cannot produce a torn copy
   * - R2-5
     - During a ring reset, the core keeps its configuration or takes the
       defaults depending on the toggle's parity.
     - medium
     - The ring reset is synchronized into the core, and its assertion counts
       as a change, so the defaults apply from the next start of frame.
     - test ``ring_reset``
     - passed

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The row-buffer bus to each tile carries one 96-bit chunk per cycle
       instead of a 192-bit word.
     - The prefetch queue already holds chunks, so sending one per cycle at
       fixed times halves the long bus and keeps the tile's register-file
       fill on a fixed schedule.
     - all bit-exact tests
