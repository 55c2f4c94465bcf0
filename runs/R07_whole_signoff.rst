==========================================
R07 Whole sign-off runs
==========================================

.. ------------------------------------------------------------------
.. R07_whole_signoff.rst : the first two whole sign-off runs
.. ------------------------------------------------------------------

The first whole run was made on the layout of the 51b8946 RTL with a
bench of one run. Every layout, timing and deck check passed. Mutants
failed (22 of 30 over all modules, 12 of 20 in control logic, with one
bench run), and ``record`` had no row in ``runs/signoff.csv``.

The second whole run was made by ``make signoff`` on the layout of
commit e011a2b. Its figures::

    setup_slack_ns 0.710   hold_slack_ns 0.114
    router_violations 0    drc_violations 0
    power_mw 59.48         ir_drop_pct 0.085
    lines_percent 99.6     branches_percent 99.2
    die_area_um2 3851172.9 utilisation_pct 58.6

====================================  ========
Check                                 Result
====================================  ========
lock, design, coverage                pass
gatesim, size, equiv, rtl, structure  pass
crossings, placement, macros, grid    pass
routing, antenna, power, ir           pass
drc, lvs                              pass
corners, parasitics, slack, clocks    pass
electrical, sdc, constrained          pass
exceptions, goals                     pass
bench                                 fail
mutants                               error
record                                error
====================================  ========

The bench failed because a case being added at the time (``scores``)
was named by the bench but its files were not yet generated::

    run test=late0: tests/cases/scores/params.hex: $readmem file not found

Mutants could not run for the same reason, and ``record`` needs a run
with ``--record``. Neither failure is in the layout.
