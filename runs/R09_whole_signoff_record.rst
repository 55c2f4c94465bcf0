==========================================
R09 Whole sign-off run with record
==========================================

.. ------------------------------------------------------------------
.. R09_whole_signoff_record.rst : every check but record passes
.. ------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit fb3c1b8 (bench with
the survivors' tests, layout of RTL e011a2b). The project's own checks
ran first and each failed on its planted fault as it must::

    PASS insertion case fails: clk slow ... 1.738 0.258 FAIL
    PASS planted orientation fault is caught
    PASS the reset check fails on the planted fault: XCHECK FAIL in reset
    PASS length case fails: chain 5 length 1250 FAIL ... expected 1251 (-1)

The sign-off command then passed 29 checks::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  gatesim      24 of 24 items passed, 366 s
    PASS  slack        39 of 39 items passed, 132 s
    PASS  ir           2 of 2 items passed, 660 s
    PASS  lvs          12 of 12 items passed, 798 s
    PASS  drc          3 of 3 items passed, 811 s
    FAIL  record       0 of 1 items passed, 0 s
      fail pending/*: nothing fails under the pending row fulmar:record: remove the row
    SIGNOFF FAIL fulmar (not signed off): 29 passed; failed: record

The only failure was the pending row itself: the run wrote
``runs/signoff.csv``, and the row had to go. The file and the removal are
committed as df98d36, so the next whole run is judged against it.

What the run left out, by its own notes:

* DRC ran the kit's main rules only; its extra rules are off for a design
  of over 10,000 cells, and density was not checked.
* DRC and LVS take the kit's SRAMs as black boxes.
* The ``rtl`` check proved 32,980 of 33,052 compare points; 72 product
  bits of the MAC units rest on 20,000 random cycles.
* The ``rtl`` and ``equiv`` checks compare with ``scan_en`` at 0; scan is
  covered by the scan shift simulation.
* IR drop assumes ideal supplies at the 671 feed points (section 8.4 of
  the specification).
