Hand-off timing views from sign-off's parasitics
================================================

The hand-off gives each level one Liberty view a corner, and the chip
balances its clock tree from their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Up to release 1.5 the six views were the
layout's own, written by ``flow/scripts/views.tcl`` with the platform's
single nominal extraction in every corner's session. The SPEF files
delivered beside them are sign-off's extraction, whose header scales
capacitance by 1.12 at slow and 0.88 at fast. The views therefore
disagreed with the SPEF that the chip reads with them.

Cause and fix
-------------

``views.tcl`` ran ``extract_parasitics`` with the nominal rules whatever
the corner. It now takes an optional SPEF (``VIEW_SPEF``) and reads it in
place of the extraction. It refuses a SPEF that is missing, of another
corner or of another design, and fails when a driver with a load is left
unannotated or partly annotated. The hand-off views are written by
``make tile-handoff-views`` and ``make top-handoff-views`` into
``build/LEVEL/handoff_views``, one session a corner, each from
``build/LEVEL/extracted/parasitics/CORNER.spef`` as ``make extract`` keeps
it. The top's sessions time the tiles with the tile's hand-off view of the
same corner. ``make handoff`` builds them and ``handoff.sh`` delivers them.
The layout's own views in ``build/LEVEL/views`` are unchanged and still
feed the top's layout, sign-off's timing of the top and ``make tile-ports``,
and the abstract and the mode constraints are still delivered from there.

The scaling was not the only difference. Sign-off's extraction differs
from the layout's nominal one even at typ: on the tile it sums to 2.67 MOhm
of resistance against 0.54 MOhm, with about 3% less capacitance. The views
therefore also moved at typ, and at fast the lower capacitance and the
higher resistance partly cancel.

Run
---

The run was made in the worktree of branch ``handoff-views`` at ``e7f86fe``
(scripts as at ``095dd7d``), on a copy of release 1.5's build, with every
layout step at four threads (``THREADS=4 TOP_THREADS=4``). Sign-off uses
every core that it may run on, so ``make extract`` ran under
``taskset -c 0-3``. At ``f409b2b``, whose script also names the first
drivers without a load, ``make layout``, ``make handoff``,
``make handoff-readback`` and ``make handoff-readback-fault`` were run again
(9 s, 21 s, 2 s and 3 s) with the same views and results.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make layout``
     - both levels rebuilt, routed DEFs ``a0c02d6d4b3ef86c...`` (top) and
       ``a58dec4fd43b6eec...`` (tile), release 1.5's
     - 173 s
   * - ``make extract``
     - parasitics 3 of 3 for each level
     - 25 s and 88 s, 114 s in all
   * - ``make top-views`` with release 1.5's ``views.tcl``
     - the nominal top views, kept for the table below
     - 16 s
   * - ``make handoff``, hand-off views removed first
     - six views, 22 files delivered
     - 19 s
   * - ``make handoff-readback``
     - 18 passed, 0 failed
     - 2 s
   * - ``make handoff-readback-fault``
     - the six nominal views caught, the other twelve checks passed
     - 3 s
   * - ``make tile-ports``
     - PASS, 1,196 ports of 4 tiles within their budgets
     - 3 s

Each hand-off session prints the SPEF that it read and what it left
unannotated. The unannotated drivers are the spare cells' outputs and, at
the top, ``in_tlast``, none of which has a load:

.. code-block:: text

   views: parasitics from .../build/hussar_mgm/extracted/parasitics/slow_1p08V_125C.spef, C_UNIT 1.12 PF
   views: 321 drivers unannotated, 321 of them without a load; 0 partially annotated
   views: without a load: in_tlast spare_c01_a21oi_0/Y spare_c01_a21oi_1/Y spare_c01_a22oi_0/Y spare_c01_a22oi_1/Y ...

Before and after
----------------

Each cell gives the nominal view, the view from sign-off's SPEF and the
change in ps. Clock tree arcs are the rising clock at zero slew on the
clock pin. Clock to output is the late arc at zero clock slew and the
smallest load of the table (1.2 fF). Setup and hold are the rising data
constraints at zero slew on both pins.

.. list-table:: ``mgm_tile``
   :header-rows: 1

   * - Arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``clk`` min_clock_tree_path
     - 1.023, 1.077 (+54.3)
     - 0.646, 0.656 (+10.2)
     - 0.429, 0.422 (-6.7)
   * - ``clk`` max_clock_tree_path
     - 1.296, 1.368 (+72.6)
     - 0.823, 0.843 (+20.3)
     - 0.549, 0.552 (+3.3)
   * - ``clk`` to ``agg_valid``
     - 1.805, 1.878 (+73.1)
     - 1.133, 1.139 (+5.7)
     - 0.741, 0.722 (-19.0)
   * - ``cost_valid`` setup
     - -0.650, -0.702 (-52.2)
     - -0.420, -0.427 (-7.5)
     - -0.274, -0.264 (+9.5)
   * - ``cost_valid`` hold
     - 0.843, 0.901 (+57.7)
     - 0.536, 0.545 (+8.3)
     - 0.352, 0.342 (-10.5)
   * - all 1,202 arcs, first table entry
     - -66.3 to +124.0 ps
     - -21.6 to +25.4 ps
     - -73.6 to +21.2 ps

.. list-table:: ``hussar_mgm``
   :header-rows: 1

   * - Arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``clk`` min_clock_tree_path
     - 0.935, 0.998 (+63.3)
     - 0.597, 0.619 (+21.8)
     - 0.403, 0.408 (+4.3)
   * - ``clk`` max_clock_tree_path
     - 2.152, 2.280 (+128.5)
     - 1.367, 1.411 (+44.1)
     - 0.917, 0.934 (+16.6)
   * - ``ring_clk`` min_clock_tree_path
     - 0.272, 0.298 (+25.9)
     - 0.177, 0.193 (+15.9)
     - 0.124, 0.136 (+12.0)
   * - ``ring_clk`` max_clock_tree_path
     - 0.311, 0.331 (+19.3)
     - 0.199, 0.210 (+11.3)
     - 0.135, 0.144 (+8.9)
   * - ``clk`` to ``out_tvalid``
     - 3.088, 3.284 (+196.0)
     - 1.966, 2.016 (+50.1)
     - 1.319, 1.313 (-5.3)
   * - ``in_tvalid`` setup
     - 0.344, 0.338 (-5.9)
     - 0.187, 0.149 (-38.3)
     - 0.089, 0.035 (-54.3)
   * - ``in_tvalid`` hold
     - 0.985, 1.065 (+80.7)
     - 0.660, 0.703 (+42.9)
     - 0.449, 0.484 (+34.2)
   * - all 306 arcs, first table entry
     - -89.9 to +256.8 ps
     - -47.6 to +81.1 ps
     - -76.0 to +35.6 ps

The top's ``clk`` max_clock_tree_path is set by a tile's registers, so it
takes the tile's change as well as the top's. The top's slow session gives
a worst setup slack of 0.51 ns with sign-off's SPEF against 0.62 ns with
the nominal extraction. The session's constraints leave ``scan_en`` free and
have no port drivers, so the figure is not sign-off's 0.501 ns, though it is
closer to it.

Read-back
---------

The read-back now holds a session for each level and corner. It links the
delivered netlist with the corner's cells and SRAMs (and at the top the
delivered tile view of the corner), reads the delivered SPEF of the corner,
and compares the view's clock tree arcs with the earliest and latest rising
clock at the registers. A tile inside the top adds its own view's arcs at
the slew on its clock pin. The tolerance is 2 ps. A further check per level
asks that every clock tree arc falls from slow to typ to fast. On the new
hand-off the view and the timer agreed to the view's last digit at every
corner:

.. code-block:: text

   timer: clk min_clock_tree_path 0.99825 ns in the view, 0.99825 ns on the netlist and SPEF
   timer: clk max_clock_tree_path 2.28009 ns in the view, 2.28009 ns on the netlist and SPEF
   readback: hussar_mgm_tree_slow ok
   readback: 18 passed, 0 failed

Planted faults
--------------

``make handoff-readback-fault`` puts the layout's own nominal views in a
copy of the hand-off, as releases up to 1.5 delivered them. All six clock
tree sessions failed, and the other twelve checks passed:

.. code-block:: text

   readback: ERROR clk max_clock_tree_path of mgm_tile_slow.lib is 1.29573 ns, the timer gives 1.36830 ns with mgm_tile_slow_1p08V_125C.spef
   readback: ERROR clk min_clock_tree_path of hussar_mgm_fast.lib is 0.40341 ns, the timer gives 0.40771 ns with hussar_mgm_fast_1p32V_m40C.spef
   readback: 12 passed, 6 failed
   handoff-readback-fault: the six views from the nominal extraction were caught

The smallest miss was the tile's fast max_clock_tree_path, 3.3 ps. Three
more faults were run by hand once, and each stopped its step:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - The tile's slow SPEF with three loaded nets taken out
     - ``views: ERROR 3 loaded drivers unannotated and 0 partially
       annotated``, no view written
   * - The tile's slow SPEF with one load pin's connection and resistor
       taken out
     - ``views: ERROR partial parasitics for ctl_chunk[0]``, no view
       written
   * - ``make handoff HANDOFF_TOP_SIGNOFF=`` a folder without SPEF files
     - ``top-handoff-views: ERROR missing .../slow_1p08V_125C.spef, run
       make extract``, no file delivered

Not checked
-----------

Neither ``make signoff`` nor ``make ci`` was run. The layout's own views of
both levels were written again by the changed script and are the same
bytes as those of the script before the change, and the top's layout did
not rebuild.

The read-back checks the clock tree arcs alone against the timer. The port
arcs were compared between the old and new views only: on the tile's
``agg_valid`` the view's clock to output at 1.2 fF is 5 ps below the
timer's arrival with that load, and this was not explained. The order
check passes on the nominal views as well, because cell delays set the
order, so it guards against views of swapped corners and not against the
extraction.

Sign-off still times the top with the tile's layout views, as
``signoff/hussar_mgm.common.toml`` names them, while the top's hand-off
views use the tile's hand-off views. The sign-off clock figures of the
integration guide are means over the registers, and were not compared with
the arcs. Whether sign-off's SPEF depends on the number of cores was not
checked.
