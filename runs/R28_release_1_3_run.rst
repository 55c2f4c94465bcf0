==========================================
R28 Release 1.3 run
==========================================

.. ------------------------------------------------------------------
.. R28_release_1_3_run.rst : make signoff of all five, and --release
.. ------------------------------------------------------------------

A fresh clone of commit 8121579 (RTL e011a2b, revision 2's patches in
``eco/r2``), with an empty ``build/`` linked to a cache folder, ran
``make signoff`` with no other step, and then ``signoff run --release``
on ``fulmar_compact_r2`` into a folder of its own. The machine has 15
cores and 48 GB, and every tool ran with 8 threads. ``make signoff``
took 1 h 43 min 29 s, its largest process 9.0 GiB. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact_r2: 32 passed; not applicable: levels, faults

and the release run, in 17 min 9 s, gave::

    release fulmar_compact_r2: SIGNOFF PASS fulmar_compact_r2: 32 passed; not applicable: levels, faults

1 The first try
===============

The first release run, at 223a6b4, signed off the first four
configurations in 89 min with the same verdicts, and then stopped::

    make[1]: *** No rule to make target '/7_eco.gds', needed by 'signoff'.  Stop.

The Makefile set revision 2's folder names after the sign-off target
that names its GDS, and make expands a target's prerequisites where it
reads them. The names now stand at the top of the Makefile (8121579),
and ``make REVISION=2 signoff`` was run once in the working tree before
this run ended (SIGNOFF PASS, 32 passed).

2 Rebuilt layouts
=================

Every routed DEF that the run rebuilt equals R25's by sha256, so
releases 1.0, 1.1 and 1.2 are built bit for bit as before:

=====================================  ================================================================
DEF                                    sha256, R25 and R28
=====================================  ================================================================
release 1.0, ``flow/6_final.def``      ``4befa2f6c7b6c436837360aa88f686b030dcb01e5ba8eff87620790a44bcdcf2``
release 1.0 on the update, ECO         ``e80d7d184acbbacab0b337b28f476670b8cff05d04afafa16e6cf0f4924bbcbe``
release 1.1, 130 MHz grade             ``a9170a5d11c25b2cda64c5afbe70b84d83fb242e7232f341ca627e8018d00229``
release 1.2, compact derivative        ``a2c26bffeae38494bd1c4ed90282c6594a1d6a8224001cafb67f537b2c136dd4``
=====================================  ================================================================

The derivative's routed netlist is also R25's. Revision 2's routed DEF
(``967b0840...``) and change list equal those of R27's build, and the
record check found no figure of the five configurations moved (17 of
17 items for each of the first three, 18 of 18 for the other two).

3 Revision 2's checks
=====================

In ``make REVISION=2 signoff`` the ECO stage repeated R27 (48 pin
changes, 8 spare cells, 68,655 nets held, one round that released 5
nets, 28 nets changed), and every project check passed, each self-test
failing on its planted faults: the read registers (256, worst 17.6 um),
the clock report at three corners (below) and its test, the floorplan
and scan rules with the utilization band, the scan flush of eight
chains of 1,258, the banned count (0), the spare cells (64 of 64 groups,
704 cells, 8 used as the change list gives), the views' read-back, the
LEF against release 1.2's (268 pins, equal up to their order), the
worst paths and the power feeds (27 VDD, 28 VSS straps).

.. code-block:: text

   clk      slow      10147     1.576     1.700     1.812     0.236  pass
   clk_cfg  slow        572     1.715     1.725     1.745     0.030  pass
   clk      typical   10147     0.964     1.041     1.108     0.145  pass
   clk_cfg  typical     572     1.057     1.064     1.075     0.018  pass
   clk      fast      10147     0.622     0.671     0.720     0.099  pass
   clk_cfg  fast        572     0.706     0.710     0.717     0.011  pass

Sign-off of ``fulmar_compact_r2``: setup +1.016 ns, hold +0.122 ns,
``shift`` setup +2.619 ns, IR drop 0.096%, 59.207 mW, no DRC marker,
LVS clean, no router violation, cells added, removed, resized and moved
0, nets rerouted 28, and the frozen check's 13 items passed. The reset
window is that of R27 (slow corner, 4.120 to 0.250 ns before the
``clk_cfg`` edge; release 1.2, 3.104 to 0.211 ns).

4 Not run
=========

The kit's extra DRC rules were not run on revision 2, and
``make REVISION=2 r2-mutants`` and ``r2-picture`` are not part of
``make signoff``; both ran in R27.
