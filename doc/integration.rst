==========================================
Fulmar-ODE integration notes
==========================================

.. ------------------------------------------------------------------
.. integration.rst : what the chip must provide and may expect
.. ------------------------------------------------------------------

1 Block
=======

``fulmar`` is a flat hard block of 2315.52 x 1663.20 um with ten SRAM
macros. It uses Metal1 to Metal5 and TopMetal1 for signals and power, and
leaves TopMetal2 to the chip. The outline, the pin positions and the
macro placement are frozen with the RTL and are the same in both
releases, and in the 130 MHz grade of section 9. Release 1.0 is delivered
for two kit releases: the kit as installed, and the kit update of the
specification, section 7, which bans seven cells and raises the wire
capacitance of Metal1 to Metal5 by 10%. Figures below are from run R17,
the release run at commit 64a79fc, unless another run is named.

2 Views
=======

Each release's views are built by make from a clean checkout, with the
same file names: under ``build/flow/views/`` for the current kit and
``build/eco/views/`` for the kit update. Nothing in the table is
committed.

================================  ==================================================================
File                              Content
================================  ==================================================================
``fulmar.gds``                    the signed-off stream
``fulmar.lef``                    pins, supply straps, obstructions over Metal1 to TopMetal1
``fulmar_slow.lib`` and others    one timing view a corner (slow, typical, fast), each written with
                                  that corner alone loaded
``fulmar.v``                      routed netlist without fill cells; antenna diodes stay
``fulmar_slow.spef`` and others   slow with maximum RC, fast with minimum RC; the kit update's with
                                  10% more capacitance
``fulmar_func.sdc``, ``_shift``   each mode's constraints as the sign-off run reads them
================================  ==================================================================

Paths are under ``build/``. ``make views`` builds the current kit's set and
``make eco-views`` the kit update's, and ``make check-views`` and
``make eco-check-views`` read them back. ``make signoff`` builds and checks
both. The Liberty views are written from constraints that set no driving
cell and no load on the ports, so the chip's timer applies its own. The
mode SDCs keep the block's drivers and loads of the specification,
section 4.4, as the block was signed off with them.

The views' slow and fast SPEF files come from extraction rules that
apply the kit's maximum and minimum rule sets' spread to the flow's
nominal rules, entry by entry. That raises wire resistance by about 17%
and coupling by about 11% at the slow corner, and lowers them by about
as much at the fast corner.

Sign-off extracts each corner with one rules file and scales its
capacitance by the corner's role: 1.12 at the slow corner, 1.00 at the
typical corner and 0.88 at the fast corner, with resistance unscaled.
The kit update's rules are the kit's with 10% more capacitance on
Metal1 to Metal5, so the factors on the kit's nominal capacitance are
these:

===============================  =====================  ===================  =====================
Configuration                    Slow                   Typical              Fast
===============================  =====================  ===================  =====================
``fulmar`` (current kit)         1.12                   1.00                 0.88
``fulmar_eco`` and               1.232 on Metal1 to     1.10 on Metal1 to    0.968 on Metal1 to
``fulmar_130`` (kit update)      Metal5, 1.12 above     Metal5, 1.00 above   Metal5, 0.88 above
===============================  =====================  ===================  =====================

3 Pins and port timing
======================

Pins are placed on the edges given below, so that each interface faces
its neighbour.

===============================================  =========  ==========================================
Pins                                             Edge       Neighbour
===============================================  =========  ==========================================
``pix_*``, ``det_*``                             west       DMA
``cfg_*``, ``irq``                               south      control fabric
``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``   south      clock and reset generation, near the
                                                            middle of the edge
``scan_*``                                       south      test access
===============================================  =========  ==========================================

The block was timed with the budgets below, which give the part of the
period that the logic outside the block may take. Each delay counts from
the mean arrival of the clock at the block's registers (section 4), so
the chip's own clock tree must bring the neighbour's registers to that
arrival. Every minimum delay is zero.

=============================================  =========  ===========  ===========
Ports                                          Clock      Input (ns)   Output (ns)
=============================================  =========  ===========  ===========
``pix_*``, ``det_*`` (west)                    clk        3.5          3.9
``cfg_*``, ``irq`` (south)                     clk_cfg    8.7          7.8
``scan_*``, functional mode                    clk        2.174        2.174
every port, shift mode                         either     10.0         10.0
=============================================  =========  ===========  ===========

In shift mode the budget is 25% of the 40 ns shift period. The resets
carry no port budget. Each is bounded to 8.696 ns from its pin to the
registers it clears.

4 Clocks
========

``clk`` and ``clk_cfg`` must come from one source, with ``clk_cfg`` the
divide-by-two of ``clk`` and its rising edges on every other rising edge
of ``clk``. Paths between the two clocks are timed inside the block with
an allowance of 100 ps of skew between the two clock ports, added to
their setup and hold uncertainty. The chip must keep the arrival
difference of the two ports within 100 ps at every corner, for both kit
releases.

The table below gives the block's clock tree from its clock ports, over
every flop and SRAM clock pin: the mean arrival, to balance against, the
latest arrival (insertion delay) and the skew. The target is at most
3.0 ns of insertion and 0.6 ns of skew at every corner. The figures are
the clock report's (``make clock-report``, ``make eco-clock-report``),
in ns, each corner with its own extraction rules, for the current kit
and the kit update.

=======  ========  =========  =========  =========  =========  =========  =========
Clock    Corner    Mean       Insertion  Skew       Mean       Insertion  Skew
                   (current)  (current)  (current)  (update)   (update)   (update)
=======  ========  =========  =========  =========  =========  =========  =========
clk      slow      1.656      1.779      0.256      1.693      1.818      0.258
clk      typical   1.020      1.093      0.157      1.041      1.115      0.158
clk      fast      0.663      0.708      0.099      0.674      0.719      0.099
clk_cfg  slow      1.568      1.575      0.015      1.584      1.592      0.016
clk_cfg  typical   0.970      0.974      0.009      0.979      0.983      0.010
clk_cfg  fast      0.649      0.652      0.006      0.654      0.656      0.006
=======  ========  =========  =========  =========  =========  =========  =========

Every SRAM clock pin arrives within 0.08 ns of the mean of ``clk``.

5 Resets
========

The reset inputs are asserted asynchronously and released through
two-stage synchronizers inside the block. Each must be held low for at
least four ``clk_cfg`` cycles (69.6 ns), and either may be asserted
alone.

=====================  ===========================================================================
Reset                  Effect
=====================  ===========================================================================
``rst_n`` alone        the core stops at once and the running camera frame is lost; ``BUSY``
                       clears and ``STATUS.ABORTED`` is set; an armed set stays armed; weight
                       accesses complete with SLVERR until the core has left reset; the weights
                       in the SRAMs are kept
``rst_cfg_n`` alone    registers return to their reset values and no AXI4-Lite channel is
                       ready; the core completes the running camera frame from its own copy of
                       the set and sends its end-of-frame record
=====================  ===========================================================================

No port accepts a transfer while the logic behind it is in reset. The
synchronizer of ``rst_cfg_n`` releases on the second rising edge of
``clk_cfg`` at which the pin is high, and ``cfg_awready`` and
``cfg_arready`` rise on the third, so the first AXI4-Lite handshake can
complete on the fourth. ``pix_tready`` rises only once the core is out of
reset and a set is armed.

6 Power
=======

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a
75.6 um pitch. The chip feeds them from TopMetal2 straps that cross
them. The drop figures assume east-west TopMetal2 straps every 150 um for
each net (VDD at y = 75 + 150k um, VSS at y = 150 + 150k um from the
die's lower edge), and a wider pitch must be checked again. The limit is
3% of the 1.2 V supply on each rail, for the block and the chip's grid
together.

=============  ==========================  ==========================
Rail           Current kit                 Kit update
=============  ==========================  ==========================
VDD            0.073% (0.88 mV)            0.071% (0.85 mV)
VSS            0.085% (1.03 mV)            0.083% (0.99 mV)
workload       59.5 mW                     60.1 mW
=============  ==========================  ==========================

The block takes under 0.09% of the 3% on either rail, so 2.91% is left
to the chip's grid.

7 Test
======

In shift mode the tester drives both clock ports with the same 25 MHz
clock and holds ``scan_mode`` high, and ``scan_en`` is high while
shifting. ``scan_mode`` bypasses the reset synchronizers, so the reset
pins clear the registers directly. There are eight chains between
``scan_in[i]`` and ``scan_out[i]``, each of 1,250 flops. Chains 0 to 2
pass from ``clk`` flops to ``clk_cfg`` flops through a lockup latch,
which adds no shift cycle, and end on a ``clk_cfg`` flop. A flush of
every chain on each release's routed netlist is part of ``make signoff``
(``scan-sim``, ``eco-scan-sim``).

8 Kit update
============

The kit-update release is made by ``make eco`` (``eco/eco.tcl``) on the
current kit's routed database, which it reads and never writes. Every
instance of a banned cell is swapped in place for its drive-2 version
(the delay cells for ``sg13g2_buf_2``), the other cells stay locked
during legalization, timing is repaired at the raised capacitance, and
the touched nets are routed again. ``make eco-check`` counts banned
instances and compares the macro placement with the frozen layout.

=================================  ==========
Change                             Count
=================================  ==========
instances resized (banned cells)   12,420
instances added (hold, repair)     301
instances removed                  0
instances moved in legalization    6,838
nets routed again                  18,653
=================================  ==========

The outline, ports, pins, pin order and macro placement are unchanged,
which the sign-off run of the kit update checks against the frozen
layout. To repeat the ECO after a change of the frozen layout, rebuild
that layout and run ``make eco``. The kit update's cells and rules are
derived from the installed kit by ``eco/derive_kit.py``.

9 130 MHz grade
===============

The 130 MHz grade is a second layout of the same RTL for a faster speed
grade of the chip, built on the kit update and signed off as
``fulmar_130`` (specification, section 9). It drops into release 1.0's
place in the chip floorplan: its outline, ports, pins and pin order are
those of release 1.0, which its sign-off run compares with release
1.0's routed layout. Its macros stand where release 1.0 has them. Figures
in this section are from run R20, the release run of the grade, unless
another run is named.

``clk`` runs at 130 MHz (7.692 ns) and ``clk_cfg`` at 65 MHz
(15.384 ns), still divided by two from one source with aligned rising
edges, and scan shift at 25 MHz. The port budgets of section 3 stay as
they are in ns, with ``clk`` for the west edge and ``clk_cfg`` for the
south edge, and so does the 100 ps allowance between the two clock
ports. The reset inputs are bounded to 7.692 ns.

The grade's views are built by ``make GRADE=130 views`` under
``build/grade_130/flow/views/``, with the file names of section 2, and
read back by ``make GRADE=130 check-views``.

The clock tree, from the clock report of the grade's routed layout
(``make GRADE=130 clock-report``), in ns, is given below. The target is
the same: at most 3.0 ns of insertion and 0.6 ns of skew at every
corner.

=======  ========  ======  =========  ======
Clock    Corner    Mean    Insertion  Skew
=======  ========  ======  =========  ======
clk      slow      1.869   2.203      0.534
clk      typical   1.147   1.335      0.310
clk      fast      0.738   0.842      0.189
clk_cfg  slow      1.844   1.850      0.012
clk_cfg  typical   1.139   1.143      0.009
clk_cfg  fast      0.762   0.765      0.007
=======  ========  ======  =========  ======

The latest ``clk`` sink is the clock pin of weight store macro W1
(+0.334 ns from the mean at the slow corner), and the earliest are the
cell store macros (down to -0.199 ns), whose early clock moves their
read ahead. The read registers of the cell store are clocked no earlier
than their macro. ``clk_cfg`` arrives within 0.03 ns of the mean of
``clk`` at every corner.

The table below gives the grade's static IR drop and workload power,
with the feed points of section 6. The power rises with the clock.

=============  ==========================
Rail           130 MHz grade
=============  ==========================
VDD            0.095% (1.13 mV)
VSS            0.089% (1.06 mV)
workload       67.2 mW at 7.692 ns
=============  ==========================

The grade keeps release 1.0's power grid and the same feed points, and
its scan chains are eight of 1,250 flops, as in section 7, flushed on its
routed netlist by ``make GRADE=130 scan-sim``.
