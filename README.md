# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed](doc/images/mbrec_routed.png)

The block is **signed off** at its targets: the whole sign-off gave SIGNOFF
PASS on the routed layout of run r04, in both modes at every corner, and the
project's own checks passed on it. Two items of the specification stay open
in [signoff/pending](signoff/pending): the global router still reports 25
tracks of overflow (detailed routing clears them), and the design has about
81,000 cells against the estimate of 31,000. The RTL was frozen at commit
10cf3f1 and has changed since only for two faults of the second design review
(DR-11 and DR-13). The outline is unchanged. The ECO revision has not been
built.

## Targets and results

Figures of the routed layout come from run r04 (RTL and flow of commit
834acb4), and the bench figures from the sign-off bench of that commit.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.170 ns slack (sign-off, func) |
| Hold, every corner and mode | 0 ns | +0.070 ns slack (sign-off, func, fast) |
| Ring clock and scan shift | 20 ns | met (sign-off, slack check passes in both modes) |
| Port budgets and port register skew | the limits' budgets | met (sign-off sdc and clocks checks) |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) |
| Slack into the threshold index registers | at least 2.5 ns | 3.420 ns (flow, slow corner, routed) |
| Static IR drop | 3% per rail | 0.22% on VDD, 0.13% on VSS (sign-off) |
| Outline | 1.6:1, 52% starting utilization | 2461.92 x 1538.46 um, 51.9% at the floorplan, 59.8% routed |
| Size | about 31,000 cells (estimate) | 66,820 synthesized, 81,092 routed (missed, see r01) |
| DRC, main and extra rules | no marker | no marker (sign-off; density not checked) |
| LVS, routing, antennas | clean | clean (sign-off) |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, reset nets held through capture, 0 unknowns (`make tests`) |

Run records are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan
check, the equivalence proof of the placed netlist against the RTL, and the
sign-off command's early constraint check on the placed DEF. It takes about
eight minutes.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to that stage; each stage keeps its database in `build/mbrec` |
| `make tests` | own checks: intra turnaround, four-state reset, scan shift through every chain and one capture |
| `make views` | hand-off views: netlist, SDC, LEF, SPEF and Liberty per corner |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the own checks |
| `make clocks`, `congestion`, `picture` | clock-tree figures, channel usage, layout picture |

The design is flat, one level, so there is no flat-timing script across
levels.

Needed on the machine:

- `signoff`, the sign-off command, which judges every build;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions;
- OpenROAD, Yosys, Verilator and KLayout;
- the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow's IHP platform
  under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | own checks: intra turnaround, four-state reset, scan shift |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout stages and settings, the frozen outline, hand-off views |
| `tools/` | tool command lines, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, clocking, review |
| `runs/` | run table and records |
