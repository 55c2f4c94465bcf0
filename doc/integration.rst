==========================================
Fulmar-ODE integration notes
==========================================

.. ------------------------------------------------------------------
.. integration.rst : what the chip must provide and may expect
.. ------------------------------------------------------------------

1 Block
=======

``fulmar`` is a flat hard block with ten SRAM macros. It uses Metal1 to
Metal5 and TopMetal1 for signals and power, and leaves TopMetal2 to the
chip. The outline, the pin positions and the macro placement are frozen
with the RTL. The views handed over are the GDS, LEF, Liberty for the
slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode, all built by ``make views``.

2 Pins
======

Pins are placed on the edges given below, so that each interface faces
its neighbour.

=============================================  =========  ===========================
Pins                                           Edge       Neighbour
=============================================  =========  ===========================
``pix_*``, ``det_*``                           west       DMA
``cfg_*``, ``irq``                             south      control fabric
``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``  south      clock and reset generation,
                                                          near the middle of the edge
``scan_*``                                     south      test access
=============================================  =========  ===========================

3 Clocks and resets
===================

``clk`` and ``clk_cfg`` must come from one source, with ``clk_cfg`` the
divide-by-two of ``clk`` and its rising edges on every other rising edge
of ``clk``. Paths between the two clocks are timed inside the block with
an allowance of 100 ps of skew between the two clock ports, added to
their setup and hold uncertainty. The chip must keep the arrival
difference of the two ports within 100 ps at every corner, for both kit
releases.

The block's clock insertion delay and skew are given in the table below,
for balancing with the DMA and the ISP. The target is at most 3.0 ns of
insertion and 0.6 ns of skew at the slow corner, over every flop and SRAM
clock pin. The figures are the clock report's on the routed layout of
run R06 (commit e011a2b), with extracted parasitics; insertion is the
latest arrival, and the mean is the figure to balance against.

=======  ========  =========  ==========  =========
Clock    Corner    Mean (ns)  Insertion   Skew (ns)
=======  ========  =========  ==========  =========
clk      slow      1.618      1.738       0.258
clk      typical   --         1.131       0.155
clk      fast      --         0.781       0.090
clk_cfg  slow      1.560      1.568       0.016
clk_cfg  typical   --         0.995       0.015
clk_cfg  fast      --         0.686       0.015
=======  ========  =========  ==========  =========

The reset inputs are asserted asynchronously and released through
synchronizers inside the block. Each must be held low for at least four
``clk_cfg`` cycles (69.6 ns). Either reset may be asserted alone.

4 Test
======

In shift mode the tester drives both clock ports with the same 25 MHz
clock, holds ``scan_mode`` high and ``scan_en`` high while shifting.
``scan_mode`` bypasses the reset synchronizers. There are eight chains
between ``scan_in[i]`` and ``scan_out[i]``, each of 1,250 flops. Three
chains pass from ``clk`` flops to ``clk_cfg`` flops through a lockup
latch, which adds no shift cycle.

5 Power
=======

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a
75.6 um pitch. The chip feeds them from TopMetal2 straps that cross
them; the block's drop figure assumes east-west TopMetal2 straps every
150 um for each net (VDD at y = 75 + 150k um, VSS at y = 150 + 150k um
from the die's lower edge), and a wider pitch must be checked again. The block's static drop limit is
3% of the supply on each rail, measured with feed points at those
crossings, and the chip's own grid must keep its share of the drop
within the chip's budget, since the drops of the two levels add. The
block's own drop with those feeds is 0.085% (1.0 mV) at 59.5 mW of
workload power (run R07), so almost the whole 3% is left to the chip.
