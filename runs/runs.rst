==========================================
Fulmar-ODE runs
==========================================

.. ------------------------------------------------------------------
.. runs.rst : table of the runs that decided something
.. ------------------------------------------------------------------

1 Runs
======

Each run that decided something is listed below, failed ones too, with
the commit of the design it ran on. Slack figures are at the slow corner
(setup) and the fast corner (hold), in ns; "ideal" marks timing before
the clock tree. Each run has a short record in this folder.

Overflow is that of global routing, and area is the standard-cell area.
A dash marks a figure that the run did not reach, because it stopped
before that stage or ran no layout. For R11 and R12 the overflow is that
of the ECO's incremental global route: 5 gcell edges over the adjusted
capacity by 5 tracks, all with free tracks left, after which detailed
routing left no violation. R11's area is the ECO script's count and
R12's the sign-off command's, on the same layout. R18a ran on work in
progress after 03dfac9, before the grade's closure steps were committed.
R22a and R22l ran on work in progress after 180589a, with the grade's
flow settings and no spare cells; their hold is the flow's own estimate
at global route. R23's figures are the flow's estimates at global route
(run T0, the derivative's settings). R27's overflow is that of the
ECO's incremental global route of the touched nets. R28a stopped
before revision 2, so its figures are those of R28. R29's figures are
those of its layout of record (T4); its trials T0 to T3 are in its
record. R34 ran on 3fca09a with the full-pyramid testbench's target
check not yet committed.

=====  ==========  ====================  ========  =======  ======  ========  =====  =============  =================================
Run    Commit      Stage reached         WNS       TNS      Hold    Overflow  DRC    Area (um2)     Result
=====  ==========  ====================  ========  =======  ======  ========  =====  =============  =================================
R01    51b8946     legal placement       +0.50     0        --      --        --     1,170,758      first full synthesis and outline
                                         ideal                                       cells
R02    26bf928     RTL bench             --        --       --      --        --     --             11 of 12 runs pass; access fails
R03    e011a2b     sign-off bench        --        --       --      --        --     --             bench does not compile there
R04    26bf928     full pyramid (RTL)    --        --       --      --        --     --             1,688,611 cycles, 88.1% of budget
R05    51b8946     global route          +0.97     0        +0.08   21 edges  --     --             overflow over the south macros
R06    e011a2b     routed, GDS           +0.71     0        +0.11   0         0      1,222,191      layout closed, see record
                                                                                     cells
R07    e011a2b     whole sign-off        +0.71     0        +0.11   0         0      1,222,191      FAIL: mutants, record, bench
R08    5dbe905     mutants and coverage  --        --       --      --        --     --             24 of 30 caught, 80% (85% needed)
R08b   fb3c1b8     mutants and coverage  --        --       --      --        --     --             29 of 30 caught after better tests
R08c   cae1686     mutants and coverage  --        --       --      --        --     --             control 19 of 20 with case narrow
R09    fb3c1b8     whole sign-off        +0.71     0        +0.11   0         0      1,222,191      29 pass; record row only
R10    8336a4e     whole sign-off        +0.71     0        +0.11   0         0      1,222,191      SIGNOFF PASS, 30 checks
R11    e83c29a     kit-update ECO        +0.693    0        +0.110  5 adj.    0      1,244,831      12,420 banned cells to 0
R12    e83c29a     ECO whole sign-off    +0.693    0        +0.110  5 adj.    0      1,244,836      SIGNOFF PASS fulmar_eco, 31
R13    5af8057     clean make signoff    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS both, and with
                   and --release         +0.693             +0.110                   1,244,836      --release; 31 min 38 s
R14    fa2a916     worst paths           +0.692    0        +0.115  --        --     --             worst: weight store to stump
                   (views, both kits)    +0.672             +0.112                                  units; 17 / 29 fail at -10%
R15    6136c30     DRC, extra rules      --        --       --      --        0      --             862 rules, no marker on
                                                                                                    either layout
R16    6136c30     synthesis by unit     --        --       --      --        --     --             57,415 cells; select ports
                                                                                                    14,464
R17    64a79fc     release 1.0: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS both, and with
                   make signoff and      +0.693             +0.110  5 adj.           1,244,836      --release; 32 min 7 s
                   --release
R18a   03dfac9+    130 MHz grade, first  -0.74     -74.7    --      0         --     --             classes of the grade; routed
                   placed run            ideal                                                      only to compare: sign-off +0.054
R18d   d402c1f     130 MHz grade,        +0.394    0        +0.115  0         0      1,283,666      read registers at their pins,
                   routed, sign-off                                                                 drive 2 on long wires
R19    7c70e20     grade worst paths     +0.337    0        +0.117  --        --     --             leaf path 6.680 ns of data
                   and views                                                                        delay; views read back
R20    d559c9b     release 1.1: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS all three, and
                   make signoff of all   +0.693             +0.110  5 adj.           1,244,836      with --release; 56 min 6 s
                   three and --release   +0.394             +0.115  0                1,283,677
R21    6cc23be     grade DRC, extra      --        --       --      --        0      --             862 rules, no marker
                   rules
R22a   180589a+    compact, plan's       +1.26     0        --      30 edges  --     --             pocket north-west of the
                   first cut, GRT        ideal                                                      column; see record
R22l   180589a+    compact, kept         +1.19     0        +0.084  0         --     1,258,562      west column, cell store
                   arrangement, GRT      ideal                                                      stacks on both edges
R23    c82430b     compact, flow         +0.747    0        +0.062  0         --     1,245,823      modes, corner capacitance
                   choices, GRT (T0)                                                                and slack-limited long wires
R24    c82430b     compact, routed,      +1.016    0        +0.122  0         0      1,255,487      SIGNOFF PASS fulmar_compact,
                   sign-off                                                                         30 checks, with --record
R25    df7f624     release 1.2: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS all four, and
                   make signoff of all   +0.693             +0.110  5 adj.           1,244,836      fulmar_compact with --release;
                   four and --release    +0.394             +0.115  0                1,283,677      84 min 8 s
                                         +1.016             +0.122  0                1,255,510
R26    df7f624     compact DRC, extra    --        --       --      --        0      --             862 rules, no marker
                   rules
R27    b300849     revision 2, ECO on    +1.016    0        +0.122  0         0      1,255,487      SIGNOFF PASS fulmar_compact_r2,
                   release 1.2,                                                                     31 checks, with --record; 28
                   sign-off                                                                         nets rerouted, no cell moved
R28a   223a6b4     release 1.3, make     --        --       --      --        --     --             four configurations PASS, then
                   signoff                                                                          stopped: no rule for revision
                                                                                                    2's GDS; see R28
R28    8121579     release 1.3: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS all five, and
                   make signoff of all   +0.693             +0.110  5 adj.           1,244,836      fulmar_compact_r2 with
                   five and --release    +0.394             +0.115  0                1,283,677      --release; 103 min 29 s
                                         +1.016             +0.122  0                1,255,510
                                         +1.016             +0.122  0                1,255,510
R29    d5a9093     revision 3, power     +0.827    0        +0.116  0         0      1,197,137      SIGNOFF PASS fulmar_compact_r3,
                   trials and layout                                                                30 checks, with --record; 34.07
                   of record, sign-off                                                              mW against 59.21; see record
R30    83d149b     release 1.4: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS all six, and
                   make signoff of all   +0.693             +0.110  5 adj.           1,244,836      fulmar_compact_r3 with
                   six and --release     +0.394             +0.115  0                1,283,677      --release (run twice: the
                                         +1.016             +0.122  0                1,255,510      first was stopped); 4 h 29
                                         +1.016             +0.122  0                1,255,510      min; see record
                                         +0.827             +0.116  0                1,197,137
R31    1ddca16     mutant tests, routed  --        --       --      --        --     --             mutant 3 caught, 91 proved
                   netlists against                                                                 equivalent; six routed netlists
                   RTL, r3 against r2                                                               proved; r3's FIFO proved equal to
                                                                                                    r2's at 95e21c4; r3 mutant 14
                                                                                                    proved at 7682196
R32    62ffaa2     revision 4, ECO on    +0.827    0        +0.116  0         0      1,196,856      SIGNOFF PASS fulmar_compact_r4,
                   release 1.4,                                                                     31 checks, with --record, after
                   sign-off                                                                         gatesim failed from all ones and
                                                                                                    the bench was fixed; see record
R33    28324e2     release 1.5: clean    +0.710    0        +0.114  0         0      1,222,191      SIGNOFF PASS all seven (the
                   make signoff of all   +0.693             +0.110  5 adj.           1,244,836      130 MHz lane killed for memory
                   seven in lanes and    +0.394             +0.115  0                1,283,677      and rerun), and
                   --release             +1.016             +0.122  0                1,255,510      fulmar_compact_r4 with
                                         +1.016             +0.122  0                1,255,510      --release; 2 h 35 min; see
                                         +0.827             +0.116  0                1,197,137      record
                                         +0.827             +0.116  0                1,196,883
R34    3fca09a+    full pyramid against  --        --       --      --        --     --             FAIL: 1,688,608 cycles, 88.1% of
                   77% target (RTL)                                                                 budget, target 1,475,833 (77%)
R35    b68a28e     revision 5, ECO on    +0.710    0        +0.114  0         0      1,221,948      SIGNOFF PASS fulmar (31 checks),
                   the three layouts of  +0.693             +0.110  0                1,244,593      fulmar_eco (32) and fulmar_130
                   1.0 and 1.1, own      +0.394             +0.115  0                1,283,434      (31), with --record, after the
                   checks, sign-off                                                                 grade's port clears; see record
R36    b68a28e     release 1.6: clean    +0.710    0        +0.114  0         0      1,221,948      SIGNOFF PASS all three (the
                   checkout, revision 5  +0.693             +0.110  0                1,244,593      grade's sign-off run again after
                   in three lanes, then  +0.394             +0.115  0                1,283,434      an OOM kill), DEFs equal R35's,
                   --release                                                                        and with --release; see record
R37    40a7840     --release on the      +0.710    0        +0.114  0         0      1,221,948      SIGNOFF PASS all three with the
                   three layouts of      +0.693             +0.110  0                1,244,593      pyramid miss under its own
                   revision 5, pending   +0.394             +0.115  0                1,283,434      pending key; see record
                   key pyramid
=====  ==========  ====================  ========  =======  ======  ========  =====  =============  =================================
