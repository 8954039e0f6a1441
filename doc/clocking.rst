================
mbrec clocking
================

``mbrec`` has two clock trees. ``clk`` clocks about 11,500 registers, 140
clock gates and the ten SRAM macros. ``ring_clk`` clocks the 125 registers of
the ring node. Both come in on the west edge. The trees are built in the
clock tree stage (``flow/cts.tcl``) from the detailed placement, and are not
changed after that stage.

Tree
====

Every net of a tree drives at most 8 pins, because the kit's Liberty sets a
fanout limit of 8 that binds clock nets too. The tree builder therefore
groups the sinks into clusters of at most 8 and at most 60 um across, and we
bound the skew between registers at 0.15 ns. Without that bound the builder
spends skew on timing.

The macros' clock pins sit on an earlier branch of ``clk``. Before the tree is
built, each ``A_CLK`` gets a clock latency 0.5 ns under that of the
registers, and the tree builder turns this latency into real skew and then
drops it from the constraints. We want the early clock for two reasons:

- A read costs up to 5.46 ns from clock to ``A_DOUT`` at the slow corner
  (5.73 ns with the 5% derate), and the capture register at the pin edge sees
  7.08 ns of usable period. The 0.5 ns brings the read path to about 1.5 ns
  of slack before wires.
- The macros need up to 1.05 ns of input hold at the slow corner for sharp
  slews and 0.41 ns at the fast one. The early clock pays most of it, so hold
  repair adds few delay cells at the macro inputs. The inputs have several
  nanoseconds of setup to spare.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the tree's mean arrival. Timing and hold
are then repaired with the slow and the fast corner loaded at once, each with
the macros' own views, and a hold margin of 0.1 ns, which the SRAM inputs
need.

``scan_en`` is timed like a ``clk`` input in the flow, so that it gets a
buffer tree and the shift paths get hold repair. Its paths into the ring node
would otherwise be held to one core period by the crossing bound, so the flow
drops their setup check. Sign-off holds ``scan_en`` constant in both modes.
``scan_mode`` stays under case analysis in the flow as well, low in ``func``
and high in ``scan``, because it only selects the reset sources.

Measured figures
================

``make clocks`` runs ``scripts/clock_report.tcl``. It takes the rising edge
at every register clock pin, midway between early and late arrival, at each
corner. Clock gates are left out, because they are branch points of the
tree. A macro's offset is its own arrival less the mean arrival of the
registers of its wrapper, which drive its inputs and capture its output. The
figures below are from the final routed database of run r06. Its parasitics are
extracted with the kit's via resistances, and the capacitance is taken 12%
up at the slow corner and 12% down at the fast one, as sign-off takes it.

.. list-table:: Insertion delay and skew (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``
     - slow
     - 11,526
     - 2.015
     - 2.144
     - 2.292
     - 0.277
   * - ``clk``
     - fast
     - 11,526
     - 0.878
     - 0.943
     - 1.044
     - 0.166
   * - ``ring_clk``
     - slow
     - 125
     - 0.493
     - 0.497
     - 0.500
     - 0.008
   * - ``ring_clk``
     - fast
     - 125
     - 0.221
     - 0.225
     - 0.228
     - 0.007

.. list-table:: Macro clock against its wrapper's registers (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Fast
   * - ``u_fetch.u_win0``
     - -0.571
     - -0.251
   * - ``u_fetch.u_win1``
     - -0.362
     - -0.099
   * - ``u_intra.u_above_y``
     - -0.512
     - -0.221
   * - ``u_intra.u_above_c``
     - -0.540
     - -0.229
   * - ``u_recon.u_work``
     - -0.549
     - -0.237
   * - ``u_dbk.u_line_y0``
     - -0.536
     - -0.229
   * - ``u_dbk.u_line_y1``
     - -0.545
     - -0.232
   * - ``u_dbk.u_line_y2``
     - -0.543
     - -0.231
   * - ``u_dbk.u_line_c0``
     - -0.592
     - -0.270
   * - ``u_dbk.u_line_c1``
     - -0.594
     - -0.271

The offset is built at the slow corner and shrinks with the cell delays at the
fast one. On the placement estimates the tree stage measures 0.091 ns of skew
on ``clk`` at the slow corner and a mean insertion delay of 2.201 ns. The
routed wires are less even than the estimate, so the skew grows to 0.277 ns.
``u_fetch.u_win1`` keeps the smallest offset (-0.362 ns at slow), and its
read paths still pass. Sign-off's clock checks pass on this layout, and setup
at the slow corner meets with 0.170 ns to spare. The tree builder's own repair of a routed tree
took the skew it counts (macros and clock gates included) from 0.73 to
0.67 ns and gained 0.02 ns of setup for 0.01 ns of hold and 850 changed clock
cells, so the flow does without it.

Timing on the routes
====================

After detailed routing the flow extracts the wires with the kit's rules and
the via resistances of its technology LEF. The slow corner then reads the
capacitance 12% up and the fast one 12% down, as sign-off does. The last
stage (``flow/eco.tcl``) repairs only what fails on that extraction: setup
is taken to 0.05 ns, hold to 0, and every input port is left with a buffer
as its only load. Only the nets that change are routed again.

The stages estimate wires from the placement or the global routes, with the
platform's per-layer values, and read long wires as faster than the
extraction does. In r03 the last stage therefore found 4 ends up to 0.10 ns
late and closed them by resizing 3 cells. In r06 it found none, and only put
a buffer in front of the loads of one input port. The slack into the threshold index registers
(``index_alpha`` and ``index_beta``) is the one that the ECO needs, at least
2.5 ns at the slow corner.

.. list-table:: Slow-corner setup, fast-corner hold and index slack by stage, run r06 (ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Index slack
   * - Detailed placement (ideal clock)
     - 0.404
     -
     - 3.085
   * - Clock tree
     - 0.480
     - 0.100
     - 3.180
   * - Global route
     - 0.617
     - 0.100
     - 3.591
   * - Final, extracted
     - 0.222
     - 0.073
     - 3.420
   * - Sign-off
     - 0.170
     - 0.070
     -

ECO provisions
==============

The ECO's ten flops join existing leaves of ``clk`` near the threshold logic.
The report counts the leaf nets whose driver stands within 60 um of the
threshold fence and the pins that each could still take under the limit of
8. In r06, 17 such leaves have 52 free pins, against the 12 that the
ECO needs.
