# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed: macros outlined, cells coloured by unit](doc/images/mbrec_routed.png)

*The routed base layout of run r08, which run r09 (release 1.0.2) rebuilt
bit for bit, drawn by `make picture` without wires and supply grid. The ten
SRAM macros are labelled with their wrapper instances, and the cells are
coloured by unit. Only flops, ties and clock gates keep their unit in their
name, so every other cell is drawn in the unit of the nearest named cell on
its nets. The clock tree is grey.*

## Targets and results

All figures are from run r09, the run of release 1.0.2. Sign-off figures are
the command's own, and the others come from the project's scripts named
beside them.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.156 ns slack (func) | +0.160 ns |
| Hold, every corner and mode | 0 ns | +0.064 ns slack (func, fast) | +0.064 ns |
| Ring clock and scan shift | 20 ns | met (slack check, both modes; scan setup +7.046 ns) | met |
| Port budgets and port register skew | the limits' budgets | met (sdc and clocks checks) | met |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.133 ns (flow, slow, routed) | 0.358 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 146 added, 0 moved (frozen and goals checks) |
| Static IR drop | 3% per rail | 0.07% VDD, 0.08% VSS | 0.07%, 0.08% |
| Outline | 1.6:1, 52% starting utilization, frozen | 2461.92 x 1538.46 um (goal met); core inset 7.2 um west and east, 3.78 um north and south; 52.5% of the core at the floorplan, 60.2% routed | unchanged, 60.3% |
| Every shape inside the outline | nothing outside the die | 0 of 3,174,022 DEF, 716 abstract and 63,601,400 GDS shapes outside (`make tests`) | 0 (`make eco-tests`) |
| Size | about 31,000 cells (estimate) | 66,820 synthesized, 80,647 routed (missed, see below) | 66,837, 80,770 |
| DRC, main and extra rules | no marker | no marker (density not checked) | no marker |
| LVS, routing, antennas | clean | clean | clean |
| Equivalence with the RTL | proved | equiv and rtl checks | equiv and rtl checks, and `make eco-equiv` |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |
| Hand-off package | reads back in full | every driven net loaded, routed and annotated (`make tests`); package read back (`make views`) | the same (`make eco-tests`, `make eco-views`) |

Run records are in [runs/](runs/runs.rst).

## Work towards release 1.1

The main branch after release 1.0.2 gates the clocks of the register banks
that 1.0.2 held through multiplexers, for power and area
([record r10](runs/r10_gated_banks.rst)). The function, ports and cycle counts
are those of 1.0.2, and the locked testbench passes unchanged. On the working
build of run r10 the synthesized design has 55,672 cells and 821 clock gates,
and a trial of the whole sign-off on a clean checkout of 904abc7 passed both
revisions, the base at 58.5 mW at the workload's activity against r09's
85.7 mW. Two flow changes followed that trial (FIRM clock gates and the ECO's
reset join), so this state is **not signed off**: the figures of the table
above belong to release 1.0.2, and the sign-off run of 1.1 is still to come.

## Release 1.0.2

Release 1.0.2 is commit b4b576a, with its figures from run r09
([record](runs/r09_eco_package.rst)). Both revisions are **signed off** at
their targets, and both hand-off packages read back in full. The previous
release, 1.0.1, is commit 5f079f2 (run r08).

Release 1.0.1's ECO package failed its read-back. The ECO script moved the
scan input of `u_threshold.thr_beta[4]` to its last new flop and left
`hold24549`, the base's hold delay cell on that scan link, driving a net with
no load, no wire and no parasitics. This release changes only the ECO
revision and the checks:

- The ECO script inserts its ten flops after `hold24549`, so the cell keeps
  its load and the ECO removes nothing from the scan path. The base revision
  is unchanged, and its databases and DEF are bit for bit those of r08.
- A change of one scan net had moved the ECO's slack into the index
  registers from +0.199 to +0.003 ns. The placement was the same, but the
  patch's short nets in channel B detour to twice their span, and its setup
  repair ran on estimates that read those paths 0.66 to 0.86 ns high and
  stopped at a base path that it may not touch. It now bounds the index
  paths by the margin plus a 1.0 ns allowance while it runs (specification,
  section ECO revision). The index slack is +0.358 ns.
- A new own check, `layout-nets` in `make tests` and `make eco-tests`,
  finds every driven net with no load, wire or parasitics, with the
  procedures of the package's read-back. It fails on r08's ECO layout.
- The fall of the static drop from 0.22% to 0.07% on VDD between releases
  1.0 and 1.0.1 is traced. Release 1.0's north VDD rail lay on the die edge
  and had lost 14 of its 32 via stacks under the signal pins. The figure of
  1.0.1 and this release stands, and the floorplan check now holds every
  rail to a stack at each stripe of its net.

A `make signoff` on a clean checkout of commit 2a007d2 rebuilt both
revisions to GDS, ran the whole sign-off of each (SIGNOFF PASS for both), the
project's own checks (all passed, the net check included) and the ECO's
equivalence proof (passed). `make release` then ran both revisions at the
sign-off command's release bars, and both gave SIGNOFF PASS again. Later
commits up to the release change only the documents, the records and the
floorplan check, and rebuild no stage of the flow. The packages of both
revisions were built from r09's databases at the release commit and read
back in full, and the pending row of the ECO package was then removed.

Open at this release, each with its figure and cause:

- `global_route_overflow` in [signoff/pending](signoff/pending): the global
  router ends on 25 tracks of overflow on 20 gcell edges, 19 on 16 after the
  stage's repair, on the spine's east edge beside the pin edges of
  `u_line_y1`, `u_line_y0`, `u_work` and `u_win1`. Every such edge has free
  tracks, and detailed routing clears them with no violation.
- `cells_estimate` in the same file: 66,820 cells synthesized and 80,647
  routed, against the first estimate of about 31,000. Flops are half of the
  cell area, and the lane count moves the total by less than 2%
  (specification, section Size). The sign-off size bar is met.
- Four mutants of the sign-off draw survive, the same four as in 1.0.
  Applied by hand, none changes a port transfer that the interface defines
  (bench notes, surviving mutants).
- DRC does not check density. TopMetal1 covers 5.8% of the block, under the
  deck's minimum, and the block has no metal fill (design review, DR-18).
  The SRAM macros are black boxes to DRC and LVS. The package's timing
  reports use the flow's extraction, not sign-off's.
- The static drop assumes that the chip feeds each TopMetal1 stripe along
  its whole length. Strapped only at the north and south edges, the busiest
  stripe would add about 0.6% by hand estimate
  ([integration notes](doc/integration.rst)).

## Previous releases

Release 1.0.1 is commit 5f079f2 (run r08, [record](runs/r08_release.rst)).
It moved every shape of the layout inside the frozen outline: the core, rows
and macros stand one row inside the north and south edges and 15 sites
inside the west and east edges ([run record r07](runs/r07_outline.rst)), and
the own check `outline-shapes` holds the GDS, DEF and abstract to the die.
Against 1.0 the 90 west pins moved north by 0.42 to 3.36 um and the
TopMetal1 stripes 7.2 um east. Both revisions were signed off, and its ECO
package failed its read-back as described above.

Release 1.0 is commit 798305b (run r06, [record](runs/r06_release.rst)).
Both revisions were signed off, with supply shapes up to 0.63 um outside the
outline. The ECO revision adds the picture-level deblocking offsets as a
script on the base revision's routed database, and its RTL and bench changes
are patches in [eco/](eco/), applied by make to a copy, so the frozen
sources stay as they are. The RTL was frozen at commit 10cf3f1 and has
changed since only for two faults of the second design review (DR-11 and
DR-13).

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
| `make tests` | own checks: intra turnaround, four-state reset, scan shift through every chain and one capture, every shape inside the outline, every driven net loaded, routed and annotated |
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
    make views RUN=r09
    make eco-views RUN=r09

In r09 on 15 cores and 47 GB, the build of both revisions to GDS took about
5 min, the two sign-off runs side by side 2 h 15 min (DRC with the kit's
extra rules ends last), the own checks and the ECO's proof about 6 min, and
`make release` 45 minutes for both revisions side by side. The packages took
about 4 minutes each, their read-back included. Two sign-off runs side by side need up to about 35 GB. The stages repeat exactly at the pinned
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
| `tests/` | own checks: the testbenches of the intra turnaround, four-state reset and scan shift, and their notes (the outline and net checks are scripts in `scripts/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout stages and settings, the frozen outline, the ECO stage, hand-off views |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tools/` | tool command lines, the synthesis script and hooks |
| `scripts/` | measurement and check scripts, the GDS merge, the ECO's comparison of the two netlists |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, clocking, review |
| `runs/` | run table and records |
