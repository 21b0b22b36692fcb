RTL equivalence with the fold commit
====================================

The RTL equivalence check (``tests/equivalence/README.rst``) was first run in
the working tree at the fold commit ``1ae235a``, with the reference at the same
commit, and then on the patched copies of ``tests/equivalence/cases/``. The
last section gives the run on release 1.2's RTL, and the cases of the first
runs that no longer apply to it were replaced there. The
four targets ran one after another in ``build/``, each proof on 4 threads::

   make rtl-equivalence
   make rtl-equivalence-positive
   make rtl-equivalence-gate-case
   make rtl-equivalence-fault

Verdicts
--------

The fold commit against itself, all 16 proofs equal in the paired stage:

.. code-block:: text

   top                      hussar_mgm             equal     paired       9 s  -
   tile                     mgm_tile               equal     paired       6 s  -
   rtl-equivalence: 16 equal, 0 not, in 42 s
   16 passed, 0 failed
   rtl-equivalence: PASS

The added tile gate (``tile_penalty_gate``), where ``p1_in`` and ``p2_in``
load only when ``cfg_p1`` or ``cfg_p2`` differs from them:

.. code-block:: text

   top                      hussar_mgm             equal     paired      10 s  -
   tile                     mgm_tile               equal     paired       6 s  -
   mgm_tile                 mgm_tile               equal     paired       2 s  -
   rtl-equivalence: 16 equal, 0 not, in 45 s
   case tile_penalty_gate: PASS, proved equal as expected

The narrowed row-buffer gate (``fault_low_gate``), where the enable of
``u_low_gate`` loses ``move_spill``, so a chunk parked in the spill register
is never moved to ``write_low``:

.. code-block:: text

   top                      hussar_mgm             differs   free        20 s  u_rb_upright.u_sram_0.write_data,u_rb_left.u_low_gate.u_cell,... paired:u_rb_left.u_sram_0.write_data,u_rb_left.write_low
   mgm_row_buffer           mgm_row_buffer         differs   free         2 s  u_sram_0.write_data,u_low_gate.u_cell paired:u_sram_0.write_data,write_low
   rtl-equivalence: 14 equal, 2 not, in 53 s
   case fault_low_gate: PASS, the check failed with mgm_row_buffer differs

The selector's column count stopping at 46 instead of 63
(``fault_column_count``), so that a disparity of 47 reads as outside the
right image once the row passes column 46:

.. code-block:: text

   top                      hussar_mgm             unproved  free-exit-2   463 s  u_selector.next_column
   mgm_selector             mgm_selector           differs   free        17 s  out_tdata,next_column paired:out_tdata,next_column
   rtl-equivalence: 14 equal, 2 not, in 507 s
   case fault_column_count: PASS, the check failed with mgm_selector differs

In both faults every other module was proved equal in the paired stage.

The small clock gate case:

.. code-block:: text

   gate case gated: equal (paired) -, as expected
   gate case narrowed: differs (free) value paired:value, as expected
   gate case: PASS

.. list-table::
   :header-rows: 1

   * - Target
     - Expected
     - Outcome
     - Time
   * - ``rtl-equivalence``
     - pass
     - pass, 16 of 16 equal
     - 42 s
   * - ``rtl-equivalence-positive``
     - pass
     - pass, 16 of 16 equal
     - 45 s
   * - ``rtl-equivalence-gate-case``
     - gated equal, narrowed differs
     - as expected
     - 2 s
   * - ``rtl-equivalence-fault``
     - both copies fail
     - both fail, the faulty unit ``differs``
     - 561 s

A count that stops one value early
----------------------------------

The first form of the selector fault stopped the count at 62 instead of 63
(``cases/column_count_62.patch``). The selector's free stage proved it equal
in 7 s. That is right, because ``best_disparity`` is at most 47 and so never
exceeds a column of 47 or more, and a count that stops anywhere from 47 on
gives the same outputs. The fault was therefore moved to 46, the first
value that the outputs can show. The top row of that copy stayed unproved
after 507 s, so the check failed on a copy whose function is unchanged.

What failed or was not checked
------------------------------

* The top's free stage found no answer within its budget in either copy with
  a changed count. The top row of a change that alters registers is
  therefore ``unproved``, and the check fails. The module rows still give a
  verdict for every unit that the change does not touch.
* The scan path, the reset bypass under ``scan_mode``, glitches on clocks
  and resets, and crossings between ``clk`` and ``ring_clk`` are not
  compared. Only function mode is proved.
* No power change of release 1.2 was in the tree yet, so the working tree was
  checked against itself only.

Release 1.2's RTL
-----------------

The working tree with release 1.2's power changes (the tile's penalty and
select gates, and the row buffer's first-row read skip, fill hold and pair of
low registers) against ``1ae235a``, with ``make rtl-equivalence``:

.. code-block:: text

   top                      hussar_mgm             differs   free        43 s  $box.module:mgm_sram_1024x64.write_data,...
       changed on purpose: the row buffers' SRAM pins and the fill data of first-row slots differ as above, and the tiles clear that fill
   tile                     mgm_tile               equal     paired       6 s  -
   hussar_mgm               hussar_mgm             unproved  paired-exit-3     1 s  -
       changed on purpose: the row buffers take slot_cx and slot_first_row from the sequencer, the only change of the top module's own text
   mgm_sequencer            mgm_sequencer          equal     paired       2 s  -
   mgm_cost_unit            mgm_cost_unit          equal     paired       3 s  -
   mgm_row_buffer           mgm_row_buffer         unproved  paired-exit-3     1 s  -
       changed on purpose: the row buffer leaves out the SRAM reads of first-row slots, holds their fill toward the tile, ...
   mgm_selector             mgm_selector           equal     paired       2 s  -
   mgm_tile                 mgm_tile               equal     paired       2 s  -
   rtl-equivalence: 13 equal, 3 changed on purpose, 0 not, in 70 s
   rtl-equivalence: PASS

The tile and every tile module prove equal in the paired stage, so both new
tile gates open at every edge where a register behind them would change. The
selector, the sequencer, the census feeder, the cost unit, the reset
synchronizer and the SRAM wrappers prove equal too. The row buffer's proof
stops at its changed ports (``paired-exit-3``), and the top module's own proof
at the row buffer's new ports, so both rest on the testbench and on the two
planted faults in ``signoff/hussar_mgm.toml``, each of which fails all 12
runs of ``make bench``.

``tile_penalty_gate`` and ``fault_low_gate`` were patches on the fold commit's
RTL and do not apply to release 1.2's, where the penalty gate is part of the
tile and the spill register is gone. ``fault_select_gate`` takes the place of
the second: the new ``u_select_gate`` in ``mgm_tile`` loses its last term, so
the stage B fill selects of path kind 1 can miss a change:

.. code-block:: text

   tile                     mgm_tile               differs   free         9 s  agg_data,stage_b_fill_select ...
   mgm_tile                 mgm_tile               differs   free         3 s  g_lane[0].u_lane.minimum,stage_b_fill_select ...
   rtl-equivalence: 11 equal, 3 changed on purpose, 2 not, in 74 s
   case fault_select_gate: PASS, the check failed with mgm_tile differs
