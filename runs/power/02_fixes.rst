Power fixes of release 1.2
==========================

The fixes below follow the breakdown of ``runs/power/01_release11.rst``. Each
was measured at the workload with sign-off's power check on a routed
database, each run in its own ``--out`` folder, with sign-off 1.6d. Tile
runs are ``signoff run signoff/mgm_tile.toml --only power,clocks,slack,electrical``
(the first three ``--only power``), top runs ``signoff run
signoff/hussar_mgm.toml --only power,slack,clocks``. The trial layouts were
built in scratch clones of the project, one change at a time, and the last
tile and top layouts are those of ``make layout`` on the committed sources.

The tile
--------

.. list-table:: Tile runs, path kind 0 (``dut.u_tile_left``), in mW and ns
   :header-rows: 1

   * - Run
     - Change
     - power_mw
     - Clock
     - Sequential
     - Setup
     - Hold
   * - release 1.1
     - buffer tree (the tree builder's default family)
     - 13.089
     - 2.191
     - 7.031
     - 1.286
     - 0.064
   * - A
     - tree of inverters (``-buf_list`` of sg13g2_inv_2 to _16)
     - 12.581
     - 1.712
     - 7.023
     -
     -
   * - C
     - A, and the penalty gate in RTL
     - 12.426
     - 1.741
     - 6.845
     -
     -
   * - D
     - C, and leaves aimed at 160 ps (``-max_slew 0.16``)
     - 11.951
     - 1.323
     - 6.789
     - 1.025
     - 0.073
   * - G
     - D, with the spare cells and the select gate
     - 12.034
     - 1.370
     - 6.817
     - 0.851
     - 0.049
   * - I
     - G, and gated branches free to arrive 0.7 ns apart (``-max_skew 0.7``)
     - 11.926
     - 1.296
     - 6.811
     - 0.933
     - 0.058
   * - final
     - I, with the row buffer's fill hold and read skip at the top
     - 11.837
     - 1.296
     - 6.763
     - 0.933
     - 0.058

The buffer tree's cells drew about three times the internal energy of
inverters of the same drive (0.038 pJ a transition for sg13g2_buf_8 against
0.013 pJ for sg13g2_inv_8 in the typical Liberty), and the tree kept to the
buffer family unless told otherwise (CTS-0934). With inverters and a relaxed
leaf slew the tree went from 455 cells in 12 levels to 500 small inverters,
mostly sg13g2_inv_2 at the leaves, and its power from 2.19 to 1.30 mW. The
skew limit lets the branches behind the register file's twelve gates arrive
later than the ungated registers, so no delay cells are spent on balancing
them. The clock slew at the registers rose from 48 to 138 ps at the typical
corner, under the limit of 150 ps, and the tile's clock skew to 0.22 ns.

The penalty registers (``p1_in``, ``p2_in`` and their stage copies, 30
flops) load once a frame but were clocked in every cycle, at 4.7 uW a flop.
Behind one gate that opens only when one of them would change, they take
0.008 mW against 0.142 (C against A). The select gate does the same for
``second_select``, ``second_stored`` and the fill selects, which change about
once a slot and never in path kind 0 (0.081 mW before); its gain lies within
the spread that the spares and a new placement add between D and G. The 189
spare cells take 0.030 mW.

The last step needs no change of the tile: the row buffers at the top now
hold the fill of first-row slots still (below), so the tile's fill input and
its register file toggle less.

The top
-------

Sign-off counts each tile at its own run's power, so the top's figure is the
SRAMs, four tiles at the tile's ``power_mw`` and the top's own cells. The
trial runs below had no tile run beside them, so their ``power_mw`` holds the
SRAMs and the top's own cells only, and the table gives those two apart.

.. list-table:: Top runs, in mW and ns
   :header-rows: 1

   * - Run
     - Change
     - SRAMs
     - Own cells
     - Own clock
     - Setup
     - Hold
   * - release 1.1
     - (``runs/power/01_release11.rst``)
     - 93.64
     - 40.40
     - 7.99
     - 0.515
     - 0.030
   * - TA
     - tile D's views, top tree with ``-max_slew 0.16``, no RTL change
     - 93.63
     - 37.82
     - 5.94
     - 0.871
     - 0.004
   * - TB'
     - tile G's views, the spares, the row buffer's pair of low registers,
       the top's tree as released
     - 93.64
     - 39.35
     - 7.95
     -
     -
   * - TB
     - TB', and the first-row read skip
     - 89.47
     - 38.59
     - 7.55
     - 0.514
     - 0.024
   * - TC
     - TB, and the top's tree of inverters with ``-max_slew 0.12``
     - 89.48
     - 37.32
     - 6.51
     - 0.464
     - 0.034

TA failed sign-off's clocks check: the 160 ps aim left 198 ps at a selector
register at the typical corner, over the 150 ps limit, and 0.57 ns of port
skew, over 0.5 ns. A 120 ps aim (TC) passes with 77 ps and 0.12 ns, and keeps
most of the gain.

Every even chunk of the workload went through the row buffer's spill
register before it reached ``write_low``, because the words' second chunks
arrive in read turns, so each waiting word was stored twice. With two low
registers taken in turn and a multiplexer in front of the SRAMs' data pins,
each chunk is stored once. The spill registers took 0.35 mW a row buffer;
with the spares and the new tile views in the same run, the top's own cells
fell by 1.05 mW (TB' against release 1.1).

The workload's frames are 64 x 16, and the reads for the first row of each
frame fetch words that the tiles clear. Leaving out the reads whose slots are
in the first row, except within two slots of the row's end, whose reads serve
the next row, took the SRAMs from 93.64 to 89.47 mW and the top's own cells
by 0.76 mW (TB against TB'). The gain is 1/H of the row buffers' read power
in general, so it is 6% of it here and 0.2% at 480 rows. Holding the chunk
toward the tile still for those slots (the final layout) keeps the tiles'
fill inputs and the long buses to them from toggling too.

The top's tree of inverters with a 120 ps leaf aim (TC) did not carry over to
the final netlist: with the final tile views the tree builder reported that
its cells could not keep the slew and load limits in a tree of fair size,
eased them eightfold (CTS-0914) and left 762 ps of slew at a register. The
final top keeps the default leaf aim and takes the inverter family alone
(``CTS_BUF_LIST``), which passes the clocks check with 66 ps.

Two repairs were needed for the flat timing of the final top. The test
modes' reset bypass, which the flow's constraints do not time because they
hold ``scan_mode`` low, took 10.27 ns from ``rst_n`` into the far tile
against its bound of 9.58 ns. ``flow/hussar_mgm/post_cts.tcl`` now repairs it
after the tree with ``scan_mode`` high and recovery timed, which gives 1.49 ns
of slack. The tile's wider clock spread cost 5 ps of hold on its results into
the row buffers' low registers, which a hold margin of 0.15 ns instead of 0.1
ns covers (0.170 ns there now).

Final layouts
-------------

The final layouts are those of ``make layout`` on the committed sources, and
the release run rebuilds them from a clean clone
(``runs/release/03_release.rst``). Runs: ``signoff run signoff/mgm_tile.toml``
(whole, ``build/signoff/mgm_tile``), ``signoff run signoff/mgm_tile_upleft.toml
--only power`` and ``signoff run signoff/hussar_mgm.toml --only
clocks,power,slack``.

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
   * - tile, path kind 1 (``dut.u_tile_upleft``)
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

The top's own internal, switching and leakage power are the per-instance
table's sums without the SRAMs, whose share is 93.45, 0.18 and 0.010 mW in
release 1.1 and 89.30, 0.17 and 0.010 mW in release 1.2.

Each fix
--------

.. list-table::
   :header-rows: 1

   * - Fix
     - Level
     - Gain (mW)
     - Cells
     - Slack used (ns)
     - Equivalence with ``1ae235a``
   * - Clock tree of inverters, leaves at 160 ps, gated branches 0.7 ns apart
     - tile
     - 0.90 a tile, 3.60 in the top's figure (A, D against C, I against G)
     - 455 buffers to 500 inverters
     - 0.35 of setup (1.286 to 0.933), 0.006 of hold
     - no RTL change
   * - Penalty gate
     - tile
     - 0.15 a tile (C against A)
     - 1 clock gate and its compare, 11,370 to 11,373 synthesized cells with
       the select gate
     - none measurable
     - tile and ``mgm_tile`` equal (paired)
   * - Select gate
     - tile
     - within the run-to-run spread (0.081 mW were at stake)
     - as above
     - none measurable
     - tile and ``mgm_tile`` equal (paired)
   * - Pair of low registers in place of the spill register
     - top
     - part of 1.05 with the spares and new tile views (TB' against 1.1)
     - 4 more registers a row buffer, a 96-bit multiplexer
     - none measurable
     - changed on purpose, faults ``row_buffer_low_swap`` caught
   * - First-row read skip
     - top
     - 4.93 (SRAMs 4.17, own cells 0.76; TB against TB')
     - 1 register and a compare a row buffer
     - none measurable
     - changed on purpose, fault ``row_buffer_read_margin`` caught
   * - First-row fill hold
     - top and tile
     - 0.09 a tile (final against I)
     - 5 registers a row buffer
     - none measurable
     - changed on purpose, fault ``row_buffer_read_margin`` caught
   * - Clock tree of inverters at the top
     - top
     - 1.1 of own clock power (7.89 to 6.78 between the last two builds)
     - none
     - 0.24 of setup (0.757 to 0.520), 0.033 of hold
     - no RTL change
   * - Spare cells (cost)
     - both
     - -0.03 a tile, -0.07 at the top
     - 189 a tile, 432 at the top
     - -
     - no RTL change

Setup and hold slack at the slow and fast corners went from 1.286 and 0.064
ns to 0.933 and 0.058 ns in the tile, and from 0.515 and 0.030 ns to 0.520
and 0.012 ns at the top. The top's flat timing gives 0.521 ns of setup and
0.012 ns of hold.

Candidates not taken
--------------------

* Power recovery by sizing (``repair_timing -recover_power 100`` after the
  tree) saved 0.024 mW in the tile for 0.68 ns of setup slack, so it was
  left out. The flow's own step after global routing stops with two corners
  loaded (STA-0103).
* Timing-driven global placement off in the tile left the placed tile at
  -0.81 ns, past its placed target of -0.49 ns.
* A pointer in place of the cost unit's history shift register would save
  most of its 2.61 mW of registers, but every lane reads a different entry in
  each chunk, so the read side would need sixteen 47-way 24-bit
  multiplexers in place of the three-way ones.
* Gates in front of the row buffer's slot and word registers (about 0.3 mW)
  and of the sequencer's registers that hold their value (about 0.9 mW) were
  not kept. The first broke the row buffer's unit tests in the simulator that
  sign-off uses (``doc/verification.rst``), and the second was not tried.
* Leaving out the SRAM writes of each frame's last row, which no read uses
  once the first-row reads are left out, would save about as much as the
  read skip, but needs the row of each chunk at the tiles' output timing.
  It was not tried.
