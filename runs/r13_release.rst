=====================================================
r13: release 1.1.2, three RTL defects mended
=====================================================

Release 1.1.1 (run r12) had three defects in its RTL. This run rebuilds both
revisions on the mended RTL and signs them off again at the targets of
release 1.1.1. Ports, cycle counts, outline, grid and ECO provisions are
unchanged.

Defects and fixes
=================

* Clip table. ``CLIP`` of ``mbrec_dbk_threshold`` had been copied from a
  misprinted table of the specification and was one lower than the
  standard's C at 27 of the 64 indexes. Every bS 1 edge at those indexes was
  filtered too weakly: at QP 17 with flat tiles, p1 of two edges of
  macroblock (1,0) stayed at 171 and 169 where 170 and 168 are due. The
  localparam, the specification's table and the model's table now hold the
  standard's values.
* Picture copy. ``param_ready_q`` was decided on the configuration copy of
  the cycle before a transfer, while the picture took ``deblock_off`` and
  the base from the copy of the transfer cycle. A copy that arrived at the
  edge between them started a picture with ``enable`` 0, undeblocked or at a
  base that the node only held with ``enable`` 0. The sequencer now
  registers both fields beside ``param_ready_q`` every cycle and the picture
  takes those.
* Ring reset crossing. The core half of the ring handshakes was cleared by
  ``ring_rst_n`` at once through an asynchronous-assert synchronizer. Its two
  toggles then cleared through the reset net at different times, and
  ``cfg_arrive`` could pulse at any time against ``clk``, so the eleven copy
  registers could take any mix of two copies. The other way, ``stat_copy``
  sampled status registers that a core reset clears asynchronously. The
  core half now takes the ring reset from ``mbrec_clocked_reset_sync``, two
  flops on ``clk`` without a clear, so it enters and leaves reset at ``clk``
  edges. A status copy is sent three edges after its take, only if
  ``core_running`` was the same at the edges before and after the take.

Each fix has a test that failed on the RTL of release 1.1.1 and passes now:

.. list-table::
   :header-rows: 1

   * - Test
     - On release 1.1.1's RTL
     - On release 1.1.2
   * - bench run ``deblock``, clip bytes at QP 17
     - ``clip table: QP 17, bS 1, luma row 0 of macroblock (1,0) has p1 171
       at x = 22 and 169 at x = 30, expected 170 and 168``
     - pass
   * - bench run ``ring``, 30 passes of the PIC word against the copy
     - ``picture 16, PIC word offered 12 cycles after the CTRL = 2 write,
       came out undeblocked at base 6c with 16 of 24 beats wrong``
     - pass
   * - ``make ring-reset``, configuration trials
     - 16 and 24 of 312 trials take the in-flight copy after the reset when
       the reset reaches one toggle 0.3 ns late
     - 0 of 312 wrong
   * - ``make ring-reset``, status trials
     - 166 ``STATUS`` reads show words that mix old and cleared bits
     - 0 of 2,367 wrong
   * - ``make internal-rules``, entry rule
     - the core half in reset 0 ``clk`` edges after ``ring_rst_n`` fell
     - 5 entries, each at the second edge

The new synchronizer brought a mutant that survived the first mutant check
(``stage1`` stuck at 1, which keeps the core half out of every ring reset).
From the random start of the mutant check its status toggle was already 1,
so the node reloaded the held copy and ``STATUS`` read right. The bench run
``ring_reset`` now reads ``STATUS`` after two ring resets between which the
status toggle changes, and catches it. The review of the change (DR-30 to
DR-34) led to two statements of the interface: ``clk`` must run through a
ring reset of at least two ``clk`` edges, and the node's held copy has no
reset.

Run
===

The working build was run first. ``make eco`` and the ECO's frozen, slack
and electrical checks passed on it after the frozen exceptions were renewed
from the ECO stage's list of removed cells (two repair buffers of the base,
``rebuffer4642`` and ``rebuffer5328``, and 24 cells of the old index logic).
Then one ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
8327aac with an empty build folder and the lock beside it, and ``make
release`` on the layouts that it built. The clean build repeated the
working build: the same synthesized netlists and the same final DEFs in both
revisions. The ECO stage's lines:

.. code-block:: text

   eco: 122 cells and 10 flops added, 26 cells of the old logic removed
   eco: threshold index 1.020 ns on placement estimates
   eco: 35 repair buffers, 0 of them on nets outside the patch
   eco: setup 0.120 ns at slow, hold 0.052 ns at fast, threshold index 0.120 ns

``make signoff`` took 60 minutes on 15 cores: about 5 minutes to build both
revisions, 50 minutes for the two sign-off runs side by side at seven
threads (DRC ends last, at 2,721 and 3,016 s), and about 5 minutes for the
own checks and the ECO's proof. Both recording runs compared the lock and
gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=59.19 ... setup_slack_ns=0.1473 hold_slack_ns=0.052958 ...

   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=59.294 ... setup_slack_ns=0.14759 hold_slack_ns=0.052905 ... eco_cells=167

The rtl check left 107 of 38,054 points to random runs in the base and 107
of 38,084 in the ECO revision, in the same four groups as in r12 (deblocking
filters 26, interpolation 35, intra planes 21 and 22, transform 25 and 24).
The mutant check caught 28 of 30 in the base (18 of 20 in control logic),
with the line write (8), ``last_beat`` (26), the ``pic_w`` capture (95) and
the row-5 send (104) surviving, and 29 of 30 in the ECO revision, whose draw
proved the line write mutant equivalent (survivors 26, 95 and 105).

The project's own checks passed in both revisions:

.. code-block:: text

   CHECK intra_turnaround PASS (worst 3 cycles after block 0, limit 5)
   CHECK scan_shift PASS (9 chains, longest 1443 flops, 2950 shifts)
   CHECK gate_duty PASS (821 of 821 gates open and closed over 11 runs)
   CHECK internal_rules PASS (rtl, 11 runs, 69 pictures, 5 ring reset entries and 16 releases judged)
   CHECK internal_rules PASS (netlist, 11 runs, 69 pictures, 5 ring reset entries and 16 releases judged)
   CHECK ring_reset PASS (312 configuration trials, 104 status trials, 2367 STATUS reads)
   CHECK eco.clock_slots          PASS  55 free pins on 17 ungated leaves within 60 um of the threshold fence, 6 gated leaves there not counted
   equivalence: 31 s, exit 0
   signoff: every part passed

Against r12
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 base
     - r13 base
     - r12 ECO
     - r13 ECO
   * - Setup slack, func, slow (ns)
     - +0.220
     - +0.147
     - +0.185
     - +0.148
   * - Hold slack, func, fast (ns)
     - +0.040
     - +0.053
     - +0.040
     - +0.053
   * - Power, workload run, typical corner (mW, at most 60.3)
     - 60.121
     - 59.190
     - 60.228
     - 59.294
   * - Static IR drop, VDD and VSS
     - 0.087%, 0.085%
     - 0.1025%, 0.1035%
     - 0.087%, 0.085%
     - 0.1025%, 0.1035%
   * - Cells synthesized
     - 55,672
     - 55,738
     - 55,785
     - 55,841
   * - Cells in the routed layout
     - 72,255
     - 71,240
     - 72,430
     - 71,381
   * - Cell area, routed (mm2)
     - 1.312
     - 1.305
     - 1.315
     - 1.307
   * - Wire length (m)
     - 4.797
     - 4.774
     - 4.839
     - 4.811
   * - Cells added or moved (limit 250), removed
     -
     -
     - 199, 24
     - 167, 26
   * - Slack into the threshold index registers, flow (ns)
     - 3.345
     - 3.433
     - 0.436
     - 0.120
   * - ``clk`` insertion, slow, mean and skew (ns)
     - 2.489, 0.315
     - 2.296, 0.285
     -
     -
   * - Global route overflow, after routing and after repair
     - 55 on 52, 63 on 60
     - 14 on 14, 19 on 19
     -
     -
   * - RTL comparison, points on random runs
     - 111 of 38,003
     - 107 of 38,054
     - 112 of 38,033
     - 107 of 38,084
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Throughput, workload and bi-predicted 8x8 (cycles)
     - 309, 385
     - 309, 385
     - 309, 385
     - 309, 385

The 17 registers that the fixes add (9 for the picture copy and 8 for the
status send) moved the placement. The rebuilt layout has 1,015 fewer cells
and a tree with a shorter insertion delay, and it draws 0.9 mW less than
r12's, so power has 1.1 and 1.0 mW of margin
under the bar. Setup slack fell by 0.073 ns in the base and 0.037 ns in the
ECO revision, and we did not trace which paths lost it. The ECO's slack into
the index registers fell from 0.436 to 0.120 ns, under the 0.15 ns that the
base's last stage keeps in hand, while sign-off gives the revision +0.148 ns: the worst index path now
starts at ``u_dbk.thr_sent[1]`` and crosses a long wire before the ECO's
add and clip, and it still meets the clock with the rest of the block. The
static drop rose by about 0.02 points, with the worst point on the north
edge.

Release bars
============

Both release runs, side by side at seven threads each after the recording
runs had ended, gave SIGNOFF PASS in 16 minutes. They compared the lock and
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

The hand-off packages of both revisions were written from r13's databases at
commit e3b7823 on the same checkout (``make views RUN=r13`` and ``make
eco-views RUN=r13``), under 2 minutes each with their read-back. Only the
record, the open items, the notes and the layout picture had changed since
8327aac, no stage was run again, and the checksums of every database,
netlist, DEF and GDS were still those taken after the build.

.. code-block:: text

   # run r13
   # commit e3b7823fe00be36faec5c47c4e03f2f3b0b8edaa
   FIGURE view_clk_latency_slow_ns 2.297
   FIGURE view_clk_skew_slow_ns 0.286
   FIGURE view_layout_unloaded_nets 0
   FIGURE view_spef_slow_unannotated_drivers 0
   CHECK view_package PASS

Continuous integration
======================

The CI rehearsal on a clean clone of 1bc7be5 failed in ``ci-flow``: the
floorplan check on the global placement read the parameter input fence at
0.605 against the limit of 0.60. Of its 4,137 um2, the fence's own cells
took 2,150 (0.52), and about 350 um2 were cells outside the fence that
overlapped it before legalization, which moves them out. The legalized
placement of the same run reads 0.515, and the routed layout 0.517. CI's
floorplan check now reads the legalized placement, as ``check-floorplan``
does, so it also judges the halo intruders, the clock gates near the
threshold fence and the legality of the placement. The layout is unchanged.

Not run or not checked
======================

* The RTL comparison is not a full proof in either revision (above).
* ``make ring-reset`` simulates the ring node alone in RTL, with one flop
  of the configuration pair 0.3 ns late or the count's low bits 0.3 ns
  early. It models no metastability, and ``last_tag``, ``fresh_request``
  and the status pair's core-side flops get no skew.
* The bench's copy race meets the failing alignment at one clock phase; the
  outcome where the later copy (base B) meets the ``PIC`` word was not
  produced.
* A stopped ``clk`` through a ring reset is outside the stated conditions
  and was not run (DR-30). The crossing bounds at a slower ``clk`` were not
  run (DR-33).
* Equivalence and the RTL comparison hold ``scan_en`` at 0.
* Activity for power comes from a run without cell delays, so glitch power
  is left out.
* The index slack of the ECO revision is the flow's figure. Sign-off times
  those paths with every other path and does not report them apart.
