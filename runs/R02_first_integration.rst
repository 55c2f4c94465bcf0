==========================================
R02 First integration of the bench
==========================================

.. ------------------------------------------------------------------
.. R02_first_integration.rst : bench on the complete RTL
.. ------------------------------------------------------------------

The testbench, written from the specification without the RTL, ran on
the complete RTL at commit 26bf928 for the first time. Eleven of the
twelve runs passed at once, among them every model case and all reset
runs. The workload printed::

    FIGURE window_cycles 16
    FIGURE decision_latency 17

The ``access`` run failed::

    %Error: fulmar_tb.sv:606: Assertion failed in fulmar_tb.check_status:
    set armed: STATUS 00000002, expected 00000001 under mask 00000003

The control unit took an armed set as soon as the core was idle, before
any pixel was offered, so ``ARMED`` cleared at once and a control reset
could no longer drop a set that no pixel had used. The specification
said the set is taken at the first beat of level 0.

Fix (commit e011a2b): the core now copies the set only when it is idle
and the first beat of the camera frame is offered on ``pix_tvalid``, so
the capture still precedes level 0 and keeps its two-cycle provisional
hold. The specification states this. In the same run the bench expected
weight accesses to be accepted while a set is armed, which the interface
specification had since changed to SLVERR; the check now follows the
specification. After the fix all twelve runs pass.
