Release 1.3 run
===============

Release 1.3 is made by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, followed by
``make handoff`` and ``make handoff-readback``. ``make signoff`` builds
release 1.2's tile and top from the RTL, synthesizes the patched RTL, holds
the rebuilt top to release 1.2's digests, makes the metal-only ECO on it,
keeps sign-off's extraction of the tile and of the patched top, runs a
whole release run of each, and runs the project's own checks, with the
stricter antenna deck on the patched top's GDS beside the top's release run.
The ECO itself is recorded in ``runs/hussar_mgm/10_eco_threshold.rst``.

First run, commit 9f1022c
-------------------------

The first run started at 00:47. The tile passed its release run, and the
top failed every check before it started, because ``make signoff`` built the
ECO's layout but not the patched sources and their synthesis, which the
ECO's configuration reads as its design and ``files.synth``:

.. code-block:: text

   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   ERROR parasitics   0 of 1 items passed, 0 s
           error run: design: there is no file build/eco/design.json

The working tree had both from earlier targets, so the recording run did not
show it. ``make signoff`` now runs ``make eco-synth`` before ``make
eco-layout`` (commit ``a98a4c4``), and the run was stopped and made again
from a new clean clone of that commit.

Second run, commit a98a4c4
--------------------------

The second run started at 01:03 and ended at 02:07 (3,828 s for ``make
signoff``, 3,868 s in all), with exit code 0 for each of the three targets.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make layout``
     - release 1.2's tile and top
     - about 5 min
   * - ``make eco-synth``
     - the patched copy, 19,148 cells from synthesis
     - under 1 min
   * - ``make eco-layout``
     - start held to release 1.2 (DEF digest equal, 0 of 39 layers
       differing), 2 spares used, 7 nets routed, 5 layers changed, no held
       layer changed, no clock net rerouted
     - about 1 min
   * - Extraction of the tile, of the patched top
     - pass, pass
     - 19 s, 222 s
   * - ``mgm_tile`` release run
     - SIGNOFF PASS, 30 passed, lock 3 of 3
     - 462 s
   * - ``hussar_mgm_eco`` release run
     - SIGNOFF PASS, 33 passed, lock 2 of 2
     - 2,719 s
   * - Scan shift, tile and patched top
     - pass, pass (the start's 14 chains and 14,036 flops, in the same order;
       2 spares used, 318 tied and unloaded)
     - 0 s, 5 s
   * - Four states, patched top and routed tiles
     - pass, no control output unknown
     - 0 s
   * - Floorplan and scan check: tile, 1.2 top placed, patched top
     - pass, pass, pass
     - 1 s, 2 s, 2 s
   * - Register-file report of the routed tile
     - pass
     - 2 s
   * - Flat timing with the register file per tile, tile and patched top
     - pass, pass
     - 1 s, 7 s
   * - Stricter antenna deck, tile and patched top
     - pass (0 violations), pass (0 violations)
     - 141 s, 2,880 s
   * - ``make handoff``
     - 22 files, the patched top's views
     - under 1 min
   * - ``make handoff-readback``
     - 10 passed, 0 failed
     - under 1 min

The verdict lines, the lock checks' lines and the run's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s      (mgm_tile)
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s      (hussar_mgm_eco)
   PASS  frozen       15 of 15 items passed, 319 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 16 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hussar_mgm_eco: 33 passed; not applicable: rebuilt

   extract_tile: pass (19 s)
   mgm_tile: pass (462 s)
   extract_top: pass (222 s)
   hussar_mgm_eco: pass (2719 s)
   scan_tile: pass (0 s)
   scan_top: pass (5 s)
   fourstate: pass (0 s)
   floorplan_tile: pass (1 s)
   floorplan_top: pass (2 s)
   floorplan_eco: pass (2 s)
   regfile_tile: pass (2 s)
   flat_timing_tile: pass (1 s)
   flat_timing_top: pass (7 s)
   antenna_strict_tile: pass (141 s)
   antenna_strict: pass (2880 s)
   signoff: 15 passed, 0 failed

   handoff: ok, 22 files in build/handoff
   readback: 10 passed, 0 failed

Both lock checks compared the project with the locked folder beside the
clone: 0 of 42 locked files missing or changed, and no pending row off the
locked list. The tile's check has a third item, that the locked limits file
of its name is included. The ECO's configuration, named ``hussar_mgm_eco``,
includes the locked top limits, and sign-off listed no such item for it.
Release 1.1's clone had no locked folder beside it, so its lock checks were
not applicable.
The record check passed on the rows that the recording run renewed
(``runs/hussar_mgm/10_eco_threshold.rst``, M-3 in
``doc/design_review.rst``).

Frozen check and changed masks
------------------------------

Sign-off's frozen check compared the patched top with the routed release 1.2
DEF that the same run rebuilt:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Goal
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - at most 0 each
   * - Nets rerouted
     - 7 (5 rerouted, 2 new), no clock net
     - at most 12
   * - Ports, pins, pin order, outline, placement, clock tree, base layers
     - 0 changes each
     - unchanged
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
     - unchanged

The layer comparison of the release 1.2 and release 1.3 GDS, from the same
run (``build/eco/layers.txt``):

.. code-block:: text

   10/0 (Metal2): 579764 shapes before, 579779 after
   19/0 (Via1): 184222 shapes before, 184224 after
   29/0 (Via2): 167655 shapes before, 167664 after
   30/0 (Metal3): 368705 shapes before, 368725 after
   8/0 (Metal1): 1576252 shapes before, 1576254 after
   8/0 (Metal1): inside the window drawn the same

Five masks change by shapes: Metal1, Via1, Metal2, Via2 and Metal3. Metal1's
two new shapes are via landing pads inside existing pins, so its drawing is
unchanged, and four masks change by drawing.

Before and after
----------------

Release 1.2's figures are from its release run (``03_release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Tile setup, hold (slow, fast)
     - 0.933 ns, 0.058 ns
     - 0.933 ns, 0.058 ns (the same layout)
   * - Top setup slack, slow corner, func
     - 0.520 ns
     - 0.520 ns
   * - Top hold slack, fast corner
     - 0.012 ns
     - 0.012 ns
   * - Power at the workload: tile, top
     - 11.84 mW, 175.24 mW
     - 11.84 mW, 175.24 mW (0.0002 mW more)
   * - Static drop: tile, top
     - 0.087%, 0.137%
     - 0.087%, 0.137%
   * - Placed cells at the top
     - 32,567
     - 32,567
   * - Results changed by the threshold rule (bench, per run)
     - none
     - ``config_change`` 265, ``ring_reset`` 1, ``outside`` 280, the other
       nine runs 0, each as planned
   * - Bench
     - 12 of 12 runs
     - 12 of 12 runs of the patched bench; the same bench fails
       ``config_change``, ``ring_reset`` and ``outside`` on release 1.2's RTL
   * - Coverage, mutants (top)
     - 100% and 99.7%, 90% and 90%
     - 100% and 99.7%, 90% and 90%

What was not run
----------------

The release runs leave out the kit's extra DRC rules at the top, as in
release 1.2. They ran alone on the patched top afterwards
(``runs/hussar_mgm/08_drc_extra.rst``), and the row for them stays in
``signoff/pending``. No silicon of either release exists.
