===========================================================
R26 Compact derivative: DRC with the extra rules
===========================================================

.. ------------------------------------------------------------------
.. R26_compact_drc_extra.rst : the kit's extra DRC rules on the derivative
.. ------------------------------------------------------------------

The sign-off command's drc check ran on the compact derivative's layout
(``build/grade_compact/flow/6_final.gds``) with ``-D drc_rules=extra``,
as ``make GRADE=compact drc-extra`` runs it, at commit df7f624, beside
the release run R25. The layout is the build of record of R24, whose
routed DEF R25 rebuilt identically. The default stays as at a release,
main rules only.

::

    fulmar_compact  PASS  drc  3 of 3 items passed, 2102 s
                      ran 862 KLayout rules
                      note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                            RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist
                      note: density was not checked

No rule broke: every marker database (front end, back end, wells and the
parts of the extra rules) is empty, and the GDS held every shape and
cell of the database. The run took 35 minutes, with the release run on
the same machine. Density stays unchecked, as for release 1.0 (R15) and
the 130 MHz grade (R21).
