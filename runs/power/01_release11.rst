Where release 1.1's power goes
==============================

Release 1.1 (``20476c2``) gives 186.4 mW at the typical corner in the
``workload`` run of the top's bench: three 64 x 16 frames back to back, one
pixel every three cycles at 102 MHz, for 96.9 us. Sign-off adds the fourteen
SRAMs, the top's own cells and four tiles, each counted at the power of the
tile's own run, which measures the tile through ``dut.u_tile_left`` (path
kind 0). The re-spin must bring the tile to 12.0 mW and the top to 177.0 mW.
This record splits those figures by unit and by kind so that you can rank the
fixes.

Runs
----

Every figure below comes from these runs, all on release 1.1's build (the
checkout of ``20476c2`` and its build folder), with sign-off 1.6d:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - power_mw
   * - top
     - ``signoff run signoff/hussar_mgm_eco.toml --only power -j 4 --out build/signoff/power_top11``
     - 186.40
   * - tile, kind 0
     - ``signoff run signoff/mgm_tile.toml --only power -j 2 --out build/signoff/power_tile_left``
     - 13.09
   * - tile, kind 1
     - ``signoff run signoff/mgm_tile_upleft.toml --only power -j 2 --out build/signoff/power_tile_upleft``
     - 12.37

The top's run needed no other group: it extracts its own parasitics, so
``tests/extract_parasitics.sh`` was not run. The kind 1 run uses the
measuring variant ``signoff/mgm_tile_upleft.toml``, which differs from the
tile's configuration only in its design file (``designs/mgm_tile_upleft.json``,
bench instance ``dut.u_tile_upleft``) and leaves out the tile's faults and
extra bench. For the release 1.1 checkout it was copied in uncommitted, with a
design file made from that checkout's own ``designs/mgm_tile.json``. The kind
0 run gives the same 13.089 mW and the same unit table as the tile's whole
sign-off run.

The tables were made with ``make power-report`` (``POWER_TOP_RUN``,
``POWER_TILE_RUNS`` and ``POWER_TILE_LEF`` pointed at those runs and at
release 1.1's tile LEF), and the SRAM figures with ``make power-sram``. The
kind figures of every table equal sign-off's ``report.json`` figures, which
``tests/power/breakdown.py`` checks. ``make power-faults`` feeds the scripts
five damaged inputs, and all five are refused.

The top
-------

.. list-table:: Top, release 1.1, in mW
   :header-rows: 1

   * - Unit
     - Total
     - Internal
     - Switching
     - Sequential
     - Combinational
     - Clock
   * - SRAMs (14)
     - 93.64
     - 93.45
     - 0.18
     -
     -
     -
   * - tiles (4 x 13.09, counted)
     - 52.35
     -
     -
     -
     -
     -
   * - row buffers (4)
     - 12.74
     - 10.25
     - 2.49
     - 11.89
     - 0.85
     -
   * - clock tree and gates
     - 7.99
     - 2.97
     - 5.02
     -
     -
     - 7.99
   * - repair buffers
     - 7.39
     - 0.96
     - 6.43
     -
     - 7.39
     -
   * - cost unit
     - 5.26
     - 3.81
     - 1.44
     - 3.83
     - 1.42
     -
   * - selector
     - 3.69
     - 2.93
     - 0.76
     - 3.14
     - 0.55
     -
   * - census feeder
     - 1.72
     - 1.43
     - 0.29
     - 1.49
     - 0.22
     -
   * - sequencer
     - 1.29
     - 1.23
     - 0.07
     - 1.22
     - 0.08
     -
   * - configuration and reset
     - 0.33
     - 0.33
     - 0.00
     - 0.33
     -
     -
   * - total
     - 186.40
     - 117.34
     - 16.68
     - 21.90
     - 10.51
     - 7.99

The top's own cells take 40.40 mW, leakage 0.02 mW of it. Flat cells were
given to units by connectivity from the final netlist: 99.5% of their power
by the registers in their cones, 0.5% by their neighbours, none left over.
The repair buffers stay a row of their own, and by their cones 2.68 mW of
them drive or receive the tiles' buses and 3.91 mW serve the row buffers'
SRAM pins and registers.

The tile
--------

.. list-table:: Tile, release 1.1, in mW
   :header-rows: 1

   * - Unit
     - Kind 0
     - Kind 1
   * - lanes (16)
     - 3.78
     - 3.81
   * - register file
     - 2.82
     - 2.44
   * - clock tree and gates
     - 2.19
     - 1.88
   * - input and output registers
     - 1.84
     - 1.84
   * - repair buffers
     - 1.06
     - 1.04
   * - read ports
     - 0.53
     - 0.51
   * - pipeline and control
     - 0.44
     - 0.42
   * - minimum trees
     - 0.42
     - 0.43
   * - total
     - 13.09
     - 12.37
   * - internal, switching, leakage
     - 8.74, 4.34, 0.003
     - 8.18, 4.18, 0.003
   * - sequential, combinational, clock
     - 7.03, 3.87, 2.19
     - 6.63, 3.86, 1.88

Kind 1 writes no stage B results into the register file, so its vector gates
open half as often. Every flat cell but one was placed by its cone (90%) or
its neighbours (10%).

The block from both kinds is 93.64 + 2 x 13.09 + 2 x 12.37 + 40.40 = 184.95
mW. Sign-off's method, with four tiles of kind 0, gives 186.40 mW. Either is
over the 177.0 mW goal, by 7.95 and 9.40 mW.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Registers behind gates
     - Registers clocked every cycle
   * - top
     - 43
     - 5,511, 17.42 mW
     - 749, 4.39 mW
   * - tile, kind 0
     - 17
     - 1,182, 2.48 mW
     - 735, 4.55 mW

The largest gates at the top are the cost unit's history gate (1,128
registers, enable duty 0.31), the selector's input gate (384, 0.93) and the
census feeder's window gate (400, 0.31). In the tile, the twelve register-file
chunk gates (96 registers each) open in 15.5% of the cycles in kind 0 and
7.8% in kind 1. The tile's ungated registers are the lanes' ``k_term``,
``v_term`` and ``w_term``, the input registers ``cost_in`` and ``fill_in``,
the output register ``agg_data`` and the configuration copies.

The workload keeps the data path busy in 93.2% of the cycles
(``cost_valid``), so the data registers load new values at nearly every edge.
The ratio of clock edges to Q toggles per bit is 2 to 3 for them, as for
random data. The registers that hold their value while clocked are those
with a large ratio:

.. list-table:: Costliest register groups (edges and toggles per bit and second)
   :header-rows: 1

   * - Group
     - Bits
     - Gated
     - Edges/s
     - Q toggles/s
     - Ratio
     - mW
   * - ``u_cost_unit.history``
     - 1128
     - yes
     - 3.17e7
     - 1.43e7
     - 2.2
     - 2.610
   * - tile ``g_lane[*].u_lane.v_term``
     - 128
     - no
     - 1.02e8
     - 3.70e7
     - 2.8
     - 0.822
   * - tile ``g_lane[*].u_lane.k_term``
     - 112
     - no
     - 1.02e8
     - 3.42e7
     - 3.0
     - 0.739
   * - ``u_cost_unit.cost_data``
     - 80
     - no
     - 1.02e8
     - 3.66e7
     - 2.8
     - 0.733
   * - tile ``g_lane[*].u_lane.w_term``
     - 112
     - no
     - 1.02e8
     - 3.05e7
     - 3.3
     - 0.695
   * - ``u_rb_*.rb_data`` (each)
     - 96
     - yes
     - 9.51e7
     - 3.4e7
     - 2.8
     - 0.67
   * - ``u_selector.cost_*`` (each)
     - 96
     - yes
     - 9.51e7
     - 3.5e7
     - 2.7
     - 0.59 to 0.65
   * - tile ``fill_in``
     - 96
     - no
     - 1.02e8
     - 3.40e7
     - 3.0
     - 0.617
   * - tile ``agg_data``
     - 96
     - no
     - 1.02e8
     - 3.47e7
     - 2.9
     - 0.598
   * - tile ``cost_in``
     - 80
     - no
     - 1.02e8
     - 3.66e7
     - 2.8
     - 0.507
   * - ``u_census_feeder.window_*`` (each)
     - 200
     - yes
     - 3.17e7
     - 1.47e7
     - 2.1
     - 0.46
   * - ``u_rb_*.write_high`` (each)
     - 96
     - yes
     - 4.76e7
     - 1.8e7
     - 2.6
     - 0.41
   * - ``u_rb_*.entry_0``, ``entry_1`` (each)
     - 192
     - yes
     - 2.38e7
     - 8.9e6
     - 2.7
     - 0.39 to 0.40
   * - ``u_cost_unit.lane_chunk``
     - 48
     - no
     - 1.02e8
     - 6.34e7
     - 1.6
     - 0.377
   * - ``u_rb_*.write_low``, ``spill`` (each)
     - 96
     - yes
     - 4.75e7
     - 1.8e7
     - 2.7
     - 0.34 to 0.37
   * - tile register-file chunks (each of 12)
     - 96
     - yes
     - 1.59e7
     - 2.8e6 to 5.8e6
     - 2.7 to 5.7
     - 0.20
   * - ``u_config_sync.config_copy``
     - 40
     - no
     - 1.02e8
     - 3.1e3
     - 32,962
     - 0.176
   * - ``u_sequencer.line_period``
     - 18
     - no
     - 1.02e8
     - 573
     - 177,993
     - 0.079
   * - ``u_sequencer.second_wait``
     - 18
     - no
     - 1.02e8
     - 2.2e5
     - 462
     - 0.078
   * - tile ``stage_a_select``
     - 12
     - no
     - 1.02e8
     - 1.56e7
     - 6.5
     - 0.064
   * - tile ``p1_in``, ``p2_in``, ``stage_a_p1``, ``stage_a_p2``, ``stage_b_p2``
     - 30
     - no
     - 1.02e8
     - 3.4e3
     - 29,666
     - 0.142
   * - tile ``v_minimum``, ``w_minimum``
     - 15
     - no
     - 1.02e8
     - 6.2e6
     - 16
     - 0.066

Groups with a ratio over 10 take 2.33 mW at the top (1.93 mW of it
ungated, in 146 groups: configuration copy, sequencer counters, row-buffer
positions) and 0.35 mW in each tile (0.31 mW ungated).

Switching nets
--------------

Wire switching, 0.5 C V^2 times the toggle rate with V = 1.2 V and the
typical SPEF's total net capacitance, is 10.79 mW at the top and 2.19 mW in
the tile. Sign-off's switching figures (16.68 and 4.34 mW) also hold the pin
loads.

.. list-table:: Top, wire switching by bus (buffer trees included)
   :header-rows: 1

   * - Bus
     - Nets
     - C (pF)
     - mW
   * - tile results (``agg_data``, 4 x 96 bits)
     - 841
     - 67.2
     - 1.70
   * - SRAM read data
     - 1,606
     - 100.6
     - 1.30
   * - cost broadcast (``cost_data``, 80 bits to four tiles)
     - 334
     - 45.3
     - 1.19
   * - SRAM write data
     - 2,228
     - 73.7
     - 0.96
   * - SRAM address and control
     - 439
     - 23.9
     - 0.84
   * - row-buffer chunks (``rb_data``, 4 x 96 bits)
     - 397
     - 9.4
     - 0.22
   * - clock nets
     - 2,014
     - 26.6
     - 2.09
   * - all other nets
     - 23,040
     - 214.6
     - 2.48

The costliest single nets carry 13 to 18 uW each: buffered nets of 200 to
330 fF at 0.74 to 0.95 x 10^8 toggles per second, and the SRAM clock
leaves (``sram_clock_11_net_1``, 94 fF, 13.8 uW). The top 30 are listed in
``top_nets.txt`` of ``make power-report``. In the tile the clock nets carry
0.44 mW of wire switching, ``rb_data`` 0.13 mW, ``agg_data`` 0.13 mW and
``cost_data`` 0.07 mW.

SRAM pins
---------

``tests/power/sram_pins.sh`` runs the ``workload`` test on the RTL in the
simulator (``tools/simulate.sh``) with probes bound into the SRAM wrappers,
the row buffers and the top (``tests/power/sram_probe.sv``). Nothing under
``rtl/`` or ``tb/`` changes.

.. list-table:: Row buffers in the workload (each alike)
   :header-rows: 1

   * - Slots
     - Reads
     - Writes
     - Reads never delivered
     - Reads for first-row slots
     - Even chunks through the spill register
   * - 3,072
     - 4,604 (1.499 a slot)
     - 4,608 (1.500 a slot)
     - 0
     - 288 words (6.25%)
     - 4,607 of 4,608

The schedule's 1.5 reads and 1.5 writes per slot hold for every row buffer,
and each of its three macros sees the same accesses. No read is wasted inside
the row buffer, but the 288 words fetched for the first row of each frame are
discarded by the tiles, which take the row above as missing. The last row's
writes are read only by those first-row slots, so they are wasted too. The
census feeder's macros see 3,263 reads and 2,879 writes.

Between accesses the pins hold still. A row-buffer macro sees 437 of 45,349
address toggles and about 110 of 110,000 write-data toggles with its enable
low, and the census feeder's macros 8,272 of 23,210 address toggles and about
300 of 44,000 data toggles. The write data changes in the read cycle before
each write. Write and read enables are never high without the macro enable.

The typical Liberty gives a 1024 x 64 macro 91.8 pJ a read and 110.9 pJ a
write. A write-data toggle costs 0.165 pJ whether the macro is enabled or not,
an address toggle 0.008 pJ enabled and 0.010 pJ not, and a clock edge with the
macro off nothing. All idle pin toggles of the fourteen macros cost 5 uW.

The access counts times the Liberty's energies give 9.8 mW for each
row-buffer macro and 3.4 mW for each census-feeder macro, 124.8 mW in all,
against sign-off's 93.6 mW. The activity annotation gives each enable pin a
duty but not the joint states of the pins, and the reads and writes of this
schedule alternate. The goal is judged on sign-off's figure, and the SRAM
gains below are given in access energy.

Fix candidates
--------------

The numbers support these fixes, largest first:

.. list-table::
   :header-rows: 1

   * - Fix
     - Level
     - Gain (mW)
   * - Skip the row buffers' reads for first-row slots and the writes of
       the last row, which no slot uses
     - top (row buffer, sequencer)
     - 7.2 in this workload, 1/H of the row-buffer access power in general
   * - Let even chunks go straight to ``write_low`` by aligning the write
       turn with the chunk pairs, so the spill register stays idle
     - top (row buffer)
     - 1.4 (four 96-bit spill registers)
   * - Gate the registers that hold their value: configuration copy,
       sequencer counters, row-buffer positions
     - top
     - up to 1.9
   * - Gate the tile's configuration copies (``p1_in``, ``p2_in`` and their
       stage copies) and the minimum registers on a configuration change or
       a valid slot
     - tile
     - up to 0.3 a tile
   * - Gate the tile's input, lane and output registers on the valid flags
     - tile
     - about 0.3 a tile (6.8% idle cycles in the workload)
   * - Count each tile at its own kind
     - sign-off method
     - 1.4 at the top figure, no change in silicon

Together the top-level fixes reach about 10.5 mW, enough for 177.0 mW by
sign-off's method if the first-row fix moves sign-off's figure as it moves the
access energy. The tile fixes give at most 0.6 mW, so the tile stays near
12.5 mW in kind 0 and misses 12.0 mW. The rest would have to come from the
data path itself, whose registers load new data in nearly every cycle of the
workload, or from fewer repair buffers (1.06 mW in the tile, 7.39 mW at the
top, 2.68 mW of it on the tiles' buses).

What was not checked
--------------------

No fix was tried, so every gain is an estimate from the tables, and the
gating gains are upper bounds that leave out the gates' own power and enable
logic. The effect of the first-row fix on sign-off's duty-based SRAM figure
was not run. Glitch power is left out, as in sign-off's activity. The
activity of the tile runs comes from the top's workload through one copy each,
and kind 1 was measured on ``u_tile_upleft`` only, not on ``u_tile_upright``.
