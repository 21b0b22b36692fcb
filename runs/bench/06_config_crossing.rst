Configuration crossing under a ring reset
=========================================

``mgm_config_sync`` copies the ring's held register when the synchronized
toggle changes, clamps the fields and offers the result as the pending
configuration. A ring reset clears the held register at any time, so a reset
asserted around the copy edge can leave each bit of the copy at either the new
word or the default. Before commit ``50fe7bd`` that torn copy drove
``pending_*`` for two to three cycles, until the synchronized ring reset
(``ring_running``) fell. Since ``50fe7bd`` the copy is passed on to
``config_pending`` only when it is three cycles old with no newer copy
(``copy_age == 3'b100``) and ``ring_running`` is still high, and the defaults
are taken otherwise.

The unit testbench in ``tests/config_sync`` checks this at the crossing's
ports. Every figure below was run on the RTL of commit ``50fe7bd``, with the
testbench of commit ``4ac0c33`` unless a section says otherwise.

What the testbench drives
-------------------------

The crossing is the only design module, with ``rtl/mgm_sync.sv`` for its two
synchronizers and ``DEFAULT`` set to the top's ``CONFIG_DEFAULT`` (P1 8, P2
32, threshold 200, width 640, height 400). ``run_tests.sh`` refuses to run
when the testbench's copy of that value differs from ``rtl/hussar_mgm.sv``.

.. list-table::
   :header-rows: 1

   * - Input
     - Model
   * - ``clk``
     - 8.333 ns, edges on whole multiples of 0.1 ps
   * - ring edges
     - 40 ns at a drawn phase, half a picosecond off every core edge
   * - ``ring_held``, ``ring_toggle``
     - an update flips the toggle at a ring edge, and each bit of the held
       register that changes settles 1 ps to 4 ns after that edge, in a
       drawn order
   * - ``ring_rst_n``
     - falls at any time, is held for at least two ring edges and is released
       at a ring edge, as the ring's reset synchronizer does. The toggle flips
       at the next ring edge (the announce), with or without a new word.
   * - ``rst_n``
     - falls at any time within a cycle, released between core edges

Zero-delay simulation cannot tear a copy, so the testbench tears it. With word
X held and pending, it writes Y, which must differ from the defaults in every
field. It then clears the bits of ``ring_held`` that differ between Y and the
defaults one at a time, in a drawn order, some up to 4 ns before a chosen core
edge and the rest up to 4 ns after it. ``ring_rst_n`` falls up to 0.3 ns
before that edge, so the core's first stage sees the reset there, or up to
0.3 ns after it, which stands for a first stage that went metastable and kept
the old value. The swept values are:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Values
   * - Tear edge
     - copy edge - 2 to copy edge + 2
   * - Bits settled before the edge
     - none, one, half, all but one, all, or a drawn number
   * - ``ring_rst_n``
     - just before or just after the tear edge
   * - Toggle
     - left low by Y, dropped by the reset at a drawn time in the tear, or
       dropped just before copy edge + 1 (a second copy three cycles after
       the first)
   * - Copy torn
     - the copy of an update, the copy after a core reset, or the copy of an
       update one or two cycles after the copy that follows a core reset
   * - Reset length
     - one to three ring cycles, with or without a new word on the announce

The copy edge is the third core edge after the toggle changes. The fixed list
(``+mode=fixed``) holds 52 tears and 8 cases of the rules below. The update
list (``+mode=updates``) holds 24 back-to-back updates and three runs of four
updates, with no ring reset (see `Updates that straddle a core edge`_). Each
drawn run (``+mode=random``) draws 4,000 cases: one in two a tear, one in six
back-to-back updates, one in eight each an update run and a core reset, and
one in twelve a ring reset.

What it checks
--------------

Every check runs at each falling ``clk`` edge, once the first reset has been
asserted. ``config_ready`` stays high after it first rises, so in effect every
cycle after that is checked as the slot cycle 1 of a start of frame.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Whole word
     - while ``config_ready`` is high, ``pending_*`` equal one clamped word
       that the case has written (X, Y, the word on the announce), the word
       pending before the case, or the clamped defaults
   * - Update
     - the new word from edge 6 after the ring edge of the update on, until
       the next ring event
   * - Early word
     - a new word is not in ``pending_*`` before edge 6 after the ring edge of
       its update, whatever ``config_ready`` is
   * - Ring reset
     - the defaults from edge 4 after ``ring_rst_n`` falls, and after the
       release until the next update
   * - Core reset
     - ``config_ready`` low until edge 8 after the release and high at edge 8
       with the ring quiet (edge 8 after the last toggle change otherwise), the
       held word pending from edge 8
   * - Unknown outputs
     - no output is X once the first reset has been asserted

The update rule follows from the interface's 8 cycles. The RTL also gives
edge 6 as the earliest: the first stage of the toggle's synchronizer samples
the new toggle at edge 1, ``toggle_sync`` changes at edge 2, the copy is taken
at edge 3 and committed at edge 6. A word equal after the clamps to one that
may already be pending is left out of the early-word check. The sequencer's width
guard reads ``pending_width`` two cycles before the accept, and the frame takes
``pending_*`` one cycle after it, so a frame accepted at edge 8 needs the new
word from edge 6. The core reset rule follows from the interface's edge 11,
since the top's reset synchronizer adds two edges and ``in_tready`` one.

An error names the cycle, the case, and the source of each field, for example::

   ERROR cycle 679 (tear at copy +0, 1 of 16 bits before, reset early, toggle 0, 1 ring cycles): torn pending word, p1 9 from Y, p2 17 from none, threshold 220 from Y, width 231 from Y, height 130 from Y; words are defaults p1 8 p2 32 threshold 200 width 640 height 400; ...

The testbench also reads ``config_copy`` and ``copy`` inside the crossing, to
count the copies that took a mixed word and the second copies three cycles
after a first. It also counts the core edges at which an update had settled
only some of its bits. These counts are not checks of the design. A run fails
when no tear reached the copy as a mixed word, the fixed list fails without a
second copy, and the update list fails when no update straddled edge 5 after
the update before it, so that a testbench whose tear or update misses its edge
cannot pass.

Running it
----------

Run ``make config-crossing`` from the project root, or the script itself:

.. code-block:: text

   tests/config_sync/run_tests.sh

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CONFIG_SYNC_RTL``
     - ``rtl/mgm_config_sync.sv``
     - the crossing to test
   * - ``BUILD_DIR``
     - ``build/config_sync``
     - file list and one log a run
   * - ``CASES``, ``SEEDS``
     - 4,000, seeds 1 to 8
     - drawn cases a run, and the runs
   * - ``LATE_EDGES``
     - 1
     - edges between the tear and a late reset's first sample
   * - ``THREADS``, ``SIMULATE``
     - 1, ``tools/simulate.sh``
     - the simulator's threads and wrapper

The script runs the fixed list, the update list and one drawn run a seed in
the simulator, in four states from X, and ends with ``N passed, M failed``. A missing file, a
failed build or a run without its PASS line counts as a failure.

Results
-------

``make config-crossing-fault`` copies ``rtl/mgm_config_sync.sv`` to
``build/config_crossing_fault/rtl/``, applies
``tests/faults/config_copy_unqualified.patch`` (the reverse of ``50fe7bd``,
written with ``git diff HEAD HEAD~1``), and passes only when the testbench
passes on ``rtl/`` and fails on the copy, with every failed run finished and
every error a torn or early pending word, and with torn words in the fixed
list. A run's errors are counted from its FAIL line, because the log prints
only the first ten. The fault commits each copy three edges early, so the
early-word check fires in every run and is the only error of the update
list.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Runs
     - Torn pending cycles
     - Time
   * - ``rtl/`` (``make config-crossing``)
     - 10 passed, 0 failed
     - 0
     - 1.0 s
   * - ``50fe7bd`` reversed (``make config-crossing-fault``)
     - 0 passed, 10 failed
     - 20 in the fixed list, 402 to 487 a drawn run
     - 2.0 s for both halves

On the reversed fix the early-word check adds 316 early pending cycles in the
fixed list, 180 in the update list and 19,149 to 19,837 a drawn run. On
``rtl/`` the fixed list and the update list give::

   pass  fixed  0.03 s  52 tears, 21 torn copies (21 mixed after the clamps), 13 second copies at 3 cycles, 0 bursts, 60 straddled edges (0 at edge 5), 2620 ready cycles, 1974 rule checks, 18 ready rises, outputs unknown before reset: yes, 3016 cycles
   pass  updates  0.03 s  0 tears, 0 torn copies (0 mixed after the clamps), 0 second copies at 3 cycles, 24 bursts, 28 straddled edges (4 at edge 5), 886 ready cycles, 544 rule checks, 0 ready rises, outputs unknown before reset: yes, 902 cycles

and each drawn run about 2,000 tears, 306 to 372 torn copies, 625 to 703
back-to-back updates with 185 to 216 straddles of edge 5, and 103,000 rule
checks over 158,000 cycles. On the reversed fix a torn copy stands as the
pending word for two cycles when the reset is seen at the copy edge and three
when it is seen one edge later, and every new word arrives three edges early::

   ERROR cycle 31 (tear): early pending word, X (p1 62 p2 24 threshold 156 width 398 height 408) at edge 3 after its ring edge, before edge 6
   config-crossing-fault: the unit bench failed on the fault in these runs:

The target was also run in a copy of the project under ``build/``, with the
patch or the tools changed, on the testbench of ``1facc27`` and the target as
it was then (torn words alone). These runs were not repeated after the
early-word check was added. Each run failed as it must:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - patch that only rewords a comment
     - "the unit bench did not fail on the fault"
   * - patch with a syntax error
     - "fixed failed without torn pending words alone"
   * - patch that commits one cycle late (at copy age 4)
     - "fixed failed without torn pending words alone" (update rule errors)
   * - ``SIMULATE=/bin/false``
     - "the unit bench fails on rtl/"
   * - testbench missing, or ``CONFIG_DEFAULT`` changed in the testbench
     - ``0 passed, 1 failed`` before any run

Other changes to the crossing were tried from ``build/`` with the testbench
of ``1facc27`` and not kept. The two that it did not catch were run again
with the testbench of ``4ac0c33``.

.. list-table::
   :header-rows: 1

   * - Change
     - Caught by
   * - commit at copy age 2
     - whole word, in the late-reset tears
   * - ``config_pending`` not cleared while ``ring_running`` is low
     - ring reset rule
   * - ``config_pending`` without its asynchronous reset
     - unknown outputs
   * - ``config_ready`` at edge 7
     - core reset rule
   * - no copy after a core reset (``primed`` dropped)
     - core reset rule
   * - width clamped above 641 instead of 640
     - whole word
   * - commit on ``copy_age[2]`` alone, without "no newer copy"
     - early word since ``4ac0c33`` (1 passed, 9 failed), not caught before
   * - ``config_copy`` not cleared while ``ring_running`` is low
     - not caught (10 passed, 0 failed)

A newer copy one or two cycles after the first comes only after a core reset,
while ``config_ready`` is still low, or from a toggle that the reset drops
about three cycles before the core sees the reset. The whole-word check is
blind there, but the early-word check is not. With the commit on
``copy_age[2]`` alone, the copy that follows a core reset commits a word
written one or two cycles later at edge 4 or 5 after its ring edge::

   ERROR cycle 2941 (core reset of 2 cycles with an update): early pending word, W (p1 44 p2 39 threshold 187 width 481 height 247) at edge 4 after its ring edge, before edge 6

The uncleared ``config_copy`` still changes nothing at the ports within the
testbench's model.

The testbench was also built once with Verilator 5.046 (``--x-initial unique``,
random start values). The fixed list and a drawn run of seed 3 passed there.
The drawn cases differ between the two simulators, most likely because the
two processes of a fork draw from one generator in an order that each
simulator chooses.

Updates that straddle a core edge
---------------------------------

Sign-off's mutant run on the top-level testbench left this mutant alive::

   survivor 97 (control): rtl/mgm_config_sync.sv:80: u_config_sync.copy stuck at 1 as the condition of 'config_copy <= ring_held;', in the logic of u_config_sync.config_copy

With it, ``config_copy`` loads the held register on every cycle while
``ring_running`` is high, and the commit at edge 6 after an update takes the
held register as it was at edge 5. A second update one ring cycle (40 ns, 4.8
core cycles) after the first lands just before edge 5 when the first ring edge
falls in the first 0.2 of its core cycle. Its bits reach the copy with
different delays, so the commit can take a word torn between the two
updates, or the whole second word four edges before its own copy.

The testbench now settles every update bit by bit (see the input table), and
the update list writes two words W1 and W2 one or two ring cycles apart. The
first ring edge is chosen so that W2's ring edge falls 0.002 to 1.666 ns or
1.7 to 3.9 ns before the next core edge. Of W2's changing bits, none, one,
half, all but one, all or a drawn number settle before that edge. For one
ring cycle and the short lead, the edge is edge 5 after W1. The drawn runs
draw the spacing, the split and a lead of 0.002 to 3.9 ns.

``make config-copy-mutant`` copies the crossing to
``build/config_copy_mutant/rtl/``, applies
``tests/faults/config_copy_always.patch`` (the condition becomes ``1'b1``,
with the ``!ring_running`` branch still first), and passes only when the
testbench passes on ``rtl/`` and fails on the copy. Every failed run must be
finished, with torn or early pending words alone, and the update list must be
among them.

.. list-table::
   :header-rows: 1

   * - Run on the mutant
     - Torn pending cycles
     - Early pending cycles
   * - fixed list
     - 9
     - 0
   * - update list
     - 16
     - 4
   * - drawn, seeds 1 to 8
     - 1,035 to 1,147
     - 224 to 305

The target gave ``10 passed, 0 failed`` on ``rtl/`` and ``0 passed, 10
failed`` on the mutant, in 2.0 s for both halves. In the update list exactly
the five bursts one ring cycle apart that straddle edge 5 fail. Each torn word
stands for four cycles, until W2 is committed at its own edge 6::

   ERROR cycle 97 (2 updates 1 ring cycles apart, W2 0.379 ns before edge 5, 1 of 19 bits before): torn pending word, p1 33 from none, p2 7 from W1, threshold 36 from W1, width 92 from W1, height 91 from W1; ...

The burst with every bit settled before edge 5 shows W2 early instead, and in
the drawn runs the copy that follows a core reset also commits a later word
early::

   ERROR cycle 956 (core reset of 3 cycles with an update): early pending word, W (p1 17 p2 6 threshold 44 width 64 height 8) at edge 2 after its ring edge, before edge 6

Note that the fixed list also fails on the mutant, without any update that
straddles an edge. The tears at copy + 2 clear held bits just before edge 5,
which the mutant commits at edge 6 while ``ring_running`` is still high. The
testbench of ``1facc27`` therefore already failed on the mutant (0 passed, 9
failed, torn pending words alone), so the survivor is a gap of the top-level
testbench, which drives no such tear. The target requires the update list
among the failed runs, so that the update model is shown to catch the mutant
alone.

Reset seen two edges late
-------------------------

The fix has one edge of margin. A tear at copy edge E commits at E + 3, so the
core's first stage must see the ring reset by E + 1. The constraints bound the
path from ``ring_rst_n`` to that stage and the path from the held register to
the copy to one core period each (``crossing_bound``), but not their
difference. A reset that reaches the first stage just before E + 1, while one
bit reached the copy just before E, can go metastable at E + 1 and be seen
only at E + 2. With ``LATE_EDGES=2`` the testbench models this, and the fixed
list and every drawn run fail (1 passed, 9 failed, 4 torn pending cycles in
the fixed list and 63 to 88 a drawn run), each torn word standing for one
cycle. The update list has no ring reset and passes. Four of the drawn runs
also show one to three early pending cycles, where the copy that follows a
core reset takes Y, written one or two cycles later, and commits it before
the late reset blocks it. The trace below was taken with the testbench of
``1facc27``. The first failure of the fixed list:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
     - State after it
   * - 6875.42
     - ring edge writes Y (p1 39 p2 30 threshold 205 width 538 height 750)
     - pending X (p1 25 p2 14 threshold 87 width 482 height 459)
   * - 6887.23
     - edge 827
     - ``copy`` high
   * - 6893.36
     - bit 32 of the held register settles to the default
     - 
   * - 6895.56
     - edge 828, the copy edge
     - ``config_copy`` = ``9cecd86aee`` (Y with p2 14), ``copy_age`` 001
   * - 6895.59 to 6899.48
     - the other 23 bits settle
     - held register at the defaults
   * - 6903.89
     - edge 829, first stage keeps 1
     - ``copy_age`` 010
   * - 6904.01
     - ``ring_rst_n`` falls
     - 
   * - 6912.22
     - edge 830, first stage 0
     - ``ring_running`` 1, ``copy_age`` 100, ``commit`` high
   * - 6920.56
     - edge 831
     - ``config_pending`` = torn copy, ``ring_running`` 0
   * - 6928.89
     - edge 832
     - ``config_pending`` = defaults

::

   ERROR cycle 831 (tear at copy +0, 1 of 24 bits before, reset late, toggle 0, 1 ring cycles): torn pending word, p1 39 from Y, p2 14 from X, threshold 205 from Y, width 538 from Y, height 750 from Y; ...

The constraints now rule this case out. The path from the ring's reset
synchronizer to the core's first stage is bounded at half a core period
(4.167 ns, ``constraints/hussar_mgm.sdc``), so a reset that reached the copy
by edge E reaches the first stage with more than the copy's hold window and
the clock skew to spare before E + 1. Sign-off's timing of the first layout with
the mended crossing gave that path 1.47 ns at the slow corner. The default run therefore keeps
``LATE_EDGES=1``, and ``LATE_EDGES=2`` stays in the script as a listed case
that fails by design. The crossing cannot simply wait a cycle longer instead,
because a commit at copy age 4 fails the update rule, the new word then
arriving at edge 7.

Not checked
-----------

* The tear and the update's settling are models of bits arriving one at a
  time at the copy's inputs and of a first stage resolving either way. They
  are not a gate-level simulation of metastability, and no delays of the
  layout were used. The 4 ns spread of an update is assumed, not taken from
  the constraints.
* The toggle changes at the ring edge itself, ahead of every bit of its
  word. A toggle that arrives after some of the bits is not modelled.
* ``mgm_config_ring`` is not in the testbench. Its update, toggle and announce
  are modelled as ``doc/interface.rst`` gives them.
* A late-resolving toggle synchronizer, which moves every copy one edge later,
  is not modelled. If the interface's 8 cycles count from the ring edge in
  time, an accept 8 cycles after a ring edge just before edge 1 falls at edge
  9, and the rule would still hold.
* Frames are not run. Each ready cycle stands for a start of frame, and the
  sequencer's own use of ``pending_*`` is left to the top-level bench.
* A ``config_copy`` that is not cleared while ``ring_running`` is low is not
  told apart from the design (above).
* Updates two ring cycles apart straddle edge 10 or 11 after the first
  update, after its commit, and fail on neither the design nor the mutant.
* The top-level testbench was not changed and was not run again, so survivor
  97 is still alive there. Only the unit testbench catches the mutant.
* The cases in ``build/`` that change the patch or the tools were not run
  again against the new target.
