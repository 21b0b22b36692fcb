Tile sign-off run
=================

This was the first whole sign-off run of ``mgm_tile``, every mode at every
corner, on the routed tile of ``01_routed.rst`` rebuilt from a clean build
folder with ``make tile-ci tile-layout`` at four threads. It passed every
check and wrote the tile's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PASS mgm_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The run took 13 minutes. The bench check ran the top's testbench and judged
the tile where it stands, in all four instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, function mode
     - 1.209 ns
   * - Hold slack, fast corner
     - 0.046 ns
   * - Setup slack, shift mode, slow corner
     - 31.409 ns
   * - Clock latency and skew
     - 1.397 ns and 0.092 ns
   * - Die and core
     - 773.76 x 495.18 um, 764.16 x 480.06 um
   * - Cells after synthesis, placed cells
     - 11,370 and 13,749
   * - Utilization after routing
     - 64.1%
   * - Wire length
     - 748,567 um
   * - Power, workload run
     - 12.90 mW
   * - Static IR drop
     - 0.104% (limit 1.5%)
   * - Lines and branches covered
     - 100% and 100%
   * - Mutants caught, all and control
     - 100% and 85%
   * - Register-file read paths on the routed tile, worst slack and longest
       net (``make tile-regfile-routed``, extracted wires)
     - 1.884 ns and 640.6 um

Three control mutants survived and the check still passed: ``kind``
inverted, ``stage_b_valid`` stuck at 1 in the minimum register's enable, and
``cost_valid_in`` never reset. The last two were answered by stronger runs
afterwards (``runs/bench/02_tile_mutants.rst``).

Second run, from a clean clone
------------------------------

The tile was built again with ``make layout`` in a clean clone at commit
``968cf54``, after the stronger testbench runs of ``runs/bench/``, and a
second whole run passed with the same layout figures. The record check held
its 17 figures to ``runs/signoff.csv``, and the mutant check left only
``kind`` inverted among the control survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 181 s
           note: survivor 97 (control): rtl/mgm_tile.sv:109: kind inverted
   PASS  drc          3 of 3 items passed, 561 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mgm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The lock check was not applicable in the clone, which has no lock folder
beside it.

Not checked
-----------

Metal density was not checked by the decks in this run. The tile's views for
the top (LEF and one Liberty view a corner) are not judged by this run;
the top's run reads them.
