======================================================
r10: release 1.1, measurement and gated register banks
======================================================

Release 1.0.2 (run r09) signed off at 85.7 mW at the workload's activity,
with only the inverse transform and intra prediction behind clock gates. This
run measures where r09's power went, gates the register banks of the six other
units in the RTL, adds the two checks that the review of the change asked for
(DR-23, DR-24), and takes the gated design through the flow to a routed base
and a routed ECO revision on the working build. It is not the release run: the
whole sign-off from a clean checkout follows as its own run.

Measurement of r09
==================

``scripts/power_split.py`` splits the sign-off command's per-instance power
table of r09 (typical corner, the workload's activity) by kind of cell. The
clock tree is every buffer and inverter that drives a clock net of the final
DEF, and the clock gates.

.. list-table:: r09 power at the workload's activity (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock tree
     - 3,213
     - 12.080
     - 11.997
     - 0.001
     - 24.078
     - 28.1%
   * - Flops
     - 11,651
     - 44.678
     - 0.962
     - 0.008
     - 45.648
     - 53.3%
   * - Hold multiplexers
     - 11,159
     - 0.214
     - 0.202
     - 0.001
     - 0.417
     - 0.5%
   * - Other logic
     - 54,624
     - 1.238
     - 4.289
     - 0.006
     - 5.533
     - 6.5%
   * - Macros
     - 10
     - 9.942
     - 0.037
     - 0.002
     - 9.981
     - 11.7%
   * - Total
     - 80,657
     - 68.152
     - 17.488
     - 0.019
     - 85.658
     - 

The flops' power is almost all internal, that is their clock pins. A flop on
a hold multiplexer drew about 5.0 uW, one behind a gate of ``u_itx`` 0.50 uW
and one of ``u_intra`` 0.29 uW. Leakage is negligible at the typical corner.
The saving therefore has to come from the flops' clock pins and the leaf
buffers that drive them, and not from the multiplexers themselves.

``scripts/enable_slack.tcl`` finds, for every flop of r09's routed layout,
the cell behind its D pin that turns the flop's own Q back in, checked
against the cells' Liberty functions, and times the paths through that
cell's select pins at the slow corner with r09's extraction and the 5%
derate.

.. list-table:: r09 flops with a hold multiplexer
   :header-rows: 1

   * - Unit
     - Flops
     - Held
     - Enable slack under 0.5 ns
   * - ``u_fetch``
     - 1,439
     - 1,426
     - 0
   * - ``u_interp``
     - 1,630
     - 1,609
     - 0
   * - ``u_recon``
     - 481
     - 476
     - 0
   * - ``u_dbk``
     - 2,823
     - 2,559
     - 1
   * - ``u_seq``
     - 713
     - 711
     - 0
   * - ``u_out``
     - 342
     - 341
     - 0
   * - ``u_itx``, ``u_intra``, others
     - 4,223
     - 1,360
     - 0
   * - Total
     - 11,651
     - 8,482
     - 1

The one flop under 0.5 ns is ``u_dbk.u_line_c0.wdata_q[7]`` (0.489 ns), a
wrapper register that stays ungated anyway. The hold structure was a single
``a22oi`` for 5,552 flops and two cells (``o21ai`` and ``nand2``, ``a21o`` and
``nor2b`` and others) for about 2,200. Of the 8,454 flops that synthesis had
named as enable flops, 8,445 were recognised.

Enable duty was measured on the workload run of the locked testbench with a
counter bound into every gate (``make gate-duty``). The gated design's enables
are the r09 hold conditions written as enables, so their duty is r09's.

.. list-table:: Duty of the new gates, weighted by the flops behind each
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Duty
   * - ``u_fetch``
     - 99
     - 757
     - 0.013
   * - ``u_interp``
     - 196
     - 1,553
     - 0.232
   * - ``u_recon``
     - 41
     - 327
     - 0.082
   * - ``u_dbk``
     - 231
     - 1,811
     - 0.088
   * - ``u_seq``
     - 90
     - 643
     - 0.001
   * - ``u_out``
     - 23
     - 178
     - 0.077

Prediction. A gated flop of ``u_itx`` (duty 0.056) and of ``u_intra`` (duty
0.014) drew about 0.2 uW plus 5.3 uW times its duty. On that model the 5,269
newly gated flops fall from about 27 mW to about 4 mW. The ungated tree's
sinks fall from 11,526 registers and 141 gates to about 3,400 registers and
820 gates, and a gate drew 2.4 uW in r09, so the tree should fall from 24 mW
to 11 to 13 mW. The total was predicted at about 50 mW against the target of
77.1 mW.

RTL
===

Three units were gated side by side, each with the locked testbench passing
all eleven runs at 309 and 385 cycles, and each also compared cycle by cycle
with the release 1.0.2 RTL on the testbench's runs. The rules are in the
clocking note, section Clock gates. Three corrections followed on the merged
RTL:

* The gate of ``u_dbk``'s row-5 write flag and column lacked the reset term
  that the other gates of banks with a reset take.
* Operand 0 of ``u_dbk`` had been left ungated for a slack of 0.26 ns, which
  was its D-pin slack. Its enable paths had 1.344 ns, so it is gated like the
  other operands.
* The banks were written out as a loop of gates and flop slices each, about
  a hundred copies of the same lines. They are now instances of one module,
  ``mbrec_gated_bank``. Gates, flops and the grouping of flops under gates
  stayed the same, which the gate-to-flop grouping of the old and new
  netlists and an equivalence proof of the new RTL against the old netlist
  confirmed for ``u_fetch``, ``u_interp`` and ``u_dbk``.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Cells
     - 66,820
     - 55,672
   * - Flops
     - 11,651
     - 11,651
   * - Clock gates
     - 141
     - 821
   * - Flops behind a gate
     - 2,832
     - 8,101
   * - Buffers, inverters
     - 3,936, 9,910
     - 2,802, 5,967
   * - Cell area (mm2)
     - 1.079
     - 1.000
   * - Setup before layout (ns)
     - -1.179
     - -1.3 (varies by 0.1 between runs)

The target was 7,500 to 10,000 cells fewer. The change removes 11,148,
because about 2,200 flops had a hold structure of two cells and the enables'
buffer trees went with it. This is listed in ``signoff/pending``.

On the working build the testbench passes all runs with 309 and 385 cycles,
coverage passes, and the mutants pass their bars. Six mutants survive. The
four of release 1.0.2 still do, renumbered by the new module (8, 14, 25 and
95 of the draw). Two are new: 104, the row-5 send of ``u_dbk`` on every drain
cycle, and 19, the first stage of the ring reset synchronizer on ``clk``
without its reset, which the new module's place in the draw brought in. Each
is listed in ``signoff/pending`` with its cause and the run that would kill
it, since the testbench is locked for this release. Before the bank module,
two other mutants survived (the test pin of one output queue gate and the job
index without its reset); with the banks in one module they are no longer
drawn. The equivalence of global placement with the RTL passes, and the sign-off
command's size, rtl, structure, crossings, equiv and gatesim checks pass on
this build (the rtl check with 98 of 38,003 compare points resting on random
cycles, as in earlier runs).

Four-state check (DR-23)
========================

The check now watches every gate cell in both views (tests, section
Four-state reset check). On the gated design it watches 821 gates in the RTL
and the netlist over 1,452 cycles, with no unknown. Planted in a scratch copy,
a flop without reset ORed into the enable of the butterfly stage gates left
every output known (``FIGURE xcheck_unknown_rtl 0``) and failed the check with
2,520 unknown samples at 2 gates, in both views.

Flow
====

The first trial through the flow showed the threshold fence at 290 cells and
6,927 um2, against 237 and 3,696 um2 in r09. Its pattern ``*u_*threshold*``
also matched the new ``u_dbk`` names ``g_threshold`` and ``u_threshold_gate``,
so the three threshold banks of ``u_dbk`` and their six gates were members of
the fence. The legalizer kept the gates inside their region, next to the ECO's
flops, whatever the flow did with them. The pattern is now ``u_threshold.*``,
which gives 236 cells.

The floorplan check's new items were seen to fail on that trial's layout
(scratch build, clock tree stage):

::

   CHECK eco.gates_clear          FAIL  6 clock gates within 60 um of the threshold fence {u_dbk.g_threshold\[0\].g_slice\[0\].u_threshold_gate.u_cell} ...
   CHECK eco.clock_slots          PASS  124 free pins on 32 ungated leaves within 60 um of the threshold fence

The tree builder puts a buffer or inverter under 808 of the 821 gates, because
the kit's one gate cell (``sg13g2_slgcp_1``) cannot drive eight flops within
the clock slew aim. A gate is therefore a branch point one level above the
leaf, and the slot count takes a leaf as gated when a gate stands anywhere
above it. The first version of the count looked only at the leaf's own driver
and counted those gated leaves as free.

.. list-table:: clk, placement estimates after the tree (ns)
   :header-rows: 1

   * - Figure
     - r09 slow
     - r10 slow
     - r09 fast
     - r10 fast
   * - Mean insertion delay
     - 1.990
     - 2.508
     - 0.955
     - 1.181
   * - Skew over all registers
     - 0.101
     - 0.136
     - 0.102
     - 0.113
   * - Gates' clock pins, mean
     - 1.604 (141)
     - 2.141 (821)
     - 0.782
     - 1.023

.. list-table:: clk, routed and extracted (ns)
   :header-rows: 1

   * - Figure
     - r09 slow
     - r10 slow
     - r09 fast
     - r10 fast
   * - Mean insertion delay
     - 1.991
     - 2.485
     - 0.870
     - 1.063
   * - Skew
     - 0.272
     - 0.399
     - 0.170
     - 0.219

Free registers and gated registers arrive together on average: at the slow
corner after routing the 3,425 free ones have a mean of 2.506 ns and the
8,101 gated ones 2.476 ns. The tree is deeper than r09's by about 0.5 ns, and
its routed skew grew from 0.272 to 0.399 ns at the slow corner. Between
builds of this session the mean insertion delay on the placement estimates
moved between 1.96 and 2.51 ns with small changes to the RTL and the flow,
the last step being the FIRM gates, so the tree's depth is not stable to a
tenth of a nanosecond and is left for the release run to judge.

The routed layout of that build then failed the floorplan check with two
gates within 60 um of the fence, although detailed placement had moved them
out: the legalizations of the clock tree and global route stages move legal
cells towards their nets. Every clock gate is now made FIRM after the move,
and the final layout has none within reach.

A trial build showed the ECO revision at -0.091 ns of setup. The path ran
through a base net of the line bank's read multiplexer, an ``a22oi_1`` in
channel A driving 283 um to a ``nand3`` in channel B. In the base it stood at
0.176 pF and 2.29 ns of slew against a limit of 2.51 ns, and the ECO's
incremental route lengthened it to 0.199 pF and 2.57 ns. The base's design
repairs now keep 20% of each slew limit in hand, and the ECO revision then
met setup with +0.207 ns.

.. list-table:: Base revision on the working build, flow figures
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Utilization of the die by synthesis cells and macros
     - 0.5196
     - 0.4986
   * - Global route overflow, then after repair
     - 25 on 20, 19 on 16
     - 18 on 18, 30 on 29
   * - Setup at slow, hold at fast, extracted (ns)
     - +0.149, +0.068
     - +0.150, +0.042
   * - Index slack (ns)
     - 3.133
     - 3.275
   * - Routed cells
     - 80,647
     - 72,149
   * - Gates moved out of the fence's reach
     - 
     - 2
   * - Free pins on ungated leaves near the fence
     - 33 on 15 leaves
     - 70 on 20 leaves (4 gated leaves not counted)

The overflow stays on the spine's east edge beside the wrappers' pin edges,
as before, so ``global_route_overflow`` stays in ``signoff/pending`` with the
new figures.

A first trial layout of this run (operand 0 still ungated, 813 gates, no slew
margin) was given to the sign-off command's power, slack, clocks and
electrical checks, all of which passed: power 57.311 mW, setup +0.204 ns and
hold +0.043 ns. The size, rtl, structure, crossings, equiv and gatesim checks
passed on a later build of the same RTL.

.. list-table:: Power of that trial at the workload's activity (mW)
   :header-rows: 1

   * - Group
     - r09
     - r10 trial
   * - Clock tree
     - 24.078 (3,213 cells)
     - 17.708 (5,058 cells)
   * - Flops
     - 45.648
     - 24.668
   * - Hold multiplexers
     - 0.417
     - 0.132
   * - Other logic
     - 5.533
     - 4.819
   * - Macros
     - 9.981
     - 9.983
   * - Total
     - 85.658
     - 57.311

The flops fell by 21 mW as predicted. The clock tree fell less than
predicted, to 17.7 mW, because the tree builder added a buffer under nearly
every gate: the tree holds 4,245 buffers and inverters against r09's 3,072.

ECO revision
============

The ECO script ran on the routed gated base with two changes. Its copy of the
gate test went, which the flow's common procedures now hold. And a new flop
now joins the reset and scan enable net with the nearest pin, where it took
the net with the nearest driver: with the gates FIRM the offset flops had
joined a reset net whose driver stood 250 to 320 um away, and the ECO added
249 cells against the limit of 250. The ``[frozen]`` exceptions list exactly
the 24 cells that it removes, with the ten offset flops.

.. list-table:: ECO revision on the working build
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Cells added (sign-off's frozen check), limit 250
     - 146
     - 220
   * - Cells removed, moved
     - 23, 0
     - 24, 0
   * - Setup, hold, index slack, flow (ns)
     - +0.160, +0.064, +0.358
     - +0.154, +0.042, +0.834

Of the 220 cells added, 150 are repair buffers. Some of the patch's cells
find no free place beside the fence and go up to about 90 um away, so the
count moved between 182 and 249 over the builds of this session. It stays
under 250, with less margin than in r09.

Whole sign-off trial
====================

``make signoff`` ran from a clean checkout of 904abc7: the final RTL with the
slew margin, before the gates were made FIRM and before the ECO's reset join.
Its layouts are therefore superseded, and its record was not kept. The
clean build repeated the working build's figures to the last digit, and both
revisions reached SIGNOFF PASS, DRC with the extra rules included, in about
2 h 27 min:

::

   SIGNOFF PASS mbrec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures (base): power_mw=58.486 setup_slack_ns=0.23628 hold_slack_ns=0.08064
   figures (ECO): power_mw=58.585 setup_slack_ns=0.21287 hold_slack_ns=0.08064 eco_cells=205

The project's own checks of that run were stopped unfinished, since they had
passed on the working build. The FIRM gates and the ECO's reset join came
after it, so the release run must show them again.

.. list-table:: Power at the workload's activity, whole sign-off trial (mW)
   :header-rows: 1

   * - Group
     - r09 base
     - r10 base
     - r10 ECO revision
   * - Clock tree
     - 24.078
     - 19.055
     - 19.078
   * - Flops
     - 45.648
     - 24.491
     - 24.550
   * - Other logic, with the hold multiplexers
     - 5.950
     - 4.960
     - 4.977
   * - Macros
     - 9.981
     - 9.980
     - 9.980
   * - Total
     - 85.658
     - 58.486
     - 58.585

The base draws 31.7% less than r09, against the target of 10%.

Not run or not checked
======================

* The whole sign-off of the final layouts and the release bars: the next run
  does them from a clean checkout.
* The layout picture and the hand-off packages are not renewed here.
