==========================================
R25 Release 1.2 run
==========================================

.. ------------------------------------------------------------------
.. R25_release_1_2_run.rst : make signoff of all four, and --release
.. ------------------------------------------------------------------

A fresh clone of commit df7f624 (RTL e011a2b), with an empty ``build/``
linked to a cache folder, ran ``make signoff`` with no other step, and
then ``signoff run --release`` on ``fulmar_compact`` into a folder of
its own. The machine has 15 cores and 48 GB, and every tool ran with 8
threads. The verdicts were::

    SIGNOFF PASS fulmar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fulmar_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fulmar_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fulmar_compact: 31 passed; not applicable: rebuilt, levels, faults

and the release run gave::

    release fulmar_compact: SIGNOFF PASS fulmar_compact: 31 passed; not applicable: rebuilt, levels, faults

The record check compared every figure of the four configurations with
``runs/signoff.csv`` and found none moved (17 of 17 items for each of
the first three, 18 of 18 for ``fulmar_compact``, whose figures were
recorded in R24 and committed in 3acc206).

Releases 1.0 and 1.1 were rebuilt exactly: the routed DEFs of release
1.0 and of the 130 MHz grade equal those built on this machine before
the derivative's changes, and the derivative's routed DEF equals that
of R24's build of record.

Every project check of the derivative passed, and each self-test failed
on its planted faults: the clock report at three corners and its test,
the floorplan and scan rules and their test, the scan flush of the
eight chains of 1,258 and its test, the banned instances and their
test, the read registers (256, worst 17.6 um) and their test, the spare
cells (64 of 64 groups, 704 of 704 cells) and their test, the views'
read-back and its test, the worst paths and the power feeds against the
straps (27 VDD, 28 VSS). The figures are those of R24.

1 Wall time
===========

``make signoff`` took 84 min 8 s in all, of which the four sign-off
runs took 15 min 31 s (``fulmar``), 16 min 14 s (``fulmar_eco``),
17 min 40 s (``fulmar_130``) and 14 min 41 s (``fulmar_compact``), and
the flows, views and own checks the rest. The largest process held
8.9 GiB. The release run of ``fulmar_compact`` took 14 min 7 s. The
run shared the machine with the DRC run of R26.
