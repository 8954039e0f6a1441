==================
mbrec floorplan
==================

The block is a rectangle of 1.6:1 with its long edge north. The ten SRAM
macros stand in two columns, flush with the west and east edges of the core,
and the logic fills a north band above them and a spine between them. Two
channels, A and B, cross the block between macro rows and are open at both
ends. Every wide interface enters on the north edge, and the ring, clocks,
resets and scan enter on the west edge beside the north band. The plan's
sections *Memories* and *ECO provisions* give the reasons, and this note
derives the sizes. The figures below come from the flow's scripts, which find
every object by query and take no size typed in.

.. figure:: images/mbrec_routed_large.png

   The routed layout of run r14 (release 1.1.3), drawn by ``make picture``
   without wires and supply grid. Macro rows R1 to R5 stand in the west and
   east columns, with channel A above R3 and channel B above R5. Cells are
   coloured by unit. Only flops, ties and clock gates keep their unit in
   their name, so every other cell is drawn in the unit of the nearest named
   cell on its signal nets, and the borders between units are approximate.
   Clock-tree buffers are grey.

Outline
=======

The core area is the first synthesis's cell area plus the macros' area, over
the starting utilization of 0.52. The height is the square root of that area
over 1.6, rounded up to whole rows of 3.78 um, and the width is 1.6 times the
unrounded height, rounded up to whole sites of 0.48 um. These are the die's
sides. The block has no ring, and its supply pins are the TopMetal1 stripes.

The core stands inside the die by one row (3.78 um) north and south and by
15 sites (7.2 um) west and east, so that the rails of the edge rows and their
via stacks, the macros and the Metal5 stripes over them keep at least 3.15 um
from the outline. The plan's section *Floorplan* derives the inset. The core
is then 2447.52 x 1530.90 um, and the frozen RTL's cells and macros fill
52.6% of it at the start.

.. list-table:: Margin inside the outline, as routed
   :header-rows: 1

   * - Edge
     - Nearest shape
     - Distance (um)
   * - North, south
     - TopMetal1 pad of the edge row's via stack
     - 3.15
   * - West, east
     - Metal1 rail end, macro edge
     - 7.20
   * - Every edge
     - TopMetal1 supply stripes, signal pins
     - 0 (on the edge)

.. list-table:: Outline
   :header-rows: 1

   * - Case
     - Cells (um2)
     - Macros (um2)
     - Outline (um)
     - North band (um)
     - Spine (um)
   * - Plan estimate
     - 450,000
     - 889,114
     - 2029.9 x 1270.1
     - 426.2
     - 441.0
   * - First synthesis, eight pixels a cycle
     - 1,093,148
     - 889,114
     - 2470.1 x 1546.0
     - 702.1
     - 881.1
   * - Frozen RTL, four pixels a cycle
     - 1,080,003
     - 889,114
     - 2461.92 x 1538.46
     - 694.6
     - 873.0
   * - The same outline, core inset (release 1.0.1)
     - 1,080,003
     - 889,114
     - 2461.92 x 1538.46 (core 2447.52 x 1530.90)
     - 687.0
     - 858.6

The north band and the spine are measured between the macros' halos. The
frozen RTL synthesized to 66,660 cells at RTL freeze and to 66,820 with the
fixes of the second design review, more than twice the planned 31,000. At RTL freeze ``make outline`` copied the sides that the floorplan
computed into ``flow/outline.tcl``, and the floorplan now takes them from
there.

Macro rows
==========

The macros have all their signal pins on one long edge, on Metal2, and block
Metal1 to Metal4. They are never turned by 90 degrees. As drawn the pins are on
the south edge, so a macro whose pins face north is mirrored about the x axis
(MX). Rows go up from the south edge. Two rows with pins on the edge between
them are separated by a channel, and two rows without pins there stand back to
back, 20 um apart, which is exactly their two 10 um halos.

.. list-table:: Macro rows (y of the lower edge)
   :header-rows: 1

   * - Row
     - West
     - East
     - Pins
     - y (um)
   * - R1
     - ``u_win0``
     - ``u_win1``
     - north (MX)
     - 715.12
   * - R2
     - ``u_above_y``
     - ``u_work``
     - south (R0)
     - 576.34 (``u_work`` 630.76)
   * - R3
     - ``u_above_c``
     - ``u_line_y0``
     - north (MX)
     - 357.56
   * - R4
     - ``u_line_c0``
     - ``u_line_y1``
     - south (R0)
     - 218.78
   * - R5
     - ``u_line_c1``
     - ``u_line_y2``
     - north (MX)
     - 0

The stack is five rows of 118.78 um, two back-to-back gaps of 20 um and two
channels of 100 um, 833.90 um in all. ``u_work`` is 64.36 um high and keeps
its back edge 20 um under ``u_win1``, so its pins face channel A across a
gap of 154 um. The north band is what the core height leaves above the stack
and R1's halo, and the spine is the core width less two macro widths and two
halos.

Channels
========

Each channel is 100 um between the macros' edges, which leaves 80 um of rows
between the halos. Channel A east is the busiest: the design review counted about
280 wires there, against 238 tracks on each of Metal3 and Metal5 (100 um over
0.42 um), so the two horizontal layers are about 59% full. No placement or
routing blockage lies in either channel, and the rows in them run from the west
edge to the east edge.

Pins
====

Pins follow the order of ``flow/pin_order.txt``, which is written in the
neighbours' bit order: each bus runs from bit 0 in the west (north edge) or in
the north (west edge).

.. list-table:: Pin spans
   :header-rows: 1

   * - Edge, part
     - Layer
     - Ports
     - Pins
     - Pitch now (um)
     - Pitch at the plan estimate (um)
   * - North, west third
     - Metal4
     - coefficients, parameters
     - 100
     - 6.63
     - 5.47
   * - North, middle third
     - Metal4
     - reference request and data
     - 164
     - 4.03
     - 3.32
   * - North, east third
     - Metal4
     - pixel output
     - 162
     - 4.08
     - 3.36
   * - West, north band
     - Metal3
     - ring, clocks, resets, scan
     - 90
     - 6.21
     - 3.87

Each part's pins are spread evenly over the middle 80% of its span and put on
the layer's own tracks. The west stretch runs from the top of R1's halo to the
north edge, so with the core inset of release 1.0.1 the west pins moved north
by 0.42 to 3.36 um. The north pins kept their places. The narrowest pitch at
the plan estimate is still over six Metal4 tracks.

Power grid
==========

- Metal1 rails of 0.44 um follow every row.
- TopMetal1 stripes of 2.2 um cross the whole block, a VDD and a VSS every
  75.6 um, the first 13.6 um from the core's west edge. They end on the die's
  north and south edges and are the block's only supply pins, and TopMetal2
  stays empty for the chip. With the core inset of release 1.0.1 they moved
  7.2 um east.
- Over each macro, Metal5 stripes of 1.2 um cross its Metal4 supply pins and
  meet the TopMetal1 stripes. A 256x64 macro has VDD!, the periphery supply,
  in its lowest 38.8 um as drawn and VDDARRAY! above 45.5 um, so its stripes
  are VDD at 22 and 82 um and VSS at 52 and 112 um from its lower edge. The
  64x64 macro has VDD at 20 and 55 um and VSS at 37.5 um.
- Each rail meets every stripe of its net that it crosses in full with a via
  stack from Metal1 to TopMetal1. The grid generator leaves a stack out where
  it would touch another shape. In release 1.0 the north row's VDD rail lay
  on the die edge under the Metal4 signal pins, and 14 of its 32 stacks were
  missing, so that rail ran up to 302 um between stacks. The core inset moved
  the rail clear of the pins (run record r09).

A wire on a Metal5 track must keep 0.24 um from a wide stripe, so a stripe of
1.2 um takes the tracks within 0.94 um of its centre, four or five of them.
That is 17 or 18 of the 282 tracks over a 256x64 macro (6.4% at most) and 13
of the 153 over the 64x64 (8.5%), under the limit of 10%, because Metal5 is
the only signal layer over a macro.

Routing
=======

Signals are routed on Metal1 to Metal5, and clock nets on Metal3 to Metal5.
Metal1 also holds the rails and the cells' pins, so it serves mostly over the
halos and between rows. Metal2 is vertical and Metal3 horizontal, so a macro
pin leaves on Metal2 and turns onto Metal3 just outside the pin edge.

Every signal that leaves a channel for the spine crosses the channel's mouth
on a horizontal layer, because no vertical layer is free over a macro. A mouth
of 100 um holds 476 tracks on Metal3 and Metal5, and that is the tightest
cross-section of the block. ``make congestion`` counts the horizontal wires of
the global routes through a cut at each mouth and 100 um inside each column.
In run r14 the east mouth of channel B carries 401 wires on Metal3 and Metal5
(84%) and 38 on Metal1. Beside ``u_work`` channel A is 154 um high, so its
east mouth has 735 tracks, and it carries 600 wires on them (82%) and 43 on
Metal1. The west mouths carry under half their tracks. The deblocking logic
of the east line macros fills the rows of both east channels, with the
threshold fence in channel B, and its nets to the spine make up most of that
traffic. At the macro pin edges the gcells hold 3 to 6 nets on Metal2 on
average. The fullest gcells reach or pass the 15 Metal2 and 17 Metal3 tracks
beside ``u_line_y1`` and ``u_line_y2``, with up to 29 and 31 nets beside
``u_line_y1``, and on Metal3 beside ``u_win1``.

The global router keeps a share of each layer's capacity back for detailed
routing: 30% of Metal1 and 50% of Metal2, which carry the pin access, 15% of
Metal4, and only 10% of Metal3 and 5% of Metal5, since the mouths need nearly
all of their tracks. In r14 it ends 57 tracks over that adjusted capacity on
53 gcell edges, 15 of them also over their physical tracks, and 223 on 141
after the stage's repair, all of these with free tracks (14 on 14 and 19 on
19 in r13). They lie in the east mouth of channel B, where the pin edges of
``u_line_y1`` and ``u_line_y2`` meet the spine, and beside the west end of
``u_line_y0``. Detailed routing finishes there without violations. We measured the alternatives on
the same RTL:

.. list-table:: Global route overflow at the east mouths
   :header-rows: 1

   * - Signal layers
     - Channels
     - Overflow (tracks)
     - Setup after the last repairs (ns)
   * - Metal2 to Metal5
     - 100 um
     - 215
     - 0.08
   * - Metal2 to Metal5
     - 130 um
     - 38
     - -0.24
   * - Metal1 to Metal5
     - 100 um
     - 18
     - 0.13

Routing on Metal1 nearly closes the mouths at no cost in timing, while wider
channels move the overflow into channel A and lengthen the paths across the
stack, so the channels stay at 100 um. The figures in the table come from runs
before the flow held the SRAM outputs to their limit of 64 fF. The buffers that
the limit adds raise the overflow from 18 to 51 tracks.

ECO reserves
============

The ECO adds offsets in ``mbrec_dbk_threshold`` and takes them from the
parameter input register. Synthesis keeps the threshold module's border, so
its cells carry its path. The flow fences its cells, and separately the
parameter input register ``u_seq.param_data_q``, each in a fence sized for a
density of 0.50, so that the ECO's cells fit in under 0.60.

- The threshold fence lies in channel B, from the west end of ``u_line_y2``
  and ``u_line_y1`` along their pin edges (92.6 x 80.3 um for 227 cells in
  r14).
- The parameter fence lies against the north edge under the parameter pins
  (218.9 x 18.9 um for 32 flops in r14).

Placement aims at a density of 0.60 everywhere else. The flow also bounds the
paths into the threshold index registers 2.5 ns under the period, which only
tightens timing, so that the ECO's 7-bit add and clip fit later.

Scan
====

After the pins are placed, every flop is swapped for its scan twin under the
same name, with its scan enable on ``scan_en`` and its scan input on its own
output. After global placement the chains are stitched by location: the flops
of each clock are taken in bands of 50 um, west to east and back, and the
``clk`` flops are cut into eight chains whose lengths differ by at most one.
``ring_clk`` has the ninth chain. A chain never ends on a synchronizer's first
stage. The scan outputs, tied low in the RTL, move onto the last flop of their
chain.

Checks
======

``make ci-flow`` runs synthesis and the flow through global placement, then
``scripts/check_floorplan.tcl``. ``make ci-equiv`` proves the netlist of that
placement equal to the RTL, and ``make ci-early`` has sign-off judge the
constraints on its DEF. The stages stop on a constraint that matches
nothing and on a macro that leaves the core or overlaps another, and the check
fails on an unconstrained endpoint, a supply pin off its net or a broken grid.
The check also holds the layout to the numbers above: outline and utilization,
macro orientation, columns and row gaps, open channels, halos, pin edges,
layers and order, signal layers up to Metal5, the Metal5 share, the via
stacks between rails and stripes, the ECO fence densities, scan flops and
chains, and the flow's own settings. On the current
RTL every item passes. On a copy with ``u_win0`` turned to R0 and one
coefficient pin moved to the south edge it failed seven items.

Once the outline is frozen the check holds the die to its frozen size and
only reports the utilization, because the gated banks of release 1.1 took the
synthesized cells and macros from 0.520 of the die to 0.499. From legal
placement on it fails on a clock gate within 60 um of the threshold fence,
and from the clock tree on (``make check-tree``, and ``make check-final`` on
the routed layout) on fewer than 12 free pins on the ungated leaves within
that reach (clocking note, section ECO provisions). On a trial layout whose
three threshold banks of ``u_dbk`` had their six gates beside the fence, it
failed on those gates (run record r10).
