Antenna margin of the top
=========================

Release 1.6's top was read against the stricter antenna deck
(``tests/antenna/README.rst``) and against the router's own antenna ratios,
and then laid out again with two more kinds of diode. The tile is release
1.4's and did not change.

Release 1.6's top, rebuilt
--------------------------

``make layout`` at commit ``fa0785c`` in an empty build folder gave the
release's routed DEFs again (SHA-256 ``607fcc1592288513...`` for the top,
``a58dec4fd43b6eec...`` for the tile) and a top GDS of 103,451,946 bytes.

.. list-table::
   :header-rows: 1

   * - Run on that GDS
     - Result
   * - ``make antenna-strict`` (one thread)
     - 0 violations in 31 rules, pass; the deck took 1,159 s
   * - The same deck derived as ``signoff help closing`` gives it, with the
       report written beside the GDS and 14 threads
     - a report with no item; 1,166 s
   * - The same deck reporting cumulative metal ratios from 100 up (the
       derivation that ``make antenna-strict-near`` now runs)
     - at the top's own gates outside the tiles: 1,442 gate shapes of 100
       and more, 378 of 160 and more, 146 of 180 and more, the largest
       199.9; at gates inside the tiles on nets that cross the tile edge:
       130, the largest 175.1; at gates on nets wholly inside the tile:
       the largest 193.4; inside an SRAM cell: 118.2

The router's ``check_antennas -verbose`` on the routed database put the
three nets nearest the limit at 199.90 (``net11286``, ``_15495_/A``, on
TopMetal1), 197.95 (``_09448_``, ``load_slew18987/A``) and 173.76
(``_09574_``, ``load_slew19013/A``). The deck read the same gates at 199.9,
198.0 and 173.8: on this layout the router's count and the deck's agree to
0.1. Neither found a violation, but 146 gate shapes lay within 10% of the
limit, where any change in the wires can put one over. By the router's
count, 298 pin-and-layer pairs lay above 70% of their limit.

Trials on the routed database
-----------------------------

Each trial read release 1.6's ``5_2_route.odb`` (after the route ECO, before
fill), changed it and routed it in detail again. The figure is the number of
pin-and-layer pairs still above 70% of their limit by the router's count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Left above 70%
   * - ``repair_antennas -ratio_margin 30``
     - 244 nets found, 212 jumpers and 16 diodes
     - 26 (the largest 0.978, on a clock net); a second call found 24 and
       changed nothing
   * - ``repair_antennas -ratio_margin 30 -diode_only``
     - 153 diodes for 244 nets
     - 121 (the largest 1.000, ``net11286``, which got no diode)
   * - A diode beside each pin above 70%, placed at the pin and legalized
     - 254 diodes
     - 12: 8 SRAM pins, and 4 gates that a diode beside them did not bring
       under 70%
   * - As above, then ``repair_antennas -ratio_margin 30`` on what is left
     - 254 diodes, then 9 jumpers for 12 nets
     - 3, all SRAM address pins

The last trial became ``flow/hussar_mgm/route_antennas.tcl``. The SRAM pins
that it could not mend are covered by ``sram_antennas.tcl``, which puts a
diode just outside the pin edge of every SRAM input before global routing.

First rebuild
-------------

Commit ``dd8f061`` (the flow change is ``c91df56``), with a diode beside
every SRAM input. ``make layout`` reran the top from its floorplan, since
the flow configuration changed; the placement before global routing is
release 1.6's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Diodes before global routing
     - 1,976 beside the tiles' pins and the gates they drive, as before;
       3,748 beside the SRAMs' inputs
   * - Route ECO
     - 16 buffers added and 23 cells resized for slew and capacitance
   * - ``route_antennas.tcl``
     - 228 pins within 30% of a limit, 228 diodes; 3 pins left, which the
       router's repair bridged with 3 jumpers; 0 pins left
   * - ``signoff run --only slack,electrical,power,antenna,placement``
     - all passed; setup 0.620 ns, hold 0.108 ns
   * - ``tests/antenna/run.sh`` on the new GDS (104,349,048 bytes)
     - 0 violations in 31 rules, pass; the deck took 1,234 s
   * - The deck reporting from 100 up, on the same GDS
     - at the top's own gates outside the tiles: 794 gate shapes of 100
       and more, none of 160 and more, the largest 139.2; inside the tiles
       on nets that cross the tile edge: 128, the largest 175.1, as before
   * - Recording run of ``make signoff``
     - both levels SIGNOFF PASS, 16 of 16 own checks; the record was not
       committed, for the reasons below

A count of the diodes on the routed database showed two faults of the
layout, which no check had caught:

* The tie repair after global routing had given each of the 2,720 diodes on
  a tied SRAM input a tie cell of its own (1,874 ``sg13g2_tielo`` and 846
  ``sg13g2_tiehi`` more than release 1.6), so those diodes protected no pin.
* The repairs after global routing had put buffers between some diodes and
  the pins that they were placed for: 90 live SRAM inputs (behind hold
  buffers) and 1 tile input had no diode on their net, and 56 gates on a
  tile's output had none, with 37 more whose nearest was over 20 um off.

Second rebuild
--------------

Commit ``78c9495``. ``sram_antennas.tcl`` leaves the tied inputs out, and
``route_antennas.tcl`` first gives a diode again to each tile or SRAM input
whose net has none, and to each gate on a tile's output with none within
20 um, after the route ECO and before the margin.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Diodes before global routing
     - 1,976 beside the tiles, 1,028 beside the SRAM inputs that no tie
       cell drives
   * - Route ECO
     - 9 buffers added and 33 cells resized
   * - ``route_antennas.tcl``
     - 140 diodes beside macro inputs and tile-driven gates that had none;
       298 pins within 30% of a limit, 297 diodes (the other pin had one
       from the first pass); 4 pins left, bridged with 4 jumpers by the
       router; 0 pins left
   * - Detailed routing
     - 0 violations at the end of each detailed route
   * - Count on the routed database
     - each of the 1,028 live SRAM inputs and each untied tile input has a
       diode on its net; each gate on a tile's output has one within 20 um
   * - ``signoff run --only slack,electrical,power,antenna,placement,routing``
     - all passed; setup 0.597 ns, hold 0.101 ns, 207.31 mW, cell area
       660,150 um2
   * - ``REPORT_FLOOR=100 tests/antenna/run.sh`` on the new GDS
       (101,116,998 bytes)
     - 0 violations in 31 rules, pass; the deck took 1,384 s. Listed below
       the limit, at the top level: 830 gate shapes of the top's own cells,
       the largest 139.5; 8 inside SRAMs, the largest 131.6; 128 inside the
       tiles on nets that cross the tile edge, the largest 175.1, as in
       release 1.6. Nets wholly inside the tile or an SRAM cell: 193.4 and
       118.2, as before.

The gates inside the tiles on nets that cross the tile edge keep their
ratio of up to 175.1: the wire that sets it lies inside the tile, which
neither the router nor the margin stage of the top can see. The tile's own
run of the deck reads no violation.

The routed top of the second rebuild is drawn in ``routed.png`` beside this
record (``make top-run-pictures TOP_RUNS=runs/release17``); its placement
before global routing is release 1.6's (``runs/release16/placed.png``). The
unit picture ``runs/pictures/hussar_mgm_units.png`` shows the 3,567 antenna
diodes of the top among its cells.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``78c9495`` (2,212 s):
SIGNOFF PASS for the tile (29 passed) and the top (31 passed), and the 16
own checks of that commit passed, the stricter deck on the top among them
(0 violations, 1,793 s). The top's routed DEF has SHA-256
``bfd34e630b07b109...``; the tile's is release 1.4's. The run renewed the
top's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - This run
   * - Setup slack, slow corner
     - 0.609 ns
     - 0.597 ns
   * - Hold slack, fast corner
     - 0.085 ns
     - 0.101 ns
   * - Power, typical corner, workload
     - 207.19 mW
     - 207.31 mW (limit 208.2)
   * - Standard-cell area
     - 652,119 um2
     - 660,153 um2
   * - Wire length
     - 4,203,860 um
     - 4,222,250 um
