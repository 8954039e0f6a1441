==============================================================
r08: release 1.0.1, both revisions inside the outline, clean
==============================================================

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
83bb75e, with an empty build folder, then ``make release`` on the layouts
that it built. Against release 1.0 (run r06) the RTL, the constraints and
the limits are unchanged. The layout flow insets the core, rows and macros
inside the frozen die and blocks the margin beside each macro for signal
routing, the routed repair stage takes setup to 0.15 ns, the ECO script also
repairs setup on its patch, and the ECO's sign-off configuration names the
repair buffer that the patch removes on the new base (run record r07).

* ``make signoff`` rebuilt both revisions to GDS, ran the two whole sign-off
  runs side by side at seven threads each, renewed ``runs/signoff.csv``,
  then ran the own checks of both revisions, the outline check among them,
  and the ECO's equivalence proof, and compared the checksums of every
  database, netlist, DEF and GDS with those taken after the build.
* ``make release`` ran both revisions again at the release bars.

A first start of the run, on commit 2ede716, was stopped after its build:
the ECO's sign-off configuration still named ``rebuffer6034``, the repair
buffer that the patch removed on release 1.0's base, while on the new base
it removes ``rebuffer6161``. The frozen check of that run would have counted
the removed buffer as a change. A frozen-only run on the corrected
configuration passed (9 of 9 items) before the run was started again.

Build
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan to detailed placement
     - 47 s
   * - Clock tree, global and detailed route, antennas, fill, last repairs
     - 1 min 39 s
   * - GDS merge, base
     - about 20 s
   * - ECO revision: synthesis, patch, GDS merge
     - about 1 min 20 s
   * - Both sign-off runs, side by side at seven threads
     - 1 h 52 min (DRC with the extra rules is the last to end)
   * - Own checks of both revisions, ECO equivalence proof
     - about 5 min
   * - Whole ``make signoff``
     - 2 h 1 min

The stage times are those of the flow's own log. The global router ended on
25 tracks of overflow on 20 gcell edges, and the stage's repair and
incremental reroute left 19 tracks on 16 edges (r06: 25 on 19, then 25 on
23). Every such edge has free tracks, and detailed routing ended with no
violation. The last flow stage found +0.100 ns of setup at slow, under its
new margin of 0.15 ns, and repaired it to +0.149 ns; hold at fast was
+0.068 ns and the slack into the threshold index registers 3.133 ns. The ECO
stage added 103 cells, 10 flops and 34 repair buffers, removed 23 cells of
the old index logic, and reported +0.161 ns of setup and 0.199 ns into the
index registers with the add and clip in place.

Sign-off
========

Both recording runs gave SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6194 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       9 of 9 items passed, 899 s
   PASS  drc          3 of 3 items passed, 6688 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals include the frozen outline (die area 3,787,565 um2 against
3,787,500 to 3,787,600) in both revisions and the ECO's 143 cells added or
moved (limit 250). The lock check compared the project's copy of the limits
with the locked one and passed.

The own checks passed on both revisions: the intra turnaround in both
simulators (3 cycles, limit 5), the four-state reset check on the RTL and
the synthesized netlist (0 unknowns), the scan shift through all nine chains
with the capture check (longest chain 1,441, and 1,450 in the ECO revision),
and the new outline check:

.. code-block:: text

   FIGURE outline_def_shapes 3174022
   FIGURE outline_def_outside 0
   FIGURE outline_lef_shapes 716
   FIGURE outline_lef_outside 0
   FIGURE outline_gds_shapes 63601400
   FIGURE outline_gds_outside 0
   CHECK outline_shapes PASS

and in the ECO revision 0 of 3,184,418 DEF, 716 abstract and 63,617,352 GDS
shapes outside. The equivalence proof of the ECO layout against the changed
RTL passed in 50 s. The checksums were unchanged at the end.

Both release runs, side by side at seven threads each after the recording
runs had ended, gave SIGNOFF PASS in 35 minutes. They compared every recorded
figure with the renewed ``runs/signoff.csv`` (17 in the base and 18 in the
ECO revision) and left out the kit's extra DRC rules, as a release of over
10,000 cells does. The checksums of the build were unchanged after them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1695 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: every run passed (signoff-run eco-signoff-run)

Against release 1.0
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 base, ECO
     - r08 base, ECO
   * - Setup slack, func, slow (ns)
     - +0.170, +0.172
     - +0.156, +0.168
   * - Hold slack, func, fast (ns)
     - +0.070, +0.070
     - +0.064, +0.064
   * - Setup and hold slack, scan, worst corner (ns)
     - +6.543, +0.070
     - +7.046, +0.099 (both revisions)
   * - Slack into the threshold index registers, flow, slow (ns)
     - 3.420, 0.271
     - 3.133, 0.199
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.13% (both)
     - 0.07%, 0.08% (both)
   * - Power, workload run, typical corner (mW)
     - 87.3, 87.3
     - 85.7, 85.7
   * - Core area (um2), die area (um2)
     - 3,787,565, 3,787,565
     - 3,746,908, 3,787,565
   * - Cells, utilization of the core
     - 81,092 at 59.8%, 81,211 at 59.8%
     - 80,647 at 60.2%, 80,767 at 60.3%
   * - Cells added or moved by the ECO (limit 250)
     - 142
     - 143
   * - Wire length (m)
     - 4.889, 4.918
     - 4.856, 4.887
   * - Global route overflow, before and after the stage's repair
     - 25 on 19 edges, 25 on 23
     - 25 on 20 edges, 19 on 16
   * - DRC markers, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
   * - Bench figures (cycles a macroblock)
     - 309, 385
     - 309, 385
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 90%, the same four survivors
   * - Shapes outside the die: DEF, abstract, GDS
     - 1,017, 34, 16,094 (r07, the outline check on release 1.0)
     - 0, 0, 0

* The RTL did not change, so the bench figures, the mutants and the
  synthesized cell counts (66,820 and 66,837) repeat exactly.
* Every layout figure moved because the placement is new: the core is
  40,657 um2 smaller, the macros stand 7.2 um and 3.78 um further in, and
  the rows start 3.78 um higher. The flow's repair reaches a similar slack
  by another path, so setup moved by 0.004 to 0.014 ns, hold by 0.006 ns and
  the cell count by 0.5%.
* The index slack fell by 0.29 ns with the new placement. It keeps 0.63 ns
  over the 2.5 ns of the specification, and the ECO closes with 0.199 ns left
  because its patch is now repaired for setup (r07).
* Power fell by 1.8%, with 0.7% less wire and 0.5% fewer cells.
* The static drop fell to a third. The stripes, rails and macro stripes
  stand in the same places relative to each other and to the macros as in
  r06, and sign-off fed VDD over 96 and VSS over 99 TopMetal1 pin shapes.
  r06 did not record its sources, and we did not trace the difference
  further.
* The overflow after the stage's repair fell from 25 to 19 tracks. Its
  place did not move: the spine's east edge beside the pin edges of
  ``u_line_y1``, ``u_line_y0``, ``u_work`` and ``u_win1``.

Packages
========

The hand-off packages of both revisions were written from r08's databases at
the release commit, 5f079f2, on the same checkout (``make views RUN=r08`` and
``make eco-views RUN=r08``). Between the run's commit and the release only
the documents, the records, the pending rows and one procedure that the
checks share changed, and no stage of the flow ran again: the checksums of
every database, netlist, DEF and GDS were still those taken after the build.
Each package holds 21 files (about 760 MB), and the clock report in it gives
the figures of the clocking note.

.. code-block:: text

   # mbrec hand-off views, base revision
   # run r08
   # commit 5f079f244e42260afa1df07fb9d69dacfebe0a17
   view check: every part passed
   views exit 0 after 240 s

   # mbrec hand-off views, eco revision
   FIGURE view_spef_slow_unannotated_drivers 1
   CHECK view_layout FAIL (3 faults)
   eco-views exit 2 after 241 s

The base package passed its read-back. The ECO revision's failed on one cell
that drives nothing: ``hold24549``, a delay cell of the base that fed the scan
input of ``u_threshold.thr_beta[4]``, the register after ``index_valid`` in
chain 0. The ECO script puts its ten flops after ``index_valid`` and moves
that scan input to the last of them, so the delay cell's output net keeps no
load, is not routed, and is missing from every SPEF. Sign-off's checks do not
look for a driver without a load, and the equivalence proof, the scan check
and the frozen check passed. The fix is to start the new flops from the scan
input's old net, so that the delay cell stays in the path, but it changes the
ECO layout, which would then need its sign-off again (about two hours), so it
is not in this release. A trial of that change on r08's base, with the
ECO script otherwise the same, kept the cell in the chain but left only
+0.003 ns into the index registers in the flow (r08: +0.199 ns), so the fix
needs more than that one line. The row ``eco_package_readback`` in
``signoff/pending`` keeps it. Every other part of the ECO package read back
(abstracts, netlists, constraints, database, GDS, manifest), and its timing
reports give setup +0.161 ns and hold +0.068 ns on the flow's extraction.

Not checked
===========

* DRC did not check density, and the SRAM macros are black boxes to DRC and
  LVS. TopMetal1 covers 5.8% of the block, under the deck's minimum density,
  and the block has no metal fill (design review, DR-18).
* Equivalence and the RTL comparison hold ``scan_en`` at 0. The RTL
  comparison rests on random simulation for 61 of 38,003 compare points in the base and 64 of 38,033 in the ECO revision (r06: 61 and 62) compare points.
* Four mutants survive in both revisions, the same four as in r06 (bench
  notes, section on surviving mutants).
* The intra turnaround ran on the base RTL only, since the ECO does not touch
  intra prediction.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
