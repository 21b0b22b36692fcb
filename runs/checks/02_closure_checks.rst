Own checks on the closure layouts
=================================

These are the project's own checks beside sign-off, on the layouts of
``../mgm_tile/03_signoff.rst`` and ``../hussar_mgm/06_signoff.rst``. Each ran
in ``make signoff`` of the release run (``../release/01_release.rst``), and
the figures below are from that run unless another is named. Every check
was also seen to fail on a planted fault, as the last section shows.

Scan chains end on flops that reset defines
-------------------------------------------

The four-state check of ``01_scan_fourstate_flat.rst`` found ``scan_out[0]``
to ``[11]`` unknown in function mode for up to 786 of 1,200 cycles after
reset, because each chain ended on the flop nearest its port and some of
those flops have no reset. Two fixes were possible: gate each ``scan_out``
with ``scan_en``, which adds a path from ``scan_en`` to ``scan_out`` that
needs a timing exception and its proof, or let the stitch choose the tail.
The stitch now chooses it, which costs no logic and no exception.

``flow/scripts/scan_stitch.tcl`` first finds the flops whose value reset
defines. It starts from every flop whose reset pin is not tied off and drops,
until none is dropped, each flop whose data input depends through logic on a
source other than a port, a tie cell or another such flop. SRAM and tile
outputs count as unknown. A chain then ends on the allowed flop nearest the
end of its serpentine that is clocked by the ungated clock and is not a
synchronizer's first stage (``SCAN_NOT_LAST``). The top's old step that
swapped a first stage off a chain's end is gone, because the rule covers it.

.. code-block:: text

   Scan stitch: 754 of 881 flops with reset are known from reset on
   Scan chain scan_out[8] ends on u_cost_unit.lane_chunk\[37\]$_DFF_PN0_, 86 um from the serpentine's end
   Scan chain scan_out[9] ends on u_config_sync.config_copy\[20\]$_DFFE_PN0P_, 630 um from the serpentine's end
   Scan chain scan_out[11] ends on u_rb_upright.read_turn$_DFF_PN1_, 367 um from the serpentine's end

In the tile, 53 of its 170 flops with a reset qualify, and the two chains end
on ``chunk_in[0]`` and ``cost_valid_in``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Four states, routed top and tiles (``make fourstate``)
     - ``scan_out[0..11]`` unknown for 598 to 786 cycles, FAIL
     - no output unknown, 397 pixels, 260 results, PASS
   * - Scan shift, tile and top (``make scan-tile scan-top``)
     - 14 chains, pass
     - 14 chains, 14,006 flops, lengths unchanged, pass
   * - Reset tie-off fault (``make fourstate-fault``)
     - caught
     - caught (``in_tready`` unknown)

The trace of the top in the release run (``build/signoff/scan_top.log``)
gives these lengths, and chains 2 to 7, in the other three tiles, repeat
958 and 959. Every chain's measured delay equalled its length.

.. code-block:: text

   trace: chain  0 scan_in[0] -> scan_out[0]: 958 flops
   trace: chain  1 scan_in[1] -> scan_out[1]: 959 flops
   trace: chain  8 scan_in[8] -> scan_out[8]: 1250 flops
   trace: chain  9 scan_in[9] -> scan_out[9]: 1251 flops
   trace: chain 10 scan_in[10] -> scan_out[10]: 1251 flops
   trace: chain 11 scan_in[11] -> scan_out[11]: 1251 flops
   trace: chain 12 scan_in[12] -> scan_out[12]: 1251 flops
   trace: chain 13 scan_in[13] -> scan_out[13]: 84 flops
   trace: 14006 scan flops, 14006 on chains, 0 flops without scan

The ``fourstate`` row of ``signoff/pending`` was removed, and the file is
empty.

Flat timing at sign-off's corners
---------------------------------

``make flat-timing-tile flat-timing-top`` now reads sign-off's own
extraction of each level (``make extract``), the SPEF at the slow corner
with maximum capacitance and at the fast corner with minimum, each with the
netlist that sign-off exported beside it. Every session applies 5% OCV and
times one corner and one mode. The extraction rules are nominal, so the
corner files scale the capacitance by 1.12 and 0.88 and leave the
resistance nominal. Every loaded driver was annotated; the one driver
without parasitics is ``in_tlast``, which has no load.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner and mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst setup across a tile edge
     - Worst hold across a tile edge
   * - ``mgm_tile``
     - slow, func
     - 1.285
     - 0.219
     - 1.462 ``rst_n`` to ``agg_data[95]`` (recovery)
     - 0.219 ``cost_data[11]`` to ``cost_in[11]``
   * - ``mgm_tile``
     - slow, shift
     - 31.485
     - 0.219
     - 31.662, the same path
     - 0.219, the same path
   * - ``mgm_tile``
     - fast, func
     - 2.676
     - 0.064
     - 2.676 ``rst_n`` to ``agg_data[95]``
     - 0.064 ``rb_data[12]`` to ``fill_in[12]``
   * - ``mgm_tile``
     - fast, shift
     - 32.876
     - 0.064
     - 32.876, the same path
     - 0.064, the same path
   * - ``hussar_mgm``
     - slow, func
     - 0.503
     - 0.223
     - 2.052 ``u_tile_up/cost_valid_in`` to ``scan_out[3]``
     - 0.616 ``u_rb_upright.rb_data[60]`` to ``u_tile_upright/fill_in[60]``
   * - ``hussar_mgm``
     - slow, shift
     - 3.400
     - 0.223
     - 3.400 ``rst_n`` to ``u_tile_upright/agg_data[95]`` (recovery)
     - 0.616, the same path
   * - ``hussar_mgm``
     - fast, func
     - 3.710
     - 0.031
     - 3.710 ``scan_in[4]`` to a register-file flop's ``SCD`` in
       ``u_tile_upleft``
     - 0.198 ``u_rb_upright.rb_data[60]`` to ``u_tile_upright/fill_in[60]``
   * - ``hussar_mgm``
     - fast, shift
     - 7.338
     - 0.030
     - 7.338 ``rst_n`` to ``u_tile_upright/chunk_in[1]`` (recovery)
     - 0.198, the same path

The flat top's worst hold, 0.030 ns at the fast corner, lies inside the top
and not across a tile edge. Sign-off's own top run times the tiles through
their Liberty views and found 0.034 ns on the previous layout.

Register file per tile
----------------------

In the flat top session at the slow corner with OCV, the register file's
read paths of each tile instance were timed from its 1,152 storage flops,
and their nets were measured by routed length from the tile's DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Read endpoints
     - Worst read slack (ns)
     - Longest read net (um)
   * - ``u_tile_left``
     - 1,392
     - 1.909
     - 682.1
   * - ``u_tile_up``
     - 1,392
     - 1.909
     - 682.1
   * - ``u_tile_upleft``
     - 1,392
     - 1.909
     - 682.1
   * - ``u_tile_upright``
     - 1,392
     - 1.909
     - 682.1
   * - ``mgm_tile`` alone, flat session
     - 1,392
     - 1.909
     - 682.1

Launch and capture lie in the same tile, so the four instances read alike.
The worst path runs from ``entries[24]`` of vector 3 to lane 3's
``v_term[7]``. The tile-alone report of the routed tile
(``make tile-regfile-routed``), which extracts the tile itself and now
applies 5% OCV and fails on a negative slack, gives 1.980 ns and 542.8 um
over its 200 worst paths.

Stricter antenna deck
---------------------

``make antenna-strict`` derives the stricter form of the kit's antenna deck
at run time and runs it on the top's GDS, with the tiles and SRAMs inside. A
violation of a metal ratio up to 220 may stand, and every other one fails.
No fix was needed, so the before and after counts are those of the previous
and the closure layout.

.. list-table::
   :header-rows: 1

   * - GDS
     - Violations
     - Up to 220
     - Over 220
     - Deck time
   * - top, previous layout (``03_routed.rst``)
     - 0
     - 0
     - 0
     - 3,874 s
   * - top, closure layout (release run)
     - 0
     - 0
     - 0
     - 3,881 s
   * - tile, closure layout
     - 0
     - 0
     - 0
     - 324 s
   * - top, previous layout without its 1,666 tile-edge diodes
     - 762
     - 196
     - 566 at 138 gate shapes, ratio up to 592.4
     - 3,834 s
   * - tile without the router's 50 diodes
     - 300
     - 6
     - 294 at 94 gate shapes, ratio up to 768.3
     - 342 s

The two faulty inputs show that the tile-edge diodes of
``flow/hussar_mgm/tile_antennas.tcl`` and the router's own diodes are what
keeps both GDS clean.

Planted faults
--------------

Each own check is entered as a planted fault in the sign-off configuration
of the level it checks, and the release run caught every one of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Fault
     - Check that caught it
   * - ``mgm_tile``
     - one scan data pin moved to another chain's net
     - scan shift
   * - ``mgm_tile``
     - ``scan_in[0]`` moved to the south edge of the placed DEF
     - floorplan and scan check
   * - ``mgm_tile``
     - core clock cut to 4.0 ns
     - register-file report
   * - ``mgm_tile``
     - fast-corner SPEF removed
     - flat timing
   * - ``mgm_tile``
     - the router's antenna diodes left out of the GDS (release only)
     - stricter antenna deck on the tile
   * - ``hussar_mgm``
     - one scan data pin moved
     - scan shift
   * - ``hussar_mgm``
     - reset of ``u_config_sync.primed`` tied off
     - four states
   * - ``hussar_mgm``
     - ``ring_in`` moved to the south edge of the placed DEF
     - floorplan and scan check
   * - ``hussar_mgm``
     - fast-corner SPEF removed
     - flat timing and register file per tile

The top's stricter antenna deck takes about 65 minutes on one thread, so its
fault is not planted in the top's configuration: a clean run and a faulty
one would add over two hours to every release. It was shown to fail once by
``make antenna-strict-fault`` (the row above with 566 violations over 220),
and the same deck's fault is planted on the tile.
