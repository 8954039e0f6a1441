# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec after detailed placement](doc/images/mbrec_placed.png)

The block is **not signed off**. It is placed at the target clock; clock tree,
routing and the full sign-off are still to come.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, OCV | 7.299 ns | WNS -0.098 ns after placement, ideal clocks | r02, 4bea27b |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 301 | bench `test=workload`, 4bea27b |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 354 | bench `test=bipred8`, 4bea27b |
| Intra turnaround | at most 5 cycles | not yet measured at the top | |
| Slack into the threshold index | at least 2.5 ns | 2.976 ns after placement | r02, 4bea27b |
| Size | about 31,000 cells (estimate) | 66,808 synthesized, 76,781 placed | r01, r02, 4bea27b |
| Outline | 1.6:1, 52% starting utilization | 2470 x 1546 um, 51.9% | r02, 4bea27b |
| Hold, ring clock, scan shift, port budgets | see the limits | not yet timed with a clock tree | |
| Static IR drop | 3% per rail | not yet run | |

Run records are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan
check, the equivalence proof of the placed netlist against the RTL, and the
sign-off command's early constraint check on the placed DEF. Other targets:
`make synth`, `make floorplan`, `make place`, `make picture`.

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
| `flow/` | layout stages and settings |
| `tools/` | tool command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, review |
| `runs/` | run table and records |
