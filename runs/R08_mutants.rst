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
