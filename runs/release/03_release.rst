Release 1.2 run
===============

Release 1.2 is made by one uninterrupted run of::

   make signoff SIGNOFF_FLAGS=--release

in a clean clone placed beside the project's locked folder, so that
sign-off's lock check compares the project with it, followed by ``make
handoff`` and ``make handoff-readback``. ``make signoff`` builds the tile and
the top from the RTL to GDS, keeps sign-off's extraction of both levels,
runs a whole release run of each, and runs the project's own checks, with
the stricter antenna deck on the top's GDS beside the top's release run.

First run, commit 9eea634
-------------------------

The first run started at 19:42 and ended at 21:03 (4,851 s for ``make
signoff``), with exit code 2. The tile passed, every own check passed, and
the top failed on the record check alone:

.. code-block:: text

   SIGNOFF PASS mgm_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 6.4103e+05, recorded as 6.2737e+05 (within 1.25e+04)
   SIGNOFF FAIL hussar_mgm (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The recording runs before the release had renewed the top's figures from
the bench, size, design, slack, power, routing, exceptions and constrained
checks, but the top's cell area comes from the placement check, which was
not among them, so ``runs/signoff.csv`` still held release 1.1's 627,374
um2. A recording run of the size and placement checks on the same layout
wrote 641,029 um2 (commit ``2a57f5d``), and the release was run again from a
new clean clone of that commit. Both runs build the same layouts: the
tile's DEF and both levels' netlists of the first run equal those of the
working tree, byte for byte below their headers.

Second run, commit 2a57f5d
--------------------------

The second run started at 21:15.
