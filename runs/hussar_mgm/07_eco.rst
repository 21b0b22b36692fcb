Release 1.1 ECO on the routed top
=================================

Release 1.1 sends a result whose chosen disparity exceeds its column as code
63. The change was made as an all-layer ECO on the routed release 1.0 top,
with the released RTL, testbench and layout scripts left as they are
(``flow/hussar_mgm_eco/README.rst``). This record covers the patch, the
trials of the layout stage and the sign-off of its result.

Patch
-----

The RTL patch (``eco/01_rtl.patch``) adds a six-bit count of the results in a
row to the selector, restarted on start of frame, after end of line and by the
core reset, and ORs the compare of the chosen disparity with that count into
the threshold stage. The count stops at 63, because no disparity exceeds 47.
Its registers reset with the core reset and are clocked by the gate that
already loads the result, so the latency and the throughput stay as released.

The patched RTL's own synthesis was compared with the released netlist by
``flow/hussar_mgm_eco/netlist_patch.py`` before the layout stage was written.
Synthesis rebuilds the whole top, so the two netlists differ in many gates
with the same function. The random simulation of both found exactly the
registers that the RTL change names:

.. code-block:: text

   patch: 19059 cells before, 19050 after
   patch: changed input \u_selector.first_result[0]$_DFF_P_ D
   ...
   patch: changed input \u_selector.first_result[5]$_DFF_P_ D
   patch: added register \u_selector.next_column[0]$_DFF_PN0_ (sg13g2_dfrbpq_1)
   ...
   patch: 40 gates to copy, 6 registers to add

The patch was thus estimated at 46 cells before any layout work. The first
version of the cone copy stopped only at registers and ports and gave 64
gates. Reusing the nets that the layout already had, found by their
simulated values, brought it to 40, and the threshold compare of release 1.0
stays in use.

Trials of the layout stage
--------------------------

Each trial ran the whole stage on the routed 1.0 database in about a minute
and a half, and was judged on the stage's own timing on extracted wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - New registers joined
     - Setup (slow)
     - Hold (fast)
     - Result
   * - 1
     - the clock gate's output net, the root of its tree
     - 0.513 ns
     - -0.193 ns
     - hold missed at three ``first_result`` scan inputs: six more loads on
       the root delayed every leaf of the gate
   * - 2
     - scan enable on the previous flop's leaf with a buffer for the new loads
     - 0.512 ns
     - 0.049 ns
     - the floorplan and scan check failed: the buffer made the leaf's
       ninth load
   * - 3
     - a leaf of the clock tree; scan enable on the nearest net of its tree
       with room, which was a branch near the root
     - 0.378 ns
     - -0.017 ns
     - hold missed at the six new scan enables, whose path from the port was
       too short
   * - 4
     - clock and scan enable on leaves, found through the inverter pairs of
       their trees
     - 0.512 ns
     - 0.037 ns
     - kept

The nearest clock leaf drives eight registers, the limit, so the stage
copies that leaf's driver (``eco_clock_leaf``, an ``sg13g2_inv_8``) on the
same branch for the six new registers. Their scan enables joined four leaves
of the scan enable tree that had room. The six registers joined chain 11
after ``first_result[3]``, which grew from 1,251 to 1,257 flops.

The stage also repairs the hold of the pins that it made or moved, with a
delay cell in front of each pin under the margin of 0.1 ns. In release 1.1 the
closest of these pins had 0.19 ns, so no cell was added. A trial with a margin
of 0.25 ns exercised the repair: seven delay cells went in front of five new
scan inputs and two new scan enables, and their hold slack rose from 0.19 to
0.23 ns to between 0.44 and 0.49 ns, with setup at 0.507 ns.

Before and after
----------------

Sign-off figures of the released top are from its release run
(``06_signoff.rst``), and those of release 1.1 from its release run
(``runs/release/02_release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 47, 6, 0, 0
   * - Nets rerouted
     - 
     - 86
   * - Placed cells of the top
     - 31,321
     - 31,362
   * - Setup slack, slow corner, func
     - 0.509 ns
     - 0.515 ns
   * - Hold slack, fast corner
     - 0.030 ns
     - 0.030 ns
   * - Power, typical corner, workload
     - 186.4 mW
     - 186.4 mW
   * - Static drop, VDD and VSS
     - 0.148%, 0.151%
     - 0.148%, 0.151%
   * - Wire length
     - 4,144,340 um
     - 4,159,270 um
   * - DRC, main rules
     - clean
     - clean
   * - LVS
     - clean
     - clean

The worst setup path is an SRAM read path, as in release 1.0, and the worst
hold is an SRAM data input at the fast corner. Neither runs through the new
cells.

The clock figures changed where the ECO's clock leaf joined the tree. The
skew over all 6,260 registers of ``clk`` at the slow corner grew from 0.344
to 0.487 ns, and the largest clock slew at the typical corner from 64 to
77 ps (clocks group of the two release reports). The copied leaf driver is
an ``sg13g2_inv_8``, the size of the leaf that it copies, and it loads the
branch net ``clknet_0__01277_``, which an ``sg13g2_inv_2`` drives, so that
branch and every leaf on it got slower. The skew of the port registers moved
by 0.002 ns only, no limit binds the skew, and setup and hold kept their
release 1.0 slack, so the leaf was kept. A copy sized for six loads (an
``sg13g2_inv_2``) would have loaded the branch less; it was not tried. The
weakness is listed in ``doc/verification.rst``.

Frozen check
------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 783 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 7 changes

These lines are from the layout run ``build/signoff/eco_layout1`` with
``-v``, and the release run of the same layout passed the check as well. The
six placement changes are the removed gates of the old compare, and the
seven clock-tree changes are the six new registers and their leaf driver,
each listed with its reason in ``signoff/hussar_mgm_eco.toml``.

Own checks on the patched top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make eco-scan``)
     - pass, 14 chains, chain 11 traced and shifted at 1,257 flops
   * - Four states (``make eco-fourstate``)
     - pass, 260 results, none with an unknown bit
   * - Floorplan and scan (``make eco-check``)
     - pass, 6 chains of the top hold 6,344 flops, utilization 52.9%
   * - Flat timing (``make eco-flat-timing``)
     - pass, setup 0.509 ns (slow, func), hold 0.030 ns (fast, shift),
       register file 1.909 ns in each tile
   * - Stricter antenna deck (``make eco-antenna-strict``)
     - pass, 0 violations in 31 rules, 4,230 s

What was not checked
--------------------

No input was found that makes the outside rule change a result
(``runs/bench/03_eco_bench.rst``), so the new compare is proved equal to its
synthesis by sign-off's equivalence check and exercised at its limit, but no
test sees it change a result. The kit's extra DRC rules were not run on the
patched top; they ran on the released 1.0 top (``08_drc_extra.rst``).
