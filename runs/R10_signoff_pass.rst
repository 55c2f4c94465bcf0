==========================================
R10 Sign-off pass
==========================================

.. ------------------------------------------------------------------
.. R10_signoff_pass.rst : the whole run that signs the block off
.. ------------------------------------------------------------------

``make signoff`` at commit 8336a4e (RTL e011a2b, the frozen RTL), with
``runs/signoff.csv`` from R09 committed and an empty pending list. The
project's own checks passed and each failed on its planted fault; then
the sign-off command gave::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: bench_window_cycles=16 bench_decision_latency=17 synth_cells=57361
      die_area_um2=3.8512e+06 power_mw=59.479 period_ns=8.696
      setup_slack_ns=0.71039 hold_slack_ns=0.11368
    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks marked not applicable have nothing to judge in this block: no
frozen start (that is the ECO's), no committed views, no hardened
partition and no project-specific fault of the main configuration. The
run's own notes are those of R09: the kit's extra DRC rules and density
were not run, the SRAMs are black boxes in DRC and LVS, and 72 MAC product
bits of the ``rtl`` check rest on random cycles.
