Design plan
===========

hussar-mgm is the More Global Matching aggregation block of the stereo camera
SoC. It is built in IHP SG13G2 at 120 MHz (102 MHz up to release 1.3) as a top level, ``hussar_mgm``, with
fourteen SRAMs and four copies of one hardened aggregation tile, ``mgm_tile``.
What is seen at the ports is specified in :doc:`interface`. This page gives
the internal organisation, the cycle schedule, and the floorplan and clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Work
   * - Sequencer
     - ``mgm_sequencer``
     - top
     - slot grid and phase lock, x and y counters, extra and flush slots, in_tready, slot descriptors
   * - Census feeder
     - ``mgm_census_feeder``
     - top
     - two 1024x32 line buffers, 5x5 windows, two 24-bit census codes
   * - Cost unit
     - ``mgm_cost_unit``
     - top
     - 48-entry history of right census codes, 16 Hamming costs per cycle, 80-bit broadcast
   * - Row buffer
     - ``mgm_row_buffer`` (x4)
     - top
     - three 1024x64 SRAMs as one 192-bit word, circular buffer of 96-bit chunks
   * - Aggregation tile
     - ``mgm_tile`` (x4)
     - partition
     - 16 lanes, register file of four 48-entry vectors, path minima
   * - Selector
     - ``mgm_selector``
     - top
     - four-path sum, minimum and lowest disparity, threshold
   * - Configuration
     - ``mgm_config_ring``, ``mgm_config_sync``
     - top
     - 40-bit ring on ring_clk, core copy and clamping
   * - Wrappers
     - ``mgm_sram_1024x64``, ``mgm_sram_1024x32``, ``mgm_clock_gate``, ``mgm_sync``, ``mgm_reset_sync``
     - both
     - the only modules that name kit cells

Slot schedule
-------------

Cycle h is slot cycle 0 of a slot that completes a window (see
:doc:`interface`). Each such slot is a compute slot. Compute slots are issued
in raster order, one pixel each, and p counts them from the core reset without
regard to frames. The sequencer registers the slot's descriptor, which is
valid in cycle s = h + 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - h
     - pixel accepted (or extra or flush slot), input register loaded
   * - h + 1
     - descriptor valid; line-buffer read of the input column
   * - h + 2
     - line-buffer read of the flush column
   * - h + 3
     - line-buffer write of the input column (slot cycle 0 of the next slot), window shift
   * - h + 4
     - census compare
   * - h + 5 .. h + 7
     - cost chunks 0, 1, 2 into the broadcast register
   * - h + 6 .. h + 8
     - cost chunks at the tile pins (C = h + 6)
   * - h + 10 .. h + 12
     - path-cost chunks at the tile's output pins
   * - h + 11 .. h + 13
     - top register toward the selector
   * - h + 20
     - result on the east stream (L = 20)

Aggregation tile
----------------

The tile works on chunk k (disparities 16k to 16k + 15) of compute slot p in
three consecutive cycles. Lane i handles disparity 16k + i.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and synchronized reset
   * - ``path_kind``
     - in
     - 1
     - 0 for left and up, 1 for the diagonals; tied at the top
   * - ``cost_data``
     - in
     - 80
     - lane i's cost in [5i+4:5i]
   * - ``cost_valid``
     - in
     - 1
     - high for each of the three chunks
   * - ``ctl_chunk``
     - in
     - 2
     - chunk number k
   * - ``ctl_first_col``, ``ctl_last_col``, ``ctl_first_row``
     - in
     - 1 each
     - x = 0, x = W - 1, y = 0 of the slot's pixel
   * - ``cfg_p1``, ``cfg_p2``
     - in
     - 6, 6
     - penalties of the slot's frame, P2 already clamped
   * - ``rb_data``
     - in
     - 96
     - one chunk of a predecessor vector from the row buffer, entry i in [6i+5:6i]
   * - ``rb_valid``
     - in
     - 1
     - high for each of the three chunks
   * - ``agg_data``
     - out
     - 96
     - 16 path costs of the chunk, entry i in [6i+5:6i]
   * - ``agg_valid``
     - out
     - 1
     - high for each of the three chunks
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two chains

The ctl and cfg inputs are valid in the cycles in which ``cost_valid`` is
high. Every input and output is registered inside the tile next to its pin.

Tile timing
~~~~~~~~~~~

Cost chunk k of compute slot p is at the pins in cycle C_p + k, k = 0, 1, 2.
The row buffer sends one predecessor vector, fill number p, for every compute
slot, one chunk per cycle at the pins in cycles C_p - 1 + k. Fill number p is
the vector at raster position p + 1 - W of the same path, so it is
(x + 1, y - 1) of the slot's pixel (x, y). Path-cost chunk k leaves on
``agg_data`` in cycle C_p + 4 + k. Inside the tile, with A_p = C_p + 2:

* A_p - 2 + k: fill p chunk k is written into the register file, and the
  running minimum of that vector is updated.
* A_p - 1 + k: prepare K(d) = 2C(d) + T_2(d) for chunk k from the second
  predecessor (stage K).
* A_p + k: stage A. Read the three entries d - 1, d, d + 1 of the first
  predecessor, A(d) = min(L_1(d), L_1(d-1) + P1, L_1(d+1) + P1),
  V(d) = A(d) + K(d), W(d) = K(d) + P2, all registered.
* A_p + 1 + k: stage B. L(d) = floor(min(V(d) - m_1, W(d)) / 2), written to the
  register file and to the output register. In the same cycle the 16-way
  minima of V and W are taken and accumulated over the three chunks.

Because min over d of min(V(d) - m, W(d)) is min(min V - m, min W), the
minimum of a same-row vector is m(x) = floor(min(Vmin - m(x - 1), Wmin) / 2),
which stage B of chunk 0 of the next slot forms at its start. So the same-row
recursion of the left and up paths closes within a slot: chunk k of pixel x
needs only chunks k - 1 to k + 1 of pixel x - 1, and these are written by the
end of cycle A_p + k - 1.

Register file roles
~~~~~~~~~~~~~~~~~~~

The register file holds four vectors of 48 six-bit entries, slots 0 to 3, each
with a six-bit minimum register. Fill vectors write whole chunks, and stage B
writes 16 entries a cycle. Stage K and stage A each read three entries per
lane, six reads in all.

.. list-table::
   :header-rows: 1

   * - path_kind
     - Fill p goes to
     - First predecessor (stage A) of slot p
     - m_1
     - Second predecessor (stage K)
     - Stage B writes
   * - 0
     - slot 2 + (p mod 2)
     - L(x - 1, y), slot (p - 1) mod 2; zero if x = 0
     - recursion; 0 if x = 0
     - fill p - 1, (x, y - 1); zero if y = 0
     - slot p mod 2
   * - 1
     - slot p mod 4
     - fill p, (x + 1, y - 1); zero if x = W - 1 or y = 0
     - minimum register of fill p
     - fill p - 2, (x - 1, y - 1); zero if x = 0 or y = 0
     - nothing

The fill of slot p overwrites the vector of fill p - 2 (path_kind 0) or fill
p - 4 (path_kind 1). Its first write comes in the cycle of, or after, the last
read of the old vector, and chunk 0's entries 0 to 15 do not meet the entries
31 to 47 that the last read takes. Gaps between compute slots only move these
reads earlier.

Row buffer
----------

Each row buffer holds one path's vectors as a circular buffer of 2,048 chunks
in three 1024x64 SRAMs, read and written as one 192-bit word of two chunks.
Compute slot p writes its three output chunks at chunk positions 3p, 3p + 1
and 3p + 2 (modulo 2048) and reads the chunks of raster position p + 1 - W,
which start at 3p + 3 - 3W. Reads trail writes by 3W - 3 chunks, so every
width, odd ones too, needs 1.5 word reads and 1.5 word writes per slot.

The SRAM is read in even cycles and written in odd cycles of a free-running
toggle. A prefetch queue of chunks runs ahead of the slot's need, and a write
queue packs chunk pairs into words, so that the tile sees its three chunks at
fixed cycles whatever the phase of the toggle. Each SRAM output is captured by
flip-flops placed at its pins with no logic in between, because its data
arrives 7.3 ns after the clock at the slow corner.

Census feeder
-------------

Each line buffer word holds one column of the four previous rows, 8 bits a
row. A slot has three SRAM cycles: the input column read, the flush column
read and the write of the previous slot's input column, read-modify-written
with the new pixel. The window register holds five columns of five rows per
image and shifts once in every slot that accepts a pixel of a computing row,
every flush slot and every extra slot. Columns and rows outside the image are
masked in the census compare, so padded columns need no data.

Rows of the line buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Row y of a frame is stored in byte lane (base + y) mod 4 of the line-buffer
word. The base of a frame is taken at its start of frame and is the base of
the last complete frame plus that frame's height, modulo 4. An abandoned frame
leaves the base as it was. The window rotation follows the same base, so the
census logic always sees the four stored rows oldest first.

The rotation is what lets a frame start during the flush of the previous one.
Frame B's row 0 lands in the lane of frame A's row H - 4 and its row 1 in the
lane of row H - 3. The flush row H is the last to read row H - 4, and the
flush row H + 1 the last to read row H - 3, so each pixel of B overwrites a
column only after the flush has read it. This is the rule that the flush guard
in ``mgm_sequencer`` enforces one slot at a time.

Latency budget
--------------

The table follows one compute slot from the beat that completes its window,
in cycle h, to its result. Each stage ends in a register, and the last column
gives the cycle in which that register holds the slot's data (for the three
chunks in the tile, the data of chunk 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
     - Valid in
   * - Beat to slot descriptor
     - sequencer
     - 1
     - h + 1
   * - Line-buffer reads and write-back, window shift
     - census feeder
     - 3
     - h + 4
   * - Census compare
     - census feeder
     - 1
     - h + 5
   * - Hamming costs of the chunk, broadcast register
     - cost unit
     - 1
     - h + 6
   * - Input registers
     - tile
     - 1
     - h + 7
   * - Stage K
     - tile
     - 1
     - h + 8
   * - Stage A
     - tile
     - 1
     - h + 9
   * - Stage B, output register
     - tile
     - 1
     - h + 10
   * - Input registers
     - selector
     - 1
     - h + 11
   * - Four-path sums and minima of four lanes
     - selector
     - 1
     - h + 12
   * - Merge of the three chunks
     - selector
     - 3
     - h + 15
   * - Threshold
     - selector
     - 1
     - h + 16
   * - Two holding registers, output register
     - selector
     - 4
     - h + 20

The stages add up to L = 20 cycles. The selector finishes a result in
h + 16 and holds it for four cycles, so that each result leaves L cycles
after its window time. Slots can follow each other every three cycles,
so one register held for four cycles would be overwritten. The result
therefore passes through two holding registers that are loaded two cycles
apart (``first_result`` and ``second_result``).

Every result falls in slot cycle 2, because h is slot cycle 0 and 20 is 2
modulo 3.

The testbench measures the latency of each timed result. The run
``tests/run_bench.sh workload`` prints:

.. code-block:: text

   workload       PASS    0.1 s cycles_per_pixel=3.000 latency_cycles=20 latency_spread_cycles=0

The goals in ``signoff/hussar_mgm.limits.toml`` allow at most 24 cycles
beyond the window time, no spread, and 3.0 cycles per pixel, so the budget
keeps four cycles in hand.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 8.333 ns (120 MHz) from release 1.4, 9.8 ns (102 MHz) before; 40 ns in shift mode
     - everything except the ring
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ``mgm_config_ring`` and the ring's reset synchronizer

There is a single crossing between the two domains, from the ring to the
core. The ring flips a toggle in the same edge in which its held register
takes a new value. ``mgm_config_sync`` passes the toggle through a two-flop
synchronizer and copies all 40 bits of the held register when the
synchronized toggle differs from the last one seen. An update changes the
held register at least two core cycles before that copy, so the bus needs no
separate synchronizer. A ring reset, however, clears the held register at any
time, and a copy taken as it does so can hold bits of two words. The copy is
therefore passed on to the pending configuration only three core cycles after
it was taken, and only if the synchronized ring reset (``ring_running``) is
still high then. The ring reset must reach the first stage of its core-side synchronizer
within half a core period. A reset that reached the held register by the copy
edge is then sampled by the next core edge, so ``ring_running`` has fallen
three edges after the copy and the defaults are taken instead.
A new configuration still reaches the pending configuration by the seventh
core edge after the update's ring edge, when the toggle's first synchronizer
stage misses the first edge. That is in time for the slot cycle 2 before a
start of frame accepted 8 core cycles after the ring edge, in which the
sequencer compares the pending width with the flush's. ``constraints/hussar_mgm.sdc`` bounds the paths from
the held register to the copy and from the toggle to the first synchronizer
stage with ``set_max_delay 8.333 -ignore_clock_latency`` (one core period;
9.8 ns up to release 1.3), bounds the path from the ring's reset synchronizer
to its core-side synchronizer at half of that (4.167 ns), and removes their
hold checks. The bound stays at one
functional core period in shift mode.

Each reset pin has its own synchronizer (``mgm_reset_sync``) on the clock of
its domain. It asserts at once and releases after two clock edges. With
``scan_mode`` high the synchronizer output is the pin itself, so the tester
controls the reset directly. The bypass is one kit cell (``sg13g2_mux2_1``),
instantiated in the RTL so that synthesis cannot build it from gates that
might glitch on the reset net. The constraints hold ``scan_mode`` at 0 in
function and in the flow, and at 1 in shift mode.

The two resets can be used alone, and the RTL implements these rules:

* **Core reset alone.** The core registers with a reset return to it, and
  ``out_tvalid`` goes low from the first cycle. After the release the
  sequencer waits for ``in_phase`` to lock the slot grid. The first real
  sample of the synchronized toggle counts as a change (``primed`` is
  cleared by the reset), so the held register is copied again. A settle
  counter then requires four quiet cycles before ``config_ready`` rises, and
  ``in_tready`` stays low until it has. The ring keeps its registers.
* **Ring reset alone.** The ring returns its shift and held registers to the
  defaults and ignores ``ring_shift`` and ``ring_update``. The released ring
  reset is synchronized into the core with a reset value of 1
  (``ring_running``). While it reads 0, the core's copy and the pending
  configuration are forced to the defaults and the settle counter is held. In the first ring cycle after the
  release, the ``announce`` flop flips the toggle once, with or without an
  update, so the core copies the held register again whatever the toggle's
  parity was.

The data registers behind clock gates have no reset. They are used only
under valid flags and masks that are reset, so no stale value reaches a
result after a core reset. The four-state unit tests of the tile, the row
buffer and the selector check this for their units.

Clock gates
-----------

All clock gates are instances of ``mgm_clock_gate``, which wraps the kit's
latch-based gate ``sg13g2_slgcp_1``. Each gate takes ``scan_en`` as its test
enable, so all gated registers clock during shift.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated register groups
     - Enable
   * - Sequencer
     - next-slot preparation, slot descriptor
     - slot cycle 2, compute slot
   * - Census feeder
     - accepted pixel pair, input and flush capture of the line-buffer data,
       windows, window-stage control, census codes
     - beat, read issued a cycle before, window shift, compute slot
   * - Cost unit
     - history of right census codes
     - once per compute slot
   * - Row buffer
     - two prefetch entries, output chunk, write queue low and high halves,
       spill register
     - capture of the read word, chunk pop, chunk arrival
   * - Tile
     - 12 register-file chunks (four vectors of three), four vector minima,
       same-row minimum
     - write or fill of the chunk, fill of the vector, stage B of chunk 0
   * - Selector
     - input registers, group minima, best cost and disparity, five hops of
       threshold and flags, two holding registers
     - tile output valid, slot delay taps

The tile has 17 gates. Synthesis keeps the instantiated gates and infers no
others.

Scan
----

Each flip-flop is replaced by its scan twin in the layout and threaded into
a chain by location. Chains stay inside one clock domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Ports
   * - ``clk``, each tile
     - 2 (west half and east half)
     - ``scan_in``/``scan_out`` [1:0], [3:2], [5:4], [7:6]
   * - ``clk``, top
     - 5
     - [12:8]
   * - ``ring_clk``
     - 1
     - [13]

That gives 14 chains and 14 ports in each direction. In the tile each half of
the flops is threaded as a serpentine through columns about 40 um wide, so a
chain starts and ends near its ports on the north edge. The tile's floorplan
check holds its two chains within 10% of each other's length.

Two modes are timed. In ``func``, ``clk`` runs at 8.333 ns (9.8 ns up to
release 1.3) and ``ring_clk`` at
40 ns, with ``scan_en`` and ``scan_mode`` at 0. In ``shift`` both clocks run
at 40 ns with ``scan_en`` and ``scan_mode`` at 1. The RTL ties
``scan_out[13:8]`` low, because the top's chains are stitched only after
placement.

Floorplan
---------

Utilization is defined here as cell and macro area over core area at the
floorplan. It is 58% for the tile (``flow/mgm_tile/config.mk``, with every
flop counted at the size of its scan twin) and 70% for the top
(``flow/hussar_mgm/config.mk``, with the SRAMs and tiles counted as macros).
The top started at 52% in the outline of releases 1.0 to 1.4. From release
1.5 the top fits the chip's slot of at most 4,040 x 2,020 um, where the
macros alone take 63% of the core, so 70% is the figure that the outline
gives rather than a choice.

**Tile.** The tile's die is 773.76 um wide and 495.18 um high, with a fixed
core width of 764.16 um and 127 rows (``flow/mgm_tile/README.rst``). All
signal pins are on the north edge on Metal4, with lanes 0 to 15 running west
to east and the control pins and ``clk`` in the middle.

**Top.** The die is 4,039.68 x 2,018.52 um, the largest outline on the site
and row grids within the slot, and the core lies 20.16 um inside it at the
sides and 22.68 um at the top and bottom. ``flow/hussar_mgm/macro_place.tcl``
places the macros, and ``flow/hussar_mgm/config.mk`` sets the channel sizes
(``FLOOR_SOUTH_CHANNEL``, ``FLOOR_STRIP_CHANNEL``, ``FLOOR_MIN_SPINE`` and
``FLOOR_EAST_BAND``):

* The two line-buffer SRAMs stand at the west edge, the left one in the
  north-west corner (R0) and the right one in the south-west corner (MX),
  both with their pins toward the middle of the edge. The west band between
  them holds the census feeder.
* Four columns follow, west to east for the paths left, up, up-left and
  up-right. From the south, each column holds SRAM 0 (MX, pins facing
  north), a south channel of at least 60 um, the tile (R0, pins facing
  north), the spine, SRAM 1 (R0, pins facing the spine), a strip of at least
  60 um and SRAM 2 (R0). The spine takes the height that is left, 344.0 um,
  and must be at least 300 um.
* Tiles are placed at the largest site-grid pitch that keeps the gap between
  neighbours at most 30 um. The SRAM columns take the same pitch, since it
  also keeps them at least 5 um apart. The tiles are centred under the SRAM
  band.
* East of the columns a band of at least 40 um carries the stream output
  pins into the spine. The channel east of the line buffers takes the rest
  of the width, 347.5 um, and holds the cost unit.

Macros have a 5 um halo, rows are cut 5 um clear of them, and each channel
under 40 um between two macros carries a soft placement blockage.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer and pitch
   * - ``in_*``, ``in_phase``, ``in_tready``
     - west, middle
     - Metal3, 4.2 um
   * - ``out_*``
     - east, middle
     - Metal3, 4.2 um
   * - ``scan_mode``, ``rst_n``, ``clk``, ``scan_en``
     - north, middle
     - Metal4, 9.6 um
   * - ``ring_*``, ``scan_in``/``scan_out`` [13:8]
     - north, above the channel east of the line buffers
     - Metal4, 4.8 um
   * - ``scan_in``/``scan_out`` [7:0]
     - north, above the column of the tile that owns them
     - Metal4, 4.8 um

Power grid
----------

**Tile.** The Metal1 rails are tied to Metal4 stripes 1.6 um wide and these
to Metal5 straps 2.4 um wide, both at a pitch of 75.6 um. The Metal5 straps
run across the whole core and are the tile's ``VDD`` and ``VSS`` pins.
Nothing of the tile lies above Metal5.

**Top.** The standard-cell rows have Metal1 rails, tied to TopMetal1 straps
3.0 um wide and TopMetal2 straps 4.0 um wide. Each net has a TopMetal1 strap
every 90 um and a TopMetal2 strap every 60 um, so TopMetal1 carries a strap
every 45 um (every 30 um up to release 1.4, see the tracks across an SRAM
column below). A core ring
on TopMetal1 and TopMetal2, 5.0 um wide, closes the grid, and the supply
pins are on TopMetal2. Over each SRAM, Metal5 straps 2.0 um wide at a 20 um
pitch cross the SRAM's Metal4 supply pins and are joined to TopMetal1. Over
each tile, TopMetal1 drops vias onto the tile's Metal5 straps.
``VDD!`` and ``VDDARRAY!`` of the SRAMs are both tied to ``VDD``.

The static drop is budgeted at 1.5% per rail for the tile and 1.5% per rail
for the top, 3% in all (``signoff/*.limits.toml``). The routed tile gave
0.43% on ``VDD`` and 0.57% on ``VSS`` in the flow's vectorless estimate at
25 mW, and 0.10% at sign-off with the workload's activity at 12.9 mW
(``runs/mgm_tile/01_routed.rst``). The top's own drop at sign-off was
0.15% (``runs/hussar_mgm/04_signoff.rst``), and 0.162% in release 1.4.

For release 1.5 the TopMetal1 straps stand 45 um apart instead of 30 um,
so the rails' current reaches TopMetal1 through a third fewer straps, and
the die's 25% smaller area carries the same current. The drop was allowed
to rise for the tracks that the straps free, since it used a tenth of its
share. The release run measured 0.214% on ``VSS`` and 0.180% on ``VDD``,
both at a tile (``runs/release/06_release.rst``), and the tile's own 0.122%
is unchanged.

Sizes and margins
-----------------

**Core area of the top.** The macro sizes come from the SRAM abstracts of the
PDK and from the tile's abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Count
     - Area
   * - SRAM 1024x64
     - 784.48 x 336.46 um
     - 12
     - 3.167 mm2
   * - SRAM 1024x32
     - 416.64 x 336.46 um
     - 2
     - 0.280 mm2
   * - Tile
     - 773.76 x 495.18 um
     - 4
     - 1.533 mm2
   * - Top cells after the scan swap
     -
     -
     - 0.536 mm2

Releases 1.0 to 1.4 sized the core at 52% and an aspect ratio of 0.5, which
gave a die of 4,641.60 x 2,347.38 um. From release 1.5 the chip's slot of
4,040 x 2,020 um sets the outline. On the 0.48 um site and the 3.78 um row,
with the ring margins of 20.16 um and 22.68 um, the core is 3,999.36 x
1,973.16 um (7.891 mm2) and the die 4,039.68 x 2,018.52 um (8,154,175 um2).
The macros take 63.1% of that core, and 69.9% with the top's cells, which
the floorplan reports as its starting utilization.

The column stack is 3 x 336.46 + 495.18 = 1,504.56 um high, which leaves
468.6 um of the core's height to the south channel, the spine and the
strip. The line buffer and the SRAM band are 416.64 + 3,195.04 = 3,611.68 um
wide, which leaves 387.7 um of its width to the census feeder's channel and
the east band. ``macro_place.tcl`` stops with an error if the spine falls
under 300 um or the feeder's channel under 100 um.

**Channel sizes.** Each channel was sized from the cells that release 1.4
placed in it (``flow/scripts/report_channels.py`` on release 1.4's placed
top) and from the wires that cross it.

* South channel and strip: release 1.4 placed about 12,300 um2 of cells in
  each, of which 9,300 um2 are the SRAM's capture flops and the first level
  of the row buffer's chunk multiplexer (128 flops and 64 gates), held in a
  capture region 30 um deep and 6 um from the macro halo. Halo, gap, region
  and three rows for ties, spare cells and repair, and the far halo make
  60 um. The SRAM's 142 connected pins climb to TopMetal1 within the channel.
* Spine: the four row buffers, the selector and the cost broadcast's loads
  took 327,000 um2 in release 1.4's spines. The 344 um that remain hold them
  at about 30% of the rows. Its horizontal wires are the cost broadcast (80
  data and 18 control and configuration bits from the cost unit to all four
  tiles) and the tiles' results on their way to the selector (97 bits a
  tile, at most two tiles' worth across any cut), about 300 in all. The
  spine offers about 820 tracks on each of Metal3 and Metal5, 1,100 after
  global routing's reserves.
* Census feeder's channel and west band: the cost unit, the census feeder
  and the sequencer took 165,000 um2 there in release 1.4, and have
  0.69 mm2 and 0.54 mm2 now.
* East band: release 1.4's band of 495 um held 1,200 um2 of ties and
  spare cells, and the selector sat in the spine. The stream output pins
  need only a band for their wires into the spine, 40 um.

**Spare cells.** The sixteen clusters of 20 cells keep their places as
fractions of the core (``SPARE_CLUSTERS``). In the smaller core the eight
grid clusters at 15% and 85% of the height land on SRAMs, and
``flow/scripts/spare_cells.tcl`` moves each to the nearest free rows, 41 to
62 um away: six into the south channels and strips and two into the census
feeder's channel. The four at half the height lie in the spine and the west
band. All 320 spare cells and their 112 tie cells stay off the scan chains
and unloaded, as the floorplan check confirms.

**Floorplan check.** ``flow/check_floorplan.tcl`` holds the top's die to at
most 4,040.00 by 2,020.00 um (``FLOOR_MAX_WIDTH``, ``FLOOR_MAX_HEIGHT``), to
the fixed outline above, and its utilization after placement to 65% (the
starting 70% less 5) to 75%.

**Tile and column pitch.** The largest multiple of the 0.48 um site within
773.76 + 30 um is 803.52 um, which leaves a gap of 29.76 um between tiles
and of 19.04 um between SRAM columns. The SRAM band is then 3 x 803.52 +
784.48 = 3,195.04 um wide, and the tile band 3,184.32 um.

**Tracks across an SRAM column.** The outer SRAM (SRAM 2) of each column
reaches the spine across SRAM 1 on TopMetal1, the only vertical layer over
an SRAM, and the south SRAM (SRAM 0) reaches it across the tile, which
blocks Metal1 to Metal5. Each carries its 142 connected pins (64 data in,
64 data out, 10 address, the enable, write and read strobes and the clock)
and the channel's own clock, reset, scan enable and scan chain, about 150
wires.

TopMetal1 wires are 1.64 um wide and 1.64 um apart, a pitch of 3.28 um. The
platform's tracks lie 2.28 um apart, so a router that counts them counts
about 40% more wires than fit, and release 1.4's global routing used that
room. The top therefore takes its TopMetal1 tracks at 3.28 um
(``flow/hussar_mgm/tracks.tcl``, the tile keeps the shared
``flow/scripts/tracks.tcl``), and global routing counts every one of them.
A 3.0 um strap blocks 3.0 + 2 x (0.82 + 1.64) = 7.92 um. With a strap every
30 um, 26 straps over a 784.48 um column leave room for about 175 wires,
close to the 150 needed. With a strap every 45 um about 195 fit, so the
crossing wires take 77%. ``flow/hussar_mgm/pdn_check.tcl`` counts the wires
that fit between the straps at the layer's pitch over each inner SRAM and
each tile, refuses tracks closer than the pitch, and fails where the
crossing wires would take more than 85% of them. On the release 1.5
floorplan it reports 193 to 198 wires and 150 crossing over each.

**Gap between tiles.** The 29.76 um gap holds about 60 vertical tracks on each
of Metal2 and Metal4 at the 0.48 um pitch, about 120 in all. That is fewer
than the 141 signals of one south SRAM, and each gap lies between two
columns. The south SRAM's buses therefore cross the tile above them on
TopMetal1, and ``flow/hussar_mgm/route_keepouts.tcl`` cuts Metal2 to Metal5
in the gaps to a tenth of their capacity, so that global routing does not
crowd them.

**SRAM read path.** At the slow corner the SRAM data arrives 7.3 ns after its
clock. With 0.3 ns of setup uncertainty, the 5% late derate on the macro's
delay (7.67 ns) and about 0.3 ns of setup for a scan flop at the slow corner
(``sg13g2_sdfrbpq_1`` in the PDK's Liberty), the 9.8 ns cycle of releases 1.0
to 1.3 leaves about 1.5 ns for the wire to the capture flop and for skew
between the macro's clock pin and the flop, and the 8.333 ns cycle of release
1.4 about 0.06 ns, to which the SRAM's clock lead of 0.8 ns is added
(``SRAM_CLOCK_LEAD``). That is
why the capture flops have no logic in front of them, in both the census
feeder and the row buffers, and why from release 1.4 the layout holds them
in a region beside each SRAM's data pins (``flow/hussar_mgm/capture_regions.tcl``).

**Port budgets of the tile.** Each data port of the tile gets 6.0 ns outside
the tile, counted from the mean clock arrival at the tile's registers
(``constraints/mgm_tile.sdc``). With 0.3 ns of uncertainty that leaves 3.5 ns
inside, for a path from a pin through a buffer into its input register, or
from an output register to its pin. Both ends are registered next to the
pin, so the tile side holds most of the 3.5 ns in reserve. The routed tile
met all paths, ports included, with 1.209 ns of setup slack at sign-off
(``runs/mgm_tile/01_routed.rst``). The 6.0 ns outside must carry the cost
broadcast from one register to all four tiles, whose band is 3,184 um wide,
so the farthest pins lie about 1.6 mm from the middle of the spine. Only the
top's timing checks that side.

At 8.333 ns (release 1.4) the tile keeps the 6.0 ns outside, which leaves it
2.03 ns inside with the uncertainty, still ample for a pin and a register
beside it. ``make tile-ports`` measures the top's side on each routed top,
counted from the mean clock arrival at the tile's registers, with the 5%
derate: it fails when an input arrives later than 6.0 ns or an output is
required earlier than 2.333 ns (``runs/grade120/03_tile_ports.rst``). On
release 1.4's top the latest input was ``ctl_chunk[0]`` of ``u_tile_upright``
at 4.211 ns. On the first routed top of release 1.5 it is ``cfg_p1[2]`` of
``u_tile_upright`` at 4.396 ns, and the earliest required output 2.556 ns
(``scan_out[1]``), so the top keeps at least 1.6 ns of its 6.0 ns on the
data inputs.

Outline and RTL freeze
----------------------

The RTL was frozen at commit ``7d40217``, the last change to ``rtl/``. From
then on a change to the RTL needs a reason from a report, a review or a
failing test, and its commit message names that reason. The outlines below
were measured on the layouts built from the frozen RTL and are fixed with
it.

Release 1.1 changes the selector by an ECO, and ``rtl/`` stays frozen. The
change is the patch ``eco/01_rtl.patch``, which the build applies to a copy,
and the layout is changed by a script on the routed release 1.0 top
(``flow/hussar_mgm_eco/README.rst``). The new count of results in a row sits
in the threshold stage of the selector, at h + 16, and needs no stage of its
own, so the latency table above holds for release 1.1 too.

Release 1.2 folds release 1.1's patches into ``rtl/`` and then changes the
RTL for power, with ``runs/power/01_release11.rst`` as the reason: two clock
gates in the tile, and three changes of the row buffer (a pair of low
registers in place of the spill register, and the reads and the fill of
first-row slots left out). The latency and the schedule at the ports are
unchanged. Since release 1.2 the floorplan scripts take the outlines below
as fixed coordinates instead of sizing them from the cell area.

Release 1.3 changed the threshold compare by a metal-only ECO, with its RTL
as a patch. Release 1.4 folds that patch into ``rtl/`` (commit ``d405692``)
and changes the RTL twice, each with its reason: resets on the tile's
penalty registers and the cost unit's ``cfg_p1`` and ``cfg_p2``, with
``second_stored`` clocked on every edge, from the four-state trace
(``runs/checks/06_fourstate_trace.rst``); and the row buffer's pair select
written as kit multiplexers, from the 120 MHz closure
(``runs/grade120/02_closure.rst``). Neither changes a cycle at the ports or
in the schedule, and the outlines below stay.

Release 1.5 keeps the RTL and the tile of release 1.4 and moves the top into
the chip's smaller slot. The tile's routed DEF must stay release 1.4's, which
``make tile-released`` compares by its SHA-256 in CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Core area
   * - ``hussar_mgm``, release 1.5
     - 4039.68 x 2018.52 um
     - 3999.36 x 1973.16 um
     - 7.891 mm2
   * - ``hussar_mgm``, releases 1.0 to 1.4
     - 4641.60 x 2347.38 um
     - 4601.28 x 2302.02 um
     - 10.592 mm2
   * - ``mgm_tile``
     - 773.76 x 495.18 um
     - 764.16 x 480.06 um
     - 0.367 mm2

The top's die is 8.154 mm2 from release 1.5 (10.896 mm2 before) and each
tile's 0.383 mm2 (``runs/hussar_mgm/01_floorplan.rst``,
``runs/mgm_tile/02_signoff.rst``).

The outline is part of the limits. Each level's limits file bounds
``die_area_um2`` by its die (383,151 um2 for the tile and 10,895,600 um2 for
the top's first outline), so a layout whose outline grows fails sign-off.
The top's sign-off configuration adds a goal of at most 8,160,800 um2 for the
chip's slot, and the floorplan check holds the die to at most 4,040.00 by
2,020.00 um (``FLOOR_MAX_WIDTH`` and ``FLOOR_MAX_HEIGHT``).

Lane count
----------

Each tile keeps 16 lanes. The requirements size the block at about 80,000
placed cells for the four tiles and the top together. At 16 lanes the placed
count over all levels is 86,668 (``runs/hussar_mgm/04_signoff.rst``). A
24-lane tile is estimated at about 16,100 cells from synthesis
(``runs/README.rst``), and at the growth from synthesis to placement measured
on the 16-lane tile it would place about 19,500, so the whole block would
have about 109,500 placed cells. Sixteen lanes therefore come nearest the
required size, and 48 / 16 = 3 compute cycles per pixel match the input's
slot exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells from synthesis
     - Placed cells
   * - ``mgm_tile`` (each of four)
     - about 16,000
     - 11,370
     - 14,010
   * - ``hussar_mgm`` (own cells)
     - about 16,000
     - 19,041
     - 31,321
   * - All levels
     - about 80,000
     -
     - 87,361

The placed counts are those of the release run
(``runs/release/01_release.rst``). The layout before the last scan stitch
change placed 13,749 cells in each tile and 31,672 in the top, 86,668 in
all, and the estimate above rests on those.
