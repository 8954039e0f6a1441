=====================================
r05: ECO revision, deblocking offsets
=====================================

The functional ECO of the specification, taken as a script on the routed
database of r04 and signed off again at the same targets. The base revision's
RTL, flow and database are unchanged. The patches and scripts are those of
the commit that adds this record.

* RTL (``eco/rtl.patch``): ten offset flops in ``mbrec_dbk_threshold``,
  loaded while the held parameter word is a ``PIC`` word, and a separate
  add and clip ahead of ``index_alpha`` and ``index_beta``.
* Bench (``eco/tb.patch``): the model applies the offsets of each picture,
  and the new run ``offsets`` changes them at every picture, with both
  extremes, mixed signs and QPs at both ends of the clip.

The patch
=========

Synthesis of the changed RTL gave 66,837 cells (66,820 for the base) and ten
more flops. The ECO stage compared it with the routed base netlist by
simulated function and took from it only what the layout lacked:

.. code-block:: text

   eco: 103 cells and 10 flops added, 23 cells of the old logic removed
   eco: 29 repair buffers, 0 of them on nets outside the patch
   eco: 0 nets over the antenna ratio after routing
   eco: 0 slew, load or fanout violations
   eco: setup 0.222 ns at slow, hold 0.073 ns at fast, threshold index 0.271 ns

The load strobe and the offset fields travel from the parameter input
register in the north band to the threshold fence in channel B, about 1.1 mm,
and the repair buffers are on those eleven nets, close to the 30 that the plan
counted. The ten flops took clock leaves with free slots beside the fence,
and their resets joined the core reset net of ``index_valid``, which repair
then split. Chain 0 grew from 1,440 to 1,450 flops. The incremental global route
left 17 tracks of overflow on 16 gcell edges, all with free tracks, and the
incremental detailed route ended with no violation. The whole stage took
about a minute.

The first patch failed the equivalence proof. A reused layout net matched the
new load strobe on 2,048 uniform random vectors but also fired, in rare
states, while an ``EDGE`` word was held, because it came from the base
decoder's ``consume`` logic. The vectors now come in four blocks with ones at
different rates, and a reused net must also rest on the same registers. The
proof then passed, and it passes on the final layout (``make eco-equiv``,
46 seconds).

The add and clip cost more than the plan's 2.1 ns. Synthesis mapped them as a
ripple of small cells in a unit with slack to spare, so the index paths went
from 3.42 ns of slack in r04 to 0.27 ns after the patch. They are no longer
the worst paths, and repair of the patch's own cells gained nothing there.

Sign-off
========

The whole sign-off ran once on this layout (``signoff run
signoff/mbrec_eco.toml -D build=build/r04 -j 8 --record``, 114 minutes) and
gave SIGNOFF PASS. The checksums of the netlist, DEF and GDS were the same
before and after the run.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  frozen       9 of 9 items passed, 650 s
           note: clock_tree: frozen.except allows 10 changes
           note: placement: frozen.except allows 23 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 1589 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 6826 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... setup_slack_ns=0.17214 hold_slack_ns=0.069505 ... eco_cells=142
   SIGNOFF PASS mbrec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (base)
     - r05 (ECO)
   * - Setup slack, func, slow (ns)
     - +0.170
     - +0.172
   * - Hold slack, worst corner (ns)
     - +0.070 (func, fast)
     - +0.070 (func, fast)
   * - Slack into the threshold index registers, flow, routed (ns)
     - 3.420
     - 0.271
   * - Clock skew, ``clk`` (ns)
     - 0.278
     - 0.279
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.13%
     - 0.22%, 0.13%
   * - Power, workload run, typical corner (mW)
     - 87.3
     - 87.3
   * - Signal wire (m)
     - 4.89
     - 4.92
   * - Cells added or moved (limit 250)
     -
     - 142 added, 0 moved, 23 removed
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - Bench figures (cycles a macroblock)
     - 309, 385
     - 309, 385

The frozen check compared the final DEF with r04's: ports, pins, pin order,
outline, the TopMetal1 grid and its vias are unchanged, no base cell moved,
and the clock tree differs only by the ten new sinks. DRC did not check
density, and the macros are black boxes to DRC and LVS. The RTL comparison
rests on random simulation for 62 of 38,033 compare points. The same four
mutants survive as in the base revision, none in the offset path.

The own checks passed on the patched layout (``make eco-tests``): scan shift
through all nine chains with 11,661 scan flops and the capture check, and the
four-state reset check on the changed RTL and its netlist with no unknown.
The hand-off views of the revision were written and read back at each corner
(``make eco-views``).
