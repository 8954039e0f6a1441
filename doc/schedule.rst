===========================
mbrec macroblock schedule
===========================

Reconstruction and deblocking share the single-port working buffer ``u_work``
(64 words of 8 samples). We let ``mbrec_dbk`` drive every access to it.
``mbrec_recon`` adds and clips, sends each reconstructed row to intra
prediction, and hands the rows as 64-bit words to ``mbrec_dbk`` through a
queue of four words. The deblocking scheduler writes each word into the buffer
itself, either straight away or as part of a filter job, so the order of all
buffer accesses is decided in one place.

A macroblock passes through the buffer in two phases:

* the reconstruction phase of n, in which the words of n arrive, the left
  edge of n is filtered block by block, and the rows of n-1 leave the buffer
  for the output and the line bank as soon as that edge has made them final;
* the own phase of n, in which the inner vertical edge, the top edges and the
  inner horizontal edge of n are filtered and the held rows of the macroblock
  above are sent.

The own phase of n ends before the reconstruction phase of n+1 begins. Only
the reference fetch of n+1 overlaps them.

Working buffer
==============

Slot map
--------

The buffer is eight slots of eight words. A word holds one row of an 8x8
block, and its address is 8 slot + row.

.. list-table::
   :header-rows: 1

   * - Slot
     - Contents
   * - 0
     - luma block 0 (top left)
   * - 1
     - luma block 1 (top right)
   * - 2
     - luma block 2 (bottom left)
   * - 3
     - luma block 3 (bottom right)
   * - 4, 5
     - Cb, alternating between consecutive macroblocks
   * - 6
     - Cr
   * - 7
     - unused

A luma row of n is written over the same row of n-1 once that row has been
read for the last time, so the luma slots never change. The Cb of n needs the
other Cb slot, because the Cb of n-1 still waits for its Cr (an output beat
carries the Cb and Cr rows together). The Cr of n is written over the Cr of
n-1 row by row, after the row pair of n-1 has been read.

Occupancy
---------

Occupancy counts the words that hold data still to be read. It is 48 words
after an own phase and changes only in the reconstruction phase.

.. list-table::
   :header-rows: 1

   * - Blocks of n arriving
     - Words freed (n-1)
     - Words taken (n)
     - Occupancy after the block
   * - 0 to 3 (luma)
     - 32
     - 32
     - 48
   * - 4 (Cb)
     - 0
     - 8
     - 56
   * - 5 (Cr)
     - 16
     - 8
     - 48

The peak is therefore 56 words, one macroblock and one block. A word is freed
when its last read is issued and taken when its first write lands, and every
write of a new row lands after the read that freed its word. ``mbrec_dbk``
tracks each word and asserts that occupancy never exceeds 64 words, that no
new row is written over a word still to be read, and that no word is freed
twice. The first macroblock of a picture finds the buffer empty.

Deblocking order
================

The specification filters, per macroblock, the luma vertical edges, the
chroma vertical edge, the luma horizontal edges and the chroma horizontal
edge, each from the values left by the edges before it. We keep that order
wherever two edges touch the same samples, and reorder only edges that share
none:

#. Left edges (reconstruction phase). The luma left edge of a row is filtered
   when the row of block 0 or 2 arrives, the chroma left edges of a row when
   the Cr row arrives, using the Cb row written a few cycles earlier.
#. Inner vertical edge x = 8, rows 0 to 15. It reads columns 5 to 10 and the
   left edge changes columns 0 and 1 only, so the two are independent.
#. Top luma edge, columns 0 to 7 and then 8 to 15, with rows 13 to 15 of the
   macroblock above from the line bank.
#. Inner horizontal edge y = 8, columns 0 to 7 and then 8 to 15.
#. Top chroma edge of Cb and then of Cr, with rows 6 and 7 from the line bank
   and row 5 from the window macros.

Steps 3 to 5 wait until the vertical edges have landed. The left edge of n+1
changes columns 14 and 15 of n after every edge of n has been filtered, and
the top edge of the macroblock below changes rows 14 and 15 after the left
edge of its right neighbour, as in the raster order of the specification.
Edges in the picture's left column or top row are not filtered. An edge with
bS 0, or every edge while ``deblock_off`` is set, goes through the same jobs
and leaves its samples unchanged.

Held rows
=========

A row of n is sent once no later edge can change it. The top edge of the
macroblock below changes luma rows 14 and 15 and chroma row 7 of n, and only
reads luma row 13 and chroma rows 5 and 6. We therefore hold back three beats
of each macroblock and send the other 21 from the reconstruction phase of
n+1.

.. list-table::
   :header-rows: 1

   * - Rows of n
     - Sent
   * - luma 0 to 13, chroma 0 to 6
     - in the reconstruction phase of n+1, after its left edge (for the last
       macroblock of a picture, in the picture-end flush)
   * - luma 14 and 15, chroma 7
     - filtered, by the top-edge jobs of the macroblock below; for the last
       macroblock row, by the picture-end release

At the end of a picture the flush sends the last macroblock's free rows and
writes its line rows, and the release then reads luma rows 14 and 15 and
chroma row 7 of every column of the last macroblock row back from the line
bank and sends them. Every address of the picture is sent exactly once, 24 W
H beats in all.

Line bank
=========

The five line macros keep the rows of the macroblock row above that the top
edges read. They share one address, one write bus and one read-data return,
so the bank makes one access a cycle. Row 5 of each chroma component is kept
in the upper half of a window macro, reached through the row-5 port of
``mbrec_fetch``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row of the macroblock above
     - Word for macroblock column x
   * - ``u_line_y0``
     - luma 13
     - 2x (columns 0 to 7), 2x + 1 (columns 8 to 15)
   * - ``u_line_y1``
     - luma 14
     - 2x, 2x + 1
   * - ``u_line_y2``
     - luma 15
     - 2x, 2x + 1
   * - ``u_line_c0``
     - chroma 6
     - x (Cb), 128 + x (Cr)
   * - ``u_line_c1``
     - chroma 7
     - x (Cb), 128 + x (Cr)
   * - ``u_win0``, ``u_win1``
     - chroma 5, Cb and Cr
     - 128 + x

Every macroblock writes each of its line words exactly once, the last
macroblock row included (its words are written by the flush and read back by
the release). The one exception is the row-5 word of a picture's last
macroblock, which the flush does not write, because no macroblock below reads
it. In a picture of W by H macroblocks, each word of the table for a column x
below W is therefore written exactly H times, but word 128 + W - 1 of the
window macros H - 1 times, and no other word of the line macros or of words
128 to 247 of the window macros is written.

The words of n are written in the reconstruction phase of n+1, when the left
edge has made them final, and read by the top edge of the macroblock below in
its own phase, which always comes later. The row-5 write of n goes out on the
port before the row-5 read of any later macroblock, because a read waits while
a write is promised. Each top chroma job reads its own row-5 word, so the
window macros see one write and two reads a macroblock.

Jobs
====

The scheduler works through a fixed list of jobs for each phase. A job reads
up to six words from the buffer or the line bank into operand registers,
filters them, and lands up to four result words, which are written back, sent
or stored in the line bank.

* A read request reaches the macro through the wrapper's input registers and
  its data is captured at the macro's pins, so it arrives three cycles later.
  A tag follows each read and names its operand register.
* Two lanes of ``mbrec_dbk_filter`` serve every job. A vertical job filters one
  luma line, or one Cb and one Cr line, in one pass. A horizontal job filters
  eight columns in four passes. The buffer allows one access a cycle, so more
  lanes would stand idle.
* Writes of landed results take the buffer and the line bank ahead of any
  read. A job is started only when the output queue has room for its beats,
  and its last read is issued only when the results of the job before it have
  been written, so nothing behind the reads ever waits.

.. list-table:: Jobs of one macroblock with a left and an upper neighbour
   :header-rows: 1

   * - Phase
     - Jobs
     - Buffer reads
     - Buffer writes
     - Line bank
     - Beats
   * - reconstruction, blocks 0 and 2
     - 16 left-edge rows
     - 32
     - 16
     - 6 writes
     - 14
   * - reconstruction, blocks 1, 3 and 4
     - 24 direct writes
     - 0
     - 24
     -
     -
   * - reconstruction, block 5
     - 8 chroma left-edge rows
     - 24
     - 16
     - 4 writes
     - 7
   * - own, inner vertical
     - 16 rows
     - 32
     - 32
     -
     -
   * - own, top luma
     - 2
     - 6
     - 4
     - 6 reads
     - 2
   * - own, inner horizontal
     - 2
     - 12
     - 8
     -
     -
   * - own, top chroma
     - 2
     - 6
     - 2
     - 4 reads
     - 1

That is 214 buffer accesses a macroblock, 112 of them in the reconstruction
phase, and 20 line-bank accesses. The 48 reconstructed words are among the
writes, and the output needs no reads of its own because every row that
leaves is read by the job that makes it final.

Cycle budget
============

The lower bound of the reconstruction phase is its 112 buffer accesses, or the
arrival of the reconstructed words if that is slower: 48 words at one a cycle
at ``PIXELS_PER_CYCLE`` = 8, and one every two cycles at 4. In the own phase
the inner vertical edge needs 64 buffer cycles for its 16 rows. The horizontal
jobs issue 36 reads, one a cycle across the buffer, the line bank and the
row-5 port, and 14 buffer writes, which are hidden only where they fall on a
line-bank or row-5 cycle, so they take about 50 cycles. Two waits for landed
results, one before the horizontal edges and one before the next macroblock,
and the three threshold requests complete a macroblock. A unit-level run of
the sequencer, reconstruction and deblocking, with every input stream always
ready, on a 20 x 4 picture of mixed macroblocks gave these figures:

.. list-table:: Cycles a macroblock, every input ready
   :header-rows: 1

   * - Phase
     - Bound
     - P = 8
     - P = 4
   * - reconstruction
     - 112
     - 120
     - 134
   * - inner vertical
     - 64
     - 64
     - 64
   * - wait, then horizontal edges
     - 50
     - 62
     - 62
   * - wait, threshold requests, next command
     -
     - 18
     - 18
   * - total
     - 226
     - 267
     - 281

Intra macroblocks are held to these figures, half of the 559 cycles that
1080i30 allows. For inter macroblocks the window macros set the pace, at most
416 cycles for bi-predicted 8x8 partitions. The reconstruction phase runs
while interpolation reads the windows, about 128 cycles, and the own phase
while the next windows fill, about 230 cycles with the frame store's latency,
so the buffer schedule fits inside the window loop. In the same unit-level run
with the prediction stream paced at 416 cycles a macroblock, a macroblock took
420.6 cycles at P = 8 and 422.5 at P = 4. The few cycles over are the Cr rows
at the end of a macroblock, which cost five buffer accesses each and arrive
last.

At the end of a picture the flush takes about 72 cycles and the release about
10 cycles a macroblock column, because each of its beats waits for an output
queue entry. A 1920-sample wide picture spends about 1,270 cycles on both, 0.16
cycles a macroblock over 8,160 macroblocks.

.. list-table:: Top-level testbench, whole pictures
   :header-rows: 1

   * - Figure
     - Goal
     - P = 8
     - P = 4
   * - ``mb_cycles`` (workload)
     - 559
     - 305
     - 309
   * - ``bipred8_mb_cycles``
     - 480
     - 384
     - 385

The P = 8 figures come from the same bench in Verilator, on a copy of the RTL
whose top defaults to 8. Before the reference requests waited for the
windows' release, the runs gave 297 and 353 cycles at P = 8, and 301 and 354
at P = 4.
