==========================================
Fulmar-ODE interface
==========================================

.. ------------------------------------------------------------------
.. interface.rst : ports, registers and records
.. ------------------------------------------------------------------

1 Ports
=======

The block has the ports below. Streams follow AXI4-Stream and the
control port follows AXI4-Lite, each with the exceptions stated here.

==================  =====  ========  ====  ===========================================
Port                Dir    Width     Edge  Function
==================  =====  ========  ====  ===========================================
``clk``             in     1         S     core clock, 115 MHz
``clk_cfg``         in     1         S     control clock, ``clk`` divided by two
``rst_n``           in     1         S     core reset, active low
``rst_cfg_n``       in     1         S     control reset, active low
``pix_tdata``       in     64        W     eight pixels, pixel ``i`` in bits ``8i+7..8i``
``pix_tvalid``      in     1         W     beat valid
``pix_tready``      out    1         W     beat accepted
``pix_tlast``       in     1         W     last beat of a row
``pix_tuser``       in     1         W     first beat of a level transfer
``det_tdata``       out    64        W     detection or end-of-frame record
``det_tvalid``      out    1         W     record valid
``det_tready``      in     1         W     record accepted
``det_tlast``       out    1         W     end-of-frame record
``cfg_awaddr``      in     13        S     write address, byte address
``cfg_awvalid``     in     1         S
``cfg_awready``     out    1         S
``cfg_wdata``       in     32        S
``cfg_wstrb``       in     4         S     byte enables
``cfg_wvalid``      in     1         S
``cfg_wready``      out    1         S
``cfg_bresp``       out    2         S     OKAY (0) or SLVERR (2)
``cfg_bvalid``      out    1         S
``cfg_bready``      in     1         S
``cfg_araddr``      in     13        S     read address, byte address
``cfg_arvalid``     in     1         S
``cfg_arready``     out    1         S
``cfg_rdata``       out    32        S
``cfg_rresp``       out    2         S     OKAY (0) or SLVERR (2)
``cfg_rvalid``      out    1         S
``cfg_rready``      in     1         S
``irq``             out    1         S     interrupt, level, on ``clk_cfg`` (section 3.2)
``scan_en``         in     1         S     scan shift enable
``scan_mode``       in     1         S     test mode, bypasses the reset synchronizers
``scan_in``         in     8         S     scan chain inputs
``scan_out``        out    8         S     scan chain outputs
==================  =====  ========  ====  ===========================================

The ``pix_*`` and ``det_*`` ports are on ``clk``. The ``cfg_*`` ports and
``irq`` are on ``clk_cfg``. No port accepts a transfer while the logic
behind it is in reset: ``pix_tready``, ``det_tvalid``, ``cfg_awready``,
``cfg_wready`` and ``cfg_arready`` are low while the domain is in reset
(in revisions 4 and 5 from just after edge 2 of the pin's fall,
specification section 13.2) until its synchronizer releases.

The AXI4-Lite protection signals are not implemented, since the block
has one protection level.

2 Streams
=========

2.1 Pixel stream
----------------

A level transfer has ``IN_HEIGHT`` rows of ``IN_WIDTH / 8`` beats. Its
first beat carries ``pix_tuser`` and the last beat of each row carries
``pix_tlast``. The block holds ``pix_tready`` low while no level is open
(no armed set, or the previous level is still being decided), and while
the scaler is busy. Beats that arrive while the block waits for a level's
first beat and lack ``pix_tuser`` are accepted and dropped, and set
``STATUS.START_ERROR``. A ``pix_tlast`` that does not match the end of a
row, or a missing one, sets ``STATUS.FRAMING_ERROR``; the row count is
kept by ``IN_WIDTH``. A ``pix_tuser`` after the first beat is ignored.

2.2 Detection stream
--------------------

Each record is one beat. Records leave in window order, and the
end-of-frame record is the last record of its camera frame and the only
one with ``det_tlast``. When ``det_tready`` is held low the FIFO fills
and the late cascade stalls before it writes a further detection. The
early cascade continues until a window passes; the pixel stream stops
once the cell store is full. No record is lost or repeated.

The detection record has the fields below.

=========  ======  ============================================
Bits       Field   Content
=========  ======  ============================================
63:62      type    ``01``
61:59      level   pyramid level
58:51      wx      window cell column
50:44      wy      window cell row
43:32      --      zero
31:0       score   signed score (section 2.6 of the specification)
=========  ======  ============================================

The end-of-frame record has the fields below.

=========  =======  ============================================
Bits       Field    Content
=========  =======  ============================================
63:62      type     ``10``
61:48      --       zero
47:32      frame    camera frames completed since ``rst_n``, this one included, modulo 65,536
31:0       count    detection records of this camera frame
=========  =======  ============================================

3 Registers
===========

Registers are 32 bits wide at word addresses. An access whose address
has bit 1 or bit 0 set, or that names no register, completes with SLVERR
and has no effect; a read of it returns zero. ``cfg_wstrb`` selects the
bytes written. A write to a read-only register completes with OKAY and
changes nothing. A write with every strobe low changes nothing and
completes with OKAY unless a rule below refuses it. Reserved bits of the
registers read as zero and ignore writes. A ``WEIGHT`` entry keeps all
32 bits as written (section 4).

Writes to the configuration registers (marked C), with any strobes,
complete with SLVERR and change nothing while ``STATUS.ARMED`` is set,
and so does a write after which any field of the register would be
outside its range. ``FRAME_SIZE`` resets to 0, so it must first be
written whole.

=========  ====================  ======  ======  ==============================================
Address    Name                  Kind    Reset   Fields
=========  ====================  ======  ======  ==============================================
0x000      ID                    RO      --      ``0x464D0001`` (revision 1),
                                                 ``0x464D0002`` (revisions 2 and 3),
                                                 ``0x464D0003`` (revision 4),
                                                 ``0x464D0005`` (revision 5)
0x004      CTRL                  RW      0       bit 0 ``ARM`` (write 1 to commit; reads 0);
                                                 bit 1 ``IRQ_ENABLE``
0x008      STATUS                RO/W1C  0       bit 0 ``ARMED`` (RO); bit 1 ``BUSY`` (RO);
                                                 bit 2 ``DONE``; bit 3 ``START_ERROR``;
                                                 bit 4 ``FRAMING_ERROR``; bit 5 ``ABORTED``;
                                                 bit 6 ``CORE_IN_RESET`` (RO)
0x00C      FRAME_SIZE            C       0       bits 10:0 ``IN_WIDTH`` (8 to 1024, multiple
                                                 of 8); bits 25:16 ``IN_HEIGHT`` (1 to 512)
0x010      LEVELS                C       1       bits 3:0 ``NUM_LEVELS`` (1 to 8)
0x014      EARLY_THRESHOLD_01    C       0       bits 15:0 stage 0, bits 31:16 stage 1, signed
0x018      EARLY_THRESHOLD_23    C       0       bits 15:0 stage 2, bits 31:16 stage 3, signed
0x01C      LATE_CONFIG           C       0       bits 2:0 ``LATE_STAGES`` (0 to 4)
0x020      LATE_GROUPS           C       0       byte ``s`` is ``LATE_GROUPS[s]`` (groups of
                                                 four pairs; the four bytes add up to at
                                                 most 240)
0x030-03C  LATE_THRESHOLD[s]     C       0       signed 32-bit threshold of late stage ``s``
0x040-05C  LEVEL_RATIO[l]        C       0x1000  bits 15:0 ratio of level ``l``, 4.12, at
                                                 least ``0x1000``
0x080      FRAME_COUNT           RO      0       camera frames completed
0x084      DETECTION_COUNT       RO      0       detection records of the last camera frame
0x088      WINDOW_INTERVAL       RO      0       bits 7:0, largest window step interval of the
                                                 last camera frame (section 3.1)
0x08C      DECISION_LATENCY      RO      0       bits 7:0, largest early decision latency of
                                                 the last camera frame (section 3.1)
0x1000-    WEIGHT[e]             RW      --      weight entry ``e`` (0 to 1023), see section 4
  0x1FFC
=========  ====================  ======  ======  ==============================================

``STATUS`` bits 2 to 5 are sticky and are cleared by writing 1.
``FRAME_COUNT`` holds the frame field, zero-extended, of the last
end-of-frame record whose frame-done event was recorded. It,
``DETECTION_COUNT``, ``WINDOW_INTERVAL`` and ``DECISION_LATENCY`` change
only when ``DONE`` is set. The ``LATE_GROUPS`` limit applies to the sum
of its four bytes whatever ``LATE_STAGES`` is. ``irq`` is given in
section 3.2.

A write of 1 to ``CTRL.ARM`` completes with SLVERR, and the set stays
unarmed, when a set is already armed, when ``IN_WIDTH`` is 0, or when any
of the first ``NUM_LEVELS`` levels has a ratio other than ``0x1000`` and
``IN_WIDTH * 4096 > 816 * ratio``. ``IRQ_ENABLE`` is written by the same
write in every case.

The core takes the armed set when it is idle and a beat is offered on
``pix_*`` (section 5) and clears ``ARMED``; ``BUSY`` is then set, before
that beat is accepted, until the end-of-frame record has been
accepted, when ``DONE`` is set, ``FRAME_COUNT`` and ``DETECTION_COUNT``
are updated and ``BUSY`` clears. While ``rst_n`` holds the core in reset,
``CORE_IN_RESET`` reads 1 and ``BUSY`` reads 0.

3.1 Performance counters
------------------------

Two counters measure the throughput targets of the specification
(section 3.4) in the ``clk`` domain; both saturate at 255 and are copied
to their registers when the end-of-frame record is accepted.
``WINDOW_INTERVAL`` is the largest number of cycles from one window's
``win_start`` to the next window's, over pairs in the same band where the
next window follows by ``win_step`` with no reload, the earlier window was
not rejected before stage 3, and the cascade never waited for
``win_next_ready`` or for FIFO space in between. A pair counts when the
later window enters, also where the earlier window then passes the early
cascade. A window presented again after a reload starts no pair.
``DECISION_LATENCY`` is the largest number of cycles from a window's
``win_start`` to its stage-3 decision, over windows that reached stage 3
without such a wait. A camera frame with no such window leaves 0.

3.2 Interrupt and revisions
---------------------------

``irq`` is a register on ``clk_cfg`` and is low while the control domain
is in reset. Five revisions of the block exist, which differ in ``ID``,
in what raises ``irq`` and, in revisions 4 and 5, in when a reset is
taken (specification sections 13 and 14). Releases 1.0 to 1.2 are
revision 1, and release 1.3 is revision 2 of the compact derivative.
Release 1.4 is revision 3, with revision 2's ``ID`` and ``irq``, and
release 1.5 is revision 4, with revision 2's ``irq``. Release 1.6 is
revision 5, release 1.0's block and 130 MHz grade with revision 4's
resets and revision 1's ``irq``.

========  ==============  ===================================================
Revision  ``ID``          ``irq`` after a ``clk_cfg`` edge
========  ==============  ===================================================
1         ``0x464D0001``  ``IRQ_ENABLE`` and ``DONE``, as both stand after
                          the same edge
2         ``0x464D0002``  ``IRQ_ENABLE`` as it stands after the edge, and
                          either ``DONE`` as it stands after the edge or one
                          of ``START_ERROR``, ``FRAMING_ERROR`` and
                          ``ABORTED`` as it stood before the edge, unless
                          the write that completes at the edge clears it
3         ``0x464D0002``  as revision 2
4         ``0x464D0003``  as revision 2
5         ``0x464D0005``  as revision 1
========  ==============  ===================================================

In revisions 2 to 4, ``irq`` therefore rises with ``DONE`` as in
revision 1, and one ``clk_cfg`` cycle after an error bit is set. It
stays high while any of the four bits is set and ``IRQ_ENABLE`` is set.
It falls with the edge at which the write that clears the last of them
completes, so it is low in the cycle after that write, and it falls in
the same way with a write that clears ``IRQ_ENABLE``. A write that sets
``IRQ_ENABLE`` while an error bit is set raises ``irq`` at the edge at
which it completes. A frame lost to a core reset thus interrupts through
``ABORTED``, where revisions 1 and 5 give no interrupt.

4 Weight store access
=====================

Weight entries are read and written through ``WEIGHT[e]`` only while the
engine is idle (``ARMED`` and ``BUSY`` clear and the core out of reset).
An access while a set is armed, while the engine is busy or while the
core is in reset completes with SLVERR and has no effect, and a read
returns zero. Refusing accesses while armed keeps a capture from waiting
behind an access for a whole frame. An accepted write changes the bytes
that ``cfg_wstrb`` selects. A weight access takes five ``clk_cfg``
cycles from its handshake to its response; one that is refused responds
after two, as a register access does.

A stump entry (entries 0 to 63) has the fields below.

========  ============  ==============================================
Bits      Field         Content
========  ============  ==============================================
8:0       feature       feature index (0 to 287; higher reads 0)
16:9      threshold     unsigned 8-bit threshold
23:17     leaf_le       signed 7-bit leaf for value <= threshold
30:24     leaf_gt       signed 7-bit leaf for value > threshold
31        --            unused; read back as written
========  ============  ==============================================

A late pair (entries 64 to 1023) has the fields below.

========  ============  ==============================================
Bits      Field         Content
========  ============  ==============================================
8:0       feature       feature index
15:9      --            unused; read back as written
23:16     weight        signed 8-bit weight
31:24     --            unused; read back as written
========  ============  ==============================================

5 Transfers between the clocks
==============================

The block serves one AXI4-Lite access at a time. A register access is
judged on the registers as they stand after the first ``clk_cfg`` edge
after its handshake, and a write takes effect at the second edge, at
which its response is raised. An access that meets another, or arrives
while one is served, is taken as if its handshake came at the edge at
which that one raises its response, a write before a read.

The table below gives each transfer between the domains in ``clk``
edges, where the ``clk_cfg`` edges are the even ones.

======================  ====================================================================
Transfer                Cycle behaviour
======================  ====================================================================
arm and capture         ``ARMED`` is set and a beat is offered at edge E (whichever comes
                        last). The idle core copies the set at E+1 and
                        checks the control-reset state at E+2 and E+3; it confirms at E+3,
                        opens level 0 in the next cycle and toggles set-taken. ``ARMED``
                        clears and ``BUSY`` sets at E+4.
discarded capture       a control reset seen at E+2 or E+3 discards the copy; no level opens
                        and the core waits for a new set
frame done              ``frame_end_accepted`` at edge K registers the results and toggles
                        frame-done; ``DONE``, the counts, ``BUSY`` and ``irq`` change at the
                        first ``clk_cfg`` edge after K
weight access           the control side toggles its request at ``clk_cfg`` edge C, two
                        cycles after the AXI4-Lite handshake; the core registers the fields
                        at C+1, pulses ``weight_request``, and toggles its acknowledge with
                        the read data when ``weight_ack`` arrives; the response is valid at
                        the next ``clk_cfg`` edge
error events            a beat without ``pix_tuser`` while a level waits, or with a wrong
                        ``pix_tlast``, sets its bit at the first ``clk_cfg`` edge at least
                        two ``clk`` edges after the beat's handshake. A new event wins over
                        a W1C. In revisions 2 to 4, ``irq`` follows the bit one ``clk_cfg``
                        edge later; where a new event and the write that clears its bit
                        meet at one edge, the bit stays set and ``irq`` is low for that one
                        cycle
resets                  every toggle and its receiving copy are held at 0 while either domain
                        is seen in reset; a frame or weight access that sees a control reset
                        is not reported
======================  ====================================================================

After ``rst_cfg_n`` alone in mid-frame, ``BUSY`` reads 1 until the
running frame has ended, and weight accesses are refused until then.

6 Order of requests
===================

Where requests can meet on one address or resource the outcome is as
follows.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
AXI4-Lite write and read in the same cycle  the write is performed first
write address before data, or after         either order; the write waits for both
weight access while ``BUSY``                SLVERR, no effect (read data zero)
configuration write while ``ARMED``         SLVERR, no effect
``ARM`` while ``ARMED``                     SLVERR, no effect (an ``ARM`` that completes at
                                            the edge at which ``ARMED`` clears is refused)
``W1C`` of ``DONE`` as the frame ends       the new ``DONE`` wins
line store: scaler and gradient rows        fixed slot schedule (section 7.1); no two
                                            accesses meet on one macro
cell store: summing, column fill, reload    summing first; column and reload reads take the
                                            banks that summing leaves free (section 7.2)
detection FIFO: detection and frame end     end-of-frame record only after every detection
==========================================  ===================================================

7 Memory schedules
==================

7.1 Line store
--------------

Word ``w`` of a row slot is in macro ``(w + r) mod 4`` at address
``base + w / 4``, with ``r`` and ``base`` as below. Input row ``p`` goes
to ``Hr`` slot ``p mod 2`` and output row ``v`` to ``O`` slot ``v mod 2``,
each over the row two before it.

======  ===  ================  ==================
Slot    r    Base, ratio 1.0   Base, above 1.0
======  ===  ================  ==================
Hr0     0    0                 0
Hr1     1    64                51
O0      2    128               102
O1      3    192               153
Lp      0    --                204
======  ===  ================  ==================

A pass over a row that makes an output row or a gradient row uses
two-cycle slots. In slot ``j`` macro ``(j + k) mod 4`` serves offset
``k`` as the table below gives, so the four accesses of each cycle fall
on four different macros.

=======  ==========  ===========================  ============================  =====================
Cycle    k = 0       k = 1                        k = 2                         k = 3
=======  ==========  ===========================  ============================  =====================
1        read Hr0    read Hr1                     read O0                       read O1
2        read Lp     write O, word j-5-(v mod 2)  write Hr, word j-2-(p mod 2)  write Lp, word j-5
=======  ==========  ===========================  ============================  =====================

Every other pass uses one-cycle slots: the reads of both ``Hr`` rows and
the ``Hr`` and ``Lp`` writes on offsets 2 and 3. A slot waits until its
write data is present, and slots without reads carry the last writes of
a pass before the next pass starts.

7.2 Cell store
--------------

Slot ``s`` of the cell store is in bank ``s mod 4`` at address
``(s div 4) * 256 + cx``. Accumulation runs in a fixed frame of four
cycles for each transfer, as given below; column and reload reads take
any bank that the frame does not use in that cycle, so a column read
waits at most one cycle.

======  ==========================================
Beat    Accumulation access
======  ==========================================
0       read the row's slot (phases 1 to 3)
1       read slot 7 (phases 1 to 3)
2       write the row's slot
3       write slot 7 (phases 0 to 2)
======  ==========================================

The rounding constant is added in phase 0, so phase 3 only shifts. The
low eight bits of each channel's partial sum are kept in the row's slot
and the upper five in slot 7.
