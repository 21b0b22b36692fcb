Design plan
===========

hussar-mgm is the More Global Matching aggregation block of the stereo camera
SoC. It is built in IHP SG13G2 at 102 MHz as a top level, ``hussar_mgm``, with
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
