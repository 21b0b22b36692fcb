Release 1.6 run
===============

Release 1.6 is release 1.5 with the configuration crossing mended and the
hand-off's Liberty views written from sign-off's parasitics. The top was laid
out again by a new run of the flow from its RTL (``runs/release16/01_layout.rst``);
no ECO was needed, and the tile is release 1.4's. The release is made by one
uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, followed by
``make handoff``, ``make handoff-readback`` and ``make handoff-readback-fault``.

Run, commit c143e16
-------------------

The run was made in a clean clone of ``c143e16`` beside the locked folder,
with the build folder empty at the start. It started at 05:54 and ended at
06:17 UTC (1,310 s for ``make signoff``, 1,338 s in all), with exit code 0
for each of the four targets. The tile's layout was built at four threads
and the top's at eight. The routed DEFs are those of the recording run that
renewed ``runs/signoff.csv`` (commit ``c143e16``): SHA-256
``607fcc1592288513...`` for the top and ``a58dec4fd43b6eec...`` for the
tile, which is release 1.4's tile DEF. The commits after ``c143e16``
change records, documents, the crossing's unit testbench, its make targets
and a CI step, and none of the RTL, constraints, flow or sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Extraction of the tile, of the top
     - pass, pass
     - 11 s, 44 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 282 s
   * - ``hussar_mgm`` release run
     - SIGNOFF PASS, 32 passed, lock 3 of 3
     - 756 s
   * - Scan shift, tile and top
     - pass, pass (14 chains, 14,079 scan flops, all on chains, 44 spare
       flops)
     - 0 s, 2 s
   * - Four states, top with the routed tiles
     - pass, 260 results, 0 with unknown data bits
     - 0 s
   * - Floorplan and scan check: tile, top
     - pass, pass
     - 1 s, 0 s
   * - Register-file report of the routed tile
     - pass, worst read slack 0.690 ns
     - 1 s
   * - Flat timing with the register file per tile, tile and top
     - pass, pass; top setup 0.115 ns (slow, func), hold 0.077 ns (fast);
       read slack 0.589 ns in each of the four tiles
     - 1 s, 5 s
   * - Tile port budgets
     - pass, 1,196 ports of 4 tiles within budget; latest input 4.759 ns
       (``u_tile_upright/ctl_chunk[1]``), earliest output 2.658 ns
       (``u_tile_upright/scan_out[1]``)
     - 3 s
   * - Detoured row-buffer and broadcast nets
     - 125 of 12,885 nets over twice their box, 126,326 um beyond
     - 0 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations in 31 rules)
     - 90 s, 859 s
   * - ``make handoff``
     - 22 files, the Liberty views written from sign-off's SPEF of each
       corner
     - 24 s
   * - ``make handoff-readback``
     - 18 passed, 0 failed
     - 2 s
   * - ``make handoff-readback-fault``
     - the six views from the nominal extraction caught (12 passed, 6
       failed)
     - 3 s

The verdict lines, the lock checks' lines and the run's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s      (mgm_tile)
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s      (hussar_mgm)
   PASS  crossings    7 of 7
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

   extract_tile: pass (11 s)
   mgm_tile: pass (282 s)
   extract_top: pass (44 s)
   hussar_mgm: pass (756 s)
   scan_tile: pass (0 s)
   scan_top: pass (2 s)
   fourstate: pass (0 s)
   floorplan_tile: pass (1 s)
   floorplan_top: pass (0 s)
   regfile_tile: pass (1 s)
   flat_timing_tile: pass (1 s)
   flat_timing_top: pass (5 s)
   tile_ports: pass (3 s)
   detours_top: pass (0 s)
   antenna_strict_tile: pass (90 s)
   antenna_strict: pass (859 s)
   signoff: 16 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 18 passed, 0 failed

The top's goals check held ``period_ns`` at 8.333 (at most 8.333),
``power_mw`` at 207.19 (at most 208.2), and ``die_area_um2`` at 8,154,175,
under the locked limit of 10,895,600 and under the slot's goal of 8,160,800.
The tile's held 14.033 mW (at most 14.1). The crossings check passed on the
reasons that now describe the mended copy.

Hand-off views
--------------

Each Liberty view was written from sign-off's SPEF of its corner, the file
delivered beside it, and the read-back found the view's clock tree arcs
equal to the timer's figures on the delivered netlist and SPEF at every
corner:

.. code-block:: text

   timer: clk min_clock_tree_path 1.07743 ns in the view, 1.07743 ns on the netlist and SPEF   (mgm_tile, slow)
   timer: clk max_clock_tree_path 1.36830 ns in the view, 1.36830 ns on the netlist and SPEF   (mgm_tile, slow)
   ok clk max_clock_tree_path: slow 2.26311 > typ 1.41513 > fast 0.95583                        (hussar_mgm)
   ok clk min_clock_tree_path: slow 0.98444 > typ 0.60955 > fast 0.40185                        (hussar_mgm)

With the layout's nominal views planted in a copy of the hand-off, every
clock tree check failed, for example::

   readback: ERROR clk max_clock_tree_path of hussar_mgm_slow.lib is 2.11858 ns, the timer gives 2.19911 ns with hussar_mgm_slow_1p08V_125C.spef

``runs/release/07_views.rst`` compares the old and new arcs on release 1.5's
layout.

Against release 1.5
-------------------

Release 1.5's figures are from its release run (``06_release.rst``).

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit
     - Release 1.5
     - Release 1.6
   * - Top outline
     - at most 4,040 x 2,020 um, 8,160,800 um2
     - 4,039.68 x 2,018.52 um, 8,154,175 um2
     - the same
   * - Tile setup and hold slack
     - >= 0
     - 0.116 ns, 0.036 ns
     - 0.116 ns, 0.036 ns (the same tile)
   * - Top setup slack, slow corner, func
     - >= 0
     - 0.501 ns
     - 0.609 ns (SRAM read of ``u_rb_left.u_sram_0``)
   * - Top hold slack, fast corner
     - >= 0
     - 0.097 ns
     - 0.085 ns (``u_rb_upright.low_1[71]`` into SRAM 1)
   * - Flat timing, top: setup slow func, hold fast
     - >= 0
     - 0.115 ns, 0.077 ns
     - 0.115 ns, 0.077 ns
   * - Register-file read slack: tile's report, flat per tile
     - >= 0
     - 0.690 ns, 0.589 ns
     - 0.690 ns, 0.589 ns
   * - Tile port budgets on the routed top
     - arrival <= 6.0 ns, required >= 2.333 ns
     - 4.396 ns, 2.556 ns
     - 4.759 ns, 2.658 ns
   * - Ring reset into the core's synchronizer
     - 4.167 ns (8.333 ns up to release 1.5)
     - met
     - met
   * - Power at the typical corner, workload: tile (kind 0), top
     - <= 14.1 mW, <= 208.2 mW
     - 14.03 mW, 206.44 mW
     - 14.03 mW, 207.19 mW
   * - Static drop: tile, top
     - <= 1.5% each
     - 0.122%, 0.214%
     - 0.122%, 0.214% (``VSS``), ``VDD`` 0.180%
   * - DRC (main rules), LVS, sign-off's antennas: tile, top
     - clean
     - clean
     - clean
   * - Stricter antenna deck: tile, top
     - 0 over ratio 220
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches: top
     - 90%
     - 100% and 99.7%
     - 100% and 99.7% (313 of 314 branches)
   * - Mutants caught (all, control): top
     - 85%, 70%
     - 90% and 90%
     - 90% (27 of 30) and 90% (18 of 20)
   * - Bench: runs, throughput, latency
     - every run, 3 cycles per pixel, 20 cycles fixed
     - 12 of 12, 3.000, 20 (spread 0)
     - 12 of 12, 3.000, 20 (spread 0)
   * - Scan chains
     - every chain shifts
     - 14 chains, 14,036 flops
     - 14 chains, 14,079 flops
   * - Unknown result data, four states with the routed tiles
     - none
     - 0 of 260
     - 0 of 260
   * - Top standard cells: placed, area
     - none
     - 32,413, 644,629 um2
     - 32,789, 652,119 um2
   * - Hand-off read-back
     - every check
     - 10 of 10
     - 18 of 18

One of the top's two surviving control mutants is new, because the draw
follows the RTL's lines: ``u_config_sync.copy`` held at 1 as the load
condition of ``config_copy`` (survivor 97). The commit then takes the held
register as it was one cycle before the commit, and that differs from the
copy only when an update or a ring reset changes the held register within
the three cycles of the wait, which the top-level testbench never drives.
The crossing's unit testbench catches it in CI (``make config-copy-mutant``,
``runs/bench/06_config_crossing.rst``).

Not run
-------

The kit's extra DRC rules are left out of a release of this size, as in
earlier releases. Their own run on the same top layout, after the release
run, ended every deck with no marker (``runs/hussar_mgm/08_drc_extra.rst``). Neither GDS carries metal fill, and
metal density was not checked.
