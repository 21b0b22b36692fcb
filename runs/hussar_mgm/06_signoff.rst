Top sign-off on the closure layout
==================================

The top was laid out again with the scan stitch that ends each chain on a
flop that reset defines (``../checks/02_closure_checks.rst``). The routed top
has 31,321 standard cells, 351 fewer than the layout of ``03_routed.rst``
(``05_cells.rst`` breaks the count down). Its final DEF and netlist from the clean
clone of ``622e227`` equal those of the working tree, header lines aside.

First release run
-----------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``622e227``
passed every check of the top but one. It took 118 minutes, 117 of them
until DRC ended, while the stricter antenna deck and a stopped trial run
shared the machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7024 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 40 s
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1962, recorded as 1958 (within 0.02)
           fail wire_length_um: 4.1443e+06, recorded as 4.2449e+06 (within 8.49e+04)
   SIGNOFF FAIL hussar_mgm (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt

The record in ``runs/signoff.csv`` still held the figures of the previous
layout. The new chain tails moved four excepted endpoints and shortened the
wiring by 2.4%, just over the record's 2%. A release cannot write the
record, so a run of the two checks that give these figures renewed it::

   signoff run signoff/hussar_mgm.toml --only routing,exceptions --record

The renewed ``runs/signoff.csv`` was committed, and the top's release run
was made again on the same build.

Second release run
------------------

The second run was started in the same clone on the same build, with
``signoff run signoff/hussar_mgm.toml --release``, while the recording run
of the two checks was still going. The renewed ``runs/signoff.csv`` was
committed as ``9dab872`` before the second run reached its record check, and
that commit differs from ``622e227`` in this file alone. It took 107
minutes and passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6364 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 40 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hussar_mgm: 31 passed; not applicable: lock, frozen, rebuilt

Every other figure of the second run equals that of the first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``04_signoff.rst``)
     - Now
   * - Setup slack, slow, function mode
     - 0.446 ns
     - 0.509 ns
   * - Setup slack, slow, shift mode
     - 2.966 ns
     - 4.014 ns
   * - Hold slack, fast
     - 0.034 ns
     - 0.030 ns
   * - Clock latency, skew, port skew of ``clk``
     - 2.460 ns mean arrival
     - 2.708, 0.344, 0.120 ns
   * - Die, core
     - 4641.60 x 2347.38 um, 4601.28 x 2302.02 um
     - the same
   * - Placed cells, cell area
     - 31,672, 629,791 um2
     - 31,321, 627,374 um2
   * - Wire length
     - 4,244,940 um
     - 4,144,340 um
   * - Power, static IR drop
     - 185.2 mW, 0.149%
     - 186.4 mW, 0.151%
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%
   * - Die area against the frozen outline
     - not a limit
     - 10,895,599 um2, at most 10,895,600

The clocks check of the second run gave these figures in function mode
(``build/signoff/hussar_mgm_release2/report.json``). The arrivals are means
over the top's own registers, and the port skew is taken over the registers
at the block's ports (66 on ``clk``, 82 on ``ring_clk``).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow
     - typical
     - fast
   * - Mean arrival of ``clk``
     - 2.708
     - 1.707
     - 1.156
   * - Mean arrival of ``ring_clk``
     - 0.872
     - 0.551
     - 0.378
   * - Port skew of ``clk``
     - 0.120
     - 0.085
     - 0.064
   * - Port skew of ``ring_clk``
     - 0.058
     - 0.038
     - 0.025

The skew over all 6,254 registers of ``clk`` is 0.344 ns at the slow corner
(``timing/func/slow_1p08V_125C/sta.tsv`` of the same run), and the largest
clock slew is 63.76 ps at the typical corner.

The four planted faults of the top (scan chain, four states, floorplan pin,
flat-timing parasitics) were caught in both runs.

Congestion
----------

``routed_congestion.png`` beside this record is the estimated congestion
(RUDY) of the released top's final DEF, drawn by ``make top-run-pictures``.
The wires crowd along the north edges of the four tiles, where the row
buffers' buses meet the tiles' pins, and over the census feeder and cost
unit west of the tiles.

What was not run
----------------

The kit's extra DRC rules were left out, as sign-off does at a release of
over 10,000 cells, and they were never run to the end on the top. DRC and
LVS took the tiles and SRAMs as black boxes, the tiles having passed their
own. The ``lock`` check had nothing to compare in the clone, which has no
locked folder beside it; ``signoff lock`` passed in the working tree.
