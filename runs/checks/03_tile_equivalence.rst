Equivalence of the released tile's placement
============================================

The equivalence check of the placed tile had no committed result. Both of
its targets were run once on the released tile, in the clone of the release
(``../release/01_release.rst``), whose ``build/mgm_tile/3_place.odb`` is the
placement that the released tile was routed from. Make was given ``-o`` with
the full path of that database, so that it took the placement as built and
laid nothing out again::

   make -o $PWD/build/mgm_tile/3_place.odb tile-equivalence
   make -o $PWD/build/mgm_tile/3_place.odb tile-equivalence-fault

``tools/equivalence.sh`` writes the netlist of the placement, after the scan
swap and stitch, and a reference from the tile's RTL. It takes ``scan_out``
off both sides and holds ``scan_en`` at 0. The fault run changes the first
``sg13g2_nand2_1`` of the netlist into an ``sg13g2_nor2_1`` and passes only
if the check finds a difference.

.. code-block:: text

   equivalence: writing the netlist of /var/cache/release3/build/mgm_tile/3_place.odb
   equivalence: writing the reference
   equivalence: proving
   equivalence: exit 0

   equivalence: changed _09452_ from nand2 to nor2
   equivalence: exit 1
   equivalence: the changed gate was found

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Compared
     - Time
   * - ``tile-equivalence``
     - equivalent, pass
     - 148 of 148 compare points, 0 differences
     - 2.0 s (proof 1.4 s)
   * - ``tile-equivalence-fault``
     - not equivalent, pass
     - first difference at ``agg_data[13]``, in a trace of 16 clock cycles
     - 2.8 s (proof 2.4 s)

The counts come from ``report.json`` in ``build/mgm_tile/equivalence/`` and
``equivalence_fault/``. The 148 compare points of the reference are the 97
outputs left after ``scan_out`` is taken off and 51 register inputs. Each side
holds 1,934 storage elements, the tile's 1,917 flops and the latches of its
17 clock gates. The fault run names the output that differs, not the gate
that was changed.

What was not checked
--------------------

* The routed tile. Clock-tree buffers, hold buffers, antenna diodes and the
  resizing after placement are not in this netlist. The tile's release run
  proved its final netlist equal to the synthesized one and that equal to the
  RTL, 1,917 of 1,917 registers in each (``equiv`` and ``rtl`` checks in
  ``build/signoff/mgm_tile/report.json``).
* Shift mode. ``scan_en`` was held at 0, and ``scan_out`` was compared on
  neither side. The chains are checked by the scan shift run of
  ``02_closure_checks.rst``.
* Register pairing and reset. Registers were matched by behaviour, not one
  to one by name, and the claim is one way: every power-up state of the
  netlist acts as some power-up state of the RTL. The reference is the RTL
  as word-level operators, not a gate netlist.
* The top. Only the tile has this check.
