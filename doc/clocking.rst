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

Measured figures
================

``make clocks`` runs ``scripts/clock_report.tcl``. It takes the rising edge
at every register clock pin, midway between early and late arrival, at each
corner. Clock gates are left out, because they are branch points of the
tree. A macro's offset is its own arrival less the mean arrival of the
registers of its wrapper, which drive its inputs and capture its output. The
figures below are from the final routed database. Its parasitics are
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
     - 2.109
     - 2.214
     - 2.334
     - 0.225
   * - ``clk``
     - fast
     - 11,526
     - 0.894
     - 0.948
     - 1.043
     - 0.150
   * - ``ring_clk``
     - slow
     - 125
     - 0.452
     - 0.458
     - 0.462
     - 0.011
   * - ``ring_clk``
     - fast
     - 125
     - 0.185
     - 0.192
     - 0.197
     - 0.012

.. list-table:: Macro clock against its wrapper's registers (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Fast
   * - ``u_fetch.u_win0``
     - -0.502
     - -0.184
   * - ``u_fetch.u_win1``
     - -0.592
     - -0.238
   * - ``u_intra.u_above_y``
     - -0.570
     - -0.245
   * - ``u_intra.u_above_c``
     - -0.565
     - -0.242
   * - ``u_recon.u_work``
     - -0.526
     - -0.222
   * - ``u_dbk.u_line_y0``
     - -0.564
     - -0.244
   * - ``u_dbk.u_line_y1``
     - -0.483
     - -0.186
   * - ``u_dbk.u_line_y2``
     - -0.524
     - -0.209
   * - ``u_dbk.u_line_c0``
     - -0.563
     - -0.225
   * - ``u_dbk.u_line_c1``
     - -0.561
     - -0.225

The offset is built at the slow corner and shrinks with the cell delays at the
fast one. On the placement estimates the tree stage measures 0.091 ns of skew
on ``clk`` at the slow corner and a mean insertion delay of 2.261 ns. The
routed wires are less even than the estimate, so the skew grows to 0.225 ns.
Sign-off's clock checks pass on this layout, and setup at the slow corner
meets with 0.08 ns to spare.

ECO provisions
==============

The ECO's ten flops join existing leaves of ``clk`` near the threshold logic.
The report counts the leaf nets whose driver stands within 60 um of the
threshold fence and the pins that each could still take under the limit of
8. In this revision 16 such leaves have 46 free pins, against the 12 that the
ECO needs.
