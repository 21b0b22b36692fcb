Top layout with the mended crossing
===================================

The mended configuration crossing (commit ``50fe7bd``) adds a 40-bit
pending register and a 3-bit copy age to ``mgm_config_sync``, 43 flops in
all, so the top was laid out again by the flow from its RTL, with release
1.5's floorplan, settings and tile. An ECO on release 1.5's database was not
chosen: the flow rebuilds the top in under three minutes and repeats exactly
at eight threads, so a new run keeps ``make signoff`` a plain rebuild from
the RTL. Two runs were made.

First run, bound of one core period
-----------------------------------

The first run kept the constraints of release 1.5 (DEF SHA-256
``81ed6964125fced9...``). It routed with no violation. Sign-off's timing
checks alone (``--only timing``) passed, with a setup slack of 0.351 ns on
the core reset's recovery path into ``u_sequencer.aux_p1[0]`` and a hold
slack of 0.064 ns. The flow's own routed report, with the nominal extraction,
read -0.003 ns of hold at the fast corner on shift paths inside
``u_rb_left`` (``low_0[13]`` into ``rb_data[18]/SCD``), where the capture
clock arrived 0.217 ns after the launch clock. Sign-off's fast corner, with
its capacitance at 0.88 of nominal, did not see that miss.

The crossing's unit testbench then showed that the mend had only one edge of
margin: a ring reset that reached the core's first synchronizer stage a
whole cycle after it tore the copy would still let the torn word through for
one cycle (``runs/bench/06_config_crossing.rst``). The constraints bounded
that path at one core period, which allows it. Sign-off gave the path
1.47 ns at the slow corner:

.. code-block:: text

   Startpoint: u_ring_reset_sync.stages[1]$_DFF_PN0_ (ring_clk)
   Endpoint: u_config_sync.u_ring_reset_sync.first_stage$_DFF_PN1_ (clk)
                                        1.4685   data arrival time
                              8.3330    8.3330   max_delay
                                        6.5384   slack (MET)

Second run, bound of half a core period
---------------------------------------

The path from the ring's reset synchronizer to its core-side synchronizer is
now bounded at half a core period (4.167 ns), which leaves the copy's hold
window and the clock skew inside the margin (commit ``93f1cee``). The second
run (DEF SHA-256 ``607fcc1592288513...``) routed with no violation and is
the released top. The flow's routed report read a setup slack of 0.550 ns
and hold slacks of 0.219 ns (slow) and 0.086 ns (fast). A recording run of
the top's sign-off passed (31 passed; record not compared) and renewed
``runs/signoff.csv`` (commit ``c143e16``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - First run
     - Second run
   * - Cells after synthesis
     - 19,497
     - 19,560
     - 19,560
   * - Placed cells of the top, area
     - 32,413, 644,629 um2
     - not recorded
     - 32,789, 652,119 um2
   * - Wire length
     - 4,035,250 um
     - 4,039,942 um
     - 4,203,858 um
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup slack, sign-off, slow corner
     - 0.501 ns
     - 0.351 ns
     - 0.609 ns
   * - Hold slack, sign-off, fast corner
     - 0.097 ns
     - 0.064 ns
     - 0.085 ns
   * - Hold slack, flow's report, fast corner
     - 0.100 ns
     - -0.003 ns
     - 0.086 ns
   * - Power at the typical corner, workload
     - 206.44 mW
     - not run
     - 207.19 mW
   * - Static drop, worst rail
     - 0.214%
     - not run
     - 0.214%

The cell area rose by 7,490 um2, about three times what the 43 flops take.
The rest is repair buffering, which shifted with the new placement. The two
runs differ in their constraints by one bound alone, which no path came close
to, yet the repair steps after the clock tree gave different results (setup
0.351 against 0.609 ns); both are within the limits.

Pictures
--------

``placed.png`` and ``routed.png`` in this folder show the released top
(``make top-run-pictures``).

Not checked
-----------

The first run was not taken through the whole sign-off or the own checks,
since its constraints were changed. The flow's routed report and sign-off
disagree at the fast corner on hold (see above); sign-off's figure is the
one that binds.
