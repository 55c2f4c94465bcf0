================================================================
R24 Compact derivative: closure, sign-off, worst paths and views
================================================================

.. ------------------------------------------------------------------
.. R24_compact_signoff.rst : the derivative's build of record
.. ------------------------------------------------------------------

The derivative's build of record ran at c82430b (flow scripts and
settings unchanged since), with the arrangement of R22 (run l), the spare
cells and the flow choices of R23, 8 threads a tool. The flow took
1 min 37 s from synthesis to fill. ``signoff run
signoff/fulmar_compact.toml`` then ran twice on it: first without a
record row (SIGNOFF FAIL on ``record`` alone, 30 checks passed), then
with ``--record`` (SIGNOFF PASS, 30 checks passed, 16 figures written to
``runs/signoff.csv`` and committed in 3acc206).

1 Classes of the first placed run
=================================

The derivative's first placed run (R22, run a) met the period with
+1.26 ns (ideal clocks, slow corner), and no run of R22 or R23 had a
failing endpoint at placement or global route. The build of record, with
sign-off's capacitance in the estimates, read +0.64 ns after placement
and listed these classes below 1.0 ns, sorted by
``scripts/endpoint_classes.py``:

==============  ========  ==============  =======  =========  ======  ================================================
Start unit      Start     End unit        Capture  Endpoints  Worst   Worst endpoint
==============  ========  ==============  =======  =========  ======  ================================================
scaler          register  scaler          clk      196        +0.642  ``u_scaler_horizontal.window_q[1][40]``
==============  ========  ==============  =======  =========  ======  ================================================

and at global route, with the tree built:

===============  ========  ==============  =======  =========  ======  ================================================
Start unit       Start     End unit        Capture  Endpoints  Worst   Worst endpoint
===============  ========  ==============  =======  =========  ======  ================================================
scaler           register  scaler          clk      177        +0.747  ``u_scaler_horizontal.window_q[0][60]``
cascade control  register  MAC units       clk      5          +0.755  ``g_mac[0].u_mac.acc[25]``
MAC units        register  late cascade    clk      3          +0.755  ``u_late_score.score_q[26]``
level geometry   register  level geometry  clk      4          +0.866  ``u_geometry.height_rest_q[20]``
===============  ========  ==============  =======  =========  ======  ================================================

The horizontal scaler's class is its position and window arithmetic, a
chain of 37 cells with no wire to speak of (0.006 ns), so it is set by
the logic, not the layout; at 115 MHz it keeps 0.75 ns and needs no
fix. The cell store read, which led in release 1.0 and in the grade, is
not in the list: its read registers stand in the row below their pins
(worst 17.6 um, ``make GRADE=compact read-registers``) with no buffer on
an ``A_DOUT`` net. No class needed a fix, so none was made.

2 Sign-off
==========

=====================================  ==========================================
Figure                                 Compact derivative
=====================================  ==========================================
verdict                                SIGNOFF PASS, 30 checks
setup, every mode and corner           +1.016 ns
hold, every mode and corner            +0.122 ns
timed endpoints                        46,514
die                                    2079.36 x 1493.10 um, 3,104,692 um2
die aspect                             1.393
synthesized cells (sign-off's count)   57,315
routed cells, cell area                68,521, 1,255,487 um2 (74.0% with macros)
wire length                            4.368 m
IR drop VDD / VSS                      0.096% (1.15 mV) / 0.086% (1.03 mV)
power, workload at typical             59.2 mW; clock tree buffers 16.42 mW (27.7%)
=====================================  ==========================================

The ``rtl`` check leaves 76 of 33,052 compare points (MAC product bits)
to 20,000 random cycles. The structure, equivalence, ``rtl``, timing,
LVS and DRC checks pass with the spare cells and need no allowed
exception. The frozen check compares the ports and their order along
each edge with release 1.0's routed layout and passes. The clock tree's
share of the power is ``scripts/clock_power.py`` on sign-off's
per-instance table: 2,407 buffers (116 ``sg13g2_buf_16``, 408
``sg13g2_buf_8``, 1,883 ``sg13g2_buf_4``) and eight clock gates
(0.02 mW).

3 Project checks
================

Each ran with ``GRADE=compact`` and passed, and each self-test failed on
its planted faults:

* ``clock-report``: insertion and skew at three corners (below), and its
  test (insertion limit, skew limit, placed layout without a tree);
* ``check-floorplan`` on the routed DEF: arrangement ``west_column``,
  synthesized utilization 65.5% (band 65% to 66%), placed 74.0% (ceiling
  78%), eight chains of 1,258; its test caught every planted fault
  (orientation, pins, halos, scan, inverted chain, fixed outline, layers,
  channels, placed utilization, utilization band, W0 off the east edge);
* ``scan-sim``: all eight chains flushed, 1,258 flops each, and its test
  (length off by one, a scan input left open);
* ``check-banned``: no banned instance, and its planted ``sg13g2_buf_1``;
* ``read-registers``: 256 of 256 at their pins, worst 17.6 um, and its
  test (displaced register, buffered net, cut file);
* ``check-spares``: 64 of 64 groups, 704 of 704 cells, and its test
  (missing group, moved cell, output connected, banned master);
* ``check-views`` and its test; ``worst-paths``; the power feeds against
  the layout's straps (27 VDD, 28 VSS TopMetal1 straps).

Clock trees, from ``make GRADE=compact clock-report`` (ns):

=======  =======  ======  =====  =====  =========  =====
Clock    Corner   Sinks   Early  Mean   Insertion  Skew
=======  =======  ======  =====  =====  =========  =====
clk      slow     10,147  1.576  1.700  1.812      0.236
clk      typical  10,147  0.964  1.041  1.108      0.145
clk      fast     10,147  0.622  0.671  0.720      0.099
clk_cfg  slow     572     1.714  1.724  1.745      0.030
clk_cfg  typical  572     1.057  1.064  1.075      0.018
clk_cfg  fast     572     0.706  0.710  0.717      0.011
=======  =======  ======  =====  =====  =========  =====

The ``clk`` sinks include the 64 spare flops and the ten macros' clock
pins. No macro is clocked more than 0.09 ns from the mean at the slow
corner (C0 -0.087 ns, the earliest, since the cell store macros are left
early; L3 -0.074 ns; W0 +0.021 ns). The grade's skew of 0.534 ns came
from weight store W1, clocked 0.334 ns late at the end of a long branch
in the south-east corner; here the weight store sits in the same corner
of a core 0.24 mm narrower and 0.17 mm lower, with short branches, and
the spread of 0.236 ns is that of ordinary flops at the ends of the
tree.

4 Worst paths
=============

``make GRADE=compact worst-paths`` read the derivative's views. Their
SPEF comes from the flow's corner rules, which scale resistance with
capacitance, so they read a little worse than sign-off.

===========  ======  ================================  ================================  ======  =====  =====  ======
Release      Slack   Startpoint                        Endpoint                          Stages  Cell   Wire   Skew
===========  ======  ================================  ================================  ======  =====  =====  ======
compact      +0.912  ``u_scaler_horizontal``           ``u_scaler_horizontal``           37      7.132  0.006  -0.180
                     ``position_q[1]``                 ``produced_q[10]``
compact      +0.949  weight store W0 ``rdata[32]``     ``g_stump[1].u_stump.leaf[2]``    28      7.073  0.016  -0.157
compact      +0.960  weight store W0 ``rdata[32]``     ``g_stump[1].u_stump.leaf[0]``    29      7.086  0.016  -0.157
compact      +0.968  weight store W0 ``rdata[32]``     ``g_stump[1].u_stump.leaf[1]``    29      7.075  0.016  -0.157
compact      +0.972  weight store W0 ``rdata[32]``     ``g_stump[1].u_stump.leaf[6]``    29      7.069  0.016  -0.161
update       +0.672  weight store W0 ``rdata[3]``      ``g_stump[0].u_stump.leaf[1]``    23      7.328  0.027  -0.175
update       +0.681  cell store C1 macro               C1 ``rdata[38]``                  3       7.389  0.031  -0.123
===========  ======  ================================  ================================  ======  =====  =====  ======

The "update" rows are release 1.0's first paths on the kit update at
115 MHz (R14). Hold at the fast corner: +0.123 ns in both modes, at the
SRAM wrappers' input latches (W1 write enable, W0 read enable, cell store
data), as in release 1.0. ``shift`` setup: +2.615 ns, the reset inputs'
delay bound to the register file. At a period 10% shorter, none of the
543 listed ``func`` endpoints fails.

What would be tried next, if the derivative were asked to run faster:
the horizontal scaler's 37-stage chain is logic alone, so it would take
a retimed or split position update in the RTL (behind a parameter, as
the plan allows); the weight store to stump path would take the grade's
measures (select ports, stump units and weight read registers along one
line, a later leaf clock).

5 Views
=======

``make GRADE=compact views`` wrote the GDS, the abstract LEF (SIZE
2079.36 BY 1493.1), Liberty and SPEF at the three corners (one session
each), the netlist and the SDC of both modes, and ``check-views`` read
them back: every item passed (the SPEF's 68,670 nets at each corner,
capacitance fast 694 pF < typical 800 pF < slow 909 pF, 266 port bits,
no fill cell in the netlist). Its self-test failed on each planted
fault (Liberty corners swapped, an input budget changed, a fill cell
added, a SPEF left out, TopMetal2 in the LEF's obstructions).
