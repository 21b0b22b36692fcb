Recording run of release 1.5
============================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree at
``ad2706a``, on the top of ``03_floorplan15.rst`` (DEF SHA-256
``a0c02d6d4b3ef86c...``) and the tile of release 1.4 (DEF SHA-256
``a58dec4fd43b6eec...``), from 16:32 to 17:16 UTC. It renewed the record
rows in ``runs/signoff.csv`` (commit ``e362eba``).

.. code-block:: text

   SIGNOFF PASS mgm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   figures: ... power_mw=14.033 period_ns=8.333 setup_slack_ns=0.11554 hold_slack_ns=0.03644 ...
   SIGNOFF PASS hussar_mgm: 31 passed; not applicable: frozen, rebuilt, record
   figures: ... die_area_um2=8.1542e+06 ... cell_area_um2=6.4463e+05 wire_length_um=4.0352e+06
            power_mw=206.44 period_ns=8.333 setup_slack_ns=0.50115 hold_slack_ns=0.097368 ...
   signoff: 16 passed, 0 failed

The top's sign-off took 1,315 s, against 5,809 s for release 1.4's larger
die, and the stricter antenna deck 1,106 s against 6,118 s.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Bar
     - Limit
     - Release 1.4
     - Release 1.5
   * - Top die (um2)
     - at most 8,160,800 (goal), 10,895,600 (limit)
     - 10,895,599
     - 8,154,175
   * - Top setup slack, slow corner (ns)
     - >= 0
     - 0.114
     - 0.501 (``rst_n`` of ``u_tile_upright``)
   * - Top hold slack, fast corner (ns)
     - >= 0
     - 0.059
     - 0.097 (``u_rb_upleft.low_1[73]`` into SRAM 1's ``A_DIN[9]``)
   * - Flat timing, setup at slow and hold at fast (ns)
     - >= 0
     - 0.111, 0.059
     - 0.115, 0.077
   * - Register file per tile, flat (ns)
     - >= 0
     - 0.589
     - 0.589
   * - Static drop of the top, worst rail
     - 1.5%
     - 0.162%
     - 0.214% (``VSS``, at ``u_tile_upleft``), ``VDD`` 0.180%
   * - Power of the block, typical corner, workload (mW)
     - at most 208.2
     - 208.18
     - 206.44
   * - Standard cells of the top (um2)
     -
     - 645,573
     - 644,629
   * - Wire length of the top (um)
     -
     - 4,840,730
     - 4,035,248
   * - Tile: setup, hold, power
     - >= 0, >= 0, 14.1 mW
     - 0.116 ns, 0.036 ns, 14.03 mW
     - 0.116 ns, 0.036 ns, 14.03 mW (the same DEF)
   * - Own checks
     - all
     - 14 of 14
     - 16 of 16 (``tile_ports`` and ``detours_top`` added)

The static drop rose with the TopMetal1 straps 45 um apart and stays at a
seventh of its limit. The top's worst setup path now runs from the core
reset synchronizer to a tile's ``rst_n``, and no SRAM read is within
0.6 ns of failing. The worst hold path goes into an SRAM's data input, with
the repair's 0.15 ns margin less 0.053 ns from routing.

Power by unit and kind
----------------------

``make power-report`` on the recording run's top and tile runs, and on
``signoff run signoff/mgm_tile_upleft.toml --only power`` for the tile's
path kind 1. Release 1.4's column comes from the same report on release
1.4's routed top, rebuilt at ``bd1bba1``, with the same tile runs:
``signoff run signoff/hussar_mgm.toml --only power`` there gave 208.18 mW,
equal to its release run.

.. list-table:: By unit, in mW
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.5
   * - row buffers (4)
     - 16.27
     - 15.48
   * - repair buffers
     - 8.48
     - 7.75
   * - clock tree and gates
     - 8.37
     - 8.10
   * - cost unit
     - 6.12
     - 6.13
   * - selector
     - 4.35
     - 4.42
   * - census feeder
     - 2.03
     - 2.02
   * - sequencer
     - 1.52
     - 1.53
   * - configuration
     - 0.37
     - 0.37
   * - spare cells
     - 0.08
     - 0.08
   * - top's own cells
     - 47.60
     - 45.87
   * - SRAMs (14)
     - 104.45
     - 104.44
   * - tile, path kind 0 (``power_mw``)
     - 14.03
     - 14.03
   * - tile, path kind 1
     - 13.34
     - 13.34
   * - block, four tiles at kind 0 (sign-off)
     - 208.18
     - 206.44
   * - block, two tiles of each kind
     - 206.79
     - 205.05

.. list-table:: Top by kind, tiles left out, in mW
   :header-rows: 1

   * - Kind
     - Release 1.4
     - Release 1.5
   * - internal
     - 130.65
     - 130.30
   * - switching
     - 21.38
     - 20.00
   * - leakage
     - 0.018
     - 0.018
   * - of which clock
     - 8.37
     - 8.10
   * - of which sequential
     - 24.65
     - 24.41
   * - of which combinational
     - 14.58
     - 13.36
   * - of which SRAMs
     - 104.45
     - 104.44

The block draws 1.74 mW less, 1.38 mW of it switching power of the top's
own cells on shorter wires. By unit the row buffers take 0.79 mW off (their
switching fell from 4.60 to 3.81 mW), the repair buffers 0.74 mW and the
clock tree 0.26 mW. The units away from the columns changed by at most 0.07 mW, and
the SRAMs and tiles not at all.

Each step's power, with every tile counted at its own run's 14.03 mW
(``runs/grade120/02_closure.rst`` counted them at zero):

.. list-table::
   :header-rows: 1

   * - Step
     - Top without tiles (mW)
     - Block (mW)
   * - release 1.4, ``bd1bba1``
     - 152.05
     - 208.18
   * - 4,040 x 2,020 um slot, first routed top (``9cd1802``), final
     - 150.31
     - 206.44
   * - the same with only failing paths sized after the tree (dropped)
     - 151.01
     - 207.14

The first two rows are whole measurements, the first by the rebuilt
release 1.4 top above and the second by the recording run. The dropped
step's top figure is from its ``--only slack,electrical,power`` run, and its
block figure adds the four tiles' 56.13 mW.

Clock and ports
---------------

``make top-clock CLOCK_STAGE=5_route`` on this layout gives every SRAM a
lead of 0.79 to 1.03 ns over the register mean (2.318 ns at the slow
corner), ``u_line_right`` 1.03 ns, and read slacks of 0.61 to 0.80 ns in the
flow's extraction (``03_floorplan15.rst``). ``make tile-ports`` passed with
1,196 ports within budget: the latest input is ``cfg_p1[2]`` of
``u_tile_upright`` at 4.396 ns, and the earliest output required time
2.556 ns (``scan_out[1]``). ``make detours-top`` listed 88 nets over twice
their box with 83,764 um of extra wire.

Not run
-------

The kit's extra DRC rules were not part of this run, as in every whole run
of the top.
