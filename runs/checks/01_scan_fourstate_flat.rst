Scan shift, four-state and flat timing
======================================

These are the project's own checks beside sign-off, run on the routed tile
and the routed top of ``runs/mgm_tile/02_signoff.rst`` and
``runs/hussar_mgm/03_routed.rst`` with ``make scan-tile scan-top fourstate
flat-timing-tile flat-timing-top``.

Scan shift
----------

Every chain was traced in the netlist and then shifted from an unknown state
with ``scan_en`` high (and ``scan_mode`` high at the top), with a pattern
longer than the longest chain. Every flop is a scan flop on exactly one
chain, and each chain's measured delay equals its traced length.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Result
   * - mgm_tile
     - 2
     - 958, 959
     - pass
   * - hussar_mgm
     - 14
     - 958 and 959 in each tile, 1,250, 1,251 (four), 84 on ``ring_clk``
     - pass, 14,006 flops on chains

A copy of the tile's netlist with one ``SCD`` pin moved to another net fails
the check (``make scan-fault``), and so does a wrong expected length.

Four states after reset
-----------------------

The testbench asserts both resets, loads the ring, releases the core reset
and offers a pixel every cycle for 1,200 cycles. The control outputs
``in_tready``, ``out_tvalid``, ``out_tuser``, ``out_tlast`` and ``ring_out``
were never unknown, in every combination of RTL, synthesized and routed
netlists, and 397 pixels gave 260 results with known data.

.. code-block:: text

   fourstate: scan_out[0]  unknown in 786 cycles, first at 29.4 ns, FAIL
   fourstate: scan_out[1]  unknown in 598 cycles, first at 29.4 ns, FAIL
   fourstate: 397 pixels accepted, 260 results, 0 results with unknown data bits
   0 passed, 1 failed

The check fails on ``scan_out``. The layout drives each scan output from
the last flop of its chain, and where that flop has no reset, the output
stays unknown in function mode until data reaches the flop. With the
synthesized top and routed tiles, ``scan_out[0]`` to ``[7]`` are affected.
With the routed top, ``scan_out[8]`` to ``[11]`` are too. The miss is listed
in ``signoff/pending``. Gating each scan output with ``scan_en`` in the
stitch would clear it, but it adds a combinational path from ``scan_en`` to
``scan_out`` that needs its own timing exception, and it was not made. A
copy of the netlist with the reset of ``u_config_sync.primed`` tied off
fails the check on ``in_tready`` (``make fourstate-fault``).

Flat timing
-----------

Each level's final netlist and parasitics were read, with each tile instance
by its path, and timed one corner and mode a session. Every driver was
annotated.

.. list-table::
   :header-rows: 1

   * - Level, corner and mode
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - hussar_mgm, slow, func
     - 0.543
     - 0.131
   * - hussar_mgm, slow, shift
     - 2.811
     - 0.131
   * - hussar_mgm, fast, func
     - 3.552
     - 0.049
   * - hussar_mgm, fast, shift
     - 6.931
     - 0.049
   * - mgm_tile, fast, func
     - 2.700
     - 0.048

The first run read the kit's newer cell Liberty (revision 0.1.4) and found a
hold miss of 0.041 ns at the fast corner from ``scan_in[9]`` into
``u_cost_unit.history[877]``. The layout and sign-off both read the flow
platform's revision 0.1.3, so the check now reads that one too, and the path
holds with 0.049 ns. The check reads the flow's nominal parasitics, not
sign-off's minimum and maximum RC. A missing SPEF fails it
(``make flat-timing-fault``).
