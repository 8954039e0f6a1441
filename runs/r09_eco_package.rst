=======================================================
r09: release 1.0.2, the ECO revision's package complete
=======================================================

Release 1.0.1 (run r08) signed off in both revisions, but the ECO revision's
hand-off package failed its read-back: ``hold24549``, a delay cell of the
base on the scan link from ``index_valid`` to ``u_threshold.thr_beta[4]`` in
chain 0, drove nothing after the ECO script moved that scan input to its last
new flop. Its net had no wire and no parasitics. This run fixes the ECO
script, adds a check that finds such a net before a package is written,
traces the fall of the static IR drop between r06 and r08, and signs off
both revisions again. The base revision's RTL, constraints, flow and limits
are those of r08.

ECO script
==========

The trial of r08's one-line fix (the new flops start from the net that fed
``thr_beta[4]``) left the layout's placement exactly as in r08: all 80,777
cells at the same place, size and orientation. Only the routes of the patch
differed, and the nets on the worst index path were routed 18 to 51% longer:

.. list-table::
   :header-rows: 1

   * - Net on the path into ``index_beta[0]``
     - r08 (um)
     - trial (um)
   * - ``u_threshold._160_`` (4 loads)
     - 81.1
     - 99.2
   * - ``u_threshold.eco_n232``
     - 64.3
     - 96.9
   * - ``u_threshold.eco_n234``
     - 78.3
     - 103.1
   * - ``u_threshold.eco_n244`` (5 loads)
     - 96.5
     - 106.5

The cells on that path lie within a box of about 50 x 55 um in channel B, so
the routes detour to about twice their span round the congestion there. A
change of one scan net reordered the router's work and moved the index slack
from +0.199 to +0.003 ns. The patch's setup repair could not make up for it,
for two reasons that its log shows:

* it runs on placement estimates, which read the worst index path at
  +0.859 ns in both layouts, against +0.199 and +0.003 ns extracted;
* it goes by the worst end, which was a base macro read path
  (``u_dbk.u_line_c1.rdata[9]``, -0.244 ns on the estimate, positive on the
  routes) that the repair may not touch, so it stopped there and left the
  index paths as they were.

A repair after routing, on the extracted routes, was tried and dropped. It
inserted 57 buffers and sized 39 cells and expected +0.037 ns, but the new
routes of the nets that it changed gave +0.017 ns, a gain of 0.008 ns.

The script now bounds the index paths by the routed margin of 0.15 ns plus an
allowance of 1.0 ns under the period while the patch's setup repair runs, and
removes the bound afterwards. The index ends are then the worst, and the
repair removes one buffer, inserts five and rebuilds three cones of logic on
them. It stops at +1.020 ns on the estimate, where the base's macro path is
the worst end again. Both ways of stitching the chain were run on r08's base:

.. list-table::
   :header-rows: 1

   * - ECO script on r08's base
     - Index slack, estimate (ns)
     - Index slack, routes (ns)
     - Repair buffers
   * - r08 script
     - 0.859
     - +0.199
     - 34
   * - r08 script, new flops after ``hold24549``
     - 0.859
     - +0.003
     - 34
   * - r08 script, new flops after ``hold24549``, routed repair added
     - 0.859
     - +0.017 (+0.009 before the routed repair)
     - 91
   * - bound and allowance, old stitch
     - 1.020
     - +0.329
     - 38
   * - bound and allowance, new flops after ``hold24549`` (committed)
     - 1.020
     - +0.358
     - 38

The committed script keeps ``hold24549`` in the chain ahead of the new flops,
so the ECO removes nothing from the scan path, the ``[frozen]`` exceptions of
the ECO's sign-off configuration stay as they were, and the 23 cells removed
are exactly those it names. No base cell moved or changed size. The ECO
equivalence proof, the scan shift (chain 0 at 1,450 flops) and the four-state
checks passed on this layout before the run.

Net check
=========

The layout part of the package read-back now also counts nets that have a
driver and no load, and the new own check ``layout-nets`` runs the same
procedures on the final database of each revision, with its own extraction,
in ``make tests`` and ``make eco-tests``. On r08's ECO layout (run's
database, commit 34f1f4c):

.. code-block:: text

   == nets of the ECO layout
   FIGURE layout_nets_instances 210711
   FIGURE layout_nets_nets 81683
   FIGURE layout_nets_unrouted_nets 0
   FIGURE layout_nets_unloaded_nets 1
   FIGURE layout_nets_slow_unannotated_drivers 1
   FIGURE layout_nets_fast_unannotated_drivers 1
   CHECK layout_nets FAIL (3 faults)

The log names ``net23579``, the output of ``hold24549``. On the base layout
and the fixed ECO layout every figure was 0 and the check passed.

Run
===

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
2a007d2, with an empty build folder, then ``make release`` on the layouts
that it built. The base revision's synthesized netlist, routed database and
final DEF are bit for bit those of r08, and its GDS differs only in the
structures' dates, so every base figure of the record repeats r08's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Build of both revisions to GDS
     - about 5 min
   * - Both sign-off runs, side by side at seven threads
     - 2 h 15 min (DRC with the extra rules is the last to end, 8,067 s)
   * - Own checks of both revisions, ECO equivalence proof
     - about 6 min
   * - Whole ``make signoff``
     - 2 h 26 min

The sign-off runs took 23 minutes longer than in r08, all of it in the DRC
deck's extra rules. The ECO stage reported:

.. code-block:: text

   eco: 103 cells and 10 flops added, 23 cells of the old logic removed
   eco: threshold index 1.020 ns on placement estimates
   eco: 38 repair buffers, 0 of them on nets outside the patch
   eco: setup 0.153 ns at slow, hold 0.068 ns at fast, threshold index 0.358 ns

Both recording runs gave SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7854 s
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       9 of 9 items passed, 796 s
           note: clock_tree: frozen.except allows 10 changes
           note: placement: frozen.except allows 23 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 8067 s
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The renewed ``runs/signoff.csv`` differs from r08's only in four ECO rows:
``eco_cells`` 143 to 146, ``setup_slack_ns`` 0.167733 to 0.159959,
``power_mw`` 85.7421 to 85.7405 and ``cell_area_um2`` 1.36947e+06 to
1.3695e+06 (the wire length moved by 0.04 um in 4.887 m). The own checks
passed in both revisions, among them the new net check:

.. code-block:: text

   == nets of the final layout
   FIGURE layout_nets_unloaded_nets 0
   FIGURE layout_nets_slow_unannotated_drivers 0
   FIGURE layout_nets_fast_unannotated_drivers 0
   CHECK layout_nets PASS
   == nets of the ECO layout
   FIGURE layout_nets_instances 210718
   FIGURE layout_nets_unloaded_nets 0
   CHECK layout_nets PASS

The intra turnaround was 3 cycles in both simulators, the four-state checks
found 0 unknowns, the scan shift passed all nine chains (1,441 and, in the
ECO revision, 1,450 flops at most), and the outline check found no shape
outside the die. The ECO's equivalence proof passed in 50 s, and the
checksums were unchanged at the end.

Both release runs, side by side at seven threads each after the recording
runs had ended, gave SIGNOFF PASS in 45 minutes. They compared every recorded
figure with the renewed ``runs/signoff.csv`` (17 in the base and 18 in the
ECO revision) and left out the kit's extra DRC rules, as a release of over
10,000 cells does. The checksums of the build were unchanged after them.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: every run passed (signoff-run eco-signoff-run)

Against r08
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 ECO
     - r09 ECO
   * - Setup slack, func, slow (ns)
     - +0.168
     - +0.160
   * - Hold slack, func, fast (ns)
     - +0.064
     - +0.064
   * - Setup and hold slack, scan, worst corner (ns)
     - +7.046, +0.099
     - +7.045, +0.099
   * - Slack into the threshold index registers, flow, slow (ns)
     - +0.199
     - +0.358
   * - Cells added or moved (limit 250), cells removed
     - 143, 23
     - 146, 23
   * - Repair buffers of the patch
     - 34
     - 38
   * - Power, workload run, typical corner (mW)
     - 85.742
     - 85.741
   * - Static IR drop, VDD and VSS
     - 0.07%, 0.08%
     - 0.07%, 0.08%
   * - Cells in the layout
     - 80,767
     - 80,770
   * - Nets with a driver and no load
     - 1 (``net23579``)
     - 0

Setup of the ECO revision fell by 0.008 ns. Its worst path is the base's
macro read path into ``u_dbk.u_line_c1.rdata[9]``, which the patch does not
touch (+0.156 ns in the base), so the change comes from the extraction of
the patch's routes beside it. Hold, scan slack, power and IR drop did not
move beyond rounding.

Static IR drop
==============

The sign-off command's IR item ran alone on the base layouts of r06 (commit
798305b, rebuilt from a clean checkout) and of r08, each with its own output
folder, at four threads. Both passed in about 10 minutes, and r06's figures
repeat those of its own record:

.. code-block:: text

   r06  VDD  power 8.73e-02 W  average drop 2.58e-04 V  worst 2.67e-03 V  0.22 %
   r06  VSS  power 8.73e-02 W  average drop 2.60e-04 V  worst 1.60e-03 V  0.13 %
   r08  VDD  power 8.57e-02 W  average drop 2.56e-04 V  worst 8.88e-04 V  0.07 %
   r08  VSS  power 8.57e-02 W  average drop 2.57e-04 V  worst 9.67e-04 V  0.08 %
   note: static, with ideal supplies: VDD over its 96 pin shapes on TopMetal1;
         VSS over its 99 pin shapes on TopMetal1

The sources are the same in both: every TopMetal1 stripe is a pin over its
whole length, plus its two ends, so the supply is ideal along each stripe.
The current is within 2% and the average drop is the same. Only the worst
node moved.

* VDD. In r06 the worst node was on the north row's rail, at x = 1,244 um,
  y = 1,538.46 um. That rail lay on the die edge, and the grid generator had
  left out the via stack wherever a Metal4 signal pin on the edge lay under a
  VDD stripe: 14 of the 32 stripes, for example at x = 1,185.4 and
  1,261.0 um. The rail then ran 302 um between stacks at 1,109.8 and
  1,412.2 um, under the input buffers of the reference port. In r08 the core
  inset put the rail 3.78 um inside the edge, all 32 stacks are there, and
  the worst node is an ordinary mid-span rail node at (2,050, 605) um.
* VSS. In r06 the worst node was a level-3 clock buffer
  (``clkbuf_3_2_0_clk``, 16x) at (1,661, 794) um, at the east end of a spine
  rail. The last stack on those rails was at 1,601.2 um and the rails ran on
  to 1,667.0 um, a 65.8 um dead end, because the next stripe (1,676.8 um)
  lay past the rail's end at the east macro column's halo. In r08 the stripes moved 7.2 um east and the
  rails end 7.2 um sooner, which shortens the dead end to 51.4 um, and the
  worst node there is at 0.69 mV. The worst node of the block is a mid-span
  node of a channel rail at (1,936, 866) um.

So r08's figures stand, and r06's rested on a fault of release 1.0's layout
that the core inset removed. The floorplan check now holds every rail to a
stack at each stripe of its net that it crosses. It fails on r06's placement
with 14 crossings without a stack and passes on r08's.

Both figures assume that the chip feeds each TopMetal1 stripe along its
whole length. If the chip's TopMetal2 strapped the stripes only at the
block's north and south edges, each stripe (2.2 um wide, 0.021 ohm/sq,
1,538 um) would add about 14.7 ohm end to end. The busiest VDD stripe, at
x = 1,570.6 um over the spine, carries 3.95 mA of r08's instance powers,
and spread evenly along it that adds about 7 mV (0.6%). With straps every
200 um it adds under 0.1 mV. These are estimates by hand from the power
report, not runs. Either way the block stays far under the 3% of the
specification, and the integration notes state the assumption.

Packages
========

The hand-off packages of both revisions were written from r09's databases at
the release commit, b4b576a, on the same checkout (``make views RUN=r09`` and
``make eco-views RUN=r09``). Between the run's commit and the release only
the documents, the records and the floorplan check changed, and no stage of
the flow ran again: the checksums of every database, netlist, DEF and GDS
were still those taken after the build. Each package holds 21 files (about
760 MB).

.. code-block:: text

   # mbrec hand-off views, base revision
   # run r09
   # commit b4b576ac8bcc3c046accffe03f4c9f8797ae0214
   view check: every part passed
   views exit 0 after 251 s

   # mbrec hand-off views, eco revision
   FIGURE view_layout_unloaded_nets 0
   FIGURE view_spef_slow_unannotated_drivers 0
   FIGURE view_spef_typ_unannotated_drivers 0
   FIGURE view_spef_fast_unannotated_drivers 0
   CHECK view_layout PASS
   view check: every part passed
   eco-views exit 0 after 282 s

Both packages read back in full, so the pending row ``eco_package_readback``
is removed. The ECO package's timing reports give setup +0.153 ns and hold
+0.068 ns in functional mode on the flow's extraction.

Not checked
===========

* DRC did not check density, and the SRAM macros are black boxes to DRC and
  LVS. TopMetal1 covers 5.8% of the block and the block has no metal fill
  (design review, DR-18).
* Equivalence and the RTL comparison hold ``scan_en`` at 0.
* Four mutants survive in both revisions, the same four as in r06 and r08.
* The intra turnaround ran on the base RTL only, since the ECO does not touch
  intra prediction.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
* The index slack of the ECO revision is the flow's figure. Sign-off times
  those paths with every other path and does not report them apart.
* The stitch of two scan trials and the routed repair trial were run on the
  routed base of the working build, not on a clean checkout.
