# Fulmar-ODE

Fulmar-ODE is a sliding-window object detection engine for a low-cost
automotive camera SoC with two 30 fps cameras. It is one flat hard block,
`fulmar`, on IHP SG13G2 at 115 MHz and, as a second grade, 130 MHz, with a
compact derivative at 115 MHz in a smaller outline: a scaler that builds an eight-level
pyramid from a 1024 x 512 luma frame, a channel unit that sums 4 x 4-pixel
cells of eight channels, a 6 x 6-cell window array with four select ports,
an early cascade of 64 stumps and a late cascade of four MAC units, with
ten SRAM macros, an AXI4-Lite control port and a detection stream.

Release 1.0 runs at 115 MHz and is delivered for the kit as installed
and for its update. Release 1.1 adds a 130 MHz grade of the same RTL,
laid out anew on the kit update, with the same outline and pins.
Release 1.2 adds a compact derivative of the same RTL at 115 MHz on the
kit update, in an outline 19% smaller, with spare cells for metal-only
changes. Release 1.3 is revision 2 of the compact derivative, a
metal-only change of release 1.2's layout made with eight of its spare
cells: `irq` also signals the error events, and `ID` reads
`0x464D0002`. Release 1.4 is revision 3 of the compact derivative, the
same function laid out anew on every layer in release 1.2's outline and
pins, with 98 more clock gates and a clock tree of smaller leaves, at
34.1 mW of workload power against release 1.2's 59.2 mW. Release 1.5 is
revision 4 of the compact derivative, an ECO on release 1.4's routed
layout: both reset synchronizers take their pin as data, so each domain
enters and leaves reset at a clock edge and no reset reaches the other
domain's registers between edges, and `ID` reads `0x464D0003`. Release
1.6 is revision 5: release 1.0's block on both kit releases and its
130 MHz grade with revision 4's reset synchronizers, made as an ECO on
each of their routed layouts, with `ID` reading `0x464D0005`. Releases
1.0 to 1.4 keep a reset hazard listed under Status: release 1.6
replaces releases 1.0 and 1.1, and release 1.5 replaces releases 1.2 to
1.4. Every release passes sign-off, and none is signed off, since each
misses the full pyramid's throughput target (Status).

![Routed layout, release 1.0](runs/fulmar_routed.png)

Release 1.0 routed: 2315.5 x 1663.2 um, ten macros, 68,935 placed cells
(run R17).

![Routed layout, 130 MHz grade](runs/fulmar_130_routed.png)

The 130 MHz grade routed: the same outline, pins and macro places,
70,405 placed cells (run R20).

![Routed layout, compact derivative](runs/fulmar_compact_routed.png)

The compact derivative routed: 2079.4 x 1493.1 um, the line store as a
west column, the cell store in two stacks on the north edge, 68,521
placed cells with 64 spare cell groups (run R24). The pictures are made
by `make runs-picture`, `make GRADE=130 runs-picture` and `make
GRADE=compact runs-picture`, which also draw the derivatives'
congestion maps at global route
([runs/fulmar_130_congestion.png](runs/fulmar_130_congestion.png), R18;
[runs/fulmar_compact_congestion.png](runs/fulmar_compact_congestion.png),
R22) and the compact derivative's placement
([runs/fulmar_compact_placed.png](runs/fulmar_compact_placed.png)).
![Revision 2's change, close-up](runs/fulmar_compact_r2_change.png)

Revision 2 has release 1.2's cells, places and fill. The close-up shows
its 28 changed nets alone, on Metal1 to Metal4, between the two spare
groups used (at y = 102 and 284 um) and the three changed registers at
the south edge, in a 160 x 320 um window from x = 850 um, y = 0 (`make REVISION=2 r2-picture`, R27).

![Routed layout, compact revision 3](runs/fulmar_compact_r3_routed.png)

Revision 3 routed: release 1.2's outline, pins, macro places and spare
groups, 66,395 placed cells with 106 clock gates (`make REVISION=3
runs-picture`, R29, which also draws
[its placement](runs/fulmar_compact_r3_placed.png) and
[its congestion map at global route](runs/fulmar_compact_r3_congestion.png)).

![Routed layout, compact revision 4](runs/fulmar_compact_r4_routed.png)

Revision 4 routed: release 1.4's layout less four flops, with 58 pin
changes and 29 nets routed anew (`make REVISION=4 r4-picture`, R32).

![Revision 4's change, close-up](runs/fulmar_compact_r4_change.png)

The close-up shows the changed nets alone in a 270 x 300 um window from
x = 880 um, y = 0: the synchronizers, the view multiplexers and the
spare group used for the `ID` bit at the south edge (R32). Four of the
changed scan nets lie outside it.

![Revision 5's change on release 1.0, close-up](runs/fulmar_r5_current_change.png)

Revision 5 on release 1.0's layout: the changed nets alone in a 250 um
square from x = 1000 um, y = 0, with the synchronizers and the new
`ID` cell at the south edge (`make REVISION=5 r5-picture`, R35). The
layouts are release 1.0's and the grade's, less four flops and with one
more cell.

## Targets and results

Release 1.6 is delivered in three forms: release 1.0's block at 115 MHz
for the IHP SG13G2 kit as installed and for its update, which bans seven
cells and adds 10% to the wire capacitance of Metal1 to Metal5
(specification, section 7), and the 130 MHz grade on the update
(section 9). The compact derivative is built on the update (section
10). Unless another run is named, the figures of release 1.6 are from
run R35, one `signoff run --record` on each of its layouts after its
own checks, committed with its record at b68a28e, whose clean checkout
rebuilt the same layouts and passed in R36; those of the compact
derivative are
from run R25, one `make signoff` from a clean checkout of commit
df7f624, those of revision 2 from run R28, one `make signoff` from a
clean checkout of commit 8121579, those of revision 3 from run R30, one
`make signoff` from a clean checkout of commit 83d149b, and those of
revision 4 from run R33, one `make signoff` from a clean checkout of
commit 28324e2 (in which the 130 MHz grade's lane was killed for memory
and run again), each followed by `signoff run --release`. Releases 1.0
and 1.1, which release 1.6 replaces, passed sign-off in R17 and R20. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and 3% uncertainty, hold at the
fast corner, with extracted parasitics. The run records are in
[runs/](runs/runs.rst).

| Target | Limit | 1.6, current kit | 1.6, kit update | 1.6, 130 MHz grade | 1.2, compact | 1.3, compact revision 2 | 1.4, compact revision 3 | 1.5, compact revision 4 |
|---|---|---|---|---|---|---|---|---|
| `clk` / `clk_cfg` period |  | 8.696 / 17.392 ns | 8.696 / 17.392 ns | 7.692 / 15.384 ns | 8.696 / 17.392 ns | 8.696 / 17.392 ns | 8.696 / 17.392 ns | 8.696 / 17.392 ns |
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS, 31 checks (R35, R36) | PASS, 32 checks (R35, R36) | PASS, 31 checks (R35, R36) | PASS, 31 checks | PASS, 32 checks | PASS, 31 checks (R30) | PASS, 32 checks (R33) |
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS (R36) | PASS (R36) | PASS (R36) | PASS | PASS | PASS (R30) | PASS (R33) |
| Setup slack, every mode and corner | >= 0 | +0.710 ns | +0.693 ns | +0.394 ns | +1.016 ns | +1.016 ns | +0.827 ns | +0.827 ns |
| Hold slack, every mode and corner | >= 0 | +0.114 ns | +0.110 ns | +0.115 ns | +0.122 ns | +0.122 ns | +0.116 ns | +0.116 ns |
| Clock insertion, `clk` / `clk_cfg`, slow | <= 3.0 ns | 1.779 / 1.575 ns | 1.818 / 1.592 ns | 2.203 / 1.850 ns | 1.812 / 1.745 ns | 1.812 / 1.745 ns | 2.073 / 1.982 ns | 2.073 / 1.982 ns |
| Clock skew, `clk` / `clk_cfg`, slow | <= 0.6 ns | 0.256 / 0.015 ns | 0.258 / 0.016 ns | 0.534 / 0.012 ns | 0.236 / 0.030 ns | 0.236 / 0.030 ns | 0.345 / 0.059 ns | 0.345 / 0.055 ns |
| Static IR drop, worse rail | <= 3% | 0.085% (VSS) | 0.083% (VSS) | 0.095% (VDD) | 0.096% (VDD) | 0.096% (VDD) | 0.091% (VDD) | 0.091% (VDD) |
| DRC markers, LVS, router violations | 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| DRC markers with the kit's extra rules, R15, R21, R26, R29 and R36 | 0 | 0 (R36) | 0 (R36) | 0 (R36) | 0 | 0 | 0 | 0 (R32) |
| Banned cells of the kit update | 0 | 12,420 (not banned on this kit) | 0 | 0 | 0 | 0 | 0 | 0 |
| Power, workload at typical | reported | 59.4 mW | 60.1 mW | 67.2 mW | 59.2 mW | 59.2 mW | 34.1 mW (goal 50.3 mW); 39.5 mW over the frame alone, against 66.7 mW in 1.2 | 34.0 mW (goal 50.3 mW) |
| Utilization, synthesized / routed | 52% at synthesis (65% to 66% compact) | release 1.0's cells less four flops and with one more, 58.6% routed | release 1.0's, 59.2% routed | the grade's, 60.2% routed | 65.5% / 74.0% | release 1.2's cells | 62.7% / 72.1% (band 62% to 63%) | release 1.4's cells less four flops, 72.1% routed |
| Die area, width x height | 3,851,173 um2, 2315.52 x 1663.20 um (3,120,000 for the compact) | same | same | same | 3,104,692 um2, 2079.36 x 1493.10 um | release 1.2's | release 1.2's | release 1.2's |
| Die aspect, width over height | 1.37 to 1.42 (compact) | 1.392 | 1.392 | 1.392 | 1.393 | 1.393 | 1.393 | 1.393 |
| Pins against release 1.0's routed layout | unchanged | unchanged | unchanged | unchanged | same edges and order | release 1.2's pins, unchanged | release 1.2's pins, unchanged | release 1.4's pins, unchanged |
| Scan chains, flush on the routed netlist | 8, balanced | 4 x 1,249 and 4 x 1,250 flops | 4 x 1,249 and 4 x 1,250 flops | 4 x 1,249 and 4 x 1,250 flops | 8 x 1,258 flops | 8 x 1,258 flops | 8 x 1,258 flops | 4 x 1,257 and 4 x 1,258 flops |
| Hand-off views read back | every item | pass | pass | pass | pass | pass | pass | pass |
| `window_cycles` | <= 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 |
| `decision_latency` | <= 21 | 17 | 17 | 17 | 17 | 17 | 17 | 17 |
| Coverage, lines / branches | >= 90% | 99.6% / 99.2% | 99.6% / 99.2% | 99.6% / 99.2% | 99.7% / 99.4% | 99.7% / 99.4% | 99.7% / 99.5% | 99.7% / 99.5% |
| Mutants, all / control | >= 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 27 of 30 / 18 of 20 | 27 of 30 / 16 of 20 |
| Synthesized cells (planned 57,141, R01) | <= 96,000 (1.5 times the locked 64,000) | 57,204 | 57,204 | 56,688 | 57,315 with 704 spare | 57,179 with 704 spare, the resynthesized reference | 51,602 with 704 spare | 53,969 with 704 spare, the reference; the layout's cells are revision 3's |
| Full pyramid, cycles a camera frame | about 1.5 million before late-stage stalls, 77% of the two cameras' 1,916,667 (1,475,833) | **missed**: 1,688,608 (88.1%), R04 and R34 | same RTL | **missed**: 77.9% of 2,166,667 at 130 MHz | same RTL as 1.0 | same datapath as 1.0 | same datapath as 1.0 | same datapath as 1.0 |
| Cells added, removed, resized, moved against the layout changed | 0 | against release 1.0: 1, 4, 0, 0 (39 nets rerouted) | against its kit-update layout: 1, 4, 0, 0 (39 nets rerouted) | against release 1.1: 1, 4, 0, 0 (39 nets rerouted) |  | 0, 0, 0, 0 (28 nets rerouted) | a new layout | against release 1.4: 0, 4, 0, 0 (33 nets rerouted) |
| Layers changed against the layout changed | signal layers, Metal1 to Metal5 at most | against release 1.0: every layer at the new cell's sites, Metal1 to Metal4, Via1 to Via3 | the same | the same |  | Metal1 to Metal4, Via1 to Via3 | every layer | against release 1.4: fill in four flops' sites, Metal1 to Metal4, Via1 to Via3 |

The planned size is 57,141 cells at `STUMP_UNITS` = 4 (R01), the first
synthesis's correction of the plan's estimate of about 32,000 instances.
With the largest units kept apart in synthesis (R16), the cells divide
as follows.

| Unit | Cells |
|---|---|
| Select ports (4 x 3,616) | 14,464 |
| Window array | 4,199 |
| Register file | 3,990 |
| MAC units (4 x 525) | 2,100 |
| The rest (feature path, cell store, stump units, cascade control, AXI4-Lite, SRAM wrappers) | 32,662 |
| Total | 57,415 |

## Status

Release 1.6 (revision 5) passes sign-off in all three of its forms. It
is **not signed off**: the full pyramid misses its throughput target
(Open, below), which the project's own pyramid script judges and the
sign-off command does not. It printed `SIGNOFF PASS`
in all three forms in [R35](runs/R35_revision5_eco.rst): `fulmar` (release 1.0's
layout on the kit as installed, 31 checks), `fulmar_eco` (on the kit
update, 32 checks) and `fulmar_130` (the 130 MHz grade, 31
checks), each after its own checks with their planted faults on the
changed layout. In [R36](runs/R36_release_1_6_run.rst) a clean
checkout of b68a28e rebuilt the three layouts with routed DEFs equal to
R35's by sha256 and printed `SIGNOFF PASS` in each through its `make
REVISION=5 signoff` (the grade's sign-off command run again after the
kernel killed it for memory), and `signoff run --release` then passed
on all three, as it did again in [R37](runs/R37_release_runs_pyramid_key.rst)
at 40a7840 with the miss under its own pending key. It replaces releases 1.0 and 1.1, and
release 1.5 replaces releases 1.2 to 1.4. The miss stands in
`signoff/pending` under the pyramid script's own key, `pyramid`, with
its figure and cause; the requirement sets the target at about 1.5
million cycles, and every release misses it.

Releases 1.0 to 1.5 passed sign-off as follows, and none of them is
**signed off**, since each misses the same target. Release 1.0 passed
sign-off for both kit releases in R17 at commit 64a79fc. The 130 MHz grade of release 1.1
passed sign-off in R20 at commit d559c9b: one `make signoff` from a clean
checkout rebuilt release 1.0 and its kit-update ECO with the figures of
R17, then the grade from synthesis to GDS, ran every project check of
all three with its planted faults, and printed `SIGNOFF PASS fulmar`,
`SIGNOFF PASS fulmar_eco` and `SIGNOFF PASS fulmar_130`; `signoff run
--release` then passed on all three configurations. The compact
derivative of release 1.2 passed sign-off in R25 at commit df7f624: one
`make signoff` from a clean checkout rebuilt release 1.0, its ECO and the
grade with the figures of R17 and R20, then the derivative from
synthesis to GDS, ran every project check of all four with its planted
faults, and printed `SIGNOFF PASS` for `fulmar`, `fulmar_eco`,
`fulmar_130` and `fulmar_compact`; `signoff run --release` then passed
on `fulmar_compact`. Revision 2 of the compact derivative, release 1.3,
passed sign-off in R28 at commit 8121579: one `make signoff` from a
clean checkout rebuilt every earlier configuration with the figures of
R25, release 1.2's routed DEF equal by checksum to R25's, then made the
change on it, ran every project check of the derivative on the changed
layout with its planted faults, and printed `SIGNOFF PASS` for all five
configurations; `signoff run --release` then passed on
`fulmar_compact_r2`. Revision 3 of the compact derivative, release 1.4,
printed SIGNOFF PASS as `fulmar_compact_r3` in R29 at commit d5a9093
(its record row committed at 83d149b), with 34.07 mW of workload power
against the goal's 50.3 mW, and passed sign-off in R30 at commit
83d149b: one `make signoff` from a clean checkout rebuilt every earlier
configuration with every routed DEF equal to R28's by sha256, then
revision 3 from synthesis to GDS with its DEF equal to R29's, ran every
project check of the six with its planted faults, and printed `SIGNOFF
PASS` for all six configurations; `signoff run --release` then passed
on `fulmar_compact_r3` ([R30](runs/R30_release_1_4_run.rst)). Revision 4
of the compact derivative, release 1.5, printed `SIGNOFF PASS` as
`fulmar_compact_r4` in [R32](runs/R32_revision4_eco.rst) at commit
62ffaa2, with 34.04 mW of workload power, and passed sign-off in R33 at
commit 28324e2: one `make signoff` from a clean checkout, in four lanes,
rebuilt every earlier configuration with every routed DEF equal to
R30's by sha256 and made revision 4's ECO with its DEF equal to R32's,
ran every project check of the seven with its planted faults, and
printed `SIGNOFF PASS` for all seven configurations; the 130 MHz grade's
lane was killed for memory, with four sign-off runs side by side, and
passed when run again in the same build. `signoff run --release` then
passed on `fulmar_compact_r4` ([R33](runs/R33_release_1_5_run.rst)).
`make signoff` now runs three lanes at a time, and its first two lanes
run release 1.6's sign-off in place of releases 1.0 and 1.1.

Closed:
- specification, interface, reference model and generated bench cases;
- RTL at full size (frozen at commit e011a2b), the self-checking testbench
  with twelve runs, coverage and mutants;
- constraints of both modes and both speed grades, synthesis, floorplan,
  power grid, scan with lockup latches, placement, clock trees, routing,
  fill and GDS;
- the kit-update ECO on the frozen routed layout (`make eco`), with the
  outline, pins and macros unchanged;
- the 130 MHz grade (`make GRADE=130`): a new layout of the frozen RTL on
  the kit update, with release 1.0's outline and pins, the cell store's
  read registers at their macro pins and no drive-1 cell on a long wire
  (R18);
- the compact derivative (`make GRADE=compact`): a new layout of the
  frozen RTL at 115 MHz on the kit update in a 2079.36 x 1493.10 um
  outline (19.4% below release 1.0's), with the line store as a west
  column, the cell store in two stacks on the north edge, pins on
  release 1.0's edges in release 1.0's order, and 64 spare cell groups
  on an 8 x 8 grid, stitched into the scan chains (R22 to R24);
- the project's own checks on all five layouts: clock insertion and skew
  at three corners, floorplan and scan rules (with the derivative's
  arrangement and utilization band), scan flush of the routed netlist,
  four-state reset check, banned instances, the read registers' distance
  from their pins (grade and derivative), the spare cells (derivative,
  and in revision 2 with the cells that its change list uses), and the
  views' read-back, each seen to fail on planted faults. Revision 2's
  logic patch is proved against its resynthesized netlist before the
  route, and the proof fails on a planted fault. The
  derivative's pin order is judged by the sign-off command's frozen
  check against release 1.0's routed layout;
- revision 2 of the compact derivative (`make REVISION=2`): the RTL and
  bench changes as patches applied to copies, the logic difference
  between the revisions' synthesized netlists found and proved, and
  mapped onto eight spare cells of two groups by pin changes alone; the
  touched nets routed on Metal1 to Metal4 with every other wire held, so
  that no cell, fill or wire on Metal5 and above changed (R27);
- revision 3 of the compact derivative (`make REVISION=3`): 98 clock
  gates written into the RTL as a patch on revision 2's, with `scan_en`
  as their test enable and the SRAM wrappers left whole; the layout built
  anew in release 1.2's outline, pins, macro places and spare places,
  with drive-2 leaf buffers; power by part for each trial, the frame-only
  power, the SRAM clock query, spare flops off gated leaves, the worst
  enable paths and the LEF comparison (R29);
- the kit's extra DRC rules on revisions 2 and 3, with no marker (R29);
- proofs of the routed netlists of all six layouts against their RTL
  (`make equivalence-routed`, each seen to fail on a planted inverter),
  which also prove the MAC product bits that sign-off's `rtl` check
  leaves to 20,000 random cycles (R31);
- tests of the two mutants of the released RTL that survive sign-off's
  draw (`make release-mutants`): a unit bench of the performance
  counters catches mutant 3, and a proof shows mutant 91 equivalent
  (R31);
- revision 4 of the compact derivative (`make REVISION=4`): both reset
  synchronizers take their pin as data and the reset views give way to
  the other domain's synchronized reset, as an RTL patch on revision 3's;
  the project's reset-domain crossing query of the synthesized and routed
  netlists, the reset-assertion timing run with clear arcs enabled and
  the window run from both reset pins, each failing on revision 3 and on
  a planted fault and passing on revision 4; the register-level
  difference (registers, clocks, clears, sets and next states) held to
  an expected list and proved; the ECO on release 1.4's routed database
  with four flops removed, the `ID` bit on two spare cells, the chains
  restitched to 1,257 or 1,258 and 29 nets routed with every other net
  held; the routed netlist proved against revision 4's RTL (R32);
- tests of the two control mutants new to sign-off's draw on revision
  4 (`make REVISION=4 r4-draw-mutants`): unit benches catch 94, a cascade
  control whose state misses a reset in a window, and 97, a top record
  slot that drops the frame-end record; the draw's other survivors are
  revision 3's (R32);
- revision 5, release 1.6 (`make REVISION=5`, with `R5_KIT=update` or
  `GRADE=130`): revision 4's reset change as an RTL patch on the frozen
  RTL with its own bench patch, made as an ECO on the routed layouts of
  releases 1.0 and 1.1. The difference is held to an expected list and
  proved; the `ID` bit, with no spare cells, is one new cell on former
  fill sites; the chains are restitched; and in the grade two port
  registers take their clears nearer the reset tree's root. The crossing
  query, the reset-assertion run and the window run fail on each
  unchanged layout and pass on its changed one, every own check of the
  three layouts runs on the changed ones with its planted faults, the
  three routed netlists are proved against revision 5's RTL, and unit
  benches catch the two new survivors of sign-off's mutant draw (`make
  REVISION=5 r5-draw-mutants`) (R35);
- hand-off views of all ten layouts and the integration notes
  ([doc/integration.rst](doc/integration.rst)).

Open:
- the full pyramid misses the requirement's throughput target: an
  eight-level pyramid of a 1024 x 512 frame takes 1,688,608 cycles,
  88.1% of the two cameras' 1,916,667 a frame, against about 1.5 million
  (77%, 1,475,833) before late-stage stalls (R04, R34). The feature path
  charges each input row the largest of its own figures, so a row that
  gives no output row still costs its input, and the input and output
  of different rows never overlap; a path that overlaps them would take
  about 1,475,314 cycles (specification, section 3.5). `tests/pyramid/run.sh`
  fails on it, and `signoff/pending` lists it;
- metal density is not checked. The block has no metal fill of its own,
  so density stays with the chip, which fills. The kit's extra DRC rules,
  which a release of this size leaves out, were run once on release
  1.0's two layouts with `make drc-extra` (R15) and on the grade's with
  `make GRADE=130 drc-extra` (R21) and on the compact derivative's
  with `make GRADE=compact drc-extra` (R26), on revisions 2 and 3
  with `make REVISION=2 drc-extra` and `make REVISION=3 drc-extra` (R29)
  on revision 4 (R32) and on revision 5's three layouts with `make
  REVISION=5 drc-extra`, with `R5_KIT=update` and with `GRADE=130`
  (R36), and found nothing;
- the SRAMs are black boxes in DRC and LVS, as the sign-off command takes
  the kit's macros;
- the proof of revision 3's routed netlist against revision 2's
  synthesized netlist (`make REVISION=3 r3-equiv-r2`) leaves 8 of 10,714
  registers undecided, bit 28 of the eight entries of the channel sums'
  queue (R29). The queue is a word FIFO, and `make REVISION=3
  r3-equiv-fifo` proves revision 3's FIFO equal to revision 2's at every
  size the design uses (R31), which settles them at the RTL level but
  not in the netlists;
- sign-off's draw on revision 3 counts mutants 3, 14, 15 and, in
  control, 104 and 110 as survivors. `make REVISION=3 r3-mutants` (run
  by hand) catches 110 and 15 with unit benches of the pass sequencer
  and the cell sum, proves 104 equivalent with `scan_en` low, and
  settles 14, a padding byte of a row's last word, by three proofs: the
  scaler pushes a word whose lane 3 it has not written only as a row's
  last word with the width not a multiple of four, the word FIFO keeps
  order, and the gradient's results ignore those padding lanes. Each
  proof rejects a planted change (R29, R31). The steps between the
  proofs (the line store and the vertical scaler carry words lane by
  lane, and the gradient's last-word tag marks the scaler's last word)
  and two assumptions of the scaler proof (a level starts on an idle
  scaler, and the width holds through a level) rest on reading the RTL;
- revision 3's LEF differs from release 1.2's in the antenna figures of
  219 of 268 pins, which follow the new wiring behind each pin; its
  geometry is release 1.2's (R29);
- no mutant of sign-off's own draw falls in revision 2's changed lines.
  The changed logic rests on the project's twenty mutants of those
  lines (`make REVISION=2 r2-mutants`, each caught by the patched bench) and on ten
  draws with other seeds, which put three mutants there, all caught
  (R27). Two of those ten draws caught 25 of 30 mutants of the whole
  design, under the 85% bar, all of their survivors in logic that is
  unchanged since release 1.0;
- the released bench fails on revision 2's RTL only at its `ID` check:
  its `irq` checks hold no error bit with `IRQ_ENABLE` set, so they pass
  on revision 2's rule (R27); revision 3 keeps revision 2's bench.

Margin of release 1.0. By sign-off, the worst setup path of both kit
releases is the read of cell store bank C1, from the macro's data output
(`A_DOUT[38]`) to its read register, at +0.710 ns (current kit) and
+0.693 ns (kit update). The macro's access time takes 6.8 of the
8.7 ns, and the rest is wire to a register placed beyond the next bank.
Close behind come the paths from the weight store's read registers
through a select port to the stump units' leaf registers, about 1.3 mm
of wire through 23 to 28 stages. Hold is closest at the SRAMs' input
latches (+0.114 ns), and in the update at the AXI4-Lite write data
inputs (+0.110 ns). R14 gives the paths.

Margin of the 130 MHz grade. By sign-off the worst setup path is again a
cell store read, of bank C0, at +0.394 ns: its read register sits in the
row below the macro's pin, so the macro's access time of 6.77 ns is
nearly all of the path. The weight store to stump path came to 6.680 ns
of data delay, under the 7.0 ns it was given (R19). With the views'
parasitics, which also scale resistance at the slow corner, it leads at
+0.337 ns. Hold is closest at the SRAMs' input latches (+0.115 ns). The
clock skew of `clk` at the slow corner, 0.534 ns against the 0.6 ns
limit, is the closest figure to its limit: weight store macro W1 is
clocked 0.334 ns after the mean and the cell store macros up to
0.199 ns before it. A period 10% shorter would fail 392 endpoints,
mostly cell store reads and the horizontal scaler; R19 gives the
classes and what would be tried first.

Margin of the compact derivative. By sign-off the worst setup path has
+1.016 ns and hold +0.122 ns (SRAM input latches). With the views'
parasitics the horizontal scaler leads at +0.912 ns (37 stages), then
the weight store to stump path at +0.949 ns (7.089 ns of data delay,
against 7.328 ns in release 1.0 on the kit update); no `func` endpoint
fails at a period 10% shorter. The clock skew of `clk` is 0.236 ns at
the slow corner: no macro is clocked more than 0.09 ns from the mean
(R24).

Margin of revision 2. Sign-off's setup and hold slack are release
1.2's, +1.016 and +0.122 ns. The change's own paths keep at least
+3.394 ns of setup and +0.430 ns of hold slack after the route; the
worst, into `cfg_rdata[1]`, starts at the weight store's acknowledge in
the `clk` domain. Setup in `shift` fell from +2.680 to +2.619 ns,
because the change's new wires add coupling to two nets at the start of
the `rst_n` paths to the `LATE_THRESHOLD` registers (R27).

Margin of revision 3. By sign-off the worst setup path has +0.827 ns
and hold +0.116 ns (SRAM input latches). With the views' parasitics the
weight store to stump path leads at +0.694 ns (7.304 ns of data delay),
and the worst enable path into a clock gate, from the horizontal
scaler's position to the gate of its second window slot, has +1.261 ns
with the gate's own setup (release 1.2's worst such path, into a window
array row gate, +4.237 ns); the worst enable hold is +0.266 ns. The
`clk` skew at the slow corner is 0.345 ns against the 0.6 ns limit, and
its insertion 2.073 ns against 3.0 ns (R29).

Known weaknesses:
- sign-off's draw still counts mutant 3 (a saturation constant of a
  performance counter, which no input of the whole design reaches) and
  control mutant 91 (a pipeline register read only every fourth cycle)
  as survivors, since its draw and the locked bench are unchanged. The
  project's unit bench catches the first and its proof shows the second
  equivalent (R08b, R08c, R31);
- in a two-state simulation that starts with the reset synchronizers at
  0, flops behind a closed clock gate see no reset edge, so the bench
  holds `scan_en` high during its start-up reset; the hardware resets
  them by level;
- the flow of release 1.0 and the grade leaves `scan_mode` free, so its
  paths to the level control's registers are repaired in the flow
  although sign-off holds `scan_mode` constant in both modes (R18); the
  compact derivative's flow times sign-off's two modes instead (R23);
- in the compact derivative, a few scan hops to spare flops are long (up
  to 823 um at global placement), since each chain takes exactly eight
  spares; and the spare groups of the grid's top three rows stand below
  the cell store, up to 418 um from their grid points (R24);
- releases 1.0 to 1.4 keep a reset hazard in both directions, which
  revisions 4 and 5 remove: each domain's view of the other's reset
  clears between clock edges and is data to that domain's registers. A
  fall of `rst_n` reaches `busy`, `aborted`, the `DONE` event and `irq`
  among up to 496 control-domain endpoints, and a fall of `rst_cfg_n`
  alone reaches the core control's `state`, `core_busy`, `level_start`
  and the toggles among up to 463 core endpoints, inside windows of 3.1
  to 5.2 ns before the capturing edge to 0.7 to 1.1 ns after it at the
  slow corner (R35). A control reset in a capture's confirmation cycle
  can open a level for a discarded set and leave `BUSY` set. Releases
  1.6 and 1.5 replace them; a chip that keeps one asserts both resets
  together or each in step with the other clock outside its window
  (specification, section 14.3; integration notes, section 14.4);
- in revisions 4 and 5, registers without a clear and gate enables of a
  reset's own domain are timed against two cycles from the reset's
  assertion, not one: the core's reset tree takes 2.1 to 2.7 ns to its
  clear pins and one cycle is missed by up to 2.075 ns at the slow
  corner in revision 4 and 2.716 ns in revision 5's 130 MHz grade, on
  registers whose contents are unused until the domain leaves reset
  (specification, section 13.1; R32, R35). The argument rests on the
  four-state reset check and the reset's minimum length, not on a proof
  of each register;
- revision 4's two clock-tree leaf buffers whose only sinks were the
  removed view flops stay in place and drive no sink;
- in revisions 4 and 5 a reset is taken only while `scan_en` is low,
  since the synchronizers' first stages are scan flops; the chip must
  hold `scan_en` low through a reset's minimum length (R32);
- in revision 3 a fall of `rst_n` can reach a gate's enable as it does a
  register's: the set copy's gate, whose enable follows
  `control_released`, can give the copy a short clock pulse, which the
  design discards as it discards a mixed copy (specification, section
  12.2);
- revision 5's two unit benches of the draw's new survivors repeat
  revision 4's but for the `scan_en` port that release 1.0's modules
  lack, so a change to one pair must be made in both;
- revision 3's hold repair after routing adds some 2,400 buffers, most
  of them on scan paths from ungated to gated flops in `shift`, and
  their route left 117 antenna faults that one round of repair cured
  (R29).

## Rebuilding

`make signoff` from a clean checkout rebuilds everything and runs every
check of all seven configurations (R33: 2 h 35 min on 15 cores and
48 GB in three lanes, its largest process 9.1 GiB; 8 threads a tool,
set by `THREADS`). Its first two lanes run release 1.6's sign-off through
`make REVISION=5 signoff`, `make REVISION=5 R5_KIT=update signoff` and
`make GRADE=130 REVISION=5 signoff`, each of which builds the unchanged
layout, makes revision 5's change on it and runs its own checks and the
sign-off command; release 1.0's and 1.1's own sign-off ran at commit
3fca09a. `build/`
may be a link to a cache folder. Release 1.0 builds into `build/`, the
130 MHz grade into `build/grade_130/` and the compact derivative into
`build/grade_compact/`, selected by `GRADE=130` or `GRADE=compact` on
make's command line; without it make builds release 1.0 exactly as
before. `REVISION=2` selects revision 2 of the compact derivative, which
builds into `build/compact_r2/` from the derivative's routed layout;
`make REVISION=2 signoff` runs its part alone. `REVISION=3` selects
revision 3, which builds into `build/compact_r3/` from synthesis to GDS,
and `make REVISION=3 signoff` runs its part alone. `make views`, `make eco-views`, `make GRADE=130 views` and `make
GRADE=compact views` build the hand-off views alone. `make drc-extra` runs the DRC check with the
kit's extra rules on release 1.0's layouts (35 minutes) or, with
`GRADE=130` or `GRADE=compact`, on the grade's (42 minutes) or the
derivative's (35 minutes), and with `REVISION=2` or `REVISION=3` on
those revisions (about 75 minutes each beside other runs), `make
worst-paths` (with `GRADE=130` or `GRADE=compact` too) and `make eco-worst-paths` write the
worst-path tables from views already built, `make synth-units` the
cells by unit, and `make power-feeds` writes the power sources of the
sign-off configurations. `make equivalence-routed` and
`equivalence-routed-test` prove a built layout's routed netlist against
its RTL and check the proof on a planted fault (with `GRADE`, `ECO=1`
or `REVISION`, about 3 minutes), and `make release-mutants`, `make
REVISION=2 r2-mutants`, `make REVISION=3 r3-mutants`, `make REVISION=4
r4-mutants` and `make REVISION=4 r4-draw-mutants` run the tests of the
surviving mutants, and `make REVISION=3 r3-equiv-fifo` the proof of
revision 3's word FIFO against revision 2's. `make REVISION=4 signoff`
runs revision 4's ECO and its own checks, among them the reset crossing
query (`r4-reset-crossings`), the reset-assertion run
(`r4-reset-assertion`) and the window run (`r4-reset-window`), and
`make REVISION=4 drc-extra` the kit's extra DRC rules. `REVISION=5`
works in the same way on release 1.0's layout, with `R5_KIT=update` on
its kit-update layout and with `GRADE=130` on the grade's, each into a
folder of its own (`build/r5/change`, `build/r5/update`,
`build/grade_130/r5/change`), with the targets `r5-difference`,
`r5-changes`, `r5-eco`, `r5-gds`, `r5-views`, `r5-checks` (the crossing
query, reset-assertion and window runs among them), `r5-picture`, and
`r5-mutants` and `r5-draw-mutants` (run by hand). The test command
is `make ci` (CI runs it through `.ci/run`): model tests, unit benches,
sign-off's function groups on revision 5 (through `fulmar`), the frozen
RTL's design and bench checks, the reset check, and revisions 2's, 3's
and 4's patched sources with their design and bench checks and revision
4's crossing query on the synthesized netlists, beside the flow of
release 1.0, of the grade and of the compact derivative through
placement with the early sign-off run, the floorplan check and the
equivalence proof, revision 5's crossing query on its synthesized
netlist against release 1.0's, and the derivatives' read-register
checks; the grade and the derivative run side by side once release
1.0's routed layout is built, since it gives them their pins. Its 21
steps passed in a clean clone of 40a7840 with an empty HOME in 9 min
33 s; the commits after it change only the README and the run records.
`tests/pyramid/run.sh` runs the full-pyramid simulation, which fails on
the throughput target (Open).

The project needs the sign-off command `signoff` (configured in
`signoff/`), the IHP SG13G2 kit, OpenROAD, KLayout, Magic, Netgen,
Verilator and ImageMagick as installed, and the synthesis, layout,
simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which gives their versions and the
tool behind each step.

## Release 1.0

Release 1.0 is the implementation of commit 64a79fc with the RTL frozen
at e011a2b, on which the release run R17 ran. Later commits build its
two layouts bit for bit the same (R20). It delivers the block at
115 MHz for the IHP SG13G2 kit as installed and for its update, each
with its GDS, abstract LEF, Liberty and SPEF at three corners, routed
netlist and the SDC of both modes (built by make, not committed), and
the integration notes. Both printed SIGNOFF PASS in `make signoff` and
with `--release` at that commit. Neither is signed off, since both miss
the full pyramid's throughput target (Status). Release 1.6 replaces it, since it keeps
the reset hazard listed under Status.

## Release 1.1

Release 1.1 is the implementation of commit d559c9b, on which the
release run R20 ran, with the same RTL. It adds the 130 MHz grade
(`clk` 7.692 ns, `clk_cfg` 15.384 ns) on the kit update, built by `make
GRADE=130` with `fulmar_130` as its sign-off configuration, with its GDS, abstract LEF,
Liberty and SPEF at three corners, routed netlist and mode SDCs, and its
section of the integration notes (section 9). Its outline, ports, pins
and pin order are release 1.0's, checked against release 1.0's routed
layout. It printed SIGNOFF PASS in `make signoff` and with `--release`
at that commit. It is not signed off, since it misses the full pyramid's throughput
target (Status). Release 1.6 replaces it, since it keeps the reset hazard
listed under Status.

## Release 1.2

Release 1.2 is the implementation of commit df7f624, on which the
release run R25 ran, with the same RTL. It adds the compact derivative
(`clk` 8.696 ns, `clk_cfg` 17.392 ns) on the kit update, built by `make
GRADE=compact` with `fulmar_compact` as its sign-off configuration, with its GDS,
abstract LEF, Liberty and SPEF at three corners, routed netlist and mode
SDCs, and its sections of the specification (section 10) and the
integration notes (section 10). Its outline (2079.36 x 1493.10 um,
3,104,692 um2 against release 1.0's 3,851,173), pin places and LEF are
new; its ports stand on release 1.0's edges in release 1.0's order. It
carries 64 spare cell groups (704 cells) for metal-only changes, whose
use the integration notes describe. It prints SIGNOFF PASS in `make
signoff` and with `--release`, and the pending list was empty then. It is not signed off, since it misses the full pyramid's throughput
target (Status). What
stays open is listed under Status: metal density, the SRAMs' insides,
MAC product bits left to random cycles, and two surviving mutants; R31
has since proved the product bits and settled both mutants.

## Release 1.3

Release 1.3 is the implementation of commit 8121579, on which the
release run R28 ran. It is revision 2 of the compact derivative, built
by `make REVISION=2` with `fulmar_compact_r2` as its sign-off configuration: a
metal-only change of release 1.2's layout, in which `irq` also signals
`START_ERROR`, `FRAMING_ERROR` and `ABORTED`, and `ID` reads
`0x464D0002` (interface, section 3.2). Its RTL and bench are release
1.2's with the patches in `eco/r2`; releases 1.0 to 1.2 rebuild as
before. It delivers the GDS, the LEF (release 1.2's pins and outline),
Liberty and SPEF at three corners, the routed netlist, the SDC of both
modes, the change list (`eco/r2/changes.txt`) and its sections of the
specification (section 11) and the integration notes (section 11),
with the masks that change: Metal1 to Metal4 and Via1 to Via3. It
prints SIGNOFF PASS in `make signoff` and with `--release`, and the
pending list was empty then. It is not signed off, since it misses the full pyramid's throughput
target (Status). What stays open is listed under Status: metal
density, the SRAMs' insides, MAC product bits left to random cycles,
two surviving mutants, and the reset hazard that both revisions keep;
R31 has since proved the product bits and settled both mutants.

## Release 1.4

Release 1.4 is the implementation of commit 83d149b, on which the
release run R30 ran. It is revision 3 of the compact derivative, built
by `make REVISION=3` with `fulmar_compact_r3` as its sign-off configuration: revision 2's
function laid out anew on every layer, with 98 more clock gates in an
RTL patch (`eco/r3/rtl.patch`) and a clock tree of drive-2 leaves, at
34.07 mW of workload power against release 1.2's 59.21 mW and the
goal's 50.3 mW. Its outline, pins, pin order, ports, macro places and
spare groups are release 1.2's, and its LEF is release 1.2's but for the
pins' antenna figures; `ID` still reads `0x464D0002`. It delivers the
GDS, the LEF, Liberty and SPEF at three corners, the routed netlist, the
SDC of both modes, and its sections of the specification (section 12)
and the integration notes (section 12), which tell the two revisions
apart by their views. Releases 1.0 to 1.3 rebuild as before. It
prints SIGNOFF PASS in `make signoff` and with `--release` (R30), and
the pending list was empty then. It is not signed off, since it misses the full pyramid's throughput
target (Status).
What stays open is listed under Status.

## Release 1.5

Release 1.5 is the implementation of commit 28324e2, on which the
release run R33 ran. It is revision 4 of the compact derivative, built
by `make REVISION=4` with `fulmar_compact_r4` as its sign-off configuration: revision 3
with reset synchronizers that take their pin as data and no reset views
(`eco/r4/rtl.patch`), made as an ECO on release 1.4's routed layout by
`eco/eco_change.tcl` with the change list `eco/r4/changes.txt`. `ID` reads
`0x464D0003`. Each reset now asserts and releases its domain just after
an edge of its own clock, so both clocks must run, and `scan_en` must
be low, while a reset is held (specification, section 13; integration
notes, section 13). Its outline, pins, pin order, macro places and LEF
are release 1.4's, and its placement is release 1.4's less four flops.
It delivers the GDS, the LEF, Liberty and SPEF at three corners, the
routed netlist, the SDC of both modes, the crossing list
(`signoff/reset_crossings_compact_r4.toml`) and its sections of the
specification and the integration notes. Releases 1.0 to 1.4 rebuild
bit for bit. It prints SIGNOFF PASS in `make signoff` and with
`--release` (R33). It is not signed off, since it misses the full pyramid's throughput
target (Status). It replaces releases 1.2 to 1.4.

## Release 1.6

Release 1.6 is revision 5, at commit b68a28e, on which the release run
R36 ran: release 1.0's block and
its 130 MHz grade with the reset synchronizers of revision 4, made as an
ECO on each of the three routed layouts of releases 1.0 and 1.1 and
judged under their sign-off configurations, `fulmar`, `fulmar_eco` and
`fulmar_130` (R35). Its RTL is the frozen RTL with `eco/r5/rtl.patch`,
its bench the locked bench with `eco/r5/bench.patch`, and its change
lists are `eco/r5/changes_current.txt`, `changes_update.txt` and
`changes_130.txt`. `ID` reads `0x464D0005` and `irq` keeps release
1.0's rule. Each reset asserts and releases its domain just after an
edge of its own clock, so both clocks must run, and `scan_en` must be
low, while a reset is held (specification, sections 13 and 14;
integration notes, section 14). The outline, pins, pin order, macro
places and LEF geometry of each form are those of the layout it is made
on, whose placement it keeps less four flops and with one new cell. It
delivers for each form the GDS, the LEF, Liberty and SPEF at three
corners, the routed netlist and the SDC of both modes (built by make),
and its sections of the specification and the integration notes. It
replaces releases 1.0 and 1.1. It prints SIGNOFF PASS in its `make
REVISION=5 signoff` targets and with `--release` (R36). It is not signed off, since it misses the full pyramid's throughput
target (Status). Later
commits build its layouts bit for bit the same (R36).

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and behavioural models of two kit cells |
| `model/` | reference model, its tests and the case generator |
| `tests/` | generated cases, unit benches, pyramid, scan and reset checks, mutant tests of each revision |
| `constraints/` | SDC of both modes |
| `flow/` | Tcl flow in OpenROAD commands, stage by stage, the views, and the settings of the 130 MHz grade and the compact derivative |
| `eco/` | kit-update derivation, ECO script and its check; `eco/r2/`: revision 2's patches, design file, logic difference and ECO scripts, and its change list; `eco/r3/`: revision 3's RTL patch and design file; `eco/r4/`: revision 4's patches, design file, expected difference, difference finder, change list generator and change list; `eco/r5/`: revision 5's patches, design file, expected difference and its three change lists; `eco/eco_change.tcl`: the ECO script of revisions 4 and 5, with new cells placed on fill sites; `eco/held_route.tcl`: the route of touched nets with the others held |
| `tools/` | tool commands, synthesis script, versions |
| `scripts/` | CI driver, floorplan, clock, view, read-register, spare-cell and SRAM clock checks, reset crossing query, reset-assertion and window runs, corner rules, congestion map, clock power, power by part |
| `signoff/` | sign-off configurations, locked limits, the reset crossing list of revisions 4 and 5, the pending list |
| `runs/` | table and records of the runs |
