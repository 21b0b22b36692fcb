Release 1.1 testbench on the patched copy
=========================================

The patched testbench was run with ``make eco-bench`` on the patched RTL in
``build/eco/src``, once more with ``make eco-bench-released`` on the released
1.0 RTL with the same patched cases, and through sign-off with
``signoff run signoff/hussar_mgm_eco.toml --only design,bench,coverage,mutants``.
The patches were ``eco/01_rtl.patch`` (the outside rule in the selector),
``eco/02_model.patch`` and ``eco/03_bench.patch``.

Patched RTL
-----------

Every run passed. No run changed a result by the outside rule, because no
case makes the chosen disparity exceed the column (see below). The last column
counts the results whose disparity equals their column, which a column one
lower than x would turn into code 63.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Changed by the rule
     - Both rules
     - At d = x
     - Time (s)
   * - workload
     - pass
     - 0
     - 0
     - 21
     - 0.3
   * - odd_width
     - pass
     - 0
     - 0
     - 14
     - 0.1
   * - wide
     - pass
     - 0
     - 0
     - 6
     - 0.8
   * - blanking
     - pass
     - 0
     - 0
     - 29
     - 0.2
   * - config_change
     - pass
     - 0
     - 0
     - 31
     - 0.3
   * - ring_reset
     - pass
     - 0
     - 0
     - 25
     - 0.6
   * - core_reset
     - pass
     - 0
     - 0
     - 2
     - 0.2
   * - framing
     - pass
     - 0
     - 0
     - 41
     - 0.2
   * - gaps
     - pass
     - 0
     - 0
     - 15
     - 0.3
   * - phase
     - pass
     - 0
     - 0
     - 20
     - 0.2
   * - odd_gap
     - pass
     - 0
     - 0
     - 11
     - 3.0
   * - outside
     - pass
     - 0
     - 0
     - 1,967
     - 1.2

The runs took 7.6 s together, after a build of about 25 s. In sign-off the
bench group took 49.5 s with its build, and every run ended in BENCH PASS.
The ``outside`` run printed its three first results after a reset, all
pixel (0, 0) with disparity 0::

   outside: cycle 611 first result after the initial reset, pixel (0, 0) tdata 2000 (disparity 0, cost 32) tuser 1 tlast 0
   outside: cycle 14483 first result after the core reset, pixel (0, 0) tdata 0000 (disparity 0, cost 0) tuser 1 tlast 0
   outside: cycle 23786 first result after the ring reset, pixel (0, 0) tdata 0000 (disparity 0, cost 0) tuser 1 tlast 0
   outside: outside rule changed 0 results (0 more dropped by core resets, 0 planned), both rules held on 0 (0 dropped, 0 planned), 3 first results after resets unchanged

Released RTL
------------

``make eco-bench-released`` must pass only when the patched testbench fails on
the 1.0 RTL. It failed, because every run passed::

   outside        PASS    1.2 s outside_changed=0 outside_both=0 outside_limit=1967 ...
   12 passed, 0 failed
   eco-bench-released: the patched bench passed on the released RTL

The cause is that no case makes the rule act, so both RTL versions give the
same results on every case. The review's scene (a real match at disparity D
from column D eastward, a band west of it whose census is the complement of
the right image's at every disparity, P2 39) was built at widths 64 (D = 16)
and 640 (D = 47), and the model chose d <= x on every result. The model's
sweep of 120 frames found no change either. A further search, whose scripts
were not committed, ran 58,162 frames of 64 columns and 12 to 32 rows
(78,292,480 results) of random pairs, shifted pairs, staircases, pairs of few
grey levels and variants of the review's scene with noise, at P1 from 0 to 63
and P2 from 8 to 39. No result was changed. The best margin, the lowest sum at
d <= x less the lowest sum at d > x, was 0, a tie that the lowest d wins, and
only at P1 0. Local searches that changed single pixels of the scene to raise
that margin stopped at 0 (P1 0) and -4 (P1 1).

``make eco-search`` (``eco/search_outside.py``) then annealed left and right
images that need not be a stereo pair, pixel by pixel in 3 to 16 grey levels,
together with P1 and P2, to raise the same margin at any pixel of frames of
10 to 14 columns and 9 to 12 rows. Four seeds ran for 1,200 s each (40,888
to 67,746 steps). Every seed stopped at a margin of 0, a tie, three of them
at P1 0 and P2 1 and one at P1 63 and P2 1::

   search: 56806 steps, best margin 0 at (3, 4), P1 0, P2 1
   search: 40888 steps, best margin 0 at (3, 7), P1 0, P2 1
   search: 67746 steps, best margin 0 at (2, 4), P1 0, P2 1
   search: 53261 steps, best margin 0 at (3, 6), P1 63, P2 1

With hand-made costs the rule does fire (``test_outside_on_ideal_costs`` in
the model): a band at the largest cost that the census allows at every
disparity, next to an exact match at d = 16. A stereo pair cannot give both.
The band needs one census code across the right image's band, and the left
image's copy of that band then matches at every disparity that lands in it,
so nothing singles out d > x.

Opposed-ramp scenes
-------------------

``make eco-ramp`` (``eco/ramp_scene.py``) builds the scene that the two
arguments below leave as the only candidate, and measures how near it comes.

*The left and up paths.* With P1 >= P2 the neighbour terms of T never fall
below m + P2, so T(d) = min(L_q(d), m + P2) - m rises with L_q(d). By
induction over the pixels in raster order, at every pixel of column x and for
every D > x, these paths cost no less at D than at any smaller d: C is 24 at D,
the most that any d costs, and both predecessors lie in columns up to x, where
the same order holds by induction. The script checks this on every pixel of
every scene and fails on a violation. At P1 0 and 4 the order does not hold,
and the check fails, as it must.

*The census border.* A neighbour outside the image reads as equal, so its bit
is 0 in both codes. In column 0 the only inside disparity, d = 0, therefore
costs at most 14, and in column 1 d = 0 and 1 cost at most 19, where every
d > x costs 24. In each row these give d = 0 a lead in the left and up paths
that no cost can take back, since no d costs more than 24. In the scenes it
settles at 30 of the 39 that P2 allows.

The scene makes every cost of the left and up paths 24 apart from the border:
in columns 0 to x + 2 the right image is the ramp -3 col + row, whose census
is one code, and the left image the opposite ramp, whose census is its
complement. East of that band the right image is texture and the left image
copies it at D = x + 1, so the diagonal paths bring a real match at D from the
rows above. Every column's best row, at P1 63 and P2 39::

   ramp: column 4, 238 rows, D 5: best margin -18 at row 26, inside winner d = 0
   ramp: column 6, 232 rows, D 7: best margin -12 at row 21, inside winner d = 0
   ramp: column 8, 226 rows, D 9: best margin -4 at row 26, inside winner d = 0
   ramp: column 10, 220 rows, D 11: best margin -6 at row 29, inside winner d = 6
   ramp: column 12, 214 rows, D 13: best margin -16 at row 27, inside winner d = 6
   ramp: column 16, 202 rows, D 17: best margin -26 at row 27, inside winner d = 6
   ramp: column 20, 190 rows, D 21: best margin -28 at row 27, inside winner d = 6
   ramp: best margin -4 at (8, 26), P1 63, P2 39
   ramp: d           0   1   2   3   4   5   6   7   8   9
   ramp: left       24  36  47  48  49  50  51  52  53  54
   ramp: upright    52  44  40  34  31  27  25  24  24  24
   ramp: sum       152 160 174 164 160 154 152 152 154 156
   ramp: straight paths never favour d > x, checked on 7 scenes

At the best case the left and up paths hold d = 0 30 below D, and the
diagonal paths hold D 28 below d = 0, one step short. Near x they do not help
at all: the left image's copy of the band matches D and every d from the
column's distance to the band up to x alike, so only columns beyond 2x + 2
single out D, while the west border pulls the diagonal paths towards d = 0.
A small target column loses to d = 0, a large one to the middle disparities.
At P1 0 every cost of the scene's first rows is equal, and the best is a tie
at every column from 6 on. Four annealing runs of 900 s (about 5,500 steps
each, scripts not committed) changed single pixels of the column-8 scene at
P1 63 and P2 39, with textures of seeds 1 to 4, and none raised its margin
(-10, -4, -6 and -4). No scene has fired the rule, and none is known that can.

Column logic
------------

To see what the testbench can still catch in the new logic, six changes of
the patched selector were run by hand with the patched testbench. These
copies were not committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs failing
     - Seen
   * - ``best_disparity >= column``
     - 12 of 12
     - yes, every result at d = x turns to 63
   * - the column never counts up
     - 12 of 12
     - yes
   * - the column counts by 2 (wraps at 64)
     - 12 of 12
     - yes
   * - no saturation at 63 (wraps at 64)
     - 6 of 12, the runs with rows wider than 64
     - yes
   * - no restart after end of line
     - 0 of 12
     - no, the column only runs ahead of x
   * - no restart at a start of frame
     - 0 of 12
     - no, the column only runs ahead of x

A column that runs ahead of x can only stop the rule from acting, and the
rule never acts on these cases, so neither missing restart is seen at the
ports. The restart at a core reset is not seen either, because the first
result after a core reset always carries a start of frame.

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 64 s
   lines: 100 % (at least 90), 811 of 811 covered
   branches: 99.669 % (at least 90), 301 of 302 covered; not mgm_sequencer.sv:394 (else)
   PASS  mutants      2 of 2 items passed, 432 s
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Both keep the released bars. The uncovered branch and the five survivors are
those of the released top (``01_mutants.rst``): ``u_census_feeder.view_left``
bit 187, ``u_sequencer.extra_compute``, ``u_tile_upleft.stage_b_chunk`` bit 2,
``u_config_sync.copy`` and ``update && !flush_active`` in ``arming``. No
mutant of this draw fell in the new column logic.

Not met or not checked
----------------------

* No case fires the outside rule at width 64 or 640, so no case is built to
  fire, and the patched testbench does not fail on the 1.0 RTL.
* The restarts of the column after end of line, at a start of frame and at a
  core reset are not seen at the ports.
* Mutants were drawn once, with the default seed.
