Tile sign-off on the closure layout
===================================

The tile was laid out again after the scan stitch began to end each chain on
a flop that reset defines (``flow/scripts/scan_stitch.tcl``). Chain 0 now
ends on ``chunk_in[0]`` and chain 1 on ``cost_valid_in``, 204 um and 384 um
from the end of their serpentines. Of the tile's 170 flops with a reset, 53
qualify. Nothing else in the tile's flow changed, and its netlist from
synthesis is the same (11,370 cells).

Two whole runs were made on this layout. The release run of
``../release/01_release.rst`` ran in a clean clone of commit ``622e227``,
whose final DEF and netlist equal those of the working tree's run, header
lines aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - working tree, with the kit's extra DRC rules, before the flat-timing
       and antenna faults were planted
     - ``signoff run signoff/mgm_tile.toml``
     - SIGNOFF PASS, 30 passed (faults 3 of 3)
     - 14 min (DRC 13 min)
   * - clean clone of ``622e227``, release
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed
     - 19 min (faults 12 min)

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 200 s
   PASS  drc          3 of 3 items passed, 427 s
   PASS  faults       5 of 5 items passed, 699 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mgm_tile: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels

Figures, identical in both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``02_signoff.rst``)
     - Now
   * - Setup slack, slow, function mode
     - 1.209 ns
     - 1.286 ns
   * - Hold slack, fast
     - 0.046 ns
     - 0.064 ns
   * - Clock latency, skew, port skew
     - 1.397, 0.092 ns
     - 1.607, 0.084, 0.027 ns
   * - Placed cells, cell area
     - 13,749, 235,306 um2
     - 14,010, 237,314 um2
   * - Wire length
     - 748,567 um
     - 750,264 um
   * - Power, static IR drop
     - 12.9 mW, 0.104%
     - 13.09 mW, 0.092%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95% with the top's testbench alone; 100%, 100% with the tile's
       own testbench added

The tile's own testbench (``tests/tile/tb_mgm_tile.sv``) is now an extra
bench of the tile's configuration with six cases, and it catches the
inverted ``kind`` mutant that the top's testbench cannot see. A release
counts only the design's own bench, so the release run reports 19 of 20 in
control logic, and the working-tree run 20 of 20.

Five planted faults of the project's own checks were caught in the release
run: a broken scan chain (``scan: FAIL``), a pin moved to the south edge
(floorplan check), a 4.0 ns core clock (register-file report), a missing
SPEF (flat timing) and the router's 50 antenna diodes left out of the GDS
(stricter antenna deck, judged at a release only).

What was not run
----------------

The release run left out the kit's extra DRC rules, as sign-off does at a
release of over 10,000 cells. The working-tree run on the same layout ran
them and passed. The ``lock`` check had nothing to compare in the clone,
which has no locked folder beside it. ``signoff lock`` passed in the working
tree at the same commit.
