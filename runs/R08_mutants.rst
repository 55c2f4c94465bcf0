==========================================
R08 Mutants
==========================================

.. ------------------------------------------------------------------
.. R08_mutants.rst : surviving mutants and the tests they called for
.. ------------------------------------------------------------------

``signoff run --only mutants,coverage`` at commit 5dbe905, with the
twelve bench runs::

    PASS  coverage     3 of 3 items passed, 34 s
    FAIL  mutants      1 of 2 items passed, 176 s
      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Control logic passed (14 or more of 20). The six survivors over all
modules were:

==  ==============================================  =============================================
#   Mutant                                          Why the bench missed it
==  ==============================================  =============================================
3   counter saturation at 251 in place of 255       no counted window interval reaches 251
5   a divisor bit stuck in the level geometry       no case used a ratio and width that need it
7   a stage-2 decision tag inverted                 changes when a rejected window is stepped past
11  a mux node of select port 2 stuck               stump compares with distant thresholds
23  first stage of a reset view stuck               the release moves by one ``clk_cfg`` cycle
28  bit 9 of an early stage sum inverted            scores of few detections depend on it
==  ==============================================  =============================================

Coverage was 99.6% of lines and 99.2% of branches.

Each survivor got a test that the specification already called for, at
commit fb3c1b8; neither the design nor the draw was changed.

==  ==========================================================================
#   New test
==  ==========================================================================
7   every frame of the bench now holds ``WINDOW_INTERVAL`` <= 16 and
    ``DECISION_LATENCY`` <= 21; the mutant gives 87
11  case ``scores``: every window is a detection, and the late pairs put
    every feature on every port, so each score depends on all select ports
5   case ``ratios``: eight levels whose output widths need the divisor bit;
    the mutant adds a cell column
28  streams stalled in bursts, so detection writes wait odd cycle counts,
    which is when the inverted bit shows
23  ``reset_core`` checks that a read handshaken as the core reset's
    synchronizer releases still sees ``CORE_IN_RESET``
==  ==========================================================================

Result::

    mutants: all 29 of 30 caught (96.7%), control 18 of 20 (90%)
    coverage: 99.73% of lines, 99.35% of branches

Survivor 3 remains. The register that it changes is read only for the
stage-3 decision of the window before the one in the array, which always
comes about 17 cycles after that window's start, so a value near 251 is
never read; the prover ran out of time before it could show this.

The same work found that the bench had passed at seed 1 only because
its random ``scan_en`` was high during the start-up reset. With it low,
a two-state start left the flops behind a closed clock gate without a
reset edge, and seeds 2, 5, 7, 8 and 10 hung. The hardware resets those
flops by level; the bench now holds ``scan_en`` high during the start-up
reset, so that the gated clocks run, and every run passes at seeds 1 to 12.
This is a weakness of the two-state simulation, not of the design, and it
is listed here for that reason.

R08c Control survivor 94 and survivor 91
========================================

At commit 94954d9 the control draw left two survivors, 91 and 94.
Mutant 94 holds ``cols_wide`` in the window control at 1, so a level
that is at least six cells high but fewer than six wide would still
present windows. No case had such a level. Case ``narrow`` (40 x 64,
four levels) has two: levels 2 and 3 have no window, while every window
of levels 0 and 1 is a detection. It runs in the ``pyramid`` bench run
after the ``pyramid`` case, and the bench now fails as soon as more
detection records arrive than the case expects before its end-of-frame
record. Neither the design nor the draw was changed.

``signoff run --only mutants,coverage`` on the bench with the new case::

    PASS  mutants      2 of 2 items passed, 216 s
      pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
      pass control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
      note: survivor 3 (all): rtl/fulmar_perf_counters.sv:32: ...
      note: survivor 91 (control): rtl/fulmar_cell_sum.sv:173: u_cell_window.u_sum.read_row_end inverted

Coverage stays at 99.73% of lines and 99.35% of branches.

Mutant 91 inverts the next-state value of ``read_row_end`` in the cell
sum unit, so the register loads the complement of ``in_row_end`` when
the pipeline advances and toggles on every cycle that it holds. The
beat counter runs freely through 0 to 3 from reset and the pipeline
advances only at beat 3, so four inversions come between a load and the
next advance, which is the only point where ``add_row_end`` reads the
register. The value read is therefore always right, and by this
reasoning no test can catch the mutant. The argument is not a proof
run by the sign-off command, which counts the mutant as a survivor.
