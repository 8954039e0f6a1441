# mbrec: AVS+ macroblock reconstruction unit

`mbrec` rebuilds the pictures of an AVS+ stream for the set-top decoder SoC,
one macroblock at a time: inverse transform, inter prediction from reference
windows, intra prediction, add and clip, and deblocking, with final pixels
written back to the frame store. It is one block per chip, sized for 1080i at
30 frames/s, hardened flat on IHP SG13G2 at 137 MHz with ten single-port SRAM
macros. The specification is in [doc/plan.rst](doc/plan.rst) and the ports in
[doc/interface.rst](doc/interface.rst).

![mbrec, routed: macros outlined, cells coloured by unit](doc/images/mbrec_routed.png)

*The routed base layout of run r14 (release 1.1.3), drawn by `make picture`
without wires and supply grid. The ten SRAM macros are labelled with their
wrapper instances, and the cells are coloured by unit. Only flops, ties and
clock gates keep their unit in their name, so every other cell is drawn in
the unit of the nearest named cell on its nets. The clock tree is grey.*

## Targets and results

All figures are from run r14, the run of release 1.1.3. Sign-off figures are
the command's own, and the others come from the project's scripts named
beside them.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 7.299 ns | +0.208 ns slack (func) | +0.140 ns |
| Hold, every corner and mode | 0 ns | +0.043 ns slack (func, fast) | +0.043 ns |
| Ring clock and scan shift | 20 ns | met (slack check, both modes) | met |
| Port budgets and port register skew | the limits' budgets | met (sdc and clocks checks), 0.106 ns of port register skew | met, 0.106 ns |
| Sustained throughput (1080i30) | at most 559 cycles a macroblock | 309 | 309 |
| Bi-predicted 8x8 macroblocks | at most 480 cycles | 385 | 385 |
| Intra turnaround | at most 5 cycles | 3 (`make turnaround`) | not run (intra unchanged) |
| Slack into the threshold index registers | at least 2.5 ns in the base | 3.484 ns (flow, slow, routed) | 0.368 ns, the ECO's add and clip in place |
| ECO disturbance | at most 250 cells added or moved | | 192 added, 0 moved (frozen and goals checks) |
| Power at the workload's activity | at most 60.3 mW (release 1.1 plus 2%) | 58.104 mW | 58.223 mW |
| Static IR drop | 3% per rail | 0.1088% VDD, 0.1068% VSS | 0.1088%, 0.1068% |
| Outline | 1.6:1, 52% starting utilization, frozen | 2461.92 x 1538.46 um (goal met); core inset 7.2 um west and east, 3.78 um north and south; 50.4% of the core at the floorplan, 58.7% routed | unchanged |
| Every shape inside the outline | nothing outside the die | 0 of 2,902,749 DEF, 716 abstract and 62,979,567 GDS shapes outside (`make tests`) | 0 (`make eco-tests`) |
| Size | about 31,000 cells (estimate) | 55,726 synthesized, 72,266 routed (missed, see below) | 55,761, 72,435 |
| DRC, main and extra rules | no marker | no marker (density not checked) | no marker |
| LVS, routing, antennas | clean | clean | clean |
| Equivalence with the RTL | proved, no point on random runs | equiv check; rtl check passed, 105 of 38,054 points by random simulation (missed, see below) | the same (100 of 38,084), and `make eco-equiv` |
| Mutants | the command's bars; every survivor caught or listed | 28 of 30 and 18 of 20 caught; four survivors listed | the same |
| Clock gate coverage | every gate's enable seen at 1 and at 0 | 821 of 821 over 11 runs (`make gate-duty`) | 821 of 821 over 12 runs |
| Line words and ring reset entry and release | as the schedule and the interface state | 69 pictures, 5 entries and 16 releases of each of the two reset synchronizers in the RTL and the netlist (`make internal-rules`) | 77, 6 and 18 |
| Ring handshakes under skewed resets | a copy whole or kept, `STATUS` only words the core held | 0 of 312 configuration trials, 0 of 2,367 `STATUS` reads and 0 of 400 send trials wrong (`make ring-reset`) | the same |
| Scan shift and capture, four-state reset | every chain intact, no unknown | 9 chains intact, resets held through capture, 0 unknowns, 821 clock gates known at every edge (`make tests`) | the same, chain 0 ten flops longer (`make eco-tests`) |
| Hand-off package | reads back in full | every driven net loaded, routed and annotated (`make tests`); package read back (`make views`) | the same (`make eco-tests`, `make eco-views`) |

Run records are in [runs/](runs/runs.rst).

## Release 1.1.3

Release 1.1.3 is commit 5b76122, at which both hand-off packages were
written, with its figures from run r14 ([record](runs/r14_release.rst)) on
a clean checkout of eee38e7. Between those two commits only the set-up of
the own check `ring-reset` (one task for two kinds of trial, with the same
result), the record, the open items, the notes, the layout picture and the
context of the ECO's bench patch in the bench notes changed, and after
5b76122 only the README and the record.

The release mends one fault of 1.1.2's RTL, with a test that fails on the
old RTL and passes now. Ports, cycle counts, outline, power grid and ECO
provisions are those of 1.1.2.

- The ring node enters and leaves the ring reset at `ring_clk` edges,
  through a synchronizer of its own, as the core half of the handshakes does
  at `clk` edges. An asynchronous entry at the edge of a configuration send
  could tear the node's held copy, and the core could then take a base that
  was never written. The own check `ring-reset` runs 400 trials of a ring
  reset at the send edge, and `internal-rules` judges the node's entry and
  release. A word taken before the reset's first `ring_clk` edge is now
  forwarded or answered, and `ring_clk` must run through a ring reset of at
  least two of its edges, as `clk` must
  ([integration notes](doc/integration.rst)).

Two changes of the flow came with the new layout:

- The clock tree aims at a clock slew of 120 ps at the slow corner, where
  the builder's own aim is 84 ps. On the new placement that aim gave a
  deeper tree, which drew 22.3 mW and took the block to 62.2 mW, over the
  power target. The tree now draws 18.2 mW.
- The ungated clock leaves near the threshold fence, which the ECO's flops
  join, are driven by a buffer of drive 4 or more, and the ECO takes the
  nearest such leaf that keeps its clock slew. With the weaker leaves of
  the new aim the ECO's flops had seen 305 ps of clock slew.

The change was reviewed like the plan (design review, DR-35 to DR-41).

`make signoff` on a clean checkout of eee38e7 rebuilt both revisions to
GDS, ran the whole sign-off of each (SIGNOFF PASS for both, the lock
compared), the project's own checks and the ECO's equivalence proof (all
passed). `make release` then ran both revisions at the release bars, and
both gave SIGNOFF PASS again. The packages of both revisions were written
from r14's databases at 5b76122 and read back in full.

Open at this release, each with its figure and cause:

- `rtl_random_points` in [signoff/pending](signoff/pending): the sign-off
  RTL comparison passes but is not a full proof. 105 of its 38,054 compare
  points (100 of 38,084 in the ECO revision) rest on 20,000 random cycles,
  against none, or at most the 61 of release 1.0.2, that release 1.1.1
  asked for. They end in the deblocking filters (29), the newest history
  entries of interpolation (33), the intra plane gradients (20) and the
  transform butterflies (23), each a sum of several shifted operands that
  synthesis builds as one carry-save tree. The equivalence proof of CI
  covers the placed netlist against the RTL, and sign-off's equiv check the
  routed netlist against the synthesized one, both without random runs.
- Four mutants of each revision's sign-off draw survive, each listed in the
  same file: the row-5 send of deblocking, which the own check
  `internal-rules` catches, and the line write, `last_beat` and the `pic_w`
  capture, which change nothing that the specification states (traced at
  the ports).
- `global_route_overflow`: the global router ends on 57 tracks of overflow
  on 53 gcell edges, 15 of them also over their physical tracks, and on 223
  on 141 after the stage's repair, in the east mouth of channel B. Detailed
  routing clears them with no violation.
- `cells_estimate` and `synthesis_cell_reduction`: 55,726 cells synthesized
  and 72,266 routed, against the first estimate of about 31,000, and release
  1.1's reduction of 11,148 cells against the 7,500 to 10,000 that it
  planned. The sign-off size bar is met.
- DRC does not check density, and the block has no metal fill (design
  review, DR-18). The SRAM macros are black boxes to DRC and LVS. The
  package's timing reports use the flow's extraction, not sign-off's.

## Previous releases

Release 1.1.2 is commit e3b7823 (run r13, [record](runs/r13_release.rst)),
the previous release. It took the deblocking C table from the standard,
sampled a picture's configuration from the copy that let its `PIC` word in,
and put the core half of the ring handshakes into reset at `clk` edges. Both
revisions were signed off with setup slack +0.147 and +0.148 ns, hold slack
+0.053 ns and 59.190 and 59.294 mW. Its ring node carried the fault that
1.1.3 mends.

Release 1.1.1 is commit bda19b3 (run r12, [record](runs/r12_release.rst)).
It kept the synthesized logic through the layout's
timing repair, which left 111 compare points of the RTL comparison to random
runs where 1.1 left 377, and added the `param_ready` rule to the bench and
the own checks `gate-duty` and `internal-rules`. Both revisions were signed
off with setup slack +0.220 and +0.185 ns, hold slack +0.040 ns and 60.121
and 60.228 mW. Its RTL carried the three faults that 1.1.2 mends.

Release 1.1 is commit abbfde1 (run r11, [record](runs/r11_release.rst)). It gated the clocks of the register banks that release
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
coverage, mutants), the flow through detailed placement with the floorplan
check on the legalized placement, the equivalence proof of the placed
netlist against the RTL, the sign-off command's early constraint check on
the placed DEF, and the ECO revision's bench on its patched sources. It
takes about ten minutes.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to that stage; each stage keeps its database in `build/mbrec` |
| `make tests` | own checks: intra turnaround, four-state reset with every clock gate watched, scan shift through every chain and one capture, every shape inside the outline, every driven net loaded, routed and annotated, clock gate coverage, internal rules, ring resets at the handshakes, the floorplan check on the routed layout |
| `make check-floorplan`, `check-tree`, `check-final` | the floorplan and scan check on the placed layout, after the clock tree and on the routed layout |
| `make gate-duty` | clock gate coverage: every bench run, each gate's enable seen at 1 and at 0 after reset, and each gate's share of open cycles |
| `make internal-rules` | line words written as often as the schedule states, and the entry into and release from the ring reset of the ring node on `ring_clk` and of the core half on `clk`, watched inside the RTL and the synthesized netlist in every bench run |
| `make ring-reset` | the ring node alone, with a ring reset reaching one flop of a toggle pair late, a core reset clearing the status bits with a skew, and a ring reset at the `ring_clk` edge of a configuration send reaching part of `pix_base` first |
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
    make views RUN=r14
    make eco-views RUN=r14

In r14 on 15 cores and 47 GB, the build of both revisions to GDS took about
5 min, the two sign-off runs side by side 48 min (DRC ends last, at 2,869 s),
the own checks and the ECO's proof about 9 min, and `make release` 17 minutes
for both revisions side by side. Two sign-off runs side by side need up to
about 35 GB. The stages repeat exactly at the pinned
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
| `tests/` | own checks: the testbenches of the intra turnaround, four-state reset, scan shift, clock gate coverage, internal rules and ring resets, and their notes (the outline and net checks are scripts in `scripts/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout stages and settings, the frozen outline, the ECO stage, hand-off views |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tools/` | tool command lines, the synthesis script and hooks |
| `scripts/` | measurement and check scripts, the GDS merge, the ECO's comparison of the two netlists |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, schedule, floorplan, clocking, review |
| `runs/` | run table and records |
