==========================================
R12 ECO sign-off pass
==========================================

.. ------------------------------------------------------------------
.. R12_eco_signoff_pass.rst : the kit update signed off
.. ------------------------------------------------------------------

``signoff run signoff/fulmar_eco.toml --record`` on the ECO layout of
R11, with every corner extracted by the derived rules of the updated kit
(10% more capacitance on Metal1 to Metal5)::

    note: slow_1p08V_125C takes the project's own build/eco/kit/IHP_rcx_patterns.rules as given
    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.69294 hold_slack_ns=0.11038 power_mw=60.101
    SIGNOFF PASS fulmar_eco: 31 passed; not applicable: rebuilt, levels, record

The frozen check kept ports, pins, pin order and outline, and gave the
ECO's extent: 12,420 cells resized, 301 added, none removed, 6,838 moved
and 18,653 nets rerouted. Both planted faults of the ECO's own check (a
banned cell, a moved macro) failed it, and the clean layout passed it.

=====================  ============  ==========
Figure                 Frozen (R10)  ECO (R12)
=====================  ============  ==========
setup slack, slow      +0.710 ns     +0.693 ns
hold slack, fast       +0.114 ns     +0.110 ns
banned instances       12,420        0
placed cells           68,935        69,236
utilization            58.6%         59.2%
IR drop                0.085%        0.083%
power                  59.48 mW      60.10 mW
=====================  ============  ==========

The run wrote the ECO's row into ``runs/signoff.csv``, so its record is
compared from the next run on. It has the same notes as R10 (DRC without
the kit's extra rules and density, SRAMs as black boxes).
