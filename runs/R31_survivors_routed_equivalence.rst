======================================================================
R31 Surviving mutants and the routed netlists' equivalence
======================================================================

.. ------------------------------------------------------------------
.. R31_survivors_routed_equivalence.rst : mutant tests, routed proofs
.. ------------------------------------------------------------------

Four questions left open by earlier runs were taken up at 1ddca16 on
the layouts of the release run R30 (commit 83d149b, every routed DEF as
in R30): the two mutants of the released RTL that survive sign-off's
draw, the MAC product bits that sign-off's ``rtl`` check leaves to
random cycles, revision 3's function against revision 2's, and
revision 3's mutant 14. The FIFO proofs of section 3 ran at 95e21c4
and the mutant tests of section 4 at 7682196. Every
tool ran with 4 threads.

1 Mutants 3 and 91 of the released RTL
======================================

Mutant 3 makes the previous window's age saturate at 251 instead of
255, and a window already at 255 then wraps to 0. The locked bench never
lets a decision come more than 251 cycles after its window started, so
it cannot see the change. A unit testbench of the performance counters
(``tests/mutants/tb_perf_counters.sv``) drives decisions up to 600
cycles late and windows stepped past after 255 to 400 cycles, 13
directed and 60 random frames, and checks both registers on every cycle
against the rules of the interface, section 3.1.

Mutant 91 inverts ``read_row_end`` in the cell sum. A proof by abc pdr
(``tests/mutants/cell_sum_equiv.sby``) of two copies of the cell sum,
clean and changed, with equal inputs from reset, shows every output
equal. Flops without a reset start at zero in both copies, and the
changed copy's ``read_row_end`` starts free. The same proof finds a
counterexample for a planted change (``read_row_end`` stuck at 0).

``make release-mutants`` (218 s):

.. code-block:: text

   clean copy passes 1 testbench
   proof rejects the planted change planted_read_row_end_stuck (counterexample in step 25)
   caught    3_age_previous_saturation    tb_perf_counters: frame 4 (previous window decided at 252), cycle 941: WINDOW_INTERVAL 40 and DECISION_LATENCY 251, 40 and 252 expected
   proved    91_read_row_end_inverted     equivalent abc pdr, invariant in frame 26, 96.89 s
   wall time 218 s
   MUTANTS PASS 2 of 2 caught or proved equivalent

The script also failed as it should on a clean copy carrying mutant 3,
on a missing ``sby``, on a planted change that is equivalent, and on a
patch that does not apply. Sign-off's mutant check still counts both as
survivors, since its draw and the locked bench are unchanged.

2 Routed netlists against the RTL
=================================

``make equivalence-routed`` proves a layout's routed netlist against its
RTL with the project's equivalence tool, in the job of the placed
netlist's proof (scan compared with ``scan_en`` low, the SRAMs compared
at their pins). ``equivalence-routed-test`` puts an inverter ahead of
``u_control.u_axi_lite.cfg_rdata[3]`` in a copy of the netlist, and
passes only if that copy is found not equivalent. The results on every
layout of R30 were:

======================  =================================  ==========  ================  ======  ===============
Configuration           Netlist                            Registers   Verdict           Time    Planted fault
======================  =================================  ==========  ================  ======  ===============
fulmar                  ``flow/6_final.v``                 10,653      equivalent        81 s    not equivalent
fulmar_eco              ``eco/7_eco.v``                    10,653      equivalent        80 s    not equivalent
fulmar_130              ``grade_130/flow/6_final.v``       10,653      equivalent        81 s    not equivalent
fulmar_compact          ``grade_compact/flow/6_final.v``   10,717      equivalent        79 s    not equivalent
fulmar_compact_r2       ``compact_r2/eco/7_eco.v``         10,717      equivalent        84 s    not equivalent
fulmar_compact_r3       ``compact_r3/flow/6_final.v``      10,814      equivalent        72 s    not equivalent
======================  =================================  ==========  ================  ======  ===============

Each pass is a checked certificate, and covers every register and
output, so the MAC product bits that sign-off's ``rtl`` check rests on
20,000 random cycles (72 to 76 compare points) are proved in all six.
Revision 2's changed netlist, with its eight used spares, is proved
against revision 2's RTL. The largest process took 1.6 GB.

A first test put the inverter behind a product bit
(``u_cascade.g_mac[0].u_mac.product_q[10]``) of revision 3. The tool
named the inverted cell as the suspect but found no run that reaches the
difference within 900 s, and ended INCONCLUSIVE (exit 2), which the
test counts as a failure of the check. The test was moved to a register
of the AXI4-Lite read data, where a difference shows at a port.

3 Revision 3 against revision 2
===============================

Sign-off's ``equiv`` against revision 2's synthesized netlist (``make
REVISION=3 r3-equiv-r2``, R29) left 8 of 10,714 registers undecided,
bit 28 of the eight entries of the channel sums' queue. Revision 3
changes the channel sums only by passing ``scan_en`` to that queue, a
word FIFO whose entries revision 3 clocks through a gate each. ``make
REVISION=3 r3-equiv-fifo`` (``tests/equiv_r3``, 84 s) proves revision
3's FIFO with ``scan_en`` low equal to revision 2's, head and count on
every cycle from reset, with free push and pop and the entries equal
but free at the start, at all four sizes the design uses. Each proof is
a k-induction at depth 4 with the pointers, counts and entries asserted
equal, and each rejects a planted change (an entry loaded at the next
write index):

.. code-block:: text

   holds   queue_106x8  channel sums queue   in 70 s
   holds   word_32x4    scaler word FIFO     in 1 s
   holds   line_32x5    line store FIFO      in 1 s
   holds   line_32x6    line store FIFO      in 2 s
   queue_106x8 rejects planted_entry_load_next (counterexample entries_equal, head_equal in step 1, ...)
   FIFO EQUIV PASS 4 of 4 sizes equal with scan_en low, planted_entry_load_next rejected at every size

The proof also shows that the pointers of the five- and six-entry FIFOs
never pass their last entry. With it, the 8 registers are settled at the
RTL level; the netlists themselves were not compared again.

The equivalence tool was also tried on revision 3's routed netlist
against revision 2's RTL, by hand in a scratch folder. Revision 3's
array registers have other names, and 3,408 registers found no
partner: the first try ended undecided (no relation between the
registers), and a second, from the reset of both designs, used up its
1,800 s.

4 Mutant 14 of revision 3
=========================

Mutant 14 clears bit 4 of lane 3's byte where the horizontal scaler
assembles its words. In revision 3 that byte loads only from the
interpolator, and lane 3 always belongs to the word that a batch
completes, so the mutant changes a pushed word only when the completing
batch does not write lane 3. Three proofs in ``tests/mutants_r3`` show
that such a word is padding:

=========================  ==========================================================  ================  ======================
Proof                      Claim                                                        Engine            Planted change
=========================  ==========================================================  ================  ======================
``scaler_short_words``     a push without lane 3 is a row's last word, with the         k-induction, 24   ``planted_word_end_lane2``,
                           width not a multiple of four                                                   step 9
``word_fifo_order``        the word FIFO returns its words in the order pushed          k-induction, 20   ``planted_fifo_read_wrap``,
                                                                                                          step 13
``gradient_padding``       lanes 1 to 3 of a row's last word never change the           abc pdr           ``planted_gradient_left_edge``,
                           gradient's outputs                                                             step 11
=========================  ==========================================================  ================  ======================

The scaler proof holds on one copy of the scaler, its internal state
made visible to the harness, with supporting invariants that are
themselves asserted. It assumes that a level starts on an idle scaler
and that the width holds through a level, as the pixel input and the
level geometry arrange; registers without a reset start free. A first
proof that compared a clean and a changed scaler word by word after the
FIFO stayed undecided after 900 s, and abc pdr did not decide the
single-copy claim either, so the script takes a k-induction pass as
well as a pdr pass. What joins the proofs rests on reading the RTL: the
line store and the vertical scaler carry words lane by lane, and the
gradient's last-word tag marks the scaler's last word of a row.

``make REVISION=3 r3-mutants`` (64 s):

.. code-block:: text

   window_control_equiv rejects the planted change planted_band_load_level_last (counterexample in step 25 at window_control_miter.sv:129)
   scaler_short_words rejects the planted change planted_word_end_lane2 (counterexample in step 9 at scaler_short_words_harness.sv:198)
   word_fifo_order rejects the planted change planted_fifo_read_wrap (counterexample in step 13 at word_fifo_order_harness.sv:129)
   gradient_padding rejects the planted change planted_gradient_left_edge (counterexample in step 11 at gradient_padding_miter.sv:168)
   proved    104_band_load_step_accept    equivalent with scan_en low
   caught    110_descriptor_load_state    tb_pass_sequencer: level 2 before its setup: descriptor 0001ff, held 080a07
   proved    14_lane3_byte_bit4           scaler words leave lane 3 only past the row end, word FIFO keeps order, gradient results ignore row padding
   caught    15_fold_bit2                 tb_cell_sum: cell row 127: written to bank 1 address 17c, ring slot 1 expected
   MUTANTS R3 PASS 4 of 4 caught or proved equivalent
