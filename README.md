# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed](doc/images/mbrec_routed.png)

Both revisions are **signed off** at their targets. The base revision gave
SIGNOFF PASS on the routed layout of run r04, in both modes at every corner.
The ECO revision, which adds the picture-level deblocking offsets, is a script
on that routed database (run r05): 142 cells added, none moved, macros, pins,
grid and clock tree unchanged. Its layout is proved equal to the changed RTL
and gave SIGNOFF PASS at the same targets. The project's own checks passed on
both, except the intra turnaround, which the ECO does not touch and which ran
on the base only. Two items of the specification stay open in
[signoff/pending](signoff/pending): the global router still reports 25 tracks
of overflow on the base layout (detailed routing clears them), and the design
has about 81,000 cells against the estimate of 31,000. The RTL was frozen at
commit 10cf3f1 and has changed since only for two faults of the second design
review (DR-11 and DR-13). The ECO's RTL and bench changes are patches in
[eco/](eco/), applied by make to a copy, so the frozen sources stay as they
are.

## Targets and results

Figures of the base layout come from run r04 (RTL and flow of commit
834acb4), and those of the ECO revision from run r05 (patches and scripts of
commit 00a8da5 on the r04 database). Bench figures come from each run's
sign-off bench.

| Target | Limit | Base (r04) | ECO (r05) |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.170 ns slack (sign-off, func) | +0.172 ns |
| Hold, every corner and mode | 0 ns | +0.070 ns slack (sign-off, func, fast) | +0.070 ns |
| Ring clock and scan shift | 20 ns | met (sign-off slack check, both modes) | met |
| Port budgets and port register skew | the limits' budgets | met (sign-off sdc and clocks checks) | met |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.420 ns (flow, slow, routed) | 0.271 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 142 added, 0 moved (sign-off frozen and goals) |
| Static IR drop | 3% per rail | 0.22% VDD, 0.13% VSS (sign-off) | 0.22%, 0.13% |
| Outline | 1.6:1, 52% starting utilization | 2461.92 x 1538.46 um, 51.9% at the floorplan, 59.8% routed | unchanged, 59.8% |
| Size | about 31,000 cells (estimate) | 66,820 synthesized, 81,092 routed (missed, see r01) | 66,837, 81,211 |
| DRC, main and extra rules | no marker | no marker (sign-off; density not checked) | no marker |
| LVS, routing, antennas | clean | clean (sign-off) | clean |
| Equivalence with the RTL | proved | sign-off equiv and rtl | sign-off equiv and rtl, and `make eco-equiv` |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |

Run records are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan
check, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early constraint check on the placed DEF, and the ECO
revision's bench on its patched sources. It takes about ten minutes.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to that stage; each stage keeps its database in `build/mbrec` |
| `make tests` | own checks: intra turnaround, four-state reset, scan shift through every chain and one capture |
| `make views` | hand-off views: netlist, SDC, LEF, SPEF and Liberty per corner |
| `make eco`, `eco-equiv`, `eco-tests`, `eco-views` | the ECO revision: patch of the routed base database to GDS, its equivalence proof against the changed RTL, own checks, hand-off views (all in `build/mbrec/eco`) |
| `make signoff` | a clean rebuild to GDS, the whole sign-off of both revisions and the own checks |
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
| `flow/` | layout stages and settings, the frozen outline, the ECO stage, hand-off views |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tools/` | tool command lines, the synthesis script and hooks |
| `scripts/` | measurement and check scripts, the GDS merge, the ECO's comparison of the two netlists |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, clocking, review |
| `runs/` | run table and records |
