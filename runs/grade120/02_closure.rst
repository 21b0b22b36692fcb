Closure at 8.333 ns
===================

From the diagnosis (``01_diagnosis.rst``) the one class that failed was the
SRAM read into the row buffers. Each step below is a commit; the layout
figures are the flow's own (routed, extracted by the flow, slow corner for
setup and fast for hold) unless a row says sign-off. The tile was not
changed after the diagnosis: its layout met 8.333 ns as built.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step and commit
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Pins over slew or capacitance limits
     - TopMetal1 congested edges (global route)
     - What it showed
   * - Diagnosis, no fix (9.8 ns tile's views for the tree)
     - -0.163
     - 0.089
     - not counted
     - 288
     - SRAM reads miss by up to 0.163 ns on 470 to 750 um of buffered wire
   * - Capture flops in regions at each SRAM's data pins (``ee6cc89``,
       ``aadaa64``)
     - 0.241; sign-off 0.259
     - 0.079; sign-off 0.073
     - 93 in the flow's check; sign-off 78 capacitance and 71 slew pins
     - 858
     - the reads meet, but both pair registers of every lower-SRAM bit now
       cross the tile: 128 wires a tile instead of 64, and the router takes
       many round the tiles (one 760 um net routed over 3,968 um)
   * - Pair multiplexers as kit cells beside the capture flops
       (``e90994c``), SRAM lead 0.5 ns
     - 0.064
     - 0.080
     - 3, each 0.00 over
     - 650
     - one wire a bit leaves each region again; the reads lose time because
       the capture flops' own clock leaves near the SRAMs switch early, which
       eats the SRAM's lead
   * - SRAM clock lead 0.8 ns, 20% capacitance margin (trial)
     - 0.213
     - 0.055
     - 1
     - 83
     - the lead is won back; the paths into the SRAMs keep over 1 ns
   * - SRAM clock lead 0.8 ns, 30% capacitance margin (``1b05a69``)
     - 0.122
     - 0.051
     - 2 (0.32 and 0.30 pF on 0.30)
     - 175
     - the last violators are drivers of nets that the detailed router
       takes round a tile, four to five times their bounding box
   * - laypnr's routed repair (trial, not kept)
     - sign-off 0.309
     - sign-off 0.071
     - sign-off 2 capacitance pins, and two ports (``in_tuser``,
       ``in_tvalid``) left without a buffer
     - -
     - its rounds were undone as not worth their cost; dropped
   * - 45% capacitance margin (trial, not kept)
     - 0.305
     - 0.083
     - 4, one of them a slew of 2.58 ns on 2.51
     - -
     - more margin before routing moves the detours, not away; dropped
   * - Routed ECO stage (``flow/hussar_mgm/route_eco.tcl``), 20% in hand
     - 0.123; sign-off 0.114
     - 0.051; sign-off 0.059
     - 0; sign-off 0
     - 175
     - 12 cells added and 24 resized on the routed database, and only their
       nets routed again

The tile keeps its release 1.3 RTL apart from the resets, and was built once
for this release: placed WNS 0.166 ns, routed 0.239 ns in the flow, 0.116 ns
at sign-off.

Whole runs on the final layout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at ``b347721``
(working tree, 69 minutes):

.. code-block:: text

   SIGNOFF PASS mgm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS hussar_mgm: 31 passed; not applicable: frozen, rebuilt, record
   signoff: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - mgm_tile
     - hussar_mgm
   * - period_ns (goal at most 8.333)
     - 8.333
     - 8.333
   * - setup slack, slow corner, 5% OCV, 0.3 ns uncertainty
     - 0.116 ns
     - 0.114 ns
   * - hold slack, fast corner
     - 0.036 ns
     - 0.059 ns
   * - power, typical corner, workload (goal)
     - 14.03 mW (14.1)
     - 208.18 mW (208.2)
   * - cell area
     - 236,430 um2
     - 645,573 um2
   * - wire length
     - 709,060 um
     - 4,840,730 um

The top's worst setup paths are the SRAM reads (0.114 ns), and its worst
hold paths are register to register in the census feeder (0.059 ns). The
SRAMs' data inputs hold by 0.072 ns at the fast corner, against 0.012 ns in
release 1.3: the cause there was the SRAM clock standing too close to the
clocks of the registers that drive its inputs, and the lead of 0.8 ns moves
the SRAM's hold check earlier. The flow's hold margin (0.15 ns before routing)
is release 1.3's and was not raised.

SRAM clock offset
-----------------

``make top-clock CLOCK_STAGE=5_route`` on the routed top lists each SRAM's
lead over the register mean with the worst setup slack of its read paths and
of the paths into its inputs, which give up the time (flow's extraction,
slow corner):

.. code-block:: text

   SRAM clock offset at the slow corner: register mean 2.482 ns over 6318 clock pins
     SRAM                                     Clock pin      Lead   Read slack  Input slack
     u_census_feeder.u_line_left.u_macro          1.554     0.928        0.751        5.103
     u_census_feeder.u_line_right.u_macro         2.242     0.240        0.123        4.216
     u_rb_left.u_sram_0.u_macro                   1.643     0.840        0.701        2.482
     u_rb_left.u_sram_1.u_macro                   1.630     0.852        0.713        3.991
     u_rb_left.u_sram_2.u_macro                   1.807     0.676        0.566        4.783
     u_rb_up.u_sram_0.u_macro                     1.660     0.822        0.616        1.319
     u_rb_up.u_sram_1.u_macro                     1.612     0.871        0.698        4.403
     u_rb_up.u_sram_2.u_macro                     1.605     0.877        0.710        4.633
     u_rb_upleft.u_sram_0.u_macro                 1.658     0.825        0.605        1.932
     u_rb_upleft.u_sram_1.u_macro                 1.630     0.853        0.698        5.088
     u_rb_upleft.u_sram_2.u_macro                 1.675     0.808        0.597        5.159
     u_rb_upright.u_sram_0.u_macro                1.702     0.781        0.630        3.378
     u_rb_upright.u_sram_1.u_macro                1.651     0.832        0.655        3.814
     u_rb_upright.u_sram_2.u_macro                1.781     0.702        0.498        3.748

The report is written to ``build/hussar_mgm/reports/clock_5_route.txt``. The
hook aims each SRAM at 0.8 ns before the register mean and takes the nearest
tree net that switches early enough; for ``u_line_right`` of the census
feeder the nearest such net gave only 0.24 ns, and its read paths are the
top's worst (0.123 ns in the flow, 0.114 ns at sign-off). The paths into the
SRAMs keep at least 1.32 ns.

Port budgets of the tile
------------------------

On the routed top (flow's extraction, slow corner) the latest arrival at a
tile input is 4.04 ns after the mean clock arrival at the top's registers
(``ctl_chunk[0]`` at ``u_tile_upright``), and the earliest required time at
a tile output leaves the top 3.98 ns (``agg_valid`` of ``u_tile_upright``).
The tile's budget of 6.0 ns outside therefore stays: it leaves the tile 2.03
ns inside with the uncertainty, which the tile meets, and the top uses at
most two thirds of its share. These figures were read on the layout of step
``1b05a69`` with a script outside the repository; the routed ECO stage
changed only 36 cells of the top and no tile port path.

Power against release 1.3 scaled to 120 MHz
-------------------------------------------

Release 1.3's figures are release 1.2's (``runs/release/03_release.rst``),
which release 1.3's runs measured again unchanged, times 120/102. Release
1.4's come from the recording run above, with ``make power-report`` on
its top and tile runs and on ``signoff run signoff/mgm_tile_upleft.toml
--only power`` for the tile's path kind 1.

.. list-table:: By unit, in mW
   :header-rows: 1

   * - Level and unit
     - Release 1.3 x 120/102
     - Release 1.4
   * - tile: lanes
     - 4.46
     - 4.39
   * - tile: register file
     - 3.26
     - 3.17
   * - tile: input and output registers
     - 2.07
     - 2.05
   * - tile: clock tree
     - 1.53
     - 1.70
   * - tile: repair buffers
     - 1.02
     - 1.21
   * - tile: read ports, minimum trees, pipeline and control
     - 1.60
     - 1.51
   * - tile, path kind 0 (``power_mw``, goal 14.1)
     - 13.93
     - 14.03
   * - tile, path kind 1
     - 13.25
     - 13.34
   * - top: row buffers (4)
     - 14.42
     - 16.27
   * - top: clock tree and gates
     - 7.98
     - 8.37
   * - top: repair buffers
     - 8.40
     - 8.48
   * - top: cost unit, selector, census feeder, sequencer, configuration
     - 14.32
     - 14.39
   * - top: spare cells
     - 0.08
     - 0.08
   * - top: own cells
     - 45.20
     - 47.60
   * - SRAMs (14)
     - 105.27
     - 104.45
   * - top, sign-off's method (four tiles at kind 0, goal 208.2)
     - 206.16
     - 208.18
   * - top, two tiles of each kind
     - 204.81
     - 206.79

.. list-table:: By kind, in mW
   :header-rows: 1

   * - Kind
     - Tile 1.3 x 120/102
     - Tile 1.4
     - Top's own 1.3 x 120/102
     - Top's own 1.4
   * - clock
     - 1.53
     - 1.70
     - 7.98
     - 8.37
   * - sequential
     - 7.95
     - 7.91
     - 24.61
     - 24.65
   * - combinational
     - 4.45
     - 4.43
     - 12.61
     - 14.58
   * - internal
     - 8.87
     - 8.97
     - 25.86
     - 26.33
   * - switching
     - 5.06
     - 5.06
     - 19.33
     - 21.25
   * - leakage (not scaled)
     - 0.003
     - 0.003
     - 0.008
     - 0.008

The block draws 2.02 mW more than release 1.3 scaled by the clock, 0.02 mW
under its goal. By unit, the row buffers draw 1.85 mW more, the clock tree
0.39 mW more and each tile 0.10 mW more (0.40 mW for the four), while the
SRAMs draw 0.82 mW less; which of the row buffers' cells take the 1.85 mW
was not measured. The top's own internal power excludes the SRAMs
here (26.33 mW = 130.65 mW less 104.32 mW of the SRAMs' internal power), as in
release 1.2's table. Each step's layout was built again afterwards in a clone at its commit
(8 threads, as every run here) and measured by ``signoff run
signoff/hussar_mgm.toml --only power``. The clone had no sign-off run of
the tile on its own tile GDS, so these runs count the tiles at nothing; the
figures are the top's own cells and SRAMs, and the last one equals the
recording run's 208.18 mW less four tiles of 14.03 mW.

.. list-table:: Power of each step, top without its tiles
   :header-rows: 1

   * - Step
     - Routed setup WNS, flow (ns)
     - Power (mW)
     - Standard cells placed
   * - no fix: commit ``aadaa64`` with the capture regions taken out
     - -0.085
     - 153.10
     - 29,042
   * - capture regions (``aadaa64``)
     - 0.241
     - 152.36
     - 27,428
   * - pair multiplexers (``e90994c``)
     - 0.064
     - 151.68
     - 27,497
   * - SRAM lead 0.8 ns, 30% capacitance margin (``1b05a69``)
     - 0.122
     - 152.10
     - 27,525
   * - routed ECO (``9693f13``), the final layout, DEF identical to the
       recording run's
     - 0.123
     - 152.05
     - 27,525 before the ECO's 12 cells

No step raised the top's power by more than 0.5 mW, and the timing fixes
together took 1.05 mW off the unfixed layout at 8.333 ns: shorter read wires
need fewer and smaller repair buffers. So the 1.85 mW that the row buffers
draw over release 1.3 scaled is not the price of a timing fix: the layout
without the fixes drew more.

Not done
--------

* The cost unit's broadcast registers were not moved to the spine between
  the tiles. Their worst path uses 4.04 ns of the tile port's 6.0 ns
  outside, with about 2 ns of slack, so no class of failing paths called for
  it; the unit picture shows them inside the cost unit.
* No RTL stage, multicycle path or retiming was needed, so none of the
  selector's spare holding cycles was used and the latency stays 20.
