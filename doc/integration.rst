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
releases, and in the 130 MHz grade of section 9. The compact derivative
of section 10, release 1.2, keeps release 1.0's ports and pin order in
a smaller outline, with pin places and a macro placement of its own.
Release 1.0 is delivered for two kit releases: the kit as installed, and
the kit update of the specification, section 7, which bans seven cells
and raises the wire capacitance of Metal1 to Metal5 by 10%. Release 1.6
(revision 5, section 14) replaces releases 1.0 and 1.1 in the same
outline, pins and macro places, and release 1.5 (section 13) replaces
releases 1.2 to 1.4. Every release passes sign-off, and none is signed
off, since each misses the full pyramid's throughput target
(specification, section 3.5). Figures below are from run R17, the
release run at commit 64a79fc, unless another run is named.

2 Views
=======

Each release's views are built by make from a clean checkout, with the
same file names: under ``build/flow/views/`` for the current kit and
``build/eco/views/`` for the kit update, and for release 1.6 under
``build/r5/change/views/``, ``build/r5/update/views/`` and
``build/grade_130/r5/change/views/``. Nothing in the table is
committed.

================================  ==================================================================
File                              Content
================================  ==================================================================
``fulmar.gds``                    the stream that sign-off judged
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
section 4.4, as the block passed sign-off with them.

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
``fulmar_eco``,                  1.232 on Metal1 to     1.10 on Metal1 to    0.968 on Metal1 to
``fulmar_130`` and               Metal5, 1.12 above     Metal5, 1.00 above   Metal5, 0.88 above
``fulmar_compact`` (kit update)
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
grade of the chip, built on the kit update, with ``fulmar_130`` as its
sign-off configuration (specification, section 9). It drops into release 1.0's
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

10 Compact derivative
=====================

The compact derivative, release 1.2, is a third layout of the same RTL
in a smaller outline, built on the kit update, with ``fulmar_compact``
as its sign-off configuration (specification, section 10). It carries 64 groups of
spare cells for metal-only changes. Unlike the 130 MHz grade it does not
drop into release 1.0's place, because its outline, pin places and macro
placement are its own. Figures in this section are from run R24, the
derivative's first full sign-off, unless another run is named. The
release run, run R25 (``make signoff`` from a clean checkout), repeats
them exactly.

10.1 Outline and views
----------------------

The block is 2079.36 x 1493.10 um (3,104,692 um2), 19.4% smaller than
release 1.0. It uses the layers of section 1 and leaves TopMetal2 to
the chip. The chip must take the derivative's own LEF, with its outline
(``SIZE 2079.36 BY 1493.1``), pin places and obstructions, and not
release 1.0's. The macros stand as given in the specification, section
10.2.

The views are built by ``make GRADE=compact views`` under
``build/grade_compact/flow/views/``, with the file names of section 2,
and read back by ``make GRADE=compact check-views``. Every corner is
extracted with the kit update's factors of section 2.

10.2 Pins
---------

The 266 signal port bits, 135 on the west edge and 131 on the south
edge, are release 1.0's ports. Each is on release 1.0's edge, in release
1.0's order along it, on the same layer and with the same pin size, so
the chip's wiring to the block keeps its order. Every pin has a new
place. The pins of each group are spread evenly over the spans below,
in die coordinates.

===============================================  =====  ======  ========================
Pins                                             Edge   Layer   Span (um)
===============================================  =====  ======  ========================
``pix_*``, ``det_*``                             west   Metal3  y from 714.4 to 995.7
``cfg_*``                                        south  Metal2  x from 466.7 to 1017.7
``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``   south  Metal2  x from 1019.7 to 1059.7
``irq``, ``scan_*``                              south  Metal2  x from 1061.7 to 1244.5
===============================================  =====  ======  ========================

The west pins stand between L0 and C2, and the south pins between L3 and
W0, 40 um from each macro. The clocks and resets lie within 20 um of the
middle of the south edge (x = 1039.68 um). Sign-off's frozen check
compares the ports, their edges and their order with release 1.0's
routed layout, and passes.

10.3 Clocks and port timing
---------------------------

The clocks, port budgets, drivers and loads are release 1.0's
(sections 3 and 4). ``clk`` runs at 8.696 ns, ``clk_cfg`` at 17.392 ns
and scan shift at 40 ns. The 100 ps allowance between the two clock
ports stands, and the reset inputs are bounded to 8.696 ns. Sign-off
gives +1.016 ns of setup slack at the slow corner and +0.122 ns of hold
slack at the fast corner, over 46,514 timed endpoints.

The clock tree, from the clock report of the derivative's routed layout
(``make GRADE=compact clock-report``), in ns, is given below. The sinks
include the 64 spare flops and the ten macros' clock pins. The target
is the same: at most 3.0 ns of insertion and 0.6 ns of skew at every
corner.

=======  ========  ======  ========  ======  =========  ======
Clock    Corner    Sinks   Earliest  Mean    Insertion  Skew
=======  ========  ======  ========  ======  =========  ======
clk      slow      10,147  1.576     1.700   1.812      0.236
clk      typical   10,147  0.964     1.041   1.108      0.145
clk      fast      10,147  0.622     0.671   0.720      0.099
clk_cfg  slow      572     1.714     1.724   1.745      0.030
clk_cfg  typical   572     1.057     1.064   1.075      0.018
clk_cfg  fast      572     0.706     0.710   0.717      0.011
=======  ========  ======  ========  ======  =========  ======

The skew of ``clk`` is set by the registers, not by the macros. At the
slow corner the earliest sink, an ordinary flop, arrives 0.124 ns before
the mean and the latest 0.112 ns after it, while every SRAM clock pin
arrives within 0.09 ns of the mean, as given below (slow corner, ns from
the mean of ``clk``).

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Macro    L0      L1      L2      L3      C0      C1      C2      C3      W0      W1
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Arrival  -0.014  -0.022  -0.029  -0.074  -0.087  +0.026  -0.006  +0.025  +0.021  +0.004
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The weight store stands at a corner of the tree's region, with short
branches. The cell store macros are still exempt from balancing, which
makes C0 the earliest macro. In the 130 MHz grade (section 9) the skew
of 0.534 ns came from W1 (+0.334 ns) and the early cell store macros.
Release 1.0 on the kit update has 0.258 ns of skew on ``clk`` at the
slow corner (section 4).

10.4 Power
----------

The derivative keeps release 1.0's power grid. Its supply pins are 27
VDD and 28 VSS TopMetal1 straps, 2.2 um wide at a 75.6 um pitch. With
the chip's TopMetal2 straps of section 6 (VDD at y = 75 + 150k um, VSS
at y = 150 + 150k um) there are 270 VDD and 252 VSS feed points, which
``make power-feeds`` derives for the derivative's outline. The table
below gives the static IR drop and the workload power, at the typical
corner with the workload run at 8.696 ns, beside release 1.0's on the
kit update (run R17).

=======================  ==========================  ==========================
Figure                   Compact derivative          Release 1.0, kit update
=======================  ==========================  ==========================
VDD drop                 0.096% (1.15 mV)            0.071% (0.85 mV)
VSS drop                 0.086% (1.03 mV)            0.083% (0.99 mV)
workload power           59.2 mW                     60.1 mW
clock tree buffers       16.42 mW (27.7%)            17.71 mW (29.5%)
=======================  ==========================  ==========================

The clock tree's share (``scripts/clock_power.py``) is summed from
sign-off's power table by instance, for the derivative over the tree's
2,407 buffers (116 sg13g2_buf_16, 408
sg13g2_buf_8 and 1,883 sg13g2_buf_4). The eight clock gates
(sg13g2_slgcp_1) take 0.02 mW. Release 1.0's figure on the kit update
is from a power-only sign-off run of its ECO layout at commit df7f624
(60.1 mW, as in R17), with 2,449 tree buffers. The derivative's
shorter clock wires save 1.3 mW in the tree.

10.5 Test
---------

Shift mode is that of section 7. The derivative has eight chains of
1,258 flops, which hold the design's 10,000 flops and the 64 spare
flops, eight of them in each chain. Three lockup latches stand where a
chain passes from one clock to the other. A spare flop shifts like any
other and captures 0, since its ``D`` is tied low. A flush of every
chain on the routed netlist is part of ``make signoff`` (``make
GRADE=compact scan-sim``).

10.6 Spare cells
----------------

The 64 groups of spare cells (specification, section 10.4) each hold
two sg13g2_nand2_1, two sg13g2_nor2_1, two sg13g2_inv_2, one
sg13g2_mux2_1, one sg13g2_buf_2, one scan flop with reset
(sg13g2_sdfrbp_1) and a tie-high and a tie-low cell. The gates' inputs
are tied to the group's tie cells and their outputs are open.

A metal-only change may alter Metal1 to TopMetal1 and the vias between
them. It must leave the base layers (Activ, GatPoly, the implants and
the wells), the contacts (Cont) to the cells' pins and the place of
every cell as they are. TopMetal2 stays the chip's.

A spare gate is used by cutting the Metal1 or Metal2 wire from each of
its inputs to the tie cell, and routing the new nets to its inputs and
from its output. A spare flop keeps its clock leaf and its scan
connections (``SCE``, ``SCD``, and ``Q`` to the next scan input) and
takes new wires to ``D`` and, where needed, ``RESET_B``. The tie cells
stay and may tie the inputs that a change leaves unused. The spare-cell
check wants every unused spare input tied. After a change it reads the
change's list of pin changes and holds each used spare to the nets that
the list gives it (``make REVISION=2 r2-check-spares``, section 11.5).

The table below gives the place of each group, as the lower-left corner
of its first cell in um, with grid rows from north (7) to south (0) and
columns from west (0) to east (7). The floorplan log
(``build/grade_compact/flow/floorplan.log``, lines ``spares:``) gives
them exactly. The groups whose grid points fall on the cell store stand
below it, up to 418 um from their grid points, so a change near the
north edge reaches its spare cells from below the cell store.

===  ============  ============  ============  ============  ============  ============  ============  ============
Row  Column 0      Column 1      Column 2      Column 3      Column 4      Column 5      Column 6      Column 7
===  ============  ============  ============  ============  ============  ============  ============  ============
7    (159, 971)    (417, 971)    (855, 1387)   (890, 1391)   (1148, 1387)  (1184, 1391)  (1622, 971)   (1879, 971)
6    (78, 971)     (335, 971)    (855, 1206)   (890, 1202)   (1148, 1206)  (1184, 1202)  (1704, 971)   (1961, 971)
5    (119, 971)    (376, 971)    (633, 971)    (890, 1021)   (1148, 1021)  (1405, 971)   (1663, 971)   (1920, 971)
4    (119, 835)    (376, 835)    (633, 835)    (890, 835)    (1148, 835)   (1405, 835)   (1663, 835)   (1920, 835)
3    (119, 741)    (376, 737)    (633, 654)    (890, 654)    (1148, 654)   (1405, 654)   (1663, 654)   (1920, 654)
2    (119, 737)    (487, 469)    (633, 469)    (890, 469)    (1148, 469)   (1405, 469)   (1663, 469)   (1920, 469)
1    (487, 284)    (487, 287)    (633, 284)    (890, 284)    (1148, 284)   (1405, 374)   (1663, 378)   (1920, 378)
0    (487, 102)    (487, 98)     (633, 102)    (890, 102)    (1148, 102)   (1184, 98)    (1663, 374)   (1920, 374)
===  ============  ============  ============  ============  ============  ============  ============  ============

11 Revision 2 of the compact derivative
=======================================

Revision 2 of the compact derivative, release 1.3, is a metal-only
change of release 1.2's layout, with ``fulmar_compact_r2`` as its
sign-off configuration (specification, section 11). Its outline, pins, LEF, clocks, budgets
and power grid are release 1.2's, and the chip takes it in release
1.2's place with new masks for Metal1 to Metal4 and Via1 to Via3 alone.
Figures in this section are from run R27, the ECO's first full sign-off,
unless another run is named. The release run, run R28, repeats them.

11.1 The driver's view
----------------------

Revision 2 differs from revision 1 in two registers only (interface,
section 3.2). ``ID`` reads ``0x464D0002``, where revision 1 reads
``0x464D0001``, so a driver reads ``ID`` once at start-up and takes the
low 16 bits as the revision. ``irq`` also signals the three error
events. With ``IRQ_ENABLE`` set, it rises one ``clk_cfg`` cycle after
``START_ERROR``, ``FRAMING_ERROR`` or ``ABORTED`` is set, as it rises
with ``DONE``, and stays high until the write to ``STATUS`` that clears
the last of the four bits. A driver of revision 2 therefore reads
``STATUS`` in its interrupt handler and clears every bit that it finds
set, or ``irq`` stays high. A frame lost to a core reset now interrupts
through ``ABORTED``, where a driver of revision 1 waits for its time-out.
A driver written for revision 1 runs on revision 2 unchanged if it
clears every set bit of ``STATUS``; one that clears ``DONE`` alone sees
``irq`` stay high after an error.

11.2 Masks
----------

The change connects eight spare cells and the ``D`` pins of three
registers by wire alone. No cell is added, removed, moved or resized,
and the fill is release 1.2's, so the base layers (Activ, GatPoly, the
implants and the wells) and the contacts (Cont) are reused. The masks
below change; every other mask is release 1.2's, which sign-off's frozen
check compares (Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2,
the placement and the base layers, the pins, their order, the outline
and the clock tree).

======  ====================================================
Mask    Change
======  ====================================================
Metal1  cut and new wire at the spare cells' pins
Via1    new vias
Metal2  new wire
Via2    new vias
Metal3  new wire
Via3    new vias
Metal4  new wire
======  ====================================================

28 nets changed their wiring: the 8 new nets, the 15 nets whose pins
changed (among them the four tie nets of the two groups used and the
three registers' old ``D`` nets), and 5 nets that passed over the used
spares' pins and were routed anew on Metal1 to Metal4. The wire grew by
2,794 um, 2,222 um of it on Metal4, and the vias by 112.

11.3 Spare groups
-----------------

The change uses the cells below, in groups ``spare_r0_c3`` (890, 102)
and ``spare_r1_c3`` (890, 284), north of the three changed registers,
which stand at the south edge beside the ``cfg_*`` pins. Every other
group, 62 of 64, is unused.

===============  ===================================  ==================================
Group            Used                                 Left
===============  ===================================  ==================================
``spare_r0_c3``  both nand2, both nor2, mux2          both inv, buf, flop
``spare_r1_c3``  ``nand2_2``, ``nor2_2``, mux2        ``nand2_1``, ``nor2_1``, both inv,
                                                      buf, flop
===============  ===================================  ==================================

Left for later changes are 125 NAND2, 125 NOR2, 128 inverters, 62
MUX2, 64 buffers and 64 flops. No spare flop and no spare buffer is
used, so the scan chains stay eight of 1,258 flops.

11.4 Figures
------------

The table gives revision 2's figures beside release 1.2's (run R25).
Timing is sign-off's, setup at the slow corner and hold at the fast
one.

==========================================  =====================  =====================
Figure                                      Release 1.2 (R25)      Revision 2 (R27)
==========================================  =====================  =====================
setup slack, ``func``                       +1.016 ns              +1.016 ns
setup slack, ``shift``                      +2.680 ns              +2.619 ns
hold slack                                  +0.122 ns              +0.122 ns
``clk`` insertion / skew, slow              1.812 / 0.236 ns       1.812 / 0.236 ns
``clk`` insertion / skew, typical           1.108 / 0.145 ns       1.108 / 0.145 ns
``clk`` insertion / skew, fast              0.720 / 0.099 ns       0.720 / 0.099 ns
``clk_cfg`` insertion / skew, slow          1.745 / 0.030 ns       1.745 / 0.030 ns
``clk_cfg`` insertion / skew, typical       1.075 / 0.018 ns       1.075 / 0.018 ns
``clk_cfg`` insertion / skew, fast          0.717 / 0.011 ns       0.717 / 0.011 ns
static IR drop, VDD / VSS                   0.096% / 0.086%        0.096% / 0.086%
workload power                              59.206 mW              59.207 mW
DRC markers, LVS, router violations         0, clean, 0            0, clean, 0
placed cells                                68,526                 68,526
wire length                                 4,368,148 um           4,370,941 um
==========================================  =====================  =====================

The change's own paths have several nanoseconds of slack (specification,
section 11.4). Setup in ``shift`` lost 0.061 ns on its worst paths, from
``rst_n`` through the reset bypass of ``scan_mode`` to the
``LATE_THRESHOLD`` registers. No wire of theirs changed, but two nets
at their start in the register file run beside the change's new wires,
and their capacitance grew by coupling (``core_released``'s multiplexer
output from 65 to 68 fF, its buffer's output from 60 to 70 fF). The mean
clock arrival of ``clk_cfg`` at the slow corner moved by 1 ps (1.724 to
1.725 ns) in the same way.

11.5 Views and checks
---------------------

The views are built by ``make REVISION=2 r2-views`` under
``build/compact_r2/eco/views/`` with the file names of section 2, and
read back by ``make REVISION=2 r2-check-views``. The LEF holds release
1.2's pins, obstructions and outline; it lists the supply pins first,
since revision 2's database is read from the joined DEF, and is
otherwise release 1.2's, which the read-back compares pin by pin. The
change list, ``eco/r2/changes.txt``, gives each pin connected or cut by
instance and net, and sign-off compares it with the one that the ECO
stage builds.

Every check of the derivative runs on revision 2 in ``make REVISION=2
signoff``, each with its planted faults: the clock report at three
corners, the floorplan and scan rules, the scan flush of eight chains
of 1,258, the banned count, the read registers, the spare cells with
the cells that the change list uses, the utilization band, the power
feeds and the views' read-back.

11.6 Reset hazard
-----------------

Revision 2 keeps the reset hazard of the releases before it, which
section 14.4 describes for every replaced release. A metal change cannot
remove it, because the fix needs registers that the spare flops, as
``clk`` sinks on a clock tree that the change must keep, cannot give.


12 Revision 3 of the compact derivative
=======================================

Revision 3 of the compact derivative, release 1.4, is a new layout on
every layer of revision 2's function, for power, with
``fulmar_compact_r3`` as its sign-off configuration (specification, section 12). The chip takes it in
release 1.3's place with a full mask set. Figures in this section are
from run R29, the layout of record, unless another run is named; the
release run, R30, rebuilt the same layout.

12.1 What changes for the chip
------------------------------

Nothing changes at the pins. The outline, the pin shapes, places and
order, the ports, the macro places, the power grid's straps and the
spare groups' places are release 1.2's, and sign-off's frozen check
compares the first four with release 1.2's routed layout. The LEF
equals release 1.2's up to the order of its pins, but for the antenna
figures of 219 of its 268 pins, which follow the new wiring
behind each pin. The chip's antenna check must read revision 3's LEF;
its largest gate-area ratio is 494, against 1172 in
release 1.2's.

The driver's view is revision 2's: ``ID`` reads ``0x464D0002`` and
``irq`` signals the error events (section 11.1). Clocks, modes, port
budgets and resets are release 1.2's.

12.2 Telling revision 3 from revision 2
---------------------------------------

Software cannot tell the two apart, since ``ID`` is the same. The chip
tells them apart by their views: the GDS, routed netlist and timing
views differ throughout, and revision 3's netlist holds 106 instances
of sg13g2_slgcp_1 where revision 2's holds 8. The table gives
revision 3's checksums of record (sha256, run R29; R30 rebuilt both)
beside revision 2's routed DEF (run R28). The GDS holds the time it was
written, so its checksum differs between builds; it is told apart by
its netlist and by its LEF.

=====================  ====================================================================
View                   sha256
=====================  ====================================================================
revision 3, LEF        ``17537cd4688942a0024816d70cf97768c9704316e332bc618531958bef72225c``
revision 3, DEF        ``2154f171b69b9c1b6ee413ba0daf836e6e0da9f7fba339b12d2ad9d3cad97368``
revision 2, DEF        ``967b0840...`` (run R28)
=====================  ====================================================================

12.3 Power and IR drop
----------------------

The table gives revision 3's power and drop beside release 1.2's, on
the bench's workload at the typical corner (whole run, and the frame
alone from its first pixel beat to its DONE interrupt).

=====================================  ==============  ==============
Figure                                 Release 1.2     Revision 3
=====================================  ==============  ==============
workload power, whole run              59.206 mW       34.070 mW
workload power, frame alone            66.710 mW       39.452 mW
clock tree power                       16.421 mW       8.307 mW
static IR drop, VDD                    0.096%          0.091%
=====================================  ==============  ==============

The static drop stays far under the 3% limit at the lower power. The
whole-run figure is the goal's, and the frame figure is the one to take
for sustained two-camera operation.

12.4 Clocks for the top's balancing
-----------------------------------

The trees are deeper than release 1.2's, since 98 more gates each clock
a branch of their own, so the top sees a later insertion. The table
gives the project's clock report of both layouts (minimum, mean and
maximum arrival at the sinks, and skew).

=========  ==========  =============================  =============================
Clock      Corner      Release 1.2 (R25)              Revision 3
=========  ==========  =============================  =============================
``clk``    slow        max 1.812, skew 0.236          1.729 / 1.969 / 2.073, 0.345
``clk``    typical     max 1.108, skew 0.145          1.046 / 1.205 / 1.278, 0.232
``clk``    fast        max 0.720, skew 0.099          0.665 / 0.777 / 0.833, 0.168
clk_cfg    slow        max 1.745, skew 0.030          1.923 / 1.958 / 1.982, 0.059
clk_cfg    typical     max 1.075, skew 0.018          1.178 / 1.214 / 1.236, 0.058
clk_cfg    fast        max 0.717, skew 0.011          0.778 / 0.808 / 0.828, 0.050
=========  ==========  =============================  =============================

Times are in ns; revision 3 gives minimum, mean and maximum arrival,
then skew. The SRAM clock pins of revision 3 arrive 1.870 to 2.020 ns
at the slow corner, within 0.10 ns of the mean of ``clk``'s sinks.

``clk_cfg`` stays balanced against ``clk``: their mean arrivals differ
by 0.011 ns (1.958 against 1.969 ns) at the slow corner.

12.5 Spare groups
-----------------

The 64 groups stand where release 1.2's stand (section 10.6), with the
same cells. Each spare flop is clocked from ``clk`` through buffers
alone, on a leaf with no clock gate between it and the port, so that a
later metal change gets a register that loads on every cycle. The spare
check traces each one to the port and fails on a spare flop moved onto
a gate's output. The leaves are below (``make REVISION=3
r3-check-spares``, which writes ``flow/reports/spare_leaves.txt``);
distance is from the flop to its leaf buffer.

=====================  ==========================  ========
Spare flop             Leaf buffer                 Distance
=====================  ==========================  ========
``spare_r0_c0_flop``   ``clkbuf_leaf_24_clk``      20.5 um
``spare_r0_c1_flop``   ``clkbuf_leaf_24_clk``      24.2 um
``spare_r0_c2_flop``   ``clkbuf_leaf_24_clk``      148.6 um
``spare_r0_c3_flop``   ``clkbuf_leaf_378_clk``     44.6 um
``spare_r0_c4_flop``   ``clkbuf_leaf_381_clk``     51.2 um
``spare_r0_c5_flop``   ``clkbuf_leaf_381_clk``     19.5 um
``spare_r0_c6_flop``   ``clkbuf_leaf_336_clk``     25.2 um
``spare_r0_c7_flop``   ``clkbuf_leaf_410_clk``     11.9 um
``spare_r1_c0_flop``   ``clkbuf_leaf_148_clk``     21.4 um
``spare_r1_c1_flop``   ``clkbuf_leaf_148_clk``     17.6 um
``spare_r1_c2_flop``   ``clkbuf_leaf_373_clk``     144.1 um
``spare_r1_c3_flop``   ``clkbuf_leaf_487_clk``     23.8 um
``spare_r1_c4_flop``   ``clkbuf_leaf_495_clk``     25.8 um
``spare_r1_c5_flop``   ``clkbuf_leaf_368_clk``     11.3 um
``spare_r1_c6_flop``   ``clkbuf_leaf_336_clk``     29.0 um
``spare_r1_c7_flop``   ``clkbuf_leaf_410_clk``     15.7 um
``spare_r2_c0_flop``   ``clkbuf_leaf_55_clk``      21.9 um
``spare_r2_c1_flop``   ``clkbuf_leaf_25_clk``      12.8 um
``spare_r2_c2_flop``   ``clkbuf_leaf_25_clk``      148.7 um
``spare_r2_c3_flop``   ``clkbuf_leaf_481_clk``     12.9 um
``spare_r2_c4_flop``   ``clkbuf_leaf_500_clk``     143.3 um
``spare_r2_c5_flop``   ``clkbuf_leaf_371_clk``     101.8 um
``spare_r2_c6_flop``   ``clkbuf_leaf_335_clk``     122.1 um
``spare_r2_c7_flop``   ``clkbuf_leaf_411_clk``     96.0 um
``spare_r3_c0_flop``   ``clkbuf_leaf_55_clk``      25.7 um
``spare_r3_c1_flop``   ``clkbuf_leaf_71_clk``      33.6 um
``spare_r3_c2_flop``   ``clkbuf_leaf_454_clk``     135.9 um
``spare_r3_c3_flop``   ``clkbuf_leaf_459_clk``     18.5 um
``spare_r3_c4_flop``   ``clkbuf_leaf_488_clk``     61.7 um
``spare_r3_c5_flop``   ``clkbuf_leaf_353_clk``     89.3 um
``spare_r3_c6_flop``   ``clkbuf_leaf_425_clk``     37.9 um
``spare_r3_c7_flop``   ``clkbuf_leaf_412_clk``     97.0 um
``spare_r4_c0_flop``   ``clkbuf_leaf_57_clk``      37.6 um
``spare_r4_c1_flop``   ``clkbuf_leaf_109_clk``     123.8 um
``spare_r4_c2_flop``   ``clkbuf_leaf_75_clk``      88.0 um
``spare_r4_c3_flop``   ``clkbuf_leaf_472_clk``     115.6 um
``spare_r4_c4_flop``   ``clkbuf_leaf_477_clk``     33.8 um
``spare_r4_c5_flop``   ``clkbuf_leaf_282_clk``     97.7 um
``spare_r4_c6_flop``   ``clkbuf_leaf_437_clk``     106.0 um
``spare_r4_c7_flop``   ``clkbuf_leaf_442_clk``     69.6 um
``spare_r5_c0_flop``   ``clkbuf_leaf_115_clk``     26.2 um
``spare_r5_c1_flop``   ``clkbuf_leaf_90_clk``      34.5 um
``spare_r5_c2_flop``   ``clkbuf_leaf_201_clk``     72.4 um
``spare_r5_c3_flop``   ``clkbuf_leaf_466_clk``     88.8 um
``spare_r5_c4_flop``   ``clkbuf_leaf_254_clk``     29.3 um
``spare_r5_c5_flop``   ``clkbuf_leaf_284_clk``     34.5 um
``spare_r5_c6_flop``   ``clkbuf_leaf_266_clk``     31.4 um
``spare_r5_c7_flop``   ``clkbuf_leaf_440_clk``     16.6 um
``spare_r6_c0_flop``   ``clkbuf_leaf_117_clk``     54.5 um
``spare_r6_c1_flop``   ``clkbuf_leaf_103_clk``     42.7 um
``spare_r6_c2_flop``   ``clkbuf_leaf_247_clk``     22.6 um
``spare_r6_c3_flop``   ``clkbuf_leaf_247_clk``     16.7 um
``spare_r6_c4_flop``   ``clkbuf_leaf_251_clk``     34.0 um
``spare_r6_c5_flop``   ``clkbuf_leaf_251_clk``     12.8 um
``spare_r6_c6_flop``   ``clkbuf_leaf_323_clk``     33.6 um
``spare_r6_c7_flop``   ``clkbuf_leaf_449_clk``     23.2 um
``spare_r7_c0_flop``   ``clkbuf_leaf_113_clk``     29.9 um
``spare_r7_c1_flop``   ``clkbuf_leaf_95_clk``      49.5 um
``spare_r7_c2_flop``   ``clkbuf_leaf_238_clk``     32.6 um
``spare_r7_c3_flop``   ``clkbuf_leaf_238_clk``     14.3 um
``spare_r7_c4_flop``   ``clkbuf_leaf_240_clk``     19.2 um
``spare_r7_c5_flop``   ``clkbuf_leaf_241_clk``     17.1 um
``spare_r7_c6_flop``   ``clkbuf_leaf_266_clk``     47.2 um
``spare_r7_c7_flop``   ``clkbuf_leaf_444_clk``     36.7 um
=====================  ==========================  ========

12.6 Test
---------

Every gate's test enable is ``scan_en``, so shift clocks every flop, and
the scan flush on the routed netlist passes with the gates in place:
eight chains of 1,258 flops, as in release 1.2. A tester that holds
``scan_en`` low while it pulses the clock in capture sees the gates
closed wherever the design would hold.

12.7 Reset hazard
-----------------

Revision 3 keeps the hazard of section 11.6 (section 14.4).

13 Revision 4 of the compact derivative
=======================================

Revision 4 of the compact derivative, release 1.5, is revision 3 with
reset synchronizers that assert at a clock edge, with
``fulmar_compact_r4`` as its sign-off configuration (specification, section 13). It is made as an ECO
on release 1.4's routed layout: four flops are removed, a few pins
change nets, two spare cells are connected and the touched nets are
routed on Metal1 to Metal4. The chip takes it in release 1.4's place
with the masks of every layer that the change touches. Figures in this
section are from run R32 unless another run is named.

13.1 Reset timing at the pins
-----------------------------

Both reset pins are now data to a two-stage synchronizer in their own
clock, so a reset is seen only while its clock runs. The table gives
each domain's entry into and exit from reset, counted in rising edges of
its own clock from the pin's change.

===============================  ============================  ==============================
Event                            ``rst_n`` (``clk`` edges)      ``rst_cfg_n`` (``clk_cfg`` edges)
===============================  ============================  ==============================
domain enters reset              just after edge 2             just after edge 2
domain leaves reset              just after edge 2 of the      just after edge 2 of the rise
                                 rise; edge 3 is the first
                                 that changes state
minimum low time                 four ``clk_cfg`` cycles        four ``clk_cfg`` cycles
                                 (69.6 ns)                      (69.6 ns)
edges that must occur while low  eight of ``clk``              four of ``clk_cfg``
===============================  ============================  ==============================

Both clocks must run whenever either reset is low, at power-up too,
and ``scan_en`` must be low: the first stages are scan flops, which
shift instead of taking the pin while ``scan_en`` is high, so a reset's
minimum length counts from the fall of ``scan_en``.
Until a domain has entered reset its registers and ports are unknown,
so the chip must hold both resets, with both clocks running, for the
minimum time before it reads any port. A change of a pin within the
first stage's setup and hold window is taken at that edge or the next.
The pins carry no input delay. Their paths to the first stages are
bounded to one ``clk`` period, as before.

13.2 What software sees
-----------------------

``ID`` reads ``0x464D0003``, so a driver tells revision 4 from revision
3 by the low 16 bits. The register map and ``irq`` are revision 3's.
After a core reset the control domain sees the core in reset at its
first ``clk_cfg`` edge after the core's entry: from there ``STATUS``
reads ``CORE_IN_RESET`` = 1 and ``BUSY`` = 0, ``ABORTED`` is set if a
frame was running, and ``irq`` rises one ``clk_cfg`` cycle later with
``IRQ_ENABLE`` set. ``DONE`` is never set for a frame whose last record
did not leave ``det_tvalid``. A weight access in flight ends with
SLVERR. An AXI4-Lite access in flight when ``rst_cfg_n`` falls gets no
response, and the channels stay not ready until the first ``clk_cfg``
edge after the control domain leaves reset; an access in the next cycle
is taken as usual. Section 13.4 of the specification gives the outcome
of a capture, a frame end or a weight access for each cycle in which a
reset meets it.

13.3 What changes for the chip
------------------------------

The outline, the pin shapes, places and order, the macro places and
the power grid are release 1.4's, and sign-off's frozen check holds the
placement of every cell but the four removed flops. The clock trees are
release 1.4's; two leaf buffers whose only sinks were the removed flops
now drive no sink. The scan chains keep their ports and order but for
the four removed flops and four flops moved between chains, so the
eight chains hold 1,257 or 1,258 flops each; a tester's patterns must
be generated from revision 4's netlist.

14 Revision 5
=============

Revision 5, release 1.6, is release 1.0's block with the reset
synchronizers of revision 4 (specification, section 14). It takes the
place of releases 1.0 and 1.1 in each of their three forms: release 1.0
on the kit as installed (``fulmar``), on the kit update (``fulmar_eco``)
and the 130 MHz grade (``fulmar_130``). Each is made as an ECO on that
form's routed layout, in which four flops are removed, one cell is
placed on former fill sites, a few pins change nets and the touched nets
are routed on Metal1 to Metal4. Release 1.5 takes the place of releases
1.2 to 1.4. Figures in this section are from run R35.

14.1 Reset timing at the pins
-----------------------------

Section 13.1 holds for revision 5 unchanged. Each reset pin is data to
a two-stage synchronizer in its own clock, so a domain enters reset just
after edge 2 of its own clock from the pin's fall and leaves it just
after edge 2 of the rise. Each reset must be held low for four
``clk_cfg`` cycles with both clocks running and ``scan_en`` low, at
power-up too.

14.2 What software sees
-----------------------

``ID`` reads ``0x464D0005``. The register map and ``irq`` are release
1.0's, so ``irq`` follows ``DONE`` alone. Section 13.2 holds otherwise:
after a core reset ``STATUS`` reads ``CORE_IN_RESET`` = 1 and ``BUSY``
= 0 from the control domain's first ``clk_cfg`` edge after the core's
entry, and ``ABORTED`` is set if a frame was running, with no
interrupt. A control reset that meets a frame's end can let ``DONE``
and ``irq`` rise for the cycles until the control domain's own entry,
which clears them.

14.3 What changes for the chip
------------------------------

The outline, the pin shapes, places and order, the macro places, the
power grid and the clock trees are those of the form that the change
is made on, and sign-off's frozen check holds the placement of every
cell but the four removed flops. The new cell, ``eco_r5_rdata2_cell0``
(``sg13g2_a21o_1``), stands on sites that held fill cells, so the masks
of every layer change where it stands, and Metal1 to Metal4 with Via1 to
Via3 where the touched nets run. The scan chains keep their ports, but
the four removed flops were all in chain 0 and four flops move between
chains, so the eight chains hold 1,249 or 1,250 flops each; a tester's
patterns must be generated from revision 5's netlist. In the 130 MHz
grade the registers of ``pix_tready`` and ``det_tvalid`` take their
clears nearer the root of the core's reset tree, so that both ports
fall within the cycle after the core's entry.

14.4 Reset hazard of the releases replaced
------------------------------------------

Releases 1.0 to 1.4 keep a reset hazard in both directions. Each
domain's view of the other domain's reset clears between clock edges,
and the falls of ``rst_n`` and ``rst_cfg_n`` reach, as data, up to 496
and 463 registers and ports of the other domain: ``busy``,
``aborted``, ``done`` and ``irq`` from ``rst_n``, and the core
control's state, ``core_busy``, ``level_start`` and the toggles from
``rst_cfg_n``. A fall inside a register's window can leave it
metastable or the domain in a mixed state. The worst case is a control
reset in the cycle of a capture's confirmation: a level can open for a
set that the control domain discarded, its records leave without an
end-of-frame record, and ``BUSY`` reads 1 until a later frame ends.
Section 14.3 of the specification gives each release's windows at the
slow corner, from 3.1 to 5.2 ns before the other clock's edge to 0.7
to 1.1 ns after it.

A chip that keeps one of these releases asserts both resets together,
or asserts each alone in step with the other domain's clock outside its
window. A chip that cannot do either takes release 1.6 or 1.5 in its
place.
