=====================================================================
R36 Release 1.6: revision 5 from a clean checkout
=====================================================================

.. ------------------------------------------------------------------
.. R36_release_1_6_run.rst : release 1.6 built anew and passed through sign-off
.. ------------------------------------------------------------------

A fresh clone of commit b68a28e with an empty build folder built release
1.0's layout, its kit-update ECO and the 130 MHz grade, the synthesized
netlists of revision 5 and the unchanged layouts' views, 4 threads a
tool (22:20 to 22:26 UTC). It then ran ``make REVISION=5 signoff``,
``make REVISION=5 R5_KIT=update signoff`` and ``make GRADE=130
REVISION=5 signoff`` side by side, each of which makes the change, runs
the layout's own checks with their planted faults and then the sign-off
command. The clone has no ``../shared`` beside it, so sign-off's lock
check had nothing to compare there (N/A); it passes in the working
checkout (R35).

1 Rebuilt layouts
=================

Every routed DEF equals the earlier runs' by sha256: R30's for the
unchanged layouts and R35's for revision 5.

=====================================  ================================================================
DEF                                    sha256
=====================================  ================================================================
release 1.0, ``flow/6_final.def``      ``4befa2f6c7b6c436837360aa88f686b030dcb01e5ba8eff87620790a44bcdcf2``
release 1.0 on the update, ECO         ``e80d7d184acbbacab0b337b28f476670b8cff05d04afafa16e6cf0f4924bbcbe``
release 1.1, 130 MHz grade             ``a9170a5d11c25b2cda64c5afbe70b84d83fb242e7232f341ca627e8018d00229``
release 1.6, current kit               ``2343ae4545d6ae607f3b552233cf78cdd06a7848d7eef42a0c70fc1e676b6258``
release 1.6, kit update                ``b1064459e34b1dc3ca949d6ca01544612f47c7b6d9b933a35eca308942a405fb``
release 1.6, 130 MHz grade             ``129995aeccd01841cdfbc703c6f35bb99ce438ca06d222e938c64c75f20a4c95``
=====================================  ================================================================

The change lists equal the committed ones (sign-off's ``rebuilt``
check), and each layout's own checks passed with their planted faults:
the difference (11 of 11), clock report, floorplan and scan rules, scan
flush, four-state reset check, banned cells and read registers where
they apply, views and LEF, worst paths, the crossing query with the
unchanged netlists failing it, the reset-assertion run with its planted
late clock failing it, the window run with the unchanged views failing
it, and the power straps.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS fulmar: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fulmar_eco: 32 passed; not applicable: lock, levels
   SIGNOFF PASS fulmar_130: 31 passed; not applicable: lock, levels, faults

The record check passed 17 of 17 on all three, so every main figure
lies within 2% of R35's. The grade's lane ended at 23:29 UTC in its
sign-off command, killed by the kernel for memory, with three sign-off
runs and a CI run on the machine at once; its own checks had passed. Its
sign-off command was run again in the same clone and build, which
nothing had changed in between, and passed at 23:57 UTC.

3 Release runs
==============

``signoff run --release`` then ran on each configuration in the same
clone and build:

.. code-block:: text

   SIGNOFF PASS fulmar: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fulmar_eco: 32 passed; not applicable: lock, levels
   SIGNOFF PASS fulmar_130: 31 passed; not applicable: lock, levels, faults

in 16 to 20 minutes each, with the record check 17 of 17 on all three. The kit's extra DRC rules are left out of a
release of this size, as the run notes. ``signoff/pending`` holds only
the project's own row of the full pyramid's throughput, which no
sign-off check judges, so it does not enter these verdicts; the miss
stays open in the README.

4 Later commits
===============

Commit 1a0ee71 replaces the ECO scripts of revisions 4 and 5 by one,
``eco/eco_change.tcl``. Rebuilt with it in the working checkout,
revision 4's routed DEF equals R32's and R33's (``3762c2bd...``) and the
three DEFs of revision 5 equal those above.

5 The kit's extra DRC rules
===========================

``make REVISION=5 drc-extra``, with ``R5_KIT=update`` and with
``GRADE=130``, then ran sign-off's DRC check with the kit's extra rules
on the three changed layouts in the working checkout at commit 60783ec,
side by side, in 46 to 48 minutes each:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2738 s   (fulmar)
   PASS  drc          3 of 3 items passed, 2788 s   (fulmar_eco)
   PASS  drc          3 of 3 items passed, 2848 s   (fulmar_130)

Each ran 862 rules and left no marker.
