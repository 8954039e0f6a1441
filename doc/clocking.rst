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
figures below are from the final routed database of run r08. Its parasitics are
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
     - 1.906
     - 1.991
     - 2.177
     - 0.272
   * - ``clk``
     - fast
     - 11,526
     - 0.824
     - 0.870
     - 0.995
     - 0.170
   * - ``ring_clk``
     - slow
     - 125
     - 0.565
     - 0.569
     - 0.573
     - 0.007
   * - ``ring_clk``
     - fast
     - 125
     - 0.240
     - 0.245
     - 0.249
     - 0.009

.. list-table:: Macro clock against its wrapper's registers (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Fast
   * - ``u_fetch.u_win0``
     - -0.513
     - -0.233
   * - ``u_fetch.u_win1``
     - -0.386
     - -0.126
   * - ``u_intra.u_above_y``
     - -0.512
     - -0.221
   * - ``u_intra.u_above_c``
     - -0.508
     - -0.218
   * - ``u_recon.u_work``
     - -0.542
     - -0.232
   * - ``u_dbk.u_line_y0``
     - -0.545
     - -0.234
   * - ``u_dbk.u_line_y1``
     - -0.581
     - -0.241
   * - ``u_dbk.u_line_y2``
     - -0.577
     - -0.240
   * - ``u_dbk.u_line_c0``
     - -0.498
     - -0.213
   * - ``u_dbk.u_line_c1``
     - -0.496
     - -0.216

The offset is built at the slow corner and shrinks with the cell delays at the
fast one. On the placement estimates the tree stage measures 0.101 ns of skew
on ``clk`` at the slow corner and a mean insertion delay of 1.990 ns. The
routed wires are less even than the estimate, so the skew grows to 0.272 ns.
``u_fetch.u_win1`` keeps the smallest offset (-0.386 ns at slow), and its
read paths still pass. Sign-off's clock checks pass on this layout, and setup
at the slow corner meets with 0.156 ns to spare. The tree builder's own repair of a routed tree
took the skew it counts (macros and clock gates included) from 0.73 to
0.67 ns and gained 0.02 ns of setup for 0.01 ns of hold and 850 changed clock
cells, so the flow does without it.

Timing on the routes
====================

After detailed routing the flow extracts the wires with the kit's rules and
the via resistances of its technology LEF. The slow corner then reads the
capacitance 12% up and the fast one 12% down, as sign-off does. The last
stage (``flow/eco.tcl``) repairs only what fails on that extraction: setup
is taken to 0.15 ns, hold to 0, and every input port is left with a buffer
as its only load. Only the nets that change are routed again.

The stages estimate wires from the placement or the global routes, with the
platform's per-layer values, and read long wires as faster than the
extraction does. In r03 the last stage therefore found 4 ends up to 0.10 ns
late and closed them by resizing 3 cells. In r08 it found +0.100 ns at the
slow corner, under the 0.15 ns margin that covers the difference to
sign-off's figure, and took it to +0.149 ns. It also put a buffer in front of
the loads of one input port. The slack into the threshold index registers
(``index_alpha`` and ``index_beta``) is the one that the ECO needs, at least
2.5 ns at the slow corner.

.. list-table:: Slow-corner setup, fast-corner hold and index slack by stage, run r08 (ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Index slack
   * - Detailed placement (ideal clock)
     - 0.253
     -
     - 3.098
   * - Clock tree
     - 0.495
     - 0.100
     - 3.081
   * - Global route
     - 0.554
     - 0.096
     - 3.079
   * - Final, extracted
     - 0.149
     - 0.068
     - 3.133
   * - Sign-off
     - 0.156
     - 0.064
     -

ECO provisions
==============

The ECO's ten flops join existing leaves of ``clk`` near the threshold logic.
The report counts the leaf nets whose driver stands within 60 um of the
threshold fence and the pins that each could still take under the limit of
8. In r08, 15 such leaves have 33 free pins, against the 12 that the
ECO needs.
