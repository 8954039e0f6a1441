=====================================================
mbrec: AVS+ macroblock reconstruction unit, the plan
=====================================================

``mbrec`` rebuilds the pictures of an AVS+ stream, one macroblock at a time,
from the entropy decoder's dequantized coefficients and parameters and from
reference windows read out of the frame store. It inverse-transforms the
residual, predicts each block (inter or intra), adds and clips, deblocks, and
writes final pixels back to the frame store. It is one partition of the
set-top decoder SoC, one instance per chip, sized for 1080i at 30 frames/s,
and hardened flat on IHP SG13G2 at 137 MHz.

This plan is the specification. The ports, word formats and ring registers are
in the interface note (*mbrec port interface*), and the bit-exact arithmetic
is below. The reference model follows this text, not the RTL.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Macros
   * - Sequencer
     - ``mbrec_seq``
     - parameter words, macroblock order, commands to the units, picture
       hold and picture state
     -
   * - Reference fetch
     - ``mbrec_fetch``
     - window requests per partition, window fill, chroma row 5 access
     - ``u_win0``, ``u_win1``
   * - Inverse transform
     - ``mbrec_itx``
     - 8x8 transform, rows then columns, transpose registers, one-block
       residual buffer
     -
   * - Interpolation
     - ``mbrec_interp``
     - ``PIXELS_PER_CYCLE`` lanes of luma and chroma interpolation and the
       bi-predictive average
     -
   * - Intra prediction
     - ``mbrec_intra``
     - neighbour registers, smoothing, five luma and four chroma modes
     - ``u_above_y``, ``u_above_c``
   * - Reconstruction
     - ``mbrec_recon``
     - add and clip, working-buffer writes
     - ``u_work``
   * - Deblocking
     - ``mbrec_dbk``
     - edge order, line buffers, held rows, output beats
     - ``u_line_y0``, ``u_line_y1``, ``u_line_y2``, ``u_line_c0``,
       ``u_line_c1``
   * - Threshold index
     - ``mbrec_dbk_threshold``
     - averaged QP to a registered index, alpha, beta and clip tables
     -
   * - Pixel output
     - ``mbrec_out``
     - 128-bit beats onto the pixel port, picture completion
     -
   * - Ring node
     - ``mbrec_ring``
     - ring registers on ``ring_clk``, configuration and status crossings
     -

Only the wrappers ``mbrec_sram_256x64``, ``mbrec_sram_64x64``,
``mbrec_clock_gate``, ``mbrec_sync``, ``mbrec_reset_sync`` and
``mbrec_clocked_reset_sync`` name kit cells or macros. The streams between
units are listed in *mbrec unit ports*, and the macroblock schedule in
*mbrec macroblock schedule*.

``PIXELS_PER_CYCLE`` (8 or 4) sets the width of the interpolation, intra,
reconstruction and deblocking datapaths. It is set once, after the first
synthesis, to the value whose cell count comes nearest 31,000.

Size
----

The first estimate was about 31,000 cells. The first synthesis (run r01) gave
67,907 cells at eight pixels a cycle and 66,808 at four, so
``PIXELS_PER_CYCLE`` is 4, and the planned size is the measured one:

.. list-table::
   :header-rows: 1

   * - Figure at four pixels a cycle
     - Cells
     - Run
   * - Synthesized, frozen RTL with the second-review fixes
     - 66,820 (11,651 flops, 141 clock gates, 1.079 mm2)
     - r04, r06, r08, r09
   * - Synthesized, release 1.1 with gated register banks
     - 55,672 (11,651 flops, 821 clock gates, 1.000 mm2)
     - r10, r11
   * - Placed and routed, with scan, clock tree, repair and antenna cells
     - 80,647 (1.368 mm2); 81,092 (1.375 mm2) before the core inset
     - r08, r09; r04, r06
   * - Placed and routed, release 1.1
     - 72,149 (1.305 mm2)
     - r11
   * - Routed ECO revision
     - 80,770; 80,767 before the ECO script's scan and repair change; 81,211
       before the core inset
     - r09; r08; r05, r06
   * - Routed ECO revision, release 1.1
     - 72,345 (1.307 mm2)
     - r11

Unit syntheses of r01 put the inverse transform at about 13,000 cells (2,400
flops), interpolation at 13,000, deblocking at 15,600, intra prediction at
8,500 and reference fetch at 6,600. The lane count moves the total by less
than 2%, because interpolation keeps four filter lanes a list and deblocking
two at either setting. Flops are about 11,650 of the cells and half of the
cell area. The sign-off size bar, 1.5 times the locked 62,000 cells, is met.
The estimate of about 31,000 is missed by a factor of 2.2 and stays an open
item with this cause. Nothing is added to reach a size or cut to meet the
estimate.

Throughput
----------

1080i30 needs 8,160 macroblocks 30 times a second, which at 137 MHz is one
every 559.6 cycles. The sustained goal is therefore 559 cycles a macroblock,
measured over whole pictures with the picture-end release included. Bi-predicted
8x8 macroblocks, the worst case, must fit 480 cycles with the frame store
answering each request 32 cycles after it is taken and then one beat a cycle
in request order. The window macros set the bound: each is filled and read in
turn, 128 writes and 128 reads a macroblock at the worst case. The derivation
at both lane counts is in the schedule note.

Arithmetic
==========

The arithmetic follows the structure of the AVS video standard (GB/T 20090.2,
*Information technology, Advanced coding of audio and video, Part 2: Video*),
in its clauses on the inverse transform, inter prediction, intra prediction and
the loop filter. Where this plan fixes a detail, such as a quarter-sample
filter, a substitution for a missing neighbour or a chroma filter, the text
below is the design's definition and the model and RTL follow it.

``clip1(v)`` clips to 0 to 255. ``clip3(a, b, v)`` clips v to a to b. ``>>`` is
an arithmetic shift (rounds toward minus infinity).

Inverse transform
-----------------

The dequantized 8x8 matrix C (C[v][u], v the row) is transformed with

.. code-block:: text

   T = [ 8   8   8   8   8   8   8   8
        10   9   6   2  -2  -6  -9 -10
        10   4  -4 -10 -10  -4   4  10
         9  -2 -10  -6   6  10   2  -9
         8  -8  -8   8   8  -8  -8   8
         6 -10   2   9  -9  -2  10  -6
         4 -10  10  -4  -4  10 -10   4
         2  -6   9 -10  10  -9   6  -2 ]

T[u][x] is basis function u at sample x.

1. Rows: H[v][x] = sum over u of C[v][u] T[u][x], then
   H'[v][x] = clip3(-32768, 32767, (H[v][x] + 4) >> 3).
2. Columns: R[y][x] = sum over v of T[v][y] H'[v][x], then
   r[y][x] = (R[y][x] + 64) >> 7.

The residual passed to reconstruction is clip3(-256, 255, r). This changes no
reconstructed sample, because the prediction lies in 0 to 255.

Luma inter prediction
---------------------

A partition of size S (16 or 8) at luma position (px, py) with vector
(mvx, mvy) in quarter samples uses the window W of S + 3 rows and columns whose
top-left sample is at (px + (mvx >> 2) - 1, py + (mvy >> 2) - 1). The phases
are fx = mvx & 3 and fy = mvy & 3. The four-tap filters, in eighths, are:

.. list-table::
   :header-rows: 1

   * - Phase
     - Taps
   * - 0
     - 0, 8, 0, 0
   * - 1 (quarter)
     - -1, 7, 3, -1
   * - 2 (half)
     - -1, 5, 5, -1
   * - 3 (three quarters)
     - -1, 3, 7, -1

The first stage filters rows at full precision, the second filters columns of
the first stage's results and rounds once:

* A[j][x] = sum over k of F[fx][k] W[j][x + k], for j = 0 to S + 2
* B[y][x] = sum over k of F[fy][k] A[y + k][x]
* pred[y][x] = clip1((B[y][x] + 32) >> 6)

The half-sample taps and the two-stage rounding are the standard's. The
quarter-sample taps are the design's, chosen so that every tap lies inside the
19x19 and 11x11 windows. A lies in -510 to 2550 (13 bits signed) and B in
16 bits signed.

Chroma inter prediction
-----------------------

Chroma uses the partition's luma vector in eighths of a chroma sample. A
chroma partition of size S / 2 at (px / 2, py / 2) uses the window of S / 2 + 1
rows and columns at (px / 2 + (mvx >> 3), py / 2 + (mvy >> 3)), with
fx = mvx & 7 and fy = mvy & 7:

pred[y][x] = ((8 - fx)(8 - fy) W[y][x] + fx (8 - fy) W[y][x+1]
+ (8 - fx) fy W[y+1][x] + fx fy W[y+1][x+1] + 32) >> 6

Bi-prediction
-------------

A partition that uses both lists predicts each list as above and averages:
pred = (pred0 + pred1 + 1) >> 1.

Intra prediction
----------------

Luma is predicted per 8x8 block, in the order top-left, top-right,
bottom-left, bottom-right, each from reconstructed samples before deblocking.
Chroma is predicted per 8x8 component block with one mode for Cb and Cr.

Neighbours of a luma block are r[0..16] and c[0..16]. r[0] is the corner above
and to the left, r[1..8] the row above, r[9..16] the row above and to the
right, c[1..8] the column to the left and c[9..16] the column below and to the
left. c[0] equals r[0]. Substitutions, in this order:

* Row above missing (block 0 or 1 in the picture's top macroblock row):
  r[1..16] = 128.
* Column to the left missing (block 0 or 2 in the left macroblock column):
  c[1..16] = 128.
* Above-right missing: r[9..16] = r[8]. It exists for block 0 when the row
  above exists, for block 1 when the row above exists and the macroblock is
  not the last of its row, always for block 2 (block 1's bottom row), and
  never for block 3.
* Below-left missing: c[9..16] = c[8]. It exists only for block 0, when the
  macroblock to the left exists (its rows 8 to 15).
* Corner missing (its macroblock does not exist): r[0] = r[1] if the row above
  exists, else c[1] if the column to the left exists, else 128.

Smoothing with [1, 2, 1]:

* rf[0] = (c[1] + 2 r[0] + r[1] + 2) >> 2, and cf[0] = rf[0]
* rf[i] = (r[i-1] + 2 r[i] + r[i+1] + 2) >> 2 and
  cf[i] = (c[i-1] + 2 c[i] + c[i+1] + 2) >> 2, for i = 1 to 15
* rf[16] = (r[15] + 3 r[16] + 2) >> 2, cf[16] = (c[15] + 3 c[16] + 2) >> 2

.. list-table:: Luma modes, pred[y][x] for x, y = 0 to 7
   :header-rows: 1

   * - Mode
     - Prediction
   * - 0 vertical
     - r[x + 1]
   * - 1 horizontal
     - c[y + 1]
   * - 2 DC
     - (rf[x + 1] + cf[y + 1] + 1) >> 1
   * - 3 down-left
     - (rf[x + y + 2] + cf[x + y + 2] + 1) >> 1
   * - 4 down-right
     - rf[x - y] if x > y, cf[y - x] if x < y, rf[0] if x = y

Chroma neighbours are r[0..8] and c[0..8], with the same substitutions for the
row above, the column to the left and the corner. Smoothing uses the same
formulas, ending with rf[8] = (r[7] + 3 r[8] + 2) >> 2 and
cf[8] = (c[7] + 3 c[8] + 2) >> 2.

.. list-table:: Chroma modes, pred[y][x] for x, y = 0 to 7
   :header-rows: 1

   * - Mode
     - Prediction
   * - 0 DC
     - (rf[x + 1] + cf[y + 1] + 1) >> 1
   * - 1 horizontal
     - c[y + 1]
   * - 2 vertical
     - r[x + 1]
   * - 3 plane
     - clip1((a + b (x - 3) + c (y - 3) + 16) >> 5), with
       H = sum for i = 0 to 3 of (i + 1)(r[5 + i] - r[3 - i]),
       V = sum for i = 0 to 3 of (i + 1)(c[5 + i] - c[3 - i]),
       a = 16 (r[8] + c[8]), b = (34 H + 32) >> 6, c = (34 V + 32) >> 6

Reconstruction
--------------

rec = clip1(pred + residual), per sample. The reconstructed macroblock, before
deblocking, gives the intra neighbours of the blocks and macroblocks that
follow.

Deblocking
----------

Edges lie on the 8x8 grid. Per macroblock, in this order: luma vertical edges
x = 0 and x = 8, chroma vertical edge x = 0 (Cb, Cr), then luma horizontal
edges y = 0 and y = 8, chroma horizontal edge y = 0. Edges on the picture's
left column or top row are skipped. A segment with bS 0, or any segment while
``deblock_off`` is set, is left unchanged. Each line of samples across an edge
is filtered from the values before that edge; lines do not overlap.

Samples across an edge are p2, p1, p0 | q0, q1, q2, with p0 and q0 nearest the
edge and p on the left or upper side.

QP of an edge: (qp + qp_left + 1) >> 1 on a left macroblock edge,
(qp + qp_above + 1) >> 1 on a top one, qp on an inner edge. Chroma uses the
same QP. In the base revision the threshold index is clip3(0, 63, QP) and gives
alpha = ALPHA[index], beta = BETA[index] and C = CLIP[index] from the
standard's loop-filter tables:

.. code-block:: text

   ALPHA  0  0  0  0  0  0  1  1  1  1  1  2  2  2  3  3
          4  4  5  5  6  7  8  9 10 11 12 13 15 16 18 20
         22 24 26 28 30 33 33 35 35 36 37 37 39 39 42 44
         46 48 50 52 53 54 55 56 57 58 59 60 61 62 63 64
   BETA   0  0  0  0  0  0  1  1  1  1  1  1  1  2  2  2
          2  2  3  3  3  3  4  4  4  4  5  5  5  5  6  6
          6  7  7  7  8  8  8  9  9 10 10 11 11 12 13 14
         15 16 17 18 19 20 21 22 23 23 24 24 25 25 26 27
   CLIP   0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
          1  1  1  1  1  1  1  1  1  1  1  1  1  1  2  2
          2  2  2  2  2  2  3  3  3  3  3  3  3  4  4  4
          5  5  5  6  6  6  7  7  7  7  8  8  8  9  9  9

The ECO revision uses the picture's offsets from its ``PIC`` word, signed
5-bit values from -16 to 15. It forms two indexes,
index_a = clip3(0, 63, QP + alpha_offset) and
index_b = clip3(0, 63, QP + beta_offset), and takes alpha = ALPHA[index_a],
C = CLIP[index_a] and beta = BETA[index_b]. A picture's offsets hold for all of
its edges and for no edge of another picture. After a core reset both are 0
until the next ``PIC`` word is taken, and a ring reset leaves them. With both
offsets 0 the two revisions give the same pixels.

A line is filtered only if abs(p0 - q0) < alpha, abs(p1 - p0) < beta and
abs(q1 - q0) < beta. With ap = abs(p2 - p0) < beta, aq = abs(q2 - q0) < beta
and small = abs(p0 - q0) < (alpha >> 2) + 2:

.. list-table:: Luma filter
   :header-rows: 1

   * - bS
     - Result (q side alike, with aq)
   * - 2
     - if ap and small: p0' = (p2 + 2 p1 + 2 p0 + 2 q0 + q1 + 4) >> 3 and
       p1' = (p2 + p1 + p0 + q0 + 2) >> 2; otherwise
       p0' = (2 p1 + p0 + q0 + 2) >> 2 and p1 is kept
   * - 1
     - d = clip3(-C, C, (3 (q0 - p0) + (p1 - q1) + 4) >> 3),
       p0' = clip1(p0 + d), q0' = clip1(q0 - d); if ap:
       p1' = clip1(p1 + clip3(-C, C, (p2 + ((p0 + q0 + 1) >> 1) - 2 p1) >> 1))

.. list-table:: Chroma filter (Cb and Cr)
   :header-rows: 1

   * - bS
     - Result (q side alike, with aq)
   * - 2
     - if ap and small: p0' = (p1 + 2 p0 + q0 + 2) >> 2; otherwise
       p0' = (2 p1 + p0 + q0 + 2) >> 2
   * - 1
     - d as for luma, p0' = clip1(p0 + d), q0' = clip1(q0 - d)

The luma filter reads three samples on each side and changes two, so three
luma rows of the macroblock row above are kept. The chroma filter reads p2 at
bS 2, so three chroma rows of each component are kept: rows 6 and 7 in the
chroma line macros and row 5 in the upper halves of the window macros.

Memories
========

All ten are the kit's single-port macros: nine ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(784.48 x 118.78 um) and one ``RM_IHPSG13_1P_64x64_c2_bm_bist``
(784.48 x 64.36 um). BIST inputs are tied off, ``A_DLY`` is 1 and the byte masks
are all ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_win0``
     - list 0 reference windows (words 0 to 127), Cb row 5 of the macroblock
       row above (words 128 to 247)
   * - ``u_win1``
     - list 1 reference windows (words 0 to 127), Cr row 5 of the row above
       (words 128 to 247)
   * - ``u_above_y``
     - intra row above, luma, 1920 samples before deblocking
   * - ``u_above_c``
     - intra row above, Cb and Cr, 960 samples each
   * - ``u_work``
     - working buffer, one macroblock (48 words) plus one block
   * - ``u_line_y0`` to ``u_line_y2``
     - luma rows 13, 14 and 15 of the macroblock row above
   * - ``u_line_c0``, ``u_line_c1``
     - chroma rows 6 and 7 (Cb and Cr) of the macroblock row above

Each wrapper registers address, data and enables on the logic side and
captures read data in a register at the macro's pin edge, so a read takes two
cycles and no path crosses a channel and a macro access in one cycle. While
``scan_en`` is high no macro is enabled. The line bank and the intra bank each
share one address, one write bus and one read-data return among their macros.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - ``clk``
     - 7.299 ns (137 MHz)
     - 20 ns
     - all but the ring node, and the ten macros
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 20 ns
     - ring node

``clk`` may run slower, down to the frequency of ``ring_clk``, with the same
function, because the toggle handshakes do not depend on the clock ratio. The
crossing bounds of the interface note are given for 137 MHz.

Each domain has its own reset (``rst_n``, ``ring_rst_n``). The core reset is
asserted asynchronously and released through a two-stage synchronizer. What a
reset of either domain alone does is stated in the interface note. The
configuration registers live in the ring domain, and the core keeps a held
copy taken through a toggle handshake. Status returns the same way. Both
halves of each handshake sit on the ring reset, and each takes it through an
``mbrec_clocked_reset_sync`` of its own clock, which asserts and releases at
that clock's edges. The node's held copy, which has no reset, therefore only
loads from registers that are settled, and the core half's two toggles clear
at one edge.

Mode ``func`` has ``scan_mode`` and ``scan_en`` low. Mode ``scan`` has both
high and both clocks at 50 MHz. Clock gates are ``sg13g2_slgcp_1`` behind
``mbrec_clock_gate``, with their test enable on ``scan_en``. Which register
banks are gated, and which are not and why, is listed in *mbrec clocking*,
section Clock gates.

Release 1.1 gates every register bank of 8 or more bits that loads under one
enable, one gate for at most 8 flops, in all units but the inverse transform
and intra prediction, which were gated before. The reason is the power that
run r10 measured on release 1.0.2 (run r09) at the workload's activity: of
85.658 mW, the flops drew 45.648 mW and the clock tree 24.078 mW, while 8,694
of the 11,651 flops saw every ``clk`` edge and held their value through a
multiplexer. The held flops drew about 5 uW each and the gated ones about
0.5 uW. The hold multiplexers themselves drew 0.4 mW. Function, ports, cycle
counts, macros, pins, outline, power grid and ECO provisions are those of
release 1.0.2. Run r11 signed off release 1.1 at 59.098 mW, 31% under
release 1.0.2.

Release 1.1.1 changes no function, port, cycle count, RTL, outline, grid or
ECO provision. The layout's timing repair keeps the synthesized logic and
only sizes and buffers, because the cones that it rebuilt were what left
most compare points of the sign-off RTL comparison to random runs. The
interface now states when ``param_ready`` rises, the schedule how often each
line word is written, and the reset notes when the core half of the ring
handshakes leaves reset. The testbench checks the first in every run, and an
own check watches the other two inside the design (run r12).

The reset synchronizers are bypassed by the static ``scan_mode``, which the
tester holds high through shift and capture, so flop resets come straight
from the ports for the whole test. A bypass on ``scan_en`` would switch at the capture edge
to a synchronizer stage that the pattern loaded with 0, and clear the pattern
before it is captured.

Full scan uses eight chains on ``clk``, balanced within one flop, and one on
``ring_clk`` (``scan_in[8:0]``, ``scan_out[8:0]``). Chains never cross a domain
and never end on a synchronizer's first stage. Scan flops are swapped in after
the floorplan and stitched by location after the first global placement, so
the RTL ties ``scan_out`` low.

Floorplan
=========

The outline follows from the first synthesis of the frozen RTL: 1.080 mm2 of
cells and 0.889 mm2 of macros over 52% utilization give 3.79 mm2, which at
1.6:1 is 2461.92 x 1538.46 um. The macros stand in two columns flush with the
west and east edges, in five rows below the north band, with the spine between
the columns and channels A and B open at both ends. Pins are on the north edge
(Metal4) and the north part of the west edge (Metal3). The derivation, the
macro rows and orientations, the pin spans and the power grid are in
*mbrec floorplan*, and the clock trees in *mbrec clocking*.

The outline is the die, and every shape of the block lies inside it. The
core, and with it the rows, the macros and the placement, stands inside the
die by an inset in whole rows and sites, derived from the grid's own shapes:

* The Metal1 rail of an edge row is centred on the core edge. Its via stack
  up to a TopMetal1 stripe has a TopMetal1 pad that reaches 0.63 um beyond
  the rail's centre line (half the rail is 0.22 um, the Metal5 pad 0.31 um).
  With the core on the die, those shapes stood 0.63 um outside the north and
  south edges.
* Beyond that reach we keep TopMetal1's minimum spacing of 1.64 um, the
  widest of any layer that the block draws, so that geometry which the chip
  draws up to the outline keeps its spacing from ours without a margin of
  its own. North and south that is 0.63 + 1.64 = 2.27 um, so one row of
  3.78 um, which leaves 3.15 um.
* At the west and east edges the rails end on the core edge and the macros
  stand flush with it, and the standard cells' own layouts overhang their
  outlines by up to 0.39 um (NWell), so 4 sites (1.92 um) would do. We take 15 sites (7.2 um), one global-routing
  cell, so that the inner edges of both macro columns keep their places on
  the router's grid. At 4 sites both fell inside a routing cell and the
  overflow at the spine's east edge rose from 25 to 80 tracks.

A macro edge never lies on the outline. A macro's obstructions on Metal1 to
Metal4 reach its own edge, and the grid's Metal5 stripes run across it, so
on the outline they would stand at no spacing from anything that the chip or
a neighbouring block draws there. The macros keep their rows and
columns and move by the inset only. Beside each macro the margin is blocked
for signal routing on Metal1 to Metal5, because with it open the router ran
wires up the east margin past the macros and overflowed there. The channels
stay open at both ends. The TopMetal1 stripes end on the die edge, where they
are the block's supply pins, and the signal pins lie on it. Like any pin they
need the chip's own spacing, so the spacing margin above holds for every
other shape. The pin spans and the stripes' offset count from the core and
the macros, so with the inset the west pins moved north by 0.42 to 3.36 um
and the stripes 7.2 um east of their places in release 1.0. The north pins
did not move.

Timing plan
===========

The macros set the clock. Clock to ``A_DOUT`` is 5.15 to 5.46 ns at the slow
corner, up to 5.73 ns with the 5% derate, against 7.08 ns of usable period, so
read data is captured in a register at the pin, and the macro clock pins are
taken from an earlier branch of the tree, about 0.5 ns ahead of the registers
around them. The same early clock pays most of the input hold that the macros
need (up to 1.05 ns at the slow corner for sharp slews, 0.41 ns at the fast
one).

Elsewhere a stage holds about 25 gate levels at the slow corner. Interpolation
takes two stages and the bi-predictive average a third, and deblocking
decision and filter two. Inputs land in a register at the north edge, and
outputs leave from one. The threshold index is registered in its own stage
ahead of the alpha, beta and clip tables, and the path into it keeps at least
2.5 ns of setup slack at the slow corner for the offset change.

ECO provisions
==============

The functional change adds two signed 5-bit offsets, held per picture, to the
alpha and beta table indexes before the clip, in ``mbrec_dbk_threshold``.
Macros, pins, power grid and clock tree are frozen, and at most 250 cells may be
added or moved. The base revision prepares for it:

* the ``PIC`` word carries both fields, and the picture hold makes a
  per-picture register safe to load when that word is accepted;
* ``index_alpha`` and ``index_beta`` are separate registers with 2.5 ns of
  slack;
* placement density is at most 60% around ``mbrec_dbk_threshold`` (beside the
  line-buffer macros in channel B), at the parameter input register in the
  north band and along the spine;
* clock leaves within 60 um of the threshold logic keep at least 12 free
  fanout slots, and the scan chain through it can take ten more flops.

ECO revision
============

The ECO revision is built from the frozen base and never replaces it. Its RTL
and bench changes are patches in ``eco/``, which make applies to a copy of the
sources. The change to the design is small:

* ``mbrec_seq`` passes the offset fields of its input register to the
  threshold unit, with a load strobe that is high while the held word is a
  ``PIC`` word. A held ``PIC`` word is always decoded in its first cycle, so
  the strobe needs only the register's full flag and the decoder state.
* ``mbrec_dbk_threshold`` holds the two offsets in ten flops, reset to 0, and
  forms each index as the averaged QP plus its offset, clipped to 0 to 63,
  ahead of the existing ``index_alpha`` and ``index_beta`` registers.

The layout change is a script on the base revision's routed database. The
changed RTL is synthesized with the base settings. Both netlists are then
simulated over the same random values of every register, port and macro
output, with ones at four different rates so that rare conditions occur, and
each net gets a signature of its function. The script walks back from the data
pin of each changed register in the new netlist and stops at every net whose
signature and register support the layout already has, and at registers and
ports. Only the cells behind that frontier are added, in the threshold fence,
and the old index logic that then drives nothing is removed. The signatures
only choose what to reuse. The equivalence proof of the patched layout against
the changed RTL decides, and it failed once on a reused net whose function
differed from the new one in a rare case, which the support test now rejects.

Every base cell is locked while the new cells are legalized, and repair may
buffer and size only the patch's own cells and nets, for slew, load and
setup. A new flop takes its clock from a leaf with
a free slot near it, and its reset and scan enable from nets of the same
source as its twin, an existing register that the new netlist clocks and
resets alike. The ten flops follow ``index_valid`` in chain 0, which becomes
ten flops longer than the others. The base's balance within one flop is not
kept there, because spreading the ten flops over other chains would restitch
base cells far from the change. Runs r05 and r08 give the figures.

The link from ``index_valid`` to the next flop of chain 0 ends in a hold delay
cell of the base (``hold24549`` in releases 1.0.1 and 1.0.2). The new flops are inserted
after that cell, on the net that fed the next flop, and not on the output of
``index_valid``. The cell therefore keeps its load and its wire, and the
script removes nothing from the scan path. Removing the cell instead would
add a name to the ``[frozen]`` exceptions and leave the hold of the new link
to the patch's repair, which is given no hold margin. The link after the last
new flop is timed like any patch net.

Setup of the patch is repaired on placement estimates, because the base's
routes must stay as they are. In channel B the estimate reads the index paths
0.5 to 0.9 ns above their extracted slack, since the patch's short nets are
routed up to twice their length round the congestion, and a change of route
alone moved that slack by 0.2 ns (runs r08 and r09). While the repair runs,
the index paths are therefore bounded by the routed margin of 0.15 ns plus an
allowance of 1.0 ns under the period. The bound also puts them ahead of the
base's macro read paths, which the estimate reads below zero and which the
repair may not touch. With it, both ways of stitching the chain end between
0.33 and 0.36 ns into the index registers on the routes.
