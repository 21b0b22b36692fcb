Mutant survivors of the tile
============================

The tile is tested where it stands, through the top-level testbench, and each
mutant is placed in all four copies at once. The mutant check of its sign-off
configuration (``signoff run signoff/mgm_tile.toml --only bench,mutants``, run
``tmut_0``) caught every mutant drawn over all modules but left three of the
20 in control logic. Two now fail a run of the bench. The third cannot be seen
at the ports of the top.

.. code-block:: text

   tmut_0  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   tmut_2  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   tmut_2  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)

Tests added
-----------

``stage_b_valid`` stuck at 1 in the enable of ``w_minimum`` lets stage B
update the W minimum in idle cycles too. After the last chunk of a slot the
cost broadcast holds chunk 2, while stage K already reads the upper
predecessor of the next slot, which is selected a cycle ahead. The idle
cycles therefore offer the old pixel's chunk 2 costs with the next pixel's
predecessor. That value is lower than the true minimum only where the pixel
matches best at a disparity of 32 or more and its upper right neighbour agrees
with it better than its upper neighbour. It changes m of the next pixel only
where the left neighbour disagrees as well. The random pairs sit at
disparities 3 to 8 with boxes up to 40, so no run met all three conditions.
The ``gaps`` case now ends with a 64 x 8 frame of diagonal bands at
disparities 40 and 6, six pixels wide and edged along x + y, with P1 10, P2 8
and one idle slot before every pixel except the first of each row. Every
pixel on the lower edge of a near band then has that neighbourhood. The
mutant fails with::

   ERROR gaps cycle 9449: result 2217: got tdata 1628 (disparity 40, cost 22) tuser 0 tlast 0, expected tdata 1428 (disparity 40, cost 20) tuser 0 tlast 0

``cost_valid_in`` never reset makes no difference in normal operation. The
reset synchronizer holds the core reset for at least two clock edges after
``rst_n`` rises, and the cost unit clears ``cost_valid`` under the same reset,
so the flop has sampled 0 by the release. With ``scan_mode`` high the
synchronizer passes ``rst_n`` through, and a reset can start and end between
two edges. The mutant then keeps a valid from the middle of a slot, every
tile sends one extra chunk, and each row buffer pairs the chunks one position
off from then on. CORE_RESET events now carry a test-mode bit, for which the
testbench raises ``scan_mode``, pulses ``rst_n`` low for 40% of a cycle just
after a rising edge and holds ``scan_mode`` for four more cycles while the
synchronizers refill. The ``core_reset`` case ends with a frame broken off at
pixel (20, 4), while the tiles compute row 2, such a reset, and a whole frame.
The first ``in_tready`` after a test-mode reset is not timed, because no edge
samples the reset low. The mutant fails on row 1 of the frame after the
reset::

   ERROR core_reset cycle 7393: result 1969: got tdata 1c00 (disparity 0, cost 28) tuser 0 tlast 0, expected tdata 0000 (disparity 0, cost 0) tuser 0 tlast 0

Survivor left
-------------

``kind`` inverted swaps the roles of all four copies. The left and up tiles
then run the diagonal recursion on their own row buffers, and the diagonal
tiles run the left and up recursion. The left and up paths are equal, the two
diagonals are equal, and the selector only adds the four paths, so S(d) stays
twice the straight path plus twice the diagonal one. ``agg_valid`` and the row
buffers do not depend on the role. During a reset and in the cycle after it
the flop disagrees with its new role too, but stage B is not valid then and
nothing is written. No input sequence shows the mutant at the ports of the
top.

A check of each tile's own ``agg_data`` against per-chunk path sums from the
model caught it in every run. It was taken out again, because the sign-off
design check rejects a testbench that reaches inside ``dut``, and the top's
mutant check could not build it against its flattened netlist:

.. code-block:: text

   fail bench/inside: 8 places where the bench reaches inside the design: tb/hussar_mgm_tb.sv:84 dut.u_tile_left, ...
   %Error: tb/hussar_mgm_tb.sv:84:29: Can't find definition of 'u_tile_left' in dotted scope/variable: 'dut.u_tile_left'

The tile unit test (``tests/tile/run_tests.sh``) has its own reference for
each path kind. It failed on this mutant in all four cases tried (path kind 0
and 1, with and without gaps), first at ``slot 1 (x=1, y=0) chunk 0`` with
path kind 0, but sign-off does not run it as the tile's bench.

The three mutants were written into copies of ``rtl/mgm_tile.sv`` in the build
folder and run with ``tests/run_bench.sh``. Those copies were not committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Tile mutants over all modules
     - 30 of 30 (``tmut_0``)
     - 30 of 30 (``tmut_2``)
   * - Tile mutants in control logic
     - 17 of 20, 85% (``tmut_0``)
     - 19 of 20, 95% (``tmut_2``)
   * - Top mutants over all modules
     - 27 of 30 (``01_mutants.rst``)
     - 27 of 30 (``tmut_top_2``)
   * - Top mutants in control logic
     - 18 of 20 (``01_mutants.rst``)
     - 18 of 20 (``tmut_top_2``)
   * - Testbench runs, all passing
     - 11
     - 11
   * - Simulated cycles of all runs
     - 286,687
     - 292,483
   * - Wall time of the 11 runs in sign-off's bench check
     - 5.8 s
     - 6.2 s

The top's survivors are those of ``01_mutants.rst``. The tile's mutant check
took 124 s and the top's 6 minutes, each on four cores. Coverage, gate-level
simulation and the rest of the tile's sign-off were not run again, so the
test-mode reset has not been simulated on a netlist.
