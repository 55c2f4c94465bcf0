==========================================
Fulmar-ODE object detection engine
==========================================

.. ------------------------------------------------------------------
.. specification.rst : block specification and arithmetic
.. ------------------------------------------------------------------

1 Design
========

Fulmar-ODE is a sliding-window object detection engine for a camera SoC
with two 30 fps cameras. It is one flat hard block, ``fulmar``, on IHP
SG13G2, clocked at 115 MHz, with ten single-port SRAM macros.

A camera frame is processed as a pyramid of up to eight levels. The DMA
sends the detection frame (up to 1024 x 512 pixels of 8-bit luma) once
for each level. The scaler filters and resamples each level transfer to
one pixel a cycle, the channel unit turns pixels into 4 x 4-pixel cells
of eight 8-bit channels, and the cell store keeps seven cell rows. The
window array holds one window of 6 x 6 cells and steps one cell column
at a time along a band of six cell rows. Four stump units test each
window in the early cascade, and windows that pass all early stages are
scored by four MAC units in the late cascade. Detections leave on a
64-bit stream, and registers and weights are written over AXI4-Lite.

The ports, registers and record formats are given in the interface
specification (Fulmar-ODE interface, all sections). This document gives
the arithmetic, the sequencing, the clocking, resets and the floorplan.

1.1 Terms
---------

The following terms are used throughout.

=================  ==========================================================
Term               Meaning
=================  ==========================================================
camera frame       one image from a camera, processed as ``NUM_LEVELS``
                   level transfers; it ends with one end-of-frame record
level transfer     one pass of the detection frame over ``pix_*`` for one
                   pyramid level; its first beat carries ``pix_tuser``
level ``l``        pyramid level 0 to 7, with its own resampling ratio
output image       the resampled image of one level, ``W_l`` x ``H_l``
cell               4 x 4 pixels of the output image, eight 8-bit channels
band               six consecutive cell rows that the window array scans
window             6 x 6 cells at cell position ``(wx, wy)``
=================  ==========================================================

2 Processing
============

2.1 Level geometry
------------------

Each level ``l`` has a ratio ``R_l`` in unsigned 4.12 fixed point
(``0x1000`` is 1.0), at least 1.0. For an input frame of ``W`` x ``H``
pixels the output image has

* ``W_l = ceil(W * 4096 / R_l)`` columns and ``H_l = ceil(H * 4096 / R_l)``
  rows, which are the output positions whose source lies inside the frame;
* ``CW = floor(W_l / 4)`` cell columns and ``CH = floor(H_l / 4)`` cell
  rows. Pixels of a partial cell at the right or bottom edge are not
  summed into any cell, but they still feed the gradient of their
  neighbours (section 2.3 clamps at ``W_l`` and ``H_l``);
* ``(CW - 5) * (CH - 5)`` windows if ``CW >= 6`` and ``CH >= 6``, else no
  window. A level with no window still consumes its whole input.

Above ratio 1.0 the output width is limited to 816 pixels by the line
store (section 5.1), so ``W * 4096 <= 816 * R_l`` must hold for every
level whose ratio is not exactly 1.0. The block checks this when the
configuration is committed (interface specification, section 3).

2.2 Scaler
----------

All division is by shifting, and every stage rounds as written. ``I`` is
the input frame, ``clampx(x) = min(max(x, 0), W - 1)`` and
``clampy(y) = min(max(y, 0), H - 1)``.

Horizontal low-pass::

    Hl[y][x] = (I[y][clampx(x-1)] + 2*I[y][x] + I[y][clampx(x+1)] + 2) >> 2

Horizontal resampling, for output column ``u``::

    sx = u * R_l            x0 = sx >> 12      fx = (sx >> 8) & 15
    Hr[y][u] = (Hl[y][x0] * (16 - fx) + Hl[y][clampx(x0+1)] * fx + 8) >> 4

Vertical low-pass::

    Lp[y][u] = (Hr[clampy(y-1)][u] + 2*Hr[y][u] + Hr[clampy(y+1)][u] + 2) >> 2

Vertical resampling, for output row ``v``::

    sy = v * R_l            y0 = sy >> 12      fy = (sy >> 8) & 15
    O[v][u] = (Lp[y0][u] * (16 - fy) + Lp[clampy(y0+1)][u] * fy + 8) >> 4

Only the top four fraction bits of a position weight the interpolation.
Where ``fy`` is 0 the output row equals ``Lp[y0]`` and the row below is
not needed, which is always the case at ratio 1.0.

2.3 Channel unit
----------------

The gradient of the output image uses central differences inside the
3 x 3 neighbourhood, with edges replicated::

    gx = O[v][min(u+1, W_l-1)] - O[v][max(u-1, 0)]
    gy = O[min(v+1, H_l-1)][u] - O[max(v-1, 0)][u]
    m  = |gx| + |gy|                                     (0 to 510)

The orientation is folded to 0 to 180 degrees: if ``gy < 0``, or
``gy = 0`` and ``gx < 0``, both are negated. With ``a = gx`` and
``b = gy`` after folding, the bin is chosen by the comparisons below,
which place the bin edges at 30, 60, 90, 120 and 150 degrees
(tan 30 is taken as 37/64 and tan 60 as 111/64).

===========  ===================  ===================  ======
Sign of a    ``64*b < 37*|a|``    ``64*b < 111*|a|``   Bin
===========  ===================  ===================  ======
a >= 0       true                 any                  0
a >= 0       false                true                 1
a >= 0       false                false                2
a < 0        false                false                3
a < 0        false                true                 4
a < 0        true                 any                  5
===========  ===================  ===================  ======

Each cell ``(cx, cy)`` covers output pixels ``u = 4cx..4cx+3`` and
``v = 4cy..4cy+3``. Its eight channels are rounded, scaled sums over its
16 pixels that cannot saturate:

=========  =====================  ========================================
Channel    Content                Value
=========  =====================  ========================================
0          luma                   ``(sum of O + 8) >> 4``
1          gradient magnitude     ``(sum of m + 16) >> 5``
2 to 7     orientation bin 0-5    ``(sum of m over pixels in the bin + 16) >> 5``
=========  =====================  ========================================

A flat cell of luma 100 gives channel 0 = 100, and no channel can exceed
255 for any image.

2.4 Windows and features
------------------------

Windows are visited band by band (``wy`` = 0, 1, ...) and, within a band,
from ``wx = 0`` to ``CW - 6``. Feature ``f`` of a window (0 to 287) is
channel ``f mod 8`` of the cell at window column ``(f div 8) mod 6`` and
window row ``f div 48``. A feature index of 288 to 511 reads 0.

2.5 Early cascade
-----------------

The early cascade has 64 stumps in four stages of 16. Stump ``s`` is
weight entry ``s`` (interface specification, section 4). Its output is
``leaf_gt`` if the feature value is greater than the threshold, else
``leaf_le``. The stage sum of stage ``k`` is the signed sum of the
outputs of stumps ``16k`` to ``16k+15``. A window passes stage ``k`` if
its stage sum is at least ``EARLY_THRESHOLD[k]`` (signed), and is
rejected at the first stage that it fails. Stages are independent sums.

2.6 Late cascade
----------------

A window that passes all four early stages runs ``LATE_STAGES`` (0 to 4)
late stages. Stage ``s`` uses ``LATE_GROUPS[s]`` groups of four feature
and weight pairs, taken in order from weight entry 64 onwards, so stage
0 uses entries ``64 .. 64 + 4*G0 - 1``, stage 1 the next ``4*G1`` entries
and so on. The stage score is the signed sum of feature value times
signed weight over its pairs; a stage of zero groups scores 0. A window passes stage ``s`` if its score
is at least ``LATE_THRESHOLD[s]`` (signed 32-bit). A window that passes
every late stage is a detection. Its score is the score of the last late
stage, or the stage-3 early sum if ``LATE_STAGES`` is 0.

2.7 Records and frame end
-------------------------

Every detection gives one detection record (level, ``wx``, ``wy``,
score), in the order in which windows are visited. After the last level
of a camera frame the block sends one end-of-frame record (frame count,
detection count of the frame) with ``det_tlast``. The detection FIFO
keeps one entry for that record, so it can always be written. ``irq``
rises when the end-of-frame record has been accepted and the interrupt
is enabled. A camera frame with no detection still ends with its
end-of-frame record.

3 Sequencing
============

3.1 Configuration and frame start
---------------------------------

Software writes the frame size, the level ratios, the thresholds and the
late stage lengths, and then writes ``CTRL.ARM``. The write of ``ARM``
is checked against section 2.1 and completes with SLVERR, without
effect, if the set is not valid. While the set is armed, writes to every
configuration register complete with SLVERR and change nothing, so the
set that the core copies is complete and meant for the next camera
frame. Until a set is armed, ``pix_tready`` stays low.

The core copies the armed set when it is idle and the first beat of the
camera frame is offered (``pix_tvalid``), and holds its copy, cleared
only by ``rst_n``, for the whole camera frame. Until that beat comes, a
control reset drops the armed set. The copy is provisional for two
``clk`` cycles. If the control domain's reset is seen in that time, the
copy is discarded and the core waits for a new armed set, so a control
reset that races the copy can never start a level on a mixed set. Once
the copy is confirmed, ``ARMED`` clears, ``BUSY`` sets and level 0
opens, and the offered beat is then accepted as the first beat of level
0. Software may arm the next camera frame's set while this one runs.

3.2 Levels
----------

For each level the core takes a level transfer whose first beat has
``pix_tuser`` set. While the core waits for that beat, beats without
``pix_tuser`` are consumed and dropped, and ``STATUS.START_ERROR`` is
set. ``pix_tlast`` is expected on the last beat of every row, and a
mismatch sets ``STATUS.FRAMING_ERROR``; the block counts rows by
``IN_WIDTH`` and is not resynchronised by ``pix_tlast``. The next level
starts only when every window of the level has been decided and its
detections written to the FIFO. After the last level the end-of-frame
record is written.

3.3 Window sequence and pass reload
-----------------------------------

Within a band the array shifts every 16 cycles. The stage-3 decision of
window ``w`` arrives after the column of window ``w+1`` has entered, so
window ``w`` is no longer in the array. When ``w`` passes, the work on
``w+1`` is dropped, the six columns of ``w`` are reloaded from the cell
store, the late stages run, and ``w+1`` then enters again with one more
column and starts from its first stump. The last window of a band is
never stepped past before its decision. A window that is rejected early
lets the next window start as soon as its column is staged. The cell
store keeps a band's rows until the last window of the band is decided.

3.4 Throughput targets
----------------------

The targets below are measured by the testbench's workload run, which
reads them from the performance counters (interface specification,
section 3.1).

=====================  =========  =================================================
Figure                 Limit      Definition
=====================  =========  =================================================
``window_cycles``      16         cycles between window steps inside a band, with
                                  no stall and no reject before the last early stage
``decision_latency``   21         largest delay from a window's last column entering
                                  the array to its stage-3 decision, without stalls
=====================  =========  =================================================

3.5 Frame budget
----------------

Two cameras at 30 fps leave 1,916,667 cycles a camera frame at 115 MHz.
An eight-level pyramid of a 1024 x 512 frame must take at most 77% of
them, 1,475,833 cycles (about 1.5 million), before late-stage stalls.
The full-pyramid simulation, outside the sign-off testbench, holds the
measured frame, stalls included, to this limit.

The feature path's cycles are estimated level by level. The estimate
charges one cycle for each input beat, one cycle for each output pixel
and, above ratio 1.0, one cycle for each 4-pixel word of an input row
that gives no output row, counted in words of the resampled row
(``ceil(W_l / 4)``). Exactly ``H_l`` input rows give an output row (row
``(v * R_l) >> 12`` for each ``v``), and each input row costs the
largest of the figures that apply to it. The window scan runs under the
feature path: at 16 cycles a window, level 0's 30,873 windows take
493,968 cycles against its 524,288, so the table counts the feature path
alone. The table below gives the estimate for a 1024 x 512 frame with a
ratio step of 1.26 (``R_l`` = ``0x1000``, ``0x142A``, ``0x1966``,
``0x1FFE``, ``0x2848``, ``0x32BB``, ``0x3FF8``, ``0x50A7``).

=======  =======  =======  ===========
Level    ``W_l``  ``H_l``  Cycles
=======  =======  =======  ===========
0        1024     512      524,288
1        813      407      352,311
2        646      323      239,276
3        513      257      164,736
4        407      204      122,452
5        323      162       97,126
6        257      129       82,177
7        204      102       73,288
total                      1,655,654
=======  =======  =======  ===========

The design misses the limit, so no release is signed off, though each
passes the sign-off command. The estimate alone is 86.4% of the
1,916,667 cycles, and a full pyramid measures 1,688,608 cycles, 88.1%
(runs R04 and R34). Because each input row costs the largest of its own
figures, a row that gives no output row still costs its 128 input beats
or its resampled words, and the input and output of different rows
never overlap. Levels 3 to 7 take 539,779 cycles where the larger of
their input beats and output pixels is 411,477 (level 7 takes 73,288
cycles for 65,536 beats and 20,808 output pixels). A feature path that
overlaps them would take, for each level, the larger of its 65,536
input beats and its ``W_l x H_l`` output pixels, 1,475,314 cycles
(77.0%) for the whole frame.

4 Clocks and resets
===================

4.1 Clocks
----------

``clk`` is the core clock (8.696 ns). ``clk_cfg`` (17.392 ns) is divided
by two from the same source, and its rising edges are aligned with every
other rising edge of ``clk``. The two are timed as synchronous clocks.
Every signal between the domains is a level held for whole ``clk_cfg``
cycles, or a toggle, so each transfer is decided by the 2:1 phase and no
transfer is lost in either phase:

* control to core: the armed set, and a weight request whose fields are
  static from its request toggle until its acknowledge toggle;
* core to control: the set-taken, frame-done and weight-acknowledge
  toggles, each held at least two ``clk`` cycles, and the status levels.

The integration notes give the largest skew between the two clock ports
that the block allows.

4.2 Resets
----------

``rst_n`` resets the core domain and ``rst_cfg_n`` the control domain.
Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. ``scan_mode`` bypasses both
synchronizers. Each domain learns the other's reset state through a
reset synchronizer of the other reset in its own clock, which clears at
once and releases two cycles after the reset ends, and it qualifies
every signal from that domain with it. In revisions 4 and 5 both resets
are taken at a clock edge instead, and section 13 gives their entry,
exit and crossings.

======================  ===============================================================
Reset                   Effect
======================  ===============================================================
``rst_n`` alone         the core stops at once, with no further record; ``pix_tready``
                        and ``det_tvalid`` are low; the running camera frame is lost,
                        ``BUSY`` clears and ``STATUS.ABORTED`` is set; an armed set
                        stays armed; weight accesses complete with SLVERR until the
                        core has left reset. Weights in the SRAMs are kept.
``rst_cfg_n`` alone     registers return to their reset values and no AXI4-Lite
                        channel is ready; the core completes the running camera frame
                        from its own copy of the set, and its end-of-frame record is
                        still sent, but the frame-done event is not recorded
both                    both of the above
======================  ===============================================================

The macros' input registers and their enables are reset synchronously,
so a reset that asserts between clock edges never changes a macro input
inside its setup window, and no stored word is disturbed.

Each reset must be held for at least four ``clk_cfg`` cycles (69.6 ns).
That covers both two-stage synchronizers, the two-cycle confirmation of
section 3.1 and every handshake between the domains. A transfer may
start in the first cycle after a reset's synchronizer has released.

4.3 Clock gates
---------------

The feature path (scaler, line store logic and channel unit), the window
array and the MAC units each run behind a clock gate (sg13g2_slgcp_1).
Its test enable is ``scan_en``. The macros are clocked by ``clk``
directly, with the flops, because the skew target covers both.

4.4 Port timing
---------------

Every port except the clocks and resets is timed against the mean
arrival of its clock at the block's registers. The table below gives the
part of the period that the logic outside the block may take, as an
input delay or an output delay, and each minimum delay is zero. In shift
mode both clocks run at 25 MHz (40 ns).

=============================================  =========  ===========  ===========  ============
Ports                                          Clock      Input (ns)   Output (ns)  Shift mode
=============================================  =========  ===========  ===========  ============
``pix_*``, ``det_*`` (west)                    clk        3.5          3.9          25%
``cfg_*``, ``irq`` (south)                     clk_cfg    8.7          7.8          25%
``scan_*``                                     clk        25%          25%          25%
=============================================  =========  ===========  ===========  ============

A percentage is of the clock's period in that mode (2.174 ns for the
scan ports in the functional mode, 10 ns for every port in shift mode).

The setup uncertainty is 3% of the period in the functional mode (0.261 ns
on ``clk``, 0.522 ns on ``clk_cfg``) and 1.2 ns in shift mode. The hold
uncertainty is 0.05 ns. Paths between the two clocks carry 0.100 ns more
on both sides, for the skew between the clock ports. The ports are
driven by sg13g2_buf_8 (clocks) and sg13g2_buf_4 (the rest), and the
outputs see 10 fF on the west edge and 20 fF elsewhere.

5 Memories
==========

Each macro sits behind a wrapper. A request presented in cycle ``t`` is
registered at the end of ``t``, passes a latch that is transparent while
the clock is low, and reaches the macro at the end of ``t+1``. Read data
is registered at the macro's pins at the end of ``t+2`` and is valid in
cycle ``t+3``. The latches move every input change to the falling edge,
which gives the macros' input hold time about 3.7 ns of margin at the
slow corner. ``A_DLY`` is tied high and the BIST inputs are inactive.

=============  ===========================  ======  =======================================
Store          Macro                        Count   Contents
=============  ===========================  ======  =======================================
line store     RM_IHPSG13_1P_256x32_c2      4       scaler and gradient rows, 4 pixels a word
cell store     RM_IHPSG13_1P_512x64_c2      4       seven cell rows and partial sums
weight store   RM_IHPSG13_1P_256x64_c2      2       stumps and late pairs, 2 entries a word
=============  ===========================  ======  =======================================

5.1 Line store
--------------

The four macros form one store of 1,024 words of four pixels. The
scaler keeps two rows of ``Hr`` for the vertical low-pass and, above
ratio 1.0, one row of ``Lp`` for the vertical interpolation; the channel
unit keeps two rows of ``O`` for the vertical gradient. At ratio 1.0
four rows of up to 1,024 pixels (256 words each) fill the store exactly.
Above ratio 1.0 five rows are needed, and five rows of 816 pixels (204
words) fit, which sets the width limit of section 2.1.

5.2 Cell store
--------------

The four banks hold eight slots of 256 cells, one 64-bit word a cell
with channel ``c`` in bits ``8c+7..8c``. Seven slots form a ring of cell
rows (cell row ``cy`` in slot ``cy mod 7``): six for the band being
scanned and one being summed. The eighth slot holds the upper bits of
the partial sums of the row being summed.

5.3 Weight store
----------------

Both macros are read every cycle, two 32-bit entries a word, four
entries a cycle. Entry ``e`` is in macro ``(e >> 1) & 1``, word
``e >> 2``, half ``e & 1``. Words 0 to 15 hold the 64 stumps, so the
four stumps of cycle ``k`` of a window come from word ``k``.

6 Units
=======

The block is built from the units below, in data-flow order. Each unit
is a module of its own under the top level ``fulmar``.

=======================  ==============================================================
Module                   Function
=======================  ==============================================================
``fulmar_control``       AXI4-Lite slave, registers, interrupt (``clk_cfg``); set
                         capture, level sequencing and weight access bridge (``clk``);
                         reset synchronizers
``fulmar_feature_path``  input skid buffer, scaler, line store, gradient and the
                         four-pixel sums of the channel unit
``fulmar_cell_window``   cell store, channel sums over four rows, window array and its
                         ``STUMP_UNITS`` select ports, column staging and reload
``fulmar_cascade``       weight store, stump units, MAC units, cascade control and
                         detection output
=======================  ==============================================================

6.1 Level control
-----------------

``fulmar_control`` drives the level interface in the ``clk`` domain.
``level_start`` is a one-cycle pulse that opens level ``level``, with
``in_width``, ``in_height`` and ``level_ratio`` stable from that pulse
until the next. The feature path answers with ``front_level_end`` once
the whole level transfer has been consumed and its last accumulation has
been accepted. The cell store and window array answer with
``level_done`` once every window of the level has been decided and every
detection written (or, for a level without a window, once
``front_level_end`` has arrived). The next ``level_start`` follows
``level_done``. After the last level ``frame_end`` is pulsed with
``frame_count``, and ``fulmar_cascade`` answers ``frame_end_accepted``
when the end-of-frame record has left on ``det_*``. The thresholds and
late stage settings are stable for the whole camera frame.

The error pulses ``front_start_error`` and ``front_framing_error`` set
the sticky status bits of the same names. ``fulmar_cascade`` keeps the
performance counters and drives them as ``window_interval`` and
``decision_latency``, valid from ``frame_end_accepted``.

6.2 Accumulation interface
--------------------------

The feature path hands the cell store one accumulation for every four
output pixels of a row that fall into a whole cell: the sums over the
four pixels of luma, of ``m`` and of ``m`` for each of the six bins. A
transfer takes place in a cycle where ``acc_valid`` and ``acc_ready``
are both high.

===============  =====  ==================================================================
Signal           Width  Meaning
===============  =====  ==================================================================
``acc_x``        8      cell column ``cx``
``acc_y``        7      cell row ``cy``
``acc_phase``    2      pixel row inside the cell, ``v mod 4``; 0 starts a sum, 3 ends it
``acc_row_end``  1      ``cx = CW - 1``, the last cell of its pixel row
``acc_sum``      88     channel ``c`` in bits ``11c+10..11c``: luma, ``m``, bins 0 to 5
===============  =====  ==================================================================

A cell row is complete when its phase-3 transfer with ``acc_row_end``
has been accepted. The cell store finishes each channel with the rounding
of section 2.3. It holds ``acc_ready`` low while the slot of cell row
``cy`` still holds a row that a band needs, and while its banks are busy.

6.3 Window interface
--------------------

The cell store side presents windows and the cascade side consumes them.

====================  =========  =============================================================
Signal                Direction  Meaning
====================  =========  =============================================================
``win_next_ready``    to casc.   the next window can be presented: a ``win_step`` in this
                                 cycle shifts the staged column into the array; once high it
                                 stays high until ``win_step`` or ``win_reload``
``win_step``          to array   the cascade has finished with the array content
``win_reload``        to array   the window before the one in the array has passed: reload it
``win_start``         to casc.   one-cycle pulse, the array holds window ``(win_x, win_y)``
                                 from this cycle until the next ``win_step`` or ``win_reload``
``win_x``, ``win_y``  to casc.   window position, valid from ``win_start``
``win_band_last``     to casc.   the window is the last of its band
``win_level_last``    to casc.   the window is the last of its level
``feat_index``        to array   nine bits for each select port
``feat_value``        to casc.   eight bits for each port, in the same cycle
====================  =========  =============================================================

A ``win_step`` when ``win_next_ready`` is high gives ``win_start`` in the
next cycle. ``win_step`` on a window marked ``win_band_last`` may come
without ``win_next_ready``; it ends the band, and the array side then
loads the first window of the next band (or, after ``win_level_last``,
raises ``level_done``). The cascade side steps past a band's last window
only once that window and the one before it are decided and any
detection has been written. ``win_reload`` is given only while the array
holds window ``x`` and window ``x - 1`` of the same band has passed the
early cascade; the array side then reloads window ``x - 1`` and presents
it through ``win_next_ready`` and ``win_step`` as usual, flagged as not
the last of its band. After its late stages the next ``win_step`` brings
window ``x`` back.

The first window of a band is presented in the same way: five columns
are loaded into the array and the sixth is staged, so every window
enters the array by ``win_step``.

6.4 Weight access interface
---------------------------

``weight_request`` is a one-cycle pulse in the ``clk`` domain with
``weight_write``, ``weight_entry``, ``weight_wdata`` and
``weight_strobe``, given only while no camera frame is running.
``fulmar_cascade`` answers with one ``weight_ack`` pulse, with
``weight_rdata`` valid in that cycle for a read.

6.5 Size
--------

The plan's estimate of about 32,000 instances was corrected by the
first full synthesis (run R01) to the planned size of 57,141 cells at
``STUMP_UNITS`` = 4, with the ten macros. ``STUMP_UNITS`` stays at 4,
because 3 stump units take more cycles a frame than section 3.5 allows
and 5 add a select port. The size stays within the sign-off ceiling of 96,000
synthesized cells (1.5 times the locked cell figure of 64,000).

The table below gives the cells of the largest units, from a synthesis
of the frozen RTL in which these modules keep their ports (``make
synth-units``, run R16). That synthesis gives 57,415 cells in all, 44
more than the block's own flat synthesis.

=========================  ======  ============  ==========
Unit                       Places  Cells each    Cells
=========================  ======  ============  ==========
select ports               4       3,616         14,464
window array               1       4,199         4,199
register file              1       3,990         3,990
MAC units                  4       525           2,100
the rest                   1       32,662        32,662
total                                            57,415
=========================  ======  ============  ==========

The rest holds the feature path (scaler, line store interface, gradient
and channel sums), the cell store, the stump units, weight store and
cascade control, the AXI4-Lite port and the SRAM wrappers with their
input latches.

7 Kit update
============

The kit update bans every buffer and inverter of drive 1 and every
AND-OR-invert cell of four or more inputs, and raises wire capacitance
by 10% on Metal1 to Metal5. The set is derived from the installed
Liberty by function and drive strength. A buffer is a cell whose one
output is a copy of its one input, which includes the delay cells
sg13g2_dlygate4sd1_1, sd2_1 and sd3_1 as well as sg13g2_buf_1 and
sg13g2_inv_1. The AND-OR-invert cells of four or more inputs in this kit
are sg13g2_a22oi_1 and sg13g2_a221oi_1. Both are kept out of the design
from its first synthesis, so the select trees do not depend on them.

8 Floorplan and power
=====================

8.1 Outline
-----------

The outline is fixed from the first full synthesis at a utilization of
52%, counted as standard cells and macros over the core, with the long
side east-west at 1.4:1. The figures below are derived from that
synthesis (1,956,866 um2 of cells and macros, of which 984,725 um2 are
the ten macros) and snapped to the site and row grid. The 130 MHz grade
keeps this outline as fixed values (section 9).

==========================  ======================
Item                        Value
==========================  ======================
core area needed            1,956,866 / 0.52 = 3,763,204 um2
core (width x height)       2295.36 x 1640.52 um
core area                   3,765,584 um2
die (width x height)        2315.52 x 1663.20 um
die area (die_area_um2)     3,851,173 um2
==========================  ======================

8.2 Macro arrangement
---------------------

No macro is rotated: Metal5 runs east-west, and only in R0 and MX do the
macros' Metal4 supply pins run north-south, where the Metal5 stripes
cross them. Every macro's pins (all on one long edge) face the logic
that it serves. The arrangement is given below, with the lower-left
corner of each macro in the core.

=======  ========================  ======  ===================  ===========================
Macro    Store                     Orient  Lower left (um)      Place
=======  ========================  ======  ===================  ===========================
L0, L1   line store 0, 1           R0      (10.1, 1530.9),      north-west, stacked
                                           (10.1, 1349.5)
L2, L3   line store 2, 3           MX      (10.1, 11.3),        south-west, side by side
                                           (467.0, 11.3)
C0, C1   cell store banks 0, 1     R0      (581.8, 1459.1),     north edge
                                           (1520.6, 1459.1)
C2, C3   cell store banks 2, 3     R0      (581.8, 1205.8),     second row, below C0 and C1
                                           (1520.6, 1205.8)
W0, W1   weight store 0, 1         MX      (1520.6, 11.3),      south-east, W1 above W0
                                           (1520.6, 192.8)
=======  ========================  ======  ===================  ===========================

The north row (L0, C0, C1) needs 1,985.6 um of macro width; the 52%
outline leaves 309 um, split into two channels of about 155 um. The
channel between stacked rows is 62 um and holds the registers and
latches at the pins of C0 and C1. The window array, its select trees,
the stump units and the MAC units share the macro-free region in the
middle and east of the core.

The pin nets of L0, C0 and C1 cross the second row through its two
gaps of about 155 um. Each gap holds 321 tracks on Metal2 and 321 on
Metal4 at the 0.48 um pitch; with the routing reserves of the flow
(Metal2 0.4, Metal4 0.1) about 480 remain in each gap. About 355 nets
cross (about 140 at each cell store bank and 75 at L0), so the
crossings use about 37% of the free tracks.

8.3 Pins
--------

The pixel and detection streams are on the west edge, facing the DMA.
The clocks, resets, AXI4-Lite port, interrupt and scan ports are on the
south edge between L3 and W0, the clocks and resets near its middle.

8.4 Power
---------

The grid uses Metal1 rails, Metal5 stripes over the macros (crossing
their Metal4 supply pins) and TopMetal1 straps running north-south, which
are the block's supply pins. TopMetal2 is left to the chip. The static
drop limit is 3% of the supply on each rail. The drop is measured with
feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, taken as east-west straps every 150 um for each net
(integration notes, section 6).

9 130 MHz grade
===============

The 130 MHz grade is a second layout of the same RTL (commit e011a2b),
with ``fulmar_130`` as its sign-off configuration. It is built on the updated kit of section
7, not as a change to release 1.0's layout. The banned cells are
don't-use from synthesis on, and every corner is extracted with the
raised wire capacitance.

9.1 Clocks and fixed figures
----------------------------

``clk`` runs at 130 MHz (7.692 ns) and ``clk_cfg`` at 65 MHz (15.384
ns), still divided by two from one source. Scan shift stays at 25 MHz
(40 ns). The setup uncertainty is 3% of each period (0.231 ns on
``clk``, 0.462 ns on ``clk_cfg``) and the hold uncertainty 50 ps. Setup
is judged at the slow corner and hold at the fast corner, with 5%
OCV. The delay from each reset input is bounded to one functional
``clk`` period, 7.692 ns. The workload for the power and IR drop figures
is simulated at 7.692 ns.

The figures below are those of release 1.0. They are kept so that the
grade takes the same place in the chip. The port budgets stay in ns
because the neighbours' clock-to-output and wire delays do not shrink
with this block's clock.

==========================  ==================================================
Item                        Value
==========================  ==================================================
outline                     2315.52 x 1663.20 um (die area 3,851,173 um2)
pins                        sides and order of release 1.0, each pin at the
                            same place
port budgets (section 4.4)  west 3.5 ns in and 3.9 ns out on ``clk``, south
                            8.7 ns in and 7.8 ns out on ``clk_cfg``
clock tree                  insertion at most 3.0 ns and skew at most 0.6 ns
                            on both clocks
static IR drop              at most 3% on each rail
cycle targets               ``window_cycles`` at most 16, ``decision_latency``
                            at most 21
banned instances            none
scan                        eight balanced chains
==========================  ==================================================

A full pyramid (1,688,608 cycles, run R04) is 77.9% of the 2,166,667
cycles that two 30 fps cameras leave at 130 MHz.

9.2 Path budgets
----------------

Against 115 MHz every ``clk`` path loses 0.974 ns of slack and every
``clk_cfg`` path 1.948 ns. The capturing registers are scan flops with
0.32 to 0.36 ns of setup at the slow corner. The weight store path is
taken in one cycle, from the weight read register through the select
port and the compare to the leaf select. The table below gives the
budgets at the slow corner and the layout rules that hold them.

====================  ============================================  ============================================
Path class            Budget                                        Layout rule
====================  ============================================  ============================================
cell store read       the macro's clock-to-output takes 6.766 ns,   no buffer on an ``A_DOUT`` net, and the read
                      so after the setup and 0.231 ns of            registers placed in the rows below their
                      uncertainty 0.35 ns remains for the           macro's pins
                      ``A_DOUT`` wire and any early capture clock
weight store to       data delay of 7.0 ns or less, against 7.34    placement along the data flow, no drive-1
stump units           ns at 115 MHz (7.36 ns on the update), a cut  cell on a long wire and, where it helps, a
                      of at least 0.35 ns                           later clock on the 28 leaf registers within
                                                                    the skew target
every other class     listed from the grade's placed run (run R18)  fixed at its cause
====================  ============================================  ============================================

10 Compact derivative
=====================

The compact derivative, release 1.2, is a third layout of the same RTL
(commit e011a2b), with ``fulmar_compact`` as its sign-off configuration. It runs at release
1.0's periods, with the port budgets, uncertainties, drivers and loads
of section 4.4, in an outline 19.4% smaller than release 1.0's, and it
carries 64 groups of spare cells for metal-only changes. Like the
130 MHz grade it is built on the updated kit of section 7. The banned
cells are don't-use from synthesis on, and every corner is extracted
with the raised wire capacitance. Its ports are release 1.0's, on the
same edges and in the same order, at new places. Figures in this
section are from run R24, the derivative's first full sign-off, unless
another run is named.

10.1 Outline
------------

The outline is fixed from the first full synthesis on the updated kit
at a utilization of 65.5%, counted as in section 8.1, with the long side
east-west at 1.4:1 and the core on whole sites (0.48 um) and rows
(3.78 um). That synthesis gives 56,621 cells and 1,975,850 um2 of cells
and macros, of which 984,725 um2 are the ten macros. The spare cells of
section 10.4 add 704 cells and 8,825 um2. The outline is derived in the
table below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
cells and macros            1,975,850 + 8,825 = 1,984,675 um2
core (width x height)       2059.20 x 1470.42 um
core area                   3,027,889 um2
utilization at synthesis    1,984,675 / 3,027,889 = 65.5%
core margin (x, y)          10.08 um, 11.34 um
die (width x height)        2079.36 x 1493.10 um
die area (die_area_um2)     3,104,692 um2
die aspect (die_aspect)     1.393
==========================  ==========================================

The die area is 19.4% below release 1.0's 3,851,173 um2 and meets the
locked goal of at most 3,120,000 um2, and the die aspect is inside the
goal of 1.37 to 1.42. The outline is kept as fixed values, and the
floorplan check holds the synthesized utilization between 65% and 66%,
so a netlist that has outgrown the outline is caught at the floorplan.

Placement density is counted on the placeable area, which is the core
less the macros, their halos and the blocked channels (about 1.70 mm2).
The target is 0.72 and the placed cells fill it to 0.68. The floorplan
check allows a placed utilization of up to 78%, against 65% in release
1.0. After routing, 68,521 cells (fill excluded) of 1,255,487 um2 and
the macros fill 74.0% of the core.

10.2 Macro arrangement
----------------------

No macro is rotated, for the reason of section 8.2, and every macro's
pins face the logic that it serves. The line store is a column on the
west edge, the cell store stands in two stacks on the north edge
against the west and east edges, and the weight store is in the
south-east corner. The pin-free edges of the cell store macros, the
weight store macros and the line store column lie against the core's
edges. The arrangement is given below, with the lower-left corner of
each macro in die coordinates. An R0 macro has its pins on its south
edge and an MX macro on its north edge.

=======  ==================  ======  ===================  ====================================
Macro    Store               Orient  Lower left (um)      Place
=======  ==================  ======  ===================  ====================================
L3, L2   line store 3, 2     MX      (10.08, 11.34),      west column, from the south edge
                                     (10.08, 192.78)
L1, L0   line store 1, 0     MX      (10.08, 374.22),     west column, L0 on top facing the
                                     (10.08, 555.66)      west pins
C0, C2   cell store 0, 2     R0      (10.08, 1288.98),    north-west stack, against the west
                                     (10.08, 1035.72)     and north edges
C1, C3   cell store 1, 3     R0      (1284.48, 1288.98),  north-east stack, against the east
                                     (1284.48, 1035.72)   and north edges
W0, W1   weight store 0, 1   MX      (1284.48, 11.34),    south-east corner, W1 above W0
                                     (1284.48, 192.78)
=======  ==================  ======  ===================  ====================================

Stacked macros are at least 60 um apart, and each of L3, L2 and L1
faces the channel below the next macro of the column. The channels are
blocked to placement, as in release 1.0. The registers and latches at
the macros' pins are placed in them by script before global placement:
the cell store's 256 read registers and the line store's 300 pin cells
(read registers and input latches).

The window array, its select trees, the stump units and the MAC units
share the macro-free region in the middle and east of the core. The
scaler and the line store logic stand east of the column.

The pin nets of C0 and C1 cross the second row through the bay between
the two stacks, and on TopMetal1 over the macros. The bay is 490 um wide
and holds 1,020 tracks on each of Metal2 and Metal4. The routing
reserves of global route are set again for this arrangement, as given
below. Metal4 carries no cell pin, so it keeps nothing back, while
Metal2 keeps 0.3 for pin access.

==========  ==========  ===========
Layer       Derivative  Release 1.0
==========  ==========  ===========
Metal2      0.3         0.4
Metal3      0.3         0.3
Metal4      0.0         0.1
Metal5      0.1         0.1
TopMetal1   0.0         0.0
==========  ==========  ===========

The plan's first cut placed the cell store as one block in the
north-east and the west pins between L2 and L1. Taken through global
route, it overflowed, and so did its variants (run R22, runs a to j).
In each of them the logic next to the west pins sat in a north-west
pocket, and its nets to the line store's channels could pass the column
only at its ends. With the cell store split into stacks against the
west and east edges (run k) there is no pocket. The west pins then
stand in the 361 um gap between L0 and C2, which is open to the east,
and with no reserve on Metal4 global route has no overflow (run l).

10.3 Pins
---------

The block has 266 signal port bits, 135 on the west edge and 131 on the
south edge. Each port is on release 1.0's edge and in release 1.0's
order along it, on the same layer and with the same pin size. The pins
of each group are spread evenly over the spans below.

===============================================  =====  ======  ========================
Pins                                             Edge   Layer   Span (um)
===============================================  =====  ======  ========================
``pix_*``, ``det_*``                             west   Metal3  y from 714.4 to 995.7
``cfg_*``                                        south  Metal2  x from 466.7 to 1017.7
``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``   south  Metal2  x from 1019.7 to 1059.7
``irq``, ``scan_*``                              south  Metal2  x from 1061.7 to 1244.5
===============================================  =====  ======  ========================

The west span keeps 40 um from the top of L0 (674.44 um) and from the
bottom of C2 (1035.72 um). The south pins keep 40 um from the east edge
of L3 and the west edge of W0, and the clocks and resets lie within
20 um of the middle of the south edge (x = 1039.68 um). Sign-off's
frozen check compares the ports, their edges and their order with
release 1.0's routed layout.

10.4 Spare cells
----------------

The spare cells stand in 64 groups on an 8 x 8 grid over the core, with
grid rows 0 to 7 from south to north and columns 0 to 7 from west to
east. Each group holds the eleven cells below, so the block holds 704
spare cells, 1.0% of its routed cells. None of them is banned by the
kit update.

=======  ===================  =====  ==========================================
Kind     Cell                 Count  Connections
=======  ===================  =====  ==========================================
nand2    sg13g2_nand2_1       2      inputs tied, output open
nor2     sg13g2_nor2_1        2      inputs tied, output open
inv      sg13g2_inv_2         2      input tied, output open
mux2     sg13g2_mux2_1        1      inputs tied, output open
buf      sg13g2_buf_2         1      input tied, output open
flop     sg13g2_sdfrbp_1      1      ``CLK`` on ``clk``, ``D`` tied low, ``RESET_B``
                                     tied high, ``SCE`` on ``scan_en``, ``SCD``
                                     and ``Q`` in a scan chain
tiehi    sg13g2_tiehi         1      drives the group's high tie net
tielo    sg13g2_tielo         1      drives the group's low tie net
=======  ===================  =====  ==========================================

A cell is named ``spare_r<row>_c<column>_<kind>``, with ``_1`` and ``_2``
added where the group holds two of a kind (for example
``spare_r3_c5_nand2_1``, ``spare_r3_c5_flop`` and
``spare_r3_c5_tiehi``). The tie nets are ``spare_r<row>_c<column>_hi``
and ``_lo``, and each tie cell drives at most eight pins.

The groups are added by ``scripts/spare_cells.py`` to the synthesized
netlist, which then holds 57,325 cells, and to the reference netlist of
the equivalence proof. They are fixed at the floorplan by
``flow/spares.tcl``. Each group stands side by side in the free stretch
of a row nearest the centre of its grid cell, at least 60 um from every
macro edge and off the placement blockages. A group stands between 0.2
and 418.5 um from its grid point. Where a grid point falls on the cell
store, in grid rows 5 to 7, the group stands in the first free rows
below the cell store's keep-out band.

The synthesized netlist holds the flop as sg13g2_dfrbp_1, and the
flow's scan swap replaces it with sg13g2_sdfrbp_1. The clock tree
builder hangs it on the nearest ``clk`` leaf, where it is an ordinary
sink for insertion and skew. Each spare flop is stitched into a scan
chain after its nearest ``clk`` flop, and not after the first stage of a
synchronizer, eight to a chain. That gives eight chains of 1,258 flops
(10,000 and 64) with 3 lockup latches. The longest scan hop to a spare
flop is 823 um at global placement. Such hops shift at 25 MHz with
slack but add wire.

The spare cells are checked on the routed layout by ``make GRADE=compact
check-spares``, which counts 64 of 64 groups and 704 of 704 cells and
checks their cells, places and connections. ``make GRADE=compact
check-spares-test`` plants a missing group, a moved cell, a connected
output and a banned cell, and each must fail. Sign-off's structure,
equivalence, rtl, timing, LVS and DRC checks pass with the spare cells
and need no allowed exception for them.

10.5 Flow settings that differ
------------------------------

Three flow settings of the 130 MHz grade were judged again on the
derivative, each by a run that differs from the derivative's settings
in that choice alone (run R23). The derivative keeps its own setting in
all three, as given below. Slack is setup slack at the slow corner.

=============  ======================  ============================  ==========================================
Setting        130 MHz grade           Derivative                    Result (run R23)
=============  ======================  ============================  ==========================================
timing modes   the flow's own mode,    sign-off's modes, ``func``    one gcell edge over capacity at global
               ``scan_en`` and         for setup and hold with       route with the grade's mode, at the mouth
               ``scan_mode`` free      ``scan_en`` and               of the cell store's bay, and none with
                                       ``scan_mode`` at 0, then      sign-off's modes
                                       ``shift`` for hold
capacitance    the update's nominal    sign-off's at each corner,    after routing, the flow read +1.022 ns
               capacitance, with a     1.232, 1.10 and 0.968 times   with the grade's setting where sign-off
               setup margin of         nominal on Metal1 to Metal5   read +0.598 ns (0.42 ns optimistic), and
               0.15 ns                 at slow, typical and fast,    +0.912 ns with the derivative's against
                                       and no margin                 +1.016 ns (0.10 ns pessimistic)
long wires     drive 2 at least on     the same, only where the      8 buffers instead of 12,489 cells swapped
               every net over 100 um   driver has less than 0.5 ns   or added, 2.0% less cell area, and
                                       of setup slack                +0.747 ns at global route against +0.676 ns
=============  ======================  ============================  ==========================================

Together, the grade's three settings took 24,242 um2 (2.0%) more cell
area after the clock tree than the derivative's, and did not route
globally without an overflow.

11 Revision 2 of the compact derivative
=======================================

Revision 2 is a metal-only change of release 1.2's routed layout, made
with its spare cells so that the base layers and their masks stay as
they are. It changes ``ID`` and what raises ``irq`` (interface, section
3.2). Ports, records, throughput, clocks, budgets and every other
register are release 1.2's, and so are its limits.

The RTL, the testbench and the flow scripts of release 1.2 stay as they
are, and make rebuilds release 1.2's database from them. Revision 2's
RTL and bench are patches in ``eco/r2`` that make applies to copies in
``build/compact_r2/src``, which ``eco/r2/design.json`` names.
``make REVISION=2`` selects revision 2, its build folder
``build/compact_r2`` and its sign-off configuration,
``fulmar_compact_r2``.

11.1 Change
-----------

The register file computes two new terms. The error terms are taken
from the status registers' outputs, each masked by the write that clears
it, and not from their next state. ``ABORTED``'s next state follows
``core_released``, which falls at once with ``rst_n``, so an ``irq``
input taken from it would change inside a ``clk_cfg`` edge whenever a
frame is aborted.

============  ==========================================================
Register      Next state in revision 2
============  ==========================================================
``irq``       ``irq_enable_next & (done_next | error_held)``, where
              ``error_held`` is ``start_error & ~clear[1] |
              framing_error & ~clear[2] | aborted & ~clear[3]``
read data     ``0x464D0002`` at address 0x000 (revision 1:
              ``0x464D0001``)
============  ==========================================================

11.2 Logic difference
---------------------

Both revisions are synthesized with release 1.2's script and spare
cells. ``eco/r2/patch.py`` simulates both netlists over 8,192 patterns,
with every register, port and macro output as a free input and the bits
of each bus sharing a bias in each block of 64 patterns, so that whole
address decodes are met. Exactly three of the 10,642 registers take a
different next state (run R27).

====================  =====================================  ==============================
Register              Difference                             Inputs
====================  =====================================  ==============================
``irq``               rises on 1,300 patterns, never falls   38 before, 44 after: the three
                                                             error bits and ``wdata[5:3]``
``cfg_rdata[0]``      falls on 351 patterns, never rises     195, the same
``cfg_rdata[1]``      rises on 351 patterns, never falls     196, the same
====================  =====================================  ==============================

Where a register's next state only rises (or only falls), the script
looks among the routed netlist's nets for one, or a pair, whose product
makes the difference. For both read-data bits it finds two nets whose
product is a read of address 0x000, so the decode of the ``ID`` address
is a net of the routed netlist after one NAND2. For ``irq`` no such
pair exists, and the script takes revision 2's gates above the nets
that the routed netlist already has: ``done_next``, ``irq_enable_next``
inverted, the two held error terms of ``START_ERROR`` and
``FRAMING_ERROR``, the clearing term of ``ABORTED`` and ``ABORTED``
itself. The open synthesis tool maps those gates onto NAND2, NOR2,
inverters and MUX2 alone. Each patch is proved equal to revision 2's
next state by a SAT proof over the cut points of both cones, and a
patch with a planted fault must fail that proof. The script proves the
candidates in turn, since two of the pairs that held on the patterns
did not hold in the proof.

11.3 Spare cells and route
--------------------------

The patch takes eight spare cells of two groups, the nearest to the
centre of the pins that the gates join. The three registers stand at
the south edge beside the ``cfg_*`` pins (x from 926 to 998 um, y from
11 to 30 um), and the groups 70 to 270 um north of them.

=======================  =====  ============  =====================================
Spare cell               Kind   Place (um)    Function
=======================  =====  ============  =====================================
``spare_r0_c3_nand2_2``  nand2  (896, 102)    not a read of ``ID``
``spare_r0_c3_mux2``     mux2   (906, 102)    ``cfg_rdata[0]`` next state, 0 for ``ID``
``spare_r1_c3_mux2``     mux2   (906, 284)    ``cfg_rdata[1]`` next state, 1 for ``ID``
``spare_r0_c3_nand2_1``  nand2  (894, 102)    ``ABORTED`` not held
``spare_r0_c3_nor2_2``   nor2   (900, 102)    neither other error held
``spare_r1_c3_nand2_2``  nand2  (896, 284)    any error held
``spare_r0_c3_nor2_1``   nor2   (898, 102)    neither ``DONE`` nor an error
``spare_r1_c3_nor2_2``   nor2   (900, 284)    ``irq`` next state
=======================  =====  ============  =====================================

The ECO stage (``eco/r2/eco.tcl``) reads release 1.2's routed database,
disconnects the used spares' inputs from their tie nets, connects them
and the three registers' ``D`` pins as the change list
``eco/r2/changes.txt`` gives (48 pin changes), and times the new paths
on wires estimated from the placement. No cell is added, removed,
moved or resized, and the fill stays.

The router moves other wires to make way, and a net that it moves can
climb to another layer. Each routed net that the change does not touch
is therefore held as special wiring of its own shapes while the touched
nets are routed, and released afterwards. The touched nets are held to
Metal1 to Metal4 in global and detailed route. Where a held wire blocks
the way into a spare cell's pin, the held nets within 0.5 um of the
router's violations are released and routed anew on the same layers,
unless they have wire above Metal4. In run R27 five such nets were
routed anew. The touched nets' routes are then joined to the held
wiring (``eco/r2/join_routes.py``), and ``eco/r2/finish.tcl`` writes and
times the result. Antennas are cured by wire alone, since a diode would
be a new cell, and none was needed.

The change therefore alters Metal1 to Metal4 and Via1 to Via3. Metal5,
Via4 and every layer above them, the base layers, the pins and the clock
tree are release 1.2's, which sign-off's frozen check compares.

11.4 Budgets
------------

The error terms run from ``clk_cfg`` registers to the ``irq`` register,
with 17.392 ns. The ``DONE`` term keeps revision 1's path from the
core's ``frame_done_toggle``, launched by ``clk``, so it has one ``clk``
period (8.696 ns less uncertainty), and the two gates that the change
puts on it add to a path that already crosses the core. The read-data
bits have their ``clk_cfg`` period. The table gives the worst setup and
hold slack into each changed register at the slow corner, on estimated
wires before the route and on extracted wires after it (run R27).

=================  ==============  ==============  ===============  ===============
Register           Setup estimate  Setup routed    Hold estimate    Hold routed
=================  ==============  ==============  ===============  ===============
``irq``            +3.996 ns       +4.122 ns       +0.529 ns        +0.540 ns
``cfg_rdata[0]``   +3.965 ns       +4.004 ns       +0.518 ns        +0.430 ns
``cfg_rdata[1]``   +3.397 ns       +3.394 ns       +0.732 ns        +0.589 ns
=================  ==============  ==============  ===============  ===============

The worst setup path into ``irq`` starts at ``frame_done_toggle``, and
those into the read-data bits at the weight store's acknowledge, a
``clk`` register. No hold or drive repair was needed, so no spare buffer
is used.

11.5 Reset hazard
-----------------

Revision 2 keeps the reset hazard of the releases before it: each
domain's view of the other domain's reset clears between clock edges
and is data to that domain's registers (section 14.3 gives both
directions and their windows). Its fix needs new registers, which a
metal change cannot add without changing the clock tree that the frozen
check holds. Release 1.5 (revision 4) replaces it.

12 Revision 3 of the compact derivative
=======================================

Revision 3 is the compact derivative laid out anew on every layer, with
revision 2's function and release 1.2's outline, pins, macro
arrangement and spare groups, to bring the block's workload power under
50.3 mW. Its RTL is revision 2's with a further patch that puts 98
clock gates in place of hold multiplexers, and its clock tree drives its
leaf clusters with drive-2 buffers. ``ID`` stays ``0x464D0002``, since
software sees no change. ``make REVISION=3`` selects revision 3, its
build folder ``build/compact_r3`` and its sign-off configuration,
``fulmar_compact_r3``. The patch is ``eco/r3/rtl.patch``, which make
applies to copies after revision 2's patches, and revision 3's flow
settings are in ``flow/revision_3.tcl``.

12.1 Where the power goes
-------------------------

In release 1.2, 4,098 of the 10,064 flops are clocked on every cycle,
and each costs 4.5 uW in the workload run, nearly all of it at its clock
pin, whether it loads or holds. The clock tree adds 16.4 mW, most of it
in the drive-4 leaves that clock those flops. The levers are therefore
clock gates in front of the banks that hold, then a tree of smaller
leaves. Logic is 3.4 mW of 59.2 mW and is not a lever (run R29).

12.2 Clock gates
----------------

Each gate is an instance of the RTL's gate wrapper, which holds the
kit's latch-based gate with a test enable, sg13g2_slgcp_1. Its enable
is the bank's load condition, taken exactly from the ``if`` chain that
assigned the registers, with the chain's priority kept in their data.
Its test enable is ``scan_en``, so shift clocks every flop. Asynchronous
resets stay as written, since they act without a clock. A gate takes
the clock that its registers had, so banks behind the feature path's
gate get a second gate in series.

Synthesis' own gate inference on the flat design gated 13 bits and kept
their multiplexers (run R29, section 2), so the banks are written into
the RTL. The equivalence checks then see each gate as an instance and
its registers under their own names, and fold the gate into an enable
with ``scan_en`` at 0.

The table gives the gates that the patch adds, by unit (synthesized
netlist of run R29).

======================================  =====  =====  ==============
Unit                                    Gates  Bits   Largest bank
======================================  =====  =====  ==============
``u_feature_path.u_channel_sums``       8      848    106
``u_control.u_core_control``            6      542    380
``u_feature_path.u_scaler_horizontal``  13     507    80
``u_cell_window.u_sum``                 4      484    270
``u_feature_path.u_line_store``         12     448    96
``u_control.u_registers``               7      441    128
``u_cell_window.u_array``               6      384    64
``u_cascade.u_detection_output``        8      351    64
``u_feature_path.u_pixel_input``        3      149    66
``u_feature_path.u_geometry``           4      146    51
``u_feature_path.u_sequencer``          4      99     45
``u_control.u_axi_lite``                4      96     36
``u_feature_path.u_gradient``           1      95     95
``u_cell_window.u_loader``              6      66     11
``u_cascade.u_perf_counters``           3      32     16
``u_cascade.u_early_sum``               2      29     17
``u_cascade.u_late_score``              1      28     28
``u_cell_window.u_control``             3      28     10
``u_cascade.u_control``                 3      22     9
total                                   98     4,795
======================================  =====  =====  ==============

Banks of fewer than four bits are left with their multiplexers, as are
registers that load on nearly every cycle. The rules below hold for
every gate.

- No register of an SRAM wrapper is gated. Each macro's clock pin, its
  input latches and its input registers stay on one clock with the same
  gates ahead of it (none), because latches gated apart from their
  macro would stand open while the macro is clocked and pass an input
  change inside its hold window.
- No reset synchronizer or reset view is gated.
- Where a bank is an element of an array that was written at a run-time
  index (FIFO entries, window slots, lane bytes, detection slots), each
  element is a register of its own generate block, and the array is a
  wire of their outputs, since elements on separate clocks would read as
  a memory with a write port for each clock.
- The set copy of the core control, whose enable ``capture`` follows
  ``control_released``, is gated. A control reset that races a capture
  can leave the copy mixed, or clock it with a short pulse, and in both
  cases the copy is discarded, since a level opens only after two cycles
  in which the control domain stayed out of reset (section 3.1).

12.3 Clock tree
---------------

The tree builder takes each gate as a sink of the tree above it and
builds the gated branch below it, balanced against the rest of the tree
from the same root. Leaf clusters of up to eight sinks are driven by
sg13g2_buf_2, the smallest buffer that the kit update allows, and the
levels above by drive 2 to 16 as their load asks. After routing, an
SRAM clock pin that arrives over 0.08 ns before the mean of ``clk``'s
sinks gets a delay buffer placed at the pin itself. The tree of record
is given below beside release 1.2's (run R29). Buffers are counted on
the routed netlist, delay buffers of ``clk_cfg`` and of the SRAM clock
pins included, and insertion and skew in ns are the project's clock
report.

=====================================  ==============  ==============
Figure                                 Release 1.2     Revision 3
=====================================  ==============  ==============
drive-2 buffers                        0               2,255
drive-4 buffers                        1,883           618
drive-8 buffers                        408             286
drive-16 buffers                       116             161
clock gates                            8               106
tree power, workload                   16.421 mW       8.307 mW
``clk`` insertion / skew, slow         1.812 / 0.236   2.073 / 0.345
``clk_cfg`` insertion / skew, slow     1.745 / 0.030   1.982 / 0.059
=====================================  ==============  ==============

12.4 Flow settings that differ
------------------------------

Revision 3 keeps the derivative's settings (section 10.5) but for those
below, each with the run that set it.

=====================  ==============  ==============  ====================================
Setting                Derivative      Revision 3      Reason (run R29)
=====================  ==============  ==============  ====================================
utilization band       65% to 66%      62% to 63%      the gates replace some 4,000
                                                       multiplexers: 62.7% at synthesis
placement density      0.72            0.69            one Metal3 edge over the window
                                                       array overflowed at global route
Metal3 adjustment      0.3             0.25            the same edge, at 0.69 alone
leaf buffer            drive 4         drive 2         4.0 mW less on release 1.2's netlist
SRAM delay buffer      macro centre    at the pin      one placed 200 um from its pin made
                                                       a macro 0.56 ns late
=====================  ==============  ==============  ====================================

12.5 Budgets
------------

A gate checks its enable at its own clock pin, before the flops that it
clocks see the edge, so an enable path has the ``clk`` period less that
lead and the gate's setup. The enable's hold is checked at the same pin.
The table gives the worst enable paths beside the block's worst paths,
at the slow corner for setup and the fast one for hold (``make
REVISION=3 worst-paths``, run R29).

=====================================  ===================  ===================
Path, from the views                   Release 1.2          Revision 3
=====================================  ===================  ===================
``func`` setup, worst                  +0.912 ns            +0.694 ns
into a gate's enable, setup            +4.237 ns            +1.261 ns
``func`` hold, worst                   +0.123 ns            +0.117 ns
into a gate's enable, hold             +0.554 ns            +0.266 ns
``shift`` setup, worst                 +2.615 ns            +3.370 ns
``shift`` hold, worst                  +0.123 ns            +0.117 ns
=====================================  ===================  ===================

Revision 3's worst ``func`` path is the weight store's read into a
stump unit's leaf register (7.304 ns of data delay, 26 stages), which
has no gate. The worst enable path runs from the horizontal scaler's
position to the gate of its second window slot, whose load condition
passes a 20-bit add, a compare and the take count (6.402 ns of data
delay, 37 stages); the gate's clock pin sees the edge 0.762 ns before
the path's launch register does. The worst enable hold is from the
``cfg_arvalid`` port into the read address gate of the AXI4-Lite port.
Release 1.2's worst enable paths are the window array's row gates.

12.6 Power
----------

Workload power is sign-off's figure on the whole workload run at the
typical corner. The power over the frame alone, from the first accepted
pixel beat to the ``DONE`` interrupt (19,760 to 108,450 ns of the run),
is given beside it, since the gated banks cost little while the run
resets and loads its configuration.

=====================================  ==============  ==============
Figure                                 Release 1.2     Revision 3
=====================================  ==============  ==============
workload power, whole run              59.206 mW       34.070 mW
workload power, frame alone            66.710 mW       39.452 mW
flops clocked on every cycle           4,098           1,446
flops behind a clock gate              5,902           8,554
static IR drop, worse rail             0.096%          0.091%
=====================================  ==============  ==============

Revision 3 draws 42.5% less than release 1.2 over the whole run and
40.9% less over the frame alone (run R29). The goal is 50.3 mW.

12.7 Reset hazard
-----------------

Revision 3 keeps the hazard of section 11.5, since its fix changes when
``ABORTED`` and the events are seen, which the locked bench checks cycle
for cycle. Section 14.3 gives its windows. Release 1.5 (revision 4)
replaces it.

13 Revision 4 of the compact derivative
=======================================

Revision 4 (release 1.5, ``ID`` reads ``0x464D0003``) removes the reset
hazard of sections 11.5 and 12.7. Both reset synchronizers take their
pin as data, with no clear, so each domain enters and leaves reset just
after an edge of its own clock. The two reset views are removed, and
each domain reads the other domain's synchronized reset net as a timed
path. No register then takes as data a signal that another reset can
change between clock edges, but for the first stage of each
synchronizer. Everything else is revision 3's, and the change is made
as an ECO on release 1.4's routed layout.

13.1 Crossing schemes
---------------------

Every signal that one reset clears and the other domain reads now
changes just after a clock edge, so it crosses as a timed path like any
other signal between the domains. The table gives the scheme of each
crossing of a reset into a register, gate enable, macro input or output
port.

========================================  ===============  ============================================
Crossing                                  Reset            Scheme
========================================  ===============  ============================================
``u_core_reset_sync.stage1`` data         ``rst_n``        synchronizer first stage, in ``clk``, with
                                                           no clear
``u_cfg_reset_sync.stage1`` data          ``rst_cfg_n``    synchronizer first stage, in ``clk_cfg``,
                                                           with no clear
``core_released`` (control domain)        ``rst_n``        synchronous assertion: the core's reset
                                                           net, timed from ``clk`` to ``clk_cfg``
``control_released`` (core domain)        ``rst_cfg_n``    synchronous assertion: the control reset
                                                           net, timed from ``clk_cfg`` to ``clk``
registers, gate enables, macro inputs     either           synchronous assertion: timed through the
and ports behind either reset tree                         reset tree and the clear arc
========================================  ===============  ============================================

A reset's assertion travels from the second stage's clock edge through
the reset tree and a register's clear-to-output arc. An endpoint that
the same reset clears is held by its own clear. Every other endpoint
(registers of the other domain, registers without a clear, clock-gate
enables, macro inputs and output ports) is timed for setup and hold at
every corner by the project's reset-assertion timing run, which enables
the clear arcs that sign-off's constraints leave out.

Registers without a clear and clock-gate enables in the reset's own
domain are given two cycles for setup. Their contents are unused until
the domain leaves reset, at least six cycles after it enters, and the
four-state reset check shows that no control output depends on them
after a reset of the minimum length. A gate whose clock reaches an SRAM
or a latch keeps one cycle, since a runt pulse there could change a
stored word. The core's tree reaches its clear pins about 2.7 ns after
the second stage's output, so one cycle would be missed on these
endpoints alone, by up to 2.075 ns at the slow corner (1.823 ns on
release 1.4's views, run R32). The recovery and
removal checks of the reset trees are unchanged. ``scan_mode`` still
drives both trees from the pins, asynchronously, for test only.

13.2 Reset entry and exit
-------------------------

Edges are counted from the pin's change. Edge 1 of a domain is the
first rising edge of its clock at which the first stage takes the new
level; a change inside that stage's setup and hold window is taken at
that edge or the next one. ``clk_cfg`` edge ``n`` is ``clk`` edge
``2n - 1`` or ``2n``, by the phase of the change.

=============================  ============================================  ============================================
Event                          Core domain (``rst_n``, ``clk`` edges)        Control domain (``rst_cfg_n``, ``clk_cfg`` edges)
=============================  ============================================  ============================================
enters reset                   just after edge 2; what edge 2 loaded is       just after edge 2; what edge 2 loaded is
                               cleared before edge 3                          cleared before edge 3
other domain sees it           at the first ``clk_cfg`` edge after ``clk``    at the first ``clk`` edge after ``clk_cfg``
                               edge 2 (``clk`` edge 3 or 4)                   edge 2
leaves reset                   just after edge 2 of the rise; edge 3 is the   just after edge 2 of the rise; edge 3 is
                               first that changes state                       the first that changes state
other domain sees it leave     at the first ``clk_cfg`` edge after edge 2     at the first ``clk`` edge after edge 2
=============================  ============================================  ============================================

Each reset must be held low for at least four ``clk_cfg`` cycles
(69.6 ns), with both clocks running, so that at least eight rising
edges of ``clk`` and four of ``clk_cfg`` occur while it is low. The
reset is not seen unless its clock runs. At power-up the synchronizers
and every register hold unknown values until their domain has entered
reset: the ports of a domain are unknown up to and including its edge
2 and defined from edge 3, and both clocks must run while both resets
are held for those four cycles. Each first stage is a scan flop, so
``scan_en`` must be low while a reset is to be taken: with it high the
stage shifts its scan input and the reset is not seen, and the minimum
length counts from the fall of ``scan_en``.

13.3 Ports and status while in reset
------------------------------------

A port's valid and ready are those of its internal handshake, and none
is gated from a pin. The table gives each port from its domain's entry
into reset (just after edge 2 of the fall) to its exit. A port sampled
at edge 2 of the fall still shows its value from before the reset, and
is at its reset value from edge 3. A port that
falls at entry does so within the cycle after edge 2, on the path from
the second stage through the reset tree, which the reset-assertion
timing run budgets against the port's output delay.

=====================================  ==============================================================
Port                                   In reset
=====================================  ==============================================================
``pix_tready``                         low from the core's entry; a beat taken at edge 2 is lost with
                                       the frame
``det_tvalid``                         low from the core's entry; a record taken at edge 2 has left
``cfg_awready``, ``cfg_wready``,       low from the control domain's entry until the first
``cfg_arready``                        ``clk_cfg`` edge after its exit
``cfg_bvalid``, ``cfg_rvalid``         low from the control domain's entry; an access in flight gets
                                       no response
``irq``                                low from the control domain's entry; with the core alone in
                                       reset it follows ``ABORTED`` and the other status bits
=====================================  ==============================================================

With ``rst_n`` alone, the control domain sees the core's reset at the
first ``clk_cfg`` edge after ``clk`` edge 2. A read whose data is taken
at that edge or later returns ``CORE_IN_RESET`` = 1 and ``BUSY`` = 0.
At that edge ``BUSY`` clears and ``ABORTED`` is set if ``BUSY`` was
set, and ``irq`` rises one ``clk_cfg`` cycle later if ``IRQ_ENABLE`` is
set. ``DONE`` is set only by a frame-done toggle that the control domain
saw while the core was out of reset, so ``DONE`` is never set for a
frame whose last record did not leave ``det_tvalid``. With
``rst_cfg_n`` alone, every register returns to its reset value at the
control domain's entry, ``CORE_IN_RESET`` reads the core's state again
after the exit, and the core completes its frame as section 4.2 gives.

13.4 Transfers that meet a reset
--------------------------------

Each transfer between the domains has the cycles below. ``C0`` is the
``clk`` edge at which the core takes an armed set (``capture``), ``C1``
and ``C2`` are the two confirmation edges, and the control domain sees
the set-taken toggle at its first ``clk_cfg`` edge after ``C2``. ``D0``
is the ``clk`` edge at which the frame-done toggle flips, the edge after
the one at which the last record of a frame leaves ``det_tvalid``, and
the control domain sees it at its first ``clk_cfg`` edge after ``D0``.
``W0`` is the ``clk_cfg`` edge at which a weight access starts, ``W1``
the ``clk`` edge at which the core takes it, ``W2`` the ``clk`` edge of the core's
acknowledge toggle and ``W3`` the ``clk_cfg`` edge at which the control
domain sees it and the access completes.

===================  =========================================  =========================================
Transfer             ``rst_n`` (core enters at edge ``E``)      ``rst_cfg_n`` (core sees it at ``clk``
                                                                edge ``F``)
===================  =========================================  =========================================
capture              ``E`` at or after ``C0`` and before the    ``F`` at or before ``C0``: no capture;
                     control domain sees the toggle: the set    ``F`` at ``C1`` or ``C2``: the set is
                     stays armed and no frame runs; later: the  discarded and no frame runs; later: the
                     frame is aborted (``BUSY`` clears,         frame runs from the core's copy and its
                     ``ABORTED`` is set)                        frame-done event is not recorded
frame end            ``E`` before ``D0 - 1``: the last record   ``F`` at or before ``D0``: the frame-done
                     does not leave, ``ABORTED`` is set;        toggle does not flip and ``DONE`` stays
                     ``E`` from ``D0 - 1`` until the control    clear
                     domain sees the toggle: the record has
                     left, ``ABORTED`` is set and ``DONE``
                     stays clear; later: ``DONE`` is set
weight access        ``E`` before the control domain sees the   ``F`` at or before ``W1``: the core does
                     acknowledge: the access completes with     not take the access; ``F`` after ``W1``:
                     SLVERR (read data 0) at the first          the core completes it but sends no
                     ``clk_cfg`` edge that sees the core in     acknowledge; the response is lost with
                     reset; a write may or may not have         the control domain's reset
                     reached the store
===================  =========================================  =========================================

A register or weight access that arrives in the first ``clk_cfg``
cycle after the control domain's exit is accepted as usual. A weight
access that arrives while ``CORE_IN_RESET`` reads 1, or in the cycle in
which the control domain first sees the core leave reset, completes as
section 4.2 gives: with SLVERR while the core is seen in reset, and
normally after that.

14 Revision 5
=============

Revision 5 (release 1.6, ``ID`` reads ``0x464D0005``) is release 1.0's
function with the reset synchronizers of revision 4: both take their
pin as data, with no clear, and each domain reads the other domain's
synchronized reset net as a timed path (section 13). It replaces
releases 1.0 and 1.1 and is made as an ECO on each of their three
routed layouts: release 1.0 on the kit as installed (``make
REVISION=5``, sign-off configuration ``fulmar``), release 1.0 on the kit update
(``make REVISION=5 R5_KIT=update``, ``fulmar_eco``) and the 130 MHz
grade (``make GRADE=130 REVISION=5``, ``fulmar_130``). Its RTL is the
frozen RTL with ``eco/r5/rtl.patch``, which make applies to copies in
``build/r5/src``. Release 1.5 replaces releases 1.2 to 1.4 in the same
way.

14.1 Function
-------------

Sections 13.1 to 13.4 hold for revision 5 as written for revision 4,
with release 1.0's ``irq`` rule (interface, section 3.2): ``irq`` rises
only with ``DONE``. With the core alone in reset, ``ABORTED`` is set as
section 13.3 gives but raises no interrupt. When the core sees
``rst_cfg_n`` after ``D0`` and the control domain sees the frame-done
toggle before its own entry, ``DONE`` and ``irq`` rise at that edge and
are cleared at the entry, so the event is not kept. Everything else is
release 1.0's.

14.2 The change
---------------

The register-level difference between release 1.0's synthesized netlist
and revision 5's is revision 4's: the four view flops are removed, the
four synchronizer clears are tied off, and the next states of both first
stages and of one read-data bit change, here ``cfg_rdata[2]`` for the
``ID``. Releases 1.0 and 1.1 have no spare cells, so the ``ID`` bit is
one new ``sg13g2_a21o_1``, which ORs a product of two routed nets into
the bit's old next state and is placed on the nearest run of fill
cells, whose fill it replaces. The change list then moves the
synchronizers' pins and the view multiplexers' inputs as revision 4's
does, removes the four flops and restitches the chains, which all four
held in chain 0, to 1,249 or 1,250 flops with four flops moved. At
130 MHz the registers of ``pix_tready`` and ``det_tvalid`` also take
their clears from three buffers nearer the root of the core's reset
tree, since with their own clears the ports fell 0.136 ns too late at
the slow corner for the output budget of section 13.3. The touched nets
are routed on Metal1 to Metal4 with every other net held, and held nets
within 0.5 um of a violation are released and routed anew.

14.3 Reset hazard of the releases replaced
------------------------------------------

Releases 1.0 to 1.4 keep the hazard that revisions 4 and 5 remove: each
domain's view of the other domain's reset clears at once, between clock
edges, and is data to many registers of that domain. A fall of
``rst_n`` reaches ``busy``, ``aborted``, the ``DONE`` event and ``irq``
in the control domain, among 496 endpoints (468 in the 130 MHz grade). A fall of ``rst_cfg_n``
alone reaches the core control's ``state``, ``core_busy``,
``level_start``, ``level``, ``level_ratio``, ``request_seen``,
``frame_owned``, ``weight_owned`` and the three toggles, among 460
endpoints. Where the fall lands inside one register's setup and hold
window, or reaches two of them at different edges, a register can go
metastable or the domain can act on a mixed state. A control reset in
the cycle of a capture's confirmation can then send the core control to
idle while ``level_start`` and ``core_busy`` take the confirmation: a
level opens for a set that the control domain discarded, the frame's
records leave without an end-of-frame record, and ``BUSY`` reads 1
after the control domain's exit until some later frame ends. The same
fall of ``rst_n`` can leave ``busy`` clear with ``ABORTED`` unset, or
raise ``irq`` for a ``DONE`` event that ``DONE`` missed. Zero-delay
simulation cannot show either.

The table gives the window of each direction on each release's views,
in ns of the pin's fall before (negative) or after the capturing
clock's edge at the pin, at the slow corner, from ``scripts/reset_window.tcl``
(run R35). The endpoints are the registers and output ports of the other
domain that the fall reaches as data.

==============================  ===============================  ===============================
Release                         ``rst_n`` into ``clk_cfg``       ``rst_cfg_n`` into ``clk``
==============================  ===============================  ===============================
1.0, kit as installed           -3.963 to +0.716, 496 endpoints  -5.002 to +0.688, 460 endpoints
1.0, kit update                 -3.323 to +0.713, 496 endpoints  -4.458 to +0.795, 460 endpoints
1.1, 130 MHz grade              -3.435 to +1.074, 468 endpoints  -3.945 to +0.874, 460 endpoints
1.2, compact derivative         -4.535 to +0.837, 496 endpoints  -5.211 to +0.784, 460 endpoints
1.3, compact revision 2         -4.705 to +0.838, 496 endpoints  -5.220 to +0.784, 460 endpoints
1.4, compact revision 3         -3.722 to +0.980, 159 endpoints  -3.137 to +0.668, 463 endpoints
==============================  ===============================  ===============================

The fall of ``rst_n`` also reaches the core's own registers that have no
clear (some 4,600 endpoints, and 2,657 in revision 3), which hold
nothing that is used before the core leaves reset. A chip that keeps
one of the replaced releases avoids the hazard by asserting both resets
together, so that every register the falls reach is cleared by its own
reset, or by asserting each alone in step with the other domain's clock,
outside the windows above.
