Chip integration
================

``hussar_mgm`` is a hard macro with one supply domain, two clocks and two
AXI4-Stream style ports. It sits between the rectifier, which feeds its west
edge, and the post-filter, which takes its results on the east edge. It is
configured through the SoC's serial configuration ring. This page lists what
you need to place it, connect it and time it in the chip. The behaviour at
the ports is specified in :doc:`interface`, and the internals in :doc:`plan`.

Deliverables
------------

``make handoff`` builds both levels and collects these views for each in
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF
     - abstract of ``hussar_mgm`` with its outline, signal pins, and ``VDD``
       and ``VSS`` pins on TopMetal2
   * - GDS
     - full layout, merged with the kit's standard cells, the SRAMs and the
       four tiles
   * - Liberty
     - one timing model a corner, as for the tile: ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAMs inside are timed
       with the PDK's ``fast_1p32V_m55C`` view, their only fast corner)
   * - Netlist
     - routed Verilog netlist without fill cells, with the tiles and SRAMs as
       instances
   * - SPEF
     - parasitics of the top at nominal RC, since the kit's extraction rules
       have one model, and the tile's own ``mgm_tile.spef`` for a flat
       analysis
   * - SDC
     - ``hussar_mgm_func.sdc`` and ``hussar_mgm_shift.sdc``, written from the
       routed top with every value resolved, and the source
       ``constraints/hussar_mgm.sdc``, one file for both modes, selected with
       ``SIGNOFF_MODE`` set to ``func`` or ``shift``

The written SDCs name the reference pins of the port delays and need no
other file. The source SDC sources the sign-off's helper script for the procedure
``at_mean_arrival``, which references the port delays to the mean clock
arrival at the block's registers. A chip flow without that script must
replace the ``source`` line and the two calls with plain ``-clock clk`` and
``-clock ring_clk`` options, and then account for the block's clock latency
itself. The SDC stops with an error if one of the crossing registers that it
names cannot be found, so that a renamed register cannot lose its bound
without notice.

Pins
----

All pins lie on the west, east and north edges. The south edge has none.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``in_tdata``, ``in_tvalid``, ``in_tuser``, ``in_tlast``, ``in_phase``,
       ``in_tready``
     - west, middle
     - Metal3
   * - ``out_tdata``, ``out_tvalid``, ``out_tuser``, ``out_tlast``
     - east, middle
     - Metal3
   * - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``
     - north, middle
     - Metal4
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``, ``scan_in[13:8]``, ``scan_out[13:8]``
     - north, west part
     - Metal4
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, above the tile that owns each pair
     - Metal4

The exact pin positions are in the LEF. Their layers and pitches are listed
in :doc:`plan`.

Supplies
--------

The block has one domain, ``VDD`` at 1.2 V nominal and ``VSS``. There is no
power switch, no level shifter and no isolation. The SRAMs' array supply
(``VDDARRAY!``) is tied to ``VDD`` inside. The supplies run on a core ring
and on straps of TopMetal1 and TopMetal2, and the pins are the TopMetal2
shapes. TopMetal2 is the top layer of the PDK and the block routes on it, so
the chip cannot route signals or supplies across the block. The chip's grid
must reach the block's TopMetal2 pins at its boundary. Where exactly they can
be reached will be shown by the top's LEF.

The static drop inside the block is budgeted at 3% per rail at its pins,
1.5% for the top and 1.5% for the tiles. The drop of the chip grid up to the
block's pins comes on top of that and belongs to the chip's budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Source
   * - ``clk``
     - 9.8 ns (102 MHz)
     - 40 ns (25 MHz)
     - the clock from which the 34 MHz pixel clock is divided by three
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - the configuration ring's clock, asynchronous to ``clk``

``clk`` must be the same clock that the divider of the pixel clock runs on,
because ``in_phase`` marks its cycles relative to the pixel clock. The block
has its own clock trees, and the SRAMs' clock pins are part of them. The port
budgets below count from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
balance the ``clk`` pin against the registers of the rectifier and the
post-filter, taking the insertion delay inside the block from its Liberty
model.

Resets and test mode
--------------------

``rst_n`` and ``ring_rst_n`` are active low. Each can be asserted at any time,
without a clock, and each is released through a synchronizer on its own
clock. You can reset the core alone, for example after the pixel clock
divider has been restarted, and the configuration in the ring is kept. You
can reset the ring alone, and the next start of frame then takes the default
configuration. The exact rules are in :doc:`interface`.

In function mode, tie ``scan_mode``, ``scan_en`` and ``scan_in`` low. In
test mode, the tester drives ``scan_mode`` high, which makes both reset pins
act directly on the registers, and drives ``scan_en`` high while the chains
shift.

Port timing
-----------

The budgets below are the time outside the block, as set by
``constraints/hussar_mgm.sdc``. Each input is taken as driven by an
``sg13g2_buf_2``, and each output as loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (max)
     - Hold (min)
   * - ``in_tdata``, ``in_tvalid``, ``in_tuser``, ``in_tlast``, ``in_phase``
     - ``clk``
     - 4.0 ns input delay
     - 0.0 ns
   * - ``in_tready``
     - ``clk``
     - 4.0 ns output delay
     - 0.0 ns
   * - ``out_tdata``, ``out_tvalid``, ``out_tuser``, ``out_tlast``
     - ``clk``
     - 4.4 ns output delay
     - 0.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - 20.0 ns input delay
     - 0.0 ns
   * - ``ring_out``
     - ``ring_clk``
     - 20.0 ns output delay
     - 0.0 ns
   * - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``
     - half the period (4.9 ns, or 20 ns in shift mode)
     - 0.0 ns
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``ring_clk``
     - 20.0 ns
     - 0.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 9.8 ns maximum delay to the synchronizers
     - no check

The clocks have 0.3 ns of setup and 0.05 ns of hold uncertainty, and the
timing is derated by 5% late and 5% early.

West stream and ``in_phase``
----------------------------

The rectifier runs on the 34 MHz pixel clock and offers at most one pixel pair
per pixel period. ``in_phase`` must be high in the core cycle that ends on a
rising edge of the pixel clock, as the divider of that clock sees it. The
block locks its three-cycle slot grid to the first such cycle after each core
reset and ignores ``in_phase`` from then on, so the divider must never change
its phase unless you reset the core with it.

``in_tready`` is a register output that can be high only in slot cycle 0,
the core cycle that ends on the pixel-clock edge. The rectifier samples it at
that edge. Because the pixel clock is divided from ``clk``, the handshake
needs no synchronizer. ``in_tlast`` is not used, and you may tie it low.

East stream without TREADY
--------------------------

The east stream has no ready signal, and the block cannot be stalled. Each
result is valid for exactly one core cycle, and results come at most once per
three core cycles, always in slot cycle 2. The post-filter must therefore
sample the east stream on ``clk`` and accept every beat. A receiver that runs
on the pixel clock would miss results. Between results, ``out_tdata``,
``out_tuser`` and ``out_tlast`` are zero.

Configuration ring
------------------

The block is one 40-bit stage of the SoC's configuration ring. ``ring_in``
comes from the previous block and ``ring_out`` goes to the next. To write a
configuration, the ring master does the following:

#. Hold ``ring_shift`` high for as many ``ring_clk`` cycles as the ring has
   bits, sending each stage's word most significant bit first, so that this
   block's 40 bits end up in its shift register.
#. Pulse ``ring_update`` high for one ``ring_clk`` cycle. The block copies
   its shift register into its held register.
#. Offer the start of frame that is to use the new configuration no earlier
   than :doc:`interface` allows (see Configuration there).

The master can check a write by shifting the ring once more and comparing
what comes back, because ``ring_out`` is bit 39 of the shift register and
shifting leaves the held register unchanged. The field layout, defaults and
clamping are given in :doc:`interface`. During a ring reset the block
ignores ``ring_shift`` and ``ring_update``, so wait for the release before
you write.

What is not delivered
---------------------

The following is not part of the block, and the chip must provide it or do
without it:

* pads, ESD protection and any connection to the die edge
* power switching, retention or a second voltage domain
* access to the SRAMs' built-in self-test ports, which are tied off inside
* test patterns. The chains and their two modes are delivered, but no
  pattern set.
* a timing model for any mode other than ``func`` and ``shift``, such as
  scan capture at speed

The closure status of each view and check is kept in the README. The tile
has been routed and its views written (``runs/mgm_tile/01_routed.rst``). The
top's views come from its routed run, which will be recorded in
``runs/hussar_mgm/``. Until that record exists, the top's LEF, GDS, Liberty,
netlist and SPEF are not available, its chains are not stitched, and the
block is not signed off.
