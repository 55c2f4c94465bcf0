==========================================
R20 Release 1.1 run
==========================================

.. ------------------------------------------------------------------
.. R20_release_1_1_run.rst : make signoff of all three, and --release
.. ------------------------------------------------------------------

A fresh clone of commit d559c9b (RTL e011a2b), with an empty ``build/``
linked to a cache folder, ran ``make signoff`` with no other step, and
then ``signoff run --release`` on each configuration into a folder of
its own. The machine has 15 cores and 48 GB, and every tool ran with 8
threads. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults

and the release runs gave::

    release fulmar_130: SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults
    release fulmar:     SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release fulmar_eco: SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels

The record check compared every figure of the three configurations with
``runs/signoff.csv`` and found none moved (17 of 17 items each). The
figures of ``fulmar_130`` had been recorded by ``make GRADE=130 signoff
SIGNOFF_FLAGS=--record`` on the same layout just before d559c9b.

Release 1.0 was rebuilt exactly: the synthesized netlist, the routed
DEF and netlist of the current kit and the kit update's DEF equal
those of the build made before the grade's changes, with release
1.0's flow, and the current kit's GDS differs only in the time stamps of
its library and cell records (one BGNLIB and 332 BGNSTR records of 9.6
million). The grade's synthesized netlist, placed DEF, routed DEF and
netlist equal those of the working build that R18's run d and R19 used.

1 Wall time
===========

The table below gives each part's wall time, from the time stamps of
the run's log. Memory in use on the machine peaked at 17.9 GiB, in
both ``make signoff`` and the release runs.

=============================================================  ==========
Part                                                           Wall time
=============================================================  ==========
synthesis through GDS of release 1.0 on the current kit        1 min 1 s
own checks, views and worst paths of the current kit           2 min 10 s
sign-off of the current kit                                    13 min 59 s
ECO, its GDS and own checks, views and worst paths             3 min 27 s
sign-off of the kit update                                     15 min 30 s
synthesis through GDS of the 130 MHz grade                     1 min 32 s
own checks of the grade, with planted faults                   1 min 32 s
views and worst paths of the grade                             1 min 13 s
sign-off of the grade                                          15 min 29 s
``make signoff`` in all                                        56 min 6 s
release run of the grade                                       16 min 43 s
release run of the current kit                                 14 min 23 s
release run of the kit update                                  14 min 12 s
=============================================================  ==========

2 Figures of the grade
======================

The grade is timed in both modes at three corners, extracted with the
kit update's rules. The sign-off command scales any rules file with the
kit's name by its corner's role, so the grade's Metal1 to Metal5 carry
1.232, 1.10 and 0.968 times the kit's nominal capacitance at the slow,
typical and fast corners, and TopMetal1 1.12, 1.00 and 0.88. Resistance
is not scaled. The same holds for the kit update of release 1.0, and
release 1.0 on the current kit takes 1.12, 1.00 and 0.88 on every layer.

======================================  ======================
Figure                                  130 MHz grade
======================================  ======================
``clk`` / ``clk_cfg`` period            7.692 / 15.384 ns
setup slack (func, slow)                +0.394 ns
hold slack (func, fast)                 +0.115 ns
setup slack (shift, slow)               +3.466 ns
``clk_cfg`` worst setup (func, slow)    +2.147 ns
synthesized cells                       56,793
placed cells                            70,405
utilization                             60.2%
wire length                             4.689 m
router violations, DRC markers          0, 0
IR drop VDD / VSS                       0.095% / 0.089%
workload power (typical, 7.692 ns)      67.22 mW
mutants, all / control                  29 of 30 / 19 of 20
lines / branches covered                99.73% / 99.35%
======================================  ======================

The worst setup path in ``func`` is the cell store read of bank C0
(``A_DOUT[53]`` to ``rdata[53]``), and the worst hold path is the
write-enable latch of the same bank. The power check confirmed that the
workload ``test=workload +period_ns=7.692`` runs ``clk`` at 7.692 ns
and ``clk_cfg`` at 15.384 ns, the periods that ``func`` signs off. The
frozen check kept ports, pins, pin order and outline against release
1.0's routed layout (0 changes each).

The outline goals were also tried by hand on other layouts with ``-D
layout=...`` and ``--only placement,goals``: release 1.0's routed layout
passed the width, height and area goals, and a copy of it with the die
cut to 2200.32 um wide passed the area goal (3,659,572 um2) but failed
``die_width_um`` (2200.3, at least 2315.5).

3 Own checks
============

Each of the project's checks passed on the grade's layout and failed on
each of its planted faults: the read registers at their pins (256
registers, each alone on its ``A_DOUT`` net, worst 17.6 um from its pin;
a displaced register, a buffered net and a cut file caught), the clock
report at three corners (a low insertion limit, a low skew limit and the
placed layout caught), the floorplan and scan rules against the fixed
outline (eight faults caught, among them an outline other than the
die's), the scan flush of all eight chains (a wrong length and an open
scan input caught), the banned-instance count (none; one planted
sg13g2_buf_1 caught), the views' read-back (eight faults caught) and the
power feeds against the layout's straps (30 VDD and 31 VSS). The clock
report gave::

    clock    corner    sinks  early_ns   mean_ns insert_ns   skew_ns  result
    clk      slow      10083     1.669     1.869     2.203     0.534  pass
    clk      typical   10083     1.025     1.147     1.335     0.310  pass
    clk      fast      10083     0.652     0.738     0.842     0.189  pass
    clk_cfg  slow        572     1.838     1.844     1.850     0.012  pass
    clk_cfg  typical     572     1.134     1.139     1.143     0.009  pass
    clk_cfg  fast        572     0.759     0.762     0.765     0.007  pass

The latest ``clk`` sink is weight store macro W1's clock pin (+0.334 ns
from the mean at the slow corner) and the earliest cell store bank C2's
(-0.199 ns).

4 Notes of the run
==================

The sign-off command noted for the grade what it noted for release 1.0
(R17, section 4): the kit's main DRC rules only and no density, the
SRAMs as black boxes, equivalence with ``scan_en`` low and the scan
outputs left out, the two surviving mutants, static IR drop with ideal
supplies at the 671 feed points, and power without glitches. The
``rtl`` check rests 70 of 33,052 compare points (MAC product bits) on
20,000 random cycles. The grade has no ``[[fault]]`` of the sign-off
command's own, as its planted faults run in ``make signoff``. The kit's
extra DRC rules were not run on the grade's layout.
