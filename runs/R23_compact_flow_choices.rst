=======================================================
R23 Compact derivative: three flow choices of the grade
=======================================================

.. ------------------------------------------------------------------
.. R23_compact_flow_choices.rst : each choice kept or dropped by a run
.. ------------------------------------------------------------------

Three settings of the 130 MHz grade were judged again on the compact
derivative, each by a run that differs from the derivative's settings
in that choice alone. All five runs took the arrangement of R22 (run l)
and the spare cells, ran at c82430b with a file of trial settings
(``FULMAR_TRIAL``), with 3 threads each, side by side, through global
route. Run T2 was routed and judged by sign-off's slack as well.

The choices:

* modes: the flow times sign-off's two modes (``flow_modes``: ``func``
  with ``scan_en`` and ``scan_mode`` held at 0 for setup and hold, then
  ``shift`` for hold), against the grade's own flow mode with both left
  free;
* capacitance: the flow's estimates and extraction take sign-off's
  capacitance at each corner (``wire_cap_corner_scale``: 1.232, 1.10 and
  0.968 times the kit's nominal on Metal1 to Metal5 at slow, typical and
  fast, and the corners' rules after routing), against the grade's
  nominal update capacitance with a blanket 0.15 ns setup margin;
* long wires: drive 2 on nets over 100 um only where the driver has less
  than 0.5 ns of setup slack (``long_wire_slack``), against every such
  net.

1 Runs
======

Slack is in ns at the slow corner (setup) and the fast corner (hold),
as the flow estimates it; "placed" is after legal placement with ideal
clocks. Hold buffers are those of the tree's and global route's
repairs. Long wires count the drive-1 cells swapped for drive 2 and the
buffers added by the long-wire rule.

===  ===================  ======  ==========  ===========  ======  ======  ========  ======  ==============
Run  Differs in           Placed  Long wires  Hold bufs.   GRT     GRT     Overflow  Cells   Cell area
                                              (tree, GRT)  setup   hold                      at GRT (um2)
===  ===================  ======  ==========  ===========  ======  ======  ========  ======  ==============
T0   nothing              +0.64   8           294, 132     +0.747  +0.062  0         67,457  1,245,823
T1   flow mode            +0.90   8           102, 210     --      --      1         67,032  1,241,247 (tree)
T2   nominal + 0.15 ns    +1.20   23          461, 12      +1.128  +0.097  0         67,334  1,241,471
T3   every long wire      +0.56   12,489      687, 200     +0.676  +0.086  0         68,618  1,270,737
T4   all three as grade   +1.06   12,310      684, 100     --      --      1         68,249  1,264,894 (tree)
===  ===================  ======  ==========  ===========  ======  ======  ========  ======  ==============

T1 and T4, the two runs in the flow's own mode, stopped at global route
with one gcell edge over capacity, at the mouth of the cell store's bay
under C3 (x 1267 um). Their figures are those after the clock tree.

Run T2 was routed and signed off for slack alone (``signoff run ...
--only slack``): the flow's own figure after routing was +1.022 ns, and
sign-off's +0.598 ns. The derivative's settings (T0, the same settings
as the build of record at 8 threads) gave +0.912 ns in the flow and
+1.016 ns at sign-off.

2 Decisions
===========

=============  =====================================================  ==========================================
Choice         Before and after                                       Decision
=============  =====================================================  ==========================================
modes          flow mode (T1): overflow on 1 edge at global route;    kept: the flow repairs what sign-off
               sign-off's modes (T0): none, with hold repaired in     times, in both modes, and nothing else;
               ``shift`` as well (the flow's fast-corner hold         no path from ``scan_mode`` is near the
               +0.062 ns in ``func``)                                 period at 115 MHz, so none was repaired
                                                                      in either run
capacitance    nominal and 0.15 ns (T2): the flow read +1.022 ns      kept: the flow's slack is within 0.10 ns
               where sign-off read +0.598 ns, 0.42 ns optimistic;     of sign-off's and on the safe side, where
               sign-off's factors (T0): +0.912 ns against             the blanket margin left 0.42 ns unseen;
               +1.016 ns, 0.10 ns pessimistic                         0.3% more cell area
long wires     every net over 100 um (T3): 12,489 cells swapped or    kept, limited to slack below 0.5 ns: 8
               added, 2.0% more cell area, placed slack +0.56 ns;     buffers instead of 12,489 edits, 25,000
               slack below 0.5 ns (T0): 8 buffers, placed +0.64 ns,   um2 less, with no loss of setup slack at
               global route +0.747 against +0.676 ns                  global route
=============  =====================================================  ==========================================

Together, the grade's three choices (T4) took 24,242 um2 (2.0%) more
cell area after the clock tree than the derivative's (T0), and did not
route globally without an overflow.
