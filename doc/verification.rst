Verification
============

hussar-mgm is verified against a bit-exact reference model of
:doc:`interface`. The model predicts every result of a test, and the
top-level testbench runs the RTL on the same events and compares every
result with its value, its order and its cycle. Unit tests cover the three
units whose timing is hardest to reach from the ports (the tile, the row
buffer and the selector), the row buffer's queues are also proved formally,
and the placed tile is checked for equivalence with its RTL.

Reference model
---------------

``model/mgm_model.py`` follows the interface only. It computes the four path
costs separately, straight from the T(d) recursion, so it shares no algebra
with the tile, where the same-row minimum is formed from V and W. It also
follows framing, dropped and abandoned frames, the ring and its clamping, both
resets, and the window times from which each result's latency offset is
derived. ``model/README.rst`` describes the case file format and the stimulus
that the model refuses.

``python3 model/test_model.py`` runs ten self-checks: census codes on a
hand-worked patch, the cost of 24 where x < d, one path step at two P2
values, clamping, pairwise equality of the left and up paths and of the two
diagonals, the bound of 252 on the summed cost, a scalar cross-check of the
vector code, framing counts, blanking offsets and the event encoding. All ten
passed.

Generated cases
---------------

``model/gen_cases.py`` writes ``tests/cases/NAME/stim.hex`` and
``expect.hex`` for eleven tests from fixed seeds. ``--check`` rewrites them in
memory and fails if a file on disk differs, which CI runs. The check passed
with these counts:

.. list-table::
   :header-rows: 1

   * - Test
     - Pixels
     - Results
     - Timed
     - Code 63
   * - workload
     - 3,072
     - 3,072
     - 3,072
     - 0
   * - odd_width
     - 1,300
     - 1,300
     - 1,300
     - 0
   * - wide
     - 10,240
     - 10,240
     - 10,240
     - 0
   * - blanking
     - 1,920
     - 1,920
     - 1,920
     - 0
   * - config_change
     - 4,360
     - 4,232
     - 3,436
     - 358
   * - ring_reset
     - 7,446
     - 4,882
     - 2,572
     - 4
   * - core_reset
     - 2,697
     - 2,417
     - 2,417
     - 0
   * - framing
     - 2,967
     - 2,450
     - 2,322
     - 0
   * - gaps
     - 2,560
     - 2,560
     - 0
     - 0
   * - phase
     - 2,048
     - 2,048
     - 2,048
     - 0
   * - odd_gap
     - 2,584
     - 2,584
     - 2,324
     - 0

A timed result carries the offset from its own beat to its window time, and
must leave the block exactly L cycles after the beat plus that offset. An
untimed result is checked for its value and order only. The model leaves a
result untimed where a pause of unknown length (a ring write, a wait, a core
reset, or a possible stall behind a flush) lies between its beat and its
window.

Top-level testbench
-------------------

``tb/hussar_mgm_tb.sv`` drives the block as the SoC would. It divides
``clk`` by three for ``in_phase``, offers each pixel as an AXI4-Stream beat
and holds it until it is taken, shifts configuration words into the ring on
``ring_clk`` and pulses ``ring_update``, and applies both resets and waits as
the case file says. It checks the following in every cycle:

* every result against the next expected one, in order: data, ``out_tuser``
  and ``out_tlast``, and the latency of every timed result
* ``out_tdata[7:6]`` zero, and an idle east stream all zero
* ``in_tready`` high only while ``in_phase`` is high, and low during a core
  reset, and ``out_tvalid`` low during a core reset
* no unknown value on ``in_tready`` or ``out_tvalid``
* ``ring_out`` equal to bit 39 of a copy of the ring's shift register
* the assertions in the RTL (slot schedule and flush guard in the sequencer,
  queue rules in the row buffer), which the simulator evaluates

A watchdog sized from the case ends a run that hangs, and a run that misses
results fails after a quiet period of one widest window plus a margin. Each
run prints its figures: cycles per pixel over all accepted beats, and the
largest latency and the spread of the latency over the timed results.

``tests/run_bench.sh`` builds the bench once and runs the eleven tests that
``design.json`` lists. Every test passed:

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Cycles per pixel
     - Latency
   * - workload
     - three 64 x 16 frames back to back, no idle slot
     - 3.000
     - 20, spread 0
   * - odd_width
     - two 65 x 10 frames back to back
     - 3.000
     - 20, spread 0
   * - wide
     - two 640 x 8 frames, width written as 1023 and clamped
     - 3.000
     - 20, spread 0
   * - blanking
     - three 64 x 10 frames, 2 idle slots before each row and 10 more
       before each frame
     - 3.122
     - 20, spread 0
   * - config_change
     - mid-frame ring writes of P1, P2, threshold and size, values that
       are clamped, a 72 x 9 frame between 64-wide ones, a patch that sums
       to 140 just above and at the threshold, and a last frame of height
       136 cut off after ten rows
     - 3.484
     - 20, spread 0
   * - ring_reset
     - ring resets in mid-frame after one and after three writes, default
       frames abandoned after a few rows
     - 3.176
     - 20, spread 0
   * - core_reset
     - core reset in mid-frame with an ``in_phase`` change, start of frame
       in the first cycle after it, a second reset during a flush followed
       by dropped pixels, and a test-mode reset shorter than a cycle in a
       frame broken off at pixel (20, 4)
     - 3.013
     - 20, spread 0
   * - framing
     - pixels before the first start of frame, a long frame, frames
       abandoned before any result, mid-row, at a row end and after one
       pixel, short and long lines, minimum-height frames
     - 3.066
     - 20, spread 0
   * - gaps
     - random idle slots in rows, next frames in step with the flush and
       pausing, one slot late, and ahead of the flush, then a 64 x 8 frame
       of diagonal bands at disparities 40 and 6 with an idle slot before
       every pixel
     - not printed
     - untimed
   * - phase
     - all three phases of ``in_phase``, changed by core resets held for
       4, 5 and 6 cycles, with the first ``in_tready`` after each reset timed
     - 3.681
     - 20, spread 0
   * - odd_gap
     - one idle slot between rows (P = 65), then 65-wide frames with random
       single idle slots, and a frame whose row 6 takes 16,565 slots
     - 22.775
     - 20, spread 0

The figures that sign-off reads come from the workload run. Its goals allow
at most 3.0 cycles per pixel, 24 cycles of latency and no spread
(``signoff/hussar_mgm.limits.toml``).

Unit tests
----------

Each unit test has its own run script, which prints one line per run and a
final count.

.. list-table::
   :header-rows: 1

   * - Script
     - What it drives and checks
     - Result
   * - ``tests/tile/run_tests.sh``
     - One tile against the path formulas, chunk by chunk, for both path
       kinds. Widths 7 and 8 with and without idle slots, with fill vectors
       taken from the tile's own outputs or drawn at random, and with
       abandoned frames, then long runs at widths 3 and 16, and runs with
       extreme costs and penalties. Four-state runs in a second
       simulator drive every input unknown outside its valid cycles, so an
       unmasked read of an unwritten entry shows as X. With ``NETLIST`` set,
       the same bench also runs a synthesized netlist with the PDK's cell
       models.
     - 46 passed, 0 failed (RTL only)
   * - ``tests/row_buffer/run_tests.sh``
     - A walk of every reachable state of the prefetch queue
       (``queue_states.py``), a formal proof of the row buffer's assertions
       with the SRAMs and clock gates stubbed (``row_buffer.sby``), then
       widths 64, 65, 639 and 640 at full rate and with gaps, mixed widths
       and core resets, each for 200,000 slots, compared with a 2,048-chunk
       reference, and four-state runs with the SRAMs starting unknown.
     - 24 passed, 0 failed, with 845 queue states and the proof passed
   * - ``tests/selector/run_tests.sh``
     - The selector alone, 200,000 slots per run, with six styles of path
       costs (uniform, narrow ranges that give many equal sums, only 0 and
       63, all 63, and mixes of these) and with and without gaps between
       slots, checking the minimum sum, the lowest disparity on ties, the
       threshold rule, the outside rule against a column followed from the
       flags, and the flags. Every third threshold equals the minimum or
       the minimum plus one, so that a compare one step late or one step
       early changes results. Four-state runs catch a stage that loads at
       the wrong time.
     - 14 passed, 0 failed
   * - ``tests/config_sync/run_tests.sh``
     - The configuration crossing alone, driven from a modelled 40 ns ring.
       Under a ring reset the held register's bits change one by one around
       the copy edge, with the reset seen by the core at that edge or the
       next, and every ready cycle must show one whole clamped word. The
       update, ring reset and core reset rules are checked from X in four
       states. Every ring update also settles bit by bit, back-to-back
       updates straddle core edges, and no new word may be pending before
       edge 6. ``make config-crossing-fault`` also runs it on the crossing
       without its wait, and ``make config-copy-mutant`` on a copy enable
       stuck at 1, where it must fail on torn or early words alone.
     - 10 passed, 0 failed
   * - ``tests/smoke/run.sh``
     - Two 64 x 8 frames through the whole block, with results from the
       model, as a quick check after an RTL change.
     - passed, 1,024 results

Formal proof
~~~~~~~~~~~~

The proof of the row buffer covers every slot pattern with compute slots at
least three cycles apart, any width, and any ``agg_valid`` pattern. It shows
that every read is aligned to a word, that the read lead never falls below
its bound and is never negative when a slot arrives, that chunks pair into
words, that a full word is written before the next chunk needs its place,
and that the spill register never has to take a second chunk. The engine
returned a proof, not a bounded result.

Equivalence of the placed tile
------------------------------

``make tile-equivalence`` writes the netlist of the placed tile (after the
scan swap and stitch) and proves it equal to the tile's RTL. The scan outputs
are taken off both sides, because the RTL ties them low while the netlist
drives them from the chains, and ``scan_en`` is held at 0. Only a proof
passes. ``make tile-equivalence-fault`` changes the first ``sg13g2_nand2_1``
of the netlist into an ``sg13g2_nor2_1`` and passes only if the check then
finds a difference, which shows that the check can fail. CI runs the first
target. On the released tile's placement the first target proved all 148
compare points equal, and the second found the difference that the changed
gate makes (``runs/checks/03_tile_equivalence.rst``).

Port budgets of the tile
------------------------

Each tile is built to a budget of 6.0 ns outside it on every data port,
counted from the mean clock arrival at its registers
(``constraints/mgm_tile.sdc``). ``make tile-ports`` checks the top's side of
that budget on the routed top at the slow corner, and ``make signoff`` runs
it among the project's own checks. It times the routed tile once to find its
mean clock latency behind the clk pin and its budgets, then the top in the
``func``, ``shift`` and free modes with the tiles' Liberty views. An input's
figure is its latest arrival at the tile pin, and an output's is its earliest
setup required time there plus the tile's 0.3 ns setup uncertainty, each less
the clock arrival at the instance's clk pin and that latency. Every port of
the four instances is judged:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Passes when
   * - data, control and configuration inputs, ``rst_n``
     - ``func``
     - the arrival is at most 6.0 ns
   * - ``scan_en``
     - free (no sign-off mode)
     - the arrival is at most 6.0 ns
   * - ``scan_in``
     - ``shift``
     - the arrival is at most 37.667 ns, the 40 ns shift period less the
       tile's 2.333 ns inside share, and the tile's own paths from
       ``scan_in`` meet that share at 8.333 ns
   * - ``path_kind``
     - all three
     - it has no arrival and is driven by the tie cell of the instance's kind
   * - every output
     - ``func``
     - the required time leaves the tile at least 2.333 ns

By default it reads ``build/hussar_mgm/final`` and the tile's
``build/mgm_tile/final`` and ``build/mgm_tile/views``. You can point it at
another routed top with ``TOP_FINAL``, and at another tile with
``TILE_FINAL`` and ``TILE_VIEWS``. ``TOP_LAYOUT``, ``TOP_SPEF``, ``TOP_SDC``,
``TILE_LAYOUT``, ``TILE_SPEF`` and ``TILE_SDC`` replace single files, and a
layout given as ``.def`` is read with its LEFs. The tables and the full
report, one line a port, go to ``build/tile_ports``.

The check fails on a missing input, a SPEF of another design, an unparsed
table or constraint line, a pin without an arrival or required time where one
is expected, a tile pin whose net has no parasitics, and an instance whose
pins differ from the tile's port list. ``make tile-ports-fault`` delays the
net into ``u_tile_upright/ctl_chunk[0]`` by 2.5 ns
(``tests/faults/late_tile_input.sdc``) and leaves out the tile's SPEF, and
passes only if both runs fail with their messages. The figures of release
1.4's routed top are in ``runs/grade120/03_tile_ports.rst``.

Mutants and coverage
--------------------

Sign-off measures both on the top-level testbench. A mutant is one bit of an
operator, condition, constant or register, inverted or stuck, or a lost
reset. The bench must catch 85% of 30 mutants drawn over all modules and 70%
of 20 drawn in control logic. Coverage must reach 90% of the lines and of the
branches of the RTL. CI runs the mutant check with the bench.

The last mutant run of the top caught 27 of 30 over all modules and 18 of 20
in control logic (``runs/bench/01_mutants.rst``). Four survivors are
unobservable at the ports and one is allowed by the specification, as that
record explains. The tile's whole sign-off run measured 100% of lines and
branches, and caught every mutant over all modules and 85% in control logic
(``runs/mgm_tile/02_signoff.rst``). Two of its three control survivors now
fail stronger runs (``gaps`` and ``core_reset``), which raised the tile's
control figure to 19 of 20 (``runs/bench/02_tile_mutants.rst``). The third,
``kind`` inverted in all four tiles, swaps the left and up roles and the two
diagonal roles, whose paths the specification makes equal, so no result at
the ports changes. The tile's unit testbench in ``tests/tile`` catches it,
and the tile's sign-off configuration now runs that testbench as an extra
bench with six of its cases. With it, the tile's mutant check catches 30 of
30 over all modules and 20 of 20 in control logic, while the top's testbench
alone, which is what binds at a release, still catches 19 of 20 in control
logic (``runs/mgm_tile/03_signoff.rst``).

Line and branch coverage of the RTL by the top-level testbench was 100% and
99.7% in the top's whole sign-off run (``runs/hussar_mgm/04_signoff.rst``),
and 100% and 100% for the tile's own modules
(``runs/mgm_tile/02_signoff.rst``). CI measures it with the bench since the
RTL freeze.

Design review findings
----------------------

Each finding of :doc:`design_review` is held by the tests below.

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
     - Status
   * - 1
     - ``odd_width``, ``wide``, row buffer runs at widths 65 and 639
     - passed
   * - 2
     - ``config_change``
     - passed
   * - 3
     - ``workload`` (3.000 cycles per pixel)
     - passed
   * - 4
     - ``ring_reset``
     - passed
   * - 5
     - ``core_reset``
     - passed
   * - 6
     - ``blanking`` (latency spread 0)
     - passed
   * - 7
     - ``workload``, ``wide``, tile runs with path kind 1
     - passed
   * - 8
     - synthesis counts of the top (``runs/hussar_mgm/05_cells.rst``,
       ``runs/hussar_mgm/01_floorplan.rst``), scan shift simulation
       (``runs/checks/02_closure_checks.rst``)
     - passed, 19,041 standard cells and 6,338 flops, 14 chains
   * - 9
     - the top's routed layout (``runs/hussar_mgm/03_routed.rst``) and its
       congestion map, and the count of free TopMetal1 tracks in
       ``flow/hussar_mgm/pdn_check.tcl``, which stops the layout below 141
     - passed, no gcell edge over its tracks, 295 edges into the router's
       reserve, detailed routing clean. The released top's estimated
       congestion map is ``runs/hussar_mgm/routed_congestion.png``.
   * - R2-1
     - ``phase``, ``core_reset``
     - passed
   * - R2-2
     - ``odd_gap``, ``gaps``, the row buffer's assertions and their proof
     - passed
   * - R2-3
     - ``gaps`` (values and order only)
     - passed
   * - R2-4
     - ``core_reset``
     - passed
   * - R2-5
     - ``ring_reset``
     - passed
   * - 96-bit chunk bus
     - every bit-exact test
     - passed

What is not verified
--------------------

* The timing of the hold-back behind a flush when a ring update has changed
  the pending width. The RTL holds every beat while a start of frame at the
  pending width would be blocked, but the model's hold-back rule looks only
  at the frame's own width. The ring write starts a new stretch of unknown
  timing in the model, so no result is timed across that stall, and no test
  aims at it.
* A last row that is P or more slots long, after which the flush starts at
  once. The model refuses such a stimulus, so no test has one.
* A start of frame in the first of the two extra slots after pixel
  (W - 1, y + 2) of an unfinished frame. The model and the RTL agree on it,
  but no committed test offers that beat in that slot.
* The latency inside rows with random gaps (``gaps`` is untimed) and across
  any pause of unknown length.
* A change of ``in_phase`` without a core reset, which the interface leaves
  undefined.
* Heights above 400 and line periods near the 262,143-slot limit of the
  sequencer's counter.
* The clock-domain crossing, beyond its constraints and the structure that
  sign-off's crossings check passed. The bench runs the two clocks at fixed
  periods from a fixed start, so it sees only the phase relations that those
  periods produce.
* The reset bypass with ``scan_mode`` high beyond one short core reset in
  ``core_reset``. The shift of every chain is simulated by ``tests/scan``
  on the routed netlists, not in the testbench.
* Gate-level simulation with delays. Sign-off's gate-level runs of the
  synthesized and final netlists (22 of 22 at each level) use no cell
  delays.
* Equivalence with ``scan_en`` high. Sign-off proved both levels' netlists
  equal to the RTL with ``scan_en`` and ``scan_mode`` at 0, and the project's
  own check does the same for the placed tile.
* The SRAMs beyond the PDK's functional models.
* The copy of the ring configuration two core cycles early
  (``u_config_sync.copy`` stuck at 1), which the specification allows.

Outside rule tests
------------------

The outside rule of release 1.1 (:doc:`interface`) was first tested on a
patched copy of the sources. Release 1.2 folds the patches into ``rtl/``,
``model/`` and ``tb/``, so the testbench, its models and the cases below are
the project's own, and they equal the locked copies. ``tests/fold/compare.sh``
shows that the fold is exact: it makes release 1.1's patched copy from
commit ``20476c2`` and compares ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` with it file by file (``runs/checks/04_fold.rst``). CI runs
it.

The model applies the rule in its selection. Each expected result
carries bit 18 when the outside rule alone gives code 63 and bit 19 when both
rules do, and each case has an ``outside.hex`` with the number of each and a
flag for a case that is built to fire the rule (``model/README.rst``). The
eleven released cases come out word for word as released. The generator
refuses a case in which the rule changes a result in column 0 or row 0 or one
whose sum is below 96, in which any chosen d exceeds x + y, or which is built
to fire and changes nothing.

The patched testbench prints one line for each frame, with its results, the
results that the rule changed, those where both rules held, and those whose
disparity equals their column (at d = x, the largest that the rule lets
through). At the end it prints ``FIGURE outside_changed``,
``FIGURE outside_both`` and ``FIGURE outside_limit``, and the first pixel
(0, 0) result after each reset. A run fails when its counts differ from the
case's plan (results that a core reset drops are counted from their expected
words), when a case built to fire changes no result, or when a result marked
as changed is pixel (0, 0). Without the model, it also follows the column
from ``out_tuser`` and ``out_tlast`` and fails on any result whose disparity
field, other than 63, exceeds its column.

The twelfth run, ``outside``, holds the review's scenes (64 wide unless
stated):

.. list-table::
   :header-rows: 1

   * - Frame
     - Drives
     - Changed
     - At d = x
   * - 1
     - 64 x 24, a real match at disparity 16 from column 16 eastward beside a
       band whose census is the complement of the right image's, P1 4, P2 39,
       threshold 255
     - 0
     - 0
   * - 2
     - 64 x 8, every left pixel up to column 50 matches the right image's
       column 0, so that d = x in every column from 1 to 47
     - 0
     - 376
   * - 3
     - frame 1 again at threshold 96
     - 0
     - 0
   * - 4
     - a natural pair, threshold 120
     - 0
     - 3
   * - 5, 6
     - the frame of frame 2, cut by a core reset after pixel (19, 5), then
       the first frame after the reset
     - 0
     - 151, 376
   * - 7, 8
     - the same, abandoned after pixel (29, 4), then a new frame
     - 0
     - 121, 376
   * - 9, 10
     - the same with a ring reset in row 3, then the default 640 x 400 frame,
       abandoned after six rows
     - 0
     - 376, 188
   * - 11
     - 640 x 8, the scene of frame 1 at disparity 47
     - 0
     - 0

The model's self-test adds three checks. ``test_outside_select`` applies both
rules to hand-made results. ``test_outside_sweep`` runs 120 frames of
92,160 results (random pairs, shifted pairs, the review's scene at random
disparities, and pairs of two to eight grey levels) at random P1 and P2, and
asserts that column 0 and row 0 never fire, that d <= x + y, and that every
changed result sums to 96 or more. No result of the sweep is changed.
``test_outside_on_ideal_costs`` feeds hand-made costs to the aggregation: a
band at the largest cost that the census allows at every disparity, next to
an exact match at d = 16 from column 16. The rule then fires at column 15
only, in more than ten rows, with sums of 96 or more.

Weaknesses
~~~~~~~~~~

* No case makes the rule act, so the cases at widths 64 and 640 do not fire
  it, and no case is built to fire. The review's scene at both widths, the
  sweep, the searches recorded in ``runs/bench/03_eco_bench.rst`` and the
  annealing search over images that need not be a stereo pair
  (``make eco-search``) found no input on which the chosen d exceeds x. The
  best margin reached was a tie, which the lowest d wins. For the straight paths to let
  d > x win, every cost west of the result must be the census maximum at
  every d <= x, which needs one census code across the right image's band.
  A match next to that band then repeats at every disparity that lands in
  the band, so the diagonal paths cannot single out d > x. The rule fires
  only on the hand-made costs of ``test_outside_on_ideal_costs``.
  With P1 >= P2 the left and up paths never cost less at a d > x than at a
  smaller d, and the census border gives d = 0 a lead in them of about 30 at
  P2 39. The opposed-ramp scene of ``make eco-ramp``, which makes every other
  cost of those paths equal, reached a margin of -4 at P1 63 and P2 39, short
  of the ties that the searches reached only where P1 is 0 or P2 is 1
  (``runs/bench/03_eco_bench.rst``).
* As a result the testbench also passes on the release 1.0 RTL (commit
  ``9dab872``). The testbench checks only the rule's
  limit: 1,967 results of ``outside`` and 215 of the other runs are at
  d = x and would turn to 63 if the column were one lower.
* A column that runs ahead of x changes no result on any stimulus tested,
  because no chosen d exceeds x. A missed restart after end of line, at a
  start of frame or at a core reset is therefore not seen at the ports
  (hand changes of the selector in ``runs/bench/03_eco_bench.rst``). A column
  that falls behind x is seen at once.
* Coverage (100% of lines, 99.7% of branches) and the mutant check (27 of 30,
  18 of 20 in control logic) keep the released bars, with the released
  survivors listed under Mutants and coverage. No mutant of the draw fell in
  the new column logic.
* Release 1.1's ECO clock leaf, a copy of the ``sg13g2_inv_8`` beside it,
  raised the skew over all registers of ``clk`` from 0.344 to 0.487 ns
  (``runs/hussar_mgm/07_eco.rst``). Release 1.2 builds the top again with a
  new tree, so the leaf is gone.

Release 1.2 power changes
-------------------------

The power changes must keep release 1.1's function exactly, and the
testbench cannot see the outside rule, so each change is proved equal to the
fold commit ``1ae235a`` at RTL (``make rtl-equivalence``,
``tests/equivalence/README.rst``). The SRAMs and tiles are black boxes at the
top, and a clock gate is read as the enable of its registers. CI runs the
check. On release 1.2's RTL the tile and every tile module, the selector, the
sequencer, the census feeder, the cost unit and the SRAM wrappers prove
equal, so the tile's two new gates open at every edge where a register
behind them would change, and the selector's column count is untouched
(``runs/checks/05_rtl_equivalence.rst``).

The row buffer's three changes alter its registers and its SRAM pins on
purpose, and ``tests/equivalence/changed.txt`` lists it with its reason, with
the top module's new wiring and with the top. They are covered instead by
the testbench, by the row buffer's unit tests and formal proof (24 of 24),
and by two planted faults that sign-off runs (``row_buffer_read_margin`` and
``row_buffer_low_swap``), with each of which all 12 runs of the testbench
fail. ``make rtl-equivalence-fault`` shows that the equivalence check fails
on a tile gate that loses one term of its enable and on a selector count that
stops at 46.

Weaknesses of these tests:

* The row buffer's unit testbench ties ``slot_first_row`` low, so the read
  skip and the fill hold run only in the top-level testbench, whose frames
  have first rows of widths 64 to 640.
* The proof of the row buffer and of the top module's own text stops at
  their changed ports, so neither is proved equal to the fold. The first-row
  margin of two slots was checked only by the testbench, which fails with no
  margin.
* Up to release 1.3 the four-state simulation of the routed netlists did
  not give known result data. Release 1.4 adds the resets below, its run
  gives 0 of 260 results with unknown data bits. The check was made to fail
  on any such result after the release run, which judged only the control
  outputs and printed the count; the planted fault
  ``fourstate_tile_penalty_unreset`` (one tile penalty flop without its
  reset) gives 260 of 260 unknown and fails it. Up to
  release 1.3, with the routed tiles all 260 results carried unknown data
  bits, where release 1.0 had none, and with the tiles' RTL none do. The
  unknowns start in the tile's penalty registers (``p1_in``, ``p2_in``,
  ``stage_a_p1``, ``stage_a_p2``, ``stage_b_p2``), which have no reset and
  sit behind ``u_penalty_gate``, whose enable compares them with their
  inputs. In path kind 1 the fill selects behind ``u_select_gate`` turn
  unknown too, because its enable compares ``second_stored`` with a minimum
  that is not yet filled. The kit's clock gate and flop models never give
  these flops a clean edge, while the RTL loads them at an edge from 0 to X.
  The circuit is right from any power-up state, because each gate is open
  whenever a register behind it would change, and runs with every flop,
  latch and SRAM word started at random, 0 or 1 give the RTL's results
  (``make fourstate-trace``, ``runs/checks/06_fourstate_trace.rst``). The
  check passes, because it judges the control outputs, which stay known.
  Resets on the penalty registers of the tile and of the cost unit, with
  ``second_stored`` clocked without the gate, removed the unknowns in a
  trial (``runs/checks/06_fourstate_trace.rst``), and release 1.4 makes
  these changes in ``rtl/``.
* Gates in front of the row buffer's slot and word registers were tried and
  withdrawn. The top-level testbench passed with them, but the row buffer's
  unit tests failed in the simulator used by sign-off and passed in Icarus,
  and the cause was not found. The tile's two new gates pass the top-level
  and tile testbenches in both simulators and sign-off's gate-level runs.

Release 1.3 threshold rule
--------------------------

The threshold rule of release 1.3 (:doc:`interface`) is tested on a patched
copy of the sources, because the sources on main stay those of release 1.2,
which ``make layout`` rebuilds as the ECO's start. ``eco/apply.sh`` applies
the three patches in ``eco/`` to a copy in ``build/eco/src`` and generates
the cases there with the patched model. The testbench, its models and the
cases on main still equal the locked copies.

The patched model marks each result that the new rule alone changes, and
each case's plan gives their number. The patched testbench counts them,
prints ``FIGURE threshold_changed``, and fails a run whose count differs
from its plan or which is planned to change results and changes none. Nine
runs, the workload among them, never reach their threshold and are planned
at zero, which they pass. The patched generator adds frames to
``config_change`` whose first results after a core reset and after a reset in
test mode have a minimum equal to the threshold, a condition that no locked
case holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Planned and counted on the patched RTL
     - On release 1.2's RTL
   * - ``config_change``
     - 265 (204 in the locked frames)
     - fails
   * - ``ring_reset``
     - 1
     - fails
   * - ``outside``
     - 280
     - fails
   * - the other nine
     - 0
     - pass

``make eco-bench-released`` passes only when the patched testbench fails on
release 1.2's RTL, each failed run with a count that differs from its plan,
and CI runs it (``runs/bench/04_threshold_bench.rst``). Sign-off's
equivalence check proves the patched top's netlist equal to the patched RTL's
own synthesis, and its frozen check holds every cell, the clock tree and the
masks from Via3 up to release 1.2's layout.

The scan and floorplan checks hold every spare cell to the spare rule. A
spare named in the ECO's list must drive a load from an input driven by
logic, and every other spare must be tied and unloaded. The patched top's
scan check traces the chains of the ECO's start netlist and requires the
same chains, flop for flop, in the patched netlist. Planted faults with a
loaded spare gate, an untied spare gate and a listed spare left tied make
the checks fail (``tests/scan/README.rst``).

Weaknesses of these tests:

* The bound of 212 on the minimum is argued in :doc:`interface` and checked
  on the cases and 60 random frames of the patched model, where the largest
  minimum was 106. No case reaches a threshold near 212.
* No first result after a ring reset has a minimum equal to the threshold.
* The patched copy's coverage and mutant runs are those of sign-off's runs
  of ``signoff/hussar_mgm_eco.toml``. No mutant aims at the threshold compare
  in particular.

Release 1.4 120 MHz grade
-------------------------

Release 1.4 folds release 1.3's patches into ``rtl/``, ``model/``, ``tb/``
and the case generator (commit ``d405692``), so the sources on main are
release 1.3's function and ``tb/`` and ``tests/cases/`` equal the locked
files. ``tests/fold/compare.sh`` (CI step ``fold_compare``) makes release
1.3's patched copy from commit ``a98a4c4`` and finds all 18, 4, 3 and 36
files of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` equal. The bench
passes 12 of 12 on the fold, with the threshold counts of their plans (265,
1, 280 and nine at 0).

The RTL changes after the fold, each held by a test or a proof:

* The resets that the four-state trace called for
  (``runs/checks/06_fourstate_trace.rst``): the tile's penalty registers and
  the cost unit's ``cfg_p1`` and ``cfg_p2`` reset to 0, and the tile's
  ``second_stored`` loads on every edge. ``make rtl-equivalence`` proves the
  tile as a whole equal to the fold from reset, and lists ``mgm_tile``,
  ``mgm_cost_unit`` and ``top`` as changed in these registers alone: a unit
  listed in ``tests/equivalence/changed.txt`` passes only when every point
  that differs is one that it names. ``make fourstate`` with the routed
  tiles now reports 0 of 260 results with unknown data bits.
* The row buffer selects each entry pair bit by bit in kit multiplexers
  (``sg13g2_mux2_1``), so that the layout can hold them beside each SRAM's
  pins with its capture flops. Its cycles are unchanged, and ``make
  rtl-equivalence`` proves ``mgm_row_buffer`` equal to the fold directly.

No test at the block's ports fires the outside rule, so the proof is its
guard. The planted fault ``tests/equivalence/cases/fault_outside_term.patch``
drops the outside term from the selector's result, and ``make
rtl-equivalence-outside-fault`` (in CI) passes only when the proof then fails
at ``mgm_selector``; it did. The selector's unit testbench fires the rule at
the selector's own ports, on drawn path costs, and fails 12 of its 14 runs
on the same fault (``runs/bench/05_threshold_early.rst``).
No timing fix of release 1.4 moved a register, so no retimed unit needed a
reference with its moved registers added.

The planted mutant ``tests/faults/threshold_compare.patch`` turns the
threshold compare back into release 1.2's (``best_cost >`` the threshold).
``make threshold-mutant`` (in CI) runs the locked bench on it and passes only
when runs fail with a threshold count that differs from their plan:
``config_change``, ``ring_reset`` and ``outside`` fail, and the nine runs
planned at 0 pass. This covers the weakness that no mutant aimed at the
threshold compare.

The planted mutant ``tests/faults/threshold_early.patch`` makes the compare
fire one step early (``best_cost + 1 >=`` the threshold), so a result whose
minimum is one below its threshold also becomes code 63. The locked bench
passes all 12 runs on it, because no locked case has such a result. The
selector's unit testbench catches it in all 14 runs, with every error at a
minimum one below the threshold. ``make threshold-mutant-early`` (in CI)
passes only when the unit testbench passes on ``rtl/`` and fails in that way
on the mutant (``runs/bench/05_threshold_early.rst``).

Weaknesses of these tests:

* The bound of 212 on the minimum is still checked only on the cases and 60
  random frames of the model, and no first result after a ring reset has a
  minimum equal to the threshold.
* The locked bench catches a threshold compare that fires one step late,
  but not one that fires one step early, because no locked case has a
  result whose minimum is one below its threshold. The selector's unit
  testbench covers that direction (``make threshold-mutant-early``), at the
  selector's ports only.
* The selector's unit testbench still followed release 1.0's rules, without
  the outside rule and with code 63 only above the threshold, until it was
  brought up to date with the early mutant. On the release 1.4 RTL it had
  failed all 14 runs.
* Inverted compares (``<``, ``<=``) were not planted.

Release 1.5 outline
-------------------

Release 1.5 keeps the RTL, the testbench and the tile of release 1.4, so the
function checks of release 1.4 stand as they are. The new checks judge the
layout in the smaller outline:

* ``make tile-released`` (in CI) holds the routed tile to release 1.4's DEF
  by its SHA-256, and fails on a changed or missing DEF.
* The floorplan check holds the die to at most 4,040.00 by 2,020.00 um and
  the utilization to 65 to 75%, and the top's sign-off configuration bounds
  the die area by 8,160,800 um2 as a goal.
* The grid check counts TopMetal1 wires at the layer's 3.28 um pitch over
  each inner SRAM and tile against the 150 that cross it. On release 1.4's
  floorplan it failed both for its 2.28 um tracks and, on tracks at the true
  pitch, for 86% of the wires taken (``tests/faults/grid_check_release14.tcl``).
* ``make tile-ports`` and ``make detours-top`` run among the own checks of
  ``make signoff``.

Weaknesses of these checks:

* ``make tile-ports`` judges setup at the slow corner alone, on the
  flow's or sign-off's SPEF as given. The tiles' hold budget (0.0 ns
  minimum) is not measured, and ``scan_in`` is judged in the flow's free
  mode, which no sign-off mode times.
* The detour report is a report, not a gate: a net routed round a tile
  passes it.
* The grid check's planted failures need a release 1.4 floorplan database,
  which only a build of ``bd1bba1`` makes, so they are not in CI.

Release 1.6 configuration crossing
----------------------------------

Zero-delay simulation cannot tear the configuration copy, so the crossing's
unit testbench models the tear at its inputs (``runs/bench/06_config_crossing.rst``).
The top-level testbench, the four-state run and the scan shift run on the
new RTL and netlist as before.

Weaknesses of these tests:

* The tear is a model of bits settling one at a time, not a simulation of
  metastability in the layout.
* A ring reset seen two edges after the tear (``LATE_EDGES=2``) still gives
  a torn pending word for one cycle. The half-period bound on the ring
  reset's path excludes that case, so the default run leaves it out.
* A copy that is not cleared while the ring reset lasts is not told apart
  from the design at the crossing's ports.
* The top's mutant run keeps one survivor in the crossing: the copy's load
  enable held at 1 (``u_config_sync.copy``, survivor 97 of the release 1.6
  run). The top-level testbench drives neither a tear nor two updates one
  ring cycle apart, so nothing changes at the block's ports. The unit
  testbench catches it (``make config-copy-mutant``, in CI).
* The spread of 4 ns over which an update's bits reach the copy is assumed,
  not taken from the constraints.
* Frames are not run in the unit testbench, and a toggle synchronizer that
  resolves late is not modelled.

Release 1.7 antenna diodes
--------------------------

Release 1.7 keeps the RTL, the testbench and the tile of release 1.6 and
changes only the top's layout: diodes beside the SRAM inputs, diodes given
again after the routing repairs, and a 30% margin on the router's antenna
ratios (``runs/release17/01_antennas.rst``). The stricter antenna deck on
the GDS judges the result, as before, and ``make antenna-strict-near`` lists
the gates below its limit.

``make diodes-top``, one of the own checks of ``make signoff``, counts the
diodes on the routed database: every tile and SRAM input that no tie cell
drives must have one on its net, and every gate on a tile's output one
within 20 um. ``make diodes-fault`` removes the diode of one live SRAM input
and must fail. On release 1.6's routed top the check fails at 1,110 pins.

Weaknesses of these checks:

* Tied inputs are left out of the count. Their nets are short, and the deck
  reads at most 131.6 on any gate inside an SRAM on the release 1.7 top, but
  no diode protects them.
* The margin is judged by the router's count. On release 1.6's top that
  count and the deck's agreed to 0.1; where they part, only the deck's run
  on the GDS shows it.
* The deck takes over 20 minutes on the top, so it runs in ``make signoff``
  and not in CI, and ``make diodes-fault`` needs a routed top, so it is not
  in CI either.
