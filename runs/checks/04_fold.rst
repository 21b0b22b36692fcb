Fold of release 1.1 into the sources
====================================

Release 1.1 was made as patches on the release 1.0 sources (``eco/``). For
release 1.2 the three patches are applied to ``rtl/``, ``model/`` and
``tb/``, the cases are generated again from the patched model, and the
bench's twelfth run (``+test=outside``) is added to ``design.json`` and
``designs/mgm_tile.json``. The patch files and the ECO's sign-off
configuration are removed from main. Both remain at commit ``20476c2``.

``tests/fold/compare.sh`` checks out release 1.1 (``20476c2``) in a
worktree, runs that commit's ``eco/apply.sh`` to make its patched copy, and
compares ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` with the folded
sources, file by file, in both directions. On the folded tree::

    fold: patched copy of 20476c2 in build/fold/patched
    fold: rtl 18 of 18 files equal
    fold: model 4 of 4 files equal
    fold: tb 3 of 3 files equal
    fold: tests/cases 36 of 36 files equal
    fold: PASS

With one line appended to ``rtl/mgm_sync.sv`` the script ends with
``fold: FAIL``, as it must.

Release 1.2's power changes alter the RTL, so the script now takes ``rtl/``
from the fold commit (``FOLD``, ``1ae235a``) and ``model/``, ``tb/`` and
``tests/cases/`` from the working tree, which keeps them. On the release 1.2
tree it passes with the same counts, and with one line appended to a case
file it ends with ``fold: tests/cases FAIL, 1 of 36 files differ``. The
equivalence of the changed RTL with the fold commit is
``runs/checks/05_rtl_equivalence.rst``.

The locked copies of the testbench, its models, the cases and the tile's
testbench then compare equal to the project's (``signoff lock``)::

    pass files: 0 of 42 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

A run of ``lock``, ``design``, ``bench`` and ``coverage`` on the folded top
passed (16 of 16 bench items, 12 runs).
