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
clock pin.

The reset inputs are asserted asynchronously and released through
synchronizers inside the block. Each must be held low for at least four
``clk_cfg`` cycles (69.6 ns). Either reset may be asserted alone.

4 Test
======

In shift mode the tester drives both clock ports with the same 25 MHz
clock, holds ``scan_mode`` high and ``scan_en`` high while shifting.
``scan_mode`` bypasses the reset synchronizers. There are eight chains
between ``scan_in[i]`` and ``scan_out[i]``.

5 Power
=======

The block's supply pins are its TopMetal1 straps. The chip feeds them
from TopMetal2 straps that cross them. The block's static drop limit is
3% of the supply on each rail, measured with feed points at those
crossings, and the chip's own grid must keep its share of the drop
within the chip's budget, since the drops of the two levels add.
