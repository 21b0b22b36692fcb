Release 1.2 run
===============

Release 1.2 is made by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, so that
sign-off's lock check compares the project with it, followed by ``make
handoff`` and ``make handoff-readback``. ``make signoff`` builds the tile and
the top from the RTL to GDS, keeps sign-off's extraction of both levels,
runs a whole release run of each, and runs the project's own checks, with
the stricter antenna deck on the top's GDS beside the top's release run.

First run, commit 9eea634
-------------------------

The first run started at 19:42 and ended at 21:03 (4,851 s for ``make
signoff``), with exit code 2. The tile passed, every own check passed, and
the top failed on the record check alone:

.. code-block:: text

   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 6.4103e+05, recorded as 6.2737e+05 (within 1.25e+04)
   SIGNOFF FAIL hussar_mgm (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The recording runs before the release had renewed the top's figures from
the bench, size, design, slack, power, routing, exceptions and constrained
checks, but the top's cell area comes from the placement check, which was
not among them, so ``runs/signoff.csv`` still held release 1.1's 627,374
um2. A recording run of the size and placement checks on the same layout
wrote 641,029 um2 (commit ``2a57f5d``), and the release was run again from a
new clean clone of that commit. Both runs build the same layouts: the
tile's DEF and both levels' netlists of the first run equal those of the
working tree, byte for byte below their headers.

Second run, commit 2a57f5d
--------------------------

The second run started at 21:15 and ended at 22:17 (3,682 s for ``make
signoff``), with exit code 0, and ``make handoff`` and ``make
handoff-readback`` followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``
     - built, the same layouts as the first run
     - about 4 min
   * - Extraction of the tile, of the top
     - pass, pass
     - 22 s, 214 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 455 s
   * - ``hussar_mgm`` release run
     - SIGNOFF PASS, 32 passed, lock 3 of 3, power goal met (175.24 mW)
     - 2,635 s
   * - Scan shift, tile and top
     - pass, pass (2 and 14 chains, 14,036 flops; 44 spare flops off the
       chains)
     - 1 s, 2 s
   * - Four states, routed top and tiles
     - pass, no control output unknown
     - 1 s
   * - Floorplan and scan check: tile, top placed
     - pass, pass (outlines as fixed)
     - 1 s, 1 s
   * - Register-file report of the routed tile
     - pass
     - 2 s
   * - Flat timing with the register file per tile, tile and top
     - pass (5 of 5), pass (5 of 5)
     - 1 s, 10 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations)
     - 182 s, 2,836 s
   * - ``make handoff``
     - 22 files
     - under 1 min
   * - ``make handoff-readback``
     - 10 passed, 0 failed
     - under 1 min

The verdict lines, the lock check's lines and the run's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s      (mgm_tile)
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s      (hussar_mgm)
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

   extract_tile: pass (22 s)
   mgm_tile: pass (455 s)
   extract_top: pass (214 s)
   hussar_mgm: pass (2635 s)
   scan_tile: pass (1 s)
   scan_top: pass (2 s)
   fourstate: pass (1 s)
   floorplan_tile: pass (1 s)
   floorplan_top: pass (1 s)
   regfile_tile: pass (2 s)
   flat_timing_tile: pass (1 s)
   flat_timing_top: pass (10 s)
   antenna_strict_tile: pass (182 s)
   antenna_strict: pass (2836 s)
   signoff: 14 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 10 passed, 0 failed

Both lock checks compared the project with the locked folder beside the
clone (42 locked files, the testbench, its models, the cases and the tile's
testbench among them), where release 1.1's clone had none and printed N/A.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mgm_tile``
     - ``hussar_mgm``
   * - Setup slack, slow corner, func
     - 0.933 ns (1.286 in release 1.1)
     - 0.520 ns (0.515)
   * - Hold slack, fast corner
     - 0.058 ns (0.064)
     - 0.012 ns (0.030)
   * - Power, typical corner, workload
     - 11.84 mW (13.09), goal 12.0
     - 175.24 mW (186.40), goal 177.0
   * - Static drop, worse rail
     - 0.087% (0.092%)
     - 0.137% (0.151%)
   * - Placed cells
     - 14,120 (14,010)
     - 32,567 (31,362)
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 100%, 95%
     - 90%, 90%
   * - Clock skew over all registers, slow; largest clock slew, typical
     - 0.221 ns, 138 ps
     - 0.353 ns, 66 ps
   * - Flat timing, setup at slow func, hold at fast
     -
     - 0.521 ns, 0.012 ns

The record check confirmed every figure within 2% of ``runs/signoff.csv``.
Mutants at a release count the top's bench alone.

Power by unit and by kind against release 1.1
---------------------------------------------

The tables are those of ``runs/power/02_fixes.rst``, whose final runs were
made on the same layouts as this release run and gave the same
``power_mw``. The tile's path kind 1 figure comes from ``signoff run
signoff/mgm_tile_upleft.toml --only power`` on that layout.

.. list-table:: By unit, in mW
   :header-rows: 1

   * - Level and unit
     - Release 1.1
     - Release 1.2
   * - tile: lanes
     - 3.78
     - 3.79
   * - tile: register file
     - 2.82
     - 2.77
   * - tile: input and output registers
     - 1.84
     - 1.76
   * - tile: clock tree
     - 2.19
     - 1.30
   * - tile: repair buffers
     - 1.06
     - 0.87
   * - tile: read ports, minimum trees, pipeline and control
     - 1.39
     - 1.36
   * - tile, path kind 0 (``power_mw``)
     - 13.09
     - 11.84
   * - tile, path kind 1
     - 12.37
     - 11.26
   * - top: row buffers (4)
     - 12.74
     - 12.26
   * - top: clock tree and gates
     - 7.99
     - 6.78
   * - top: repair buffers
     - 7.39
     - 7.14
   * - top: cost unit, selector, census feeder, sequencer, configuration
     - 12.28
     - 12.17
   * - top: spare cells
     - -
     - 0.07
   * - top: own cells
     - 40.40
     - 38.42
   * - SRAMs (14)
     - 93.64
     - 89.48
   * - top, sign-off's method (four tiles at kind 0)
     - 186.40
     - 175.24
   * - top, two tiles of each kind
     - 184.95
     - 174.09

.. list-table:: By kind, in mW
   :header-rows: 1

   * - Kind
     - Tile 1.1
     - Tile 1.2
     - Top's own 1.1
     - Top's own 1.2
   * - clock
     - 2.19
     - 1.30
     - 7.99
     - 6.78
   * - sequential
     - 7.03
     - 6.76
     - 21.90
     - 20.92
   * - combinational
     - 3.87
     - 3.78
     - 10.51
     - 10.72
   * - internal
     - 8.74
     - 7.54
     - 23.90
     - 21.98
   * - switching
     - 4.34
     - 4.30
     - 16.50
     - 16.43
   * - leakage
     - 0.003
     - 0.003
     - 0.008
     - 0.008
   * - macro (SRAMs; tiles at their own run)
     -
     -
     - 145.99
     - 136.82

What was not run
----------------

The kit's extra DRC rules were left out of the top's run, as sign-off does at
a release of over 10,000 cells, and DRC and LVS took the tiles and SRAMs as
black boxes, the tile having passed its own run with the extra rules. The
extra rules were not run on the release 1.2 top
(``runs/hussar_mgm/08_drc_extra.rst``). No test case fires the outside rule
(``runs/bench/03_eco_bench.rst``). The four-state run passed, but with the
routed tiles every result now carries unknown data bits, which the check
does not judge (``doc/verification.rst``).
