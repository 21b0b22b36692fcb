Design review
=============

The plan was reviewed against the requirements before design work started,
by reading and arithmetic only. Each finding below came with a failing case.
The plan was fixed for each, and each fix is held by a named test of the
top-level testbench (tb/hussar_mgm_tb.sv, cases in tests/cases) or by a run
recorded in runs/. A second reading of the plan later gave five more cases
(R2-1 to R2-5), which are entered the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - At an odd width a row needs one more row-buffer access than the row has
       cycles when word packing restarts at each row (98 reads and 98 writes
       in 195 cycles at width 65).
     - high
     - Each row buffer is a circular buffer of 96-bit chunks in raster order,
       reads trailing writes by 3W - 3 chunks, so every width needs 1.5 reads
       and 1.5 writes per pixel.
     - tests ``odd_width`` (65) and ``wide`` (640), bit-exact, offsets checked
     - passed
   * - 2
     - A new threshold applied at the start of frame reaches the previous
       frame's last six slots in the selector, and a new P1 or P2 its last
       slots in the tiles.
     - high
     - Each slot carries its frame's configuration down the pipeline.
     - test ``config_change``
     - passed
   * - 3
     - With the flush run before the next frame is accepted, back-to-back
       64x64 frames stall for 387 cycles each (3.095 cycles per pixel).
     - medium
     - A frame that follows at the same width overlaps the flush. The
       throughput figure covers the whole run, frame boundaries included.
     - test ``workload``, figure cycles_per_pixel
     - passed, 3.000 cycles per pixel
   * - 4
     - A ring reset alone is lost when the update toggle already reads 0.
     - high
     - The ring flips the toggle in its first cycle after reset, and the core
       also copies the defaults when it sees the ring reset asserted (R2-5).
     - test ``ring_reset`` (after an odd and an even number of updates)
     - passed
   * - 5
     - A start of frame in the first cycle after a core reset runs on reset
       values, because in_tready rises before the configuration is copied.
     - medium
     - The first synchronized toggle sample after a core reset counts as a
       change, and in_tready stays low until the copy has settled.
     - test ``core_reset``
     - passed
   * - 6
     - With blanking between lines the last two columns and rows wait a
       different number of line gaps, so the latency spreads by 18 cycles.
     - medium
     - A free-running slot grid. The last two columns are computed in the two
       slots after the row's last pixel, and the flush rows at the frame's
       line period.
     - test ``blanking``, latency checked on every result
     - passed, spread 0
   * - 7
     - In a diagonal tile, four vectors are not enough if (x - 1, y - 1) takes
       the stage-A role.
     - low
     - For path_kind 1, (x + 1, y - 1) takes the stage-A role and
       (x - 1, y - 1) the prepared-value role.
     - tests ``workload`` and ``wide`` (both path kinds feed the sum)
     - passed
   * - 8
     - The top's estimated area cannot hold the flops that the plan names, and
       four top chains are too few for about 4,500 flops.
     - low
     - Top cells are estimated at about 0.43 mm2 and the core at about
       11.5 mm2, with five core-clock chains in the top, 14 in all.
     - synthesis counts of the top (``runs/hussar_mgm/05_cells.rst``,
       ``runs/hussar_mgm/01_floorplan.rst``), scan shift simulation
       (``runs/checks/02_closure_checks.rst``)
     - 19,041 standard cells and 6,338 flops from synthesis, a core of
       4601.28 x 2302.02 um at 52%, and 14 chains shift in the release run
       (five of 1,250 to 1,251 flops on ``clk``)
   * - 9
     - The gaps between SRAM columns cannot carry the outer SRAM's 141 signals.
     - low
     - The outer SRAM's buses cross the inner SRAM on TopMetal1, with the
       top's TopMetal1 straps spaced to leave them room.
     - the top's routed layout (``runs/hussar_mgm/03_routed.rst``), and the
       count of free TopMetal1 tracks in ``flow/hussar_mgm/pdn_check.tcl``,
       which stops the layout below 141
     - no gcell edge over its tracks, 295 edges into the router's reserve,
       detailed routing clean. The released top's estimated congestion
       map (``runs/hussar_mgm/routed_congestion.png``) shows the crowding
       along the north edges of the tiles, under the SRAM buses.
   * - R2-1
     - The slot grid has no link to the 34 MHz pixel clock's phase, so in two
       phases of three the rectifier never sees in_tready and the block
       fills its rows with copies of one pixel.
     - high
     - A new input, in_phase, marks the core cycle that ends on a pixel-clock
       edge. The grid locks to it after every core reset, before in_tready
       can rise.
     - test ``phase`` (all three phases), test ``core_reset`` (phase change)
     - passed
   * - R2-2
     - Row-buffer reads and writes on fixed delays collide at odd widths and
       after an odd number of idle slots.
     - high
     - Reads in even and writes in odd cycles of a free-running toggle, with
       a prefetch queue and a write queue between the SRAM and the tile.
     - tests ``odd_gap`` and ``gaps``, queue assertions in the row buffer
     - passed, queue assertions and proof pass
   * - R2-3
     - A new frame that starts in step with the flush and then pauses, or
       one that starts a slot late, breaks the flush or stalls for two lines.
     - high
     - The flush has its own column counter and its own SRAM cycle. The
       input is held back only when a pixel would overwrite rows that the
       flush still needs.
     - test ``gaps``
     - passed
   * - R2-4
     - The configuration copy after a core reset can catch the held register
       while it changes, and a waiting start of frame takes the torn value.
     - medium
     - After any copy, in_tready stays low until the synchronized toggle has
       stayed unchanged for four core cycles.
     - test ``core_reset``
     - passed, with the hold-off checked by its timing, because RTL
       simulation cannot produce a torn copy
   * - R2-5
     - During a ring reset, the core keeps its configuration or takes the
       defaults depending on the toggle's parity.
     - medium
     - The ring reset is synchronized into the core, and its assertion counts
       as a change, so the defaults apply from the next start of frame.
     - test ``ring_reset``
     - passed

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The row-buffer bus to each tile carries one 96-bit chunk per cycle
       instead of a 192-bit word.
     - The prefetch queue already holds chunks, so sending one per cycle at
       fixed times halves the long bus and keeps the tile's register-file
       fill on a fixed schedule.
     - all bit-exact tests

Release 1.1 ECO
---------------

The ECO request for release 1.1 sends a result whose chosen disparity exceeds
its column x as code 63 (the outside rule in :doc:`interface`). The review of
the ECO request read it against the requirements, the released interface, the
plan, the selector and the sequencer, and worked cases through them. Its four
findings concern the test plan and the sign-off set-up, and the request was
fixed for each before the work started. At release 1.1 the tests named here
were those of a patched copy of the sources. Release 1.2 folds the patches
in, so they are now the project's own testbench and cases.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E-1
     - After a core reset the first result is pixel (0, 0). All its
       predecessors lie outside the image, so every d > 0 costs 24 in all four
       paths (sum 96) against at most 8 live census bits at d = 0. The rule
       cannot fire there, so a test that requires a change at that pixel fails
       on correct RTL and proves nothing on the old RTL.
     - high
     - The first result after each reset is checked to be unchanged, and the
       case that is meant to fire goes into the first frame after the reset.
     - test ``outside``, which prints the first result after the initial, the
       core and the ring reset, and the generator, which refuses a case that
       changes pixel (0, 0)
     - passed, three first results unchanged. No firing frame could be built
       (E-2), so the frames after each reset hold results at d = x instead
   * - E-2
     - The request asked for low costs carried from the east and from above.
       There is no east path, and the left and up paths see only columns 0 to
       x, where every d > x costs 24. Only the two diagonal paths carry real
       costs to d > x, so column 0 and row 0 never fire and the chosen d never
       exceeds x + y.
     - medium
     - A real match at disparity D from column D eastward in the rows above
       the target, the target at 1 <= x < D and y >= D - x, a texture whose
       census disagrees with the right image at the target, and a high P2.
       The firing pixels are picked from the model, and the specification
       states where the rule can fire.
     - test ``outside`` at widths 64 (D = 16) and 640 (D = 47), the model's
       sweep of 120 frames, and the generator's check of every case
     - open. The model fires the rule in neither scene, nor in any frame of
       the sweep, nor in the annealing search over images that need not be
       a stereo pair (``make eco-search``), whose best margin was a tie.
       Column 0 and row 0 never fired and d <= x + y held on every result.
       The rule fires only on hand-made costs (:doc:`verification`). The miss
       stands in ``signoff/pending``
   * - E-3
     - A result that the rule changes has every path cost at 24 or more, so a
       sum of at least 96. Below a threshold of 96 the threshold rule already
       sends 63, and a combined case made by lowering the threshold reports no
       change.
     - low
     - The threshold is kept at 96 or above where a change is required, and
       in the combined case the results where both rules hold are counted
       apart from those that the rule alone changed.
     - test ``outside`` at thresholds 255 and 96, the plan file of each case,
       and the generator, which refuses a change below a sum of 96
     - passed for the threshold of 96 and the separate counts. No result is
       changed (E-2), so the model plans 0 of each and the testbench counts
       the same
   * - E-4
     - The lock rule was read as requiring a locked limits file of the
       configuration's own name, so ``hussar_mgm_eco`` including
       ``hussar_mgm.limits.toml`` would fail the lock check at the release.
     - medium (not confirmed)
     - The ECO's configuration keeps its own name and includes the locked top
       limits. A variant of the ``hussar_mgm`` configuration through
       ``[vars]`` is the fallback if the check fails.
     - ``signoff run signoff/hussar_mgm_eco.toml --only lock``
     - passed (PASS lock 1 of 1 items passed), so a configuration named
       ``hussar_mgm_eco`` that includes the locked top limits is accepted

Release 1.2 power re-spin
-------------------------

Release 1.2 asks for a tenth of the logic power back, with the tile at most
12.0 mW and the top at most 177.0 mW at the workload, release 1.1's function
and every other bar unchanged. The review of that request read it against
the requirements, the plan and the project at release 1.1, and its five
findings were folded into the request before the work started. Since
release 1.2 the outside rule is part of the sources, so the tests named here
are those of the project's own testbench and cases.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R-1
     - Both floorplan scripts sized the die from the synthesized cell area,
       so the fold's six flops alone would add a site column at the top
       (10,896,726 um2 against the goal of 10,895,600), and the tile had no
       room for another row.
     - high
     - Both outlines are fixed at release 1.0's die and core coordinates, the
       starting utilization is reported, and the floorplan check fails on
       any other outline.
     - the floorplan check in CI (``make tile-ci``, ``make top-ci``) and its
       planted fault ``floorplan_outline_moved`` at both levels
     - passed. The fixed outlines start the tile at 57.8% and the top at
       52.0%, and a die one site wider fails with "not the fixed"
   * - R-2
     - No input fires the outside rule, so the locked testbench passes with
       the rule lost, and sign-off's equivalence compares the netlist only
       with the new RTL. A clock gate that closed the selector's column count
       in one slot would pass every check.
     - high
     - The fold is compared file by file with release 1.1's patched copy,
       and every power change is proved equal to the fold commit at RTL with
       the SRAMs and tiles as black boxes and clock gates read as enables.
       A unit that a change alters on purpose is listed with its reason and
       covered by planted faults that the testbench must catch.
     - ``tests/fold/compare.sh`` and ``make rtl-equivalence`` in CI,
       ``make rtl-equivalence-fault``, and the faults
       ``row_buffer_read_margin`` and ``row_buffer_low_swap``
     - passed. 61 of 61 files equal; 13 units equal, the selector among
       them, and the row buffer with the top's wiring listed as changed; the
       planted gate fault in the tile and the selector count fault are
       caught, and the testbench fails 12 of 12 runs with either row-buffer
       fault (``runs/checks/05_rtl_equivalence.rst``,
       ``runs/power/02_fixes.rst``)
   * - R-3
     - The project's scan check wanted every flop on one chain, so spare
       flops would fail it whether plain or unchained, and an allow entry for
       constant outputs would match nothing and fail sign-off's structure
       check.
     - medium
     - Spares are made as sign-off's closing notes say, with no sign-off
       entry. Spare flops stand off the chains, tied and unloaded, and the
       scan check states that rule and still fails on a broken chain.
     - scan shift on both levels' netlists, ``make scan-fault``,
       ``make scan-spare-fault`` and the tile's ``scan_spare_loaded`` and
       ``floorplan_spare_untied`` faults
     - passed on the 1.2 layouts: 14 of 14 chains with 14,036 flops and 44
       spare flops off them, and the planted faults caught
       (``runs/release/03_release.rst``)
   * - R-4
     - Sign-off counts all four tiles at the power of the run through
       ``dut.u_tile_left`` (kind 0), while the diagonal tiles do other work,
       so a fix of kind 0's lane path counts four times in the goal figure.
     - medium
     - The goals keep sign-off's method, and the tile is also measured
       through ``dut.u_tile_upleft`` with ``signoff/mgm_tile_upleft.toml``.
       Every record gives the block's power from both kinds.
     - the per-kind tables of ``runs/power/01_release11.rst`` and
       ``runs/power/02_fixes.rst``
     - passed. Release 1.1 gives 186.4 mW by sign-off's method and 184.95 mW
       from both kinds
   * - R-5
     - Release 1.1's clone had no locked folder beside it, so its lock check
       printed N/A, and with the testbench locked a release could pass with a
       changed testbench.
     - low
     - The release clone is placed beside the locked folder, so that the
       lock check runs, and its line is recorded.
     - the release record of 1.2
     - passed. The clone of ``2a57f5d`` lay beside the locked folder, and
       both levels' lock checks passed 3 of 3 items
       (``runs/release/03_release.rst``)

Release 1.3 threshold ECO
-------------------------

Release 1.3 sends a result whose minimum equals the threshold as code 63, as
a metal-only ECO on the routed release 1.2 top. The review of that request
read it against the requirements, the project at release 1.2 and the locked
cases, and its five findings were folded into the request before the work
started.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M-1
     - The start of the ECO was to be shown by a checksum of release 1.2's
       GDS, which no rebuild can match, because the GDS writer puts the time
       into every structure's record.
     - high
     - The rebuilt DEF is held to a digest of release 1.2's DEF below its
       header, and the rebuilt GDS to digests of each layer's shapes, which
       leave the time stamps out (``eco/release12_def.sha256``,
       ``eco/release12_layers.txt``). The same layer digests list the masks
       that the ECO changed.
     - ``make eco-start-check``, run by every ``make eco-layout``
     - passed. The rebuilt top matched both digests, 0 of 39 layers
       differing (``runs/hussar_mgm/10_eco_threshold.rst``)
   * - M-2
     - A bench that fails any case whose new rule changes no result would
       fail nine of the twelve runs, the workload among them, since they
       never reach their threshold.
     - high
     - Each case's plan gives the number of results that the rule changes,
       and the bench fails on any difference and on a case planned to change
       results that changes none. Cases planned at zero pass at zero.
     - ``make eco-bench``, ``make eco-bench-released``, both in CI
     - passed. 12 of 12 runs pass on the patched RTL, nine of them at 0, and
       the bench fails ``config_change``, ``ring_reset`` and ``outside`` on
       release 1.2's RTL (``runs/bench/04_threshold_bench.rst``)
   * - M-3
     - ``runs/signoff.csv`` held release 1.1's figures for the ECO's
       configuration, four of them beyond the record check's 2% of release
       1.2's layout, so the release run would fail on record alone.
     - medium
     - A whole recording run of ``signoff/hussar_mgm_eco.toml`` on the final
       ECO'd layout renewed its rows before the release, and the release was
       made from the commit that holds them.
     - the record check of the release run
     - see ``runs/release/04_release.rst``
   * - M-4
     - The scan and floorplan checks held only the spare flops to the spare
       rule, so a spare gate given a load or an untied input by mistake, or a
       spare that the ECO meant to use and left tied, passed.
     - medium
     - Both checks apply the rule to every ``spare_*`` cell. A cell in the
       ECO's list of used spares must drive a load from a driven input, and
       every other one must be tied and unloaded. The patched top's scan
       check reads its chains from the start netlist, since a metal-only
       stage logs none.
     - planted faults ``scan_spare_gate_loaded``, ``scan_spare_gate_untied``,
       ``scan_spare_listed_tied``, ``floorplan_spare_gate_loaded`` and
       ``floorplan_spare_listed_tied`` of ``signoff/hussar_mgm_eco.toml``,
       and ``make scan-spare-gate-fault`` and ``make floorplan-spare-fault``
       on release 1.2
     - passed. Every fault made its check fail, and the patched top passes
       with 2 used spares and 318 tied and unloaded
   * - M-5
     - The request's limits of the threshold rule were unstated: every
       minimum is even, because the left and up paths and the two diagonal
       paths compute equal vectors, and it is at most 2 x 43 + 2 x 63 = 212.
       The releases thus differ only at an even threshold from 0 to 212.
     - low
     - ``doc/interface.rst`` states the rule, the release that changed it and
       these limits, and the patched model checks them on every case.
     - ``model/test_model.py`` in the patched copy, and the generator's
       minimum check, which refuses 31 and 214
     - passed. Every minimum of the cases is even and at most 106

Release 1.4 120 MHz grade
-------------------------

Release 1.4 clocks the block at 120 MHz (8.333 ns), three times a 40 MHz
pixel clock, as a drop-in for release 1.3. A reading of the request before
work started found five faults, each with a failing case. Each is entered
here with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G-1
     - No test fires the outside rule, so only the RTL proof guards it. A
       proof against release 1.2's fold commit would list every unit changed
       since then as changed on purpose, and a retimed unit would differ from
       any reference, so a dropped outside term could pass unseen.
     - high
     - ``make rtl-equivalence`` proves against the release 1.4 fold commit
       ``d405692``, and a unit listed as changed on purpose passes only when
       it differs in its listed points alone
       (``tests/equivalence/changed.txt``). A retimed unit would be proved
       against the fold with its moved registers added to the reference; no
       timing fix of this release moved a register, so none was needed.
     - ``make rtl-equivalence`` and the planted fault
       ``make rtl-equivalence-outside-fault``, which drops the outside term
       from the selector's result, both in CI
     - passed. 13 units equal, 3 changed in their listed points (the
       resets), and the fault fails the check at ``mgm_selector``
   * - G-2
     - The locked tile bench checks the cycles at the tile's pins (costs at
       C_p + k, fills at C_p - 1 + k, path costs at C_p + 4 + k), so the
       tile's 16 lanes and its stages cannot change to win time.
     - high
     - The tile keeps its ports, lanes and stages. Its timing at 8.333 ns
       comes from synthesis and placement aimed at the new period; no RTL
       change of the tile was needed for timing.
     - the tile's bench in sign-off's run of ``signoff/mgm_tile.toml``
       (``[[extra_bench]]``) and its setup slack
     - passed. The tile's bench passes its 6 runs, and the tile meets
       8.333 ns with 0.116 ns of setup slack at sign-off
       (``runs/grade120/02_closure.rst``)
   * - G-3
     - The first read budget left out the SRAM clock lead of about 0.5 ns,
       and the census feeder's reads cannot take two cycles: during frame
       overlap it reads the input and flush columns in consecutive cycles,
       and its write-back needs the input read's data in the next.
     - high
     - Every SRAM read stays one-cycle. Each SRAM's capture flops, the outer
       row-buffer SRAMs' included, are held in a region beside its data
       pins (``flow/hussar_mgm/capture_regions.tcl``), and the lead of 0.5
       ns stays. ``make top-clock`` lists each SRAM's lead with the slack of
       its read paths and of the paths into its inputs, which give up the
       time.
     - sign-off's setup slack of the top, and the clock report
     - passed. The top's worst setup path is a census feeder read, 0.114 ns,
       with one-cycle reads only; the SRAMs' leads are 0.24 to 0.93 ns and
       the paths into them keep at least 1.32 ns
       (``runs/grade120/02_closure.rst``)
   * - G-4
     - Release 1.1's buffer clock tree in the tile gave 0.26 ns more slack,
       but about 1.0 mW more per tile at 120 MHz, beyond the tile's power
       goal of 14.1 mW.
     - medium
     - The tile keeps release 1.2's inverter tree, and no timing fix uses
       the tree.
     - the tile's power goal in sign-off's run (``power_mw`` at most 14.1)
     - passed. 14.03 mW with the inverter tree, whose clock power is
       1.70 mW (``runs/grade120/02_closure.rst``)
   * - G-5
     - The locked folder now holds release 1.3's testbench and cases, which
       release 1.3 kept as a patch. The source comparison against release
       1.1's patched copy no longer holds, and a rebuild of release 1.3 from
       ``a98a4c4`` beside the new lock would fail its lock check.
     - medium
     - ``tests/fold/compare.sh`` compares main's fold with release 1.3's
       patched copy made from ``a98a4c4``. The README tells how to build
       release 1.3 from ``a98a4c4`` in a clean clone without the locked
       folder beside it, where sign-off skips the lock check.
     - CI step ``fold_compare``; a run of sign-off's lock and design checks
       in a clone of ``a98a4c4`` without the locked folder
     - passed. 18, 4, 3 and 36 files equal in ``rtl/``, ``model/``, ``tb/``
       and ``tests/cases/``. Without the locked folder the lock check is
       not applicable and the design check asks for ``make signoff``'s
       patched synthesis first, as in release 1.3

Release 1.5 outline of 4,040 x 2,020 um
---------------------------------------

Release 1.5 moves the top of release 1.4 into the chip's slot of at most
4,040 x 2,020 um, with the tile unchanged. A reading of the request before
work started found seven faults. Each is entered here with its fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - A-1
     - TopMetal1 needs 1.64 um of width and 1.64 um of spacing, a pitch of
       3.28 um, but the platform's tracks lie 2.28 um apart. Global routing
       and the grid check counted about 40% more wires over the SRAMs and
       tiles than fit, where about 150 wires of each column cross.
     - high
     - The top takes its TopMetal1 tracks at 3.28 um in a file of its own
       (``flow/hussar_mgm/tracks.tcl``), and global routing counts every one
       of them. The straps stand 45 um apart. ``pdn_check.tcl`` counts the
       wires that fit at the pitch against the crossing count and refuses
       tracks under the pitch. ``make detours-top`` lists the row-buffer and
       broadcast nets routed over twice their box.
     - the grid check in every floorplan (CI step ``top_place``), and
       ``tests/faults/grid_check_release14.tcl`` on release 1.4's floorplan;
       global routing's congestion by layer; the detour report among the
       own checks
     - passed. 193 to 198 wires fit over each inner SRAM and tile against 150
       (77%). Release 1.4's floorplan fails both ways: tracks under the
       pitch, and 86% with straps 30 um apart. TopMetal1 overflow 0; 88
       detoured nets against 206 (``runs/area15/03_floorplan15.rst``)
   * - A-2
     - The slot leaves no room for the starting utilization of 52% that the
       specification set for the first outline: the macros alone fill 63% of
       its core.
     - high
     - The top starts at 70%, stated with its reason in the plan, the
       layout's settings and the README. The floorplan check's window is 65
       to 75%. The tile keeps 58%.
     - the floorplan check (CI step ``top_place``, own check
       ``floorplan_top``)
     - passed. 69.9% at the floorplan and 70.7% after placement, and the
       release run's floorplan checks passed (``runs/release/06_release.rst``)
   * - A-3
     - The locked limits keep the first outline's ceiling of 10,895,600 um2
       and the pending list's one row ``*`` names release 1.5, so a larger
       outline could pass sign-off as pending.
     - high
     - The top's sign-off configuration bounds ``die_area_um2`` by a goal of
       8,160,800 um2, and the floorplan check holds the die to at most
       4,040.00 by 2,020.00 um. Neither is a pending row.
     - sign-off's goals; the floorplan check and its planted fault
       ``floorplan_outline_moved``
     - passed. Die 4,039.68 x 2,018.52 um, 8,154,175 um2; the release run's
       goals check passed 7 of 7 (``runs/release/06_release.rst``)
   * - A-4
     - ``scan_en`` is held by case analysis in both sign-off modes, so neither
       times it, and its buffer tree (about 930 buffers over 6,338 scan
       enables) is set by the kit's fanout limit of 8, not by distance.
     - medium
     - The flow keeps timing ``scan_en`` with half the core period, as the
       integration guide publishes. The tile port check judges its arrival
       at each tile in the flow's free mode against 6.0 ns.
     - ``make tile-ports`` (own check ``tile_ports``), rule ``scan_en``
     - passed on release 1.4's top (5.4 to 5.5 ns at the tiles) and in the
       release 1.5 run; the tree fell from 1,661 to 1,122 cells with the
       smaller die (``runs/area15/04_cells15.rst``)
   * - A-5
     - The tile-edge antenna diodes (1,677 in release 1.0) are placed by rule,
       one beside each tile input and each gate that a tile drives, so they
       do not fall with the die.
     - low
     - The rule stays. Its count follows the gates that the tiles' outputs
       drive after repair.
     - sign-off's antenna check and the stricter antenna deck (own check
       ``antenna_strict``)
     - passed. 2,030 diodes (804 at the tile inputs, 1,226 at gates the
       tiles drive), against 1,740 in release 1.4; 0 violations in sign-off
       and in the stricter deck in the release run
   * - A-6
     - A tile port report in function mode alone leaves out ``scan_in``
       (shift mode) and ``scan_en`` (untimed in both modes), and counts the
       static ``path_kind`` and the reset as data.
     - medium
     - ``make tile-ports`` times data, control and configuration inputs and
       the outputs in function mode, ``scan_en`` with ``scan_en`` free,
       ``scan_in`` in shift mode against the shift period less the tile's
       share, and checks that ``path_kind`` is tied to the instance's kind.
     - ``make tile-ports`` and ``make tile-ports-fault`` (a late input and a
       missing tile SPEF)
     - passed on release 1.4's top and on each routed top of release 1.5,
       1,196 ports in the release run (latest input 4.396 ns, earliest
       output 2.556 ns); the faults fail as planted
       (``runs/grade120/03_tile_ports.rst``)
   * - A-7
     - Release 1.4 records that ``u_line_right`` got 0.24 ns of its 0.8 ns
       lead without the cause.
     - medium
     - The cause is the far corner. The tree nets near the south-west corner
       switch late, every early net with room under the fanout limit lies
       2 to 3.5 mm away, and a branch with a buffer every 250 um costs about
       0.15 ns a buffer. Branches now take a buffer every 600 um, the clock
       port's net is a candidate, and an early net's branch takes extra
       buffers to reach the aim.
     - ``make top-clock`` on each routed top
     - passed. Every SRAM switches 0.79 to 1.03 ns before the register
       mean on the released top, ``u_line_right`` 1.03 ns, and no SRAM read
       is the top's worst path (setup 0.501 ns)

Release 1.6 configuration crossing and hand-off views
----------------------------------------------------

Release 1.6 mends the configuration crossing and writes the hand-off's
timing views from sign-off's parasitics. Both faults were found in the
released 1.5 design and are entered here with their fix and the test or run
that covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C-1
     - ``ring_rst_n`` falls just before the copy that follows a ring update.
       The ring's reset clears the held register while the copy samples it,
       each bit of the copy settles to the new word or the default, and the
       torn copy stands as the pending configuration for two to three cycles
       before the synchronized ring reset forces the defaults. A start of
       frame in those cycles runs on a mixture of two words.
     - low
     - A copy becomes the pending configuration three cycles after it is
       taken, and only while the synchronized ring reset stays high. The path
       from the ring's reset synchronizer to its core-side synchronizer is
       bounded at half a core period, so a reset that tore the copy is seen
       in time.
     - ``make config-crossing-fault`` (in CI): the crossing's unit
       testbench tears the held register bit by bit around the copy edge
     - passed. 10 of 10 runs on ``rtl/``, 0 of 10 on the reversed fix, every
       error a torn or early pending word (``runs/bench/06_config_crossing.rst``)
   * - C-2
     - The hand-off's Liberty views are written with the nominal extraction
       at every corner, while the SPEF delivered beside them scales the
       capacitance by 1.12 at slow and 0.88 at fast, so the views' clock tree
       arcs disagree with the SPEF.
     - low
     - Each level's view of a corner is written from sign-off's SPEF of that
       corner.
     - ``make handoff-readback`` and ``make handoff-readback-fault``
     - passed in the release run (``runs/release/08_release.rst``)
