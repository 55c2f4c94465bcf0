==========================================
R04 Full pyramid simulation
==========================================

.. ------------------------------------------------------------------
.. R04_full_pyramid.rst : frame budget of a full pyramid
.. ------------------------------------------------------------------

``tests/pyramid/run.sh`` ran one camera frame of 1024 x 512 pixels in
eight levels at the ratios of the specification's budget table, with the
model's weights, at commit 26bf928. All 185 records (184 detections and
the end-of-frame record) matched the model, with 1,359 windows reaching
the late stages.

=======  ========  ==========  ==========  ==========
Level    Ratio     Cycles      Estimate    Difference
=======  ========  ==========  ==========  ==========
0        0x1000    549,894     524,288     +25,606
1        0x142A    358,351     352,311     +6,040
2        0x1966    239,393     239,276     +117
3        0x1FFE    165,816     164,736     +1,080
4        0x2848    123,102     122,452     +650
5        0x32BB    96,536      97,126      -590
6        0x3FF8    83,237      82,177      +1,060
7        0x50A7    72,282      73,288      -1,006
total              1,688,611   1,655,654   +32,957
=======  ========  ==========  ==========  ==========

::

    PYRAMID PASS: 185 records, 1688611 cycles, 88.1% of the budget

The frame takes 88.1% of the 1,916,667 cycles that two cameras leave,
so 228,056 cycles (11.9%) remain. Most of the excess over the estimate
is at level 0, where the late stages of passing windows stall the
array. Levels 5 and 7 beat the estimate because the scaler overlaps the
end of one row pass with the next.

The run was repeated on the frozen RTL (commit 2711227, RTL e011a2b),
where the set is copied when the first beat is offered: 1,688,608
cycles, all 185 records matching::

    PYRAMID PASS: 185 records, 1688608 cycles, 88.1% of the budget
