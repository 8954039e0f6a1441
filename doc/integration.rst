=========================
mbrec integration notes
=========================

``mbrec`` is delivered as a hard block in two revisions. The base revision
filters with zero deblocking offsets. The ECO revision adds the picture-level
alpha and beta offsets and was made as a script on the base revision's routed
database. Its pins, outline, grid and clock tree equal the base revision's,
so its abstract can replace the base one without a change at the top. These
notes list what the chip must provide and what it must know about the block.
The ports and their behaviour are specified in *mbrec port interface*.

Every figure below comes from run r14, the run of release 1.1.3, and holds
for both revisions unless a revision or another run is named. Its ports,
pins, outline and grid are those of release 1.1.2, so the new abstract
replaces the old one without a change at the top. The layout was built
again, so the timing views, the clock figures and the power below are new.

Package
=======

Each revision is one folder, written from its final routed database by
``make views`` (base, ``views`` in the build folder) or ``make eco-views``
(ECO revision, ``eco/views``). ``make check-views`` reads every file back and
fails on a missing or unreadable one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mbrec.v``
     - gate netlist, without fill cells and supplies
   * - ``mbrec_physical.v``
     - gate netlist with fill cells and the VDD and VSS connections
   * - ``mbrec.odb``, ``mbrec.def``
     - the routed database of the router, and the same layout as DEF for
       OpenROAD and other readers
   * - ``mbrec.gds``
     - merged layout, top cell ``mbrec``
   * - ``mbrec.lef``
     - abstract: signal pins, obstructions on Metal1 to Metal5, supply pins
       on the TopMetal1 stripes
   * - ``mbrec_slow.lib``, ``mbrec_typ.lib``, ``mbrec_fast.lib``
     - timing models, one corner each, functional mode, written without
       driving cells
   * - ``mbrec_slow.spef``, ``mbrec_typ.spef``, ``mbrec_fast.spef``
     - extracted parasitics for each corner
   * - ``mbrec_func.sdc``, ``mbrec_scan.sdc``
     - the constraints of each mode, standing alone, with the port budgets
       written as plain delays against the clock tree as built
   * - ``mbrec_timing_func_slow.rpt`` and the other three of mode and corner
     - worst slack, total negative slack and failing endpoints, then the ten
       worst setup and ten worst hold paths
   * - ``mbrec_timing.rpt``
     - the setup and hold rows of the four reports in one table
   * - ``mbrec_clocks.rpt``
     - insertion delay, skew and the macros' early clock at both corners
   * - ``mbrec_manifest.md5``
     - revision, run, commit and the checksum of every other file

The timing reports and the timing models use the flow's extraction, whose
slow and fast corners scale its capacitance by 1.12 and 0.88. Sign-off
extracts the layout itself, so its slacks differ by a few tens of
picoseconds. The signed-off figures are those of the run record.

Revisions
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - PIC word ``alpha_offset`` [13:9], ``beta_offset`` [8:4]
     - ignored, thresholds from the unchanged index
     - signed offsets, held for the picture and added to each index before
       the clip to 0 to 63 (*mbrec port interface*)
   * - Scan chain 0
     - 1,442 flops
     - 1,452 flops, the ten offset flops added
   * - Chains 1 to 7 on ``clk``, chain 8 on ``ring_clk``
     - 1,443 flops, 125 flops
     - unchanged
   * - Cells
     - 72,266
     - 72,435 (192 added, 23 removed, none moved)

In the ECO revision the ten offset flops follow ``u_threshold.index_valid``
in chain 0, and the flop that followed it comes after them. Every cell of either revision drives a load, and every driven net has
a wire and parasitics in the package's SPEF files.

Physical
========

* The block is 2461.92 x 1538.46 um. Signals use Metal1 to Metal5 and are
  pinned on Metal4 along the north edge and on Metal3 along the north part of
  the west edge. TopMetal2 is left to the chip.
* VDD and VSS are pinned on the block's TopMetal1 stripes, which the chip
  joins from TopMetal2. The static drop inside the block is 0.1088% on VDD
  and 0.1068% on VSS at the workload's power (58.104 mW in the base
  revision, typical corner), with every stripe fed along its whole length,
  so almost all of the 3% budget is left to the chip's grid. The chip's own
  drop adds to these. If the chip strapped the stripes only at the block's
  north and south edges, the busiest VDD stripe would add about 0.6% by a
  hand estimate made on release 1.0.2 (3.95 mA at 85.7 mW), which is an
  upper bound now that the block draws less. Straps every 200 um add under
  0.01%.
* Every shape of the block lies inside its outline, in the GDS, the DEF and
  the abstract (``make tests`` checks all three). Only the TopMetal1 supply
  stripes and the signal pins reach the edge. The core stands one row
  (3.78 um) inside the north and south edges and 15 sites (7.2 um) inside the
  west and east edges, so the nearest grid shapes, the TopMetal1 pads of the
  edge rows' via stacks, keep 3.15 um from the north and south edges, and the
  rails and macros 7.2 um from the west and east edges. Signal wires keep
  9.1 um from the south edge and 8.5 um from the east edge. They come up to
  0.3 um of the north edge and of the west edge beside the north band, where
  the pins are, and keep 9.0 um off the west edge beside the macros. The
  abstract blocks the whole outline on Metal1 to Metal5, so the chip may
  route and fill up to the outline on those layers, and on TopMetal1 and
  TopMetal2 up to its own spacing from the stripes.
* Against release 1.0, the outline and the north pins are unchanged. The 90
  west pins moved north by 0.42 to 3.36 um, and the TopMetal1 stripes moved
  7.2 um east, because both are placed from the core and the macros, which
  now stand inside the die. The chip's routes to the west pins and its
  TopMetal2 connections to the stripes must be made again from the new
  abstract.

Timing
======

* The Liberty views were written one corner per session, from the SDC without
  its driving cells, and time the block in functional mode only. The bounds
  between ``clk`` and ``ring_clk`` are not in them, because the model writer
  leaves out exceptions with ``-to``. The chip must keep its own bound on
  those two clocks.
* Insertion delay of ``clk`` from the port to the register clock pins is
  2.069 ns mean and 2.273 ns maximum at the slow corner, and 0.899 ns mean and
  1.051 ns maximum at the fast one, with 0.340 and 0.210 ns of skew. Release
  1.1.2 had 2.296 and 0.990 ns mean with 0.285 and 0.121 ns of skew. The tree
  was built again on the new placement with a slew aim of 120 ps at the slow
  corner, so a chip that balances its own registers against the block's must
  take the new figures. The clock slew at the registers is at most 82 ps at
  the typical corner. The macros are clocked 0.46 to 0.61 ns ahead of the
  registers at the slow corner. ``ring_clk`` has 0.401 ns at slow and
  0.182 ns at fast, with about 0.01 ns of skew. The port budgets count from
  the mean arrival at the registers, and the port registers of ``clk`` lie
  within 0.106 ns of it at the slow corner in both revisions.
* Every input was closed as driven by ``sg13g2_buf_4`` and every output
  loaded with 20 fF.

Power and clock gating
======================

.. list-table:: Power at the workload's activity, typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.1.2 (r13)
     - Release 1.1.3 (r14)
   * - Clock tree with its gates
     - 19.449
     - 18.207
   * - Flops
     - 24.543
     - 24.545
   * - Other logic
     - 5.220
     - 5.373
   * - Macros
     - 9.977
     - 9.979
   * - Total, base revision
     - 59.190
     - 58.104
   * - Total, ECO revision
     - 59.294
     - 58.223

The activity comes from the testbench's sustained workload run without cell
delays, so glitch power is left out. Leakage is under 0.02 mW at the typical
corner. Release 1.1.3 draws 1.09 mW less than release 1.1.2. Its clock
tree, which the tree builder made again on the new placement with a slew aim
of 120 ps at the slow corner and 4,789 buffers and inverters against 4,716,
draws 1.24 mW less, and the other logic 0.15 mW more.

* 821 clock gates (``sg13g2_slgcp_1``) hold 8,101 of the 11,543 flops of
  ``clk``. They are written in the RTL, one gate for at most 8 flops, and
  the four-state reset check found every gate's enable and test enable
  known at each edge of ``clk`` after ``rst_n`` was released, on the RTL and
  on the synthesized netlist.
* In shift ``scan_en`` opens every gate through its test enable, so every
  chain shifts on each edge of ``clk``.
* In capture (``scan_en`` low) a gated flop loads only if its gate's enable
  is high, as in functional operation. A test program that expects every
  flop to capture must take the gate enables into account. The gates'
  latches are not in a chain.

Function
========

* The entropy decoder must offer the coefficient and parameter streams
  independently and never hold one back until the other has advanced
  (*mbrec port interface*, section Coefficients).
* The frame-store arbiter answers requests in order, edge-replicates samples
  outside the picture, and drops the answers of requests taken before a core
  reset, beats already queued included. It shares ``rst_n`` with the block.
  It may serve reference answers and pixel writes one transfer at a time.
* ``RING_NODE`` (default ``6'h15``) must be unique on the register ring.
* ``clk`` and ``ring_clk`` must run while ``ring_rst_n`` is low, at power-up
  too, and ``ring_rst_n`` must stay low across at least two rising edges of
  each, because the ring node enters reset at ``ring_clk`` edges and the core
  half of the ring handshakes at ``clk`` edges (*mbrec port interface*,
  section Resets).
* Scan uses ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``; chain 8 is on
  ``ring_clk``, chains 0 to 7 on ``clk``. ``scan_mode`` must be tied low in
  functional operation and held high by the tester through every shift and
  capture, since it selects the port resets. The chain lengths are in the
  table above, and in the scan stitch log and the ECO stage's log of each
  build.
