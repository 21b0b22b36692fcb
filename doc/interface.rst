Interface specification
=======================

hussar-mgm computes a disparity map from a rectified 8-bit stereo pair in one
raster pass. It accepts one pixel pair per pixel slot of three core cycles and
returns one 16-bit result for every pixel of every complete frame, a fixed
number of cycles after the pixel's 5x5 census window is complete. This page
gives everything that is seen at the ports, enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 120 MHz (8.333 ns) from release 1.4, three times the pixel clock; 102 MHz (9.8 ns) up to release 1.3
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``in_phase``
     - in
     - 1
     - clk
     - High in the core cycle that ends on a rising edge of the pixel clock (40 MHz at 120 MHz, 34 MHz at 102 MHz)
   * - ``in_tdata``
     - in
     - 16
     - clk
     - [7:0] left pixel, [15:8] right pixel
   * - ``in_tvalid``
     - in
     - 1
     - clk
     - West stream valid
   * - ``in_tready``
     - out
     - 1
     - clk
     - West stream ready, high only in the first cycle of a slot
   * - ``in_tuser``
     - in
     - 1
     - clk
     - Start of frame, on the frame's first pixel
   * - ``in_tlast``
     - in
     - 1
     - clk
     - End of line (not used, see Framing)
   * - ``out_tdata``
     - out
     - 16
     - clk
     - [5:0] disparity or 63, [7:6] zero, [15:8] minimum summed cost
   * - ``out_tvalid``
     - out
     - 1
     - clk
     - East stream valid, one cycle per result
   * - ``out_tuser``
     - out
     - 1
     - clk
     - High with the result of pixel (0, 0)
   * - ``out_tlast``
     - out
     - 1
     - clk
     - High with the result of each pixel in the last column
   * - ``ring_clk``
     - in
     - 1
     - 
     - Configuration ring clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - Serial data from the previous block of the ring
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - Shift enable
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - Copy the shift register to the held register
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - Serial data to the next block, bit 39 of the shift register
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode, makes both reset synchronizers transparent
   * - ``scan_in``
     - in
     - 14
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 14
     - 
     - Scan chain outputs

The east stream has no TREADY. The post-filter must accept every beat.

Slot grid
---------

A pixel slot is three consecutive core cycles, numbered slot cycles 0, 1 and 2.
After the core reset is released, the block waits for the first cycle in which
``in_phase`` is high and makes that cycle slot cycle 0. That first slot takes
no beat. From then on the grid
runs freely and ``in_phase`` is ignored until the next core reset, so the clock
divider must not change its phase without one. ``in_tready`` can be high only
in slot cycle 0, which is the cycle in which the rectifier samples it. Apart
from the wait after a core reset and the holds behind a flush, it is high in
every slot cycle 0. Ring updates and ring resets do not lower it. A beat
is transferred in a cycle in which ``in_tvalid`` and ``in_tready`` are both
high. Pixels are therefore taken at most once per slot.

Framing
-------

The configured width W and height H apply to a frame from its first pixel.
Pixels are placed in raster order by counting: a frame's first pixel is (0, 0),
and each accepted pixel advances x, wrapping to the next row after x = W - 1.
``in_tlast`` is not used. A line that is short or long therefore shifts the
rest of the frame until the next start of frame realigns the block.

* A pixel with ``in_tuser`` high always starts a new frame at (0, 0).
* Pixels after a core reset and before the first start of frame are accepted
  and dropped.
* A frame is complete when its pixel (W - 1, H - 1) has been accepted. Pixels
  after that and before the next start of frame are accepted and dropped.
* A start of frame that arrives before the current frame is complete abandons
  that frame. Results already in the pipeline still leave the block. No
  further results of the abandoned frame are produced, with one exception:
  once pixel (W - 1, y + 2) has been accepted, the two slots that follow it
  compute pixels (W - 2, y) and (W - 1, y) even if the start of frame arrives
  in one of them, so both results are produced.

Computation
-----------

All quantities below belong to one frame and use that frame's configuration.
The left image is I_L and the right image is I_R, with pixel (x, y) in column x
and row y.

**Census.** The census code of pixel (x, y) has 24 bits, one for each
neighbor (x + dx, y + dy) with dx and dy in -2..2, leaving out the center.
Neighbors are numbered in raster order (dy outer, dx inner), and neighbor n
gives bit 23 - n, so (-2, -2) is bit 23 and (2, 2) is bit 0. A bit is 1 when
the neighbor's value is less than the center's. A neighbor outside the image
(column outside 0..W-1 or row outside 0..H-1) reads as equal to the center,
so its bit is 0.

**Cost.** For disparity d in 0..47, C(x, y, d) is the number of differing bits
between the left census code of (x, y) and the right census code of
(x - d, y). C is 24 where x < d. C has 5 bits.

**Path costs.** Four paths r are computed: left, up, up-left and up-right.
Each merges two predecessors of the same path r:

.. list-table::
   :header-rows: 1

   * - Path
     - Predecessor 1
     - Predecessor 2
   * - left
     - (x - 1, y)
     - (x, y - 1)
   * - up
     - (x, y - 1)
     - (x - 1, y)
   * - up-left
     - (x - 1, y - 1)
     - (x + 1, y - 1)
   * - up-right
     - (x + 1, y - 1)
     - (x - 1, y - 1)

A predecessor outside the image is a vector of 48 zeros. For a predecessor
vector L_q, with m the minimum of L_q over all 48 disparities::

   T(d) = min(L_q(d), L_q(d-1) + P1, L_q(d+1) + P1, m + P2) - m

The terms L_q(d-1) at d = 0 and L_q(d+1) at d = 47 are left out. Then::

   L_r(x, y, d) = C(x, y, d) + floor((T_1(d) + T_2(d)) / 2)

L_r has 6 bits and cannot exceed 63 because P2 is at most 39. The left and up
paths compute equal vectors, and so do the two diagonal paths.

**Selection.** S(d) is the sum of the four path costs at d, at most 252, kept
in 8 bits. The result's cost field is the minimum of S over d, and its
disparity field is the lowest d at which S reaches that minimum.

**Threshold rule.** From release 1.3, a result whose minimum is at or above the
threshold is sent with disparity field 63, and the cost field still holds the
minimum. Release 1.2 and earlier sent code 63 only when the minimum was above
the threshold.

Every minimum is even, because S adds each of the two path vectors twice. At
the disparity where one predecessor of the left path has its own minimum, that
predecessor's T is 0, so the left path costs at most 24 + 19 = 43 there, and
the minimum is at most 2 x 43 + 2 x 63 = 212. The two releases therefore
differ only at an even threshold from 0 to 212, where exactly the results whose
minimum equals the threshold become code 63. A threshold of 0 gives code 63 on
every result.

**Outside rule.** From release 1.1, a result whose chosen disparity d (the
lowest d at the minimum, as above) is greater than its column x is also sent
with disparity field 63, because its match lies outside the right image. The
cost field still holds the minimum. Column x is the result's place in its row,
0 at the west border, at every configured width. Either rule gives code 63.
Release 1.0 did not apply this rule and sent d.

The rule can change a result only where all of these hold:

* 1 <= x <= 46 and y >= 1, so pixel (0, 0), the first result of every
  frame, is never changed
* x < d <= x + y
* the minimum of S is at least 96

The left and up paths see only columns 0 to x, where every d > x costs 24, so
only the two diagonal paths can carry a lower cost at d > x from the rows
above. Every path costs at least 24 at such a d, which gives the bound of 96.
With a threshold below 96 the threshold rule therefore already gives 63
wherever the outside rule could. Note that a chosen d > x also needs the
costs west of the result to be the highest that the census allows at every
d <= x. No stereo pair that has been tried makes the rule act (see
:doc:`verification`).

Output stream and latency
-------------------------

Every pixel of a complete frame produces one result, in raster order, and so
does every pixel of an abandoned frame whose window was completed before it
was abandoned (for the last two columns, see Framing). Results of
consecutive frames do not interleave.

The window of pixel (x, y) is complete when pixel (x + 2, y + 2) is accepted,
in that pixel's slot cycle 0, which defines the window time. Where no such
pixel exists, the block supplies the slot itself:

* x = W - 2 and x = W - 1: the window times are the first and second slots
  after the slot in which pixel (W - 1, y + 2) was accepted.
* y = H - 2 and y = H - 1 (the flush): the block repeats the timing of row
  H - 1 at the frame's line period. Row y + 2 = H starts P slots after row
  H - 1 started, and row H + 1 starts P slots after that, where P is the
  number of slots between the first pixels of rows H - 2 and H - 1, counted up
  to 262,143 slots, so a longer line period is taken as 262,143. Within
  these rows, pixel x falls x slots after the row's start. If pixel
  (W - 1, H - 1) is accepted P or more slots after pixel (0, H - 1), row H
  starts in the slot right after it instead, and row H + 1 still starts P
  slots after row H.

The result of pixel (x, y) is on the east stream, with ``out_tvalid`` high, in
the cycle that lies exactly L = 20 cycles after its window time, whatever the
blanking. Between results ``out_tvalid`` is low and ``out_tdata``,
``out_tuser`` and ``out_tlast`` are zero.

With no blanking a frame of width W has a line period of 3W cycles, so the
latency from accepting pixel (x, y) to its result is 2 lines + 2 pixel times +
L = 3(2W + 2) + 20 cycles. Rows with gaps inside them are accepted, but then
the latency is measured from window times, not from a line period.

Back-to-back frames
-------------------

The first two rows of a frame and the first two pixels of each row complete no
window, so a new frame B can be accepted while the previous frame A is still
being flushed. While A is being flushed, ``in_tready`` is held low in any slot
in which B's next pixel (x, y) could be one that overwrites image rows the
flush still needs:

* B's width differs from A's: ``in_tready`` stays low until the slot of A's
  virtual pixel (W - 1, H + 1), in which the flush reads its last column, and
  can be high from that slot on.
* Otherwise, B's pixel (x, y) with y = 0 or y = 1 is accepted only in a slot
  in which A's virtual row H + y has reached column x or has ended.

The block cannot tell whether the next beat will be a start of frame, so it
also holds ``in_tready`` low in every slot in which a start of frame at the
pending width would be held back. While the pending width equals A's width,
that is until the flush has started row H. While it differs, that is until
the slot of A's virtual pixel (W - 1, H + 1), in which the flush reads its
last column. The rule applies to every beat. It holds
back pixels that are dropped before B's start of frame, and it holds back
B's own pixels when B has A's width but an update has since changed the
pending width.

So a frame that follows the previous one at the same width and line period,
starting in the slot of A's virtual pixel (0, H), runs at one pixel per 3
cycles without a stall. A frame that starts later, or pauses, is never
stalled by the flush either. Only a frame that would get ahead of the flush
is held back, a slot at a time.

Configuration
-------------

The ring holds a 40-bit shift register and a 40-bit held register on
``ring_clk``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default
     - Range taken
   * - [39:34]
     - P1
     - 8
     - 0..63
   * - [33:28]
     - P2
     - 32
     - values above 39 are taken as 39
   * - [27:20]
     - threshold
     - 200
     - 0..255
   * - [19:10]
     - width
     - 640
     - below 64 taken as 64, above 640 taken as 640
   * - [9:0]
     - height
     - 400
     - below 8 taken as 8

On a rising edge of ``ring_clk`` with ``ring_shift`` high the shift register
moves up one bit and takes ``ring_in`` into bit 0, so a value is sent most
significant bit first. ``ring_out`` is bit 39. On a rising edge with
``ring_update`` high the held register takes the shift register (after the
shift, if both are high) and a toggle flips.

The core copies the held register through a two-flop synchronizer of the
toggle, clamps the fields as the table shows, and keeps the result as the
pending configuration. A start of frame makes the pending configuration the
frame's own. Each slot carries its frame's copy through the pipeline, so a new
P1, P2 or threshold never reaches a result of an earlier frame. A new
configuration is taken by a start of frame accepted at least 8 core cycles
after the ring edge that carried ``ring_update``.

Resets
------

**Core reset alone** (``rst_n`` low). Every core register returns to reset,
results in flight are lost, and ``out_tvalid`` is low from the first cycle of
the reset. After the release the block locks the slot grid to ``in_phase`` and
copies the held register through the synchronizer as if the toggle had
changed. It then waits until the synchronized toggle has stayed unchanged for
four cycles after the last copy. Only then can ``in_tready`` rise, so a start
of frame offered in the first cycle after the reset is accepted with the
configuration held in the ring. The configuration survives a core reset.
Count the rising ``clk`` edges after the last one before ``rst_n`` rises. If
``ring_rst_n`` rose at least three ``ring_clk`` cycles before ``rst_n`` rises
and neither a ring update nor a ring reset comes meanwhile, ``in_tready`` first
rises in the first slot cycle 0 that begins at edge 11 or later. Otherwise it
can rise later. A ring reset during the wait for a quiet toggle extends that
wait until the ring reset has ended, so ``ring_clk`` must run after a ring
reset.

**Ring reset alone** (``ring_rst_n`` low). The shift and held registers return
to their defaults, and ``ring_shift`` and ``ring_update`` are ignored. The ring
reset ends at the second rising ``ring_clk`` edge after ``ring_rst_n`` rises.
``ring_shift`` and ``ring_update`` are ignored until then, and the third edge
is the first that shifts, updates and flips the toggle. The core
synchronizes the ring reset and takes the defaults into its pending
configuration within four core cycles of its assertion, whatever the toggle
held. In the first ring cycle after the ring reset ends, the toggle flips as
if an update had come (once, even if ``ring_update`` is high in that cycle),
so the core copies the held register again. The next start of frame after the
assertion therefore uses the defaults, unless a new update has been made. The
frame in progress keeps its configuration.

Test
----

With ``scan_mode`` high, both reset synchronizers pass their reset pins
through. With ``scan_en`` high every flip-flop shifts along its chain. Chains
stay inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Bits of scan_in and scan_out
     - Chain
   * - [1:0]
     - ``u_tile_left``
   * - [3:2]
     - ``u_tile_up``
   * - [5:4]
     - ``u_tile_upleft``
   * - [7:6]
     - ``u_tile_upright``
   * - [12:8]
     - top, core clock
   * - [13]
     - top, ring clock

In shift mode the tester drives ``clk`` and ``ring_clk`` at 25 MHz.

The RTL ties ``scan_out`` low, and the layout drives each bit from the last
flip-flop of its chain. In function mode ``scan_out`` therefore follows that
flip-flop, and where the flip-flop has no reset the bit stays unknown in
simulation until data reaches it. Sample ``scan_out`` only while
``scan_en`` is high.
