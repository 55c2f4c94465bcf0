==========================================
R05 Global routing overflow
==========================================

.. ------------------------------------------------------------------
.. R05_global_route.rst : overflow over the macros and its cure
.. ------------------------------------------------------------------

The first global route (commit 51b8946 RTL, Metal2 as the lowest
routing layer, the per-layer reserves suggested for IHP at size) left
21 overflowing edges, 9 after repair. The congestion map put them over
the south macro row on TopMetal1, in a band below cell store bank C3 and
in the window array. A TopMetal1 reserve of 0 gave 5 and then 10 edges,
Metal3 at 0.4 gave 2 and then 1, and Metal2 at 0.6 gave 0; that layout
signed off with +0.370 ns setup and +0.089 ns hold. Routability-driven
placement made it worse (64 edges) and was dropped.

The floorplan check requires Metal1 as the lowest routing layer, which
brought back 8 edges. Soft blockages on every macro gap under 160 um
cleared the gap corners (10, then 9 edges), and a placement density of
0.55 in place of 0.62 gave 1 and then 3.

The RTL of commit e011a2b then overflowed 29 edges, mostly on Metal2
over C2. The nets of the north row cross the second row through gaps in
the macros' Metal2 and Metal4 blockages, and the reserves narrowed those
gaps. Reserves of 0.4 on Metal2, 0.3 on Metal3 and 0.1 on Metal4 and
Metal5, with a full re-route after repair, gave 0 overflow. An
incremental re-route could not clear the band below C3.

================================  ========  =====================
Setting                           Overflow  Note
================================  ========  =====================
stock reserves, Metal2 lowest     21 / 9    before / after repair
Metal2 0.6                        0         signed off
Metal1 lowest (floorplan rule) 8
gap blockages under 160 um        10 / 9
density 0.55                      1 / 3
new RTL, same settings            29
Metal2 0.4, Metal3 0.3, 0.1       0         full re-route
================================  ========  =====================
