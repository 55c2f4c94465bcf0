========================================================================
R29 Revision 3: power by part, the levers tried and the layout of record
========================================================================

.. ------------------------------------------------------------------
.. R29_revision3_power.rst : revision 3's power work, trial by trial
.. ------------------------------------------------------------------

Revision 3 was built at 984e07f and its successors, 8 threads a tool
(6 for trial T2), each trial judged by sign-off's power check on its
routed layout (``--only power``, the workload run at the typical corner
with extracted parasitics). The power tables by part come from
``scripts/power_table.py`` on sign-off's table by instance and the
judged netlist. A flop counts as gated when a clock gate stands between
its clock pin and the clock port, so the feature path's RTL gate, which
clocks some 3,300 flops, counts as well as the window array's and the
MACs'.

1 Baseline
==========

Release 1.2's routed layout was rebuilt from a clean checkout at 623fd7e
(routed DEF ``a2c26bff...``, as in R25 and R28) and judged again: 59.206
mW, as in R25. The flops take 31 mW, the latches of the SRAM wrappers
2.9 mW and the clock tree 16.4 mW, 2,407 buffers, most of them drive-4
leaves of eight sinks. Of the 10,064 flops, 4,098 are clocked every
cycle at 4.5 uW each. Nearly all of that is clock-pin power, paid
whether the flop loads or holds, and in the workload run most of these
flops hold their value through a multiplexer from their own output on
most cycles.

2 Attempt A1: clock gates inferred by synthesis (dropped)
=========================================================

Synthesis with its clock-gate inference and the kit's only gate with a
test enable, on revision 3's RTL with the SRAM wrappers excepted, gated
13 bits behind 3 gates, each with its multiplexer kept. Five variants
(a lower bank width, the free register policy, the resets named,
power as the goal, no exception) weighed at most 1,081 of the 5,553
bits that load under an enable and never removed a multiplexer
(tools/README.rst gives the messages). On the detection output alone
the same inference gated 351 bits behind 73 gates with every
multiplexer removed, and that unit's gated netlist was proved equal to
its RTL with the gates folded into enables; with one gate's enable
tied high the proof failed. Since the flat design could not be gated
so, the banks were written into the RTL with the existing gate wrapper
(specification, section 12.2), as the plan foresaw for a failed proof.

3 Attempts A2 to A4
===================

The table gives each trial's power by part. T1 is release 1.2's netlist
with the leaf clusters driven by drive-2 buffers; T2 is revision 3's
RTL with release 1.2's tree settings; T3 is revision 3 with drive-2
leaves, the first full build; T4 is the layout of record (section 5).

=========================  =========  =========  =========  =========  =========
Part, mW                   T0 1.2     T1 leaves  T2 gates   T3 both    T4 record
=========================  =========  =========  =========  =========  =========
flops, every cycle         18.478     18.322     7.118      7.093      7.070
flops, gated               12.468     12.344     7.429      7.388      7.391
latches                    2.910      2.907      2.903      2.901      2.900
clock gates                0.019      0.019      0.214      0.214      0.212
clock tree                 16.421     12.661     10.454     9.176      8.307
SRAM macros                5.232      5.232      5.231      5.232      5.229
spare flops                0.321      0.319      0.322      0.321      0.319
logic and other            3.356      3.364      2.672      2.636      2.642
workload power             59.206     55.169     36.343     34.961     34.070
=========================  =========  =========  =========  =========  =========

The clock tree by buffer size, with the clock gates and the project's
clock report at the slow corner:

=========================  =========  =========  =========  =========  =========
Tree                       T0 1.2     T1 leaves  T2 gates   T3 both    T4 record
=========================  =========  =========  =========  =========  =========
buf_2                      0          2,160      0          2,310      2,255
buf_4                      1,883      118        2,609      651        618
buf_8                      408        145        519        308        286
buf_16                     116        62         221        177        161
clock gates                8          8          106        106        106
``clk`` insertion / skew   1.812 /    1.984 /    2.278 /    2.357 /    2.073 /
                           0.236 ns   0.290 ns   0.296 ns   0.381 ns   0.345 ns
=========================  =========  =========  =========  =========  =========

- A2, drive-2 leaves (T1, kept): on release 1.2's netlist, 4.0 mW less,
  all from the tree, within the clock slew limit and every timing check
  of sign-off (setup +0.998, hold +0.117 ns). The smaller leaves also
  need fewer drive-8 and drive-16 buffers above them.
- A3, the RTL gates (T2, kept): 22.9 mW less than release 1.2. The
  gated flops cost 0.87 uW each, a fifth of an ungated one, and the
  tree loses 6 mW, since the leaves behind a closed gate stand still.
  The 98 new gates cost 0.2 mW together.
- A4, both (T3, kept): the leaves take another 1.4 mW off T2.

On the first gated trial (T2) the gated clocks' pulses in sign-off's
activity were compared with the high time of their enables in the same
workload run. They agree to within 0.0004 pulses a cycle, the few
pulses of the start-up reset, when ``scan_en`` holds every gate open:

.. code-block:: text

   gate                                                       pulses/clk  GATE high
   u_cascade.u_detection_output.u_position_gate.u_gate            0.0312     0.0308
   u_cascade.u_detection_output.u_count_gate.u_gate               0.0010     0.0006
   u_control.u_core_control.u_set_copy_gate.u_gate                0.0005     0.0000
   u_cell_window.u_sum.u_input_gate.u_gate                        0.1632     0.1628
   u_feature_path.u_clock_gate.u_gate                             0.7417     0.7413
   u_cell_window.u_array.g_row[0].u_gate.u_gate                   0.0534     0.0530
   u_cascade.u_early_sum.u_total_gate.u_gate                      0.3852     0.3848

The detection output's position bank loads on 3.1% of the cycles, as
the RTL simulation of the workload run counts it (97% held).

4 Failures on the way
=====================

- Global route of the first gated build overflowed by one Metal3 track
  on two edges over the window array, with release 1.2's placement
  density and adjustments. The density went from 0.72 to 0.69 (the
  gates save 4.5% of cell area) and Metal3 keeps 0.25 back, not 0.3.
  At 0.69 alone one edge still overflowed.
- T3's sign-off failed ``rtl``: the FIFO entries, window slots, lane
  bytes and detection slots, written on one gated clock each, read as
  nine memories with a write port for each clock, which the check does
  not take. Each element is now a register of its own generate block,
  and the arrays are wires of their outputs.
- The rebuilt layout then failed the clock report: ``clk`` skew 0.799
  ns at the slow corner. After routing, three SRAM clock pins were 0.08
  to 0.10 ns early and got a delay buffer each at the macro's centre,
  which legalization put below the macro, some 200 um from the pin
  behind a drive-2 leaf: the weight store's second macro then came
  0.56 ns late. Revision 3 puts such a buffer at the pin.

5 Layout of record
==================

The layout of record, T4, was built by ``make REVISION=3 signoff
SIGNOFF_FLAGS=--record`` at d5a9093 and printed SIGNOFF PASS
fulmar_compact_r3 with 30 checks passed (rebuilt, levels and faults not
applicable, record written). Its row in ``runs/signoff.csv`` was
committed at 83d149b, on which the release run R30 started.

==============================================  =====================  =====================
Figure                                          Release 1.2 (R25)      Revision 3 (T4)
==============================================  =====================  =====================
workload power, typical                         59.206 mW              34.070 mW (-42.5%)
clock power / sequential / macro                16.4 / 34.2 / 5.2 mW   8.5 / 17.7 / 5.2 mW
setup slack, every mode and corner              +1.016 ns              +0.827 ns
hold slack, every mode and corner               +0.122 ns              +0.116 ns
``clk`` insertion / skew, slow (clock report)   1.812 / 0.236 ns       2.073 / 0.345 ns
``clk_cfg`` insertion / skew, slow              1.745 / 0.030 ns       1.982 / 0.059 ns
static IR drop, worse rail                      0.096%                 0.091%
DRC markers, LVS, router violations, antennas   0, clean, 0, 0         0, clean, 0, 0
synthesized cells (with 704 spare)              57,315                 51,602
utilization, synthesized / routed               65.5% / 74.0%          62.7% / 72.1%
placed cells                                    68,526                 66,395
wire length                                     4,368,148 um           4,311,691 um
coverage, lines / branches                      99.7% / 99.4%          99.7% / 99.5%
mutants, all / control                          29 of 30 / 19 of 20    27 of 30 / 18 of 20
==============================================  =====================  =====================

The project's own checks passed in the same make run, each with its
planted faults: the read registers, the clock report at three corners,
the floorplan and scan rules with the band of 62% to 63%, the flush of
eight chains of 1,258 flops with the gates in place, the banned count,
the spare cells with a spare flop planted on a gate's output, the SRAM
clock query on the synthesized and the routed netlist with a latch
planted on a gated clock, the views' read-back, the LEF comparison
(equal to release 1.2's but for the antenna figures of 219 of 268 pins,
whose largest gate-area ratio fell from 1172 to 494) and the worst-path
tables. The outline, pins, pin order and ports are release 1.2's by
sign-off's frozen check, and the macro and spare cell places equal
release 1.2's in the DEF.

Sign-off's ``equiv`` compares the routed netlist with revision 3's
synthesized netlist and ``rtl`` with revision 3's RTL, both with the
gates folded into enables, and both passed. ``make REVISION=3
r3-equiv-r2`` runs ``equiv`` against revision 2's synthesized netlist
instead: 10,706 of 10,714 registers were proved, and the next states of
bit 28 of the eight entries of the channel sums' queue stayed undecided
(``8 of 10714 registers' next states are undecided``), so that proof is
not complete.

Three mutants survive besides the known mutant 3: 14 (a lane byte of
the scaler's word assembly stuck at 0), 15 (the cell sum's row fold),
and in ``control`` 104 and 110, each of which widens a new gate's enable
(the band position's and the sequencer's descriptor). The bars (85%
and 70%) are met.

6 Frames alone
==============

The workload run takes 109.4 us, of which the frame runs from the first
accepted pixel beat at 19,753 ns to the DONE interrupt at 108,461 ns
(``make REVISION=3 frame-window``). ``signoff/frames_compact.toml`` and
``signoff/frames_compact_r3.toml`` take the power over 19,760 to 108,450
ns:

=====================  ===========  ===========  ======
Layout                 Whole run    Frame alone  Saving
=====================  ===========  ===========  ======
release 1.2            59.206 mW    66.710 mW
revision 3 (T3)        34.961 mW    40.338 mW    39.5%
revision 3 (T4)        34.070 mW    39.452 mW    40.9%
=====================  ===========  ===========  ======

Over the whole run the layout of record saves 42.5%, over the frame
alone 40.9%: the whole-run figure overstates the saving in sustained
operation by 1.6 points, since the gated banks stand still while the
run resets and loads its configuration. Both layouts draw more during
the frame than over the run.

7 The kit's extra DRC rules
===========================

The sign-off command's drc check ran with ``-D drc_rules=extra``, as
``make REVISION=2 drc-extra`` and ``make REVISION=3 drc-extra`` run it,
on revision 2's changed layout (its Metal1 to Metal4 were new and had
not met these rules) and on revision 3's layout of record, beside the
other runs of this record on the same machine:

.. code-block:: text

   fulmar_compact_r2  PASS  drc  3 of 3 items passed, 4546 s
   fulmar_compact_r3  PASS  drc  3 of 3 items passed, 4436 s
                        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                              RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
                        note: density was not checked

No rule broke on either layout. Density stays unchecked, as for the
earlier layouts (R15, R21, R26).

8 Surviving mutants
===================

Sign-off's draw on revision 3 left mutants 3, 14 and 15 of the whole
design and 104 and 110 of control. ``make REVISION=3 r3-mutants``
(``tests/mutants_r3``, run by hand, 68 s) applies each to a copy of
revision 3's RTL and judges it by two unit benches and a proof:

.. code-block:: text

   clean copy passes 2 testbenches
   proof rejects the planted change planted_band_load_level_last (counterexample in step 25)
   proved    104_band_load_step_accept    equivalent with scan_en low
   caught    110_descriptor_load_state    tb_pass_sequencer: level 2 before its setup: descriptor 0001ff, held 080a07
   SURVIVED  14_lane3_byte_bit4
   caught    15_fold_bit2                 tb_cell_sum: cell row 127: written to bank 1 address 17c, ring slot 1 expected
   MUTANTS R3 FAIL 3 of 4 caught or proved equivalent, 1 survived, 0 could not run

Mutant 104 can differ only when a step is accepted while a band's last
window is showing, which the window control never allows; the proof
holds with ``scan_en`` low, as the equivalence checks take it. Mutant 110
changes the sequencer's descriptor outputs while their valid flag is
low, which the rest of the design ignores. Mutant 15 misplaces cell row
127, which only a full 512-row frame reaches. Mutant 14 survives: the
flop is read only as the last byte of a row's last word when the output
width is not a multiple of four, a padding byte that the gradient
ignores, and no rule for it is written and no proof of the feature path
was made. The test stays in as a listed miss. Mutant 3 is the survivor
of every release (R08b).

9 Sign-off report, excerpt
==========================

The verdict lines of the layout of record's run (``make REVISION=3
signoff SIGNOFF_FLAGS=--record`` at d5a9093):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  corners      15 of 15 items passed, 230 s
   PASS  slack        39 of 39 items passed, 232 s
   PASS  crossings    5 of 5 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  macros       15 of 15 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  exceptions   3 of 3 items passed, 425 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  constrained  19 of 19 items passed, 428 s
   PASS  sdc          23 of 23 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  frozen       4 of 4 items passed, 632 s
   PASS  power        4 of 4 items passed, 875 s
   PASS  rtl          7 of 7 items passed, 1200 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  lvs          12 of 12 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 1726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fulmar_compact_r3: 30 passed; not applicable: rebuilt, levels, faults, record

The power table by part of section 3 comes from the check's table by
instance (``make REVISION=3 r3-power-table``).
