=====================================================================
R32 Revision 4: reset crossings, the ECO and its sign-off
=====================================================================

.. ------------------------------------------------------------------
.. R32_revision4_eco.rst : revision 4's functional ECO of record
.. ------------------------------------------------------------------

Revision 4 was built on release 1.4's routed database (the layout of
R29 and R30, DEF ``2154f171...``), 4 threads a tool. The crossing
query, the reset-assertion run and the window run were first run on
release 1.4's netlists and views, before the scheme was chosen, and then
on revision 4's. Scripts as at commit 0cc47df and later, as named below.

1 Revision 3's reset crossings
==============================

``scripts/reset_crossings.py`` without a list fails on both of revision
3's netlists, as it must. It finds every reset that can change a
register's data, a gate's enable, a macro input or an output port
between clock edges:

=================  ============  ==============  ===============
Endpoint           ``rst_n``     ``rst_cfg_n``   Endpoints
=================  ============  ==============  ===============
register data      2,518         459             10,000
gate enable        103           14              106
macro input        0             0               2,296
output port        3             42 (44 routed)  117
=================  ============  ==============  ===============

150 of the ``rst_n`` register crossings are control-domain registers
(``busy``, ``aborted``, ``done``, ``done_seen``, ``irq``,
``weight_request_toggle`` among them) and 2,368 are core registers
without a clear behind registers that ``rst_n`` clears at once. The 459
from ``rst_cfg_n`` are core registers, among them the core control's
``state[2:0]``, ``frame_owned``, ``weight_owned``, ``request_seen`` and
the three toggles. Both result gates' enables are named. The routed
netlist adds ``scan_out[0]`` and ``[1]``, which stitching drives from
control flops.

2 Reset-assertion timing on release 1.4's views
===============================================

The run launches each reset at its synchronizer's second stage, which
is where scheme 1 starts it, enables clear arcs after the sign-off
constraints (``set sta_preset_clear_arcs_enabled 1``) and times only the
endpoints that the same reset does not clear. The core tree reaches its
clear pins about 2.7 ns after the multiplexer at its root, through some
twelve buffers:

.. code-block:: text

   core     other domain clk_cfg     111    2.497    2.098     2.497
   core     no clear     clk        2560    6.973    1.441    -1.723  ...g_window[0].beat_q[6]$_DFF_P_/D
   core     gate enable  clk          95    2.569    2.196    -1.823  ...g_window[1].u_window_gate.u_gate/GATE
   core     output port  clk           3    0.589    2.603     0.589  det_tlast / pix_tready
   control  other domain clk         434    3.198    1.180     3.198
   control  output port  clk_cfg      42    5.096    1.822     5.096

(slow corner; setup, hold and one-cycle setup slack in ns). Every
endpoint of the other domain, every output port and every gate that
clocks a memory met one cycle at every corner. 362 core registers
without a clear and 5 core gate enables did not, at the slow corner
only, all behind the clears of the horizontal scaler's ``position_q``,
the sequencer's ``slot_q`` and ``sy_q`` and the cascade control's
``m1_first_q``, ``m1_data_q``. Moving those clears up the tree was
tried in the timer: with the five worst clears taken out the worst path
moved to the next bits of the same registers at -1.422 ns, so the fix
would rebuild the tree, which the ECO cannot. These endpoints hold no
value that is used before the domain leaves reset, at least six cycles
after it enters (specification, sections 13.1 and 13.2), so they are
timed against two cycles; the four-state reset check shows that no
control output depends on them after a reset of the minimum length.
Gates that clock an SRAM or a latch keep one cycle. With that budget
scheme 1 met every endpoint at every corner, and it was chosen.

3 The difference and the change list
====================================

``eco/r4/expected.txt`` was written from the RTL change before the
finder's first run. ``make REVISION=4 r4-difference`` found the same 11
items (four view flops removed, four synchronizer clears tied off, the
two first stages' and ``cfg_rdata[0]``'s next states) among 10,638
common registers, with their clocks, clears and sets traced, and proved
the rest equal in 113 s (34,658 compared points over 11,405 inputs). A
planted clear, a removed register and a swapped gate each made it fail.

``cfg_rdata[0]``'s new term, ``_016411_ & _013836_``, was proved equal to
revision 4's next state over 194 inputs and mapped onto
``spare_r0_c3_nand2_1`` and ``spare_r0_c3_mux2``; a planted NOR failed
the proof. The change list (``eco/r4/changes.txt``, 58 lines) then
takes the constant 1 of each first stage's ``D`` to both stages' clears
and the reset pin's net to the first stage's ``D``, moves each view
multiplexer's ``A0`` to the other domain's second stage, removes the
four view flops and joins their scan neighbours, and moves four flops
between chains so that the eight chains hold 1,257 or 1,258.

4 The ECO stage
===============

The change removed 4 of release 1.4's 66,395 placed cells and moved pins
of 21 more (two of them spare cells), well under the 1% at which the
change would be laid out anew. It touched 29 nets (4 nets left with no
pin were deleted with the flops; sign-off counts 33 nets rerouted) and
placed 24 fill cells in the four flops' sites. Every
other routed net was held; the route of the touched nets on Metal1 to
Metal4 ended with no violation and no antenna fault in its first round,
so no held net was released. Their wire grew from 2,780 to 3,143 um.
Two leaf buffers of the clock trees, ``clkbuf_leaf_386_clk`` and
``clkbuf_leaf_20_clk_cfg``, had only view flops as sinks and now drive
none.

.. code-block:: text

   eco      slow   setup wns    0.693 tns      0.000
   eco      slow   hold  wns    0.359 tns      0.000
   eco      fast   setup wns    3.222 tns      0.000
   eco      fast   hold  wns    0.117 tns      0.000
   eco_path routed     setup    3.946  u_control.u_core_reset_sync.stage2$_DFF_PN0_/Q -> u_control.u_axi_lite.cfg_rdata[0]$_DFF_PP0_/D

5 Revision 4's checks
=====================

=======================================  ==============================================================
Check                                    Result
=======================================  ==============================================================
crossing query, synthesized and routed   2 crossings, both synchronizer first stages, listed and
                                         verified; 13 of 13 planted cases judged as expected
reset-assertion run                      no negative slack at any corner; worst one-cycle figures at
                                         the slow corner: other domain +2.263 ns, output port
                                         ``det_tlast`` +0.338 ns, core registers without a clear
                                         -1.974 ns (two cycles: +6.722 ns); a planted 12 ns late
                                         ``clk`` fails it
window run                               only ``u_core_reset_sync.stage1`` (1.022 to 1.153 ns after the
                                         ``clk`` edge, slow) and ``u_cfg_reset_sync.stage1`` (1.213 to
                                         1.322 ns) have a window; revision 3's views fail the same check
                                         with 3,383 endpoints
routed netlist against the RTL           EQUIVALENT; the planted inverter NOT-EQUIVALENT
scan flush                               8 chains of 1,257 to 1,258, pass; planted faults fail
floorplan and scan rules                 pass, with its 11 planted faults
clock report                             ``clk`` 2.073 / 0.345 ns, ``clk_cfg`` 1.982 / 0.055 ns (slow)
four-state reset check                   pass on revision 4's RTL, planted fault fails
read registers, banned cells, spares     pass, each with its planted faults
SRAM clock query                         pass, planted latch fails
LEF against release 1.4                  equal up to pin order, antenna figures too
bench, coverage, mutants                 16 of 16; 99.74% / 99.48%; 27 of 30 and 17 of 20
kit's extra DRC rules                    ``make REVISION=4 drc-extra``: no marker (71 min)
=======================================  ==============================================================

The four-state check first failed on revision 4: four RTL assertions
judged the cycle before the synchronizers had taken the reset, when the
reset is unknown. They now stand down unless the reset is high.

The first full sign-off run of ``fulmar_compact_r4`` passed 30 checks
and failed ``gatesim`` (12 of 24 runs, every run started from all ones)
and ``record`` (no row yet):

.. code-block:: text

   fail final/test=workload: fails from ones: %Error: fulmar_tb.sv:986: Assertion failed in fulmar_tb: pix_tready 1 at clk edge 2, core in reset from edge 2

The bench holds ``scan_en`` high for its first five edges, so that flops
behind closed gates see a clock in reset. The synchronizers' first
stages are scan flops, which then shift their scan input instead of
taking the pin: from an all-ones start neither domain saw its reset
until ``scan_en`` fell, and the core stood in reset for three edges. The
zero-delay RTL runs start from zeros and missed it. The bench now dates
its power-up resets from the fall of ``scan_en`` and holds them for the
minimum length after it, and the specification (section 13.2) and the
integration notes say that ``scan_en`` must be low for a reset to be
taken. The gate-level group then passed 24 of 24, and the nine mutants
were caught again.

Sign-off's figures of that run: setup +0.827 ns, hold +0.116 ns,
34.053 mW of workload power, 53,969 synthesized cells (revision 4's own
synthesis, the reference of ``equiv``), and its ``frozen`` check passed
with the four removed flops as its only exceptions.

With the bench fixed, ``signoff run signoff/fulmar_compact_r4.toml
--record`` at commit 62ffaa2 printed ``SIGNOFF PASS fulmar_compact_r4:
31 passed; not applicable: levels, faults, record`` and wrote revision
4's 16 figures to ``runs/signoff.csv`` (34.042 mW, setup +0.827 ns,
hold +0.116 ns).

Sign-off's mutant draw on revision 4 passed its bars (27 of 30, and 16
of 20 in control) with two control survivors that revision 3's draw did
not have. Mutant 94 takes the reset off the cascade control's state:
after a core reset inside an early window the block starts stump reads
for a window that no one loaded, which the bench never provoked since
its core resets do not fall in that window. Mutant 97 stops the top
record slot from loading, so the frame-end record is lost when three
detections wait. ``make REVISION=4 r4-draw-mutants`` catches both with
unit benches of the cascade control and the detection output (about
30 s). Mutants 3, 14, 15, 104 and 110 are revision 3's and keep their
tests.

