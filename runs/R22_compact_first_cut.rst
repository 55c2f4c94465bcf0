==========================================================
R22 Compact derivative: outline and macros at global route
==========================================================

.. ------------------------------------------------------------------
.. R22_compact_first_cut.rst : the derivative's arrangement, judged by overflow
.. ------------------------------------------------------------------

The compact derivative was built with ``make GRADE=compact`` from the
frozen RTL (e011a2b) on the updated kit, at release 1.0's periods. Each
arrangement below was taken through placement, the clock tree and
global route, and judged by the overflow and the congestion map before
anything was routed in detail. The runs a to l ran on work in progress
after 180589a, with the 130 MHz grade's flow settings (drive 2 on
every long wire, a 0.15 ns repair margin, the flow's own timing mode),
8 threads, and without spare cells, which came in run m. The flow took
about 1 minute from synthesis to global route.

1 Outline
=========

The first synthesis on the update gave 56,621 cells and 1,975,850 um2
of cells and macros (FLOW-040: 8.70 ns met by its estimate with
0.04 ns to spare). With the 64 spare cell groups (8,825 um2) that is
1,984,675 um2. At 65.5% and 1.4:1, on whole sites (0.48 um) and rows
(3.78 um), the core is 2059.20 x 1470.42 um (3,027,889 um2) and the die
2079.36 x 1493.10 um, 3,104,692 um2, against the goal of 3,120,000 and
release 1.0's 3,851,173 (19.4% smaller). The die aspect is 1.393. The
outline is fixed in the derivative's settings from this synthesis, and
the floorplan check holds the synthesized utilization (65.5%) between
65% and 66%.

2 Arrangements
==============

Slack is the worst setup slack after legal placement, ideal clocks, at
the slow corner; overflow counts the gcell edges over capacity after
global route and its repair.

===  ==========================================================  ======  ========  ==========================================
Run  Arrangement                                                 Placed  Overflow  Where, and the cause
===  ==========================================================  ======  ========  ==========================================
a    plan's first cut: cell store in the north-east (C0 at       +1.26   30        the 62 um slot between L0's top and C2's
     360 um, 140 um gap), line store column L3 to L0 from                          bottom: the north-west pocket (scaler,
     the south, west pins between L2 and L1 (200 um gap)                           gradient) reaches the east only there
b    column lowered, L0's top at 814 um, 221 um under C2         +1.20   8         west margin beside L0 and L1: 135 west
                                                                                   pins in 122 um between L2 and L1
c    all four line store macros mirrored, stacked from the       +0.90   3         corners of L0 at the west margin: nets
     south edge; west pins above L0                                                from the column's channels to the
                                                                                   north-west turn round it
d    c, with the stacked rows' channels open to placement        +1.23   31        W1's input latches placed in the W0 to
                                                                                   W1 channel, below their pins, and routed
                                                                                   round W1 by the east margin
e    c, with the cell store gap open to placement                +1.12   6         the gap's mouth under C3: cells there
                                                                                   take the crossing tracks
f    c, with Metal2 and Metal4 keeping back 0.3 and 0.05         +0.90   2         one corner of L0, and under C3
g    f, with the line store's and weight store's pin cells in    +1.09   21        east margin beside W1: W0's registers at
     their channels                                                                its east end route north by the margin
h    f, with the line store's pin cells alone                    +1.23   3         corners of L0
i    h, with the column 20 um off the west edge                  +1.30   16        the strip draws the nets to the north-
                                                                                   west and fills
j    h, with no capacity kept back in the die margin             +1.23   245       the margin fills on every side
k    h, with C0 and C2 against the west edge and C1 and C3       +1.19   1         Metal4 at C3's south-west corner
     against the east edge (490 um bay), west pins between
     L0 and C2
l    k, with no capacity kept back on Metal4                     +1.19   0         none: kept
===  ==========================================================  ======  ========  ==========================================

In runs a to c and f to j the cause was the same: the north-west corner
held the logic next to the west pins, and the nets between it and the
line store's channels had no way past the column but its ends. Runs d
and e show that the channels, with their pins, and the cell store's gap
are better left to the registers at the pins and to the crossing wires. With the cell
store's stacks against the west and east edges (run k) there is no
pocket: the west pins stand between L0 and C2, in a 361 um gap open to
the east, and the pin nets of C0 and C1 cross the second row through a
490 um bay between the stacks, which holds 1,020 tracks on each of
Metal2 and Metal4. Metal4 carries no cell pin, so it keeps nothing back
(run l); Metal2 keeps 0.3 for pin access, against 0.4 in release 1.0.

The arrangement kept (run l) places no macro turned by 90 degrees, faces
every macro's pins to the logic it serves, keeps channels of 60 um
between stacked rows (soft-blocked, with the registers and latches at
the pins put there by script: the cell store's read registers as in the
130 MHz grade, and the line store's pin cells), and puts the pin-free
edges of C0, C1, C3, W0, W1 and the column against the core's edges.

=======  ==================  ======  ===================  ==========================
Macro    Store               Orient  Lower left (um)      Place
=======  ==================  ======  ===================  ==========================
L3..L0   line store 3 to 0   MX      (10.08, 11.34),      west column from the south
                                     (10.08, 192.78),     edge, 60 um channels
                                     (10.08, 374.22),
                                     (10.08, 555.66)
C0, C2   cell store 0, 2     R0      (10.08, 1288.98),    north-west stack
                                     (10.08, 1035.72)
C1, C3   cell store 1, 3     R0      (1284.48, 1288.98),  north-east stack
                                     (1284.48, 1035.72)
W0, W1   weight store 0, 1   MX      (1284.48, 11.34),    south-east corner
                                     (1284.48, 192.78)
=======  ==================  ======  ===================  ==========================

3 Spare cells and the routed run
================================

Run m added the 64 spare cell groups (704 cells) to the synthesized
netlist and fixed them at the floorplan, and took the derivative's flow
settings (R23). Global route had no overflow, and detailed routing left
no violation. The layout pictures are committed:
`placed <fulmar_compact_placed.png>`_, `congestion at global route
<fulmar_compact_congestion.png>`_ and `routed <fulmar_compact_routed.png>`_.
The congestion map shows the window array and its select trees east of
the middle as the densest area, as in the 130 MHz grade, and the mouth
of the cell store bay next to it; no gcell edge is over capacity.
