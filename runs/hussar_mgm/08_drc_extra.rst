The kit's extra DRC rules on the released top
=============================================

Sign-off leaves the kit's extra DRC rules out of a release of a design over
10,000 cells, and the top's whole runs leave them out for their length
(``[decks] extra_rules = false`` in ``signoff/hussar_mgm.toml``). They were
run once on their own, on the released 1.0 top in the clean clone of
``9dab872``, with the configuration ``signoff/hussar_mgm_drc.toml`` (the
top's limits, files and macros, ``patience = 20``)::

   signoff run signoff/hussar_mgm_drc.toml --only drc --out build/signoff/top_drc_extra

The tile's GDS and the SRAMs were taken as sign-off takes them: the kit's
SRAMs as black boxes, and the tile, which passed its own run with these
rules, with its wires but without its via cells.

Parts and results
-----------------

Sign-off splits the extra rules into six decks, each on one core and four at
a time, and also runs the main rules.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - ``extra1``
     - LU.a
     - 9,554 s
     - 0
   * - ``extra2``
     - LU.d
     - 3,881 s
     - 0
   * - ``extra3``
     - LU.d1
     - 3,328 s
     - 0
   * - ``extra5``
     - 88 rules of metal area, enclosure, slots and fill
     - 1,446 s
     - 4, all M4.d
   * - ``extra4``
     - LU.c, LU.c1
     - over 16,000 s, not ended
     - not known
   * - ``extra0``
     - 179 rules of the front end (Activ, Cont, gate, fill and more)
     - over 11,500 s, stopped for memory; started again
     - not known

The run did not end by itself. At 3 h 12 min the kernel stopped ``extra0``
for memory, while the release run of release 1.1 checked its own DRC and
LVS beside it, and sign-off's driver of this run, with its main-rule decks,
was then stopped to keep that release run alive. The main rules had passed
on the same GDS in the top's release run (``06_signoff.rst``).
``extra4`` was left running alone, and ``extra0`` was started again alone
with the command line that sign-off had written for it (``extra0.log.cmd``),
on the same checked GDS. Neither had ended when this record was first
written, at 4 h 28 min and 1 h 7 min of running. Both were then stopped
unfinished when the machine that ran them was shut down, so the deck has not
finished on the top and stands in ``signoff/pending``.

The M4.d markers
----------------

The four M4.d markers (minimum Metal4 area, 0.144 um2) lie one in each tile,
at the same place, 2.8 um inside its north edge:

.. code-block:: text

   'M4.d' ['polygon: (2134.94,949.1;2134.94,949.765;2135.14,949.765;2135.14,949.1)']
   'M4.d' ['polygon: (1331.42,949.1;1331.42,949.765;1331.62,949.765;1331.62,949.1)']
   'M4.d' ['polygon: (3741.98,949.1;3741.98,949.765;3742.18,949.765;3742.18,949.1)']
   'M4.d' ['polygon: (2938.46,949.1;2938.46,949.765;2938.66,949.765;2938.66,949.1)']

Each is a short Metal4 jog of the tile between a Via3 and a Via4. In the
tile's GDS the Via4's Metal4 enclosure extends the jog, and the merged shape
measures 0.1449 um2. Sign-off's checked copy of the top keeps the tile's
wires but not its via cells, so the jog measures 0.1330 um2 there. The tile's
own run with these rules passed on its GDS. The project's check
``tests/drc/area_markers.py`` measures each marker again on the top's merged
GDS, where the tiles are drawn whole:

.. code-block:: text

   area: 4 markers of M4.d, limit 0.144 um2, in .../top_drc_extra/drc/extra5.lyrdb
   area: pass marker at (2134.940, 949.100): merged polygon 0.1449 um2
   area: pass marker at (1331.420, 949.100): merged polygon 0.1449 um2
   area: pass marker at (3741.980, 949.100): merged polygon 0.1449 um2
   area: pass marker at (2938.460, 949.100): merged polygon 0.1449 um2
   area: 4 passed, 0 failed

On sign-off's checked copy the same check fails, as it must::

   area: FAIL marker at (2938.460, 949.100): merged polygon 0.1330 um2
   area: 0 passed, 4 failed

The markers come from the checked copy, not from the flow, so nothing was
changed in the flow. They stand in ``signoff/pending`` as a fault of the
command, with this check in their place.

The release 1.1 top
-------------------

The extra rules were run again on the patched top of release 1.1, with sign-off
1.6d on a new machine, in the working tree at ``2b16fdf`` with the layout
rebuilt by ``make layout`` and ``make eco-layout``::

   signoff run signoff/hussar_mgm_drc.toml --only drc -D layout=build/eco/final --out build/signoff/top_drc_extra_eco

The first two tries ran beside whole sign-off runs of the tile and of the
1.0 top. A guard stopped them at 11:50 and 13:16, after 3 and 46 minutes of
the decks, when free memory fell below 5 and 4 GB, so that the whole runs
could go on. The third try ran alone from 14:04. Its decks started at 14:20,
after sign-off had held the GDS to the database and written its checked
copy.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - ``extra2``
     - LU.d
     - 1,767 s
     - 0
   * - ``extra3``
     - LU.d1
     - 1,802 s
     - 0
   * - ``extra5``
     - 88 rules of metal area, enclosure, slots and fill
     - 810 s
     - 4, all M4.d
   * - ``extra1``
     - LU.a
     - 5,037 s
     - 0
   * - ``extra4``
     - LU.c, LU.c1
     - over 6,800 s, not ended
     - not known
   * - ``extra0``
     - 179 rules of the front end
     - over 6,800 s, not ended
     - not known

.. code-block:: text

   Rule LU.a: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 5037.18 seconds
   Rule LU.d: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1766.6 seconds
   Rule LU.d1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1801.97 seconds
   Rule M4.d: 4 error(s)
   Number of DRC errors for maximum rule set: 4
   KLayout DRC run for maximum ruleSet completed in 809.96 seconds

The four M4.d markers are the same four, at the same places, as on the 1.0
top. The fault of sign-off's checked copy thus still stands in this version
of the command, and the project's check gives the same lines on the patched
top's GDS, and fails on the checked copy::

   make drc-area-markers DRC_AREA_GDS=build/eco/final/hussar_mgm.gds \
       DRC_AREA_REPORT=build/signoff/top_drc_extra_eco/drc/extra5.lyrdb
   area: 4 markers of M4.d, limit 0.144 um2, in build/signoff/top_drc_extra_eco/drc/extra5.lyrdb
   area: pass marker at (2134.940, 949.100): merged polygon 0.1449 um2
   area: pass marker at (1331.420, 949.100): merged polygon 0.1449 um2
   area: pass marker at (3741.980, 949.100): merged polygon 0.1449 um2
   area: pass marker at (2938.460, 949.100): merged polygon 0.1449 um2
   area: 4 passed, 0 failed

   (the same on build/signoff/top_drc_extra_eco/drc/checked.gds)
   area: FAIL marker at (2938.460, 949.100): merged polygon 0.1330 um2
   area: 0 passed, 4 failed

This record was written at 16:15, while the run went on. By then LU.a, LU.d,
LU.d1 and the metal deck had ended, and so had the main rules' front-end and
back-end parts, with no marker. ``extra0`` and ``extra4`` had run for
1 h 54 min. The ``extra0`` and ``extra4`` processes of the second try had
not stopped when the guard stopped their driver at 13:16. They went on,
alone, on that try's checked copy of the same GDS, and had run for
3 h 44 min without ending.

The release 1.3 top
-------------------

The extra rules were run on the patched top of release 1.3, in the working
tree at ``1590f0a`` to ``e8cf90a`` (documents only between them), with the
layout rebuilt by ``make layout`` and ``make eco-layout``::

   signoff run signoff/hussar_mgm_drc.toml --only drc -D layout=build/eco/final --out build/signoff/top_drc_extra_eco13b

A first try (``top_drc_extra_eco13``) ran beside the ECO's recording run. It
ended LU.d and the metal deck, with the same results as below, and was then
stopped by the project's memory guard when the recording run's own DRC and
LVS came, so that the recording run could go on. Its LU.c, LU.c1 and
front-end decks had been stopped by hand after 10 minutes to save memory,
because they have never ended on the top. The second try ran alone from
02:11, and its decks started at 02:23.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - ``extra2``
     - LU.d
     - 1,328 s
     - 0
   * - ``extra3``
     - LU.d1
     - 1,137 s
     - 0
   * - ``extra5``
     - 88 rules of metal area, enclosure, slots and fill
     - 571 s
     - 8: 6 of M4.d and 2 of M3.d
   * - ``extra1``
     - LU.a
     - 3,672 s
     - 0
   * - ``extra4``
     - LU.c, LU.c1
     - over 4,700 s, not ended
     - not known
   * - ``extra0``
     - 179 rules of the front end
     - over 4,700 s, not ended
     - not known

The run was stopped at 03:41, once LU.a had ended, with ``extra0`` and
``extra4`` at 1 h 18 min. The main rules of this run were stopped with them.
They passed on the same GDS in the release run's DRC check
(``runs/release/04_release.rst``).

.. code-block:: text

   Rule LU.d: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1327.69 seconds
   Rule LU.d1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1136.62 seconds
   Rule M3.d: 2 error(s)
   Rule M4.d: 6 error(s)
   Number of DRC errors for maximum rule set: 8
   KLayout DRC run for maximum ruleSet completed in 570.68 seconds
   Rule LU.a: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 3671.59 seconds

All eight markers lie inside the tiles, at their north edge (y 949.1 to
951.8 um), and none near the ECO's wires (x 2548.8 to 2772.5, y 1188.6 to
1218.4 um). Release 1.2 re-implemented the tile, so its vias stand
elsewhere than in release 1.0's, and the markers moved with them. Each is a
Metal3 or Metal4 shape that sign-off's checked copy of the top leaves without
the tile's via cells. Measured on the delivered GDS, with the vias, every one
passes the rule, and on the checked copy every one fails::

   make drc-area-markers DRC_AREA_GDS=build/eco/final/hussar_mgm.gds DRC_AREA_RULE=M4.d \
       DRC_AREA_LAYER=50/0 DRC_AREA_REPORT=build/signoff/top_drc_extra_eco13b/drc/extra5.lyrdb
   area: pass marker at (2290.935, 949.100): merged polygon 0.1449 um2
   area: pass marker at (2277.060, 950.105): merged polygon 0.1449 um2
   ...
   area: 6 passed, 0 failed
   (M3.d, layer 30/0)
   area: pass marker at (3808.365, 951.620): merged polygon 0.1449 um2
   area: pass marker at (3265.965, 951.620): merged polygon 0.1449 um2
   area: 2 passed, 0 failed

   (the same on build/signoff/top_drc_extra_eco13b/drc/checked.gds)
   area: 0 passed, 6 failed     (M4.d, down to 0.1359 um2)
   area: 0 passed, 2 failed     (M3.d, 0.1040 um2)

The M3.d markers are new with the release 1.2 tile and have the same cause,
so they get a ``tool:`` row of their own beside the M4.d row in
``signoff/pending``, with this check in their place.

What was not run
----------------

LU.c and LU.c1 (``extra4``) and the 179 front-end rules (``extra0``) have
not ended on any top. They ran over 4.5 h on the first machine, 3 h 44 min on
the second, and 1 h 18 min on the release 1.3 top, on one core each. The
deck therefore stays in ``signoff/pending``. The main rules and the other
four decks are clean on the release 1.1 and 1.3 tops apart from the area
markers above, which measure within the rules on the delivered GDS.

The release 1.5 top
-------------------

The same configuration ran on the release 1.5 top, built by ``make layout``
in the main working tree with the DEF of the release run (SHA-256
``a0c02d6d4b3ef86c...``), alone on the machine, started at 18:16 UTC, after
the release run and not within the first hour of that working session::

   signoff run signoff/hussar_mgm_drc.toml --only drc --out build/signoff/top_drc_extra15

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - ``extra1``
     - LU.a
     - 1,500 s
     - 0
   * - ``extra2``
     - LU.d
     - 593 s
     - 0
   * - ``extra3``
     - LU.d1
     - 614 s
     - 0
   * - ``extra5``
     - 88 rules of metal area, enclosure, slots and fill
     - 397 s
     - 0
   * - main rules (front, back, wells)
     -
     - ended by 19:02
     - 0
   * - ``extra4``
     - LU.c, LU.c1
     - 2 h 31 min, not ended (stopped at 20:55)
     - not known
   * - ``extra0``
     - 179 front-end rules
     - 2 h 31 min, not ended (stopped at 20:55)
     - not known

The smaller die and its 2.0 mm2 of fill, against 4.7 mm2, took LU.a from
3,672 s on the release 1.3 top to 1,500 s. The metal deck gave no marker:
M3.d and M4.d report 0 errors, so the Metal3 and Metal4 shapes at the tiles'
north edge that measured under the area rule on sign-off's checked copy of
the release 1.3 top are not seen on this top, whose tile is release 1.4's.
Their two ``tool:`` rows were taken out of ``signoff/pending``, since no
marker is left to hold them; ``make drc-area-markers`` had nothing to
measure.

LU.c and LU.c1 and the 179 front-end rules had not ended after 2 h 31 min
on one core each, and the run was stopped so that the work could be
recorded. The deck stays in ``signoff/pending`` with these times. A run
started early in a working session, with the whole session for these two
decks, has not been made on this top.

The release 1.6 top
-------------------

The same configuration ran on the release 1.6 top, built by ``make layout``
in the main working tree with the DEF of the release run (SHA-256
``607fcc1592288513...``), started at 06:26 UTC in the second hour of the
working session. A clean-clone CI run and short checks ran beside it in its
first 15 minutes, and nothing heavy after that::

   signoff run signoff/hussar_mgm_drc.toml --only drc --out build/signoff/top_drc_extra16

Every deck ended, for the first time on a top, and none gave a marker:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - ``extra1``
     - LU.a
     - 894 s
     - 0
   * - ``extra2``
     - LU.d
     - 379 s
     - 0
   * - ``extra3``
     - LU.d1
     - 365 s
     - 0
   * - ``extra5``
     - 88 rules of metal area, enclosure, slots and fill
     - 227 s
     - 0
   * - main rules (front, wells, back)
     -
     - ended by 06:54
     - 0
   * - ``extra0``
     - 179 front-end rules
     - 5,423 s
     - 0
   * - ``extra4``
     - LU.c, LU.c1
     - 9,243 s
     - 0

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 9243.09 seconds
   FAIL  drc          3 of 4 items passed, 9551 s
           fail pending/*: nothing fails under the pending row hussar_mgm_drc:drc: remove the row
   SIGNOFF FAIL hussar_mgm_drc (not signed off): 0 passed; failed: drc; ...

The run's one failure is the pending row itself, which sign-off asks to be
removed once nothing fails under it. The row was taken out of
``signoff/pending``. A second run with the row removed, which would take
about 2 h 40 min again, was not made, so this configuration has no SIGNOFF
PASS line of its own; its three decks' items all passed in the run above.
LU.c with LU.c1 took 2 h 34 min, a few minutes more than release 1.5's run
was given before it was stopped. The front-end deck took 1 h 30 min here,
against more than 2 h 31 min on release 1.5's top; the cause of that
difference was not looked into.
