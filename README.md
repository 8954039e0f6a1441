# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed: macros outlined, cells coloured by unit](doc/images/mbrec_routed.png)

*The routed base layout of run r12 (release 1.1.1), drawn by `make picture`
without wires and supply grid. The ten SRAM macros are labelled with their
wrapper instances, and the cells are coloured by unit. Only flops, ties and
clock gates keep their unit in their name, so every other cell is drawn in
the unit of the nearest named cell on its nets. The clock tree is grey.*

## Targets and results

All figures are from run r12, the run of release 1.1.1. Sign-off figures are
the command's own, and the others come from the project's scripts named
beside them.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.220 ns slack (func) | +0.185 ns |
| Hold, every corner and mode | 0 ns | +0.040 ns slack (func, fast) | +0.040 ns |
| Ring clock and scan shift | 20 ns | met (slack check, both modes) | met |
| Port budgets and port register skew | the limits' budgets | met (sdc and clocks checks), 0.146 ns of port register skew | met, 0.145 ns |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.345 ns (flow, slow, routed) | 0.436 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 199 added, 0 moved (frozen and goals checks) |
| Power at the workload's activity (release 1.1.1) | at most 60.3 mW (release 1.1 plus 2%) | 60.121 mW (59.098 in 1.1) | 60.228 mW |
| Static IR drop | 3% per rail | 0.087% VDD, 0.085% VSS | 0.087%, 0.085% |
| Outline | 1.6:1, 52% starting utilization, frozen | 2461.92 x 1538.46 um (goal met); core inset 7.2 um west and east, 3.78 um north and south; 50.4% of the core at the floorplan, 58.8% routed | unchanged, 58.8% |
| Every shape inside the outline | nothing outside the die | 0 of 2,895,806 DEF, 716 abstract and 62,980,600 GDS shapes outside (`make tests`) | 0 (`make eco-tests`) |
| Size | about 31,000 cells (estimate) | 55,672 synthesized, 72,255 routed (missed, see below) | 55,785, 72,430 |
| DRC, main and extra rules | no marker | no marker (density not checked) | no marker |
| LVS, routing, antennas | clean | clean | clean |
| Equivalence with the RTL | proved, no point on random runs | equiv check; rtl check passed, 111 of 38,003 points by random simulation (missed, see below) | the same (112 of 38,033), and `make eco-equiv` |
| Mutants | the command's bars; every survivor caught or listed | 27 of 30 and 18 of 20 caught; the `param_ready` survivor caught; five survivors listed | the same |
| Clock gate coverage | every gate's enable seen at 1 and at 0 | 821 of 821 over 11 runs (`make gate-duty`) | 821 of 821 over 12 runs |
| Line words and ring reset release | as the schedule and the interface state | 37 pictures and 14 releases in the RTL and the netlist (`make internal-rules`) | 45 and 16 |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns, 821 clock gates known at every edge (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |
| Hand-off package | reads back in full | every driven net loaded, routed and annotated (`make tests`); package read back (`make views`) | the same (`make eco-tests`, `make eco-views`) |

Run records are in [runs/](runs/runs.rst).

## Release 1.1.1

Release 1.1.1 is commit bda19b3, at which both hand-off packages were
written, with its figures from run r12 ([record](runs/r12_release.rst)) on
a clean checkout of 21ebcf7. Between those two commits and after bda19b3
only the documents, the records, the open items and the testbench notes
(also inside the ECO's bench patch) changed.

The release closes what could be closed of the verification that release
1.1 left open. Its RTL, function, ports, pins, outline, power grid, cycle
counts and ECO provisions are those of 1.1.

- The sign-off RTL comparison left 377 of its 38,003 compare points to
  random runs in 1.1. The layout's timing repair had rebuilt the cones of
  the arithmetic units, which the comparison then could not pair with the
  RTL. The repair now keeps the synthesized logic and only sizes and
  buffers (the router's setting is in [tools/](tools/README.rst)). 111
  points remain (112 in the ECO revision), the same as in the synthesized
  netlist. Five synthesis settings left between 101 and 129, each at a cost
  in cells or setup, so none was taken.
- The interface states when `param_ready` falls and rises, and the
  testbench checks it in every run. The queue room mutant of the
  sequencer, which survived 1.1, is caught in both sign-off draws. The bench
  keeps its 11 runs, and the ECO revision's bench its twelfth.
- The schedule states how often each line word is written, and the
  interface when the core half of the ring handshakes leaves reset. The own
  check `internal-rules` watches both inside the RTL and the netlist, and
  fails on the two mutants of 1.1 that break them while the bench passes.
- `gate-duty` runs every bench run of each revision and fails on a clock
  gate whose enable was not seen at 1 and at 0. All 821 gates pass in both.
- The ECO script finds its scan anchor by register name, and its frozen
  exceptions were renewed from the ECO stage's own list.

`make signoff` on a clean checkout of 21ebcf7 rebuilt both revisions to
GDS, ran the whole sign-off of each (SIGNOFF PASS for both), the project's
own checks and the ECO's equivalence proof (all passed). `make release`
then ran both revisions at the release bars, and both gave SIGNOFF PASS
again. The packages of both revisions were written from r12's databases at
bda19b3 and read back in full.

Open at this release, each with its figure and cause:

- `rtl_random_points` in [signoff/pending](signoff/pending): the sign-off
  RTL comparison passes but is not a full proof. 111 of its 38,003 compare
  points (112 of 38,033 in the ECO revision) rest on 20,000 random cycles,
  against none, or at most the 61 of release 1.0.2, that the release asked
  for. They end in the deblocking filters (28), the newest history entries
  of interpolation (34), the intra plane gradients (24) and the transform
  butterflies (25), each a sum of several shifted operands that synthesis
  builds as one carry-save tree. The equivalence proof of CI covers the
  placed netlist against the RTL, and sign-off's equiv check the routed
  netlist against the synthesized one, both without random runs.
- Five mutants of each sign-off draw survive, each listed in the same file:
  the row-5 send of deblocking and the first stage of the ring reset
  synchronizer, which the own check `internal-rules` catches, and the line
  write, `last_beat` and the `pic_w` capture, which change nothing that
  the specification states (traced at the ports). A mutant check of the
  base alone once proved the line write mutant equivalent.
- Power is 60.121 mW in the base and 60.228 mW in the ECO revision, under
  the release's bar of 60.3 mW by 0.18 and 0.07 mW. The rebuilt tree has
  173 more buffers and inverters than 1.1's.
- `global_route_overflow`: the global router ends on 55 tracks of overflow
  on 52 gcell edges, 63 on 60 after the stage's repair, mostly in the east
  mouth of channel A. Every such edge has free tracks, and detailed routing
  clears them with no violation.
- `cells_estimate` and `synthesis_cell_reduction`: 55,672 cells synthesized
  and 72,255 routed, against the first estimate of about 31,000, and 11,148
  fewer than 1.0.2 against the 7,500 to 10,000 that release 1.1 planned.
  The sign-off size bar is met.
- DRC does not check density, and the block has no metal fill (design
  review, DR-18). The SRAM macros are black boxes to DRC and LVS. The
  package's timing reports use the flow's extraction, not sign-off's.

## Previous releases

Release 1.1 is commit abbfde1 (run r11, [record](runs/r11_release.rst)),
the previous release. It gated the clocks of the register banks that release
1.0.2 held through multiplexers, with 680 new gates in the RTL as instances
of one bank module, and drew 59.098 mW at the workload's activity, 31.0%
less than 1.0.2. Both revisions were signed off with setup slack +0.152 and
+0.156 ns and hold slack +0.041 ns, and both packages read back in full. Its
sign-off RTL comparison left 377 compare points to random runs, and six
mutants of the sign-off draw survived.

Release 1.0.2 is commit b4b576a (run r09, [record](runs/r09_eco_package.rst)).
Both revisions were signed off at 85.7 mW at the workload's activity, with 66,820 cells synthesized and 80,647 routed, setup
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
    make views RUN=r12
    make eco-views RUN=r12

In r12 on 15 cores and 47 GB, the build of both revisions to GDS took about
5 min, the two sign-off runs side by side 65 min (DRC ends last), the own
checks and the ECO's proof about 8 min, and `make release` 20 minutes for
both revisions side by side. In r11 the same runs took 2 h 17 min, with DRC
ending at 8,229 s against 3,870 s here; we did not trace the difference. Two
sign-off runs side by side need
up to about 35 GB. The stages repeat exactly at the pinned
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
