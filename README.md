# hussar-mgm

hussar-mgm is the More Global Matching disparity block of a stereo camera SoC.
It takes a rectified 8-bit stereo pair as an AXI4-Stream, one pixel pair every
three cycles of a 120 MHz core clock (102 MHz up to release 1.3), computes 5x5 census codes, 48 Hamming
costs, four aggregation paths (left, up, up-left, up-right) and the winning
disparity, and sends one 16-bit result for every pixel at a fixed latency of
2 lines + 2 pixel times + 20 cycles. It is built in IHP SG13G2 as a top level,
`hussar_mgm`, with fourteen SRAMs and four copies of one hardened aggregation
tile, `mgm_tile`.

<img src="runs/pictures/hussar_mgm_units.png" alt="Routed top, cells coloured by unit" width="640">

The routed top of release 1.7, 4,039.68 x 2,018.52 um, with its standard cells coloured by
unit: pixels enter on the west edge, pass the census feeder and the cost
unit, and the row buffers above the four tiles feed the selector, whose
results leave on the east edge (`make unit-pictures`). The tile is drawn the
same way in `runs/pictures/mgm_tile_units.png`, and the routed layouts are
in `runs/release17/routed.png` and `runs/mgm_tile/01_routed.rst`.

## Status

**Release 1.7, the 120 MHz grade in a 4,040 x 2,020 um outline, signed off
at commit `9c3aef4`.** `make signoff SIGNOFF_FLAGS=--release` ran once,
uninterrupted, in a clean clone of that commit placed beside the locked
files (2,585 s with the hand-off). It built the tile and the top from the
RTL at 8.333 ns and gave SIGNOFF PASS for the tile (`mgm_tile`, 30 passed)
and the top (`hussar_mgm`, 32 passed), each with its lock check passing (3
of 3), and all 17 of the project's own checks passed; `make handoff`, its
read-back (18 of 18) and the read-back's planted fault followed
(`runs/release/09_release.rst`).

Release 1.7 is release 1.6 with more antenna diodes in the top's layout.
Release 1.6's top passed every antenna check, but 146 of its gate shapes
read between 180 and 199.9 of the limit of 200 in the kit's stricter deck,
and its diodes beside the macros had been split from some of their pins by
later repairs (`runs/release17/01_antennas.rst`). What changed:

* A diode beside each SRAM input that no tie cell drives, placed just
  outside the pin edge before global routing (`sram_antennas.tcl`).
* After routing, a diode again for each tile or SRAM input and each gate
  on a tile output whose net a repair buffer had split from its diode, and
  a diode beside each gate whose antenna ratio, by the router's count, lies
  within 30% of its limit; the router bridges the few left
  (`route_antennas.tcl`).
* A count of the diodes beside the macros among the own checks and in CI
  (`make diodes-top`, `make diodes-fault`), and a listing of the gates below
  the deck's limit (`make antenna-strict-near`).

In the stricter deck the top's own gates now read at most 139.5, and 0
violations stand on the tile or the top. The RTL, the constraints, the tile
(release 1.4's routed DEF, which CI checks) and the top's placement before
global routing are release 1.6's; setup slack went from 0.609 to 0.597 ns,
hold from 0.085 to 0.101 ns and power from 207.19 to 207.31 mW.

Release 1.6 stays buildable from `c143e16`, release 1.5 from `6e1e4df`, and
release 1.4, the release for the 10.9 mm2 outline, from `bd1bba1` (Using the
repository, below). Releases 1.0 to 1.6 are recorded in
`runs/release/01_release.rst` to `08_release.rst`.

One open item stands in `signoff/pending`:

* No input was found that makes the outside rule of release 1.1 change a
  result, so no test case fires it and the testbench also passes on the 1.0
  RTL. The best margin reached by every search was a tie, which the lowest
  disparity wins (`runs/bench/03_eco_bench.rst`). The rule is proved equal
  to its synthesis by sign-off, and proved unchanged since the fold by the
  RTL proof, whose planted fault without the outside term fails. The
  selector's unit testbench fires it at the selector's own ports.

The kit's extra DRC rules are left out of a release of over 10,000 cells by
sign-off, and out of the top's whole runs for their length. They were not
run on the release 1.7 top, whose layout differs from release 1.6's by the
diodes and the wires that join them. Their own run
(`signoff/hussar_mgm_drc.toml`) on the release 1.6 top ended every deck for
the first time, LU.c and LU.c1 after 2 h 34 min and the 179 front-end rules
after 1 h 30 min, with no marker in any. Its only failure was its pending
row, which was then removed; a second run without the row was not made
(`runs/hussar_mgm/08_drc_extra.rst`). The tile's whole run keeps the extra
rules and passed them.

Not run at all:

* The GDS of the tile and of the top carry no metal fill, and their metal
  density was not checked. Fill the block from its GDS, not from its
  abstract.

The outlines are part of the limits: the locked ceiling on the top's die is
10,895,600 um2, the top's own goal for the slot 8,160,800 um2, and each
tile's die 773.76 x 495.18 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top outline | at most 4,040 x 2,020 um, 8,160,800 um2 | 4,039.68 x 2,018.52 um, 8,154,175 um2 | `runs/release/09_release.rst` |
| Top starting utilization | 70% (65 to 75% in the floorplan check), set by the slot | 69.9% | `runs/area15/03_floorplan15.rst` |
| Core clock at the slow corner, 5% OCV, 0.3 ns uncertainty: tile, top setup slack | >= 0 at 8.333 ns (120 MHz) | 0.116 ns, 0.597 ns | `runs/release/09_release.rst` |
| Hold at the fast corner: tile, top | >= 0 | 0.036 ns, 0.101 ns | `runs/release/09_release.rst` |
| Flat timing across the hierarchy, sign-off's extraction, setup at slow and hold at fast (both modes) | >= 0 | 0.115 ns (top, slow, func), 0.068 ns (top, fast) | `runs/release/09_release.rst` |
| Register-file read paths per tile, slow corner with OCV | >= 0 | 0.690 ns in the tile's own report (610.5 um longest net), 0.589 ns in each of the four tiles in flat timing | `runs/release/09_release.rst` |
| Tile port budgets on the routed top | arrival <= 6.0 ns, required >= 2.333 ns | 4.800 ns, 2.616 ns | `runs/release/09_release.rst` |
| Ring-to-core crossing and asynchronous resets | one core period, 8.333 ns | bound set at 8.333 ns, and at 4.167 ns from the ring's reset synchronizer into the core; met | `runs/release/09_release.rst` |
| Port budgets: west stream, east stream, ring, scan | 4.0 ns, 4.4 ns, 20 ns, 50% | held | `constraints/hussar_mgm.sdc`, sign-off's sdc check |
| Power at the typical corner, workload: tile (path kind 0), top | <= 14.1 mW, <= 208.2 mW | 14.03 mW, 207.31 mW | `runs/release/09_release.rst` |
| Power with two tiles of each kind | none | 205.80 mW, from the tile figures of release 1.5 (tile kind 1 13.34 mW) | `doc/integration.rst` |
| Throughput, sustained 64-wide frames | 3 cycles per pixel | 3.000 | `runs/release/09_release.rst`, bench |
| Latency beyond 2 lines + 2 pixel times | 20 cycles, fixed | 20, spread 0 (166.7 ns at 120 MHz) | same |
| Results bit-exact against the model | every result | 12 of 12 runs pass; the threshold rule changes 265, 1 and 280 results in three runs, as planned | same |
| Static IR drop: tile, top | <= 1.5% each | 0.122%, 0.214% | `runs/release/09_release.rst` |
| Die area: tile, top | 383,151 um2, 10,895,600 um2 (locked) | 383,150 um2, 8,154,175 um2 | `runs/release/09_release.rst` |
| DRC and LVS: tile, top | clean | clean, clean (main rules) | `runs/release/09_release.rst` |
| Antennas: sign-off, and the kit's stricter deck on the GDS | clean, ratio <= 220 | clean; 0 violations on the tile and the top, and the top's own gates at most 139.5 of 200 (`make antenna-strict-near`, `runs/release17/01_antennas.rst`) | `runs/release/09_release.rst` |
| Line and branch coverage | 90% | 100% and 100% (tile), 100% and 99.7% (top) | `runs/release/09_release.rst` |
| Mutants caught: tile, top | 85% all, 70% control | 100%, 95% (tile); 90%, 90% (top) | `runs/release/09_release.rst` |
| Scan chains shift through | every chain | 14 of 14 chains, 14,079 flops | `runs/release/09_release.rst` |
| No unknown result data after reset, routed tiles | none | 0 of 260 results | `runs/release/09_release.rst` |
| Spare cells, about 1% of placed cells | about 1% | 189 in each tile, 432 at the top with their tie cells; none used | `doc/integration.rst` |
| Placed cells, all levels | about 80,000 | 91,292 (34,208 top, 14,271 per tile) | `runs/release/09_release.rst` |
| Lanes per tile | 16 to 24 | 16 | `doc/plan.rst` |

Weaknesses of the tests that remain are listed in `doc/verification.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are current,
compares the sources with release 1.3's patched copy, proves the RTL equal
to the fold commit's and shows that a planted fault that drops the outside
term breaks that proof, runs `signoff run --only
lock,design,bench,mutants,coverage` on the top, shows that the locked
testbench fails on the planted threshold mutant and that the selector's unit
testbench fails on one that fires a step early, shows that the
configuration crossing's unit testbench passes on `rtl/` and fails on the
crossing without its wait for the ring reset and on a copy enable held at 1,
runs `--only lock,design` on
the tile, takes the tile through placement with its floorplan and scan
check, proves the placed tile equal to its RTL, routes the tile and writes
its views, synthesizes and places the top with the same check, and runs
`signoff run --early` on both placed levels. It also holds the routed tile
to release 1.4's DEF (`make tile-released`), routes the top, counts the
antenna diodes beside its macros (`make diodes-top`) and shows that the count
fails when one is removed (`make diodes-fault`). A clean clone of `95818e1`
passed it, 22 of 22 steps, in 679 s.

| Target | Result |
|---|---|
| `make bench` | the top-level testbench on the RTL, 12 runs |
| `make layout` | the tile and the top from RTL to GDS |
| `make signoff` | `make layout`, sign-off's extraction, a whole sign-off run of the tile and of the top, and the project's own checks: scan shift, four states, floorplan and scan, register file, flat timing, the tiles' port budgets, the detoured bus nets, the diodes beside the macros and the stricter antenna deck. `SIGNOFF_FLAGS=--release` makes both runs release runs. |
| `make threshold-mutant` | the locked testbench on the selector with release 1.2's threshold compare, where it must fail on the threshold counts |
| `make threshold-mutant-early` | the selector's unit testbench on a threshold compare that fires one step early, where it must fail on minimums one below the threshold, after passing on `rtl/` |
| `make handoff` | GDS, LEF, Liberty at three corners (each written from sign-off's SPEF of its corner), netlist, SPEF at three corners and the constraints of each mode, for the tile and the top in `build/handoff/LEVEL/` |
| `make handoff-readback` | the hand-off views read back in the timer and the placer, with each Liberty view's clock tree arcs checked against the timer on the delivered netlist and SPEF; `make handoff-readback-fault` plants the nominal views, which it must catch |
| `make config-crossing` | the configuration crossing's unit testbench, which tears the held register under a ring reset; `make config-crossing-fault` also runs it on the crossing without its wait and `make config-copy-mutant` on a copy enable held at 1, where it must fail |
| `make unit-pictures` | the pictures of the placed levels coloured by unit |
| `make rtl-equivalence` | the RTL proved equal to the fold commit's, top, tile and each module (`tests/equivalence/README.rst`); `rtl-equivalence-fault` runs the planted faults |
| `make top-clock` | the top's clock tree by level, and each SRAM's clock lead with the slack of its read paths and of the paths into it (`CLOCK_STAGE=5_route` on the routed top) |
| `make tile-ports` | each tile input's latest arrival and each output's earliest required time on the routed top, against the tile's 6.0 ns port budget (`runs/grade120/03_tile_ports.rst`). `make tile-ports-fault` runs its planted faults. |
| `make tile-released` | the routed tile's DEF compared with release 1.4's by SHA-256 |
| `make detours-top` | the row-buffer and cost-broadcast nets of the routed top that run over twice their pin box (`runs/area15/02_detours14.rst`) |
| `make diodes-top` | each untied tile and SRAM input of the routed top with a diode on its net, and each gate on a tile output with one within 20 um; `make diodes-fault` removes one, which it must catch |
| `make antenna-strict`, `make antenna-strict-near` | the stricter antenna deck on the top's GDS (`tests/antenna/README.rst`); the second also lists every gate from a ratio of 100 up |
| `make top-channels` | the placed top's cells and their density in each channel between the macros |
| `make power-report` | the power tables by unit and kind from sign-off's power runs (`runs/power/`) |

Earlier releases stay buildable from their commits: check out `9dab872`
(1.0), `20476c2` (1.1), `2a57f5d` (1.2), `a98a4c4` (1.3), `bd1bba1` (1.4,
the release for the 10.9 mm2 outline), `6e1e4df` (1.5) or `c143e16` (1.6) in a clean clone
and run `make signoff` there. Build release 1.3 in a clone that has no
locked folder beside it: the locked folder now holds the testbench and cases
that release 1.3 kept as patches, so its lock check would fail there, while
without the folder sign-off marks the lock check not applicable. Releases
1.1 and 1.3 make their ECOs within their own `make signoff`.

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
