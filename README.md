# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed: macros outlined, cells coloured by unit](doc/images/mbrec_routed.png)

*The routed layout of run r06, drawn by `make picture` without wires and
supply grid. The ten SRAM macros are labelled with their wrapper instances,
and the cells are coloured by unit. Only flops, ties and clock gates keep
their unit in their name, so every other cell is drawn in the unit of the
nearest named cell on its nets. The clock tree is grey.*

## Targets and results

All figures are from run r06. Sign-off figures are the command's own, and
the others come from the project's scripts named beside them.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.170 ns slack (func) | +0.172 ns |
| Hold, every corner and mode | 0 ns | +0.070 ns slack (func, fast) | +0.070 ns |
| Ring clock and scan shift | 20 ns | met (slack check, both modes; scan setup +6.543 ns) | met |
| Port budgets and port register skew | the limits' budgets | met (sdc and clocks checks) | met |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.420 ns (flow, slow, routed) | 0.271 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 142 added, 0 moved (frozen and goals checks) |
| Static IR drop | 3% per rail | 0.22% VDD, 0.13% VSS | 0.22%, 0.13% |
| Outline | 1.6:1, 52% starting utilization, frozen | 2461.92 x 1538.46 um (goal met), 52.0% at the floorplan, 59.8% routed | unchanged, 59.8% |
| Size | about 31,000 cells (estimate) | 66,820 synthesized, 81,092 routed (missed, see Release 1.0) | 66,837, 81,211 |
| DRC, main and extra rules | no marker | no marker (density not checked) | no marker |
| LVS, routing, antennas | clean | clean | clean |
| Equivalence with the RTL | proved | equiv and rtl checks | equiv and rtl checks, and `make eco-equiv` |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |

Run records are in [runs/](runs/runs.rst).

## Release 1.0

Release 1.0 is commit 798305b. Both revisions are **signed off** at
their targets. The base revision filters with zero deblocking offsets. The
ECO revision adds the picture-level offsets as a script on the base
revision's routed database, with 142 cells added and none moved, and macros,
pins, grid and clock tree unchanged. The RTL was frozen at commit 10cf3f1
and has changed since only for two faults of the second design review (DR-11
and DR-13). The ECO's RTL and bench changes are patches in [eco/](eco/),
applied by make to a copy, so the frozen sources stay as they are.

The figures come from run r06 ([record](runs/r06_release.rst)). A
`make signoff` on a clean checkout of commit 4f56755 rebuilt both revisions
to GDS, ran the whole sign-off of each (SIGNOFF PASS for both), the project's
own checks (all passed) and the ECO's equivalence proof (passed).
`make release` then ran both revisions again at the sign-off command's
release bars, which compare every figure with the record, and both gave
SIGNOFF PASS again. Later commits up to the release change only the hand-off
packages, the layout picture and the documents, and rebuild no stage of the
flow. The packages of both revisions were built from r06's databases at the
release commit and read back (see [integration notes](doc/integration.rst)).

Open at this release, each with its figure and cause:

- `global_route_overflow` in [signoff/pending](signoff/pending): the global
  router ends on 25 tracks of overflow on the spine's east edge beside the
  pin edges of `u_line_y0`, `u_line_y1` and `u_win1`. Every such edge has
  free tracks, and detailed routing clears them with no violation. Three
  attempts are recorded, and the one that removed it cost 0.2 ns of setup.
- `cells_estimate` in the same file: 66,820 cells synthesized and 81,092
  routed, against the first estimate of about 31,000. Flops are half of the
  cell area, and the lane count moves the total by less than 2%
  (specification, section Size). The sign-off size bar is met.
- Four mutants of the sign-off draw survive. Applied by hand, none changes a
  port transfer that the interface defines (bench notes, surviving mutants).
- DRC does not check density, and the SRAM macros are black boxes to DRC and
  LVS. The package's timing reports use the flow's extraction, not
  sign-off's.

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
| `make views` | the base revision's hand-off package in `build/mbrec/views`, read back file by file (`RUN=` names the run in its manifest) |
| `make check-views` | the read-back alone, on a package as it stands |
| `make eco`, `eco-equiv`, `eco-tests`, `eco-views` | the ECO revision: patch of the routed base database to GDS, its equivalence proof against the changed RTL, own checks, hand-off package (all in `build/mbrec/eco`) |
| `make signoff` | a clean rebuild of both revisions to GDS, their whole sign-off side by side, the own checks and the ECO's proof; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | both revisions at the release bars, on the layouts that `make signoff` built and checksummed |
| `make clocks`, `congestion`, `picture` | clock-tree figures, channel usage, layout pictures |

### Rebuilding a release

`make final` builds the base revision to GDS, and `make eco` patches its
routed database into the ECO revision, so the ECO revision always rebuilds
from the base. A release is rebuilt from a clean checkout, with `build/`
pointing at a folder with about 15 GB free:

    make signoff SIGNOFF_FLAGS=--record
    make release
    make views RUN=r06
    make eco-views RUN=r06

In r06 on 15 cores and 47 GB, the build of both revisions to GDS took 6 min
47 s, the two sign-off runs side by side 2 h 18 min (DRC with the kit's extra
rules ends last), the own checks and the ECO's proof 2.5 min, and
`make release` 35 minutes a revision. The packages took 3 min 25 s (base) and 3 min 40 s (ECO
revision), their read-back included. Two sign-off runs
side by side need up to about 35 GB. The stages repeat exactly at the pinned
`THREADS` of 8, which is an input of every stage, so the sign-off runs take
their own `SIGNOFF_THREADS`.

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
