Timing at 8.333 ns before any fix
=================================

The folded design (commit ``8c63745``: release 1.3's threshold rule and the
resets of the four-state trace) was laid out with only the clock changed to
8.333 ns, as in commit ``bb3df02``: release 1.3's floorplan, outlines, scan
flops, clock gates, tile clock tree of inverters, SRAM clock lead of 0.5 ns,
5% OCV and 0.3 ns of setup uncertainty. The run was ``make layout
THREADS=8`` in a clean clone. Slacks are the flow's, at the slow corner in
function mode with scan_en left free, as the flow times it; sign-off holds
scan_en at 0 in function.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Failing endpoints
   * - synthesis estimate
     - -0.615
     - -
     - -
     - -
   * - placed, ideal clock
     - 0.166
     - 0
     - 0.289
     - 0
   * - routed, extracted by the flow
     - 0.239
     - 0
     - 0.011 (fast)
     - 0

No path of the tile fails. The worst routed paths are the same-row
recursion of stages K and A: from the register file's selects
(``stage_a_select``, ``second_select``, ``first_col_in``, ``chunk_in``)
through the read ports and the lane's minimum to the lanes' ``k_term`` and
``v_term`` flops. They are logic: of the worst (+0.239 ns,
``stage_a_select[9]`` to ``g_lane[1].u_lane.v_term[6]``) 5.29 ns is logic,
0.73 ns buffers and 0.97 ns wire, with -0.045 ns of clock skew. The 26
endpoints within 0.42 ns (5% of the period) are all of this class. The
forecast of -0.53 ns, scaled from release 1.3's 0.933 ns at 9.8 ns, did not
come true, because synthesis and repair now aim at 8.333 ns. The tile keeps
its 6.0 ns port budgets for this run.

Top
---

Placed with ideal clocks and the 8.333 ns tile's views: WNS -1.116 ns, TNS
-164.99 ns, 1,560 failing endpoints in three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Start and end
     - Endpoints
     - Worst slack (ns)
     - Where the time goes
   * - SRAM reads into the row buffers
     - ``u_rb_*.u_sram_0/1/2`` ``A_DOUT`` to ``u_rb_*.entry_0`` and
       ``entry_1``
     - 1,482
     - -0.286
     - wire: the macro's 7.67 ns derated read leaves about 0.3 ns after
       setup and uncertainty, and the flops sit next to the tile's north
       pins, 470 to 750 um away
   * - SRAM reads into the census feeder
     - ``u_census_feeder.u_line_right`` to ``flush_right`` and
       ``input_right``
     - 2
     - -0.049
     - wire, about 115 um
   * - scan enable in the flow
     - port ``scan_en`` to the ``SCE`` pins of row buffer, selector and cost
       unit flops
     - 76
     - -1.116
     - wire and buffers: the flow gives scan_en half the period (4.17 ns)
       while it is free; sign-off holds it at 0 in function and times it at
       40 ns in shift

Nothing else fails at placement. The cost broadcast and the row buffer
buses to the tiles, the selector and the sequencer, the ring-to-core
crossing (bound 8.333 ns, slack 4.64 ns) and the asynchronous resets
(recovery slack 2.17 ns) all meet.

The clock tree could not be built with the 8.333 ns tile's views: laypnr's
tree builder stopped with CTS-0900 ("the tree does not reach its root").
It built the tree with ``-no_timing``, and the timing-driven tree with the
9.8 ns tile's views. With the 9.8 ns tile's views the top was taken through
the tree and routing. Routed and extracted by the flow: WNS -0.163 ns, TNS
-1.938 ns, hold at fast 0.089 ns. Only the first class still fails there,
the SRAM clock lead having given 0.24 to 0.78 ns:

.. list-table::
   :header-rows: 1

   * - Capture register
     - From
     - Slack (ps)
     - Skew (ps)
     - Launch (ps)
     - Buffers (ps)
     - Wire (ps)
     - Distance (um)
   * - ``u_rb_upleft.entry_0``
     - ``u_sram_0``
     - -163.4
     - 784.7
     - 7665.0
     - 692.8
     - 81.7
     - 731
   * - ``u_rb_left.entry_0``
     - ``u_sram_0``
     - -123.4
     - 243.7
     - 7690.2
     - 300.6
     - 18.6
     - 727
   * - ``u_rb_up.entry_0``
     - ``u_sram_0``
     - -77.3
     - 328.2
     - 7690.2
     - 298.3
     - 47.2
     - 747
   * - ``u_rb_upleft.entry_1``
     - ``u_sram_2``
     - -60.4
     - 327.8
     - 7683.3
     - 223.8
     - 105.0
     - 495
   * - ``u_rb_left.entry_1``
     - ``u_sram_0``
     - -39.7
     - 327.3
     - 7690.2
     - 300.6
     - 18.6
     - 717
   * - ``u_rb_up.entry_1``
     - ``u_sram_2``
     - -35.3
     - 378.6
     - 7690.6
     - 310.4
     - 36.2
     - 467

The census feeder's capture flops kept +0.25 ns there, at about 110 um from
their pins.

Cause and fix
-------------

The one class that fails at sign-off's modes is the SRAM read into the row
buffers, and its cause is where the capture flops stand: each path has no
logic, and its buffers and wire take 0.3 to 0.8 ns over 470 to 750 um. The
fix is placement: every flop that an SRAM's read data drives goes into a
region beside that SRAM's data pins, so that the full cycle after it carries
the data across the tile or the SRAM strip. The reads stay one-cycle, so no
multicycle path and no change of the row buffer is needed. The scan enable
class is the flow's own and does not exist in sign-off's modes.
