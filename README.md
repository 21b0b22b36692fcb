# hussar-mgm

hussar-mgm is the More Global Matching disparity block of a stereo camera SoC.
It takes a rectified 8-bit stereo pair as an AXI4-Stream, one pixel pair every
three cycles of a 102 MHz core clock, computes 5x5 census codes, 48 Hamming
costs, four aggregation paths (left, up, up-left, up-right) and the winning
disparity, and sends one 16-bit result for every pixel at a fixed latency of
2 lines + 2 pixel times + 20 cycles. It is built in IHP SG13G2 as a top level,
`hussar_mgm`, with fourteen SRAMs and four copies of one hardened aggregation
tile, `mgm_tile`.

<img src="runs/pictures/hussar_mgm_units.png" alt="Placed top, cells coloured by unit" width="640">

The placed top, 4641.60 x 2347.38 um, with its standard cells coloured by
unit: pixels enter on the west edge, pass the census feeder and the cost
unit, and the row buffers above the four tiles feed the selector, whose
results leave on the east edge (`make unit-pictures`). The tile is drawn the
same way in `runs/pictures/mgm_tile_units.png`, and the routed layouts are
in `runs/hussar_mgm/03_routed.rst` and `runs/mgm_tile/01_routed.rst`.

## Status

**Release 1.3, signed off at commit `a98a4c4`.** `make signoff
SIGNOFF_FLAGS=--release` ran once, uninterrupted, in a clean clone of that
commit placed beside the locked files. It built release 1.2's tile and top
from the RTL, held the rebuilt top to release 1.2's DEF and layer digests,
made the ECO on it, and gave SIGNOFF PASS for the tile (`mgm_tile`, 30
passed) and for the patched top (`hussar_mgm_eco`, 33 passed), each with its
lock check passing. Every one of the project's own checks passed, and `make
handoff` and its read-back followed with the patched top's views
(`runs/release/04_release.rst`). A first release run at `9f1022c` passed the
tile and failed the top before any check, because `make signoff` did not yet
synthesize the patched RTL that the ECO's configuration reads.

Release 1.3 changes the threshold rule only: a result whose minimum is at or
above the threshold is sent as code 63, where release 1.2 sent code 63 only
above it (`doc/interface.rst`). Every minimum is even and at most 212, so
the releases differ only at an even threshold from 0 to 212. What changed
since release 1.2:

* The change is a metal-only ECO on the routed release 1.2 top: two spare
  cells of the cluster next to the selector (`spare_c01_nor2_1`,
  `spare_c01_mux2_0`) make the threshold compare's bit-0 term read at or
  above. No cell was added, removed, resized or moved, seven nets were
  routed, and no clock net was touched (`runs/hussar_mgm/10_eco_threshold.rst`).
* Five masks changed by shapes (Metal1, Via1, Metal2, Via2, Metal3), and
  Metal1's drawing is unchanged. The base layers and the masks from Via3 up
  are release 1.2's, and so is the tile.
* The RTL, model and testbench changes are patches in `eco/`, applied to a
  copy, so the sources on main remain release 1.2's and `make layout` still
  builds release 1.2. The patched testbench counts the results that the
  rule changes against each case's plan (265, 1 and 280 in three runs, 0 in
  nine), and fails on release 1.2's RTL (`runs/bench/04_threshold_bench.rst`).
* The scan and floorplan checks hold every spare cell, gate or flop, to the
  spare rule, with the ECO's list of used spares (`doc/integration.rst`).
* The four-state run's unknown result data are traced to the tile's penalty
  and select registers behind their clock gates. The cell models are
  pessimistic there, and runs from defined starts give the RTL's results
  (`runs/checks/06_fourstate_trace.rst`). The fix needs resets in the tile,
  which is frozen in this release, so it waits for a release that changes
  the base layers.

Release 1.2 stays buildable from commit `2a57f5d`: check it out in a clean
clone and run `make signoff` there. On main, `make layout` builds release
1.2's layout and `make signoff` adds the ECO.

Release 1.2, a power re-spin with release 1.1's function, is recorded in
`runs/release/03_release.rst`, with the breakdown that chose its fixes in
`runs/power/01_release11.rst` and each fix's gain in `runs/power/02_fixes.rst`.
Releases 1.0 and 1.1 are recorded in `runs/release/01_release.rst` and
`runs/release/02_release.rst`.

Two open items stand in `signoff/pending`, in four rows:

* No input was found that makes the outside rule of release 1.1 change a
  result, so no test case fires it and the testbench also passes on the 1.0
  RTL. The best margin reached by every search was a tie, which the lowest
  disparity wins (`runs/bench/03_eco_bench.rst`). The rule is proved equal
  to its synthesis by sign-off, proved unchanged since the fold, and checked
  by the testbench at its limit.
* The kit's extra DRC rules do not finish on the top. Sign-off leaves them
  out of a release of over 10,000 cells, and the top's whole runs leave them
  out for their length. Their own run on the release 1.3 top
  (`signoff/hussar_mgm_drc.toml`) ended four of six decks, as on the 1.0 and
  1.1 tops: the three latch-up decks LU.a, LU.d and LU.d1 clean, and the
  metal deck with six Metal4 and two Metal3 area markers inside the tiles.
  These come from sign-off's copy of the tiles without their vias and
  measure within the rules on the delivered GDS (two `tool:` rows, with
  `make drc-area-markers` in their place). LU.c and the 179 front-end rules
  ran for hours without ending on every top
  (`runs/hussar_mgm/08_drc_extra.rst`). The tile's whole run keeps the extra
  rules and passed them.

The RTL froze at commit `7d40217` and changed again in release 1.2, for
power, with the breakdown as the reason. The outlines are part of the
limits: the top's die is 4641.60 x 2347.38 um and each tile's 773.76 x
495.18 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 0.3 ns uncertainty: tile, top setup slack | >= 0 at 9.8 ns | 0.933 ns, 0.520 ns | `runs/release/04_release.rst` |
| Hold at the fast corner: tile, top | >= 0 | 0.058 ns, 0.012 ns | `runs/release/04_release.rst` |
| Flat timing across the hierarchy, sign-off's extraction, setup at slow and hold at fast (both modes) | >= 0 | 0.521 ns (top, slow, func), 0.012 ns (top, fast) | `runs/release/04_release.rst` |
| Register-file read paths per tile, slow corner with OCV | >= 0 | 1.543 ns worst in each of the four tiles, 644.7 um longest net | `runs/release/04_release.rst` |
| Power at the typical corner, workload: tile (path kind 0), top | <= 12.0 mW, <= 177.0 mW | 11.84 mW, 175.24 mW (release 1.2: the same) | `runs/release/04_release.rst` |
| Power with two tiles of each path kind | none | 174.09 mW (tile kind 1 11.26 mW), release 1.2's layout | `runs/power/02_fixes.rst` |
| Metal-only ECO: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | `runs/release/04_release.rst` |
| Metal-only ECO: nets rerouted, clock nets among them | <= 12, none | 7, 0 | `runs/release/04_release.rst` |
| Metal-only ECO: masks unchanged | Via3 and up, base layers | held; 5 masks changed by shapes (Metal1 to Metal3, Via1, Via2), 4 by drawing | `runs/release/04_release.rst` |
| Throughput, sustained 64-wide frames | 3 cycles per pixel | 3.000 | `runs/release/04_release.rst`, bench |
| Latency beyond 2 lines + 2 pixel times | <= 24 cycles, fixed | 20, spread 0 | same |
| Results bit-exact against the model | every result | 12 of 12 runs pass; the threshold rule changes 265, 1 and 280 results in three runs, as planned | same |
| Static IR drop: tile, top | <= 1.5% each | 0.087%, 0.137% | `runs/release/04_release.rst` |
| Starting utilization: tile, top | 58%, 52% | 57.8%, 52.0% | layout logs of the release run |
| Channels between tiles | <= 30 um | 29.76 um | `runs/hussar_mgm/01_floorplan.rst` |
| Die area: tile, top | 383,151 um2, 10,895,600 um2 | 383,150 um2, 10,895,599 um2 | `runs/release/04_release.rst` |
| DRC and LVS: tile, top | clean | clean, clean (main rules) | `runs/release/04_release.rst` |
| Antennas: sign-off, and the kit's stricter deck on the GDS | clean, ratio <= 220 | clean; 0 violations on the tile and the patched top | `runs/release/04_release.rst` |
| Line and branch coverage | 90% | 100% and 100% (tile), 100% and 99.7% (top, patched RTL) | `runs/release/04_release.rst` |
| Mutants caught: tile, top | 85% all, 70% control | 100%, 95% (tile); 90%, 90% (top, patched RTL) | `runs/release/04_release.rst` |
| Scan chains shift through | every chain | 14 of 14 chains, 14,036 flops, the same as release 1.2's | `runs/release/04_release.rst` |
| No control output unknown after reset | none | none, `scan_out` included | `runs/release/04_release.rst` |
| Spare cells, about 1% of placed cells | about 1% | 189 in each tile, 432 at the top with their tie cells; 2 of the top's used by release 1.3 | `doc/integration.rst` |
| Placed cells, all levels | about 80,000 | 89,047 (32,567 top, 14,120 per tile) | `runs/release/04_release.rst` |
| Lanes per tile | 16 to 24 | 16 | `doc/plan.rst` |

Weaknesses of the tests that remain are listed in `doc/verification.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are current,
compares the sources with release 1.1's patched copy, proves the RTL equal
to the fold commit's, runs `signoff run --only
lock,design,bench,mutants,coverage` on the top, applies the release 1.3
patches to a copy and runs `--only lock,design,bench` on it, shows that the
patched testbench fails on release 1.2's RTL, runs `--only lock,design` on the
tile, takes the tile through placement with its floorplan and scan check,
proves the placed tile equal to its RTL, routes the tile and writes its
views, synthesizes and places the top with the same check, and runs
`signoff run --early` on both placed levels. A clean clone passed it in
about 6 minutes.

| Target | Result |
|---|---|
| `make bench` | the top-level testbench on the RTL, 12 runs |
| `make layout` | the tile and the top from RTL to GDS |
| `make signoff` | `make layout`, the release 1.3 ECO (`make eco-synth eco-layout`), sign-off's extraction, a whole sign-off run of the tile and of the patched top, and the project's own checks: scan shift, four states, floorplan and scan, register file, flat timing and the stricter antenna deck. `SIGNOFF_FLAGS=--release` makes both runs release runs. |
| `make eco-layout` | the release 1.3 ECO on the routed release 1.2 top, with the start check and the layer and net comparisons (`flow/hussar_mgm_eco/README.rst`) |
| `make eco-bench`, `make eco-bench-released` | the patched testbench on the patched RTL, and on release 1.2's RTL, where it must fail |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the constraints of each mode, for the tile and the patched top in `build/handoff/LEVEL/` |
| `make handoff-readback` | the hand-off views read back in the timer and the placer |
| `make unit-pictures` | the pictures of the placed levels coloured by unit |
| `make rtl-equivalence` | the RTL proved equal to the fold commit's, top, tile and each module (`tests/equivalence/README.rst`); `rtl-equivalence-fault` runs the planted faults |
| `make power-report` | the power tables by unit and kind from sign-off's power runs (`runs/power/`) |

Earlier releases stay buildable from their commits: check out `9dab872`
(1.0), `20476c2` (1.1) or `2a57f5d` (1.2) in a clean clone and run `make
signoff` there. Release 1.1's ECO is made by `make eco-layout` at its own
commit.

Built files go to `build/`, which is never committed. Layout pictures and
short excerpts of sign-off reports are kept under `runs/`, with the runs
table in `runs/README.rst`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
whose verdict is the project's sign-off: only SIGNOFF PASS counts as signed
off. Synthesis, the router, the simulator and the equivalence check are
called through the make includes and scripts in `tools/`, and
`tools/README.rst` names each tool, its version and the step it runs. The
layout scripts in `flow/` keep to OpenROAD's commands and run on the stock
OpenROAD flow scripts with the IHP SG13G2 kit. KLayout merges the GDS, runs
the stricter antenna deck and draws the unit pictures.

## Documents

- `doc/interface.rst`: what is seen at the ports, enough to verify from
- `doc/plan.rst`: the design plan, with the schedule, floorplan, clocking,
  derived sizes, the RTL freeze and the lane count
- `doc/integration.rst`: a guide for placing the block in the SoC
- `doc/verification.rst`: the tests and what they cover
- `doc/design_review.rst`: the review's findings, the tests that cover them
  and their results
