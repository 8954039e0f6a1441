==========================================================
r12: release 1.1.1, equivalence and test closure
==========================================================

Release 1.1 (run r11) was signed off in both revisions, but its sign-off RTL
comparison left 377 of 38,003 compare points (385 of 38,033 in the ECO
revision) to random runs, where release 1.0.2 left 61, and six mutants of
the sign-off draw survived. This run finds the cause of the random points
and removes most of them in the layout flow, adds the checks that the
survivors and the gating coverage need, and signs off both revisions again.
Function, ports, cycle counts, RTL, outline, grid and ECO provisions are
those of release 1.1.

Equivalence
===========

The check's own list (``points.txt`` of the rtl check) was read for the
routed base of r11 and for the synthesized netlist of the same commit. Of
the 377 routed points, 111 were also undecided in the synthesized netlist
and 266 were new in the layout. All of them end in registers of four
arithmetic units:

.. list-table:: Points on random runs by group, base revision
   :header-rows: 1

   * - Registers
     - Arithmetic in the cone
     - r09
     - r11 synthesized
     - r11 routed
     - r12 routed
   * - ``u_dbk`` filters, ``out_p0``, ``out_q0`` (``out_p1`` in the ECO)
     - strong and normal filter sums of five or six pixels
     - 27
     - 28
     - 85
     - 28
   * - ``u_interp`` filters, newest history entries
     - row filter, ``8 s1`` plus two selected and shifted differences
     - 0
     - 34
     - 102
     - 34
   * - ``u_intra``, ``plane_h``, ``plane_v``, ``plane_base``
     - plane gradients and the corner sum
     - 22
     - 24
     - 43
     - 24
   * - ``u_itx`` butterflies, ``even_q``, ``odd_q``
     - products by the transform's constants, summed
     - 12
     - 25
     - 147
     - 25
   * - Total
     -
     - 61
     - 111
     - 377
     - 111

Two causes were found:

* Layout. The router's timing repair rebuilt the cones of these sums from
  their leaves, and the comparison
  could no longer pair their inner nets with the RTL's. That accounts for
  the 266 points that the layout added. The repair now keeps the
  synthesized logic and only sizes and buffers (``tools/`` names the
  router's setting). The routed base then leaves exactly the synthesized
  netlist's 111 points, and the ECO revision 112.
* Synthesis. Each sum of several shifted operands is planned as one
  carry-save tree, while the RTL writes it as two-input additions. With few
  inner nets in common, each output bit above the lowest few needs a proof
  over the whole cone, and the comparison's conflict limit ends it. The interpolation group is new since release 1.1,
  whose gated banks moved the sample selection out of the register into
  logic ahead of it; we did not find why that made the row sums harder.

Synthesis attempts
------------------

Each attempt changed one setting of the synthesis script on the same RTL
and was judged by points, cells and setup (specification's review, DR-28).
The first three were compared on the synthesized netlist with a scratch
configuration of the rtl check that reads the floorplan's DEF and does not
hold ``scan_en`` (104 points at the release 1.1 settings there, against 111
with the hold). The last two were taken through the layout flow with the
repair setting above and compared by the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Points
     - Cells, synthesized
     - Setup, synthesis (ns)
     - Result
   * - release 1.1 settings
     - reference
     - 104 (scratch), 111 (routed)
     - 55,672
     - -1.239
     - kept
   * - rewrites that are hard to prove left out (``-provable``)
     - the synthesis manual names it for proofs without hints
     - 111 (scratch)
     - 55,877
     - -1.240
     - more points, dropped
   * - no late forms, no late collapse, no choice trees
     - keeps the sums' operators closer to the text
     - 101 (scratch)
     - 55,736
     - -1.457
     - 3 fewer points for 0.22 ns of setup, dropped
   * - intermediate sum words kept (filter, row and column sums,
       butterfly parts, plane sums)
     - gives the proof inner nets in common with the RTL
     - 129 (scratch)
     - 56,707
     - -1.090
     - more points, dropped
   * - low effort
     - less restructuring of the sums
     - 105 (routed)
     - 56,413
     - -1.231
     - 6 fewer points, flow setup +0.174 ns against +0.244, dropped
   * - area goal
     - smaller sums, closer to ripple adders
     - 110 (routed)
     - 55,718
     - -1.147
     - 1 fewer point, flow setup +0.152 ns, dropped

A kept boundary around the filter was not tried, for the reason the review
gives (DR-28). A second repair setting that rebuilds only small cones
(``-light_remap`` in ``tools/``'s terms) left 116 points on the routed base
at +0.197 ns flow setup, so keeping the logic whole was taken.

No attempt came near the target of no random points or r09's 61. The 111
base points (112 in the ECO revision) stand in ``signoff/pending`` with their
cause. These registers are not left unproved elsewhere: the equivalence
proof of CI covers the placed netlist against the RTL, the ECO's own proof
covers the ECO netlist against the changed RTL, and sign-off's equiv check
proves each routed netlist against its synthesized one, all without random
runs.

Tests
=====

The bench gained no run (DR-25). Its new acceptance check of
``param_ready`` joins every run: the port must be low in the cycle after any
word taken, and high in the second cycle after a ``PIC`` word, an ``MB``
word or an ``EDGE`` word that ``MV`` words follow, unless ``rst_n`` fell in
between. All 11 base runs and the 12 of the ECO revision pass with 309 and
385 cycles, judging 44 to 426 words a run. The queue room mutant of
``mbrec_seq``, applied by hand, failed every run of both revisions, and the
sign-off draws below catch it.

Two own checks join ``make tests`` and ``make eco-tests``:

* ``gate-duty`` runs every bench run with a counter in each clock gate and
  fails unless each gate's enable was seen at 1 and at 0 out of reset. All
  821 gates pass over the 11 base runs and the 12 ECO runs. Four spare slices
  of the reference request skid open only in the ``backpressure`` run. With
  the access enable of ``u_fetch`` tied to 1 in a scratch copy, every run
  still gave ``BENCH PASS`` and the check failed with 804 of 821 gates.
* ``internal-rules`` watches, in every bench run on the RTL and the
  synthesized netlist, that each line word is written as often as the
  schedule states (H times a picture, H - 1 for the row-5 word of the last
  macroblock) and that the core half of the ring handshakes leaves reset at
  the second ``clk`` edge after ``ring_rst_n`` rises. It judged 37 pictures,
  56,240 words, 7,726 line writes and 14 ring reset releases in each view of
  the base (45, 68,400, 8,430 and 16 in the ECO revision). With the row-5
  send mutant every run failed in both views (``picture 0 (10x4): u_win0
  word 128 written 20 times, expected 4``), and with the link reset
  synchronizer mutant too (``core half of the handshakes out of reset with
  ring_rst_n 1, 1 clk edges after its rise``), while the bench passed.

Writing the line rule down showed one exception in the unmutated design:
the flush does not write the row-5 word of a picture's last macroblock,
because no macroblock below reads it. The schedule states it.

Run
===

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 21ebcf7,
with an empty build folder, then ``make release`` on the layouts that it
built. The clean build repeated the working build to the last digit: the
same synthesized netlist and the same final DEF in both revisions, 55,672
cells synthesized and 72,255 routed, flow setup +0.244 ns and hold
+0.039 ns, and the ECO stage's own lines:

.. code-block:: text

   eco: 109 cells and 10 flops added, 24 cells of the old logic removed
   eco: threshold index 1.471 ns on placement estimates
   eco: 80 repair buffers, 0 of them on nets outside the patch
   eco: setup 0.246 ns at slow, hold 0.040 ns at fast, threshold index 0.436 ns

The ECO stage found its scan anchor by register name, and the ECO's frozen
exceptions were renewed from the stage's own list of removed cells
(``eco_removed.txt``): two repair buffers of the base (``rebuffer4828`` and
``rebuffer5557``) and the same 22 cells of the old index logic. Before the
whole run, ``make eco`` and the frozen check of the ECO configuration passed
on the working build (DR-27).

``make signoff`` took 78 minutes on 15 cores: about 5 minutes to build both
revisions, 65 minutes for the two sign-off runs side by side at seven
threads (DRC ends last, at 3,870 and 3,928 s), and about 8 minutes for the
own checks and the ECO's proof. Both recording runs gave SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3870 s
   SIGNOFF PASS mbrec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=60.121 ... setup_slack_ns=0.21972 hold_slack_ns=0.039542 ...

   PASS  drc          3 of 3 items passed, 3928 s
   SIGNOFF PASS mbrec_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=60.228 ... setup_slack_ns=0.18488 hold_slack_ns=0.040353 ... eco_cells=199

The clean checkout stood outside the project's folder, so the recording runs
found no lock to compare and judged the lock not applicable. ``signoff
lock`` passed on the same commit in the project's own checkout, and the
release runs below compared the lock.

The rtl check left 111 of 38,003 points to random runs in the base and 112
of 38,033 in the ECO revision, the same sets as on the working build. The
mutant check caught 27 of 30 in each draw (18 of 20 in control logic). The
queue room mutant (14) was caught in both, in run ``intra`` of the base and
``ring`` of the ECO revision. The survivors are the line write (8), the link
reset synchronizer (19, ECO 20), ``last_beat`` (25), the ``pic_w`` capture
(95) and the row-5 send (104, ECO 105). A mutant check of the base alone on
the working build, at four threads, proved mutant 8 equivalent and counted
28 of 30, so that verdict depends on how far the command's proof gets.

The project's own checks passed in both revisions, among them the two new
ones:

.. code-block:: text

   CHECK gate_duty PASS (821 of 821 gates open and closed over 11 runs)
   CHECK internal_rules PASS (rtl, 11 runs, 37 pictures and 14 ring reset releases judged)
   CHECK internal_rules PASS (netlist, 11 runs, 37 pictures and 14 ring reset releases judged)
   CHECK eco.clock_slots          PASS  35 free pins on 16 ungated leaves within 60 um of the threshold fence, 0 gated leaves there not counted
   CHECK scan_shift PASS (9 chains, longest 1441 flops, 2946 shifts)
   equivalence: 40 s, exit 0
   signoff: every part passed

Against r11
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 base
     - r12 base
     - r11 ECO
     - r12 ECO
   * - RTL comparison, points on random runs
     - 377 of 38,003
     - 111 of 38,003
     - 385 of 38,033
     - 112 of 38,033
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Power, workload run, typical corner (mW, at most 60.3)
     - 59.098
     - 60.121
     - 59.200
     - 60.228
   * - Setup slack, func, slow (ns)
     - +0.152
     - +0.220
     - +0.156
     - +0.185
   * - Hold slack, func, fast (ns)
     - +0.041
     - +0.040
     - +0.041
     - +0.040
   * - Cells synthesized
     - 55,672
     - 55,672
     - 55,785
     - 55,785
   * - Cells in the routed layout
     - 72,149
     - 72,255
     - 72,345
     - 72,430
   * - Cell area, routed (mm2)
     - 1.305
     - 1.312
     - 1.307
     - 1.315
   * - Wire length (m)
     - 4.693
     - 4.797
     - 4.734
     - 4.839
   * - Cells added or moved (limit 250), removed
     -
     -
     - 220, 24
     - 199, 24
   * - Slack into the threshold index registers, flow (ns)
     - 3.275
     - 3.345
     - 0.834
     - 0.436
   * - Static IR drop, VDD and VSS
     - 0.09%, 0.08%
     - 0.087%, 0.085%
     - 0.09%, 0.08%
     - 0.087%, 0.085%
   * - ``clk`` insertion, slow, mean and skew (ns)
     - 2.485, 0.399
     - 2.489, 0.315
     -
     -
   * - Global route overflow, after routing and after repair
     - 18 on 18, 30 on 29
     - 55 on 52, 63 on 60
     -
     -
   * - Own checks, new in 1.1.1
     -
     - gate coverage 821 of 821, internal rules passed
     -
     - gate coverage 821 of 821, internal rules passed
   * - Throughput, workload and bi-predicted 8x8 (cycles)
     - 309, 385
     - 309, 385
     - 309, 385
     - 309, 385

The base gained 0.068 ns of setup slack at sign-off. We did not trace which
paths gained. The rebuilt layout draws 1.0 mW more, most of it in the clock
tree (20.637 mW against 19.770), which the
tree builder made on the new placement with 4,978 buffers and inverters
against 4,805. Power stays under the bar of 60.3 mW by 0.18 mW in the base
and 0.07 mW in the ECO revision, a margin that a later change must watch.
The ECO's slack into the index registers fell from 0.834 to 0.436 ns. The
ECO's own repair keeps the logic of the patch as synthesized too, and the
path still meets the clock. Global routing ends on more overflow, mostly in the
east mouth of channel A, and detailed routing clears it with no violation.
Hold at the fast corner is unchanged within 2 ps.

Release bars
============

Both release runs, side by side at seven threads each after the recording
runs had ended, gave SIGNOFF PASS in 20 minutes. For them the clean
checkout was given the lock beside it, and both compared it. They compared
every recorded figure with the renewed ``runs/signoff.csv`` (17 in the base
and 18 in the ECO revision) and left out the kit's extra DRC rules, as a
release of over 10,000 cells does. The checksums of the build were
unchanged before and after them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: every run passed (signoff-run eco-signoff-run)

Packages
========

The hand-off packages of both revisions were written from r12's databases at
commit bda19b3 on the same checkout (``make views RUN=r12`` and ``make
eco-views RUN=r12``), about 2 minutes each with their read-back. Only the
record, the documents, the open items and the testbench notes had changed
since 21ebcf7, no stage was run again, and the checksums of every database,
netlist, DEF and GDS were still those taken after the build. Each package
holds 20 files and its manifest (about 705 MB).

.. code-block:: text

   # mbrec hand-off views, base revision
   # run r12
   # commit bda19b38d9d308b60693de2eccd1b78a3422bc88
   FIGURE view_clk_latency_slow_ns 2.489
   FIGURE view_clk_skew_slow_ns 0.315
   FIGURE view_layout_unloaded_nets 0
   FIGURE view_spef_slow_unannotated_drivers 0
   CHECK view_package PASS

Not run or not checked
======================

* The RTL comparison is not a full proof in either revision (above).
* The three synthesis attempts that were compared on the synthesized netlist
  used a scratch configuration of the rtl check, not the sign-off
  configuration on a routed layout.
* The cause of the new interpolation group of random points (since release
  1.1) was not found.
* Equivalence and the RTL comparison hold ``scan_en`` at 0.
* The internal rules run on the synthesized netlist, not on the routed one,
  and only count writes: the data and order of the line words, and pictures
  cut by a core reset, are not judged. Gate coverage runs on the RTL only and
  does not show that a gate closes whenever its bank must hold.
* The intra turnaround ran on the base RTL only, since the ECO does not touch
  intra prediction.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
* The index slack of the ECO revision is the flow's figure. Sign-off times
  those paths with every other path and does not report them apart.
