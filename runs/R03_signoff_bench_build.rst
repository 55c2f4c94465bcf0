==========================================
R03 Bench build in sign-off
==========================================

.. ------------------------------------------------------------------
.. R03_signoff_bench_build.rst : a fork split from its join
.. ------------------------------------------------------------------

The first ``signoff run --only lock,design,bench`` at commit e011a2b
could not build the bench::

    ERROR bench        0 of 1 items passed, 11 s
      error run: make exited with 2: Vbench___024root__0.cpp:1822:79:
      error: '__Vfork_1__sync' was not declared in this scope

Sign-off builds with ``--output-split-cfuncs 1000``. That split the long
start-up task of the bench between the declaration of a fork's join
object and the fork itself. The same bench built without the option.

Fix (commit 5dbe905): the start-up reset, the only fork at the start of
a long task body, is written out sequentially with the same timing.
Afterwards::

    PASS  bench        16 of 16 items passed, 28 s
    figures: bench_window_cycles=16 bench_decision_latency=17

The runs took 48 s together in the sign-off build, over the 40 s that
keeps gate-level and mutant runs short; this is taken up in R08.
