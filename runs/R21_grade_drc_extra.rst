===========================================
R21 130 MHz grade: DRC with the extra rules
===========================================

.. ------------------------------------------------------------------
.. R21_grade_drc_extra.rst : the grade's layout against the full rule set
.. ------------------------------------------------------------------

The sign-off command's drc check ran on the 130 MHz grade's layout
(``build/grade_130/flow/6_final.gds``) with ``-D drc_rules=extra``, as
``make GRADE=130 drc-extra`` runs it, at commit 6cc23be. The layout was
that of the release run R20: its routed DEF and netlist, rebuilt at
6cc23be, equal R20's. The default stays as at a release, main rules
only.

::

    fulmar_130  PASS  drc  3 of 3 items passed, 2516 s
                  ran 862 KLayout rules
                  note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                        RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist
                  note: density was not checked

No rule broke: every marker database (front end, back end, wells and the
six parts of the extra rules) is empty, and the GDS held every shape and
cell of the database. The run took 42 minutes, alone on the machine but
for an idle build. Density stays unchecked, as for release 1.0 (R15).
