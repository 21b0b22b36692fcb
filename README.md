# hussar-mgm

hussar-mgm is the More Global Matching disparity block of a stereo camera SoC.
It takes a rectified 8-bit stereo pair as an AXI4-Stream, one pixel pair every
three cycles of a 102 MHz core clock, computes 5x5 census codes, 48 Hamming
costs, four aggregation paths (left, up, up-left, up-right) and the winning
disparity, and sends one 16-bit result for every pixel at a fixed latency of
2 lines + 2 pixel times + 20 cycles. It is built in IHP SG13G2 as a top level,
`hussar_mgm`, with fourteen SRAMs and four copies of one hardened aggregation
tile, `mgm_tile`.

![Routed top level, 4641.60 x 2347.38 um](runs/hussar_mgm/routed.png)

The routed top, with its SRAM columns, the four tiles in a row and the
power grid (`runs/hussar_mgm/03_routed.rst`).

## Status

**Not signed off.** Both levels pass a whole sign-off run (SIGNOFF PASS):
the tile in `runs/mgm_tile/02_signoff.rst` and the top in
`runs/hussar_mgm/04_signoff.rst`, both on layouts rebuilt from a clean clone.
The design is not signed off while one of the project's own checks fails:
the four-state simulation finds `scan_out` unknown in function mode. The
top's run left out the kit's extra DRC rules, as sign-off does at a release
for a design of over 10,000 cells; the tile's runs include them.

The RTL is frozen at commit `7d40217`. The outlines are fixed with it: the
top's die is 4641.60 x 2347.38 um (core 4601.28 x 2302.02 um, 10.592 mm2)
and each tile's 773.76 x 495.18 um (core 764.16 x 480.06 um, 0.367 mm2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 0.3 ns uncertainty: tile setup slack | >= 0 at 9.8 ns | 1.209 ns | `runs/mgm_tile/02_signoff.rst` |
| Same, top setup slack | >= 0 at 9.8 ns | 0.446 ns | `runs/hussar_mgm/04_signoff.rst` |
| Hold at the fast corner: tile, top | >= 0 | 0.046 ns, 0.034 ns | the two sign-off runs |
| Flat timing across the hierarchy, setup and hold | >= 0 | 0.543 ns, 0.049 ns | `runs/checks/01_scan_fourstate_flat.rst` |
| Throughput, sustained 64-wide frames | 3.0 cycles per pixel | 3.000 | sign-off bench and goals, `runs/hussar_mgm/04_signoff.rst` |
| Latency beyond 2 lines + 2 pixel times | <= 24 cycles | 20 | same |
| Latency spread over all pixels | 0 | 0 | same |
| Results bit-exact against the model | every result | 11 of 11 runs pass | same |
| Static IR drop: tile share, top share | <= 1.5% each | 0.104%, 0.149% | the two sign-off runs |
| Starting utilization: tile, top | 58%, 52% | 58%, 52.0% | `flow/mgm_tile/placement_run.rst`, `runs/hussar_mgm/01_floorplan.rst` |
| Channels between tiles | <= 30 um | 29.76 um | `runs/hussar_mgm/01_floorplan.rst` |
| DRC and LVS: tile, top | clean | clean, clean (main rules) | the two sign-off runs |
| Register-file read paths, slow corner with OCV | >= 0 | 1.884 ns worst, 640.6 um longest net (routed) | `runs/mgm_tile/02_signoff.rst` |
| Line and branch coverage | 90% | 100% and 100% (tile), 100% and 99.7% (top) | the two sign-off runs |
| Mutants caught, top testbench | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | `runs/bench/01_mutants.rst` |
| Scan chains shift through | every chain | 14 of 14 | `runs/checks/01_scan_fourstate_flat.rst` |
| No control output unknown after reset | none | none; `scan_out` unknown in function mode (pending) | same |
| Placed cells, all levels | about 80,000 | 86,668 (31,672 top, 13,749 per tile) | the two sign-off runs |
| Lanes per tile, nearest 16,000 cells at synthesis | 16 or 24 | 16 (11,370 cells); 24 estimated at about 16,100, not built (open) | `runs/README.rst` |

Open items stand in `signoff/pending`:

- `fourstate`: in function mode `scan_out` follows the last flop of each
  chain and stays unknown until data reaches a flop without reset. The
  control outputs are never unknown.

One choice is open outside sign-off: by the synthesis counts a 24-lane tile
would come nearer the planned 16,000 cells than the 16-lane one, but it was
not built (`runs/README.rst`).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,mutants,coverage` on the top and
`--only lock,design` on the tile, takes the tile through placement with its
floorplan and scan check, proves the placed tile equal to its RTL, routes the
tile and writes its views, synthesizes and places the top with the same
check, and runs `signoff run --early` on both placed levels. It took 8
minutes from a clean clone. A whole sign-off run takes about 13 minutes for
the tile and 84 for the top.

| Target | Result |
|---|---|
| `make bench` | the top-level testbench on the RTL, 11 runs |
| `make model`, `make cases` | the model's self-test, and the cases regenerated from it |
| `make tile-ci`, `make top-ci` | a level through placement, with its floorplan, scan and timing checks |
| `make layout` | both levels from RTL to GDS, the tile first |
| `make signoff` | `make layout`, then a whole sign-off run of the tile and of the top, the scan shift, four-state and flat timing checks |
| `make handoff` | GDS, LEF, one Liberty view a corner, netlist, SPEF and the constraints of each mode for both levels, in `build/handoff/` |

Built files go to `build/`, which is never committed. Layout pictures and
short excerpts of sign-off reports are kept under `runs/`, with the runs
table in `runs/README.rst`. A rebuild from a clean clone gives the same
layouts: `make layout` took 4 minutes, and its final DEFs and netlists
matched the recorded ones.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
whose verdict is the project's sign-off: only SIGNOFF PASS counts as signed
off. Synthesis, the router, the simulator and the equivalence check are
called through the make includes and scripts in `tools/`, and
`tools/README.rst` names each tool, its version and the step it runs. The
layout scripts in `flow/` keep to OpenROAD's commands and run on the stock
OpenROAD flow scripts with the IHP SG13G2 kit. The pictures are drawn by
OpenROAD and the GDS is merged by KLayout.

## Documents

- `doc/interface.rst`: what is seen at the ports, enough to verify from
- `doc/plan.rst`: the design plan, with the schedule, floorplan, clocking,
  derived sizes and the RTL freeze
- `doc/integration.rst`: what chip integration needs
- `doc/verification.rst`: the tests and what they cover
- `doc/design_review.rst`: the review's findings, the tests that cover them
  and their results
