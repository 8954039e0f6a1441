# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed](doc/images/mbrec_routed.png)

The block is **not signed off**. It is routed to GDS, and the whole sign-off
has run on it in both modes. Every check passed but one: the exceptions check
failed on line numbers because the SDC was edited while that run read it,
and it passed in a second run on the same layout with the file unchanged. A
whole run on an unchanged tree is still owed. Other open items stand in
[signoff/pending](signoff/pending). The RTL is frozen at commit 10cf3f1, and
the outline with it. Later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

Figures of the routed layout come from run r03 (RTL of commit 10cf3f1, flow of
commit ecd3885); the bench figures from the sign-off bench at commit 10cf3f1.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.093 ns slack (sign-off, func) |
| Hold, every corner and mode | 0 ns | +0.059 ns slack (sign-off, func, fast) |
| Ring clock and scan shift | 20 ns | met (sign-off, slack check passes in both modes) |
| Port budgets and port register skew | the limits' budgets | met (sign-off sdc and clocks checks) |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 301 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 354 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) |
| Slack into the threshold index registers | at least 2.5 ns | 3.421 ns (flow, slow corner) |
| Static IR drop | 3% per rail | 0.10% on VDD and VSS (sign-off) |
| Outline | 1.6:1, 52% starting utilization | 2461.92 x 1538.46 um, 51.9% at the floorplan, 59.95% routed |
| Size | about 31,000 cells (estimate) | 66,660 synthesized at the frozen RTL, 81,518 routed (missed, see r01) |
| DRC, main and extra rules | no marker | no marker (sign-off, r03) |
| LVS, routing, antennas | clean | clean (sign-off) |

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
| `make tests` | own checks: intra turnaround, four-state reset, scan shift through every chain |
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
