Tile port budgets on the routed top
===================================

Every data port of ``mgm_tile`` gets 6.0 ns outside the tile, counted from
the mean clock arrival at the tile's registers, at the 8.333 ns period
(``constraints/mgm_tile.sdc``). Release 1.4 checked the top's side of that
budget with a script outside the repository (``02_closure.rst``). That
measure is now ``make tile-ports`` (``tests/timing/run_tile_ports.sh``,
``tile_ports.tcl`` and ``tile_ports_report.tcl``), and ``make signoff`` runs
it among the project's own checks. This record gives its first run, on
release 1.4's routed top.

Run
---

The top was a copy of release 1.4's ``build/hussar_mgm`` (``REF14`` below),
and the tile's routed database, SPEF and Liberty
views were those in ``build/mgm_tile``. Both SPEFs are the flow's own
extraction, since the copy holds no sign-off extraction::

   make tile-ports TOP_FINAL=$REF14/final
   make tile-ports-fault TOP_FINAL=$REF14/final

``REF14`` is a copy of the build folder of release 1.4's top, rebuilt with
``make layout`` at ``bd1bba1``. The timer was the one that ``CHECKS_TIMER``
names (``tools/checks.mk``), with 4 threads. ``make tile-ports``
took 4.3 s (four sessions of about 1 s and the report), and
``tile-ports-fault`` took 4.6 s.

How the figures are counted
---------------------------

The tile's SDC references its input and output delays to the register whose
clock arrival is nearest the mean (``at_mean_arrival``), so the check counts
every figure from the mean clock arrival at the tile's registers. It times the
routed tile without a sign-off mode: the mean clock arrival there is 1.270 ns,
and its tree starts 0.032 ns after the clock edge (behind the port's driving
cell), which puts the mean 1.238 ns behind the tile's clk pin. The budgets of
each port (6.0 ns) and the 0.3 ns setup uncertainty are read from the same
session's ``write_sdc``. The budgets' reference register is
``g_lane[5].u_lane.w_term[2]``, whose clock arrives at 1.270 ns.

In the top, with the tiles' Liberty views, the mean at an instance's
registers is the clock arrival at its clk pin, midway between early and late,
plus 1.238 ns. An input's figure is its latest setup arrival at the tile pin
less that mean, and must be at most 6.0 ns. An output's figure is its
earliest setup required time at the tile pin less that mean, plus the tile's
0.3 ns uncertainty, which the tile's budget keeps inside. It must be at
least 2.333 ns (8.333 - 6.0). The top is timed in sign-off's ``func`` mode
(``SIGNOFF_MODE``, ``scan_en`` at 0) at the slow corner, as
``flow/scripts/write_mode_sdc.tcl`` reads the constraints.

Results
-------

Every one of the 1,196 judged ports passed (300 ports an instance, less
``clk``)::

   u_tile_left: worst arrival 1.983 ns at cost_data[10], earliest required 3.251 ns at scan_out[1], own rules met 5 of 5, 300 ports, PASS
   u_tile_up: worst arrival 3.144 ns at ctl_chunk[0], earliest required 3.416 ns at scan_out[1], own rules met 5 of 5, 300 ports, PASS
   u_tile_upleft: worst arrival 4.148 ns at ctl_chunk[0], earliest required 3.225 ns at scan_out[1], own rules met 5 of 5, 300 ports, PASS
   u_tile_upright: worst arrival 4.211 ns at ctl_chunk[0], earliest required 3.154 ns at scan_out[0], own rules met 5 of 5, 300 ports, PASS
   tile-ports: PASS, 1196 ports of 4 tiles within their budgets

.. list-table:: In ns from the mean clock arrival at the tile's registers
   :header-rows: 1

   * - Instance
     - Mean clock arrival at its registers
     - Latest data, control or configuration arrival (limit 6.0)
     - Earliest required time, any output (limit 2.333)
     - Earliest required time, ``agg_data`` and ``agg_valid``
   * - ``u_tile_left``
     - 2.323
     - 1.983, ``cost_data[10]``
     - 3.251, ``scan_out[1]``
     - 4.589, ``agg_valid``
   * - ``u_tile_up``
     - 2.321
     - 3.144, ``ctl_chunk[0]``
     - 3.416, ``scan_out[1]``
     - 4.982, ``agg_valid``
   * - ``u_tile_upleft``
     - 2.375
     - 4.148, ``ctl_chunk[0]``
     - 3.225, ``scan_out[1]``
     - 5.376, ``agg_valid``
   * - ``u_tile_upright``
     - 2.377
     - 4.211, ``ctl_chunk[0]``
     - 3.154, ``scan_out[0]``
     - 4.107, ``agg_valid``

The earliest required times are at ``scan_out``, which the top times in
``func`` mode against its own scan port budget of half the period.

Rules of the four special inputs
--------------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Mode
     - Rule
     - Reason
     - Figures (left, up, upleft, upright)
   * - ``rst_n``
     - ``func``
     - arrival at most 6.0
     - The core reset is released through the top's synchronizer on clk,
       and the tile's recovery checks count from the same budget. In shift
       mode ``scan_mode`` passes the port straight through, which the top
       bounds with its own ``set_max_delay``.
     - 2.985, 1.988, 2.152, 3.658
   * - ``scan_en``
     - free
     - arrival at most 6.0
     - Both sign-off modes hold ``scan_en`` constant, so neither times it.
       The layout leaves it free at the core clock, where both levels give
       it a budget, and the check times it there.
     - 5.535, 5.517, 5.417, 5.527
   * - ``scan_in``
     - ``shift``
     - arrival at most 37.667 (40.0 - 2.333)
     - ``scan_in`` matters only while ``scan_en`` is 1. The tile's paths
       from it were built with ``scan_en`` free at 8.333 ns and meet the
       2.333 ns inside share there (tile slack 1.381 and 1.371 ns), so they
       may take the shift period less that share.
     - 20.85 to 21.07
   * - ``path_kind``
     - all three
     - no arrival, driven by the tie cell of the instance's kind
     - It selects the path kind and is tied at the top.
     - ``sg13g2_tielo``, ``sg13g2_tielo``, ``sg13g2_tiehi``,
       ``sg13g2_tiehi``

Note that ``scan_in`` would fail the tile's shift-mode SDC taken literally,
which still gives it 6.0 ns: the top's ``scan_in`` ports carry an input delay
of half the 40 ns shift period and feed the tiles directly, so they arrive
about 21 ns after the mean. This is not a timing fault, because the top's own
shift-mode timing through the tile's view passes, but the two levels' scan
budgets do not add up.

Against release 1.4's figures
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure at ``u_tile_upright``
     - Release 1.4 (``02_closure.rst``)
     - This check
   * - ``ctl_chunk[0]`` arrival
     - 4.04 ns
     - 4.211 ns
   * - ``agg_valid``, outside share used (8.333 - figure)
     - 3.98 ns
     - 4.226 ns

Release 1.4 counted from the top's mean clock arrival (2.365 ns), which is
0.012 ns below ``u_tile_upright``'s. The SDC's 5% late derate, which this
check keeps, moves both figures by more than the difference. In a scratch
session with both derates set to 1.0, ``ctl_chunk[0]`` arrived 0.314 ns
earlier (3.909 ns after the top's mean) and ``agg_valid``'s required time
moved 0.196 ns later, which leaves an outside share of 4.02 ns. Release
1.4's arrival lies between the two counts, and its outside share at
``agg_valid`` is 0.04 ns below the one without derates. Its figures were read
on step ``1b05a69``, before the routed ECO stage, with settings that were not
kept, so the remainder was not traced. The cells of the ``ctl_chunk[0]`` path
(``load_slew14247``, ``rebuffer9805`` to ``rebuffer9807``) were already in
the global-route stage, so the ECO did not add them. Release 1.4's output
figure also left out ``scan_out``.

Runs that had to fail
---------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``u_tile_upright/ctl_chunk[0]``'s net delayed by 2.5 ns
       (``tests/faults/late_tile_input.sdc``, in ``tile-ports-fault``)
     - ``FAIL u_tile_upright ctl_chunk[0] arrival 6.769 ns over 6.000 ns
       (func mode)``, ``FAIL, 1 failure and 0 errors in 1196 ports``
   * - Tile SPEF missing (in ``tile-ports-fault``)
     - ``ERROR tile/free: missing .../absent.spef``, no table, FAIL
   * - The tile's SPEF given as the top's
     - ``... mgm_tile.spef is of mgm_tile, not hussar_mgm``
   * - An instance name that does not exist
     - ``ERROR top/func: no instance u_tile_nothing``
   * - No timing tool
     - ``ERROR no timing tool no_such_timer``
   * - Copies of the tables with one pin line dropped, one line with an
       extra field, one arrival and one required time removed, an arrival
       at ``path_kind``, a tie-low cell at ``u_tile_upleft/path_kind`` and a
       port without a budget, each judged by ``tile_ports_report.tcl`` alone
     - ``u_tile_up has 299 pins, the tile's port list has 300``, ``unparsed
       line``, ``no arrival at u_tile_up/rb_valid``, ``no required time at
       u_tile_up/agg_valid``, ``path_kind has an arrival in shift mode``,
       ``driven by sg13g2_tielo, not sg13g2_tiehi``, ``rb_valid has no
       budget``, each ending in FAIL

The same check ran on the DEFs of both levels with identical figures. In
openroad, on the DEFs, it took 97 s and gave the same verdict. Its arrivals
agreed within 7 ps, and its required times within 2 ps except at
``scan_out``, where they were 0.14 to 0.16 ns later. That difference was not
traced.

Not checked
-----------

* The flow's extraction of both levels, not sign-off's, and the slow corner
  and setup side only. The tile's hold budget (input delay ``-min 0.0``) is
  not measured.
* The tile's mean latency is taken with the SDC's ``sg13g2_buf_2`` driving
  its clock port, with a slew of 0.058 ns at the root of its tree, where the
  top gives the tiles' clk pins 0.043 to 0.051 ns. The effect of that
  difference was not measured.
* The ``scan_in`` rule rests on the tile's timing with ``scan_en`` free,
  which is the layout's mode and not one of sign-off's.
* An arrival is the latest over every clock that reaches the pin. Only
  ``clk`` reaches the tile pins of this top.
