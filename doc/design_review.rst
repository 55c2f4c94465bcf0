==========================================
Fulmar-ODE design review
==========================================

.. ------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ------------------------------------------------------------------

1 Plan review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stage-3 decision of a window comes after the next column has
       entered, so a passing window is no longer in the array when the
       late stages start.
     - serious
     - On a pass the next window's work is dropped, the passing window is
       reloaded from the cell store, the late stages run, and the next
       window enters again (specification, section 3.3).
     - bench run ``passes`` (mid-band, band-last, level-last and
       consecutive passes against the model's records)
   * - R2
     - An 8-bit saturating cell sum clips luma of 100 and any strong edge.
     - serious
     - Channels are rounded means (luma) or halved means (magnitude and
       bins), which cannot saturate (specification, section 2.3).
     - the model's tests (flat and edge cells); every bench run compares
       records that depend on them
   * - R3
     - The frame budget left out the input beat rate and rows that give no
       output row.
     - serious
     - The limit is the requirement's target of about 1.5 million
       cycles, 77% of the 1,916,667. The estimate counts both, level by
       level. Its 1,655,654 cycles and the measured 1,688,608 (88.1%)
       miss the target, which stays open (specification, section 3.5).
     - the full-pyramid simulation, which fails on the current RTL with
       1,688,608 cycles against 1,475,833 (runs R04 and R34)
   * - R4
     - A mean over a whole level cannot reach 16 cycles a window, since
       level 0 is paced by its pixels.
     - serious
     - ``window_cycles`` is the step interval inside a band without stall
       or early reject (specification, section 3.4).
     - bench run ``workload`` (``FIGURE window_cycles`` 16); every frame
       of the bench holds both targets
   * - R5
     - A frame without detections has no beat to carry ``det_tlast``, and
       ``irq`` could rise while records wait under back-pressure.
     - serious
     - Every camera frame ends with an end-of-frame record that carries
       ``det_tlast``, with a FIFO entry kept for it; ``irq`` follows its
       acceptance.
     - bench runs ``stream`` (an empty frame, back-pressure held for
       thousands of cycles, two frames back to back) and ``pyramid`` (a
       level smaller than one window)
   * - R6
     - A weight write in mid-frame corrupts stumps or mixes classifiers.
     - serious
     - Weight accesses are accepted only while the engine is idle, else
       SLVERR without effect (interface, section 4).
     - bench run ``access`` (weight writes and reads while busy, records
       unchanged)
   * - R7
     - A control reset alone clears the ratio and sizes under a running
       level; a core reset alone clears status that the control side reads.
     - serious
     - The core copies the set at frame start into registers cleared only
       by ``rst_n``; each domain qualifies the other's signals by its
       synchronized reset state (specification, section 4.2).
     - bench runs ``reset_core``, ``reset_cfg``, ``reset_both`` and
       ``reset_race``
   * - R8
     - Macro input hold fails by up to 0.74 ns at the slow corner with a
       register at the pins.
     - serious
     - Each macro input passes a latch that is transparent while the clock
       is low (specification, section 5).
     - sign-off hold at both corners and the gate-level runs of the bench
       (run R07)
   * - R9
     - Clocking the macros early uses up the skew target.
     - serious
     - The macros are clocked with the flops.
     - the clock report (run R06): every macro clock pin within 0.07 ns of
       the flops' mean
   * - R10
     - The delay cells are drive-1 buffers by function, so padding with
       them leaves banned instances after the kit update.
     - serious
     - The ban list is derived from Liberty functions and drive strengths,
       and the SRAM input latches keep delay cells few (specification,
       section 7).
     - the ECO's own check (``make eco-check``): 12,420 banned instances
       in the frozen layout, 0 after the ECO (run R11)
   * - R11
     - A rotated macro turns its Metal4 supply pins parallel to the Metal5
       stripes, so the grid cannot reach them.
     - serious
     - No macro is rotated; only R0 and MX are used.
     - sign-off grid and macro checks (run R07); the floorplan check in CI
   * - M1
     - The first macro row needs about 2,066 um, which a 52% outline gives
       only from about 0.60 mm2 of cells.
     - minor
     - The width is checked at the first synthesis, with a second
       arrangement ready.
     - run R01: the north row fits the 52% outline with two channels of
       about 155 um
   * - M2
     - The locked cell ceiling of 64,000 could be read as the planned size.
     - minor
     - None: the ceiling is twice the 32,000 estimate on purpose, and
       ``STUMP_UNITS`` is chosen against 32,000.
     - run R01: 57,141 cells at ``STUMP_UNITS`` = 4
   * - M3
     - sg13g2_a2bb2oi_1 was named as a missing four-input AND-OR-invert
       cell.
     - minor
     - None: the installed kit has no such cell; the derivation by function
       would find one.
     - the ban-list derivation (``eco/derive_kit.py``) finds a22oi_1 and
       a221oi_1 by function and no other cell

2 Second review
===============

A second reading of the plan raised the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Software writes a level's ratio and size in two writes, and a level
       starts between them on a mixed set.
     - serious
     - The whole camera frame's set is committed by ``CTRL.ARM``, written
       last; configuration writes while armed complete with SLVERR, and no
       pixel is accepted until a set is armed (specification, section 3.1).
     - bench runs ``access`` (writes while armed, ARM while armed, pixels
       offered before ARM) and ``stream`` (the next set armed during a
       frame)
   * - S2
     - The one-cycle select path signs off with no reserve, and the kit
       update then splits its AND-OR-invert cells and adds capacitance.
     - serious
     - sg13g2_a22oi_1 and sg13g2_a221oi_1 are not used from the first
       synthesis on (specification, section 7).
     - the synthesis script's don't-use list; the kit-update ECO (runs
       R11 and R12) kept +0.693 ns of setup slack at the raised capacitance
       and passed sign-off
   * - S3
     - A control reset just before the core copies the set gives a mixed
       copy that the synchronized reset state flags only two cycles later.
     - serious
     - The copy is provisional for two cycles and is discarded if the
       control reset shows in that time (specification, section 3.1).
     - bench run ``reset_race`` (the control reset at every ``clk``
       offset around the copy)
   * - S4
     - A core reset between clock edges clears macro address registers
       while the latches are transparent, inside the macro's setup window.
     - serious
     - The macro input registers and enables are reset synchronously in the
       SRAM wrapper (specification, section 4.2).
     - bench runs ``reset_core`` and ``reset_both`` (a correct frame on the
       kept weights after a mid-frame core reset); the wrapper's registers
       have no asynchronous reset
   * - S5
     - Paths between the two clock ports are signed off without any skew
       between the ports.
     - serious
     - The integration notes state the largest port skew, and the
       constraints add it to the uncertainty between the clocks.
     - sign-off timing in every mode (run R07), with 100 ps added to the
       uncertainty of paths between the clocks
   * - S6
     - "Frame" means both a level transfer and a camera frame, so the
       block could raise ``irq`` after every level.
     - serious
     - The specification defines level transfer and camera frame (section
       1.1); ``pix_tuser`` marks a level transfer; the end-of-frame record,
       ``det_tlast`` and ``irq`` mark a camera frame.
     - bench runs ``pyramid`` (one end-of-frame record after four levels)
       and ``stream`` (frame counts 1 and 2)

3 130 MHz grade review
======================

The budgets of the 130 MHz grade (specification, section 9) were
reviewed before its implementation, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The weight store to stump target of about 7.2 ns of data delay
       belongs to a 7.826 ns period. At 7.692 ns with 0.231 ns of
       uncertainty the data may take 7.06 ns (7.05 ns on the updated kit),
       and 7.2 ns leaves -0.14 ns of slack.
     - serious
     - The data delay must come to 7.0 ns or less, a cut of at least
       0.35 ns. No drive-1 cell drives a net over 100 um after any
       repair; a later clock on the 28 leaf registers, with hold repair
       of drive 2 or more on their scan inputs, is allowed within the skew
       target but was not needed (specification, section 9.2). The path
       came to 6.680 ns.
     - the grade's worst-path table (run R19) and sign-off setup slack of
       fulmar_130 (run R20)
   * - G2
     - The cell store read budget assumed 0.1 ns of setup, but the read
       registers are scan flops with 0.32 to 0.36 ns of setup at the slow
       corner. Release 1.0's C1 read path, with 0.632 ns of buffer and
       wire, misses by 0.15 ns at 7.692 ns and zero skew. One buf_2
       (0.347 ns) with 0.2 ns of wire misses by 0.07 to 0.18 ns.
     - serious
     - 0.35 ns is left for the ``A_DOUT`` wire and any early capture
       clock. No buffer is placed on an ``A_DOUT`` net, and the read
       registers stand in the rows below their macro's pins
       (specification, section 9.2).
     - ``make read-registers``, which measures each read register's
       distance from its A_DOUT pin on the placed layout, fails on a
       displaced register and on a buffered net (its planted faults), and
       runs in CI and in ``make signoff``; sign-off setup slack (run R20)
   * - G3
     - Only two path classes were named, but every ``clk`` path loses
       0.974 ns of slack against 115 MHz and every ``clk_cfg`` path 1.948
       ns. Run R14 lists 55 endpoints below 1.0 ns on the installed kit
       and 92 on the update, where the horizontal scaler (+0.879 ns) and
       the MAC units (+0.900 ns) fail as well. No list of ``clk_cfg``
       endpoints reaches down to 1.95 ns.
     - serious
     - The grade's first synthesis and placement at 7.692 ns give its own
       list of classes, ``clk_cfg`` included, and each class is fixed at
       its cause.
     - the placed-timing record of the grade, with its classes of
       endpoints (run R18), and its worst-path table (run R19)
   * - G4
     - A limit on die area alone passes a 2200 x 1663 um outline, which
       does not fit the chip's slot, and the floorplan derives the
       outline from the synthesized area.
     - minor
     - Goals on die width and height (2315.52 and 1663.20 um) are locked.
       The grade's floorplan takes the outline as fixed values and the
       pins from release 1.0's routed layout.
     - the goals on die width and height in the grade's locked limits,
       tried on release 1.0's layout as well; the frozen check of
       fulmar_130, which compares ports, pins, pin order and outline with
       release 1.0's routed layout (run R20)
   * - G5
     - The bench runs at 8.696 ns unless told otherwise, and sign-off fails
       the workload when the main clock runs over 1% slower than the
       signed-off period, so power and IR drop could not pass.
     - minor
     - The grade's workload passes ``+period_ns=7.692`` to the bench
       (specification, section 9.1).
     - the power and ir checks of fulmar_130, whose workload runs at
       7.692 ns (run R20)

4 Compact derivative review
===========================

The plan of the compact derivative (specification, section 10) was
reviewed with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A spare flop with its clock pin tied is an unclocked register,
       which no clock reaches and no constraint times.
     - serious
     - The spare flops are clocked from ``clk``, each on its nearest
       leaf of the tree, with ``D`` tied low and ``RESET_B`` tied high
       (specification, section 10.4).
     - sign-off's constrained and clocks checks of fulmar_compact, which
       pass (run R24); the flow's constraint check at the floorplan and
       after placement; the spare-cell check, which wants every spare
       flop's ``CLK`` on a clock net
   * - D2
     - Spare flops kept off the scan chains cannot be shifted, so scan
       neither tests them nor sets them to a known state.
     - serious
     - The spare flops are stitched into the chains, eight to a chain,
       each after its nearest ``clk`` flop: eight chains of 1,258 flops
       (specification, section 10.4).
     - the floorplan check's scan rules (eight balanced chains of 1,258);
       the scan flush of all eight chains on the routed netlist
       (``make GRADE=compact scan-sim``, run R24)
   * - D3
     - The plan counted placement density on the whole macro-free core,
       which includes the macros' halos and the blocked channels, so the
       density that placement meets is higher than planned.
     - serious
     - Density is counted on the placeable area, with a target of 0.72
       that the placed cells fill to 0.68. The pin-free edges of C0 to
       C3, W0, W1 and the line store column stand against the core's
       edges to give the select trees their area, and the routing
       reserves are set again, with none on Metal4 (specification,
       sections 10.1 and 10.2).
     - run R22, which took the first cut and its variants through global
       route at 65% (runs a to l), with the congestion map at global
       route in its record
   * - D4
     - The die-area goal had no margin over an outline that the
       floorplan derives from each synthesis, so a slightly larger
       netlist fails it.
     - serious
     - The die is fixed from the first synthesis on the update at
       2079.36 x 1493.10 um (3,104,692 um2), and the floorplan check
       holds the synthesized utilization between 65% and 66%
       (specification, section 10.1).
     - the goals on die area and die aspect of fulmar_compact, which
       pass (run R24) and were tried on release 1.0's layout as well,
       where the die area fails; the floorplan check's utilization band,
       which fails on a planted band (``make GRADE=compact
       check-floorplan-test``)
   * - D5
     - Release 1.0's arrangement is written into the macro placement and
       the floorplan check, so a new arrangement changes the scripts
       that build releases 1.0 and 1.1.
     - serious
     - The arrangement is a setting, ``macro_arrangement``:
       ``north_row`` for release 1.0 and ``west_column`` for the
       derivative, read by ``flow/macros.tcl`` and
       ``scripts/check_floorplan.py``.
     - releases 1.0 and 1.1 rebuilt with identical DEFs and netlists
       (run R24); the floorplan check, which passes on the derivative and
       fails on its planted faults (W0 off the east edge, pins,
       orientation, channels, band)

5 Revision 2 review
===================

The plan of revision 2 of the compact derivative (specification,
section 11) was reviewed with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first cut put a revision setting into the frozen register
       file and revision-2 checks into the locked testbench. The lock
       check then fails on every configuration, and an edited source can
       move release 1.2's rebuilt layout, from which the metal change
       must start.
     - serious
     - The RTL and bench stay as released. Revision 2's changes are
       patches in ``eco/r2`` that make applies to copies in
       ``build/compact_r2/src``, which revision 2's design file names.
       The patched bench replaces revision 1's ``ID`` and ``irq``
       expectations and keeps twelve runs (specification, section 11).
     - the lock check of every configuration; release 1.2's routed DEF
       rebuilt equal by checksum (run R28); the patched bench's twelve
       runs on fulmar_compact_r2, which pass there and fail on
       revision 1's RTL (run R27)
   * - E2
     - ``IRQ_ENABLE`` and ``BUSY`` set, and ``rst_n`` falls just before
       a ``clk_cfg`` edge. ``core_released`` falls at once, so an ``irq``
       input taken from ``ABORTED``'s next state changes inside the edge's
       window, and ``irq`` can go metastable at the port.
     - serious
     - The error terms come from the status registers' outputs, masked
       by the clearing write, so ``irq`` rises one ``clk_cfg`` cycle after
       an error bit. The hazard that remains in both revisions is listed
       with its window (specification, section 11.5).
     - the patched bench's ``rst_n`` during a frame and during an event,
       and its check that ``irq`` rises exactly one cycle after each
       error bit (run R27); the window measured on both releases' views
       (``make REVISION=2 r2-reset-window``, run R27); the weakness in
       the README and the integration notes
   * - E3
     - The ECO's route reused release 1.2's settings (top layer
       TopMetal1, whole-design detailed route), so a new net or a
       ripped-up neighbour could take TopMetal1 and TopVia1, the power
       grid's layers.
     - serious
     - The touched nets are held to Metal1 to Metal4, every other routed
       net is held as special wiring during the route, and nets that
       block a spare's pin are routed anew only below Metal5. The frozen
       check names every layer that the change leaves (specification,
       section 11.3).
     - sign-off's frozen check of fulmar_compact_r2 with Metal5, Via4,
       TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged (runs R27 and
       R28); the mask list in the integration notes (section 11.4)
   * - E4
     - The ``DONE`` term and the error flags' next states are launched
       by ``clk`` registers, so the ``irq`` cone's budget is one ``clk``
       period, and several drive-1 spare gates and a few hundred um of
       wire go on a path that already crosses the core. Groups under
       the cell store stand up to 418 um from their grid points.
     - serious
     - The error terms come from the status registers (E2), leaving
       only the ``DONE`` term on a ``clk`` to ``clk_cfg`` path. Spare
       groups are chosen from their placed positions, and the new paths
       are timed on estimated wires before the route.
     - the ECO's record of the new paths' slack before and after the
       route (run R27, +3.996 and +4.122 ns into ``irq``); sign-off's
       timing on fulmar_compact_r2 (run R28)

6 Revision 3 review
===================

The plan of revision 3 of the compact derivative (specification,
section 12) was reviewed with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goal's figure covers the whole workload run, whose reset,
       configuration and drain cost almost nothing once the banks are
       gated, so it can show more saving than sustained operation gives.
     - serious
     - The goal stays on the whole run. The power over the frame alone,
       from the first accepted pixel beat to the DONE interrupt, is
       reported beside it for release 1.2 and revision 3, and the gated
       clocks' pulses in sign-off's activity are compared with their
       enables' high time.
     - the frame window (``make REVISION=3 frame-window``) and the runs
       of ``signoff/frames_compact.toml`` and
       ``signoff/frames_compact_r3.toml`` (run R29, section 6); the
       pulse and enable comparison of trial T2 (run R29, section 3);
       both figures in the README and the integration notes
   * - P2
     - Gates inferred by synthesis may not fold back into enables in
       the project's equivalence checks, and some 4,000 registers would
       then fail.
     - serious
     - One unit's inferred gates were proved with the equivalence tool and the
       synthesis hints. On the flat design the inference gated almost
       nothing, so the banks are written into the RTL with the gate
       wrapper, as the plan gave for that case (specification, section
       12.2).
     - the unit proof and its planted fault (run R29, section 2, and
       the tools notes); sign-off's ``equiv`` and ``rtl`` on
       fulmar_compact_r3 (runs R29 and R30); ``equiv`` of revision 3's
       routed netlist against revision 2's synthesized netlist (run R29)
   * - P3
     - SRAM input latches gated apart from their macro stand open while
       the macro is clocked, and an input change reaches the macro inside
       its hold window, which neither timing nor zero-delay simulation
       shows.
     - serious
     - No SRAM wrapper is changed. Each macro's clock pin, its input
       latches and its input registers stay on one clock, behind the
       same gates, and a query of the netlists checks it.
     - ``make REVISION=3 r3-check-sram-clocks`` on the synthesized and
       the routed netlist, with its planted latch on a gated clock (runs
       R29 and R30); hold into the macros at the fast corner in
       sign-off's timing
   * - P4
     - A drive-1 gate that feeds more than one leaf adds a buffer stage
       after it, so its enable is checked earlier, and a tree that
       balances by delaying the ungated leaves costs power and insertion.
     - serious
     - The tree builder takes each gate as a sink of the tree above it
       and builds the gated branch below it, balanced against the rest.
       Enables are timed after the tree at the gate's own clock pin, and
       the levers are judged on the built tree.
     - the tree by buffer size and gate count beside release 1.2's, and
       each trial's power (run R29, section 3); the worst enable paths
       with the gate's own check (``make REVISION=3 worst-paths``, runs
       R29 and R30); the clock report
   * - P5
     - With most flops behind gates, a spare flop's nearest leaf is
       often gated, and a later metal change would get a register that
       loads under an unrelated enable.
     - serious
     - The spare flops are clocked from ``clk`` itself, so the tree
       builder puts them on ungated leaves. The spare check traces each
       spare flop's clock to the port through buffers alone and lists
       each leaf.
     - ``make REVISION=3 r3-check-spares`` with its planted spare on a
       gate's output (runs R29 and R30); the leaf list in the
       integration notes (section 12.5)

7 Revision 4 review
===================

The plan of revision 4 of the compact derivative (specification,
section 13) was reviewed with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Timing every reset-assertion path fails thousands of paths that
       need no check, such as the scaler's ``position_q`` to
       ``produced_q`` through the reset tree and every ``shift`` path
       from the reset pins, while the paths that matter have no budget.
     - serious
     - The project's reset-assertion run enables clear arcs and times
       only endpoints that the same reset does not clear. It was run on
       release 1.4's views before the scheme was chosen. Endpoints of the
       other domain, output ports and gates that reach a memory meet one
       cycle. Registers without a clear and gate enables of the reset's
       own domain miss one cycle by up to 2.075 ns at the slow corner
       (1.823 ns on release 1.4's views) and are given two, since they
       are unused until the domain leaves reset (specification, section
       13.1).
     - ``make REVISION=4 r4-reset-assertion`` on revision 3's and
       revision 4's views at every corner, with one path shown (run R32)
   * - Q2
     - A port gated from the pin can drop while its internal pop goes
       ahead, so ``DONE`` and ``irq`` report a record that never left
       and ``ABORTED`` stays clear.
     - serious
     - No port is gated from a pin. ``pix_tready`` and ``det_tvalid``
       are the registers of their handshakes, cleared with the core's
       reset at a clock edge, and ``DONE`` is set only by a toggle seen
       while the core is out of reset.
     - the bench's check that ``DONE`` never follows a record that did
       not leave the port, over reset entry at every cycle around the
       frame end (``make REVISION=4 r4-bench``, run R32); the output
       ports' rows of the reset-assertion run
   * - Q3
     - The asked-for tests could not fail on the hazard. Zero-delay RTL
       clears the view and ``core_busy`` in one step, the window script
       covered four registers from ``rst_n`` only, the query missed gate
       enables, and random-start resets were missing.
     - serious
     - The crossing query covers register data, gate enables, macro
       inputs and output ports from both resets, and the window run the
       same endpoints from both pins. Each must fail on revision 3 before
       its pass on revision 4 counts. The bench adds resets from a random
       traffic state.
     - ``make REVISION=4 r4-reset-crossings`` and
       ``r4-reset-window`` with their planted faults and revision 3's
       failures (run R32); the bench's ``reset_both`` run
   * - Q4
     - Revision 2's difference finder compares next states over one
       register set, so it sees neither removed registers nor changed
       clears, and removing the view flops unbalances a chain.
     - serious
     - The difference covers registers added and removed, clocks,
       clears, sets and next states, is held to an expected list written
       first, and is proved. The chains are restitched to within one flop
       of each other.
     - ``make REVISION=4 r4-difference`` with its planted faults; the
       floorplan check's chain lengths and the scan flush (run R32)
   * - Q5
     - Holding every other wire repeats revision 2's first failed route,
       a Metal2 spacing fault and a short under held wires.
     - serious
     - Held nets within 0.5 um of a violation of the change's route may
       be released and routed anew on Metal1 to Metal4, listed, counted,
       timed and named in the frozen check's exceptions.
     - the ECO stage's route and its list of released nets (run R32);
       sign-off's ``frozen`` check on fulmar_compact_r4
