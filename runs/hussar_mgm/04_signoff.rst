Top sign-off runs
=================

First whole run
---------------

The first whole sign-off run of ``hussar_mgm`` read the routed top of
``03_routed.rst``, every mode at every corner. Every check that finished
passed except two, and the deck's extra DRC rules were stopped after 65
minutes without a result.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 74 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": in_tlast
   FAIL  crossings    1 of 2 items passed, 255 s
           fail unlisted/func: 46 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
           u_ring_reset_sync.stages[1] (ring_clk), rst_n (asynchronous) to u_core_reset_sync.stages[1] (clk),
           u_config_ring.held[9] (ring_clk) to u_config_sync.config_copy[9] (clk) and 2 more.
   PASS  slack        45 of 45 items passed, 836 s
   PASS  ir           2 of 2 items passed, 2145 s
   PASS  lvs          12 of 12 items passed, 3486 s

Neither failure was a fault of the design. ``in_tlast`` is unread because
the interface places pixels by counting to the configured width, and the
crossings are the ring-to-core toggle, the held register that the core
copies on its change, and the two reset pins with the ring's synchronized
reset. Both were listed in ``signoff/hussar_mgm.toml`` with their reasons,
and a run of those two checks alone then passed them (structure 7 of 7,
crossings 7 of 7).

The kit's extra DRC rules ran in four parallel jobs for over an hour on the
10.9 mm2 die, with two more jobs waiting, and the run was stopped. Sign-off
leaves these rules out at a release for a design of over 10,000 cells, so
the top's configuration now does the same. The tile's runs keep them.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fix
   * - structure
     - 5 of 6
     - 7 of 7
   * - crossings
     - 1 of 2
     - 7 of 7
   * - drc
     - not finished after 65 minutes (extra rules)
     - main rules only

Not checked in this run: DRC, and the figures that the run writes at its
end (report.json), so the figures of the top come from the second run.
