==========================================
R19 130 MHz grade: worst paths and views
==========================================

.. ------------------------------------------------------------------
.. R19_grade_worst_paths.rst : the grade's worst paths and view read-back
.. ------------------------------------------------------------------

``make GRADE=130 views check-views worst-paths`` built the grade's
hand-off views from its routed layout (run R18, run d, commit
d402c1f, with the leaf-register report of 7c70e20), read them back with
their planted faults, and tabulated the worst paths from them as R14
did for release 1.0: setup at the slow corner and hold at the fast
corner, in ``func`` and ``shift``, one OpenROAD session each, from the
views' netlist and SPEF with the sign-off constraints at 7.692 ns. The
views' SPEF files come from the flow's corner rules, which scale
resistance with capacitance, so they read a little worse than sign-off.

1 Paths
=======

The five worst setup paths of ``func`` at the slow corner are given
below, beside release 1.0's first paths on the kit update at 115 MHz
(R14). Units, stages, cell and wire delay and skew are counted as in
R14.

=========  ======  ================================  ================================  ======  =====  =====  ======
Release    Slack   Startpoint                        Endpoint                          Stages  Cell   Wire   Skew
=========  ======  ================================  ================================  ======  =====  =====  ======
130 MHz    +0.337  weight store W1 ``rdata[35]``     ``g_stump[3].u_stump.leaf[2]``    32      6.650  0.030  -0.216
130 MHz    +0.368  cell store C0 macro               C0 ``rdata[53]``                  1       6.778  0.000  -0.031
130 MHz    +0.371  ``u_control.m1_first_q``          ``g_mac[3].u_mac.acc[25]``        37      6.731  0.001  -0.118
130 MHz    +0.374  cell store C0 macro               C0 ``rdata[47]``                  1       6.774  0.000  -0.031
130 MHz    +0.377  cell store C0 macro               C0 ``rdata[39]``                  1       6.769  0.000  -0.032
update     +0.672  weight store W0 ``rdata[3]``      ``g_stump[0].u_stump.leaf[1]``    23      7.328  0.027  -0.175
update     +0.681  cell store C1 macro               C1 ``rdata[38]``                  3       7.389  0.031  -0.123
=========  ======  ================================  ================================  ======  =====  =====  ======

The weight store to stump path has 6.680 ns of data delay (cell and
wire), against 7.342 ns in release 1.0 on the current kit and 7.36 ns on
the update, so the cut asked of it (7.0 ns or less) is met by 0.32 ns.
It has more stages than before, since its long legs now pass drive-2
cells and buffers, and its skew is -0.216 ns with the leaf registers'
clock as the tree gives it. The cell store read now takes the macro's
6.77 ns and no wire: the read register sits in the row below its pin
and its clock arrives 0.03 ns before the macro's, the rest of a delay step.

The hold paths of both modes at the fast corner are the SRAM wrappers'
input latches, as in release 1.0: +0.117 ns at cell store bank C0's
write enable, +0.118 ns at line store bank L0's read enable. ``shift``
setup is led by the reset inputs' delay bound, +3.425 ns from
``rst_cfg_n``. The worst path into a leaf register and the five worst of
each group are in ``build/grade_130/worst_paths/``.

2 Margin
========

At a period 10% shorter (6.92 ns), 392 of the listed ``func`` endpoints
would fail, in the classes below.

===============  ========  ============  =========  ======  ===========
Start unit       Start     End unit      Endpoints  Slack   Slack after
===============  ========  ============  =========  ======  ===========
cell store       macro     cell store    256        +0.368  -0.401
scaler           register  scaler        94         +0.412  -0.357
weight store     register  stump units   26         +0.337  -0.432
cascade control  register  MAC units     9          +0.371  -0.398
weight store     macro     weight store  4          +0.674  -0.095
MAC units        register  late cascade  3          +0.470  -0.299
===============  ========  ============  =========  ======  ===========

What would be tried next for each class:

* cell store read: clock the read registers later than their macro by
  up to the hold margin of their onward paths, since the macro's access
  time alone takes 6.77 of the 7.46 ns left after uncertainty;
* weight store to stump units: the later leaf-register clock that the
  plan allows (about 0.25 ns within the skew target, with hold repair of
  drive 2 or more on the leaf registers' scan inputs), and a placement
  region that keeps each select port's multiplexers between the window
  array and its stump unit;
* horizontal scaler and cascade control to MAC units: their paths are
  logic depth (30 to 37 stages) with little wire, so a pipeline stage in
  the RTL, behind a parameter, would be needed for a large cut;
* weight store read and MAC units to the late cascade: the late clock of
  weight store macro W1 (+0.334 ns from the mean) would be balanced
  first.

3 Views
=======

The read-back passed every item and failed on each of its eight planted
faults, as for release 1.0 (R13, section 4). The figures below are from
its summary.

==============================  =======  =======  =======
Figure                          Slow     Typical  Fast
==============================  =======  =======  =======
west setup (ns)                 1.3617   0.8575   0.5436
west clock-to-output (ns)       3.8028   2.3608   1.5214
south setup (ns)                -0.2358  -0.1445  -0.1257
south clock-to-output (ns)      3.3033   2.0889   1.3917
SPEF capacitance (pF)           915.110  805.017  697.308
==============================  =======  =======  =======

The views have 266 signal pins, the same set as release 1.0's on the
same edges and at the same places, 540 timing arcs a corner, and a
routed netlist of 70,415 instances without fill. The SDC of ``func``
gives ``clk`` 7.692 ns and ``clk_cfg`` 15.384 ns with uncertainties of
0.231 and 0.462 ns, and the port budgets of the specification in ns.
