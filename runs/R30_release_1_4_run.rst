====================================================
R30 Release 1.4 run
====================================================

.. ------------------------------------------------------------------
.. R30_release_1_4_run.rst : make signoff of all six, and --release
.. ------------------------------------------------------------------

A fresh clone of commit 83d149b (RTL e011a2b, revision 2's patches in
``eco/r2`` and revision 3's in ``eco/r3``), with an empty ``build/``
linked to a cache folder, ran ``make signoff`` with no other step, and
then ``signoff run --release`` on ``fulmar_compact_r3``. The machine has
15 cores and 48 GB, and every tool ran with 8 threads; CI, a proof and
the extra DRC rules ran beside it for part of the time. ``make signoff``
started at 18:13 UTC. The verdicts so far were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact_r2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fulmar_compact_r3: 31 passed; not applicable: rebuilt, levels, faults

for the configurations signed off when this record was written. The run
had not ended then: revision 3's sign-off and the release run on
``fulmar_compact_r3`` were still to come. The
record check of the first five passed (revision 2: 18 of 18 items).

1 Rebuilt layouts
=================

Every routed DEF that the run has rebuilt equals the earlier runs' by
sha256, R28's for releases 1.0 to 1.3 and R29's for revision 3:

=====================================  ================================================================
DEF                                    sha256
=====================================  ================================================================
release 1.0, ``flow/6_final.def``      ``4befa2f6c7b6c436837360aa88f686b030dcb01e5ba8eff87620790a44bcdcf2``
release 1.0 on the update, ECO         ``e80d7d184acbbacab0b337b28f476670b8cff05d04afafa16e6cf0f4924bbcbe``
release 1.1, 130 MHz grade             ``a9170a5d11c25b2cda64c5afbe70b84d83fb242e7232f341ca627e8018d00229``
release 1.2, compact derivative        ``a2c26bffeae38494bd1c4ed90282c6594a1d6a8224001cafb67f537b2c136dd4``
release 1.3, revision 2                ``967b0840b545001b3dd705a34eef5e6bc999831fa2b2493b5ace21f79a21cdf5``
release 1.4, revision 3                ``2154f171b69b9c1b6ee413ba0daf836e6e0da9f7fba339b12d2ad9d3cad97368``
=====================================  ================================================================

Revision 3's LEF equals R29's by sha256 (``17537cd4...``); its GDS
does not, since the stream holds the time it was written. In R30 its
own checks passed with their planted faults (clock report, floorplan,
scan flush, spare cells, SRAM clocks, LEF comparison), and its sign-off
printed SIGNOFF PASS with 31 checks at 22:46 UTC, its record check 18 of
18 items. The release run on ``fulmar_compact_r3`` had not ended when
this record was written.
