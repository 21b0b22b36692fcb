Release 1.3 metal-only ECO on the routed top
============================================

Release 1.3 sends a result whose minimum equals the threshold as code 63,
where release 1.2 sent code 63 only above it. The change was made on the
routed release 1.2 top with metal layers only, so that its base-layer masks
are used again (``flow/hussar_mgm_eco/README.rst``). This record covers the
start, the logic change, the trials of the routing step, the comparisons with
release 1.2 and the checks on the result. The release run is recorded in
``runs/release/04_release.rst``.

Start
-----

``make layout`` rebuilt the release 1.2 top from the working tree, and
``make eco-start-check`` held it to release 1.2's release run:

.. code-block:: text

   eco-start: DEF body 65e9be88c1c6b835348b392ba790656aafe8a996e7ebdabfaac2dc7abe241486, release 1.2 65e9be88c1c6b835348b392ba790656aafe8a996e7ebdabfaac2dc7abe241486
   layers: 38 layers and the placement, top cell hussar_mgm
   layers: 0 of 39 layers differ from eco/release12_layers.txt
   layers: PASS

The DEF digest covers the file from its ``DIEAREA`` line on. The layer table
was written from the GDS of release 1.2's release run, whose clone streamed it
at another time than the working tree did, and the two agree on every layer.

Logic change
------------

``make eco-changes`` compared the released synthesis with that of the
patched RTL by random simulation:

.. code-block:: text

   patch: 19132 cells before, 19166 after
   patch: changed input \u_selector.first_result[0]$_DFF_P_ D
   ...
   patch: changed input \u_selector.first_result[5]$_DFF_P_ D
   patch: 18 gates to copy, 0 registers to add

Only the disparity code of the first holding register changes. Synthesis
would copy 18 gates for the new compare. The hand-made change needs two spare
cells, because only the compare's bit-0 term differs: the old term ANDed with
(NOT ``best_cost[0]`` AND threshold bit 0) gives the new one. A NOR2 makes
the second factor from ``best_cost[0]`` and the existing inverted threshold
bit ``_02738_``, and a MUX2 with ``A0`` left on its tie-low net does the AND
in front of ``_15437_/C1``. Simulation of the compare's cone in the release
1.2 netlist, with the two spares in, gave 0 mismatches against ``>=`` over all
65,536 pairs of cost and threshold, and 0 against ``>`` without them.

A first choice with an inverter, a NAND2 and an A21OI in place of the old
gate ``_15436_`` was dropped before the layout work, because it loads
``best_cost[1]``, whose wire runs on Metal4 and Metal5, so that rerouting it
would change both masks.

Trials of the routing step
--------------------------

Each trial ran the whole stage on the routed 1.2 database in about 10 s and
was judged by the layer comparison of its GDS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing of the changed nets
     - Result
   * - 1
     - global route on Metal2 and Metal3, detailed route with its top layer
       lowered to Metal3
     - rejected: the router routed the 8,706 nets with wire above Metal3
       anew and stopped with 25,330 violations and 285 antenna violations
   * - 2
     - global route on Metal2 and Metal3, detailed route with the flow's
       layers
     - clean, 7 nets, but two wires of 13 and 25 um on Metal4, so Metal4 and
       Via3 changed (7 masks)
   * - 3
     - as 2, with the changed nets routed first and without timing
     - rejected: Metal4, Via3, Via4 and Metal5 changed
   * - 4
     - as 2, with the changed nets given the layer range Metal2 to Metal3
       (``tools/eco_route.tcl``)
     - kept: clean in the first pass, 5 masks changed

Both Metal4 wires of trial 2 belonged to the MUX2's nets, ``_02740_`` and
``eco_threshold_term``, which run from the cluster's lowest row up to the
compare's gates.

Result
------

.. image:: eco_threshold.png
   :width: 640

The rewired cells (``make eco-picture``): the two spares at the lower left,
in cluster ``spare_c01``, and the compare's gates ``_15434_``, ``_15436_``
and ``_15437_`` at the upper right, with the new and rerouted wires.

.. code-block:: text

   eco: 7 nets to route
   eco: 0 antenna violations
   eco: slow corner, worst setup slack 0.561 ns, hold 0.170 ns
   eco: fast corner, worst setup slack 3.121 ns, hold 0.060 ns
   eco: 2 spares used: spare_c01_mux2_0 spare_c01_nor2_1
   nets: 31686 nets before, 31688 after, 2 added, 0 removed
   nets: 5 with changed pins, 5 rerouted, 0 clock nets rerouted

The two new nets are ``eco_threshold_low`` and ``eco_threshold_term``. The
five rerouted nets are ``u_selector.best_cost[0]`` and ``_02738_``, which
gained a load, ``_02740_``, which moved from ``_15437_`` to the MUX2, and the
tie-low nets ``spare_c01_low_0`` and ``spare_c01_low_4``, which lost theirs.
No clock net was rerouted. The stage's own timing on its extraction was a
check only; the sign-off figures follow below.

The layer comparison of the release 1.2 and release 1.3 GDS
(``build/eco/layers.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in 1.2
     - Shapes in 1.3
     - Drawing inside the change's window
   * - Metal1 (8/0)
     - 1,576,252
     - 1,576,254
     - the same
   * - Via1 (19/0)
     - 184,222
     - 184,224
     - differs over 0.072 um2
   * - Metal2 (10/0)
     - 579,764
     - 579,779
     - differs over 18.794 um2
   * - Via2 (29/0)
     - 167,655
     - 167,664
     - differs over 0.830 um2
   * - Metal3 (30/0)
     - 368,705
     - 368,725
     - differs over 51.991 um2

The other 33 layers and the placement are unchanged, among them Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every
base layer. The two new Metal1 shapes are the landing pads of the two new
Via1 cuts, which lie inside the cells' own Metal1 pins, so the Metal1
drawing is unchanged. Counted by shapes the ECO changes five masks, and by
drawing four (Via1, Metal2, Via2, Metal3).

Sign-off of the patched top
---------------------------

The configuration passed sign-off's lock check at the first trial, before
any other check was run on it::

   signoff run signoff/hussar_mgm_eco.toml --only lock --out build/signoff/eco_lock
   PASS  lock         2 of 2 items passed, 0 s

A whole recording run of ``signoff/hussar_mgm_eco.toml`` on this layout
(``signoff run signoff/hussar_mgm_eco.toml --record``, working tree at
``54d88e0``) gave SIGNOFF
PASS with 32 checks passed and renewed the configuration's rows of
``runs/signoff.csv``. The release run of the same layout is recorded in
``runs/release/04_release.rst``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 281 s
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass base_layers: 0 changes
           pass layer/Via3: 0 changes
           pass layer/Metal4: 0 changes
           pass layer/Metal5: 0 changes
           pass layer/TopMetal2: 0 changes
   PASS  goals        10 of 10 items passed, 0 s
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass nets_rerouted: 7 (at most 12)
           pass power_mw: 175.24 (at most 177)
   SIGNOFF PASS hussar_mgm_eco: 32 passed; not applicable: rebuilt, record

Sign-off counts the seven nets of the stage as rerouted, the two new ones
among them. The goal's bound of 12 was set from that first trial: it leaves
the router room to move a few neighbours in a later change of the same size,
and no room for a larger patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, slow corner, func
     - 0.520 ns
     - 0.520 ns
   * - Hold slack, fast corner
     - 0.012 ns
     - 0.012 ns
   * - Power, typical corner, workload
     - 175.24 mW
     - 175.24 mW
   * - Wire length, vias
     - 4,576,457 um, 250,480
     - 4,576,771 um, 250,491
   * - Static drop
     - 0.137%
     - 0.137%
   * - Clock slew at the typical corner, skew over all registers
     - 66 ps, 0.353 ns
     - 66 ps, 0.353 ns
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted, clock nets among them
     - 
     - 7, 0

The worst setup path is an SRAM read path and the worst hold an SRAM data
input, as in release 1.2. Neither runs through the rewired cells, whose
paths have 6.46 ns of setup slack at the slow corner in the stage's own
timing. The ECO moved the power by 0.0002 mW and left the timing, drop and
clock figures as they were.

Own checks on the patched top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make eco-scan``)
     - pass. The start netlist's 14 chains and 14,036 flops were traced
       first, and the patched netlist holds the same chains with the same
       flops in the same order, and shifts them. Spares at the top: 2 used,
       318 tied and unloaded
   * - Four states (``make eco-fourstate``)
     - pass, no control output unknown. 260 of 260 results carry unknown
       data bits, as in release 1.2 (``runs/checks/06_fourstate_trace.rst``)
   * - Floorplan and scan (``make eco-check``)
     - pass, with the same spare counts
   * - Flat timing (``make eco-flat-timing``)
     - pass in both modes at both corners
   * - Stricter antenna deck (``make eco-antenna-strict``)
     - pass, 0 violations in 31 rules
   * - Planted faults (sign-off's faults check, 9 faults)
     - pass, every fault caught, among them a loaded and an untied spare
       gate and a listed spare left tied

What was not checked
--------------------

The comparison of the Metal1 drawing covers the window of the changed wires
only. The layer digests show that every other part of every layer is
unchanged, so the window holds every difference. No silicon of either
release exists, so the base-layer reuse rests on the layer comparison and on
sign-off's frozen check alone.
