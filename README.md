# hussar-mgm

hussar-mgm is the More Global Matching disparity block of a stereo camera SoC.
It takes a rectified 8-bit stereo pair as an AXI4-Stream, one pixel pair every
three cycles of a 102 MHz core clock, computes 5x5 census codes, 48 Hamming
costs, four aggregation paths (left, up, up-left, up-right) and the winning
disparity, and sends one 16-bit result for every pixel at a fixed latency of
2 lines + 2 pixel times + 20 cycles. It is built in IHP SG13G2 as a top level,
`hussar_mgm`, with fourteen SRAMs and four copies of one hardened aggregation
tile, `mgm_tile`.

![Routed aggregation tile, 773.76 x 495.18 um](runs/mgm_tile/routed.png)

The routed tile (run `runs/mgm_tile/02_signoff.rst`).

## Status

**Not signed off.** The tile `mgm_tile` passes a whole sign-off run
(SIGNOFF PASS, `runs/mgm_tile/02_signoff.rst`). The top `hussar_mgm` has not
yet been through a whole sign-off run. The open items stand in
`signoff/pending`, and the table below says where each target stands.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns uncertainty: tile setup slack | >= 0 at 9.8 ns | 1.209 ns | `runs/mgm_tile/02_signoff.rst` |
| Hold at the fast corner: tile | >= 0 | 0.046 ns | `runs/mgm_tile/02_signoff.rst` |
| Core clock and hold: top | >= 0 | not yet routed | |
| Throughput, sustained 64-wide frames | 3.0 cycles per pixel | 3.000 | sign-off bench, `runs/mgm_tile/02_signoff.rst` |
| Latency beyond 2 lines + 2 pixel times | <= 24 cycles | 20 | same |
| Latency spread over all pixels | 0 | 0 | same |
| Bit-exact results against the model | every result | 11 of 11 runs pass | same |
| Static IR drop, tile share | <= 1.5% | 0.104% | `runs/mgm_tile/02_signoff.rst` |
| Static IR drop, top share | <= 1.5% | not yet run | |
| Starting utilization, tile | 58% | 58% at the floorplan, 64.1% routed | `flow/mgm_tile/placement_run.rst` |
| Starting utilization, top | 52% | 52.1% at the floorplan (placeholder tile) | `doc/plan.rst` |
| Channels between tiles | <= 30 um | 29.6 um (placeholder tile) | `doc/plan.rst` |
| DRC and LVS, tile | clean | clean | `runs/mgm_tile/02_signoff.rst` |
| Register-file read paths, slow corner with OCV | >= 0 | 1.584 ns worst, 368 um longest net (placed) | `flow/mgm_tile/placement_run.rst` |
| Line and branch coverage | 90% | 100% and 100% | `runs/mgm_tile/02_signoff.rst` |
| Mutants caught, top testbench | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | `runs/bench/01_mutants.rst` |
| Lanes per tile | 16 to 24 | 16 | `runs/README.rst` |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design` on the tile, takes the tile through global placement with
the floorplan and scan check, proves the placed tile equal to its RTL, routes
the tile and writes its views, synthesizes the top, and runs
`signoff run --early` on both levels. It takes about five minutes.

Other targets:

| Target | Result |
|---|---|
| `make bench` | the top-level testbench on the RTL, 11 runs |
| `make model` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-ci` | the tile through global and detailed placement, with its checks |
| `make tile-layout` | the routed tile, its GDS, LEF and one Liberty view a corner |
| `make signoff-function` | the sign-off's function checks on both levels |
| `make signoff-early` | the sign-off's early checks on both levels |

Built files go to `build/`, which is never committed. The layout picture and
short excerpts of sign-off reports are kept under `runs/`, with the runs table
in `runs/README.rst`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
whose verdict is the project's sign-off: only SIGNOFF PASS counts as signed
off. Synthesis, the router, the simulator and the equivalence check are
called through the make include and scripts in `tools/`, and
`tools/README.rst` names each tool, its version and the step it runs. The
layout scripts in `flow/` keep to OpenROAD's commands and run on the stock
OpenROAD flow scripts with the IHP SG13G2 kit. The pictures are drawn by
OpenROAD and the GDS is merged by KLayout.

## Documents

- `doc/interface.rst`: what is seen at the ports, enough to verify from
- `doc/plan.rst`: the design plan, with the schedule, floorplan, clocking and
  derived sizes
- `doc/integration.rst`: what chip integration needs
- `doc/verification.rst`: the tests and what they cover
- `doc/design_review.rst`: the review's findings and the tests that cover them
