Top routed run
==============

The top was taken from the clock tree through global and detailed routing,
fill, the final stage and the GDS, which holds the SRAMs' and the tile's own
GDS. The first routed layout met setup and hold at every corner in sign-off,
but six drivers were over their capacitance limit. A capacitance margin in
repair cleared them, and this record describes the second layout, which is
the one in ``build/hussar_mgm/final/``.

Cause
-----

Sign-off's electrical check (``build/signoff/top_slack_1``) found six pins
over the 300 fF limit of their cells at the slow corner, in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_rb_up.write_low[9]$_DFF_P_/Q 331 fF (at most 300), u_rb_up.write_low[29]$_DFF_P_/Q 326.8 fF (at most 300)

These flops sit in the spine and drive the data pins of SRAM 0 south of
their tile, across it. Repair had sized them against estimated wires at
nominal RC, and sign-off extracts at maximum RC.

Fix
---

``CAP_MARGIN`` is now 20, so repair keeps drivers 20% under their limit at
every stage. Sign-off's electrical check then passed, and slack stayed
positive (``build/signoff/top_slack_2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With the margin
   * - Setup WNS after placement (slow, ideal clocks)
     - +0.337 ns
     - +0.370 ns
   * - Hold buffers after the tree
     - 381
     - 389
   * - Setup WNS on global routes (slow)
     - +0.096 ns
     - +0.507 ns
   * - Hold WNS on global routes (fast)
     - +0.041 ns
     - +0.095 ns
   * - Detailed routing violations, first and last pass
     - 1,685 and 0
     - 2,449 and 0
   * - Setup WNS extracted (slow, nominal RC)
     - +0.543 ns
     - +0.525 ns
   * - Hold WNS extracted (fast, nominal RC)
     - +0.035 ns
     - +0.048 ns
   * - Sign-off setup slack, worst of all modes and corners
     - +0.512 ns
     - +0.446 ns
   * - Sign-off hold slack, worst of all modes and corners
     - +0.032 ns
     - +0.034 ns
   * - Sign-off electrical
     - 6 pins over their capacitance limit
     - 19 of 19 items passed

The clocks group of sign-off also passed on this layout
(``build/signoff/top_clocks_1``, 16 of 16 items), with a register skew of
0.217 ns, a latency of 2.46 ns at the slow corner, a port skew of 0.065 ns and
a clock slew of 60 ps at the typical corner.

The worst setup path runs from ``u_rb_upleft.u_sram_0`` across its tile to the
row buffer's ``entry`` registers in the spine. The worst hold paths end at the
SRAMs' data pins (``A_DIN``) at the fast corner, from the write registers.

Stages of the layout with the margin
------------------------------------

Utilization counts standard cells, SRAMs and tiles over the core of
10,592,239 um2. Fill cells are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area
     - Utilization
     - Setup WNS
     - Hold WNS
   * - Floorplan
     - 5,504,541 um2
     - 52.0%
     -
     -
   * - Placed
     - 5,572,254 um2
     - 52.6%
     - +0.370 ns (ideal clocks)
     -
   * - Clock tree
     - 5,593,084 um2
     - 52.8%
     -
     -
   * - Global routes
     - 5,609,731 um2
     - 53.0%
     - +0.507 ns
     - +0.095 ns
   * - Routed, extracted
     - 5,610,112 um2
     - 53.0%
     - +0.525 ns
     - +0.048 ns

TNS is 0 for setup and hold at every stage. Setup is at the slow corner and
hold at the fast one, on the flow's nominal RC.

Global routing placed 1,666 diodes at the tiles, and the first routes came
out over the layers' adjusted capacity on 295 gcell edges by 342 tracks,
each with free tracks left. The crowded edges lie over the tiles, where only
the two top metals are free. After repair the router's last congestion
report still lists 3,687 gcell edges at or over the adjusted capacity.
Detailed routing started from 2,449 violations and was clean after the
eighth pass, then mended 602 antenna violations with 571 jumpers and 67
diodes and routed the touched nets again without a violation. The wires are
4,244,943 um long with 243,507 vias, and 1,307,241 fill cells were placed.

Not checked
-----------

Only the slack, electrical and clocks groups of sign-off were run. DRC, LVS, the
antenna deck, IR drop and the other layout checks were not. The antenna
diodes at the tiles were not checked against the stricter deck. The
tile's own paths were timed only through its Liberty views, not flat. The
pictures ``placed.png`` and ``routed.png`` beside this record show this
layout (``make top-run-pictures``).
