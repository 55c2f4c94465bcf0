==========================================
R17 Release 1.0 run
==========================================

.. ------------------------------------------------------------------
.. R17_release_run.rst : make signoff and --release at the release commit
.. ------------------------------------------------------------------

A fresh clone of commit 64a79fc (RTL e011a2b), with an empty ``build/``
linked to a cache folder, ran ``make signoff`` with no other step, and
then ``signoff run --release`` on both configurations into folders of
their own. The machine has 15 cores and 48 GB, and every tool ran with 8
threads. The CI command ran beside it in another clone for its first
five minutes. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels

    release fulmar:     SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release fulmar_eco: SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels

The record check compared every figure with ``runs/signoff.csv`` and
found none moved (17 of 17 items on each configuration), so the run was
not recorded again. The rebuild repeated the layouts of R10, R12 and
R13 exactly: the same cell counts, slacks, wire length, drop and power.
Since R13 the release has gained the generated power feeds, the DRC rule
set by variable, the worst-path tables and the bench case ``narrow``.

1 Wall time
===========

The table below gives each part's wall time, from the time stamps of
the run's log. Memory in use on the machine peaked at 18.0 GiB during
``make signoff`` and at 17.9 GiB during the release runs.

=============================================================  ==========
Part                                                           Wall time
=============================================================  ==========
synthesis through GDS of the current kit's layout              1 min 9 s
own checks of the current kit, with planted faults             1 min 20 s
views of the current kit, read back, with planted faults       27 s
worst paths of the current kit                                 45 s
sign-off of the current kit                                    12 min 24 s
ECO, its GDS and own checks, with planted faults               1 min 43 s
views of the kit update, read back, with planted faults        26 s
worst paths of the kit update                                  45 s
sign-off of the kit update                                     13 min 2 s
``make signoff`` in all                                        32 min 7 s
release run of the current kit                                 11 min 47 s
release run of the kit update                                  12 min 19 s
=============================================================  ==========

2 Figures
=========

Both releases are timed in both modes at three corners, with the kit
update's corners extracted at 10% more capacitance on Metal1 to Metal5.

======================================  =====================  ================
Figure                                  Current kit            Kit update
======================================  =====================  ================
setup slack (func, slow)                +0.710 ns              +0.693 ns
hold slack (func, fast)                 +0.114 ns              +0.110 ns
setup slack (shift, slow)               +4.057 ns              +4.438 ns
clock slew at typical, worst pin        52.9 ps                54.4 ps
synthesized cells                       57,361                 57,361
placed cells                            68,935                 69,236
utilization                             58.6%                  59.2%
wire length                             4.585 m                4.616 m
router violations, DRC markers          0, 0                   0, 0
IR drop VDD / VSS                       0.073% / 0.085%        0.071% / 0.083%
workload power (typical)                59.48 mW               60.10 mW
mutants, all / control                  29 of 30 / 19 of 20    the same
lines / branches covered                99.73% / 99.35%        the same
======================================  =====================  ================

The worst setup path in ``func`` is the cell store read of bank C1
(``A_DOUT[38]`` to ``rdata[38]``) on both releases. The worst hold path
is the input latch of cell store bank C2 on the current kit and
``cfg_wdata[21]`` to the AXI4-Lite slave on the kit update. The kit
update's frozen check kept ports, pins, pin order and outline, and
counted 12,420 cells resized, 301 added, none removed, 6,838 moved and
18,653 nets rerouted.

3 Own checks
============

Each of the project's checks passed on both layouts and failed on each
of its planted faults, as listed in R13. The power feeds of both
configurations matched the TopMetal1 straps of both layouts (30 VDD and
31 VSS). The clock report, one corner a session in the layout tool,
gave the same figures as R13::

    clock    corner    sinks  early_ns   mean_ns insert_ns   skew_ns  result
    clk      slow      10083     1.524     1.656     1.779     0.256  pass     current kit
    clk      typical   10083     0.936     1.020     1.093     0.157  pass
    clk      fast      10083     0.609     0.663     0.708     0.099  pass
    clk_cfg  slow        572     1.560     1.568     1.575     0.015  pass
    clk_cfg  typical     572     0.965     0.970     0.974     0.009  pass
    clk_cfg  fast        572     0.646     0.649     0.652     0.006  pass
    clk      slow      10083     1.559     1.693     1.818     0.258  pass     kit update
    clk      typical   10083     0.956     1.041     1.115     0.158  pass
    clk      fast      10083     0.620     0.674     0.719     0.099  pass
    clk_cfg  slow        572     1.575     1.584     1.592     0.016  pass
    clk_cfg  typical     572     0.973     0.979     0.983     0.010  pass
    clk_cfg  fast        572     0.650     0.654     0.656     0.006  pass

Every SRAM clock pin lies within -0.073 to +0.053 ns of ``clk``'s mean
at the slow corner on the current kit, and within -0.070 to +0.052 ns
on the kit update. Both views' read-backs passed with the figures of
R13, section 4, and the worst-path tables equalled those of R14.

4 Notes of the run
==================

The sign-off command noted what it left out, the same on both
configurations unless named:

* DRC ran the kit's main rules, as a release of over 10,000 cells does
  (the extra rules passed once in R15), and density was not checked;
  the SRAMs are black boxes in DRC and LVS;
* the ``rtl`` check rests 72 of 33,052 compare points (MAC product
  bits) on 20,000 random cycles, and both equivalence checks compare
  with ``scan_en`` low and leave the scan outputs out;
* two mutants survive: 3 over all modules and 91 in control logic
  (R08c);
* the current kit's corners take the nominal extraction rules'
  capacitance times 1.12 and 0.88 for the maximum and minimum; the kit
  update's three corners take its raised rules "as given", which the
  command notes for any rules file outside the kit. That note does not
  mean the spread is left out: the command scales the capacitance of a
  rules file named ``IHP_rcx_patterns.rules`` by its corner's role,
  wherever the file lies, and the kit update's rules keep that name.
  Its slow corner therefore takes 1.10 x 1.12 = 1.232 times the kit's
  Metal1 to Metal5 capacitance, typical 1.10 and fast 1.10 x 0.88 =
  0.968, and TopMetal1 and TopMetal2 1.12, 1.00 and 0.88. Resistance is
  not scaled at any corner. The SPEF files of the run carry the factor
  in their capacitance unit (``*C_UNIT 1.12 PF`` at the slow corner);
* the reset inputs are timed by their delay bound alone, with no port
  budget;
* static IR drop with ideal supplies at the 671 feed points, and power
  from a workload run without cell delays, so glitch power is left out;
* the router's checker skips some enclosure rules of the LEF, and the
  clock nets' non-default rule was held to the LEF's spacing;
* the crossing check took the two clocks as related and left the paths
  between them to timing, did not search mode ``shift``, and lists the
  reset bypass of shift mode without verifying it;
* on the kit update, the planted faults ran in copies of the project
  without its 69 built files of over 1 MB, as the project is over 3 GB.

5 Report excerpt
================

The check lines of the release run of the kit update, as printed::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  crossings    5 of 5 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  corners      15 of 15 items passed, 98 s
    PASS  slack        39 of 39 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  macros       15 of 15 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 178 s
    PASS  constrained  19 of 19 items passed, 178 s
    PASS  sdc          23 of 23 items passed, 178 s
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  power        4 of 4 items passed, 399 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 539 s
    PASS  ir           2 of 2 items passed, 593 s
    PASS  lvs          12 of 12 items passed, 710 s
    PASS  drc          3 of 3 items passed, 727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
