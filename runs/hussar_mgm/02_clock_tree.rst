Top clock tree and the SRAM clocks
==================================

The tree was built on the placed top with ``CTS_CLUSTER_SIZE`` 8 and
``CTS_BUF_DISTANCE`` 100, the SRAMs off the clock, and timing repaired after
the tree at both corners with a hold margin of 0.1 ns. The tree builder
balanced the tiles' clock pins against the insertion delay of their timing
views (about 1.3 ns at the slow corner), so the tiles' registers land with
the top's. The way the SRAMs were hung back on the tree decided the run.

Cause
-----

The first attach hook hung each SRAM on the nearest tree net that drove a
sink. A tile's clock pin and a clock gate counted as sinks, so several SRAMs
landed on the tiles' early nets, up to 1.2 ns ahead of the registers. With
tiles and gates no longer counting, no register leaf outside the clock gates
was near the SRAMs, the pins came up to 0.8 ns late, and hold repair into the
SRAMs' inputs grew to 2,830 buffers. Hanging them on early nets a long way
off met the aim but left bare wires of up to 1.2 mm, with a slew of 0.14 to
0.57 ns at the typical corner at the SRAMs' pins, against the 150 ps that
sign-off allows, and slower edges at the registers on the same nets.

Fix
---

Each SRAM now gets a branch of its own: an ``sg13g2_buf_8`` at the driver of
a tree net and one every 250 um on the way to the clock pin. Of the twelve
nearest nets with room that switch early enough, the hook keeps the one whose
branch brings the pin nearest to 0.5 ns before the mean of the register
leaves, at a slew of at most 0.2 ns at the slow corner. The early clock helps
the SRAM's read path (7.3 ns) and the hold of its inputs, and costs the input
setup, which has several ns to spare. The first run with branches logged:

.. code-block:: text

   clock: 213 nets of clk, register leaves switch at 2.697 ns on average, SRAMs aimed at 2.197 ns
   clock: u_rb_left.u_sram_0.u_macro               on clknet_11_1_0_clk         1086.7 um away, 5 buffers, pin at 2.117 ns, slew 0.072 ns
   clock: u_rb_upleft.u_sram_1.u_macro             on clknet_leaf_14_clk         153.5 um away, 1 buffers, pin at 2.138 ns, slew 0.060 ns

.. list-table:: Repair after the tree, slow corner, estimated wires
   :header-rows: 1

   * - SRAM attachment
     - SRAM clock pins
     - Setup ends repaired
     - Hold buffers
     - Register skew
   * - nearest leaf, tiles and gates count
     - 1.51 to 2.71 ns
     - 0
     - 582
     - 0.903 ns
   * - nearest leaf, tiles do not count
     - 1.92 to 2.94 ns
     - 32
     - 728
     -
   * - nearest leaf, tiles and gates do not count
     - 2.76 to 3.53 ns
     - 240
     - 2,830
     -
   * - early net, bare wire
     - 2.04 to 2.32 ns
     - 0
     - 695
     -
   * - early net, buffered branch
     - 2.14 to 2.49 ns
     - 0
     - 381
     - 0.257 ns
   * - the same, with the capacitance margin of the routed run
     - 2.02 to 2.23 ns
     - 0
     - 389
     - 0.154 ns

The register skew fell with the buffered branches, because the SRAMs' pins
and wires no longer load the register leaves. The last row is the tree of the
routed run (``03_routed.rst``), whose placement changed with the capacitance
margin.

Tree by level
-------------

From ``make top-clock`` on ``4_cts.odb`` of the routed run, slow corner
(levels count buffers, inverters and clock gates from the port):

.. code-block:: text

     Level   Sinks  Earliest    Latest      Mean      Skew
        17     185     2.550     2.594     2.580     0.044
        20    2548     2.557     2.680     2.594     0.123
        23     128     2.594     2.697     2.625     0.103
       all    6254     2.542     2.697               0.154
     macro u_rb_upleft.u_sram_1.u_macro/A_CLK           level 15 pin   2.024
     block u_tile_left/clk                              level 11 pin   1.263, registers   2.550
     block u_tile_upright/clk                           level 11 pin   1.285, registers   2.572

At the fast corner the registers lie between 1.044 and 1.120 ns (skew
0.076 ns), and the tiles' registers between 1.115 and 1.137 ns. The ring clock
has 84 sinks at one level, with a skew of 3 ps.

Not checked
-----------

The register figure of a tile adds the latency of its view at the smallest
input slew to the arrival at its pin, so it is an estimate. The tree's depth
differs by up to 20 cells between sinks, counting the tiles' pins, which a
stricter sign-off of the tree may charge for. Only the final SRAM attachment
was taken on through routing.
