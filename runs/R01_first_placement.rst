==========================================
R01 First synthesis and placement
==========================================

.. ------------------------------------------------------------------
.. R01_first_placement.rst : outline from the first full synthesis
.. ------------------------------------------------------------------

The whole RTL (``STUMP_UNITS`` = 4) was synthesized and placed on the
outline that 52% utilization gives at 1.4:1, at commit 51b8946.

Synthesis gave 57,141 cells, of which 53,862 are logic cells without
buffers and ties, with 10,652 registers and the ten macros. That is 1.8
times the planned 32,000 instances and within the locked ceiling. The
four select ports of 288 entries are about 13,000 cells, the largest
single part. ``STUMP_UNITS`` stays at 4: 5 would add a port and the stump
entry flops, moving further from 32,000, and 3 misses the frame budget.

The outline came out at 2294.88 x 1640.52 um of core, wider than the
plan's first estimate of 2,120 um, so the north row (1,985.6 um of
macros) fits with two channels of about 155 um. Placed utilization was
57.2% (65,530 instances).

Placed timing at the slow corner with ideal clocks, 5% derates and 3%
uncertainty::

    worst slack max 0.50
    tns max 0.00

The worst paths ran from the level geometry's output width to the
horizontal scaler's window registers (+0.50 to +0.59 ns). The weight
store read path into the stump leaves had +0.28 ns on an earlier RTL.
The 5% criterion (no worse than -0.43 ns) is met, so no RTL change was
made for timing.
