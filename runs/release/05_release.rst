Release 1.4 run
===============

Release 1.4, the 120 MHz grade, is made by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, followed by
``make handoff`` and ``make handoff-readback``. ``make signoff`` builds the
tile and the top from the RTL at 8.333 ns (``make layout``), keeps
sign-off's extraction of both levels, runs a whole release run of each, and
runs the project's own checks, with the stricter antenna deck on the top's
GDS beside the top's release run.

Run, commit bd1bba1
-------------------

The run was made in a clean clone of ``bd1bba1`` beside the locked folder,
with the build folder empty at the start. It started at 11:25 and ended at
13:39 UTC (7,940 s for ``make signoff``, 8,026 s in all), with exit code 0
for each of the three targets. The tile's layout was built at four threads
and the top's at eight, the Makefile's defaults. The routed DEFs of this run
(SHA-256 ``bd40881c581d83f5...`` for the top, ``a58dec4fd43b6eec...`` for the
tile) are those of the recording run that renewed ``runs/signoff.csv``
(``runs/grade120/02_closure.rst``); the commits since then changed documents
and checks only, not the RTL, constraints or flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``
     - tile and top at 8.333 ns, routed ECO stage included
     - about 4 min
   * - Extraction of the tile, of the top
     - pass, pass
     - 54 s, 523 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 892 s
   * - ``hussar_mgm`` release run
     - SIGNOFF PASS, 32 passed, lock 3 of 3
     - 5,809 s
   * - Scan shift, tile and top
     - pass, pass (14 chains, 14,036 scan flops, all on chains, 44 spare
       flops)
     - 2 s, 7 s
   * - Four states, top with the routed tiles
     - pass, 260 results, 0 with unknown data bits; ``in_tready`` and
       ``out_tvalid`` never unknown
     - 2 s
   * - Floorplan and scan check: tile, top
     - pass, pass
     - 2 s, 3 s
   * - Register-file report of the routed tile
     - pass, worst read slack 0.690 ns, longest read net 610.5 um
     - 3 s
   * - Flat timing with the register file per tile, tile and top
     - pass, pass; top setup 0.111 ns (slow, func), hold 0.059 ns (fast);
       read slack 0.589 ns in each of the four tiles
     - 3 s, 17 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations in 31 rules)
     - 270 s, 6,118 s
   * - ``make handoff``
     - 22 files
     - under 2 min
   * - ``make handoff-readback``
     - 10 passed, 0 failed
     - under 1 min

The verdict lines, the lock checks' lines and the run's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s      (mgm_tile)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   PASS  lock         3 of 3 items passed, 2 s      (hussar_mgm)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 54 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

   extract_tile: pass (54 s)
   mgm_tile: pass (892 s)
   extract_top: pass (523 s)
   hussar_mgm: pass (5809 s)
   scan_tile: pass (2 s)
   scan_top: pass (7 s)
   fourstate: pass (2 s)
   floorplan_tile: pass (2 s)
   floorplan_top: pass (3 s)
   regfile_tile: pass (3 s)
   flat_timing_tile: pass (3 s)
   flat_timing_top: pass (17 s)
   antenna_strict_tile: pass (270 s)
   antenna_strict: pass (6118 s)
   signoff: 14 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 10 passed, 0 failed

Both lock checks compared the project with the locked folder beside the
clone: 0 of 42 locked files missing or changed, no pending row off the
locked list, and the locked limits file of each name included. Both goals
checks held ``period_ns`` at 8.333 (at most 8.333) and the power goals:
14.033 mW for the tile (at most 14.1) and 208.18 mW for the top (at most
208.2).

Against release 1.3
-------------------

Release 1.3's figures are from its release run (``04_release.rst``), at
9.8 ns. Release 1.3's power scaled by 120/102 is given beside it, as the
grade's power goals are.

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit in release 1.4
     - Release 1.3
     - Release 1.4
   * - Clock period
     - 8.333 ns (goal), locked ceiling 9.8 ns
     - 9.8 ns
     - 8.333 ns
   * - Tile setup slack, slow corner, 5% OCV, 0.3 ns uncertainty
     - >= 0
     - 0.933 ns
     - 0.116 ns
   * - Tile hold slack, fast corner
     - >= 0
     - 0.058 ns
     - 0.036 ns
   * - Top setup slack, slow corner, func
     - >= 0
     - 0.520 ns
     - 0.114 ns
   * - Top hold slack, fast corner
     - >= 0
     - 0.012 ns
     - 0.059 ns
   * - Flat timing, top: setup slow func, hold fast
     - >= 0
     - 0.521 ns, 0.012 ns
     - 0.111 ns, 0.059 ns
   * - Register-file read slack: tile's report, flat per tile
     - >= 0
     - 1.543 ns flat per tile
     - 0.690 ns, 0.589 ns in each of the four tiles
   * - Power at the typical corner, workload: tile (kind 0)
     - <= 14.1 mW
     - 11.84 mW (13.93 mW scaled)
     - 14.03 mW
   * - Power at the typical corner, workload: top
     - <= 208.2 mW
     - 175.24 mW (206.16 mW scaled)
     - 208.18 mW
   * - Static drop: tile, top
     - <= 1.5% each
     - 0.087%, 0.137%
     - 0.122%, 0.162%
   * - Die area: tile, top
     - locked outlines
     - 383,150 um2, 10,895,599 um2
     - 383,150 um2, 10,895,599 um2
   * - DRC (main rules), LVS, sign-off's antennas: tile, top
     - clean
     - clean
     - clean
   * - Stricter antenna deck: tile, top
     - 0 over ratio 220
     - 0, 0 (patched top)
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
     - 12 of 12 with the locked bench, 3.000, 20 (spread 0)
   * - Scan chains
     - every chain shifts
     - 14 chains, 14,036 flops
     - 14 chains, 14,036 flops
   * - Unknown result data, four states with the routed tiles
     - none (release 1.4)
     - not a bar; unknown data traced to the tile's unreset registers
     - 0 of 260 results
   * - Placed cells: top, tile, all levels
     - about 80,000
     - 32,567, 14,120, 89,047
     - 32,875, 14,271, 89,959
   * - Hand-off read-back
     - every view
     - 10 passed
     - 10 passed

What was not run
----------------

The release runs leave out the kit's extra DRC rules at the top, as sign-off
does at a release of over 10,000 cells, and as in every earlier release.
Their own run (``signoff/hussar_mgm_drc.toml``) has not been made on the
release 1.4 top: the figures in ``runs/hussar_mgm/08_drc_extra.rst`` and the
rows in ``signoff/pending`` are those of the release 1.3 top. The tile's
release run left them out too (sign-off's note: "the kit's extra rules were
not run: this is a release of over 10,000 cells"); the tile's recording run
on the same layout, outside a release, ran them and passed (its row in
``runs/README.rst``). Sign-off checked no metal density at
either level. No silicon of any release exists.
