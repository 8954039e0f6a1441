================
mbrec clocking
================

``mbrec`` has two clock trees. ``clk`` clocks 11,543 registers and the ten
SRAM macros, 8,101 of the registers through 821 clock gates. ``ring_clk``
clocks the 125 registers of the ring node. Both come in on the west edge. The
trees are built in the clock tree stage (``flow/cts.tcl``) from the detailed
placement, and are not changed after that stage.

Clock gates
===========

A register bank of 8 or more bits that loads under one enable takes its clock
through ``mbrec_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``)
and has no hold multiplexer. Every such bank of release 1.1 is an instance of
``mbrec_gated_bank``. The gates are written in the RTL. Gating inferred
by synthesis is not used, because the register policy that the sign-off RTL
comparison needs keeps every register, and inference leaves a kept register's
multiplexer in place.

Release 1.0.2 gated only the inverse transform and intra prediction (141
gates, 2,832 flops). Every other unit held its registers through a
multiplexer, so 8,694 flops saw every edge of ``clk``. In run r09 the flops
drew 45.6 of the 85.7 mW at the workload's activity and the clock tree 24.1
(run record r10). Release 1.1 therefore gates the banks of ``u_fetch``,
``u_interp``, ``u_recon``, ``u_dbk``, ``u_seq`` and ``u_out`` as well: 680
more gates on 5,269 flops.

- One gate drives at most 8 flops of one bank, so it is a leaf of the tree in
  its bank's own cluster. A wider bank has one gate per 8 bits, all with the
  same enable.
- The enable loses only the gate's own delay against the flops it feeds. Every
  enable path of the six units had at least 0.5 ns of setup slack at the slow
  corner in r09, so none stays ungated for timing.
- A gate whose bank has a reset is also open while the reset is asserted.
  The bank then takes its reset value at a clock edge as well, also in a
  simulation that starts with the reset already asserted and so has no reset
  edge.
- In shift ``scan_en`` opens every gate, so each chain clocks as before.
- After reset every gate's enable and ``scan_en`` are known at every edge of
  ``clk``. The four-state reset check asserts this at each gate (DR-23).

.. list-table:: Gated banks of release 1.1
   :header-rows: 1

   * - Unit
     - Banks
     - Gates
     - Flops
   * - ``u_fetch``
     - chroma row 5 access, window descriptor, request skid spare entry,
       tags of both beat skid entries, the eight entries of each row-tail
       queue
     - 99
     - 757
   * - ``u_interp``
     - descriptor, the eight output queue entries, and in each list filter
       the captured words, samples, row history, column results and rounded
       output
     - 196
     - 1,553
   * - ``u_recon``
     - reconstructed row with its position, left half word, the four word
       queue entries
     - 41
     - 327
   * - ``u_dbk``
     - macroblock context, previous position, job index, the three
       threshold sets, the three read-tag stages, operands 1 to 5, fire
       state, the two flight stages, shadow, results, drain job, the two hold
       words, the three output queue entries, row 5 write flag, column and
       data
     - 231
     - 1,811
   * - ``u_seq``
     - picture base, width, height, count, pending vectors, the fields of
       the MB and EDGE words, picture size, picture beats, the four command
       queue entries, fetch command header, the eight motion vector slots
     - 90
     - 643
   * - ``u_out``
     - skid data and address, picture beat count
     - 23
     - 178

.. list-table:: Banks that stay on the free clock, with their multiplexers
   :header-rows: 1

   * - Bank
     - Bits
     - Reason
   * - ``u_fetch.u_request_skid`` output data
     - 32
     - drives ``refreq_data``, so its skew is part of the port budget
   * - ``u_fetch.u_beat_skid`` data of both entries
     - 256
     - captures ``refrd_data``, part of the port budget
   * - ``u_seq.param_data_q``
     - 32
     - captures ``param_data``, part of the port budget
   * - ``u_out`` pixel data and address
     - 160
     - drive ``pix_data`` and ``pix_addr``, part of the port budget
   * - ``u_dbk`` Cb slots, ``pic_w``, ``operand_hold`` and ``result_gap``
     - 21
     - reset values other than zero are read before the first load, so they
       do not rest on a gate being open in reset
   * - address, data and capture registers of every SRAM wrapper
     - 
     - clocked against the macros' early clock
   * - ``mbrec_sync``, ``mbrec_reset_sync``, ``mbrec_clocked_reset_sync``
       and the ring node's crossings
     - 
     - synchronizers and crossing registers
   * - every register of ``mbrec_dbk_threshold``
     - 
     - the ECO's offsets load into this module, and its flops need ungated
       leaves (see ECO provisions)
   * - ``u_seq`` ``mv_present`` and the command's ``mv_valid``
     - 16
     - no reader, so synthesis removes both registers

Registers under 8 bits keep their multiplexers, and so do the banks of
``u_itx`` and ``u_intra`` that release 1.0.2 did not gate. The gates of
``u_itx`` and ``u_intra`` from release 1.0.2 stay as they were, some of them
with more than 8 flops behind a branch of the tree.

Tree
====

Every net of a tree drives at most 8 pins, because the kit's Liberty sets a
fanout limit of 8 that binds clock nets too. The tree builder therefore
groups the sinks into clusters of at most 8 and at most 60 um across, and we
bound the skew between registers at 0.15 ns. Without that bound the builder
spends skew on timing.

The leaves aim at a clock slew of 120 ps at the slow corner, which is about
90 ps at the typical one, where sign-off allows 150 ps. The builder's own
aim, taken from the libraries, is 84 ps. On the placement of release 1.1.3
that aim gave a tree of 15 to 22 levels with 2.24 to 2.84 ns of insertion
on placement estimates, and the clock drew 22.3 of the block's 62.2 mW. At
120 ps the tree has 9 to 16 levels and 1.51 to 2.13 ns, and it draws about
18 mW (run record r14).

The clock gates are sinks of the tree like registers, and the builder balances
the branches behind them against the free registers. It puts a buffer or
inverter under nearly every gate (809 of 821 in run r14), because
``sg13g2_slgcp_1``, the kit's only gate cell, cannot drive eight flops
within the clock slew aim. A gate is therefore a branch point one level above
its bank's leaf, and its clock pin arrives about 0.3 ns before its registers.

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

The ring reset reaches the ring node through ``u_ring.u_node_reset_sync``
and the core half of the configuration and status handshakes through
``u_ring.u_link_reset_sync``. Both are ``mbrec_clocked_reset_sync``, two
flops without a clear, the node's synchronizer on ``ring_clk`` and the core
half's on ``clk``. Only their first stages sample ``ring_rst_n`` asynchronously. Their outputs
assert and release at their clock's edges, so in ``func`` each ring reset net
is timed on its clock like any register output, with recovery and removal at
the registers that it clears.

Measured figures
================

``make clocks`` runs ``scripts/clock_report.tcl``. It takes the rising edge at
every register clock pin, midway between early and late arrival, at each
corner. Clock gates are branch points of the tree and stay out of the register
figures, which are also split into free registers and those behind a gate, and
the gates' own clock pins are reported apart. A macro's offset is its own
arrival less the mean arrival of the registers of its wrapper, which drive its
inputs and capture its output. The figures below are from the final routed
database of run r14, the run of release 1.1.3, with those of run r13
(release 1.1.2) beside them. The parasitics are extracted with the
kit's via resistances, and the capacitance is taken 12% up at the slow corner
and 12% down at the fast one, as sign-off takes it.

.. list-table:: Insertion delay and skew, r14 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
     - Mean and skew in r13
   * - ``clk``
     - slow
     - 11,543
     - 1.933
     - 2.069
     - 2.273
     - 0.340
     - 2.296, 0.285
   * - ``clk``
     - fast
     - 11,543
     - 0.840
     - 0.899
     - 1.051
     - 0.210
     - 0.990, 0.121
   * - ``ring_clk``
     - slow
     - 125
     - 0.394
     - 0.401
     - 0.406
     - 0.012
     - 0.418, 0.009
   * - ``ring_clk``
     - fast
     - 125
     - 0.176
     - 0.182
     - 0.188
     - 0.012
     - 0.182, 0.011

.. list-table:: Branches of ``clk``, r14 (ns)
   :header-rows: 1

   * - Branch
     - Pins
     - Mean, slow
     - Skew, slow
     - Mean, fast
     - Skew, fast
   * - free registers
     - 3,442
     - 2.088
     - 0.314
     - 0.908
     - 0.209
   * - registers behind a gate
     - 8,101
     - 2.061
     - 0.340
     - 0.895
     - 0.151
   * - clock pins of the 821 gates
     - 821
     - 1.676
     - 0.596
     - 0.742
     - 0.253

.. list-table:: Macro clock against its wrapper's registers, r14 (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Fast
   * - ``u_fetch.u_win0``
     - -0.471
     - -0.199
   * - ``u_fetch.u_win1``
     - -0.461
     - -0.185
   * - ``u_intra.u_above_y``
     - -0.559
     - -0.197
   * - ``u_intra.u_above_c``
     - -0.563
     - -0.199
   * - ``u_recon.u_work``
     - -0.578
     - -0.265
   * - ``u_dbk.u_line_y0``
     - -0.589
     - -0.286
   * - ``u_dbk.u_line_y1``
     - -0.545
     - -0.251
   * - ``u_dbk.u_line_y2``
     - -0.562
     - -0.258
   * - ``u_dbk.u_line_c0``
     - -0.605
     - -0.268
   * - ``u_dbk.u_line_c1``
     - -0.608
     - -0.270

The offset is built at the slow corner and shrinks with the cell delays at the
fast one. The gated tree is deeper than an ungated one, because most gates
have a buffer under them and the builder balances the free registers to the
gated ones. On the placement estimates the tree stage measures 0.141 ns of
skew on ``clk`` at the slow corner and a mean insertion delay of 2.081 ns
(0.142 and 2.382 ns in r13). The routed wires are less even than the
estimate, so the skew grows to 0.340 ns (0.285 ns in r13), most of it among
the gated registers. The window macros have the smallest offsets (-0.461
and -0.471 ns at slow, where ``u_recon.u_work`` had -0.408 ns in r13). On
the flow's extraction every macro's read paths keep at least 0.640 ns of
setup slack at the slow corner, the least from ``u_dbk.u_line_c0``, and the
window macros' keep 0.759 ns. The port budgets count from the
mean arrival, so the deeper tree moves no port figure. The tree builder's own
repair of a routed
tree was tried on release 1.0.2 and took the skew it counts (macros and
clock gates included) from 0.73 to 0.67 ns, gaining 0.02 ns of setup for
0.01 ns of hold and 850 changed clock cells, so the flow does without it.

Timing on the routes
====================

After detailed routing the flow extracts the wires with the kit's rules and
the via resistances of its technology LEF. The slow corner then reads the
capacitance 12% up and the fast one 12% down, as sign-off does. The last
stage (``flow/eco.tcl``) repairs only what fails on that extraction: setup
is taken to 0.15 ns, hold to 0, and every input port is left with a buffer
as its only load. Only the nets that change are routed again.

The stages estimate wires from the placement or the global routes, with the
platform's per-layer values, and read long wires as faster than the extraction
does. In r14 the last stage therefore found +0.063 ns at the slow corner, 10
ends under the 0.15 ns margin that covers the difference to sign-off's
figure, and took it to +0.174 ns by resizing 7 cells (r13 found -0.053 ns on
5 ends and reached +0.162 ns by resizing 1 cell). The slack into the
threshold index registers (``index_alpha`` and ``index_beta``) is the one
that the ECO needs, at least 2.5 ns at the slow corner.

.. list-table:: Slow-corner setup, fast-corner hold and index slack by stage (ns)
   :header-rows: 1

   * - Stage
     - Setup, r14
     - Hold, r14
     - Index slack, r14
     - Setup, hold and index slack, r13
   * - Detailed placement (ideal clock)
     - 0.455
     -
     - 3.233
     - 0.455, -, 3.175
   * - Clock tree
     - 0.367
     - 0.100
     - 3.204
     - 0.371, 0.100, 3.155
   * - Global route
     - 0.363
     - 0.099
     - 3.560
     - 0.300, 0.100, 3.474
   * - Final, extracted
     - 0.174
     - 0.048
     - 3.484
     - 0.162, 0.052, 3.433
   * - Sign-off
     - 0.208
     - 0.043
     -
     - 0.147, 0.053

ECO provisions
==============

The ECO's ten flops join existing leaves of ``clk`` near the threshold logic.
They load under an enable of their own, and the frozen tree takes no new gate,
so only ungated leaves can take them: a gate's leaf opens only with its own
bank (DR-24). The report counts the ungated leaf nets whose driver stands
within 60 um of the threshold fence and the pins that each could still take
under the limit of 8. In r14, 14 ungated leaves have 25 free pins against
the 12 pins that the ECO needs (17 leaves with 55 free pins in r13), and no
gated leaf stands within that reach (six in r13).

With the slew aim above many leaves are driven by ``sg13g2_buf_1`` or
``sg13g2_buf_2``, which cannot take a far flop more, and the frozen tree
cannot be sized once the ECO adds its flops. Right after the tree is built
the flow therefore sizes the drivers of those ungated leaves up to a drive
of at least 4 (``flow/cts.tcl``). With a drive of 8 the ECO's cells were
legalized further from the fence and its index path missed the clock. The ECO script takes, for each new flop, the nearest leaf with a
free pin whose pins all keep a clock slew of at most 160 ps at the slow
corner on placement estimates, about 120 ps at the typical corner.

Clock gates are kept out of that reach. After legal placement the flow moves
any gate that stands within 60 um of the fence to the nearest free site
beyond it and makes every gate FIRM, since later legalizations move legal
cells towards their nets (``flow/detail_place.tcl``). From the clock tree on, the floorplan
check fails on a gate within the reach and on fewer than 12 free pins on the
ungated leaves there.
