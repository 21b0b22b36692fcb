The release 1.0 top's configuration after release 1.1
=====================================================

Release 1.1 moved the modes, macros, scan and crossings that the two top
configurations share into ``signoff/hussar_mgm.common.toml``, and
``signoff/hussar_mgm.toml``, the configuration of the release 1.0 top, now
includes it. This record shows that the 1.0 configuration still passes a
whole run.

The runs were made in the working tree at commit ``2b16fdf``, whose layout
scripts and RTL are those of release 1.1's commit ``20476c2``, on a build
folder made empty first. ``make layout`` and ``make eco-layout`` rebuilt the
tile, the 1.0 top and the patched top; the tile's and the 1.0 top's GDS had
the sizes recorded for release 1.0 (19,184,016 and 152,758,706 bytes).
Sign-off's extraction of the tile and of the 1.0 top
(``tests/extract_parasitics.sh``) then fed the project's own checks of the
planted faults.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/mgm_tile.toml --only drc,lvs``
     - SIGNOFF PARTIAL, drc and lvs passed
     - 339 s
   * - ``signoff run signoff/hussar_mgm.toml``, first
     - SIGNOFF FAIL, 30 passed; failed ``levels`` and ``record``
     - 3,962 s
   * - ``signoff run signoff/mgm_tile.toml``
     - SIGNOFF PASS, 30 passed
     - 422 s
   * - ``signoff run signoff/hussar_mgm.toml``, second
     - SIGNOFF PASS, 32 passed
     - 4,350 s

The first top run found only the tile's partial run under ``build/signoff``.
Its two failures came from that alone:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mgm_tile: build/signoff/tile_decks/report.json says PARTIAL
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 134, recorded as 186.36 (within 3.73)
   SIGNOFF FAIL hussar_mgm (not signed off): 30 passed; failed: levels, record; not applicable: frozen, rebuilt

Sign-off counts each tile copy with the power of the tile's own whole run.
With no such run it counted the four tiles as 0 mW, and the top's 134.0 mW
is the recorded 186.36 mW less four times the tile's 13.09 mW. The tile's
whole run was then made, the partial run's folder was moved out of
``build/signoff``, and the top was run again on the same build:

.. code-block:: text

   figures: ... power_mw=13.089 period_ns=9.8 setup_slack_ns=1.2857 hold_slack_ns=0.064013 ...
   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        45 of 45 items passed, 905 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  lvs          12 of 12 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 4315 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 24 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... wire_length_um=4.1443e+06 power_mw=186.36 period_ns=9.8 setup_slack_ns=0.50931 hold_slack_ns=0.030393 ...
   SIGNOFF PASS hussar_mgm: 32 passed; not applicable: frozen, rebuilt

The figures are those of release 1.0 (``06_signoff.rst``): setup slack
0.509 ns, hold slack 0.030 ns, 186.4 mW. The run was not a release run, and
like every whole run of the top it left out the kit's extra DRC rules
(``08_drc_extra.rst``).

The first top run shows what an integrator must keep: run the tile whole,
not only its decks, before the top, or the top fails ``levels`` and counts no
tile power.
