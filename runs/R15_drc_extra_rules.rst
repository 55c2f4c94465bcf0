==========================================
R15 DRC with the kit's extra rules
==========================================

.. ------------------------------------------------------------------
.. R15_drc_extra_rules.rst : both layouts against the full rule set
.. ------------------------------------------------------------------

``make drc-extra`` at commit 6136c30 ran the sign-off command's drc
check on the frozen layout (``6_final.gds``) and on the kit-update
layout (``7_eco.gds``) with ``-D drc_rules=extra``, which includes the
setting that turns the kit's extra rules on. The default stays as at a
release, main rules only. Both layouts were the same as in R13, built
again from the same commit's inputs.

::

    fulmar      PASS  drc  3 of 3 items passed, 2112 s
                  ran 862 KLayout rules
                  note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                        RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist
                  note: density was not checked
    fulmar_eco  PASS  drc  3 of 3 items passed, 2144 s
                  ran 862 KLayout rules

No rule broke on either layout: every marker database (front end, back
end, wells and the six parts of the extra rules) is empty. The two runs
went side by side and took 35 minutes each, of which the longest part
of the extra rules ran for 29 minutes on one core, at 4.5 GB at most.

Not checked: the inside of the kit's SRAM macros, which the command
takes as black boxes, and metal density. The block has no metal fill of
its own; the chip fills and checks density at its level.
