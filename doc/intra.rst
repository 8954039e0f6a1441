======================================
Intra prediction and inverse transform
======================================

``mbrec_intra`` predicts the intra blocks of a macroblock from the samples of
its neighbours, and ``mbrec_itx`` turns the coefficient stream into residual
rows. Both feed ``mbrec_recon`` in the pixel-stream order of the unit ports
note (*mbrec unit ports*, section Pixel streams). The arithmetic is the
specification's (sections Inverse transform and Intra prediction).

Inverse transform
=================

Pipeline
--------

The transform takes one 64-bit beat a cycle. Two beats make a row of the
coefficient matrix, so a row is ready every second cycle and a block every 16
cycles. The row pass and the column pass are separate 8-point units
(``mbrec_itx_butterfly``), each split by one register between the even-odd
stage and the output sums.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register at its end
   * - skid buffer
     - ``coef_ready`` from a register; the port drives only these two entries
     - ``main_data``, ``spare_data``
   * - row collection
     - the even beat (columns 0 to 3) waits for the odd one
     - ``first_half``
   * - row pass 1 (row launch)
     - even and odd partial sums, rounding constant 4 in the DC term
     - even and odd sums in ``u_row_pass``
   * - row pass 2
     - output sums, ``>> 3``, clip to 16 bits
     - transpose store ``u_transpose``
   * - column read (column launch)
     - one column of a complete block
     - ``column_data``
   * - column pass 1
     - even and odd partial sums, rounding constant 64
     - even and odd sums in ``u_column_pass``
   * - column pass 2
     - output sums, ``>> 7``, clip to 9 bits
     - residual store ``u_residual``
   * - row read
     - one residual row, freeing its lane
     - output slot (two slots at four pixels a cycle)

The odd half of each pass is built from four pair sums of the form
3 x +- 2 y, for example 10 a1 + 9 a3 + 6 a5 + 2 a7 =
2 (p0 + p1 + p3) + p1 with p0 = 3 a1 - 2 a7, p1 = 3 a3 + 2 a5 and
p3 = 2 a1 + 3 a7. Every constant tap is a shift and an add.

Stores and lanes
----------------

The transpose registers and the residual buffer are the same 8x8 store
(``mbrec_itx_store``) of 16-bit and 9-bit entries. A store is written one
vector at a time along one axis (a row of the row pass, a column of the column
pass) and read along the other. Consecutive blocks alternate between two
layouts. In both, element (i, j), with i the write lane and j the read lane,
sits in bank (i + j) mod 8, at address i for even blocks and at address j for
odd blocks. Any lane of either axis then touches each bank once, so a write
needs one rotation of its vector and a read one multiplexer per bank and one
rotation back. Reading lane j of a block frees exactly the cells that write
lane j of the next block needs.

Each store keeps a free bit per lane (``transpose_free``, ``residual_free``)
and a count of the lanes written. Row i of a block may be launched when lane i
is free, and a column launch may hand lane i over in the same cycle because the
row lands two edges later. The columns of a block are launched once all eight
rows are written, and each column also needs its lane of the residual store to
be free. The residual rows of a block are read once all eight columns are
written.

Figures
-------

These follow from the pipeline and were confirmed in simulation at both lane
counts, with 1800 random and extreme blocks (full-scale coefficients of both
signs, alternating signs, a single full-scale coefficient) against a model of
the specification's formulas.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sustained rate, consumer always ready
     - one block per 16 cycles, ``PIXELS_PER_CYCLE`` 8 and 4
   * - last beat of a block accepted to its first residual beat valid
     - 14 cycles, empty pipeline
   * - first beat of a block accepted to its first residual beat valid
     - 29 cycles at the full input rate
   * - blocks held when the consumer stops
     - one complete block in the residual store, the next in the transpose
       store, and two beats in the skid buffer

The last beat of a block enters the skid buffer at the end of cycle c. Row 7 is
launched in c + 1 and stored at the end of c + 2. Columns 0 to 7 are launched
in c + 3 to c + 10, column 7 reaches the residual store at the end of c + 12,
row 0 moves to the output slot at the end of c + 13, and ``res_valid`` is high
in c + 14.

At four pixels a cycle a row leaves in two beats and the consumer takes
exactly 16 beats a block, so the next block's last column would otherwise land
three cycles late. The second output slot lets a lane go two beats earlier,
which keeps the rate at 16 cycles.

The coefficient port needs 96 cycles a macroblock and the transform holds only
about two blocks, so reconstruction waits on the port whenever it takes a
macroblock faster than that. We measured this with one macroblock every 420
cycles, taken at once when it was due:

.. list-table::
   :header-rows: 1

   * - Reconstruction pattern
     - Waiting, 8 pixels a cycle
     - Waiting, 4 pixels a cycle
   * - intra, 3 idle cycles between blocks (the turnaround below)
     - 24 cycles a macroblock
     - none
   * - intra, 5 idle cycles between blocks (the turnaround limit)
     - 13 cycles a macroblock
     - none
   * - inter, blocks back to back
     - 34 cycles a macroblock
     - none

Intra prediction
================

Macroblock flow
---------------

``mbrec_intra`` takes the intra command of every macroblock, intra or inter,
and sees every reconstructed beat on ``rrow``. It works on two sides:

* The command side holds the command of one macroblock. It reads the above row
  of that macroblock from the bank and, for an intra macroblock, sets up and
  generates the six blocks.
* The capture side follows ``rrow``. It fills the neighbour registers, writes
  the bottom rows to the bank, and counts the blocks of its macroblock.

A new command is taken once the held one is done and the capture side has
started it, so the command side is at most one macroblock ahead. The command of
macroblock n must arrive early enough for its luma words to be read before its
own block 2 row 7 reaches ``rrow``. In practice it is offered before
reconstruction starts the macroblock, and an assertion checks both conditions.
Type 3 is taken as intra, and luma mode 5 to 7 as DC.

Above-row bank
--------------

``u_above_y`` and ``u_above_c`` share one address, one write bus and one read
return, so the bank makes one access a cycle. Pixel i of a word is in bits
[8i+7:8i].

.. list-table:: Word maps
   :header-rows: 1

   * - Macro
     - Word
     - Contents
   * - ``u_above_y``
     - 2 mb_x + k, k = 0, 1 (0 to 239)
     - luma row 15 of macroblock mb_x, pixels 8k to 8k + 7
   * - ``u_above_c``
     - 2 mb_x (even words, 0 to 238)
     - Cb row 7 of macroblock mb_x
   * - ``u_above_c``
     - 2 mb_x + 1 (odd words, 1 to 239)
     - Cr row 7 of macroblock mb_x

Per macroblock the bank makes five reads and four writes:

.. list-table::
   :header-rows: 1

   * - Access
     - Macro, word
     - Waits for
     - Lands in
   * - read 0
     - ``u_above_y``, 2 mb_x
     - block 3 row 7 of the previous macroblock written
     - ``above_word[0]``
   * - read 1
     - ``u_above_y``, 2 mb_x + 1
     - the same
     - ``above_word[1]``; its old byte 7 goes to ``corner_y``
   * - read 2
     - ``u_above_y``, 2 mb_x + 2
     - the same
     - ``above_word[2]``
   * - read 3
     - ``u_above_c``, 2 mb_x
     - the previous macroblock complete
     - ``above_cb``; its old byte 7 goes to ``corner_cb``
   * - read 4
     - ``u_above_c``, 2 mb_x + 1
     - the same
     - ``above_cr``; its old byte 7 goes to ``corner_cr``
   * - write
     - ``u_above_y``, 2 mb_x and 2 mb_x + 1
     - last beat of block 2 and of block 3 row 7
     -
   * - write
     - ``u_above_c``, 2 mb_x and 2 mb_x + 1
     - last beat of block 4 and of block 5 row 7
     -

Writes take priority because ``rrow`` cannot wait, and a read moves to the next
free cycle. The waits keep the order right where the words of one macroblock
are those of the next one's above row: in a picture one macroblock wide, and
for the above-right word at the start of a row two macroblocks wide. The reads
of a macroblock always come before its own bottom row, which overwrites words
2 mb_x and 2 mb_x + 1. Their last pixel is the next macroblock's above-left
corner, so each read of word 2 mb_x + 1 (and of the chroma words) first keeps
byte 7 of the word it replaces. Read 2 of the last macroblock in a row, and
every read in the top row, return stale words that the substitution rules
replace.

Neighbour registers
-------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bytes
     - Written from
     - Read by
   * - ``above_word[0..2]``
     - 24
     - reads 0 to 2
     - blocks 0 and 1
   * - ``above_cb``, ``above_cr``
     - 16
     - reads 3 and 4
     - blocks 4 and 5
   * - ``corner_y``, ``corner_cb``, ``corner_cr``
     - 3
     - byte 7 of the words that reads 1, 3 and 4 replace
     - blocks 0, 4 and 5
   * - ``left_y``
     - 16
     - column 7 of blocks 1 (rows 0 to 7) and 3 (rows 8 to 15)
     - blocks 0 and 2 of the next macroblock
   * - ``left_cb``, ``left_cr``
     - 16
     - column 7 of blocks 4 and 5
     - blocks 4 and 5 of the next macroblock
   * - ``corner_left``
     - 1
     - ``left_y`` row 7, taken at the first beat of block 1
     - block 2
   * - ``inner_column``
     - 8
     - column 7 of block 0, then of block 2
     - blocks 1 and 3
   * - ``inner_row_0``
     - 8
     - row 7 of block 0
     - blocks 2 and 3 (byte 7 is the corner of block 3)
   * - ``inner_row_1``
     - 8
     - row 7 of block 1
     - blocks 2 and 3
   * - ``bottom_half``
     - 4
     - left half of a row 7, four pixels a cycle only
     - the bank write with the right half

The capture side fills these for every macroblock, so an intra macroblock after
an inter one finds its left column and corners in place.

.. list-table:: Neighbours of each block before substitution
   :header-rows: 1

   * - Block
     - r[0]
     - r[1..8]
     - r[9..16]
     - c[1..8]
     - c[9..16]
   * - 0
     - ``corner_y``
     - ``above_word[0]``
     - ``above_word[1]``
     - ``left_y`` 0 to 7
     - ``left_y`` 8 to 15
   * - 1
     - ``above_word[0]`` byte 7
     - ``above_word[1]``
     - ``above_word[2]``
     - ``inner_column``
     - c[8]
   * - 2
     - ``corner_left``
     - ``inner_row_0``
     - ``inner_row_1``
     - ``left_y`` 8 to 15
     - c[8]
   * - 3
     - ``inner_row_0`` byte 7
     - ``inner_row_1``
     - r[8]
     - ``inner_column``
     - c[8]
   * - 4, 5
     - ``corner_cb``, ``corner_cr``
     - ``above_cb``, ``above_cr``
     -
     - ``left_cb``, ``left_cr``
     -

The substitutions then follow the specification from mb_x, mb_y and the
picture width.

Setup and generator
-------------------

A setup takes one cycle. It picks the neighbours of the block, applies the
substitutions and loads two 17-byte line registers in the layout of the mode.
The [1,2,1] filter is not applied here. The generator filters the window of
three around each sample as it forms a beat, so a beat needs two filters per
sample and the setup stays short. Each row after the first is one shift of a
line register towards index 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``line_row[j]``
     - ``line_column[j]``
     - Sample x of a row
     - Shifted each row
   * - vertical
     - r[j]
     - c[j]
     - ``line_row[x + 1]``
     - neither
   * - horizontal
     - r[j]
     - c[j]
     - ``line_column[1]``
     - column
   * - DC
     - r[j]
     - c[j]
     - average of the filtered windows at ``line_row[x + 1]`` and
       ``line_column[1]``
     - column
   * - down-left
     - r[j + 1], r[16] repeated
     - c[j + 1], c[16] repeated
     - average of the filtered windows at ``line_row[x + 1]`` and
       ``line_column[x + 1]``
     - both
   * - down-right
     - r[8] down to r[0], then c[1] to c[8]
     - unused
     - filtered window at ``line_row[8 - x]``
     - row

For chroma DC the setup repeats r[8] and c[8] at index 9, which gives the
specification's end filter (r[7] + 3 r[8] + 2) >> 2. Plane mode takes two
more setup cycles: H, V and r[8] + c[8] in the first, b and c in the second,
and the first value a - 3 b - 3 c + 16 in the third. The generator adds b
times the lane to it for each sample and steps it by c a row (by 4 b and
c - 4 b at four pixels a cycle).

Turnaround
----------

A luma block depends on the last beat of the block before it (its left column
or its row above ends there). Reconstruction adds in cycle a and presents the
beat on ``rrow`` in a + 1 = t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - t
     - last beat of block k on ``rrow``; the neighbour registers and the block
       count take it at the end of the cycle
   * - t + 1
     - setup of block k + 1: select, substitute, load the line registers
   * - t + 2
     - generator forms row 0 (its left half at four pixels a cycle) and loads
       ``apred_data``
   * - t + 3
     - first beat of block k + 1 valid on ``apred``

The turnaround is therefore 3 cycles against the limit of 5 (*mbrec unit
ports*, section Intra turnaround), at either lane count, and simulation
measured 3 for every luma block. Chroma blocks do not depend on the block
before them. Their setup starts when the generator has loaded the last beat of
the previous block, so their first beat is valid 0 to 3 cycles after that
block's last beat is on ``rrow``, plane mode included. An assertion in
``mbrec_intra`` fails if a first beat is more than 5 cycles late.

Verification
------------

Both units were run in unit testbenches against models of the specification,
at ``PIXELS_PER_CYCLE`` 8 and 4, with behavioural SRAM and clock-gate models.
The transform runs used random stalls on both sides and core resets in
mid-stream, each followed by a beat offered in the first cycle after the
reset. The intra runs covered every luma and chroma mode against every
availability case that a block can meet: picture corners and edges, pictures
one macroblock wide and one macroblock high, 120 macroblocks wide,
back-to-back pictures, intra and inter macroblocks mixed (inter ones with
random samples on ``rrow``), random stalls on every interface, and core resets
in mid-picture followed by a command in the first cycle after them. A
four-state run showed no unknown control output after reset. The top-level
testbench has not run these units yet.
