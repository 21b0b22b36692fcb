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
end, so the figures of the top come from the second run. Its own timing
reports gave 0.446 ns of setup slack at the slow corner and 0.034 ns of hold
slack at the fast corner.

Second whole run
----------------

Both levels were built again with ``make layout`` in a clean clone at commit
``968cf54`` with the configuration of ``b2d6cca``, and the tile's whole run
passed there first (``runs/mgm_tile/02_signoff.rst``), so that the top's
levels check could find it on the same GDS. The layouts were identical to
those of the first run. The top's whole run then passed every check.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 233 s
   PASS  slack        45 of 45 items passed, 793 s
   PASS  ir           2 of 2 items passed, 1716 s
   PASS  lvs          12 of 12 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 5021 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hussar_mgm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The run took 84 minutes, 55 of them in DRC. It wrote the top's figures to
``runs/signoff.csv``. The lock check was not applicable in the clone, which
has no lock folder beside it; it passed in the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, function mode
     - 0.446 ns
   * - Hold slack, fast corner
     - 0.034 ns
   * - Setup slack, shift mode, slow corner
     - 2.966 ns
   * - Clock latency and skew at the top's registers
     - 2.460 ns and 0.217 ns
   * - Die and core
     - 4641.60 x 2347.38 um, 4601.28 x 2302.02 um
   * - Cells after synthesis, placed cells
     - 19,041 and 31,672, with 62,640 logic cells over all levels
   * - Standard cells and macros
     - 0.630 mm2 and 4.980 mm2, 53.0% of the core
   * - Wire length
     - 4,244,944 um
   * - Power, workload run
     - 185.2 mW
   * - Static IR drop
     - 0.149% (limit 1.5%)
   * - Lines and branches covered
     - 100% and 99.7%
   * - Mutants caught, all and control
     - 90% and 90%

Not checked
-----------

The kit's extra DRC rules were not run on the top. DRC and LVS took the
tiles and SRAMs as black boxes, checked inside by the tile's own run and by
the kit. The antenna diodes at the tile pins were not checked against the
stricter antenna deck. The project's four-state check still fails on
``scan_out`` in function mode (``runs/checks/01_scan_fourstate_flat.rst``).
