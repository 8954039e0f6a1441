==================================================
r11: release 1.1, both revisions with gated banks
==================================================

This is the release run of 1.1. Run r10 measured release 1.0.2, gated the
register banks of six units in the RTL and took the design through the flow
on a working build. Here the final state of that work, commit c708209, is
rebuilt from a clean checkout and signed off in both revisions, and the
release bars, the hand-off packages and the layout picture follow from the
same build.

Run
===

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of c708209,
with an empty build folder, then ``make release`` on the layouts that it
built. The clean build repeated the working build of r10 (485170a) to the
last digit: 55,672 cells synthesized, 72,149 routed, flow setup +0.150 ns
and hold +0.042 ns, and the ECO stage's own lines:

.. code-block:: text

   eco: 109 cells and 10 flops added, 24 cells of the old logic removed
   eco: threshold index 1.374 ns on placement estimates
   eco: 150 repair buffers, 0 of them on nets outside the patch
   eco: setup 0.154 ns at slow, hold 0.042 ns at fast, threshold index 0.834 ns

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Build of both revisions to GDS
     - about 5 min
   * - Both sign-off runs, side by side at seven threads
     - 2 h 17 min (DRC with the extra rules is the last to end, 8,229 s)
   * - Own checks of both revisions, ECO equivalence proof
     - about 8 min
   * - Whole ``make signoff``
     - 2 h 31 min

Both recording runs gave SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8229 s
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=59.098 ... setup_slack_ns=0.15175 hold_slack_ns=0.04075 ...

   PASS  drc          3 of 3 items passed, 8205 s
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=59.2 ... setup_slack_ns=0.1563 hold_slack_ns=0.040812 ... eco_cells=220

The project's own checks passed in both revisions, among them the two that
release 1.1 added:

.. code-block:: text

   FIGURE xcheck_gates_netlist 821
   FIGURE xcheck_gate_edges_netlist 1192092
   FIGURE xcheck_gate_unknown_netlist 0
   CHECK xcheck_netlist PASS
   CHECK eco.gates_clear          PASS  0 clock gates within 60 um of the threshold fence
   CHECK eco.clock_slots          PASS  70 free pins on 20 ungated leaves within 60 um of the threshold fence, 4 gated leaves there not counted
   CHECK scan_shift PASS (9 chains, longest 1450 flops, 2964 shifts)
   equivalence: 56 s, exit 0
   signoff: every part passed

The intra turnaround was 3 cycles in both simulators, the four-state checks
found no unknown at the outputs or at any of the 821 clock gates in the RTL
and the netlists of both revisions, the scan shift passed all nine chains
(1,441 flops at most in the base and 1,450 in the ECO revision), the outline
check found no shape outside the die, and the net check found no driven net
without a load, wire or parasitics. The checksums of every database,
netlist, DEF and GDS were unchanged at the end.

Against r09
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 base
     - r11 base
     - r09 ECO
     - r11 ECO
   * - Power, workload run, typical corner (mW)
     - 85.658
     - 59.098
     - 85.741
     - 59.200
   * - Setup slack, func, slow (ns)
     - +0.156
     - +0.152
     - +0.160
     - +0.156
   * - Hold slack, func, fast (ns)
     - +0.064
     - +0.041
     - +0.064
     - +0.041
   * - Cells synthesized
     - 66,820
     - 55,672
     - 66,837
     - 55,785
   * - Cells in the routed layout
     - 80,647
     - 72,149
     - 80,770
     - 72,345
   * - Cell area, routed (mm2)
     - 1.368
     - 1.305
     - 1.370
     - 1.307
   * - Wire length (m)
     - 4.856
     - 4.693
     - 4.887
     - 4.734
   * - Cells added or moved (limit 250), removed
     -
     -
     - 146, 23
     - 220, 24
   * - Slack into the threshold index registers, flow (ns)
     - 3.133
     - 3.275
     - 0.358
     - 0.834
   * - Static IR drop, VDD and VSS
     - 0.07%, 0.08%
     - 0.09%, 0.08%
     - 0.07%, 0.08%
     - 0.09%, 0.08%
   * - Timed endpoints
     - 49,261
     - 50,595
     - 49,321
     - 50,655

The base draws 31.0% less than r09, against the target of 10%, and the
ECO revision 31.0% less. The synthesized count fell by 11,148 cells, more
than the 7,500 to 10,000 of the target, which stays a pending row with its
cause. Timed endpoints rose by 1,334, the enables of the 821 clock gates
among them.

Hold fell from +0.064 to +0.041 ns. The flow repairs hold to a margin of
0.1 ns on its own estimates after the tree, and its extracted figure on the
routes was +0.042 ns, so sign-off confirms the flow's figure. The worst hold
ends are macro inputs, the address bits 3 and 1 of ``u_dbk.u_line_y0``
(+0.041 ns). We did not trace why they lost 0.023 ns against r09.

The VDD drop rose from 0.07 to 0.09% while the power fell by a third. The
worst node moved from a mid-span rail node to the north row, at x = 1,160 um,
under the input buffers of the reference port (``input14217``). The drop
there is 1.04 mV, and the figure stays far under the 3% of the
specification. We did not trace it further.

Power
=====

``scripts/power_split.py`` split the base's per-instance power table of this
run by kind of cell, as in r10.

.. list-table:: Power at the workload's activity (mW)
   :header-rows: 1

   * - Group
     - r09 base
     - r11 base
   * - Clock tree with the gates
     - 24.078 (3,213 cells)
     - 19.770 (5,626 cells, 821 of them gates)
   * - Flops
     - 45.648
     - 24.477
   * - Other logic, with the hold multiplexers
     - 5.950
     - 4.872
   * - Macros
     - 9.981
     - 9.979
   * - Total
     - 85.658
     - 59.098

The flops fell by 21.2 mW, the figure that r10 predicted. The clock tree
fell by 4.3 mW only, because the tree builder puts a buffer under nearly
every gate: the tree holds 4,805 buffers and inverters against r09's 3,072.

Clock tree
==========

``make clocks`` on the routed base, with the figures of r09 beside them
(the clocking note gives the whole report):

.. list-table:: ``clk`` at the register clock pins (ns)
   :header-rows: 1

   * - Corner
     - r09 mean
     - r09 skew
     - r11 mean
     - r11 skew
   * - slow
     - 1.991
     - 0.272
     - 2.485
     - 0.399
   * - fast
     - 0.870
     - 0.170
     - 1.063
     - 0.219

The 821 gates are sinks of the tree, 808 of them with a buffer or inverter
under them. The free registers are balanced to the gated ones, so the whole
tree is about 0.5 ns deeper at the slow corner. The port budgets count from
the mean arrival, and sign-off's clock and sdc checks pass.

Release bars
============

Both release runs, side by side at seven threads each after the recording
runs had ended, gave SIGNOFF PASS in 39 minutes. They compared every
recorded figure with the renewed ``runs/signoff.csv`` (17 in the base and 18
in the ECO revision) and left out the kit's extra DRC rules, as a release of
over 10,000 cells does. The checksums of the build were unchanged after
them.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: every run passed (signoff-run eco-signoff-run)

Packages
========

The hand-off packages of both revisions were written from r11's databases at
commit abbfde1 on the same checkout (``make views RUN=r11`` and
``make eco-views RUN=r11``). Only the sign-off record and the documents had
changed since c708209, and the checksums of every database, netlist, DEF and
GDS were still those taken after the build. Each package holds 20 files and
its manifest (about 705 MB). The base package was written a second time,
because the layout picture was drawn into the same checkout while the first
one ran, and its manifest had recorded the working tree as changed.

.. code-block:: text

   # mbrec hand-off views, base revision
   # run r11
   # commit abbfde1a422351cf6ce57fb379de5b1ae35e6182
   FIGURE view_layout_unloaded_nets 0
   FIGURE view_spef_slow_unannotated_drivers 0
   FIGURE view_clk_latency_slow_ns 2.485
   FIGURE view_clk_skew_slow_ns 0.399
   view check: every part passed

   # mbrec hand-off views, eco revision
   view check: every part passed
   eco-views exit 0

The packages' timing reports, on the flow's extraction, give setup
+0.150 ns and hold +0.042 ns in functional mode for the base and +0.154 and
+0.042 ns for the ECO revision, and +6.846 and +0.082 ns in scan mode for the
base.

Not checked
===========

* DRC did not check density, and the SRAM macros are black boxes to DRC and
  LVS. TopMetal1 covers 5.8% of the block and the block has no metal fill
  (design review, DR-18).
* The sign-off RTL comparison is not a full proof in either revision. In the
  base, 377 of its 38,003 compare points (385 of 38,033 in the ECO revision)
  rest on 20,000 random cycles, the first of them
  ``u_dbk.g_lane[0].u_filter.edge_step_q``, against 61 of 38,003 in r09.
  The check passes with this note.
* Equivalence and the RTL comparison hold ``scan_en`` at 0.
* Six mutants survive in both revisions (numbers 104 and 19 of the base's
  draw are 105 and 20 in the ECO revision's): the four of r06 and the two
  that r10 listed in ``signoff/pending``. The testbench is locked for this
  release.
* The intra turnaround ran on the base RTL only, since the ECO does not touch
  intra prediction.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
* The index slack of the ECO revision is the flow's figure. Sign-off times
  those paths with every other path and does not report them apart.
