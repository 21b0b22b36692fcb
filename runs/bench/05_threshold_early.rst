Threshold compare in both directions
====================================

The selector sends code 63 when a result's minimum is at or above its
threshold (release 1.3's rule). A compare can miss that rule by one step in
either direction, and one planted mutant now stands for each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Compare in ``rtl/mgm_selector.sv``
     - Wrong results
     - Caught by
     - Target
   * - ``tests/faults/threshold_compare.patch``, one step late
     - ``best_cost >`` the threshold
     - minimum at the threshold
     - the locked bench, with threshold count errors
     - ``make threshold-mutant``
   * - ``tests/faults/threshold_early.patch``, one step early
     - ``best_cost + 9'd1 >=`` the threshold
     - minimum one below the threshold
     - the selector's unit testbench
     - ``make threshold-mutant-early``

The early mutant's sum is nine bits wide, so it never wraps, and at
threshold 0 it agrees with the RTL. Every figure below was run in the work
tree on commit ``c97b859`` with this change.

Locked bench on the early mutant
--------------------------------

The locked bench (``tb/hussar_mgm_tb.sv`` and the twelve locked cases) was
run on a copy of the RTL with the early patch in
``build/mutant_threshold_early``. It passed every run::

   building the bench with 18 RTL files
   built in 9.8 s
   config_change  PASS    0.4 s ... threshold_changed=265 ...
   ring_reset     PASS    0.5 s ... threshold_changed=1 ...
   outside        PASS    0.8 s ... threshold_changed=280 ...
   runs took 6.3 s
   12 passed, 0 failed

No locked case has a result whose minimum is one below its threshold, so the
mutant changes no result there. The planned results at the threshold still
come out as code 63, and their counts match the plans. The locked files were
left as they are.

Selector unit testbench
-----------------------

``tests/selector/tb_mgm_selector.sv`` still followed the first selector's
rules: code 63 only above the threshold, and no outside rule. On the release
1.4 RTL it failed all 14 runs (``SLOTS=2000``), on results that the RTL
sends as code 63 and the testbench did not expect. It was brought up to date
as follows:

* The reference applies the threshold with ``>=`` and the outside rule, with
  the column followed from ``slot_sof`` and ``slot_eol`` as the RTL counts it
  (restart on start of frame and after end of line, stop at 63).
* The threshold is drawn after the minimum. Two draws in nine put it on the
  minimum, one on the minimum plus one, and the rest at 0, 255 or at random.
* Each run counts the results whose minimum is at the threshold and one
  below it, without the outside rule, and fails if either count is 0. An
  error on such a result names it (``minimum 128 one below the threshold``).
* The reset is asserted just after time 0. A reset already low at time 0
  gave the column count no edge in Verilator's random start, and
  ``style0_g0`` and ``style0_g1`` failed once each early in the run.

``run_tests.sh`` takes ``SELECTOR_RTL``, ``BUILD_DIR`` and
``FOUR_STATE_SLOTS`` (slots of the two Icarus runs, 20,000 by default).

.. list-table::
   :header-rows: 1

   * - Selector
     - Before
     - After
   * - ``rtl/``, 200,000 slots (Icarus 20,000)
     - 0 passed, 14 failed (at 2,000 slots)
     - 14 passed, 0 failed, 76 s
   * - early mutant, 20,000 slots (Icarus 2,000)
     - not run
     - 0 passed, 14 failed, errors only one below the threshold, 16 s
   * - late mutant, same sizes
     - not run
     - 0 passed, 14 failed, errors only at the threshold, 16 s
   * - outside term dropped (``fault_outside_term.patch``), same sizes
     - not run
     - 2 passed, 12 failed, the two all-63 runs pass

A full run on ``rtl/`` gives lines such as::

   pass  style1_g0  200000 results, 6709 with ties, 83211 at or over the threshold (4041 at it, 2056 one below it), 106101 outside the right image, 600029 cycles
   pass  icarus_g1  20000 results, 11385 with ties, 10644 at or over the threshold (1531 at it, 758 one below it), 7006 outside the right image, 91575 cycles
   14 passed, 0 failed

A run of three slots fails on the edge counts, as it must::

   ERROR cycle 38: 1 minimums at the threshold and 0 one below it, both must occur

Mutant targets
--------------

``make threshold-mutant-early`` runs the unit testbench on ``rtl/`` at 20,000
slots, which must pass, then on the mutant, which must fail. Every failed run
must have finished (``selector: FAIL``), their number must equal the failure
count, and every error line must be at a minimum one below the threshold. It
passed in 34.5 s::

   14 passed, 0 failed
   FAIL  style0_g0  (see .../build/mutant_threshold_early/selector/logs/style0_g0.log)
         ERROR cycle 28: result fc3f user 0 last 0, expected fc00 user 0 last 0, minimum 252 one below the threshold
   ...
   0 passed, 14 failed
   threshold-mutant-early: the unit bench failed on the mutant in these runs:

``make threshold-mutant`` passed in 12.1 s, with ``config_change``,
``ring_reset`` and ``outside`` failing on threshold count errors and the nine
others passing, as before::

   ERROR ring_reset: the threshold rule counts differ from the case's plan
   9 passed, 3 failed
   threshold-mutant: the bench failed on the mutant in these runs:

``tests/ci.sh`` runs the new target as step ``threshold_mutant_early``, after
``threshold_mutant``. The make command alone took 34.5 s, and CI as a whole
was not run.

Both targets were run in a copy of the project under ``/tmp``, not
committed, with the patch files replaced. Each run failed as it must:

.. list-table::
   :header-rows: 1

   * - Target and change
     - Result
   * - ``threshold-mutant-early``, patch that only rewords a comment
     - "the unit bench did not fail on the mutant" (14 passed, 0 failed)
   * - ``threshold-mutant``, the same patch
     - "the bench did not fail on the mutant" (12 passed, 0 failed)
   * - ``threshold-mutant-early``, mutant with a syntax error
     - "1 failures, but not all of them are finished runs" (build failed)
   * - ``threshold-mutant-early``, ``verilator`` that exits 127
     - "the unit bench fails on rtl/"
   * - ``threshold-mutant-early``, late mutant in place of the early one
     - "style0_g0 failed without errors one below the threshold"

Not checked
-----------

* The early direction is caught at the selector's ports only. No top-level
  case has a minimum one below its threshold, and the locked cases cannot
  change.
* Inverted compares (``<``, ``<=``) were not planted.
* Sign-off's own mutant check was not rerun, and its figures are those of
  ``runs/release/05_release.rst``.
