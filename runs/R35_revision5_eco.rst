=====================================================================
R35 Revision 5: releases 1.0 and 1.1 with clock-edge resets
=====================================================================

.. ------------------------------------------------------------------
.. R35_revision5_eco.rst : revision 5's ECO on three layouts
.. ------------------------------------------------------------------

Revision 5 was made on the three routed layouts of releases 1.0 and 1.1,
rebuilt on a new machine from commit 3fca09a with their routed DEFs
equal to R30's by sha256 (``4befa2f6...``, ``e80d7d18...``,
``a9170a5d...``), 4 threads a tool. The crossing query, the
reset-assertion run and the window run were run on each unchanged
layout before its changed one. Scripts as at commit 9ff58f3 and later.

1 The unchanged releases
========================

``scripts/reset_crossings.py`` with revision 4's list fails on release
1.0's synthesized netlist with 5,385 failures, on its routed netlists
with 5,388 on either kit, and on the grade's netlists with 5,357 and
5,360. Release 1.0's synthesized netlist gives:

=================  ============  ==============
Endpoint           ``rst_n``     ``rst_cfg_n``
=================  ============  ==============
register data      4,873         460
gate enable        9             0
output port        4             43 (46 routed)
=================  ============  ==============

496 of the ``rst_n`` register crossings are control-domain registers
(``busy``, ``aborted``, ``done``, ``irq`` among them) and 4,377 are
core registers without a clear. The 460 from ``rst_cfg_n`` are core
registers, among them the core control's ``state[2:0]``,
``level_start``, ``core_busy`` and ``frame_owned``.

The window run on each unchanged layout's views gives the windows of
specification section 14.3, at every corner. Release 1.0 on the kit as
installed:

.. code-block:: text

   window slow   all registers: rst_n falling from -3.963 to 0.716 ns around the clk_cfg edge, 4.679 ns wide, 496 endpoints
   window slow   all registers: rst_cfg_n falling from -5.002 to 0.688 ns around the clk edge, 5.689 ns wide, 460 endpoints
   window typical all registers: rst_n falling from -2.407 to 0.444 ns around the clk_cfg edge, 2.851 ns wide, 496 endpoints
   window typical all registers: rst_cfg_n falling from -3.053 to 0.427 ns around the clk edge, 3.480 ns wide, 460 endpoints
   window fast   all registers: rst_n falling from -1.504 to 0.314 ns around the clk_cfg edge, 1.818 ns wide, 496 endpoints
   window fast   all registers: rst_cfg_n falling from -1.957 to 0.284 ns around the clk edge, 2.241 ns wide, 460 endpoints

The compact releases' windows were measured the same way on their views
(``make REVISION=2 r2-reset-window``, ``make REVISION=3
r3-reset-window``).

2 The difference and the change lists
=====================================

``eco/r5/expected.txt`` was written from the RTL change before the
finder's first run. On each pair of synthesized netlists (release 1.0's
and the grade's, each against revision 5's of the same settings) the
finder found the 11 expected items and proved the rest equal (34,364
compared points over 11,307 inputs, 102 to 110 s); its planted clear,
removed register and gate each made it fail.

``cfg_rdata[2]``'s next state rises by ``_046330_ & _014121_`` on
release 1.0's routed netlist. Releases 1.0 and 1.1 have no spare cells,
so the ECO adds one ``sg13g2_a21o_1`` with the old next state on
``B1``; the term was proved equal to revision 5's next state over 196
inputs, and with ``A1`` and ``B1`` swapped the proof fails. The cell
went on the nearest run of fill cells, 8.6 um (0.9 um in the grade)
from its pins' centre.

The change lists (``eco/r5/changes_current.txt``, ``_update.txt`` and
``_130.txt``, 53, 53 and 59 lines) move the synchronizers' pins and the
view multiplexers' inputs, remove the four view flops, all in chain 0,
and move four flops between chains, so that the chains hold 1,249 or
1,250.

3 The ECO stage
===============

=========================  ============  ============  ============
Figure                     current kit   kit update    130 MHz
=========================  ============  ============  ============
cells added, removed       1, 4          1, 4          1, 4
nets touched               25            25            31
violations, first route    11            11            4
held nets released         11            10            4
sign-off nets rerouted     39            39            39
setup wns, slow (flow)     +0.743        +0.725        +0.368
hold wns, fast (flow)      +0.117        +0.118        +0.119
=========================  ============  ============  ============

The first ECO on release 1.0 left the new cell's supply pins open;
``finish.tcl``'s supply check stopped it, and the new cell's ``VDD`` and
``VSS`` are now connected where it is placed. The route of the touched
nets with every other net held ended, in each layout, with violations
against held wires near the new cell and the synchronizers; the held
nets within 0.5 um were released and the second round ended clean. In
the grade one of them is the clock net ``clknet_leaf_309_clk``, routed
anew on the same pins; the clock report's figures are unchanged.

4 The grade's port registers
============================

The reset-assertion run on the grade's changed views first failed at
the slow corner on two output ports, which fall at the core's entry:

.. code-block:: text

   core     output port  clk           3   -0.136    3.116    -0.136  pix_tready / det_tvalid
   failing core through u_feature_path.u_pixel_input.ready_q$_DFF_PP0_/RESET_B: 1 endpoints
   failing core through u_cascade.u_detection_output.full_q[0]$_DFF_PP0_/RESET_B: 1 endpoints

The unchanged grade misses by 0.053 ns in the same way. The path is the
second stage, the scan multiplexer, eleven buffers of the core's reset
tree (2.1 ns), the register's clear-to-output arc and the output
buffers, against 3.9 ns of output delay at 7.692 ns. The change list
now takes both registers' clears from the tree net three buffers nearer
the root (``--clear-tap``), and the run then gave +0.372 ns.

5 Revision 5's checks
=====================

=======================================  ==============================================================
Check                                    Result
=======================================  ==============================================================
crossing query, synthesized and routed   2 crossings in each of the three layouts, both synchronizer
                                         first stages, listed and verified; 13 of 13 planted cases
                                         judged as expected; the unchanged netlists fail
reset-assertion run                      no negative slack at any corner; one-cycle figures of the
                                         core's registers without a clear at the slow corner -1.997,
                                         -1.680 and -2.716 ns (two cycles: +6.699, +7.016, +4.976 ns);
                                         a planted 12 ns late ``clk`` fails it
window run                               only the two first stages have a window (``u_core_reset_sync``
                                         +1.005 to +1.114 ns after the ``clk`` edge, slow, current kit);
                                         each unchanged layout's views fail the same check
difference against release 1.0           11 of 11 expected items, the rest proved equal
scan flush                               8 chains of 1,249 to 1,250, pass; planted faults fail
floorplan and scan rules                 pass, with planted faults
clock report                             ``clk`` 1.779 / 0.256 ns, 1.818 / 0.258 ns, 2.203 / 0.534 ns;
                                         ``clk_cfg`` 1.575 / 0.015, 1.592 / 0.016, 1.850 / 0.012 ns
                                         (insertion / skew, slow), as before the change
four-state reset check                   pass on revision 5's RTL, planted fault fails
banned cells, read registers             pass on the kit update and the grade, with planted faults
views and LEF                            read back; LEF equal to the unchanged layout's up to pin order
                                         but for antenna figures
bench                                    16 of 16 on revision 5; fails on the released RTL (five runs,
                                         among them the ``ID`` and the new reset runs)
routed netlists against the RTL          EQUIVALENT in all three layouts (``make REVISION=5
                                         equivalence-routed``, 80 to 90 s each); the planted inverter
                                         NOT-EQUIVALENT
revision 5's own mutants                 ``make REVISION=5 r5-mutants``: 12 of 13 caught, the
                                         unqualified capture proved equivalent (its proof rejects a
                                         planted change)
draw survivors                           ``make REVISION=5 r5-draw-mutants``: 2 of 2 caught;
                                         ``make release-mutants``: 2 of 2 on unchanged lines
=======================================  ==============================================================

6 Sign-off
==========

``signoff run --record`` on each configuration after its checks:

=============  =======================================================  ==========  ========  ========
Configuration  Verdict                                                  Setup       Hold      Power
=============  =======================================================  ==========  ========  ========
fulmar         SIGNOFF PASS fulmar: 31 passed                           +0.710 ns   +0.114    59.44 mW
fulmar_eco     SIGNOFF PASS fulmar_eco: 32 passed                       +0.693 ns   +0.110    60.07 mW
fulmar_130     SIGNOFF PASS fulmar_130: 31 passed                       +0.394 ns   +0.115    67.18 mW
=============  =======================================================  ==========  ========  ========

Coverage is 99.59% of lines and 99.19% of branches, and the mutant
draw caught 29 of 30 and 17 of 20 in control (2 and 3 others proved
equivalent). Its survivors are mutants 3 and 91, the released RTL's
own, which ``make release-mutants`` catches and proves, and 97 (the
cascade control's state without a reset) and 99 (the top record slot
that never loads), the same two that revision 4's draw left, which the
unit benches of ``make REVISION=5 r5-draw-mutants`` catch.

A first sign-off of the three changed layouts, before the bench patch
existed, failed as expected on the released bench (``ID``, and gatesim
on its reset checks), and ``frozen`` failed on an exception for the new
cell that matched nothing, since a new instance is not a change of
placement; the exception was taken out.

Not run: ``signoff run --release`` and a ``make signoff`` from a clean
checkout on revision 5, and the kit's extra DRC rules on the changed
layouts.
