=====================================================
r14: release 1.1.3, ring node reset at ring_clk edges
=====================================================

Release 1.1.2 (run r13) left the ring node on an asynchronous-assert reset
synchronizer. This run rebuilds both revisions with the node entering the
ring reset at ``ring_clk`` edges, and signs them off again at the targets of
release 1.1.2. Ports, cycle counts, outline, power grid and ECO provisions
are unchanged. The clock tree's slew aim and the ECO's clock leaf choice
changed on the way, as described below.

Defect and fix
==============

The node's registers were cleared by ``u_node_reset_sync``, an
``mbrec_reset_sync`` whose output follows ``ring_rst_n`` at once.
``cfg_copy`` has no reset and loads ``{tag, deblock_off, enable,
pix_base}`` at the ``ring_clk`` edge where ``cfg_send`` is 1, and
``cfg_send`` comes from flops that the same reset clears. A ring reset
falling just before that edge could reach part of ``pix_base`` before the
edge and the send control after it, so ``cfg_copy`` loaded a torn base.
After an odd number of copies ``cfg_req`` ends at 0 either way, so the core
sees a toggle, and if ``ring_rst_n`` reaches the core half's synchronizer a
little later than the node, the core takes the torn copy. With the core
holding base 33 and ``PIX_BASE`` written 5c, it ended holding base 50.

``u_node_reset_sync`` is now an ``mbrec_clocked_reset_sync`` on
``ring_clk``, as the core half's has been since release 1.1.2. The node
enters and leaves reset at the second ``ring_clk`` edge, its registers clear
between edges, and ``cfg_copy`` only loads from settled registers. No other
register without a reset, or on another reset, samples flops that a reset
clears at a time unrelated to its clock: the core's copy registers and
``last_tag`` sample ``cfg_copy``, and the status copy is guarded as in
1.1.2. The node's ``STATUS`` registers sample ``stat_copy``, which the core
half's reset clears at a ``clk`` edge. A torn load can then only happen at
the node's first edge after the fall, and only a read taken at that edge,
which the reset drops, could show it. The crossing list gives ``ring_rst_n`` one synchroniser
entry into both first stages.

.. list-table::
   :header-rows: 1

   * - Test
     - On release 1.1.2's node
     - On release 1.1.3
   * - ``make ring-reset``, 400 send trials: the ring reset falls 0.1 ns
       before the send edge, reaches ``pix_base[3:0]`` 0.3 ns before the
       rest of the node and the core half's synchronizer 0.6 ns after the
       node, with the first ``clk`` edge after the send swept over a period
     - 27 trials leave the core holding ``PIX_BASE`` 50, ``core holds valid
       1, deblock_off 1, enable 1, PIX_BASE 50, expected 1 1 5c``; FAIL
     - 27 trials take 5c whole, the rest keep 33, none wrong
   * - ``make internal-rules``, node entry and release
     - ``ring node in reset with ring_rst_n 0, 1 ring_clk edges after its
       fall``, 0 node entries judged; FAIL
     - 5 entries and 16 releases of each synchronizer in both views
   * - bench run ``ring_reset``, with the ring model of the new interface
     - ``ring_out_valid is 0, expected 1`` for the two words taken before
       the reset's first edge; FAIL
     - pass

The review of the change added DR-35 to DR-41. The bench's ring model had to
follow the node's later entry (DR-35), and ``ring_clk`` must now run through
a ring reset as ``clk`` must (DR-36).

Clock tree and ECO
==================

The first build of the mended RTL met timing but drew 62.248 mW at the
workload's activity, over the 60.3 mW target. The flops, other logic and
macros drew within 0.13 mW of r13's figures, and the clock went from 19.449
to 22.316 mW. On the new placement the tree builder, aiming at its own clock
slew of 84 ps from the libraries, built 15 to 22 levels with 2.24 to
2.84 ns of insertion on placement estimates and 5,053 buffers, where r13's
placement had given 13 to 19 levels and 1.83 to 2.43 ns. Every sink had at
least eight single-load stages on its path, against six in r13, and the
deeper tree also took 1,339 hold buffers at the tree stage and 896 at global
route (651 and 196 in r13).

Sign-off allows 150 ps of clock slew at the typical corner. With an aim of
120 ps at the slow corner the tree stage built 9 to 16 levels, 1.51 to
2.13 ns and 4,766 buffers on the same placement, and the clock drew
18.2 mW. The largest clock slew at a register is 82 ps at the typical
corner in sign-off.

The weaker leaves broke the ECO. It joined five offset flops to a leaf
driven by ``sg13g2_buf_1``, up to 116 um away, and their clock slew was
305 ps at the typical corner (the clocks check failed on 8 pins). Letting
the ECO choose a leaf by slew alone sent one flop to a leaf 343 um away and
the index path to -0.973 ns. Two changes followed:

* The flow sizes the drivers of the ungated leaves within 60 um of the
  threshold fence, the ECO's reserve, up to a drive of at least 4 right
  after the tree is built (8 of 14 in this run). A drive of 8 was tried
  first. Its larger cells stood beside the fence, 40 of the ECO's cells were
  legalized up to 104 um away (35 and 103 um before), and the index path
  ended at -0.272 ns.
* The ECO takes, for each new flop, the nearest leaf with a free pin whose
  pins keep a clock slew of at most 160 ps at the slow corner on placement
  estimates. Its flops see 68 to 93 ps there.

.. code-block:: text

   cts: 14 ungated leaves near the threshold fence, 8 drivers sized up
   eco: 116 cells and 10 flops added, 23 cells of the old logic removed
   eco: threshold index 1.387 ns on placement estimates
   eco: 66 repair buffers, 0 of them on nets outside the patch
   eco: setup 0.120 ns at slow, hold 0.048 ns at fast, threshold index 0.368 ns

The frozen exceptions of the ECO revision were renewed from the ECO stage's
list of removed cells: one repair buffer of the base (``rebuffer5507``) and
22 cells of the old index logic.

Run
===

The working build was run first: the sign-off checks of power, slack,
clocks and electrical in both revisions, frozen in the ECO revision, and
crossings with structure, constraints, exceptions and sdc in the base, all
passed, and so did ``make tests``. Then one ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean checkout of eee38e7 with an empty
build folder and the lock beside it, and ``make release`` on the layouts
that it built. The clean build repeated the working build: the same
synthesized netlists and the same final DEFs in both revisions.

``make signoff`` took 62 minutes on 15 cores: about 5 minutes to build both
revisions, 48 minutes for the two sign-off runs side by side at seven
threads (DRC ends last, at 2,868 and 2,869 s), and about 9 minutes for the
own checks and the ECO's proof. Both recording runs compared the lock and
gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=58.104 ... setup_slack_ns=0.207971 hold_slack_ns=0.043423 ...

   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=58.223 ... setup_slack_ns=0.14008 hold_slack_ns=0.043295 ... eco_cells=192

``make release`` then ran both revisions at the release bars on the same
layouts, side by side, in 17 minutes, and both gave SIGNOFF PASS with the
record compared:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbrec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbrec_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: every run passed (signoff-run eco-signoff-run)

The rtl check left 105 of 38,054 points to random runs in the base and 100
of 38,084 in the ECO revision, in the same four groups as in r13
(deblocking filters 29 and 28, interpolation 33 and 31, intra planes 20,
transform 23 and 21). The mutant check caught 28 of 30 in each revision
(18 of 20 in control logic), with the line write (8), ``last_beat`` (26),
the ``pic_w`` capture (95) and the row-5 send (104, 105 in the ECO draw)
surviving. The ECO's draw no longer proves the line write mutant
equivalent. Both draws hold ``stage2`` of the node's synchronizer stuck at
0, which ``core_reset`` catches.

The project's own checks passed in both revisions:

.. code-block:: text

   CHECK intra_turnaround PASS (worst 3 cycles after block 0, limit 5)
   CHECK scan_shift PASS (9 chains, longest 1443 flops, 2950 shifts)
   CHECK gate_duty PASS (821 of 821 gates open and closed over 11 runs)
   CHECK internal_rules PASS (rtl, 11 runs, 69 pictures, ring reset entries and releases judged: 5 and 16 in the core half, 5 and 16 in the node)
   CHECK internal_rules PASS (netlist, 11 runs, 69 pictures, ring reset entries and releases judged: 5 and 16 in the core half, 5 and 16 in the node)
   CHECK ring_reset PASS (312 configuration trials, 104 status trials, 2367 STATUS reads, 400 send trials, 27 with the copy taken, 0 wrong)
   CHECK eco.clock_slots          PASS  25 free pins on 14 ungated leaves within 60 um of the threshold fence, 0 gated leaves there not counted
   equivalence: 34 s, exit 0
   signoff: every part passed

After the run, commit a434331 moved the set-up of the configuration and
send trials of ``ring_reset_tb`` into one task, which also checks the
synchronized request. ``make ring-reset`` on the working build gave the
same line, and it still fails on the node of release 1.1.2.

Packages
========

``make views RUN=r14`` and ``make eco-views RUN=r14`` wrote both packages
from r14's databases and read them back, first at commit 154908c and again
at 5b76122, the release commit. That commit renews the context of the ECO's
bench patch, whose last bench-notes hunk no longer applied after 154908c
(a CI rehearsal found it in ``make eco-src``). The packages' files did not
change, only their manifests. Every view check passed, with no unloaded net
and no unannotated driver at any corner. Their timing reports, on the
flow's extraction:

.. code-block:: text

   check    mode   corner     worst slack (ns)     TNS (ns)  failing endpoints
   setup    func   slow                  0.174        0.000                  0     (ECO 0.120)
   hold     func   fast                  0.048        0.000                  0     (ECO 0.048)

Against r13
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 base
     - r14 base
     - r13 ECO
     - r14 ECO
   * - Setup slack, func, slow (ns)
     - +0.147
     - +0.208
     - +0.148
     - +0.140
   * - Hold slack, func, fast (ns)
     - +0.053
     - +0.043
     - +0.053
     - +0.043
   * - Power, workload run, typical corner (mW, at most 60.3)
     - 59.190
     - 58.104
     - 59.294
     - 58.223
   * - Clock tree power (mW)
     - 19.449
     - 18.207
     - 
     - 18.239
   * - Static IR drop, VDD and VSS
     - 0.1025%, 0.1035%
     - 0.1088%, 0.1068%
     - 0.1025%, 0.1035%
     - 0.1088%, 0.1068%
   * - Cells synthesized
     - 55,738
     - 55,726
     - 55,841
     - 55,761
   * - Cells in the routed layout
     - 71,240
     - 72,266
     - 71,381
     - 72,435
   * - Cell area, routed (mm2)
     - 1.305
     - 1.310
     - 1.307
     - 1.312
   * - Wire length (m)
     - 4.774
     - 4.809
     - 4.811
     - 4.856
   * - Cells added or moved (limit 250), removed
     -
     -
     - 167, 26
     - 192, 23
   * - Slack into the threshold index registers, flow (ns)
     - 3.433
     - 3.484
     - 0.120
     - 0.368
   * - ``clk`` insertion, slow, mean and skew (ns)
     - 2.296, 0.285
     - 2.069, 0.340
     -
     -
   * - Global route overflow, after routing and after repair
     - 14 on 14, 19 on 19
     - 57 on 53 (15 over the tracks), 223 on 141
     -
     -
   * - Compare points on random runs
     - 107 of 38,054
     - 105 of 38,054
     - 107 of 38,084
     - 100 of 38,084
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

Not run or not closed
=====================

* Global routing ends with more overflow than in r13, 15 gcell edges of it
  over their physical tracks, in the east mouth of channel B. Detailed
  routing cleared it, and the routing and DRC checks pass, but the channel
  has less room than before. It stays in ``global_route_overflow``.
* Hold slack is +0.043 ns in both revisions, 0.010 ns under r13's, with the
  routed ``clk`` skew at 0.340 ns (0.285 ns in r13).
* The send trials give the node one skew (``pix_base[3:0]`` early) and
  reset it just before the send edge only. Metastability is not modelled,
  and a stopped ``ring_clk`` (DR-36) and a ring reset of a single edge
  (DR-39) were not run.
* The flow's timing report with clear arcs (DR-40) was read on the working
  build, whose layout r14 repeats, on placement estimates. It is not a
  sign-off figure.
* The ECO's new cells are legalized up to 72 um from where the script put
  them (41 cells moved), because the rows next to the fence are full. The
  index path meets the clock by 0.368 ns, but it depends on that placement,
  as the trial with drive-8 leaves showed (-0.272 ns).
