Release 1.3 testbench on the patched copy
=========================================

Release 1.3 sends code 63 when a result's minimum is at or above the
threshold, where release 1.2 sends it only above. The change is kept as three
patches, which ``eco/apply.sh`` applies to a copy of the released sources in
``build/eco/src`` before it regenerates the cases there:

* ``eco/01_rtl.patch`` turns the selector's threshold compare from ``>`` to
  ``>=``.
* ``eco/02_model.patch`` makes the model's ``select`` follow it and marks
  every result that the new rule alone changes in bit 55 of its expected word
  (the beat field narrows to [54:36]). Each case's ``outside.hex`` gets a
  second word with the number of marked results.
* ``eco/03_bench.patch`` counts the marked results that arrive as code 63 and
  prints them as ``FIGURE threshold_changed``. A run fails when the count
  differs from the plan, when a case planned to change results changes none,
  and when the plan has no second word.

Every figure below comes from commit ``0fd5dee``, run from the project root
with ``make eco-bench`` (patched RTL, ``build/eco/bench``) and
``make eco-bench-released`` (released RTL, ``build/eco/bench_released``).

Model counts
------------

A short script, not committed, ran the patched model on the locked stimuli in
``tests/cases``. It reproduced every ``stim.hex`` exactly, and the expected
words differed from the locked ones only in the results that the rule changes.
The patched cases add frames to ``config_change`` (see below), so its plan
grows from 204 to 265.

.. list-table::
   :header-rows: 1

   * - Case
     - Locked stimulus
     - Patched plan
     - Where
   * - workload, odd_width, wide, blanking, core_reset, framing, gaps,
       phase, odd_gap
     - 0
     - 0
     -
   * - config_change
     - 204
     - 265
     - 198 at threshold 0, 5 at threshold 30, 1 at threshold 140 (the patch
       that sums to 140), and 61 in the added frames at threshold 16
   * - ring_reset
     - 1
     - 1
     - first frame, threshold 60
   * - outside
     - 280
     - 280
     - the band scene at threshold 96, columns 2 to 15 of rows 2 to 21,
       where the minimum is exactly 96

In the patched copy ``python3 model/test_model.py`` passed 17 checks, three
of them new: the ``>=`` select, the mark against a direct comparison of both
rules, and even minimums of at most 212 over 60 random frames (the largest was
106). ``python3 model/gen_cases.py --check`` passed there too, with 12 tests
and about 239,290 cycles.

First result after a reset
--------------------------

No locked case has a first result after a reset whose minimum equals the
threshold. The first results after core resets are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Reset
     - Minimum at pixel (0, 0)
     - Threshold
   * - core_reset
     - core, core, core in test mode
     - 0, 20, 8
     - 170
   * - phase
     - three core resets
     - 24, 24, 16
     - 200
   * - outside
     - core
     - 0
     - 120

The first results after the initial reset have minimums from 4 to 32 at
thresholds from 60 to 255, and those after a ring reset have the default
threshold of 200.

The patched generator therefore sends one more pair at the end of
``config_change``, after its locked frames, with the threshold set to the
minimum of the pair's pixel (0, 0). The pair is sent after a core reset in
mid-row and after a core reset in test mode. It was first added as a
thirteenth run, which sign-off's design check refuses::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)

On the patched RTL both first results come out as code 63::

   config_change: cycle 17059 first result after the core reset, pixel (0, 0) tdata 103f (disparity 63, cost 16) tuser 1 tlast 0, minimum at the threshold
   config_change: cycle 19432 first result after the core reset, pixel (0, 0) tdata 103f (disparity 63, cost 16) tuser 1 tlast 0, minimum at the threshold
   config_change: threshold rule changed 265 results (0 more dropped by core resets, 265 planned), 2 first results after resets at the threshold

Patched and released RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Planned
     - Patched RTL
     - threshold_changed
     - Released RTL
     - threshold_changed
   * - workload
     - 0
     - pass
     - 0
     - pass
     - 0
   * - odd_width
     - 0
     - pass
     - 0
     - pass
     - 0
   * - wide
     - 0
     - pass
     - 0
     - pass
     - 0
   * - blanking
     - 0
     - pass
     - 0
     - pass
     - 0
   * - config_change
     - 265
     - pass
     - 265
     - fail
     - 0
   * - ring_reset
     - 1
     - pass
     - 1
     - fail
     - 0
   * - core_reset
     - 0
     - pass
     - 0
     - pass
     - 0
   * - framing
     - 0
     - pass
     - 0
     - pass
     - 0
   * - gaps
     - 0
     - pass
     - 0
     - pass
     - 0
   * - phase
     - 0
     - pass
     - 0
     - pass
     - 0
   * - odd_gap
     - 0
     - pass
     - 0
     - pass
     - 0
   * - outside
     - 280
     - pass
     - 280
     - fail
     - 0

The patched RTL passed 12 of 12 runs in 3.5 s. On the released RTL the three
planned runs failed and the nine others passed. config_change and outside
stopped at their tenth mismatch, and ring_reset ran to its end with one. The target then passed, because every failed run reported a threshold
count that differs from its plan::

   ERROR ring_reset cycle 1262: result 217: got tdata 3c01 (disparity 1, cost 60) tuser 0 tlast 0, expected tdata 3c3f (disparity 63, cost 60) tuser 0 tlast 0
   ERROR ring_reset: the threshold rule counts differ from the case's plan
   ERROR ring_reset: the case plans 1 results changed by the threshold rule, and none was changed
   9 passed, 3 failed
   eco-bench-released: the patched bench failed on the released RTL in these runs:

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``make eco-bench-released RELEASED_RTL=...`` with the patched RTL
     - target failed, "the patched bench did not fail on the released RTL"
       (12 passed, 0 failed)
   * - one disparity bit of workload's result 100 flipped in the copy's
       ``expect.hex``, then ``make eco-bench-released``
     - target failed, "workload failed without a threshold count error"
   * - workload's ``outside.hex`` cut to its first word, run with ``+cases``
       pointing at a copy of the cases
     - run failed, "the case's plan has no threshold word"
   * - the generator's minimum check given minimums of 30, 31 and 214
     - 30 accepted, 31 and 214 refused

Sign-off
--------

``signoff run signoff/hussar_mgm.toml --only lock --out build/signoff/lock``
passed the lock with 3 of 3 items on the released files, which this change
leaves as they are, and ``python3 model/gen_cases.py --check`` passed on them
(12 tests, about 234,114 cycles).

The patched copy was run through sign-off with a configuration under
``build/`` that is not committed. It equals ``signoff/hussar_mgm.toml`` apart
from ``design = "build/eco/design.json"``, and was run with
``--only lock,design,bench --out build/signoff/eco_function``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 12 s
   SIGNOFF PARTIAL hussar_mgm (not signed off): 3 passed; not run: coverage, mutants, ...

Its bench logs show ``threshold_changed`` 265, 1 and 280 for config_change,
ring_reset and outside, and 0 for the other nine runs.

Not met or not checked
----------------------

* On the released RTL config_change and outside stop at their tenth
  mismatch, so their counts are those seen before the stop, and
  config_change's added frames are not reached there.
* No first result after a ring reset lies at the threshold.
* The bound of 212 is checked on the cases and on random frames only, and no
  scene comes near it.
* Coverage, mutants, synthesis, layout, equivalence and gate-level runs of the
  patched RTL were not made.
