=====================================================================
R33 Release 1.5: clean make signoff of all seven and --release
=====================================================================

.. ------------------------------------------------------------------
.. R33_release_1_5_run.rst : release run of revision 4
.. ------------------------------------------------------------------

The run took a fresh clone of commit 28324e2 into a folder of its own,
with an empty build/, and ran ``make signoff`` (8 threads a tool) and
then ``signoff run signoff/fulmar_compact_r4.toml --release``. It was
the first run of ``make signoff`` in lanes: release 1.0's layout first,
then four lanes side by side (release 1.0 with its kit update, the 130
MHz grade, the compact derivative with revision 2, and revisions 3 and
4).

1 The lane that was killed
==========================

With four sign-off runs side by side the machine's 47 GiB ran out, and
the kernel killed the 130 MHz grade's sign-off process after its timing
groups had passed:

.. code-block:: text

   Out of memory: Killed process 21124 (python3) total-vm:13865992kB, anon-rss:8513568kB
   make[2]: *** [Makefile:633: signoff] Killed
   lane 130 exit 2 at 09:21:38:

The other three lanes went on. Once two of them had finished their
first sign-off, ``make GRADE=130 signoff`` ran again in the same clone
and build folder, where nothing had changed the grade's inputs. Since
then ``make signoff`` runs three lanes at a time (commit 7a9d016); a
three-lane stretch of this run peaked at 39 GiB.

2 Verdicts
==========

The table gives each configuration's verdict in the run. ``make
signoff`` took 2 h 35 min of wall time and ended with exit 2, from the
killed lane alone; its largest process used 9.1 GiB.

==========================  ===================================================  ==============
Configuration               Verdict                                              Lane
==========================  ===================================================  ==============
fulmar                      SIGNOFF PASS, 30 checks                              release
fulmar_eco                  SIGNOFF PASS, 32 checks                              release
fulmar_130                  killed for memory; SIGNOFF PASS, 31 checks, rerun    130
fulmar_compact              SIGNOFF PASS, 31 checks                              compact
fulmar_compact_r2           SIGNOFF PASS, 32 checks                              compact
fulmar_compact_r3           SIGNOFF PASS, 31 checks                              revisions
fulmar_compact_r4           SIGNOFF PASS, 32 checks (record compared, 16 of 16)  revisions
==========================  ===================================================  ==============

Revision 4's own checks passed in the lane with their planted faults, as
in R32: the crossing query (2 listed crossings; revision 3's netlists
fail), the reset-assertion run at three corners with its planted late
clock, the window run (only first stages; revision 3's views fail), the
clock report, floorplan and scan rules, the scan flush, the four-state
check, banned cells, spares, the SRAM clock query, the views and the
LEF comparison with release 1.4. Its figures equal R32's: 34.04 mW,
setup +0.827 ns, hold +0.116 ns.

``signoff run signoff/fulmar_compact_r4.toml --release`` then printed
``SIGNOFF PASS fulmar_compact_r4: 32 passed; not applicable: levels,
faults`` in 33 min 22 s, with the record check passing 18 of 18. It
started while revision 4's lane was in its own sign-off run, with an
output folder of its own.

3 Rebuilt layouts
=================

Every routed DEF of releases 1.0 to 1.4 equals R30's by sha256, and
revision 4's equals R32's:

=====================================  ================================================================
DEF                                    sha256
=====================================  ================================================================
release 1.0, ``flow/6_final.def``      ``4befa2f6c7b6c436837360aa88f686b030dcb01e5ba8eff87620790a44bcdcf2``
release 1.0 on the update, ECO         ``e80d7d184acbbacab0b337b28f476670b8cff05d04afafa16e6cf0f4924bbcbe``
release 1.1, 130 MHz grade             ``a9170a5d11c25b2cda64c5afbe70b84d83fb242e7232f341ca627e8018d00229``
release 1.2, compact derivative        ``a2c26bffeae38494bd1c4ed90282c6594a1d6a8224001cafb67f537b2c136dd4``
release 1.3, revision 2                ``967b0840b545001b3dd705a34eef5e6bc999831fa2b2493b5ace21f79a21cdf5``
release 1.4, revision 3                ``2154f171b69b9c1b6ee413ba0daf836e6e0da9f7fba339b12d2ad9d3cad97368``
release 1.5, revision 4                ``3762c2bdd7561bee4a570906f7f7c533948033f702a44e8c7b60186cc896ad7a``
=====================================  ================================================================

4 Revision 4's release run
==========================

The groups of ``signoff run signoff/fulmar_compact_r4.toml --release``,
in the order they ended:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  placement    3 of 3 items passed, 107 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  antenna      1 of 1 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  corners      15 of 15 items passed, 301 s
   PASS  crossings    4 of 4 items passed, 303 s
   PASS  slack        39 of 39 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  macros       15 of 15 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  exceptions   3 of 3 items passed, 505 s
   PASS  constrained  19 of 19 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 507 s
   PASS  sdc          23 of 23 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  frozen       6 of 6 items passed, 750 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  power        4 of 4 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  routing      6 of 6 items passed, 1581 s
   PASS  lvs          12 of 12 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fulmar_compact_r4: 32 passed; not applicable: levels, faults

