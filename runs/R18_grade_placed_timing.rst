============================================
R18 130 MHz grade: placed timing and closure
============================================

.. ------------------------------------------------------------------
.. R18_grade_placed_timing.rst : the grade's classes and their fixes
.. ------------------------------------------------------------------

The 130 MHz grade was built with ``make GRADE=130`` from the frozen RTL
(e011a2b) on the updated kit, with the outline and pins of release 1.0,
and judged at placement and global route before each routed run. Four
runs decided the grade's closure. Runs a and b ran on work in progress
after 03dfac9, run c at 73c4909 and run d at d402c1f. Every tool ran
with 8 threads, and the flow took 55 s to 2 min 10 s from synthesis to
fill.

1 First placed run
==================

Run a took only the grade's own settings: the periods, the ban list as
don't-use, the raised capacitance in the estimates and the extraction,
and the fixed outline and pins. Synthesis met 7.69 ns by its own
estimate with 56,803 cells (FLOW-040). Timing after legal placement,
with ideal clocks at the slow corner and with scan flops, clock gates,
OCV and uncertainty in, was -0.74 ns (-74.7 ns in all). The endpoints
below +0.6 ns fell into the classes below, sorted by
``scripts/endpoint_classes.py`` from the placement's list.

=============  ========  =============  =======  =========  ======  ==========================================
Start unit     Start     End unit       Capture  Endpoints  Worst   Worst endpoint
=============  ========  =============  =======  =========  ======  ==========================================
scaler         register  line store     clk      1          -0.736  ``u_line_store.g_macro[0].u_sram.ren_q``
port           port      level control  clk      383        -0.667  ``u_core_control.state[0]``
weight store   register  stump units    clk      28         -0.592  ``g_stump[3].u_stump.leaf[2]``
cell store     macro     cell store     clk      256        +0.031  ``u_store.g_bank[1].u_bank.rdata[34]``
weight store   register  MAC units      clk      2          +0.325  ``g_mac[3].u_mac.feature_q[5]``
cascade ctrl   register  MAC units      clk      2          +0.476  ``g_mac[2].u_mac.acc[25]``
MAC units      register  late cascade   clk      2          +0.532  ``u_late_score.score_q[26]``
port           port      line store     clk      1          +0.588  ``u_line_store.g_macro[2].u_sram.ren_q``
=============  ========  =============  =======  =========  ======  ==========================================

No ``clk_cfg`` endpoint had less than 1.0 ns, at placement or at global
route. At sign-off the worst ``clk_cfg`` path of ``func`` keeps
+2.147 ns (run d).

The causes were these:

* the scaler to line store path is one drive-1 NOR on 120 fF with a
  1.5 ns slope, which placement's repair left because it repairs
  electrical limits only;
* the port class starts at ``scan_mode``, which the flow leaves free so
  that the shift paths get hold repair. Sign-off holds it at 0 in
  ``func`` and at 1 in ``shift``, so the class exists in the flow alone
  and was left to repair;
* the weight store to stump path carries drive-1 cells on long wires and
  runs from the weight read registers near the weight store, north to the
  select port's multiplexers in the window array's area, and back south
  to the leaf registers, about 1.7 mm in all;
* the cell store read launches 6.8 ns after the macro's clock, and its
  read registers stood up to 100 um from their pins behind buffers, as
  in release 1.0 (74 of the 128 ``A_DOUT`` nets of C0 and C1 drove a
  repair buffer there).

Run a went on to sign-off timing: +0.054 ns setup (cell store bank C1,
``A_DOUT[34]``) and +0.114 ns hold.

2 Fixes
=======

Run b placed the 256 read registers of the cell store in the rows below
their macros' pins before global placement (``flow/read_registers.tcl``)
and kept them there, with their ``A_DOUT`` nets closed to buffering. It
repaired setup from placement on and gave drive-1 cells on nets over
150 um their drive-2 twin. Placed timing came to +0.28 ns, but after
routing bank C3's reads failed by 0.09 ns: the registers' leaf clock
arrived 0.51 ns before the macro's::

    1.86   clock network delay (propagated)       launch, macro A_CLK
    1.35   clock network delay (propagated)       capture, rdata[5]

Run c delays a read register's leaf clock to its macro's arrival with
buffers on its clock pins, leaf net by leaf net, after the tree and
again on the extracted wires, and leaves the cell store macros' early
clock as the tree gives it (``sram_balance_exempt``), since balancing
them to the mean only moved their read later. Routed slack came to
+0.228 ns, and sign-off to +0.079 ns, now on the weight store to stump
path. Its slowest stage was a drive-1 NAND with no drive-2 twin in the
kit, left by repair::

     1   82.8300    1.4946    1.3071    6.6630 v _090919_/Y (sg13g2_nand4_1)

Run d applies the long-wire rule after every repair, over 100 um, with
a drive-2 twin where the kit has one and a sg13g2_buf_4 beside the
cell where it has none (nand3, nand4, o21ai, xor2 and a few more). At
placement 5,847 cells were swapped and 923 buffered. Repair also keeps
0.15 ns of setup margin, since the flow extracts the update's nominal
rules and sign-off's slow corner takes 12% more wire capacitance. The
leaf registers' clock was left as the tree gives it, since the path met
its target without it.

3 Before and after
==================

The table below gives the grade's figures at each stage of each run, in
ns at the slow corner for setup and the fast corner for hold. Placement
is with ideal clocks; the flow's routed figure uses the update's
nominal rules, and sign-off its slow and fast corners.

===  ======  ======  ======  ======  ========  ========  ============  ==================================
Run  Placed  CTS     GRT     Routed  Sign-off  Sign-off  Cells after   Worst path at sign-off
                                     setup     hold      global route
===  ======  ======  ======  ======  ========  ========  ============  ==================================
a    -0.74   +0.096  +0.110  +0.060  +0.054    +0.114    67,652        cell store C1 read
b    +0.28   +0.380  +0.303  -0.087  --        --        67,454        (flow) cell store C3 read
c    +0.28   +0.380  +0.303  +0.228  +0.079    +0.118    67,454        weight store to stump units
d    +0.37   +0.311  +0.360  +0.368  +0.394    +0.115    69,566        cell store C0 read
===  ======  ======  ======  ======  ========  ========  ============  ==================================

Global routing overflowed nowhere in any run. Run a's placed timing,
-0.74 ns or 9.6% of the period, was outside the 5% (0.38 ns) asked of a
run before it routes, and it was routed only to compare the flow's
figures with sign-off's. Runs b to d met the period at placement. Its
standard-cell area after routing is 1,283,666 um2, 5% over run a, for
the drive-2 cells and buffers on long wires. In run d the classes below
1.0 ns after global route are the cell store read (256 endpoints,
+0.360 ns), cascade control to MAC units (12, +0.512 ns), the
horizontal scaler (129, +0.519 ns), MAC units to the late cascade (5,
+0.532 ns), weight store to stump units (28, +0.588 ns), the line store
and weight store reads (+0.923 and +0.945 ns) and two port classes near
+0.97 ns.

4 Congestion and picture
========================

The congestion map (``runs/fulmar_130_congestion.png``, from ``make
GRADE=130 congestion-map``) shows OpenROAD's global route of run d's
global-route DEF, per 7.2 um gcell, as the guides' demand over the
nominal tracks of Metal2 to TopMetal1: blue is empty, green half and
red full or more. Guides overstate use, and that router, like the
flow's, left no overflow. The densest areas are the window array with
the select ports east of the middle, and the mouth of the channel below
cell store bank C1, where the read buses leave the north row. The routed
picture is ``runs/fulmar_130_routed.png``.

5 Not checked
=============

The port class from ``scan_mode`` was not timed in a mode of its own in
the flow. The later leaf clock that the plan allows for the weight store
to stump path was not tried, so no hold repair on the leaf registers'
scan inputs was needed.
