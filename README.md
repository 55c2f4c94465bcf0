# Fulmar-ODE

Fulmar-ODE is a sliding-window object detection engine for a low-cost
automotive camera SoC with two 30 fps cameras. It is one flat hard block,
`fulmar`, on IHP SG13G2 at 115 MHz: a scaler that builds an eight-level
pyramid from a 1024 x 512 luma frame, a channel unit that sums 4 x 4-pixel
cells of eight channels, a 6 x 6-cell window array with four select ports,
an early cascade of 64 stumps and a late cascade of four MAC units, with
ten SRAM macros, an AXI4-Lite control port and a detection stream.

![Routed layout](runs/fulmar_routed.png)

The routed block (run R06, commit e011a2b): 2315.5 x 1663.2 um, ten
macros, 68,935 placed cells. The picture is made by `make runs-picture`.

## Targets and results

Figures are from the runs named, on the design of the commit given; the
run records are in [runs/](runs/runs.rst). Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% uncertainty, hold also at the fast
corner, with extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R10, 8336a4e |
| Setup slack, every mode and corner | >= 0 | +0.710 ns (func, slow) | R10, e011a2b |
| Hold slack, every mode and corner | >= 0 | +0.114 ns (func, fast) | R10, e011a2b |
| Clock insertion, `clk` / `clk_cfg` | <= 3.0 ns | 1.738 / 1.568 ns | R06, e011a2b |
| Clock skew, `clk` / `clk_cfg` | <= 0.6 ns | 0.258 / 0.016 ns | R06, e011a2b |
| Static IR drop, each rail | <= 3% | 0.085% | R09, e011a2b |
| DRC, LVS, router violations | 0 | 0, clean, 0 | R09, e011a2b |
| `window_cycles` | <= 16 | 16 | R09, bench workload |
| `decision_latency` | <= 21 | 17 | R09, bench workload |
| Full pyramid, two-camera budget | <= 1,916,667 cycles | 1,688,608 (88.1%) | R04, e011a2b |
| Size (planned 32,000; ceiling 64,000) | <= 96,000 synthesized | 57,361 (54,043 logic) | R09, e011a2b |
| Starting utilization | 52% | 52.0% at synthesis, 58.6% routed | R09, e011a2b |
| Scan chains | 8, balanced | 8 x 1,250 flops | R09, `make scan-sim` |
| Coverage, lines / branches | >= 90% | 99.7% / 99.4% | R08b, fb3c1b8 |
| Mutants, all / control | >= 85% / 70% | 96.7% / 90% | R08b, fb3c1b8 |
| Kit update: sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | R12, e83c29a |
| Kit update: banned instances | 0 | 12,420 before, 0 after the ECO | R11, e83c29a |
| Kit update: setup / hold at +10% wire capacitance | >= 0 | +0.693 / +0.110 ns | R12, e83c29a |

`STUMP_UNITS` is 4. The first synthesis gave 57,141 cells (53,862 logic
cells), 1.8 times the planned 32,000 instances; 4 is nearer than 5, and 3
misses the frame budget (R01).

## Status

Closed:
- specification, interface, reference model and the generated bench cases;
- RTL of every unit at full size, and the self-checking testbench with twelve
  runs, all passing in sign-off's bench check;
- constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  (eight chains with lockup latches), placement, clock trees, routing, GDS and
  the hand-off views (`make views`) and the kit-update ECO (`make eco`);
- every check of the sign-off command (R10);
- the project's own checks: scan shift simulation, four-state reset check,
  insertion and skew, floorplan and scan rules, each with a planted fault that
  it is seen to fail on.

RTL freeze is declared at commit e011a2b, the last change of `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test. The
outline that 52% utilization gives at 1.4:1 is a core of 2295.36 x 1640.52
um and a die of 2315.52 x 1663.20 um (die_area_um2 3,851,173), derived in
the specification, section 8.1.

The block is **signed off on the current kit**: the whole run R10 (commit
8336a4e, RTL e011a2b) printed `SIGNOFF PASS fulmar: 30 passed`, with the
project's own checks passing beside it. The **kit-update ECO is signed
off** too: `make eco` swapped all 12,420 banned instances on the frozen
routed layout and repaired it at the raised capacitance, and R12 printed
`SIGNOFF PASS fulmar_eco: 31 passed`, with outline, ports, pins, pin order
and macros unchanged.

Open:
- `make signoff` has not yet been run end to end in one go from a clean
  checkout with the ECO included; R10 and R12 are its two halves, run on the
  same build;
- DRC ran the kit's main rules; its extra rules and density were not run
  (R10, R12);
- the block has no hardened partition, so flat timing across a hierarchy does
  not apply: every register is timed in the one flat sign-off run;
- the hand-off views hold one SDC (the flow's, with both modes' ports free)
  rather than one per mode, and their Liberty keeps the port driving cell in
  its arcs.

Known weaknesses:
- the block has 1.8 times the planned 32,000 instances (R01), within the
  locked ceiling; the four 288-entry select ports are the largest part;
- mutant 3 (a saturation constant of a performance counter) survives; it
  changes a value that no input leads the design to read (R08b);
- in a two-state simulation that starts with the reset synchronizers at 0,
  flops behind a closed clock gate see no reset edge, so the bench holds
  `scan_en` high during its start-up reset (R08b); the hardware resets them
  by level;
- the `rtl` check leaves 72 MAC product bits to 20,000 random cycles (R10).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`): the model's
tests, the unit benches, sign-off's lock, design, bench, coverage and mutant
groups, the four-state reset check, and the flow through placement with the
early sign-off run, the floorplan check and the equivalence proof. It ends
with a pass count.

`make gds` builds the layout from a clean checkout; `make signoff` rebuilds it
to GDS and runs the sign-off command and the project's own checks.
`tests/pyramid/run.sh` runs the full-pyramid simulation outside the sign-off
bench. Build results go to `build/`, which may be a link to a cache folder.

The project needs the sign-off command `signoff` (configured in `signoff/`)
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which gives their versions and the tool
behind each step, with OpenROAD, KLayout, Magic, Netgen, Verilator and the
IHP SG13G2 kit as installed.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and behavioural models of two kit cells |
| `model/` | reference model, its tests and the case generator |
| `tests/` | generated cases, unit benches, pyramid, scan and reset checks |
| `constraints/` | SDC of both modes |
| `flow/` | Tcl flow in OpenROAD commands, stage by stage |
| `tools/` | tool commands, synthesis script, versions |
| `scripts/` | CI driver, floorplan check, clock report |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table and records of the runs |
