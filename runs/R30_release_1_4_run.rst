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
started at 18:13 UTC and took 4 h 29 min 1 s, its largest process
9.2 GiB. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact_r2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fulmar_compact_r3: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on all six (revision 3: 18 of 18 items).

The first ``signoff run --release`` on ``fulmar_compact_r3`` started at
22:46 UTC and was stopped after its ``equiv`` group, when the working
session that had started it ended; no group had failed. It was run
again at 23:18 UTC on the same clone and the same ``build/``, which no
step had changed in between, and passed in 28 min 32 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 284 s
   PASS  power        4 of 4 items passed, 991 s
   PASS  rtl          7 of 7 items passed, 1249 s
   PASS  lvs          12 of 12 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=34.07 period_ns=8.696 setup_slack_ns=0.8269 hold_slack_ns=0.11586 ...
   SIGNOFF PASS fulmar_compact_r3: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal R29's: 34.07 mW of workload power, setup +0.827 ns
and hold +0.116 ns, 51,602 synthesized cells.

1 Rebuilt layouts
=================

Every routed DEF that the run rebuilt equals the earlier runs' by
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
does not, since the stream holds the time it was written. Revision 3's
own checks passed with their planted faults (clock report, floorplan,
scan flush, spare cells, SRAM clocks, LEF comparison).

2 Run time
==========

``make signoff`` took 4 h 29 min, against R28's 1 h 43 min for five
configurations, because it also built revision 3 from synthesis to GDS
and signed it off, while CI, a proof and the extra DRC rules shared the
cores for part of the time. The release run has no time from a single
start, since its first try was stopped and repeated.
