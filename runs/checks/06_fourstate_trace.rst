Unknown result data of the four-state run
=========================================

Release 1.2's four-state run with the routed tiles gives unknown data bits in
every result, and the same run with the tiles' RTL gives none. This record
traces those bits to the first registers that hold them, and shows that they
come from the cell models and not from the circuit.

The layouts were built in the working tree with ``make layout THREADS=3
TOP_THREADS=3``. The routed netlists of the tile and the top, and the top's
DEF, compared equal (``cmp``) to those of the main checkout's build, which
were made on 8 threads. Every simulation ran on 3 threads::

   make fourstate THREADS=3
   make fourstate-rtl-tiles THREADS=3
   make fourstate-trace THREADS=3
   make fourstate-trace-fault THREADS=3
   make fourstate-fix-trial THREADS=3

The scripts are described in ``tests/fourstate/README.rst``. The fix
trial's script and patch were removed after release 1.4 made the fix in
``rtl/``, and are kept in commit ``a81d95d``.

Counts
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles
     - Start
     - Cycles
     - Results
     - With unknown data bits
   * - ``make fourstate``
     - routed
     - X
     - 1,200
     - 260
     - 260
   * - ``make fourstate-rtl-tiles``
     - RTL
     - X
     - 1,200
     - 260
     - 0
   * - ``fourstate-trace``, ``reference``
     - RTL
     - X
     - 2,400
     - 660
     - 0
   * - ``fourstate-trace``, ``routed``
     - routed
     - X
     - 2,400
     - 660
     - 660
   * - ``fourstate-trace``, six defined starts
     - routed
     - random (seeds 1 to 4), all 0, all 1
     - 2,400
     - 660 each
     - 0, and all 660 equal to the reference

Both runs of ``make fourstate`` pass, because no control output is ever
unknown. The first result comes out at 6,017.2 ns, and the core reset is
released at 1,891.4 ns. The runs of 2,400 cycles accept 797 pixels, so they
cover the whole first 64 x 8 frame and 148 results of the second.

The chain
---------

At the top, the first unknown result has 14 of the 16 bits of ``out_tdata``
unknown. The walk passes through the selector only and ends on the
``agg_data`` pins of all four tiles:

.. code-block:: text

   trace: first: 14 of 16 bits of out_tdata and 4815 of 6384 flops unknown at 6012.3 ns
   trace: first: stage 0: u_selector.out_tdata (14)
   trace: first: stage 1: u_selector.second_result (14)
   trace: first: stage 2: u_selector.first_result (14)
   trace: first: stage 3: u_selector.best_cost (8), u_selector.best_disparity (6)
   trace: first: stage 4: u_selector.group_best (40)
   trace: first: stage 5: u_selector.cost_left (80), u_selector.cost_up (80), u_selector.cost_upleft (96), u_selector.cost_upright (96)
   trace: first: also from block u_tile_left/agg_data (80)
   trace: first: also from block u_tile_up/agg_data (80)
   trace: first: also from block u_tile_upleft/agg_data (96)
   trace: first: also from block u_tile_upright/agg_data (96)

In ``u_tile_left`` (path kind 0) the first valid output, at 5,914.3 ns,
already has 80 of its 96 bits unknown. They come from the lanes' ``w_term``
registers, and those from ``stage_a_p2``. By the end of the run ``v_term``
(from ``stage_a_p1``), ``w_minimum``, ``m_register`` and the register file
entries, which take the lanes' own path costs back, are unknown too, and all
of them lead to the same group of registers:

.. code-block:: text

   trace: first: origin stage_a_p2, 6 flops, not loaded since power-up, clock from gate u_penalty_gate.u_cell through 4 cells, GATE x and SCE 0 at 5914.3 ns, GCLK rose 0 times to 1 and 604 times to x
   trace: first:   GATE unknown from: p1_in, p2_in, stage_a_p1, stage_a_p2, stage_b_p2
   trace: never clocked: p1_in (6 flops) behind u_penalty_gate.u_cell, not on a traced path
   trace: never clocked: p2_in (6 flops) behind u_penalty_gate.u_cell, not on a traced path
   trace: never clocked: stage_a_p1 (6 flops) behind u_penalty_gate.u_cell, traced above
   trace: never clocked: stage_a_p2 (6 flops) behind u_penalty_gate.u_cell, traced above
   trace: never clocked: stage_b_p2 (6 flops) behind u_penalty_gate.u_cell, traced above

``u_tile_upleft`` (path kind 1) has the same penalty origin and a second one
behind the select gate:

.. code-block:: text

   trace: first: origin stage_b_fill_select, 1 flops, unknown clock edge, clock from gate u_select_gate.u_cell through 2 cells, GATE x and SCE 0 at 5914.3 ns, GCLK rose 198 times to 1 and 406 times to x
   trace: first:   first unknown edge at 5884.9 ns, GATE then unknown from: flop second_stored, flop u_register_file.g_minimum[2].minimum

The first registers that hold an unknown are these:

.. list-table::
   :header-rows: 1

   * - RTL signal
     - Instances in the routed tile
     - Cell and reset
     - Clock
     - Why they stay unknown
   * - ``p1_in``, ``p2_in``, ``stage_a_p1``, ``stage_a_p2``, ``stage_b_p2``
       (30 flops, every tile)
     - ``p1_in[0]$_DFF_P_`` to ``stage_b_p2[5]$_DFF_P_``
     - ``sg13g2_sdfrbpq_1``, ``RESET_B`` tied high by a ``sg13g2_tiehi``
     - ``u_penalty_gate.u_cell`` (``sg13g2_slgcp_1``), ``GATE`` on net
       ``_00252_``
     - the gate's enable compares these registers with ``cfg_p1``, ``cfg_p2``
       and each other, so it is X from time zero, and ``GCLK`` never rises
       cleanly
   * - ``stage_b_fill_select`` (path kind 1, 4 flops)
     - ``stage_b_fill_select[0]$_DFF_PN0_`` to ``[3]``
     - ``sg13g2_sdfrbpq_1``, with reset
     - ``u_select_gate.u_cell``, ``GATE`` on net ``_00101_``
     - the enable's term ``second_stored_next != second_stored`` is X, because
       ``second_stored`` (no reset) and the register file's ``minimum`` of a
       vector not yet filled (no reset) are X, and the flops turn unknown at
       5,884.9 ns, the first slot, when their data changes under that clock

The walk checked every unknown cell output on these paths against the cell's
Liberty function, with both values of each unknown input. No cell gave X where
its function was decided, so the AND-OR and mux models add nothing here.

The reference run with the tiles' RTL shows why the RTL has no unknown there.
Its clock gates use the same kit cell model, so ``penalty_clk`` also goes from
0 to X at every edge:

.. code-block:: text

   trace: penalty_change: x at 0.0 ns, 0 at 5904.5 ns
   trace: penalty_clk: 0 at 0.0 ns, x at 4.9 ns, 0 at 9.8 ns, x at 14.7 ns
   trace: p1_in: x at 0.0 ns, 8 at 5884.9 ns
   trace: stage_b_p2: x at 0.0 ns, 32 at 5904.5 ns
   trace: second_stored: x at 0.0 ns, 2 at 7766.5 ns, 5 at 7795.9 ns, 6 at 7825.3 ns

An RTL ``always_ff @(posedge penalty_clk)`` counts a change from 0 to X as a
rising edge and loads. ``p1_in`` takes P1 (8) with the first chunk at
5,884.9 ns, ``stage_b_p2`` takes P2 (32) two edges later, and the enable
settles at 0. The RTL is optimistic here, and the cell model pessimistic.

Silicon or models
-----------------

Two kit models hold the unknowns:

* ``sg13g2_slgcp_1``: its latch (UDP ``ihp_latch``) is transparent while
  ``CLK`` is low and takes ``GATE | SCE``. With ``GATE`` at X it holds X, and
  ``GCLK = CLK & latch`` is X in every high phase. A real latch holds 0 or 1,
  so ``GCLK`` either pulses or stays low.
* ``sg13g2_sdfrbpq_1`` and ``_2``, pin ``CLK``: on a clock from 0 to X the
  flop (UDP ``ihp_dff_r``) keeps ``Q`` only where ``D`` equals ``Q``, and a
  change of ``D`` while the clock is X makes ``Q`` unknown. The penalty
  flops start at X, so ``D`` never equals ``Q`` and they never load. The
  fill and select flops hold at the X edge, but the flops that feed their
  ``D`` share the same clock edge, so ``D`` changes in the same time step
  while the gated clock is still X. In silicon the flop samples the old
  ``D``, which equals ``Q``, so it keeps its value whether the gate opened or
  not.

The circuit gives the right value from any power-up state.
``penalty_change`` is 0 only when ``p1_in`` equals ``cfg_p1``, ``p2_in``
equals ``cfg_p2``, ``stage_a_p1`` equals ``p1_in``, ``stage_a_p2`` equals
``p2_in`` and ``stage_b_p2`` equals ``stage_a_p2``. Whenever a register would
change, the gate is open, so at every edge each register ends with the value
that an ungated register of release 1.1 would have. The same holds for the
select gate, whose other terms open it whenever a select must change. The RTL
equivalence of release 1.2 proves the same in its paired stage, where each
gated register, with its gate read as an enable, is matched to the fold
commit's ungated register and their next values are compared
(``runs/checks/05_rtl_equivalence.rst``). ``cfg_p1`` and ``cfg_p2`` load with
the first chunk, ``p1_in`` takes them at the edge that loads ``cost_in``, and
``stage_a_p1``, ``stage_a_p2`` and ``stage_b_p2`` follow one and two edges
later, in step with the data of that chunk. A power-up value therefore stays
only until the first open edge and is never read by a valid slot, so no
result carries it, on the first frame after reset or later.

The six runs from defined starts confirm it. Every flop and latch of the cell
models started at random (seeds 1 to 4), at 0 or at 1, and so did every word
of the fourteen SRAMs. Each run gave the 660 reference results with no
unknown bit.

SRAM words that nothing has written are a second source of X, also
harmless. With the cells started at random but the SRAMs left unknown, 197 of
260 results are unknown from the 64th result (7,869.4 ns) on, and the 63
before are equal to the reference::

   python3 tests/fourstate/probe_testbench.py tests/fourstate/fourstate_tb.sv build/fourstate/sram_x/fourstate_tb.sv
   START_STATE=random:1 TESTBENCH=build/fourstate/sram_x/fourstate_tb.sv BUILD_DIR=build/fourstate/sram_x THREADS=3 tests/fourstate/run.sh

Near the end of the first row the row buffer reads words 1,022 and 1,023 of
``u_rb_left.u_sram_0`` and ``u_sram_1``, which nothing has written yet, and
passes them as fill. The tile's ``minimum`` of vector 3 takes them in,
``second_stored`` loads it, the select gate's enable turns unknown, and
``second_select`` follows at its next change. In the RTL run
``second_stored`` is unknown until 7,766.5 ns, the cycle in which the first
row ends, and the first row masks it (``second_zero``). With random SRAM
words the results match, so these words do not reach a result either.

Proposed fix
------------

The unknowns disappear only with all three of these changes:

#. A reset to 0 on ``p1_in``, ``p2_in``, ``stage_a_p1``, ``stage_a_p2`` and
   ``stage_b_p2`` in ``mgm_tile`` (30 flops).
#. A reset to 0 on ``cfg_p1`` and ``cfg_p2`` in ``mgm_cost_unit`` (12 flops).
   Without it the tile's enable compares the reset registers with an unknown
   ``cfg_p1`` after reset, and they turn unknown again.
#. ``second_stored`` clocked by ``clk`` without the gate, and its term removed
   from ``select_change``. A reset does not help there, because the fill of
   the first row and of the unwritten SRAM words is unknown in simulation.

The tile's part was a patch of ``rtl/mgm_tile.sv``. The trial
synthesized the patched tile with the project's synthesis script and gave the
top's part to the routed top by connecting the ``RESET_B`` pins of the cost
unit's ``cfg_p1`` and ``cfg_p2`` flops (``sg13g2_sdfrbpq`` cells tied high)
to the cost unit's reset net:

.. list-table::
   :header-rows: 1

   * - Trial run
     - Tile
     - Top
     - Results with unknown data bits
   * - ``unfixed``
     - synthesized, unchanged
     - with the ``cfg`` reset
     - 660 of 660
   * - ``penalty_only``
     - routed, with the penalty reset added
     - with the ``cfg`` reset
     - 660 of 660
   * - ``tile_only``
     - synthesized with the patch
     - routed, unchanged
     - 660 of 660
   * - ``fixed``
     - synthesized with the patch
     - with the ``cfg`` reset
     - 0, and all 660 equal to the reference

The patched tile synthesized to 11,315 cells and 184,478 um2, against 11,373
cells and 184,921 um2 for release 1.2's RTL with the same script. In the
layout the penalty and ``cfg`` flops are already reset-capable cells, so the
resets are connections, but the select change needs new logic. The tile is
frozen in the next release, which changes only metal at the top, so the fix
waits for a release that changes the base layers.

What failed or was not checked
------------------------------

* Only ``u_tile_left`` and ``u_tile_upleft`` were dumped inside. The other
  two tiles are the same netlist with the same two path kinds, and the top's
  walk shows unknown ``agg_data`` from all four.
* The six defined starts are samples of the power-up state, not a proof. The
  argument for silicon rests on the enable functions and on the equivalence
  proof of ``runs/checks/05_rtl_equivalence.rst``. The clock gates' own
  timing and glitches are left to sign-off's timing checks.
* All runs use zero-delay cell models without specify blocks, one frame size
  (64 x 8) and one configuration (P1 8, P2 32). A configuration change during
  a run was not exercised.
* The fix was tried only in simulation. The RTL equivalence, layout, timing,
  power and sign-off of the patched tile and top were not run.
* ``make fourstate-trace-fault`` tied the data input of ``stage_b_p2[5]`` low
  in a copy of the routed tile, and every defined start then differed from
  the reference in 558 of 660 results, so the check fails as it must.
