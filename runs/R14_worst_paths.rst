==========================================
R14 Worst paths of both releases
==========================================

.. ------------------------------------------------------------------
.. R14_worst_paths.rst : worst setup and hold paths of both releases
.. ------------------------------------------------------------------

Commit fa2a916 ran ``make worst-paths`` and ``make
eco-worst-paths`` on the hand-off views that ``make views eco-views``
had just built from the frozen layout (``6_final``) and the kit-update
ECO (``7_eco``). Each release took four OpenROAD sessions (``func`` and
``shift``, setup at the slow corner and hold at the fast one), one
corner and one thread each, side by side, in 42 s and 44 s. Each
session read the views' netlist and the corner's SPEF, the cells' and
SRAMs' Liberty of that corner, and ``constraints/fulmar.sdc`` with
``SIGNOFF_MODE`` set to the mode, with its driving cells and loads, and
with clocks propagated. The SDC sets the 5% derates itself (early 0.95,
late 1.05 on cells and nets), so the script adds none.

The reports hold the five worst paths of each path group, each to its
own endpoint (``build/worst_paths/`` and ``build/eco/worst_paths/``).
``scripts/worst_paths.py`` reads them and tabulates the five worst over
all groups of each mode and check. It stops with an error on any line
that it cannot read, on a path cut short, and on a worst slack that is
not among the paths listed. A copy of the current kit's ``func`` setup
report cut at 40,000 bytes was refused::

    FAIL worst paths: /tmp/wp/bad/func_slow.rpt: no wns, tns or worst slack line, the report is cut short

and so were a copy without its worst path ("worst slack 0.692 is not
among the paths (worst listed 0.700); a path is missing") and one with a
line replaced.

1 Paths
=======

In the tables below, names start below the top level, and the units
are those of the specification, section 6. Stages count the cells of the
data path from the launching register or macro on. Cell and wire are the
sums of the cells' and the nets' delays in ns, so a long wire shows
mostly in the cell that drives it. Skew is the capture clock's latency
minus the launch clock's, before the pessimism removal. For a port the
launch latency is that of the register that its delay refers to, and a
dash marks a path that ignores clock latency.

The setup paths of ``func`` at the slow corner:

=======  ======  ==========================================  ==================================  ===========================  ======  =====  =====  =====  ======
Kit      Slack   Startpoint                                  Endpoint                            Units                        Stages  Cell   Wire   Macro  Skew
=======  ======  ==========================================  ==================================  ===========================  ======  =====  =====  =====  ======
current  +0.692  u_weight_store.g_macro[0].u_sram.rdata[3]   g_stump[0].u_stump.leaf[1]          weight store to stump units  23      7.314  0.028  -      -0.167
current  +0.700  u_store.g_bank[1].u_bank.g_512x64.u_macro   u_store.g_bank[1].u_bank.rdata[38]  cell store to cell store     3       7.369  0.029  start  -0.124
current  +0.711  u_weight_store.g_macro[0].u_sram.rdata[36]  g_stump[1].u_stump.leaf[2]          weight store to stump units  28      7.281  0.017  -      -0.198
current  +0.728  u_weight_store.g_macro[0].u_sram.rdata[36]  g_stump[1].u_stump.leaf[0]          weight store to stump units  28      7.265  0.017  -      -0.198
current  +0.736  u_weight_store.g_macro[0].u_sram.rdata[36]  g_stump[1].u_stump.leaf[1]          weight store to stump units  28      7.258  0.017  -      -0.198
update   +0.672  u_weight_store.g_macro[0].u_sram.rdata[3]   g_stump[0].u_stump.leaf[1]          weight store to stump units  23      7.328  0.027  -      -0.175
update   +0.681  u_store.g_bank[1].u_bank.g_512x64.u_macro   u_store.g_bank[1].u_bank.rdata[38]  cell store to cell store     3       7.389  0.031  start  -0.123
update   +0.695  u_weight_store.g_macro[1].u_sram.rdata[36]  g_stump[3].u_stump.leaf[1]          weight store to stump units  25      7.249  0.027  -      -0.234
update   +0.696  u_weight_store.g_macro[1].u_sram.rdata[36]  g_stump[3].u_stump.leaf[5]          weight store to stump units  25      7.248  0.027  -      -0.235
update   +0.706  u_weight_store.g_macro[1].u_sram.rdata[36]  g_stump[3].u_stump.leaf[4]          weight store to stump units  25      7.239  0.027  -      -0.235
=======  ======  ==========================================  ==================================  ===========================  ======  =====  =====  =====  ======

The hold paths of ``func`` at the fast corner:

=======  ======  ======================================  ===================================================  ============================  ======  =====  =====  =====  ======
Kit      Slack   Startpoint                              Endpoint                                             Units                         Stages  Cell   Wire   Macro  Skew
=======  ======  ======================================  ===================================================  ============================  ======  =====  =====  =====  ======
current  +0.115  u_line_store.g_macro[1].u_sram.men_q    u_line_store.g_macro[1].u_sram.g_latch[0].u_latch    line store to line store      1       0.135  0.000  -      +0.069
current  +0.116  u_store.g_bank[2].u_bank.men_q          u_store.g_bank[2].u_bank.g_latch[0].u_latch          cell store to cell store      1       0.133  0.000  -      +0.066
current  +0.116  u_line_store.g_macro[2].u_sram.ren_q    u_line_store.g_macro[2].u_sram.g_latch[2].u_latch    line store to line store      1       0.127  0.000  -      +0.062
current  +0.117  u_weight_store.g_macro[1].u_sram.ren_q  u_weight_store.g_macro[1].u_sram.g_latch[2].u_latch  weight store to weight store  1       0.134  0.000  -      +0.072
current  +0.117  u_weight_store.g_macro[1].u_sram.men_q  u_weight_store.g_macro[1].u_sram.g_latch[0].u_latch  weight store to weight store  1       0.137  0.000  -      +0.074
update   +0.112  cfg_wdata[21]                           u_axi_lite.access_wdata[21]                          port to AXI4-Lite slave       2       0.124  0.001  -      +0.063
update   +0.114  cfg_wdata[28]                           u_axi_lite.access_wdata[28]                          port to AXI4-Lite slave       2       0.124  0.001  -      +0.063
update   +0.116  cfg_wdata[10]                           u_axi_lite.access_wdata[10]                          port to AXI4-Lite slave       2       0.127  0.001  -      +0.063
update   +0.117  u_line_store.g_macro[1].u_sram.men_q    u_line_store.g_macro[1].u_sram.g_latch[0].u_latch    line store to line store      1       0.137  0.000  -      +0.070
update   +0.117  u_line_store.g_macro[2].u_sram.ren_q    u_line_store.g_macro[2].u_sram.g_latch[2].u_latch    line store to line store      1       0.128  0.000  -      +0.064
=======  ======  ======================================  ===================================================  ============================  ======  =====  =====  =====  ======

The setup paths of ``shift`` at the slow corner, all in the group of
the reset inputs' delay bound:

=======  ======  ==========  ==================================  =====================  ======  =====  =====  =====  ====
Kit      Slack   Startpoint  Endpoint                            Units                  Stages  Cell   Wire   Macro  Skew
=======  ======  ==========  ==================================  =====================  ======  =====  =====  =====  ====
current  +4.022  rst_cfg_n   u_core_control.ratio_copy[67]       port to level control  16      4.276  0.050  -      -
current  +4.231  rst_cfg_n   u_core_control.ratio_copy[68]       port to level control  15      4.074  0.048  -      -
current  +4.256  rst_cfg_n   u_core_control.late_threshold[110]  port to level control  14      4.052  0.049  -      -
current  +4.256  rst_cfg_n   u_core_control.late_threshold[107]  port to level control  14      4.052  0.050  -      -
current  +4.262  rst_cfg_n   u_core_control.late_threshold[45]   port to level control  14      4.045  0.050  -      -
update   +4.398  rst_cfg_n   u_core_control.ratio_copy[67]       port to level control  17      3.908  0.054  -      -
update   +4.495  rst_cfg_n   u_core_control.ratio_copy[71]       port to level control  16      3.809  0.054  -      -
update   +4.496  rst_cfg_n   u_core_control.ratio_copy[77]       port to level control  16      3.804  0.055  -      -
update   +4.504  rst_cfg_n   u_core_control.ratio_copy[78]       port to level control  16      3.796  0.055  -      -
update   +4.509  rst_cfg_n   u_core_control.ratio_copy[79]       port to level control  16      3.791  0.055  -      -
=======  ======  ==========  ==================================  =====================  ======  =====  =====  =====  ====

The hold paths of ``shift`` at the fast corner are those of ``func``
(the same ten paths, the current kit's first at +0.116 ns), since both
modes clock the SRAM input latches and the AXI4-Lite inputs alike.

2 What limits the paths
=======================

**Weight store to stump units (setup).** The path runs from a read
register of the weight store through a select port, the compare and
the leaf multiplexer of a stump unit, all in the one cycle that the
stump unit's RTL gives them. Its 23 to 28 stages make it the deepest path, but the wire
decides it: the current kit's worst path leaves the register at (1909,
699) um, goes north to (1948, 888), east to (2138, 877), back to (2115,
711) and west to the leaf register at (1623, 488), about 1.3 mm in all.
Nine stages drive 30 fF or more and take 4.66 of its 7.31 ns, the worst
a drive-1 cell on the 440 um leg::

         1    0.079    1.097    1.123    6.686 v _089870_/Y (sg13g2_nand3_1)

The worst paths of all 28 leaf registers start at bits 3 and 4 of a
feature index (``rdata[3]``, ``rdata[35]`` and ``rdata[36]``), which
select the byte in the select port. The clock takes 0.167 to 0.235 ns
more, since the leaf registers sit early in the tree (1.470 ns against
1.637 ns at the launching register), of which the pessimism removal
gives 0.124 ns back. In the update the path takes another branch but
keeps the drive-1 NAND on the long leg, whose load grows from 79 to
86 fF with the higher capacitance, and it is 20 ps slower.

**Cell store read (setup, macro access).** The macro's clock-to-output
time takes 6.766 ns of the 8.696 ns period at the slow corner. The rest
is wire. Of the 128 read registers of the north banks C0 and C1, 53 are
placed in the channel between the rows (1397 to 1459 um) and 70 south
of the second row, among them all four that appear in section 4. Their
outputs cross C2 or C3, the worst through two buffers with 0.63 ns in
all::

         1    0.005    0.068    6.766    8.429 ^ u_cell_window.u_store.g_bank[1].u_bank.g_512x64.u_macro/A_DOUT[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    0.108    0.351    0.347    8.776 ^ max_cap19421/X (sg13g2_buf_2)

**SRAM input latches (hold).** Each is a register feeding its own latch
directly, one stage, with the latch's clock 0.06 to 0.07 ns later than
the register's. They sit at the repair target: the flow repairs hold
to 0.1 ns for the SRAM inputs, and nothing in them depends on the
period.

**AXI4-Lite write data (hold, update only).** The inputs have a minimum
delay of zero from the mean clock arrival, and the capturing registers
are 0.063 ns later than the reference register. The ECO replaced every
sg13g2_buf_1 at the inputs with sg13g2_buf_2 (``input14323`` on
``cfg_wdata[21]``, for one), which is faster, so ``cfg_wdata[21]`` went
from +0.129 ns to +0.112 ns and came to the front.

**Reset inputs in shift mode (setup).** The SDC bounds the reset inputs
to 8.696 ns in both modes. With ``scan_mode`` high the synchronizers are
bypassed, and ``rst_cfg_n`` reaches the load enable of the level
control's copy registers (``ratio_copy``, ``late_threshold``) through
the bypass multiplexer, a few gates and a buffer tree of seven stages
with a fanout of 5 to 8 each. Fanout makes the depth here. In the
current kit the last stage is a hold delay cell (sg13g2_dlygate4sd3_1,
0.637 ns), which the update replaced with sg13g2_buf_2 and one more
hold buffer, so the update is 0.37 ns faster. The bound does not follow
the shift clock of 40 ns, so these paths lead the mode with 4.0 ns to
spare.

3 Against the sign-off figures
==============================

The table below sets the worst slack found here against the sign-off
figures of R13, which are the worst over every mode and corner.

=======================  ===========  ========  ===========  ========
Figure                   Current kit  Sign-off  Kit update   Sign-off
=======================  ===========  ========  ===========  ========
setup, ``func``, slow    +0.692       +0.710    +0.672       +0.693
setup, ``shift``, slow   +4.022       +4.057    +4.398       +4.438
hold, both modes, fast   +0.115       +0.114    +0.112       +0.110
=======================  ===========  ========  ===========  ========

Setup is 18 to 21 ps lower here in ``func`` and 35 to 40 ps lower in
``shift``, where the reset paths carry more wire, and hold is 1 to 2 ps
higher on paths with next to no wire. The constraints, derates and
Liberty are the same, so the difference lies in the parasitics. The
views' SPEF is extracted by the layout tool with the project's corner
rules, which take the kit's maximum spread entry by entry (capacitance
1.10 to 1.16, resistance 1.17 to 1.23 times nominal on Metal1 to
Metal5), while the sign-off command extracts afresh with its own corners
(nominal capacitance times 1.12, R13). To see how far the extractor
alone moves the figure, the frozen DEF was extracted once more with
OpenROAD's extractor and the project's slow rules: 784.3 pF in all
against the view's 800.4 pF, and the same worst path at +0.678 ns. So
the extractor moves this path by 14 ps and the rules by more, and the
sign-off figure lies within that spread. Which part of the rules
(resistance, most likely) makes the rest was not separated.

The sign-off command's own worst ``func`` setup path is the second one
here, the cell store read of bank C1 (``A_DOUT[38]`` to ``rdata[38]``),
on both releases (R17). With its extraction the weight store paths have
more slack than that read, and with the views' extraction 8 to 9 ps
less. Its worst hold path is the cell store latch of bank C2 on the
current kit (+0.114 ns, +0.116 ns here) and ``cfg_wdata[21]`` on the
update (+0.110 ns, +0.112 ns here).

4 At a 10% shorter period
=========================

The SDC's ``clk`` period of 8.696 ns would become 7.826 ns, and
``clk_cfg`` 15.653 ns. With the port budgets and uncertainties kept as
they are, each setup path loses a tenth of its setup relation, so an
endpoint fails if its slack is below 10% of its capture clock's period
(every endpoint within reach is captured by ``clk`` from a rising
``clk`` edge, so the two rules agree). The table below counts the
failing endpoints of ``func``.

==================================  ============  =====================  ============  =====================
Class                               Current kit   Worst, now / after     Kit update    Worst, now / after
==================================  ============  =====================  ============  =====================
weight store to stump units         14            +0.692 / -0.178        25            +0.672 / -0.198
cell store macro to read register   3             +0.700 / -0.170        4             +0.681 / -0.189
all                                 17                                   29
==================================  ============  =====================  ============  =====================

No ``clk_cfg`` path, port or reset bound fails, and ``shift`` runs at
40 ns. If the uncertainty followed the period (3%), 16 and 26 would
fail. The next endpoints are close behind: 55 (current) and 92 (update)
are below 1.0 ns, and in the update the horizontal scaler starts at
+0.879 ns and the MAC units at +0.900 ns.

What would be tried first:

* weight store to stump units: delay the clock of the 28 leaf registers
  by about 0.25 ns. Their own paths onward have +2.089 ns, and the
  clock already gives them 0.17 to 0.24 ns less than the launch. Their
  scan inputs have +0.192 ns of hold at the fast corner, so those need
  hold buffers alongside. Then size up the drive-1 cells on the long
  legs and keep the select port's logic for each stump unit together;
* cell store read: place the read registers of C0 and C1 in the channel
  at their pins, which saves most of the 0.63 ns of wire, and if that
  is short, delay their clock as above (their paths onward have +3.852
  ns, their scan inputs +0.151 ns of hold).

5 Notes
=======

The typical corner, setup at the fast corner and hold at the slow one
were not timed, and only the five worst paths of each group were
reported in full. The endpoints near the period come from a separate
list of every setup endpoint within a fifth of the ``clk`` period, with
the edge that launches each path read from the timer's path tag. The
shorter period was not timed as such: the estimate only shifts each
slack, with slews and repair as they are, and takes the reset bound to
follow the ``clk`` period, as the SDC's comment on it intends. The views
are in ``build/flow/views`` and ``build/eco/views``.
