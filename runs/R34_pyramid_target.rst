==========================================
R34 Full pyramid against the 77% target
==========================================

.. ------------------------------------------------------------------
.. R34_pyramid_target.rst : full pyramid against the 77% target
.. ------------------------------------------------------------------

The full-pyramid simulation used to judge a frame against the whole
two-camera budget of 1,916,667 cycles, and R04 passed it at 88.1%. The
requirements ask for about 1.5 million cycles, 77% of that budget,
before late-stage stalls. The testbench now fails a frame above
1,475,833 cycles (77% of the budget, rounded down), prints the target
as ``FIGURE pyramid_target`` next to the budget, and gives the cycles,
the target and the ratio in its failure line.

``tests/pyramid/run.sh`` ran once at commit 3fca09a, with the testbench
change uncommitted on top of it. The RTL is that of commit e011a2b, the
frozen RTL of R04's second run. The build took 12 s and the simulation
44 s. The case was the one of R04: a 1024 x 512 frame in eight levels at
the ratios of the specification's estimate, with the model's weights.

All 185 records matched the model and the level table was printed, so
the failure is the target alone and not the build or the records. The
frame took 1,688,608 cycles, the same as R04's second run, which is
88.1% of the budget and 212,775 cycles over the target.

=======  ========  ==========  ==========  ==========  ==========
Level    Ratio     Cycles      Estimate    Difference  Overlap
=======  ========  ==========  ==========  ==========  ==========
0        0x1000    549,891     524,288     +25,603     524,288
1        0x142A    358,351     352,311     +6,040      330,891
2        0x1966    239,393     239,276     +117        208,658
3        0x1FFE    165,816     164,736     +1,080      131,841
4        0x2848    123,102     122,452     +650        83,028
5        0x32BB    96,536      97,126      -590        65,536
6        0x3FF8    83,237      82,177      +1,060      65,536
7        0x50A7    72,282      73,288      -1,006      65,536
total              1,688,608   1,655,654   +32,954     1,475,314
=======  ========  ==========  ==========  ==========  ==========

The overlap column is the larger of the level's 65,536 input beats and
its output pixels, the figure of a feature path that overlaps the input
and output of different rows. It is not printed by the testbench. Its
total is 77.0% of the budget, 519 cycles under the target before any
late-stage stall. The testbench's own figures and failure lines:

.. code-block:: text

   FIGURE pyramid_cycles 1688608
   FIGURE pyramid_table_cycles 1655654
   FIGURE pyramid_budget 1916667
   FIGURE pyramid_target 1475833
   FIGURE pyramid_ratio 0.8810
   PYRAMID FAIL: 1688608 cycles exceed the target of 1475833 (ratio 0.8810 of the budget of 1916667, target 0.7700)
   PYRAMID FAIL: simulation exit status 1, see build/pyramid_tb/run.log

The miss is open. No RTL was changed for this run.
