Release 1.7 run
===============

Release 1.7 is release 1.6 with antenna diodes added to the top's layout: a
diode beside each SRAM input that no tie cell drives, a diode given again
after the routing repairs to each macro input and tile-driven gate whose net
had lost its own, and a diode beside each gate within 30% of an antenna
limit by the router's count (``runs/release17/01_antennas.rst``). The RTL,
the constraints, the tile (release 1.4's routed DEF) and the top's placement
before global routing are release 1.6's. The release is made by one
uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, followed by
``make handoff``, ``make handoff-readback`` and ``make handoff-readback-fault``.

Run, commit 9c3aef4
-------------------

The run was made in a clean clone of ``9c3aef4`` beside the locked folder,
with the build folder empty at the start. It started at 05:12 and ended at
05:55 UTC (2,532 s for ``make signoff``, 2,585 s in all), with exit code 0
for each of the four targets. A clean-clone CI run (734 s) shared the
machine from its second minute. The tile's layout was built at four threads and
the top's at eight. The routed DEFs are those of the recording run that
renewed ``runs/signoff.csv``: SHA-256 ``bfd34e630b07b109...`` for the top
and ``a58dec4fd43b6eec...`` for the tile, which is release 1.4's tile DEF.
The commits after ``9c3aef4`` change records, documents, pictures and a CI
step, and none of the RTL, constraints, flow or sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Extraction of the tile, of the top
     - pass, pass
     - 27 s, 71 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 531 s
   * - ``hussar_mgm`` release run
     - SIGNOFF PASS, 32 passed, lock 3 of 3
     - 1,485 s
   * - Scan shift, tile and top
     - pass, pass (14 chains, 14,079 scan flops, all on chains, 44 spare
       flops)
     - 1 s, 4 s
   * - Four states, top with the routed tiles
     - pass, 260 results, 0 with unknown data bits
     - 1 s
   * - Floorplan and scan rules, tile and top
     - pass, pass
     - 1 s, 1 s
   * - Register-file report of the routed tile
     - pass, worst read slack 0.690 ns
     - 2 s
   * - Flat timing with the register file per tile, tile and top
     - pass, pass; top setup 0.115 ns (slow, func), hold 0.068 ns (fast);
       read slack 0.589 ns in each of the four tiles
     - 3 s, 10 s
   * - Tile port budgets
     - pass, 1,196 ports of 4 tiles within budget; latest input 4.800 ns
       (``u_tile_upright/ctl_chunk[1]``), earliest output 2.616 ns
       (``u_tile_upright/scan_out[1]``)
     - 6 s
   * - Detoured row-buffer and broadcast nets
     - pass (a report)
     - 0 s
   * - Diodes beside the macros
     - pass; 800 tile inputs, 1,028 SRAM inputs and 914 gates on tile
       outputs, 2,724 tied inputs left out
     - 1 s
   * - Stricter antenna deck, tile and top
     - pass (0 violations), pass (0 violations in 31 rules; the deck took
       1,272 s on a GDS of 101,116,998 bytes)
     - 164 s, 1,679 s
   * - ``make handoff``
     - 22 files, the Liberty views written from sign-off's SPEF of each
       corner
     - 44 s
   * - ``make handoff-readback``, ``make handoff-readback-fault``
     - 18 passed, 0 failed; the six views from the nominal extraction
       caught (12 passed, 6 failed)
     - 9 s for both

The verdict lines and the run's summary:

.. code-block:: text

   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

   extract_tile: pass (27 s)
   mgm_tile: pass (531 s)
   extract_top: pass (71 s)
   hussar_mgm: pass (1485 s)
   scan_tile: pass (1 s)
   scan_top: pass (4 s)
   fourstate: pass (1 s)
   floorplan_tile: pass (1 s)
   floorplan_top: pass (1 s)
   regfile_tile: pass (2 s)
   flat_timing_tile: pass (3 s)
   flat_timing_top: pass (10 s)
   tile_ports: pass (6 s)
   detours_top: pass (0 s)
   diodes_top: pass (1 s)
   antenna_strict_tile: pass (164 s)
   antenna_strict: pass (1679 s)
   signoff: 17 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 18 passed, 0 failed

The top's goals check held ``power_mw`` at 207.31 (at most 208.2) and the
die area at 8,154,175 um2; the tile's held 14.033 mW (at most 14.1). Each
level's lock check passed 3 of 3 items, and its record check passed against
the renewed ``runs/signoff.csv``.

Against release 1.6
-------------------

Release 1.6's figures are from its release run (``08_release.rst``).

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit
     - Release 1.6
     - Release 1.7
   * - Top outline
     - at most 4,040 x 2,020 um, 8,160,800 um2
     - 4,039.68 x 2,018.52 um, 8,154,175 um2
     - the same
   * - Tile setup and hold slack
     - >= 0
     - 0.116 ns, 0.036 ns
     - the same tile
   * - Top setup slack, slow corner, func
     - >= 0
     - 0.609 ns
     - 0.597 ns
   * - Top hold slack, fast corner
     - >= 0
     - 0.085 ns
     - 0.101 ns
   * - Flat timing, top: setup slow func, hold fast
     - >= 0
     - 0.115 ns, 0.077 ns
     - 0.115 ns, 0.068 ns
   * - Register-file read slack: tile's report, flat per tile
     - >= 0
     - 0.690 ns, 0.589 ns
     - 0.690 ns, 0.589 ns
   * - Tile port budgets on the routed top
     - arrival <= 6.0 ns, required >= 2.333 ns
     - 4.759 ns, 2.658 ns
     - 4.800 ns, 2.616 ns
   * - Power at the typical corner, workload: tile (kind 0), top
     - <= 14.1 mW, <= 208.2 mW
     - 14.03 mW, 207.19 mW
     - 14.03 mW, 207.31 mW
   * - Static drop: tile, top
     - <= 1.5% each
     - 0.122%, 0.214%
     - 0.122%, 0.214%
   * - DRC (main rules), LVS, sign-off's antennas: tile, top
     - clean
     - clean
     - clean
   * - Stricter antenna deck: tile, top
     - 0 over ratio 220
     - 0, 0
     - 0, 0
   * - Largest ratio in the stricter deck at the top's own gates (from
       ``make antenna-strict-near`` on the same layouts)
     - none (kit limit 200)
     - 199.9
     - 139.5
   * - Coverage, lines and branches: top
     - 90%
     - 100% and 99.7%
     - 100% and 99.7%
   * - Mutants caught (all, control): top
     - 85%, 70%
     - 90% and 90%
     - 90% and 90%
   * - Scan chains
     - every chain shifts
     - 14 chains, 14,079 flops
     - 14 chains, 14,079 flops
   * - Unknown result data, four states with the routed tiles
     - none
     - 0 of 260
     - 0 of 260
   * - Top standard cells: placed, area
     - none
     - 32,789, 652,119 um2
     - 34,208, 660,153 um2
   * - Hand-off read-back
     - every check
     - 18 of 18
     - 18 of 18

The top's mutant run kept survivors 0, 3 and 30 of all mutants and 97 and
103 of the control mutants. Survivor 97, the copy's load enable held at 1,
is caught by the crossing's unit testbench in CI (``make config-copy-mutant``).

Not run
-------

The kit's extra DRC rules are left out of a release of this size, as in
earlier releases, and were not run on this top; their own run ended with no
marker on release 1.6's top (``runs/hussar_mgm/08_drc_extra.rst``), whose
layout differs from this one by the diodes and the wires that join them.
Neither GDS carries metal fill, and metal density was not checked.
