==========================================
R06 Routed layout
==========================================

.. ------------------------------------------------------------------
.. R06_routed_layout.rst : clock trees, routing and their fixes
.. ------------------------------------------------------------------

The layout of commit e011a2b was taken from placement to GDS. The table
gives the figures at each stage (ns; setup at the slow corner, hold at
the fast corner unless noted).

=====================  ===========  =========  ======  ============  ============
Stage                  Setup slow   Hold fast  Cells   Utilization   Overflow
=====================  ===========  =========  ======  ============  ============
placement, ideal       +0.60        --         --      57%           --
tree, before repair    +0.48        -0.08      --      --            --
tree, after repair     +1.15        +0.10      67,982  58.4%         --
global route           +0.97        +0.08      68,447  58.5%         0
detailed route         +0.74        +0.12      68,934  58.6%         0
=====================  ===========  =========  ======  ============  ============

Two faults were found and fixed on the way.

The router's extraction gave timing no wires until its SPEF was written
and read back. The route stage had read a fast-corner hold of -0.077 ns
and a ``clk`` insertion of 0.93 ns. Every extracted stage and the clock
report now write the SPEF and read it back.

Balancing ``clk_cfg`` on estimated wires came out 0.21 ns late after
extraction, and two north cell store banks were 0.215 and 0.144 ns
early. A post-route step adds delay buffers ahead of early macro clock
pins and trims the ``clk_cfg`` chain: a first step of 0.08 ns overshot
to -0.18 ns, and the measured 0.13 ns gave -0.058 ns. After it one macro
output drove 106 fF against a 64 fF limit, on a net across C3, which
``repair_design`` in the same step fixed.

The clock report (``make clock-report``) on the final layout, with
extracted parasitics::

    clock    corner    sinks  early_ns   mean_ns insert_ns   skew_ns  result
    clk      slow      10083     1.479     1.618     1.738     0.258  pass
    clk_cfg  slow        572     1.552     1.560     1.568     0.016  pass

Every macro clock pin is within -0.069 to +0.052 ns of ``clk``'s mean.
Router violations are 0 and antenna violations 0.
