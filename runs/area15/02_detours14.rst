Detoured nets of the release 1.4 top
====================================

On the top ``hussar_mgm`` the four tiles form a band from y = 457 to 952 um,
with a row of row-buffer SRAMs south of it (y = 22 to 359 um) and two rows
north of it (1,546 to 1,882 and 1,984 to 2,320 um). The tiles block Metal1
to Metal5 and the SRAMs Metal1 to Metal4, so a net whose pins lie on both
sides of a tile must cross it on TopMetal1 or TopMetal2 or go round it. This
record lists the nets of the row buffers and of the cost broadcast that the
router made much longer than their pin box, on release 1.4's routed top. The
layout is commit
``bd1bba1``'s, rebuilt with ``make layout``, with its build folder copied
aside as ``REF14`` (final DEF SHA-256 ``bd40881c581d83f5...``).

Command
-------

``flow/hussar_mgm/report_detours.tcl`` reads one database in the tool that
``cells-top`` uses. You run it with::

   make detours-top DETOURS_ODB=$REF14/final/hussar_mgm.odb \
       DETOURS_REPORT=build/detours/ref14.txt

``DETOURS_RATIO`` (2 by default) sets the limit. The run takes about one
second. The nets are gathered as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
   * - ``u_rb_left``, ``u_rb_up``, ``u_rb_upleft``, ``u_rb_upright``
     - every net on a pin of a cell or SRAM whose instance lies under the
       row buffer, clock, scan and reset nets included
   * - ``broadcast``
     - the nets from the cost unit's 98 broadcast registers (``cost_data``,
       ``cost_valid``, ``ctl_chunk``, ``ctl_first_col``, ``ctl_last_col``,
       ``ctl_first_row``, ``cfg_p1``, ``cfg_p2``) through the buffers that
       layout added, each kept when it leads on to a tile pin

The routed length is the centre-line length of the net's wire segments, vias
not counted. The half-perimeter is that of the box around the centres of
every pin of the net, macro pins and ports included. A net is listed when its
routed length exceeds the ratio times its half-perimeter, and its extra
length is the routed length less the half-perimeter. For each listed net the
report also gives the pin count, the metal layers used, and each tile or
SRAM that its pin box crosses with the wire length over it. Macro outlines
are taken 10 um inside their edges for this, so a macro's own pins do not
count as a crossing. The routed lengths of three listed nets were compared
with the path points of the final DEF: 4,211.9 against 4,211.5 um
(``_08623_``), 4,127.6 against 4,126.5 um (``net10082``) and 393.7 against
393.1 um (``u_rb_up.rb_data[60]``).

Results
-------

.. code-block:: text

   detours: 12859 distinct nets examined, 206 over 2 times their half-perimeter, 233526 um routed beyond their boxes
   detours: 83 of them with a pin box across a tile, 40 of them with no wire over it
   detours: 114 of them with a pin box across an SRAM and no tile, 90 of them with no wire over it
   detours: 9 of them with a pin box across no macro

.. list-table::
   :header-rows: 1

   * - Group
     - Nets examined
     - Over twice
     - Extra length of those (um)
     - Routed length of the group (um)
   * - ``u_rb_left``
     - 3,169
     - 54
     - 58,331
     - 671,979
   * - ``u_rb_up``
     - 3,108
     - 47
     - 59,374
     - 567,816
   * - ``u_rb_upleft``
     - 3,126
     - 50
     - 61,055
     - 581,394
   * - ``u_rb_upright``
     - 3,142
     - 56
     - 55,818
     - 648,329
   * - ``broadcast``
     - 423
     - 0
     - 0
     - 316,072

The group counts add up to 109 more than the 12,859 distinct nets, because
clock nets, shared control nets and scan links join several groups. One
listed net belongs to both ``u_rb_upleft`` and ``u_rb_upright``. No cost
broadcast net is over twice its box. Of the 206 listed nets, 30 are over
four times their box and 67 are routed over 2,000 um.

The ten with the most extra length:

.. list-table::
   :header-rows: 1

   * - Net
     - Group
     - Routed (um)
     - Half-perimeter (um)
     - Ratio
     - Pins
     - Layers
     - Macros crossed, wire over them (um)
   * - ``_08623_``
     - ``u_rb_upleft``
     - 4,211.9
     - 601.3
     - 7.01
     - 2
     - Metal2 to Metal5
     - pin box over ``tile_upleft``, 0
   * - ``_09249_``
     - ``u_rb_up``
     - 4,101.1
     - 608.0
     - 6.75
     - 2
     - Metal2 to Metal5
     - pin box over ``tile_up``, 0
   * - ``net10082``
     - ``u_rb_up``
     - 4,127.6
     - 925.4
     - 4.46
     - 4
     - Metal2 to TopMetal2
     - pin box over ``tile_up``, 0; wire over ``tile_left``, 228
   * - ``u_rb_up.entry_1[63]``
     - ``u_rb_up``
     - 3,173.0
     - 612.4
     - 5.18
     - 3
     - Metal2 to TopMetal1
     - pin box over ``tile_up``, 0; wire over ``tile_upright``, 474
   * - ``_08687_``
     - ``u_rb_upleft``
     - 2,935.4
     - 596.1
     - 4.92
     - 2
     - Metal2 to TopMetal2
     - pin box over ``tile_upleft``, 0; wire over ``tile_upright``, 476
   * - ``_09148_``
     - ``u_rb_up``
     - 2,918.2
     - 649.0
     - 4.50
     - 2
     - Metal2 to Metal5
     - pin box over ``tile_up``, 0
   * - ``_08875_``
     - ``u_rb_upleft``
     - 3,090.1
     - 829.3
     - 3.73
     - 2
     - Metal2 to Metal5
     - pin box over ``rb_upleft.sram_1``, 0
   * - ``_08886_``
     - ``u_rb_upleft``
     - 2,755.7
     - 576.2
     - 4.78
     - 2
     - Metal2 to TopMetal2
     - pin box over ``tile_upleft``, 0; wire over ``tile_upright``, 563
   * - ``net18201``
     - ``u_rb_up``
     - 2,796.2
     - 627.8
     - 4.45
     - 4
     - Metal2 to Metal5
     - pin box over ``tile_up``, 0
   * - ``_08644_``
     - ``u_rb_upleft``
     - 2,759.6
     - 598.2
     - 4.61
     - 2
     - Metal2 to TopMetal1
     - wire over ``tile_left``, 492

Where the detours are
---------------------

The worst nets are the nets across the tiles. Eight of the ten cross the
tile band from the south SRAM row, and not one of the eight has wire over the
tile that its pin box crosses. The router took each of them round the tile,
or over a neighbouring tile on TopMetal1 and TopMetal2. The worst,
``_08623_``, runs from the pair multiplexer ``u_rb_upleft.g_pair[2].u_pair``
at (2,573, 391) um to ``_21509_`` at (2,572, 992) um, and its Metal5 wire
reaches x = 4,171 um, past the east edge of ``u_tile_upright`` at 4,120 um. Of the other two,
``_08875_`` crosses the middle SRAM row, and ``_08644_`` crosses no macro
but runs over ``u_tile_left``.

Counted on the listed nets' drivers (by a scratch script, not by the report),
110 of the 206 are outputs of the pair multiplexers (``g_pair[*].u_pair``)
and 23 more reach scan pins (``SCD``, ``SCE``) alone. The rest are driven
by row-buffer registers (``entry_*``, ``write_high``, ``rb_data``) or by
repair buffers, among them buffers on the SRAMs' address and enable pins.

The closure record (``runs/grade120/02_closure.rst``) names one net of 760 um
routed over 3,968 um, at the step that put the capture flops into regions.
No net of this layout has those figures. The layout signed off as release
1.4 came after the pair multiplexers moved beside the capture flops, and its
net with the most extra length is ``_08623_``, 601 um routed over 4,212 um.

Failure runs
------------

The report stops with a non-zero exit and a message when it cannot run.
``make detours-fault`` runs it on the placed database, on a missing one,
and on a copy of the synthesized database with every instance under
``u_rb_upright`` renamed (``tests/faults/rename_unit.tcl``), and passes only
when all three stop:

.. code-block:: text

   $ make detours-fault DETOURS_PLACED_ODB=$REF14/orfs/results/ihp-sg13g2/hussar_mgm/base/3_place.odb \
         DETOURS_SYNTH_ODB=$REF14/orfs/results/ihp-sg13g2/hussar_mgm/base/1_synth.odb
   rename_unit: renamed 1039 instances under u_rb_upright into /work/main/build/detours/fault/renamed.odb
   placed: exit 1
   detours: ERROR 11537 of 11537 nets have two or more pins and no routed wire, such as u_rb_left.entry_0\[0\], u_rb_left.entry_1\[0\], net12862, so $REF14/orfs/results/ihp-sg13g2/hussar_mgm/base/3_place.odb is not routed
   missing: exit 1
   detours: ERROR no readable database in DETOURS_ODB
   renamed: exit 1
   detours: ERROR no nets matched in group u_rb_upright
   detours-fault: the placed, the missing and the renamed database were caught

The globally routed database (``5_1_grt.odb``) stops in the same way
(12,963 of 12,963 nets without a routed wire). The same rule stops the report
on a routed database with a single open net in the groups, a case that was
not tried.

Limits
------

The ratio says little on very short nets: one clock net of 1.0 um box is
listed at 2.2 um. The box spans the pins' centres, not their edges, and vias
are not counted in the routed length. The report was run on release 1.4's
routed top only, not on a release 1.5 layout. The split of the listed nets by
driver comes from a scratch script and is not part of the report.
