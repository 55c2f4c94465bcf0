# Fulmar-ODE

Fulmar-ODE is a sliding-window object detection engine for a low-cost
automotive camera SoC with two 30 fps cameras. It is one flat hard block,
`fulmar`, on IHP SG13G2 at 115 MHz: a scaler that builds an eight-level
pyramid from a 1024 x 512 luma frame, a channel unit that sums 4 x 4-pixel
cells of eight channels, a 6 x 6-cell window array with four select ports,
an early cascade of 64 stumps and a late cascade of four MAC units, with
ten SRAM macros, an AXI4-Lite control port and a detection stream.

![Routed layout](runs/fulmar_routed.png)

The routed block: 2315.5 x 1663.2 um, ten macros, 68,935 placed cells
(run R17). The picture is made by `make runs-picture`.

## Targets and results

Release 1.0 is delivered for two kit releases: the IHP SG13G2 kit as
installed, and its update, which bans seven cells and adds 10% to the
wire capacitance of Metal1 to Metal5 (specification, section 7). Unless
another run is named, every figure is from run R17, one `make signoff`
from a clean checkout of commit 64a79fc followed by `signoff run
--release` on both configurations. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 3% uncertainty, hold at the fast corner, with
extracted parasitics. The run records are in [runs/](runs/runs.rst).

| Target | Limit | Current kit | Kit update |
|---|---|---|---|
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS, 30 checks | PASS, 32 checks |
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS |
| Setup slack, every mode and corner | >= 0 | +0.710 ns | +0.693 ns |
| Hold slack, every mode and corner | >= 0 | +0.114 ns | +0.110 ns |
| Clock insertion, `clk` / `clk_cfg`, slow | <= 3.0 ns | 1.779 / 1.575 ns | 1.818 / 1.592 ns |
| Clock skew, `clk` / `clk_cfg`, slow | <= 0.6 ns | 0.256 / 0.015 ns | 0.258 / 0.016 ns |
| Static IR drop, worse rail | <= 3% | 0.085% (VSS) | 0.083% (VSS) |
| DRC markers, LVS, router violations | 0 | 0, clean, 0 | 0, clean, 0 |
| DRC markers with the kit's extra rules, R15 | 0 | 0 | 0 |
| Banned cells of the kit update | 0 after the ECO | 12,420 | 0 |
| Power, workload at typical | reported | 59.5 mW | 60.1 mW |
| Utilization, synthesized / routed | 52% at synthesis | 52.0% / 58.6% | 52.0% / 59.2% |
| Die area (outline frozen with the RTL) | <= 3,851,173 um2 | 3,851,173 um2 | 3,851,173 um2 |
| Scan chains, flush on the routed netlist | 8, balanced | 8 x 1,250 flops | 8 x 1,250 flops |
| Hand-off views read back | every item | pass | pass |
| `window_cycles` | <= 16 | 16 | 16 |
| `decision_latency` | <= 21 | 17 | 17 |
| Coverage, lines / branches | >= 90% | 99.7% / 99.4% | 99.7% / 99.4% |
| Mutants, all / control | >= 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 |
| Synthesized cells (planned 57,141, R01) | <= 96,000 | 57,361 | 57,361 |
| Full pyramid, two-camera budget | <= 1,916,667 cycles | 1,688,608 (88.1%), R04 | same RTL |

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

The block is **signed off for both kit releases** (R17, commit 64a79fc):
one `make signoff` from a clean checkout rebuilt synthesis through GDS,
the kit-update ECO and its GDS, ran every project check with its planted
faults, built and read back both releases' views, and printed
`SIGNOFF PASS fulmar` and `SIGNOFF PASS fulmar_eco`; `signoff run
--release` then passed on both configurations. The pending list
(`signoff/pending`) is empty.

Closed:
- specification, interface, reference model and generated bench cases;
- RTL at full size (frozen at commit e011a2b), the self-checking testbench
  with twelve runs, coverage and mutants;
- constraints of both modes, synthesis, floorplan, power grid, scan with
  lockup latches, placement, clock trees, routing, fill and GDS;
- the kit-update ECO on the frozen routed layout (`make eco`), with the
  outline, pins and macros unchanged;
- the project's own checks on both releases: clock insertion and skew at
  three corners, floorplan and scan rules, scan flush of the routed
  netlist, four-state reset check, ECO ban and macro check, and the
  views' read-back, each seen to fail on planted faults;
- hand-off views of both releases and the integration notes
  ([doc/integration.rst](doc/integration.rst)).

Open:
- metal density is not checked. The block has no metal fill of its own,
  so density stays with the chip, which fills. The kit's extra DRC rules,
  which a release of this size leaves out, were run once on both layouts
  with `make drc-extra` and found nothing (R15);
- the SRAMs are black boxes in DRC and LVS, as the sign-off command takes
  the kit's macros;
- the `rtl` check leaves 72 MAC product bits to 20,000 random cycles
  rather than a full proof.

Margin. By sign-off, the worst setup path of both releases is the read
of cell store bank C1, from the macro's data output (`A_DOUT[38]`) to its
read register, at +0.710 ns (current kit) and +0.693 ns (kit update). The
macro's access time takes 6.8 of the 8.7 ns, and the rest is wire to a
register placed beyond the next bank. Close behind come the paths from
the weight store's read registers through a select port to the stump
units' leaf registers, about 1.3 mm of wire through 23 to 28 stages.
With the hand-off views' parasitics they come out 8 to 9 ps below the
cell store read (R14). Hold is
closest at the SRAMs' input latches (+0.114 ns), and in the update at
the AXI4-Lite write data inputs (+0.110 ns). A period 10% shorter would
fail 17 endpoints of the current kit and 29 of the update, all in these
two classes; R14 gives the paths and what would be tried first.

Known weaknesses:
- mutant 3 (a saturation constant of a performance counter) survives; it
  changes a value that no input leads the design to read (R08b);
- control mutant 91 survives. It inverts the next state of a pipeline
  register that is read only every fourth cycle and toggles in between,
  so by reasoning it is equivalent; the sign-off command counts it as a
  survivor, and no proof of it is kept (R08c);
- in a two-state simulation that starts with the reset synchronizers at
  0, flops behind a closed clock gate see no reset edge, so the bench
  holds `scan_en` high during its start-up reset; the hardware resets
  them by level.

## Rebuilding

`make signoff` from a clean checkout rebuilds everything and runs every
check (R17: 32 minutes on 15 cores and 48 GB, at most 18 GiB in use;
8 threads a tool, set by `THREADS`). `build/` may be a link to a cache
folder. `make views` and `make eco-views` build the hand-off views alone.
`make drc-extra` runs the DRC check with the kit's extra rules on both
layouts (35 minutes), `make worst-paths` and `make eco-worst-paths` write
the worst-path tables from views already built, `make synth-units` the cells by unit, and `make
power-feeds` writes the power sources of the sign-off configurations.
The test command is `make ci` (CI runs it through `.ci/run`): model
tests, unit benches, sign-off's function groups, the reset check, and the
flow through placement with the early sign-off run, the floorplan check
and the equivalence proof, in about 5 minutes. `tests/pyramid/run.sh`
runs the full-pyramid simulation.

The project needs the sign-off command `signoff` (configured in
`signoff/`), the IHP SG13G2 kit, OpenROAD, KLayout, Magic, Netgen and
Verilator as installed, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which
gives their versions and the tool behind each step.

## Release 1.0

Tag `v1.0` holds the RTL frozen at e011a2b and the implementation of
commit 64a79fc, on which the release run R17 ran; later commits up to the
tag change only documents and run records. It delivers the block for the
IHP SG13G2 kit as installed and for its update, each with its GDS,
abstract LEF, Liberty and SPEF at three corners, routed netlist and the
SDC of both modes (built by make, not committed), and the integration
notes. Both releases print SIGNOFF PASS in `make signoff` and with
`--release`, and the pending list is empty. What stays open is listed
under Status: metal density, which the chip checks after its fill, the
SRAMs' insides, 72 MAC product bits left to random cycles, and two
surviving mutants.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and behavioural models of two kit cells |
| `model/` | reference model, its tests and the case generator |
| `tests/` | generated cases, unit benches, pyramid, scan and reset checks |
| `constraints/` | SDC of both modes |
| `flow/` | Tcl flow in OpenROAD commands, stage by stage, and the views |
| `eco/` | kit-update derivation, ECO script and its check |
| `tools/` | tool commands, synthesis script, versions |
| `scripts/` | CI driver, floorplan, clock and view checks, corner rules |
| `signoff/` | sign-off configurations, locked limits |
| `runs/` | table and records of the runs |
