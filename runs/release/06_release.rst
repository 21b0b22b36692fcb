Release 1.5 run
===============

Release 1.5 is release 1.4 in the chip's slot of at most 4,040 x 2,020 um.
It is made by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, followed by
``make handoff`` and ``make handoff-readback``.

Run, commit 6e1e4df
-------------------

The run was made in a clean clone of ``6e1e4df`` beside the locked folder,
with the build folder empty at the start. It started at 17:25 and ended at
18:05 UTC (2,380 s for ``make signoff``, 2,410 s in all), with exit code 0
for each of the three targets. The tile's layout was built at four threads
and the top's at eight, the Makefile's defaults. The routed DEFs are those
of the recording run that renewed ``runs/signoff.csv``
(``runs/area15/05_record15.rst``): SHA-256 ``a0c02d6d4b3ef86c...`` for the
top and ``a58dec4fd43b6eec...`` for the tile, which is release 1.4's tile
DEF. The commits between the recording run and ``6e1e4df`` changed records
and documents only.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``
     - tile and top at 8.333 ns, the top in the 4,039.68 x 2,018.52 um die
     - about 4 min
   * - Extraction of the tile, of the top
     - pass, pass
     - 29 s, 72 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 561 s
   * - ``hussar_mgm`` release run
     - SIGNOFF PASS, 32 passed, lock 3 of 3
     - 1,363 s
   * - Scan shift, tile and top
     - pass, pass (14 chains, 14,036 scan flops, all on chains, 44 spare
       flops)
     - 0 s, 3 s
   * - Four states, top with the routed tiles
     - pass, 260 results, 0 with unknown data bits
     - 0 s
   * - Floorplan and scan check: tile, top
     - pass, pass
     - 0 s, 1 s
   * - Register-file report of the routed tile
     - pass, worst read slack 0.690 ns, longest read net 610.5 um
     - 2 s
   * - Flat timing with the register file per tile, tile and top
     - pass, pass; top setup 0.115 ns (slow, func), hold 0.077 ns (fast);
       read slack 0.589 ns in each of the four tiles
     - 1 s, 9 s
   * - Tile port budgets
     - pass, 1,196 ports of 4 tiles within budget
     - 4 s
   * - Detoured row-buffer and broadcast nets
     - 88 of 12,914 nets over twice their box, 83,764 um beyond
     - 1 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations in 31 rules)
     - 128 s, 1,513 s
   * - ``make handoff``
     - 22 files
     - 28 s
   * - ``make handoff-readback``
     - 10 passed, 0 failed
     - 2 s

The verdict lines, the lock checks' lines and the run's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s      (mgm_tile)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s      (hussar_mgm)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 26 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

   extract_tile: pass (29 s)
   mgm_tile: pass (561 s)
   extract_top: pass (72 s)
   hussar_mgm: pass (1363 s)
   scan_tile: pass (0 s)
   scan_top: pass (3 s)
   fourstate: pass (0 s)
   floorplan_tile: pass (0 s)
   floorplan_top: pass (1 s)
   regfile_tile: pass (2 s)
   flat_timing_tile: pass (1 s)
   flat_timing_top: pass (9 s)
   tile_ports: pass (4 s)
   detours_top: pass (1 s)
   antenna_strict_tile: pass (128 s)
   antenna_strict: pass (1513 s)
   signoff: 16 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 10 passed, 0 failed

Both lock checks compared the project with the locked folder beside the
clone and passed. The top's goals check held ``period_ns`` at 8.333 (at most
8.333), ``power_mw`` at 206.44 (at most 208.2), and ``die_area_um2`` at
8,154,175 both under the locked limit of 10,895,600 and under the slot's
goal of 8,160,800. The tile's held 14.033 mW (at most 14.1).

Against release 1.4
-------------------

Release 1.4's figures are from its release run (``05_release.rst``).

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit in release 1.5
     - Release 1.4
     - Release 1.5
   * - Top outline
     - at most 4,040 x 2,020 um, 8,160,800 um2
     - 4,641.60 x 2,347.38 um, 10,895,599 um2
     - 4,039.68 x 2,018.52 um, 8,154,175 um2
   * - Top starting utilization (cells and macros over core)
     - 65 to 75% (52% up to release 1.4)
     - 52.1%
     - 69.9%
   * - Clock period
     - 8.333 ns (goal), locked ceiling 9.8 ns
     - 8.333 ns
     - 8.333 ns
   * - Tile setup and hold slack
     - >= 0
     - 0.116 ns, 0.036 ns
     - 0.116 ns, 0.036 ns (the same tile)
   * - Top setup slack, slow corner, func
     - >= 0
     - 0.114 ns
     - 0.501 ns
   * - Top hold slack, fast corner
     - >= 0
     - 0.059 ns
     - 0.097 ns
   * - Flat timing, top: setup slow func, hold fast
     - >= 0
     - 0.111 ns, 0.059 ns
     - 0.115 ns, 0.077 ns
   * - Register-file read slack: tile's report, flat per tile
     - >= 0
     - 0.690 ns, 0.589 ns
     - 0.690 ns, 0.589 ns
   * - Tile port budgets on the routed top
     - arrival <= 6.0 ns, required >= 2.333 ns
     - 4.211 ns, 3.154 ns (measured afterwards)
     - 4.396 ns, 2.556 ns
   * - Power at the typical corner, workload: tile (kind 0), top
     - <= 14.1 mW, <= 208.2 mW
     - 14.03 mW, 208.18 mW
     - 14.03 mW, 206.44 mW
   * - Static drop: tile, top
     - <= 1.5% each
     - 0.122%, 0.162%
     - 0.122%, 0.214%
   * - DRC (main rules), LVS, sign-off's antennas: tile, top
     - clean
     - clean
     - clean
   * - Stricter antenna deck: tile, top
     - 0 over ratio 220
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches: tile, top
     - 90%
     - 100% and 100%, 100% and 99.7%
     - 100% and 100%, 100% and 99.7%
   * - Mutants caught (all, control): tile, top
     - 85%, 70%
     - 100% and 95%, 90% and 90%
     - 100% and 95%, 90% and 90%
   * - Bench: runs, throughput, latency
     - every run, 3 cycles per pixel, 20 cycles fixed
     - 12 of 12, 3.000, 20 (spread 0)
     - 12 of 12, 3.000, 20 (spread 0)
   * - Scan chains
     - every chain shifts
     - 14 chains, 14,036 flops
     - 14 chains, 14,036 flops
   * - Unknown result data, four states with the routed tiles
     - none
     - 0 of 260 results
     - 0 of 260 results
   * - Placed cells: top, each tile
     - about 80,000 over all levels
     - 32,875, 14,271
     - 32,413, 14,271
   * - Standard-cell area of the top
     -
     - 645,573 um2
     - 644,629 um2
   * - Own checks
     - all pass
     - 14 of 14
     - 16 of 16
   * - Run time of ``make signoff``
     -
     - 7,940 s
     - 2,380 s

Not run
-------

The kit's extra DRC rules were left out of both whole runs, as sign-off does
for a release of over 10,000 cells (``signoff/pending`` and
``runs/hussar_mgm/08_drc_extra.rst``). Sign-off did not check metal density.
