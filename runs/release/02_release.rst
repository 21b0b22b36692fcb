Release 1.1 run
===============

The release was made in a clean clone of commit ``20476c2`` in a folder
under ``/var/cache``, by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

followed by ``make handoff`` and ``make handoff-readback``. The run started
at 08:23 and ended at 10:50 (8,849 s), with exit code 0.

``make signoff`` built the tile and the release 1.0 top from the RTL to GDS,
applied the ECO to the routed top (``make eco-layout``), kept sign-off's
extraction of the tile and of the patched top, ran a whole release run of
each, and ran the project's own checks. The stricter antenna deck on the
patched top's GDS ran beside the top's release run. The rebuilt DEFs of
the tile and of the 1.0 top were byte for byte those that release 1.0 signed
off, and the patched top's DEF was that of the working tree's ECO runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout`` and ``make eco-layout``
     - built
     - about 12 min
   * - Extraction of the tile, of the patched top
     - pass, pass
     - 48 s, 486 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 29 passed
     - 1,040 s
   * - ``hussar_mgm_eco`` release run
     - SIGNOFF PASS, 32 passed
     - 6,584 s
   * - Scan shift, tile and top
     - pass, pass (2 and 14 chains, chain 11 at 1,257 flops)
     - 2 s, 4 s
   * - Four states, routed top and tiles
     - pass, no result with an unknown bit
     - 1 s
   * - Floorplan and scan check: tile, 1.0 top placed, patched top
     - pass, pass, pass
     - 1 s, 2 s, 6 s
   * - Register-file report of the routed tile
     - pass, 1.980 ns
     - 2 s
   * - Flat timing with the register file per tile, tile and top
     - pass (5 of 5), pass (5 of 5)
     - 3 s, 15 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations)
     - 236 s, 6,856 s
   * - ``make handoff``
     - 22 files, GDS check: 4 copies of ``mgm_tile`` and 14 SRAMs in the top
     - 60 s
   * - ``make handoff-readback``
     - 10 passed, 0 failed
     - about 1 min

The verdict lines and the run's summary:

.. code-block:: text

   SIGNOFF PASS mgm_tile: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
   SIGNOFF PASS hussar_mgm_eco: 32 passed; not applicable: lock, rebuilt

   extract_tile: pass (48 s)
   mgm_tile: pass (1040 s)
   extract_top: pass (486 s)
   hussar_mgm_eco: pass (6584 s)
   scan_tile: pass (2 s)
   scan_top: pass (4 s)
   fourstate: pass (1 s)
   floorplan_tile: pass (1 s)
   floorplan_top: pass (2 s)
   floorplan_eco: pass (6 s)
   regfile_tile: pass (2 s)
   flat_timing_tile: pass (3 s)
   flat_timing_top: pass (15 s)
   antenna_strict_tile: pass (236 s)
   antenna_strict: pass (6856 s)
   signoff: 15 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mgm_tile``
     - ``hussar_mgm_eco``
   * - Setup slack, slow corner, func
     - 1.286 ns
     - 0.515 ns
   * - Hold slack, fast corner
     - 0.064 ns
     - 0.030 ns
   * - Power, typical corner, workload
     - 13.09 mW
     - 186.4 mW
   * - Static drop, worse rail
     - 0.092%
     - 0.151%
   * - Placed cells
     - 14,010
     - 31,362
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 100%, 95%
     - 90%, 90%
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 47, 6, 0, 0; 86
   * - Flat timing, setup at slow func, hold at fast shift
     - 
     - 0.509 ns, 0.030 ns

Mutants at a release count the top's bench alone, so the tile's own bench,
an extra bench, does not count there. The figures are within 2% of
``runs/signoff.csv``, which the record check confirmed (21 of 21 items).

Clocks of the patched top
-------------------------

Read from the clocks group of the patched top's release report, in function
mode. The arrivals are means over the top's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Mean arrival of ``clk`` at the registers
     - 2.711 ns
     - 1.708 ns
     - 1.156 ns
   * - Mean arrival of ``ring_clk`` at the registers
     - 0.872 ns
     - 0.551 ns
     - 0.378 ns
   * - Skew of the port registers of ``clk``
     - 0.122 ns
     - 0.086 ns
     - 0.065 ns

The skew over all 6,260 registers of ``clk`` was 0.487 ns at the slow corner
(0.344 ns in release 1.0), and the largest clock slew 77 ps at the typical
corner (64 ps in release 1.0). ``runs/hussar_mgm/07_eco.rst`` gives the
cause.

What was not run
----------------

The kit's extra DRC rules were left out, as sign-off does at a release of
over 10,000 cells, and DRC and LVS took the tiles and SRAMs as black boxes,
the tile having passed its own run. The extra rules' own run on the released
1.0 top is recorded in ``runs/hussar_mgm/08_drc_extra.rst``. The ``lock``
check had nothing to compare in the clone, which has no locked folder beside
it; ``signoff run signoff/hussar_mgm_eco.toml --only lock`` passed in the
working tree. No test case fires the new rule (``runs/bench/03_eco_bench.rst``).
