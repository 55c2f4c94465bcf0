==========================================
R11 Kit-update ECO
==========================================

.. ------------------------------------------------------------------
.. R11_kit_update_eco.rst : banned cells and raised capacitance
.. ------------------------------------------------------------------

The kit update was derived from the installed kit by
``eco/derive_kit.py``: seven banned cells (buf_1, inv_1, dlygate4sd1_1,
dlygate4sd2_1 and dlygate4sd3_1 by function and drive, a22oi_1 and
a221oi_1 as AND-OR-invert functions of four and five inputs), and the
extraction rules with the coupling and fringe columns of every Metal1 to
Metal5 table raised by 10% (838 values in 82 tables), under the rules
file's own name. The ECO (``make eco``) ran on the frozen routed layout
of R10 (commit e83c29a scripts).

The banned instances by master, in the frozen layout and after the ECO:

=================  ======  =====
Master             Before  After
=================  ======  =====
sg13g2_buf_1        6,791      0
sg13g2_inv_1        5,303      0
dlygate4sd1_1          40      0
dlygate4sd2_1         146      0
dlygate4sd3_1         140      0
a22oi_1, a221oi_1       0      0
total              12,420      0
=================  ======  =====

Every banned cell was swapped for drive 2 (delay cells for buf_2, since
the kit has no allowed delay cell), with the 56,515 other cells locked
during legalization (largest move 20.5 um). Repair at the raised
capacitance then added 300 hold buffers and one repair buffer, and the
17,370 touched nets were routed again with 0 router violations. All ten
macros are unmoved, and the outline, ports, pins and pin order are kept.

=======================================  ==========  =========
Case                                     Setup slow  Hold fast
=======================================  ==========  =========
frozen layout, kit capacitance           +0.743      +0.117
frozen layout, +10% capacitance          +0.722      +0.118
after the swap, before repair            +0.722      +0.078
ECO, +10% capacitance, sign-off slack    +0.693      +0.110
=======================================  ==========  =========

The ECO's own check (``make eco-check``) counts banned instances and
compares macro placement, and fails on a planted banned cell and on a
macro moved by 0.48 um. The whole sign-off run of the ECO configuration
(``signoff/fulmar_eco.toml``, the same locked limits with a ``[frozen]``
table) is recorded in R12.
