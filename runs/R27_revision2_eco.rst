=====================================================================
R27 Revision 2: logic difference, spare cells, route and sign-off
=====================================================================

.. ------------------------------------------------------------------
.. R27_revision2_eco.rst : revision 2's metal-only change of record
.. ------------------------------------------------------------------

Revision 2 was built at b300849 (ECO scripts unchanged since) on
release 1.2's routed database, 8 threads a tool. The resynthesis took
10 s, the logic difference and its proofs 37 s, and the ECO stage about
a minute from release 1.2's database to the joined, extracted layout. ``signoff run
signoff/fulmar_compact_r2.toml --record`` then printed SIGNOFF PASS
fulmar_compact_r2 with 31 checks passed (levels and faults not
applicable, record written, 16 figures).

1 Logic difference
==================

``make REVISION=2 r2-patch`` simulated the synthesized netlists of both
revisions over 8,192 patterns. Three of 10,642 registers differ:

.. code-block:: text

   difference: u_control.u_axi_lite.cfg_rdata[0]: next state rises on 0 and falls on 351 patterns where revision 1's does not; 195 inputs before, 195 after
   difference: u_control.u_axi_lite.cfg_rdata[1]: next state rises on 351 and falls on 0 patterns where revision 1's does not; 196 inputs before, 196 after
   difference: u_control.u_registers.irq: next state rises on 1300 and falls on 0 patterns where revision 1's does not; 38 inputs before, 44 after

For the read-data bits the first two candidate pairs of routed nets held
on the patterns and failed the SAT proof; the third, ``_047077_`` and
``_033200_`` (a read decode and an address decode), was proved. For
``irq`` no pair exists, and three gates of revision 2 above six routed
nets were mapped onto five spare gates and proved:

.. code-block:: text

   patch: u_control.u_axi_lite.cfg_rdata[0]: the term _047106_ & _047132_ holds on the patterns, not in the proof
   patch: u_control.u_axi_lite.cfg_rdata[0]: the term _047106_ & net7123 holds on the patterns, not in the proof
   patch: u_control.u_axi_lite.cfg_rdata[0]: the next state falls by _047077_ & _033200_
   patch: u_control.u_axi_lite.cfg_rdata[0]: PASS the planted fault (nor2 in place of nand2) fails the proof
   patch: u_control.u_registers.irq: 3 gates of revision 2 above 6 routed nets
   patch: u_control.u_registers.irq: 5 spare gates, proved equal to revision 2's next state over 44 inputs
   patch: 48 pin changes, 8 spare cells used

The eight spare cells are those of the specification, section 11.3:
``spare_r0_c3`` (nand2_1, nand2_2, nor2_1, nor2_2, mux2) and
``spare_r1_c3`` (nand2_2, nor2_2, mux2), 52 to 224 um from the centre
of the pins that each gate joins. The NAND2 of the ``ID`` decode serves
both read-data bits.

2 Route: the first tries and the fix
====================================

The first ECO run took nine spare cells and routed the touched nets
with every other wire free to move. 26 nets changed, all within Metal1
to Metal4. The second, with the shared NAND2, changed 30 nets, and one
neighbour moved out of the way took a new route on Metal5:

.. code-block:: text

   u_control.u_registers.late_threshold\[74\] layers before ['Metal1', 'Metal2', 'Metal3', 'Metal4', ...]
     after ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', ..., 'Via4_YX']

That run was stopped before sign-off, since Metal5 and Via4 are among
the layers that the frozen check holds. The router loads the wires that
are already there and moves them to make way, whatever layers the
touched nets are held to, and lowering its top layer would route every
net with TopMetal1 wire anew (tools notes, section 4). The ECO stage now
holds every routed net that it does not touch as special wiring of its
own shapes during the route. With all 68,655 such nets held, the route
ended with two violations at the spare cells' pins, which held wires
passed over:

.. code-block:: text

   violation type: Metal Spacing  srcs: net:_044807_ net:eco_r2_irq_1  on Layer Metal2
   violation type: Short          srcs: net:_016638_ net:eco_r2_rdata1_next  on Layer Metal2

The stage then released the five held nets within 0.5 um of the
violations, none with wire above Metal4, and routed them anew with the
touched nets: ``_016638_``, ``_046981_``, ``detection_count[5]``,
``late_threshold[12]`` and ``late_threshold[13]``. The second round
ended with no violation and no antenna fault. Each incremental global
route ended without overflow, which the router would have refused.
The 23 touched and 5 released nets' routes were joined to the held wiring of the DEF
written before the route.

3 Result
========

Against release 1.2's routed DEF, the components (fill included), pins,
special nets and vias are identical, and 28 nets differ, all on Metal1
to Metal4 and Via1 to Via3. Sign-off's frozen check:

.. code-block:: text

   ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   layer/Metal5, layer/Via4, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

The new paths, worst into each changed register at the slow corner,
on wires estimated from the placement before the route and on extracted
wires after it (``build/compact_r2/eco/reports/estimate_paths.rpt`` and
``routed_paths.rpt``):

================  =========  =========  ========  ========  ==============================
Register          Setup est  Setup rtd  Hold est  Hold rtd  Worst setup start
================  =========  =========  ========  ========  ==============================
``irq``           +3.996     +4.122     +0.529    +0.540    ``frame_done_toggle`` (``clk``)
``cfg_rdata[0]``  +3.965     +4.004     +0.518    +0.430    ``weight_ack_toggle`` (``clk``)
``cfg_rdata[1]``  +3.397     +3.394     +0.732    +0.589    ``weight_ack_toggle`` (``clk``)
================  =========  =========  ========  ========  ==============================

No hold or drive repair was needed. Release 1.2's figures (run R25)
beside revision 2's:

=====================================  ====================  ====================
Figure                                 Release 1.2 (R25)     Revision 2 (R27)
=====================================  ====================  ====================
verdict                                SIGNOFF PASS, 31      SIGNOFF PASS, 31
setup, ``func`` / ``shift``, slow      +1.016 / +2.680 ns    +1.016 / +2.619 ns
hold, fast                             +0.122 ns             +0.122 ns
``clk`` insertion / skew, slow         1.812 / 0.236 ns      1.812 / 0.236 ns
``clk`` insertion / skew, typical      1.108 / 0.145 ns      1.108 / 0.145 ns
``clk`` insertion / skew, fast         0.720 / 0.099 ns      0.720 / 0.099 ns
``clk_cfg`` insertion / skew, slow     1.745 / 0.030 ns      1.745 / 0.030 ns
``clk_cfg`` insertion / skew, typical  1.075 / 0.018 ns      1.075 / 0.018 ns
``clk_cfg`` insertion / skew, fast     0.717 / 0.011 ns      0.717 / 0.011 ns
IR drop, VDD / VSS                     0.096% / 0.086%       0.096% / 0.086%
workload power                         59.206 mW             59.207 mW
DRC markers, LVS, router violations    0, clean, 0           0, clean, 0
wire length, vias                      4,368,148 um,         4,370,941 um,
                                       521,226               521,338
resynthesized cells (``files.synth``)  57,315                57,179
=====================================  ====================  ====================

Two figures moved. Setup in ``shift`` lost 0.061 ns on its worst paths,
``rst_n`` to the ``LATE_THRESHOLD`` registers, whose wires did not
change: ``core_released``'s multiplexer output and buffer output, at the
start of those paths, run beside the new wires and gained 3 and 10 fF
of coupling. The resynthesized netlist of revision 2, the reference of
the equivalence check, has 136 cells fewer than revision 1's, since
synthesis maps the read multiplexer again; the layout is release 1.2's.
Power grew by 1 uW, the new wires' switching.

4 Benches
=========

The released bench, on revision 2's RTL (``build/compact_r2/signoff/
bench_released``), fails four of its twelve runs at its ``ID`` check:

.. code-block:: text

   fail run/test=access: %Error: fulmar_tb.sv:449: Assertion failed in fulmar_tb: read of 0000: 464d0002, expected 464d0001 (mask ffffffff)
   (the same line in test=reset_cfg, test=reset_both and test=reset_race)

Each run stops at its first failure, so the released ``irq`` checks
were also run on revision 2's ``irq`` rule with revision 1's ``ID``: all
twelve runs passed. The released bench checks ``irq`` only where no
error bit is held with ``IRQ_ENABLE`` set, so its ``irq`` checks do not
see the change, and only its ``ID`` check fails.

The patched bench passes all twelve runs on revision 2's RTL (16 of 16
items, 31 s). On revision 1's RTL it fails six runs, at its ``ID`` check
and at its new ``irq`` checks:

.. code-block:: text

   fulmar_tb.sv:454: read of 0000: 464d0001, expected 464d0002   (access, reset_cfg, reset_both, reset_race)
   fulmar_tb.sv:1187: check_irq_rise: START_ERROR: irq 1, 1 rise(s), last at clk cycle 4322, expected one at 3634   (illegal)
   fulmar_tb.sv:1187: check_irq_rise: ABORTED: irq 0, 0 rise(s), last at clk cycle 0, expected one at 3798   (reset_core)

Coverage on revision 2 is 99.73% of lines and 99.35% of branches, and
mutants 29 of 30 (96.7%) and 19 of 20 in control (95.0%), with the
survivors of release 1.2 (mutants 3 and 91). No mutant of sign-off's
draw lies in the changed lines. The project's twenty mutants of those
lines (``tests/mutants_r2``, ``make REVISION=2 r2-mutants``: the ``ID``
constant, each error term dropped, its clearing term stuck or wrong, or
taken from the next state, the operators of the ``irq`` expression, and
``IRQ_ENABLE`` stuck or taken from the register) were each caught by
the patched bench, with the unmutated copy passing, in 345 s:

.. code-block:: text

   caught    aborted_from_next            test=reset_core (1 of 12 runs fail): check_irq_rise: ABORTED: irq 1, 1 rise(s), last at clk cycle 3796, expected one at 3798
   caught    start_error_clear_stuck      test=illegal (1 of 12 runs fail): clear_irq_last: START_ERROR cleared last: irq 0, 1 fall(s), last at clk cycle 4408, expected one at 4406
   caught    id_bit1_cleared              test=access (4 of 12 runs fail): read of 0000: 464d0000, expected 464d0002 (mask ffffffff)
   MUTANTS R2 PASS 20 of 20 caught

Eleven of them are caught by one run alone, mostly ``test=illegal``, and
the five that take a term from its next state or keep a clearing mask
rest on one cycle-exact edge check each. The script was seen to fail on
a mutant that changes nothing, on a patch that does not apply and on a
clean copy that does not build.

Ten further draws of sign-off's mutants, ``signoff run
signoff/fulmar_compact_r2.toml --only mutants --seed N`` for N from 2
to 11, put three mutants in the changed lines, and the patched bench
caught each:

.. code-block:: text

   seed 7: fulmar_registers.sv:386: 'start_error & ~status_clear[1]' stuck at 1, in the logic of error_held   caught by test=illegal
   seed 8: fulmar_registers.sv:386: status_clear[1] stuck at 0 in '~status_clear[1]', in the logic of error_held   caught by test=illegal
   seed 9: fulmar_registers.sv:386: framing_error stuck at 0 in 'framing_error & ~status_clear[2]'   caught by test=illegal

Two of those ten draws missed the bar of the whole design: seeds 5 and
6 caught 25 of 30 (83.3%, 85% needed), with their control draws
passing. Their survivors lie in logic that revision 2 leaves as
released, such as registers without a reset (``step_q``,
``access_q``, ``stage1`` of the control reset's synchronizer), a bit of
the vertical scaler's ratio table and a stuck request of a cell store
bank. The other eight draws passed. The released bench, which these
survivors would need, is locked, so they are listed as a weakness of
the released bench and not answered here.

5 Worst paths and reset window
==============================

The worst paths of the views (``make REVISION=2 r2-worst-paths``, and
release 1.2's from ``make GRADE=compact worst-paths``), setup at the
slow corner and hold at the fast one, in ns:

==============  ===========================================================  ===========  ==========
Mode, check     Path                                                         Release 1.2  Revision 2
==============  ===========================================================  ===========  ==========
func, setup     ``scaler_horizontal.position_q[1]`` to ``produced_q[10]``    +0.912       +0.912
func, setup     weight store ``rdata[32]`` to stump 1 ``leaf[2]``            +0.949       +0.949
func, hold      weight store 1 ``wen_q`` to its input latch                  +0.123       +0.123
shift, setup    ``rst_n`` to ``late_threshold[13]``                          +2.615       +2.554
shift, setup    ``rst_n`` to ``late_threshold[12]``                          +2.619       +2.558
shift, hold     weight store 1 ``wen_q`` to its input latch                  +0.123       +0.123
==============  ===========================================================  ===========  ==========

The ``func`` tables are the same path for path; ``shift`` setup lost
0.061 ns for the coupling of section 3. At a period 10% shorter no
``func`` endpoint fails in either.

The window of the core reset at the status registers (``make REVISION=2
r2-reset-window``), as the time before a ``clk_cfg`` edge at which a
fall of ``rst_n`` at the pin reaches ``busy``, ``aborted``, ``done`` or
``irq`` inside its setup and hold window:

=========  =====================  =====================
Corner     Release 1.2            Revision 2
=========  =====================  =====================
slow       3.104 to 0.211 ns      4.120 to 0.250 ns
typical    1.844 to 0.092 ns      2.423 to 0.114 ns
fast       1.120 to 0.022 ns      1.439 to 0.035 ns
=========  =====================  =====================

At the slow corner ``busy``'s window (1.397 to 0.579 ns) ends before
``aborted``'s (0.356 to 0.250 ns) opens, in both layouts. ``irq``'s
opens earliest, since its path from ``frame_done_toggle`` now passes
the spare gates.

6 Not run, and open
===================

The kit's extra DRC rules were not run on revision 2. The SRAMs are
black boxes in DRC and LVS, as for release 1.2.
