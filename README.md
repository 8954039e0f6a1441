# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed: macros outlined, cells coloured by unit](doc/images/mbrec_routed.png)

*The routed base layout of run r11 (release 1.1), drawn by `make picture`
without wires and supply grid. The ten SRAM macros are labelled with their
wrapper instances, and the cells are coloured by unit. Only flops, ties and
clock gates keep their unit in their name, so every other cell is drawn in
the unit of the nearest named cell on its nets. The clock tree is grey.*

## Targets and results

All figures are from run r11, the run of release 1.1. Sign-off figures are
the command's own, and the others come from the project's scripts named
beside them.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.152 ns slack (func) | +0.156 ns |
| Hold, every corner and mode | 0 ns | +0.041 ns slack (func, fast) | +0.041 ns |
| Ring clock and scan shift | 20 ns | met (slack check, both modes) | met |
| Port budgets and port register skew | the limits' budgets | met (sdc and clocks checks) | met |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.275 ns (flow, slow, routed) | 0.834 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 220 added, 0 moved (frozen and goals checks) |
| Power at the workload's activity (release 1.1) | at most 77.1 mW | 59.098 mW (85.658 in 1.0.2) | 59.200 mW |
| Synthesized cells (release 1.1) | 7,500 to 10,000 fewer than 66,820 | 55,672, 11,148 fewer (outside the range, see below) | 55,785 (the patched RTL) |
| Static IR drop | 3% per rail | 0.09% VDD, 0.08% VSS | 0.09%, 0.08% |
| Outline | 1.6:1, 52% starting utilization, frozen | 2461.92 x 1538.46 um (goal met); core inset 7.2 um west and east, 3.78 um north and south; 50.4% of the core at the floorplan, 58.6% routed | unchanged, 58.6% |
| Every shape inside the outline | nothing outside the die | 0 of 2,920,064 DEF, 716 abstract and 62,991,234 GDS shapes outside (`make tests`) | 0 (`make eco-tests`) |
| Size | about 31,000 cells (estimate) | 55,672 synthesized, 72,149 routed (missed, see below) | 55,785, 72,345 |
| DRC, main and extra rules | no marker | no marker (density not checked) | no marker |
| LVS, routing, antennas | clean | clean | clean |
| Equivalence with the RTL | proved | equiv check; rtl check passed, 377 of 38,003 points by random simulation | the same (385 of 38,033), and `make eco-equiv` |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns, 821 clock gates known at every edge (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |
| Hand-off package | reads back in full | every driven net loaded, routed and annotated (`make tests`); package read back (`make views`) | the same (`make eco-tests`, `make eco-views`) |

Run records are in [runs/](runs/runs.rst).

## Release 1.1

Release 1.1 is commit abbfde1, at which both hand-off packages were written,
with its figures from run r11 ([record](runs/r11_release.rst)) on a clean
checkout of c708209. Between those two commits and after abbfde1 only the
documents, the records and the layout picture changed.

The release gates the clocks of the register banks that release 1.0.2 held
through multiplexers, because r09 measured 45.6 of its 85.7 mW in the
flops, most of which saw every clock edge, and 24.1 mW in the clock tree
([record r10](runs/r10_gated_banks.rst)). The function, ports, pins,
outline, power grid, cycle counts and ECO provisions are those of 1.0.2, and
the locked testbench of 1.0.2 passes unchanged.

- 680 new clock gates, written in the RTL as instances of one bank module,
  hold the banks of reference fetch, interpolation, reconstruction,
  deblocking, the sequencer and the pixel output, one gate for at most
  8 flops. Registers at the ports, in the macro wrappers, the synchronizers
  and the threshold module stay on the free clock (specification, clocking
  note, section Clock gates).
- The base revision draws 59.098 mW at the workload's activity, 31.0% less
  than 1.0.2. The synthesized design has 55,672 cells and 821 gates.
- The four-state reset check watches every clock gate's enable and test
  enable at each clock edge (review finding DR-23). The flow keeps clock
  gates 60 um clear of the threshold module, and the floorplan check counts
  the free pins on ungated clock leaves there, 70 against the ECO's 12
  (DR-24).
- The ECO revision was rebuilt on the new base's routed database with the
  same script.

`make signoff` on a clean checkout of commit c708209 rebuilt both revisions
to GDS, ran the whole sign-off of each (SIGNOFF PASS for both), the
project's own checks and the ECO's equivalence proof (all passed). `make
release` then ran both revisions at the release bars, and both gave SIGNOFF
PASS again. The packages of both revisions were written from r11's databases
at abbfde1 and read back in full.

Open at this release, each with its figure and cause:

- `synthesis_cell_reduction` in [signoff/pending](signoff/pending): the
  synthesized count fell by 11,148 cells, more than the 7,500 to 10,000 that
  the plan estimated. The estimate counted one hold multiplexer a gated
  flop, but in r09 about 2,200 flops were held by two cells, and the
  enables' buffer and inverter trees shrank by about 5,000 cells.
- `mutant_row5_send` and `mutant_link_reset_sync` in the same file: two
  more mutants of the sign-off draw survive in release 1.1. The testbench
  is locked for this release, so each row names the test that would kill
  it. The four survivors of 1.0 survive too.
- The sign-off RTL comparison passes but is not a full proof: 377 of its
  38,003 compare points (385 in the ECO revision), in the edge filters of
  deblocking, rest on 20,000 random cycles (61 in release 1.0.2). The
  netlist equivalence check, with `scan_en` at 0, and the ECO's own proof
  are complete.
- Hold slack fell from +0.064 to +0.041 ns, at the address inputs of
  `u_line_y0`. It meets the limit, and the cause was not traced.
- `global_route_overflow`: the global router ends on 18 tracks of overflow
  on 18 gcell edges, 30 on 29 after the stage's repair, on the spine's east
  edge beside the pin edges of the east macro column. Every such edge has
  free tracks, and detailed routing clears them with no violation.
- `cells_estimate`: 55,672 cells synthesized and 72,149 routed, against the
  first estimate of about 31,000. The sign-off size bar is met.
- The clock tree is about 0.5 ns deeper at the slow corner than in 1.0.2,
  with 0.399 ns of routed skew (0.272 ns in 1.0.2). Sign-off's clock checks
  pass, and the integration notes give the new figures.
- DRC does not check density, and the block has no metal fill (design
  review, DR-18). The SRAM macros are black boxes to DRC and LVS. The
  package's timing reports use the flow's extraction, not sign-off's.

## Previous releases

Release 1.0.2 is commit b4b576a (run r09, [record](runs/r09_eco_package.rst)),
the previous release. Both revisions were signed off at 85.7 mW at the
workload's activity, with 66,820 cells synthesized and 80,647 routed, setup
slack +0.156 ns and hold slack +0.064 ns, and both hand-off packages read
back in full. It fixed the ECO package of 1.0.1, whose script had left
`hold24549`, a hold delay cell of the base on the scan link into the new
flops, driving a net with no load, and it added the own check
`layout-nets`, which finds such a net. It also traced the fall of the
static drop between 1.0 and 1.0.1 to a fault of 1.0's north rail.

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
sources stay as they are. The RTL was frozen at commit 10cf3f1. It changed
after that for two faults of the second design review (DR-11 and DR-13),
and in release 1.1 for the clock gates.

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
| `make tests` | own checks: intra turnaround, four-state reset with every clock gate watched, scan shift through every chain and one capture, every shape inside the outline, every driven net loaded, routed and annotated, clock gate coverage, internal rules, the floorplan check on the routed layout |
| `make check-floorplan`, `check-tree`, `check-final` | the floorplan and scan check on the placed layout, after the clock tree and on the routed layout |
| `make gate-duty` | clock gate coverage: every bench run, each gate's enable seen at 1 and at 0 after reset, and each gate's share of open cycles |
| `make internal-rules` | line words written as often as the schedule states, and the ring reset's release on `clk`, watched inside the RTL and the synthesized netlist in every bench run |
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
    make views RUN=r11
    make eco-views RUN=r11

In r11 on 15 cores and 47 GB, the build of both revisions to GDS took about
5 min, the two sign-off runs side by side 2 h 17 min (DRC with the kit's
extra rules ends last), the own checks and the ECO's proof about 8 min, and
`make release` 39 minutes for both revisions side by side. The packages took
about 3 minutes each, their read-back included. Two sign-off runs side by
side need up to about 35 GB. The stages repeat exactly at the pinned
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
| `tests/` | own checks: the testbenches of the intra turnaround, four-state reset, scan shift, clock gate coverage and internal rules, and their notes (the outline and net checks are scripts in `scripts/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout stages and settings, the frozen outline, the ECO stage, hand-off views |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tools/` | tool command lines, the synthesis script and hooks |
| `scripts/` | measurement and check scripts, the GDS merge, the ECO's comparison of the two netlists |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, clocking, review |
| `runs/` | run table and records |
