=========================
mbrec integration notes
=========================

``mbrec`` is delivered as a hard block with its netlist, routed database, GDS,
LEF abstract, Liberty views for the slow, typical and fast corners, SPEF and
the SDC it was closed with (``make views``). The ECO revision, which adds the
picture-level deblocking offsets, comes with the same set (``make eco-views``,
in the ``eco/views`` folder of the build). Its pins, outline, grid and clock
tree equal the base revision's, so its abstract can replace the base one
without a change at the top. These notes list what the chip
must provide and what it must know about the block. The ports and their
behaviour are specified in *mbrec port interface*.

Physical
========

* The block is 2461.92 x 1538.46 um. Signals use Metal1 to Metal5 and are
  pinned on Metal4 along the north edge and on Metal3 along the north part of
  the west edge. TopMetal2 is left to the chip.
* VDD and VSS are pinned on the block's TopMetal1 stripes, which the chip
  joins from TopMetal2. Static drop inside the block was 0.10% on each rail
  with every stripe fed (run r03), so almost all of the 3% budget is left to
  the chip's grid.
* The grid's stripes and rails reach 0.63 um past the north and south edges of
  the die, and the abstract's supply pins and obstructions follow them. The
  chip's placement must keep that margin clear of other supply shapes.

Timing
======

* The Liberty views were written one corner per session, from the SDC without
  its driving cells, and time the block in functional mode only. The bounds
  between ``clk`` and ``ring_clk`` are not in them, because the model writer
  leaves out exceptions with ``-to``; the chip must keep its own bound on
  those two clocks.
* Insertion delay of ``clk`` inside the block is about 2.64 ns at the slow
  corner and 1.26 ns at the fast one, and of ``ring_clk`` 0.50 and 0.22 ns.
  The port budgets count from the mean arrival at the registers.
* Every input was closed as driven by ``sg13g2_buf_4`` and every output
  loaded with 20 fF.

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
* Scan uses ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``; chain 8 is on
  ``ring_clk``, chains 0 to 7 on ``clk``. ``scan_mode`` must be tied low in
  functional operation and held high by the tester through every shift and
  capture, since it selects the port resets. The chain lengths are in the scan
  stitch log of each build. In the ECO revision chain 0 is ten flops longer
  (1,450 against 1,441), and the ECO stage's log gives every length.
