==========================================
R13 Clean sign-off of both releases
==========================================

.. ------------------------------------------------------------------
.. R13_clean_signoff.rst : one make signoff from a clean checkout
.. ------------------------------------------------------------------

A fresh clone of commit 5af8057 (RTL e011a2b), with an empty ``build/``
linked to a cache folder, ran ``make signoff`` with no other step, and
then ``signoff run --release`` on both configurations into folders of
their own. The machine has 15 cores and 48 GB, and every tool ran with 8
threads. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels

    release fulmar:     SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release fulmar_eco: SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels

The record check compared every figure with ``runs/signoff.csv`` (R10
and R12) and found none moved, so the run was not recorded again. The
rebuild repeated the signed-off layouts exactly: the same cell counts,
slacks, wire length and power as R10 and R12.

1 Wall time
===========

The table below gives each part's wall time, from the time stamps of the
run's log. Memory in use on the machine peaked at 17.3 GB during
``make signoff`` and at 18.2 GB during the release runs.

=============================================================  =========
Part                                                           Wall time
=============================================================  =========
synthesis through GDS of the current kit's layout              1 min 6 s
own checks of the current kit, with planted faults             1 min 6 s
views of the current kit, read back, with planted faults       24 s
sign-off of the current kit                                    12 min 10 s
ECO, its GDS and own checks, with planted faults               1 min 32 s
views of the kit update, read back, with planted faults        27 s
sign-off of the kit update                                     14 min 45 s
``make signoff`` in all                                        31 min 38 s
release run of the current kit                                 12 min 35 s
release run of the kit update                                  13 min 39 s
=============================================================  =========

2 Figures
=========

Both releases are timed in both modes at three corners, with the kit
update's corners extracted at 10% more capacitance on Metal1 to Metal5.

======================================  ================  ================
Figure                                  Current kit       Kit update
======================================  ================  ================
setup slack (func, slow)                +0.710 ns         +0.693 ns
hold slack (func, fast)                 +0.114 ns         +0.110 ns
setup slack (shift, slow)               +4.057 ns         +4.438 ns
clock slew at typical, worst pin        52.9 ps           54.4 ps
placed cells                            68,935            69,236
utilization                             58.6%             59.2%
wire length                             4.585 m           4.616 m
router violations, DRC markers          0, 0              0, 0
IR drop VDD / VSS                       0.073% / 0.085%   0.071% / 0.083%
workload power (typical)                59.48 mW          60.10 mW
======================================  ================  ================

The kit update's frozen check kept ports, pins, pin order and outline,
and counted 12,420 cells resized, 301 added, none removed, 6,838 moved
and 18,653 nets rerouted.

3 Own checks
============

Each of the project's checks passed on both layouts and failed on each
of its planted faults (corner rules: a missing table row; clock report:
a low insertion limit, a low skew limit and a placed layout without a
tree; floorplan and scan rules: a rotated macro, a moved pin, a cell in a
halo, a cut scan connection, an inverted scan connection and three
changed settings; scan flush: a wrong chain length and an open scan
input; reset check: a write response without reset; ECO check: a banned
cell and a moved macro; ban-list derivation: three broken Liberty files
and a short rules row; view read-back: seven damaged views).

The clock report ran in the layout tool, one corner a session, each with
its own extraction rules (the kit update's raised by 10%), over 10,083
``clk`` sinks and 572 ``clk_cfg`` sinks::

    clock    corner    sinks  early_ns   mean_ns insert_ns   skew_ns  result
    clk      slow      10083     1.524     1.656     1.779     0.256  pass     current kit
    clk      typical   10083     0.936     1.020     1.093     0.157  pass
    clk      fast      10083     0.609     0.663     0.708     0.099  pass
    clk_cfg  slow        572     1.560     1.568     1.575     0.015  pass
    clk      slow      10083     1.559     1.693     1.818     0.258  pass     kit update
    clk      typical   10083     0.956     1.041     1.115     0.158  pass
    clk      fast      10083     0.620     0.674     0.719     0.099  pass
    clk_cfg  slow        572     1.575     1.584     1.592     0.016  pass

Every SRAM clock pin lies within -0.073 to +0.055 ns of ``clk``'s mean at
the slow corner on the current kit, and within -0.070 to +0.055 ns on the
kit update. The scan flush shifted every chain (8 x 1,250 flops) through
both routed netlists, and the floorplan check found both layouts within
the plan (the same macros, pins and keep-outs, and eight balanced chains
without an unlocked clock change).

4 Views
=======

``make views`` and ``make eco-views`` built both sets, and the read-back
(``check-views``) held each to its routed DEF. It checked that the LEF's
266 signal pins have the DEF's names, directions, layers, positions (to
0.01 um) and edges (131 south, 135 west), with VDD and VSS on TopMetal1,
obstructions on Metal1 to TopMetal1 and nothing on TopMetal2; that each
Liberty view has the 266 ports with their directions and both clocks;
that each mode's SDC has the periods, uncertainties and port budgets of
the specification, section 4.4, on every port; that the three SPEFs hold
the same nets with total capacitance ordered by corner; and that the
netlist has the ports and no fill cell. One arc of each interface, at the
middle of its table, in ns:

=============================  ======================  ======================
Arc                            Current kit             Kit update
                               slow / typical / fast   slow / typical / fast
=============================  ======================  ======================
west setup plus hold           2.803 / 1.759 / 1.149   2.507 / 1.564 / 1.008
west clock-to-output           3.901 / 2.401 / 1.532   3.657 / 2.270 / 1.461
south setup plus hold          0.657 / 0.418 / 0.263   0.687 / 0.435 / 0.273
south clock-to-output          2.969 / 1.884 / 1.255   3.046 / 1.932 / 1.287
scan setup plus hold           0.349 / 0.207 / 0.139   0.324 / 0.200 / 0.129
scan clock-to-output           3.524 / 2.212 / 1.454   3.612 / 2.271 / 1.500
SPEF capacitance (pF)          800.4 / 703.9 / 610.1   889.5 / 782.1 / 677.8
=============================  ======================  ======================

Each is ordered fast below typical below slow. The setup figure is taken
with its hold partner: most inputs' setup values are negative, since the
clock's insertion delay is longer than the data path, and a negative
setup value grows more negative as the corner slows, while the window of
setup and hold widens. The ECO's buffers of drive 2 shorten the west
paths. ``scan_out[0]`` to ``[2]`` are launched by ``clk_cfg``, since
chains 0 to 2 end in the control domain.

The read-back did not check the GDS beyond its presence (the sign-off
run's DRC and LVS read it), the LEF's via shapes, the ``-reference_pin``
that each port delay names, any Liberty arc but the six above, or the
SPEF beyond its nets and totals. Written once with the constraints'
driving cells and once without, the slow view came out byte for byte the
same, so the views do not depend on those drivers.

5 Notes of the run
==================

The sign-off command noted what it left out, the same on both
configurations:

* DRC ran the kit's main rules: the extra rules are left out for a
  release of over 10,000 cells, and density was not checked; the SRAMs
  are black boxes in DRC and LVS;
* the ``rtl`` check rests 72 of 33,052 compare points (MAC product bits)
  on 20,000 random cycles, and both equivalence checks compare with
  ``scan_en`` low and leave the scan outputs out;
* three mutants survive: 3 over all modules, and 91 and 94 in control
  logic (R08b);
* the corners take the nominal extraction rules' capacitance times 1.12
  and 0.88 for the maximum and minimum;
* static IR drop with ideal supplies at the feed points, and power from a
  workload run without cell delays, so glitch power is left out;
* the router's checker skips some enclosure rules of the LEF, and the
  clock nets' non-default rule was held to the LEF's spacing;
* the crossing check took the two clocks as related and left the paths
  between them to timing; the reset bypass of shift mode is listed, not
  verified.
