=====================
mbrec port interface
=====================

This note defines what is seen at the ports of ``mbrec`` and in its ring
registers, fully enough to build a testbench from. Arithmetic is in the
specification (the plan). Every multi-bit field is little-endian: pixel or
coefficient 0 of a word sits in its lowest bits.

Clocks and handshakes
=====================

All ports but the ring are on ``clk``. Every valid/ready port transfers one
word on a rising edge of ``clk`` where both are high. A sender may raise valid
at any time and must hold valid and data until the transfer. Ready outputs of
``mbrec`` come straight from registers, and ready inputs feed only a skid
buffer, so ``mbrec`` takes no decision in the cycle on a neighbour's ready.

The ring ports are on ``ring_clk`` and have no ready (see `Register ring`_).
``ring_clk`` may stop while ``rst_n`` is high, and pictures then run on the
core's held configuration copy. After a core reset the next ``PIC`` word waits
until ``ring_clk`` runs and a fresh copy has arrived.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asynchronous assert
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, low active, asynchronous to both clocks, taken at their
       edges
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode and in capture
   * - ``scan_mode``
     - in
     - 1
     - test mode, static: low in functional mode, high through every shift
       and capture of a test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``coef_valid``, ``coef_ready``, ``coef_data``
     - in, out, in
     - 1, 1, 64
     - dequantized coefficients
   * - ``param_valid``, ``param_ready``, ``param_data``
     - in, out, in
     - 1, 1, 32
     - picture and macroblock parameters
   * - ``refreq_valid``, ``refreq_ready``, ``refreq_data``
     - out, in, out
     - 1, 1, 32
     - reference window requests
   * - ``refrd_valid``, ``refrd_ready``, ``refrd_data``
     - in, out, in
     - 1, 1, 128
     - reference window samples
   * - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_addr``
     - out, in, out, out
     - 1, 1, 128, 32
     - deblocked pixels with frame-store address
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words to the next node

The top parameter ``RING_NODE`` (6 bits, default ``6'h15``) is the node's ring
address. ``PIXELS_PER_CYCLE`` sets the datapath width and changes no port
behaviour other than timing.

Parameter words
===============

A picture is one ``PIC`` word followed by its macroblocks in raster order. A
macroblock is one ``MB`` word, one ``EDGE`` word and then its ``MV`` words.
Bits [31:28] give the word type. Fields are taken by position in that order.
A word whose type field differs from the expected one is taken as the
expected type and sets the sticky ``param_error`` status bit when the
sequencer takes it.

.. list-table:: PIC word (type 4'h1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:21]
     - ``width``
     - picture width in macroblocks, 1 to 120
   * - [20:14]
     - ``height``
     - picture height in macroblocks, 1 to 68
   * - [13:9]
     - ``alpha_offset``
     - signed, -16 to 15; ignored by the base revision, added to the alpha
       and clip index in the ECO revision
   * - [8:4]
     - ``beta_offset``
     - signed, -16 to 15; ignored by the base revision, added to the beta
       index in the ECO revision
   * - [3:0]
     - reserved
     - 0

.. list-table:: MB word (type 4'h2)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:26]
     - ``mb_type``
     - 0 intra, 1 inter with one 16x16 partition, 2 inter with four 8x8
       partitions; 3 is taken as 0
   * - [25:20]
     - ``qp``
     - quantization parameter, 0 to 63
   * - [19:18]
     - ``chroma_mode``
     - intra chroma mode, 0 DC, 1 horizontal, 2 vertical, 3 plane
   * - [17:6]
     - ``modes``
     - intra: luma mode of 8x8 block k in bits [8+3k:6+3k] (0 vertical,
       1 horizontal, 2 DC, 3 down-left, 4 down-right; 5 to 7 are taken as 2).
       Inter: direction of partition k in bits [7+2k:6+2k] (1 list 0, 2 list 1,
       3 both; 0 is taken as 1); a 16x16 macroblock uses partition 0 only;
       bits [17:14] are ignored
   * - [5:0]
     - reserved
     - 0

.. list-table:: EDGE word (type 4'h3)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:12]
     - ``bs``
     - boundary strength, 2 bits per edge segment, 3 taken as 2 (table below)
   * - [11:6]
     - ``qp_left``
     - QP of the macroblock to the left (unused in column 0)
   * - [5:0]
     - ``qp_above``
     - QP of the macroblock above (unused in row 0)

.. list-table:: Boundary strength segments, bit offset within ``bs``
   :header-rows: 1

   * - Offset
     - Edge
     - Luma samples
     - Chroma samples
   * - 0, 2
     - left macroblock edge, x = 0
     - rows 0 to 7, rows 8 to 15
     - rows 0 to 3, rows 4 to 7
   * - 4, 6
     - inner vertical edge, x = 8
     - rows 0 to 7, rows 8 to 15
     - none
   * - 8, 10
     - top macroblock edge, y = 0
     - columns 0 to 7, 8 to 15
     - columns 0 to 3, 4 to 7
   * - 12, 14
     - inner horizontal edge, y = 8
     - columns 0 to 7, 8 to 15
     - none

.. list-table:: MV word (type 4'h4)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:14]
     - ``mvy``
     - signed, quarter luma samples
   * - [13:0]
     - ``mvx``
     - signed, quarter luma samples

An inter macroblock carries, for each of its partitions in order (one for
16x16, four for 8x8 in raster order), a list 0 vector if its direction uses
list 0 and then a list 1 vector if it uses list 1. An intra macroblock has no
MV words.

Edge segments on the picture's left column and top row are not filtered,
whatever their ``bs``.

Acceptance
----------

The port holds one word, so ``param_ready`` is low in the cycle after each
accepted word. The sequencer takes the held word in that cycle unless the word
has to wait, and ``param_ready`` is high again from the next cycle on. Only
these words wait:

* The word that completes a macroblock (its ``EDGE`` word if it has no ``MV``
  words, else its last ``MV`` word) waits while the command queue is full. The
  queue holds the commands of four macroblocks, and a command leaves it once
  reconstruction, intra prediction and deblocking have all taken it.
* An ``MV`` word waits while the fetch command of the previous inter
  macroblock has not been taken by the reference fetch.
* After the word that completes a picture's last macroblock, ``param_ready``
  stays low until the picture hold below lets the next ``PIC`` word in.

A ``PIC`` word, an ``MB`` word and an ``EDGE`` word that is followed by ``MV``
words never wait. ``param_ready`` is therefore high in the second cycle after
such a word is accepted, unless ``rst_n`` falls in between. A word's kind is
given by its position in the stream, also where its type field is wrong.

Picture hold
------------

A ``PIC`` word is accepted only after the last pixel beat of the previous
picture has been transferred, and only while ``CTRL.enable`` is 1 in the core's
configuration copy. Once both conditions hold, ``param_ready`` is high from the
second cycle on. Words of the previous picture are never held by this rule.

A picture takes the configuration copy that the core held in the cycle in
which ``param_ready`` was decided for its ``PIC`` word, the cycle before the
transfer. That is the copy whose ``enable`` let the word in. Its
``deblock_off`` and ``PIX_BASE`` hold for the whole picture. A copy that
arrives at the edge between that decision and the transfer applies from the
next ``PIC`` word.

Coefficients
============

Every macroblock, intra or inter, sends 96 beats: six 8x8 blocks of 16 beats,
in the order luma top-left, top-right, bottom-left, bottom-right, Cb, Cr.
Within a block, beat k holds row k / 2 (integer division) and columns
4 (k mod 2) to 4 (k mod 2) + 3. Coefficient i of a beat is
``coef_data[16i+15:16i]``, signed, in raster order of the dequantized
coefficient matrix (row = vertical frequency). The coefficient stream is
matched to the parameter stream by order only. The sender must offer each
stream as its words become available and must never hold one stream back
until the other has advanced, because ``mbrec`` buffers only a few
macroblocks of either stream ahead of the other. A sender that waits, for
example, for every parameter word of macroblock n + 2 before offering the
coefficients of n can deadlock the unit on bi-predicted 8x8 macroblocks.

Reference requests and data
===========================

Each request asks for one square window of one plane of one reference picture.
The frame store chooses the pictures that list 0 and list 1 name, and returns
edge-replicated samples for coordinates outside the picture (coordinates
clamped to the picture).

.. list-table:: refreq_data
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31]
     - ``list``
     - 0 list 0, 1 list 1
   * - [30:29]
     - ``plane``
     - 0 luma, 1 Cb, 2 Cr
   * - [28]
     - ``large``
     - 1: 19x19 luma or 9x9 chroma; 0: 11x11 luma or 5x5 chroma
   * - [27:14]
     - ``y``
     - signed, top row of the window, in samples of its plane
   * - [13:0]
     - ``x``
     - signed, left column of the window

The answer to a request is its rows, top first, as beats on ``refrd``. Sample
i of a row is in byte i of the beat. A 19-sample luma row takes two beats
(samples 0 to 15, then 16 to 18 in bytes 0 to 2); every other row takes one
beat. Bytes past the row's end are ignored.

.. list-table:: Beats per request
   :header-rows: 1

   * - Window
     - Beats
   * - 19x19 luma
     - 38
   * - 11x11 luma
     - 11
   * - 9x9 chroma
     - 9
   * - 5x5 chroma
     - 5

Answers come in request order. The arbiter may take any number of requests
before answering; ``mbrec`` keeps at most eight outstanding. A request is
offered only when the windows have room for all of its beats, so ``mbrec``
takes the answers without waiting for any transfer on another port.
``refrd_ready`` can fall while the window fill catches up, for at most 3
cycles in a row while a beat is offered, and never waits on ``pix_ready``,
``coef_valid`` or ``param_valid``. The bound holds because a beat takes at
most two cycles of its window macro (a 16-sample beat, or an 11- or 9-sample
beat that first writes a tail out of its full queue), and chroma row 5 takes
the macros in at most every second cycle (*mbrec reference windows*, sections
*Fill* and *Access priority*). A frame store may therefore serve reference
answers and pixel writes one transfer at a time.

For a partition at luma position (px, py) of size S with vector (mvx, mvy),
``mbrec`` requests the luma window at x = px + (mvx >> 2) - 1,
y = py + (mvy >> 2) - 1, and the chroma windows at x = px / 2 + (mvx >> 3),
y = py / 2 + (mvy >> 3) (arithmetic shifts). The order of the requests within
a macroblock is given by the specification's schedule; the arbiter needs only
the request order.

Pixel output
============

.. list-table:: pix_addr
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - ``kind``
     - 0 luma row, 1 chroma row pair
   * - [29:22]
     - ``base``
     - ``PIX_BASE`` of the picture's configuration copy
   * - [21:11]
     - ``y``
     - row in its plane (luma 0 to 16 height - 1, chroma 0 to 8 height - 1)
   * - [10:0]
     - ``x``
     - first column: 16 mb_x for luma, 8 mb_x for chroma

A luma beat carries 16 pixels of one macroblock row, pixel i in
``pix_data[8i+7:8i]``. A chroma beat carries the Cb row in ``pix_data[63:0]``
and the Cr row of the same position in ``pix_data[127:64]``. A picture of W by
H macroblocks gives exactly 24 W H beats, each address once, and every value
is final (deblocked as far as the picture needs). The order of beats within a
picture is free and must not be relied on. All beats of a picture leave before
any beat of the next.

Register ring
=============

Ring words pass from node to node with no flow control. A word is valid in a
``ring_clk`` cycle where ``ring_in_valid`` is high.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - ``kind``
     - 0 pass-through, 1 write, 2 read, 3 read response
   * - [29:24]
     - ``node``
     - destination node address
   * - [23:16]
     - ``reg``
     - register address
   * - [15:0]
     - ``data``
     - write data or read result

A word sampled on ``ring_in`` at a rising edge of ``ring_clk`` is on
``ring_out``, with ``ring_out_valid`` high, in the cycle after the next rising
edge. Every word is delayed by exactly two cycles, words may
arrive in every cycle, and the node never holds one back. ``ring_out_data``
has no meaning while ``ring_out_valid`` is low.

A word is addressed to this node when its ``node`` field equals ``RING_NODE``.

* A write addressed to this node updates the register and leaves unchanged.
* A read addressed to this node leaves as kind 3 with ``data`` set to the
  register's value after every word ahead of it, so a read directly behind a
  write returns the written value.
* Words of kind 0 and 3, and words for other nodes, leave unchanged.
* A write to an unknown or read-only register changes nothing, and a read of
  an unknown register returns 0.
* Bits that a register does not define read as 0 and ignore writes.

.. list-table:: Ring registers
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Reset
     - Bits
   * - 8'h00
     - ``ID``
     - RO
     - 16'h4D52
     - identification
   * - 8'h01
     - ``CTRL``
     - RW
     - 16'h0001
     - [0] ``enable``: start new pictures; [1] ``deblock_off``: filter no
       edge
   * - 8'h02
     - ``PIX_BASE``
     - RW
     - 16'h0000
     - [7:0] frame-store base, sent in ``pix_addr[29:22]``
   * - 8'h03
     - ``STATUS``
     - RO
     - 16'h0000
     - [0] ``busy``, from the acceptance of a ``PIC`` word until the
       picture's last pixel beat has been transferred, when the count of
       pictures completed increments; [1] ``param_error`` (sticky);
       [15:8] pictures completed, modulo 256
   * - 8'h04
     - ``SCRATCH``
     - RW
     - 16'h0000
     - no effect

Configuration and status crossing
---------------------------------

``CTRL`` and ``PIX_BASE`` live in the ring domain. The core works from a copy
of them that it holds itself and applies at the next ``PIC`` word. A write to
either register makes the node send a copy of both through a toggle handshake,
and the copy is held stable until the core acknowledges it. Only one copy is
in flight at a time. Writes that arrive meanwhile are merged, and the next copy
carries the value of both registers at the moment it is sent. The core sees
copies in the order they were sent, every value it holds was current in the
node at some moment, and once writes stop it holds the last one.

After a core reset the core marks its copy invalid and asks the node for a
fresh one. The copy becomes valid with the first one that the node sends after
it has seen the request, and ``param_ready`` stays low until then.

``STATUS`` travels the other way. Whenever ``busy``, ``param_error`` or the
picture count differs from the last copy sent and no status copy is in flight,
the core takes a copy of them and sends it three ``clk`` edges later. A core
reset clears the status registers asynchronously, so a copy taken as it
asserts could mix old and cleared bits. The copy is therefore sent only if the
core's reset state, sampled by the first stage of a synchronizer at the edge
before the take and at the edge after it, was the same both times, and
otherwise it is taken again. This relies on the core reset tree reaching
every register within one ``clk`` period, which its recovery checks on
``clk`` bound. A change made during a transfer
follows in the next one. A read of ``STATUS`` returns the last copy that
arrived, so it only shows words that the core held. Both handshakes keep
running through a core reset, and ``STATUS`` then follows the cleared status
after a few cycles.

Both halves of each handshake are reset by the ring reset alone, so a core
reset never leaves the two toggles out of step. Each half enters and leaves
that reset at edges of its own clock, through a synchronizer of its own, with
the timing given under `Resets`_. The node's half (its registers, the held
copy's request toggle and the send logic) does so on ``ring_clk``, so the held
copy is only ever loaded at a ``ring_clk`` edge from registers that are
settled, and every copy that can reach the core is whole. The core's half
(the toggles' registers on ``clk``, their synchronizers and the status copy)
does so on ``clk``. Its two toggles therefore clear at one edge, and the
signal that tells the core's copy registers to load is an ordinary timed path
on ``clk``. The node's held copy itself has no reset, so it stays whole
through a ring reset.

With ``ring_clk`` at 50 MHz and ``clk`` at 137 MHz the crossings keep these
bounds, which the testbench may check:

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Event
     - Bound in ``ring_clk`` cycles
     - From
   * - the core holds the value of a write to ``CTRL`` or ``PIX_BASE``, or a
       later one
     - 8
     - the edge that takes the write
   * - the core's copy is valid again after a core reset
     - 14
     - the later rise of ``rst_n`` and ``ring_rst_n``
   * - ``STATUS`` shows a change of the core's status
     - 10
     - the change, or the rise of ``ring_rst_n``

The ``STATUS`` bound covers a change just after a copy was taken. That copy
needs 3 ``clk`` edges from its take to its toggle, 3 ``ring_clk`` edges to be
captured and 2 ``clk`` edges for the acknowledge, and the change then goes the
same way, about 9.3 ``ring_clk`` cycles in all.

Resets
======

The core reset is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. The ring reset is asserted and released at clock
edges, through a two-stage synchronizer on ``ring_clk`` for the node and one
on ``clk`` for the core half of the handshakes. No port accepts a transfer
while its logic is in reset.

Core reset alone (``rst_n`` low, ring running):

* ``coef_ready``, ``param_ready`` and ``refrd_ready`` are low, and
  ``refreq_valid`` and ``pix_valid`` are low.
* Every picture and macroblock in progress is abandoned. After the reset the
  upstream starts again with a ``PIC`` word, and the frame-store arbiter drops
  the answers of requests taken before the reset (both sit on the same reset in
  the SoC). While ``rst_n`` is low the arbiter must discard every request of
  this port that it has taken and every beat of them not yet transferred. The
  port carries no tag and ``mbrec`` forgets its requests in the reset, so an
  old beat offered afterwards would be taken as data of a new window.
* The core's ``busy``, ``param_error`` and picture count are cleared.
* The ring node keeps forwarding words and taking register writes. After the
  reset the core asks for a fresh configuration copy, and ``param_ready`` stays
  low until that copy has arrived.
* The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
  rises, through its synchronizer, so no port transfers at the first three
  edges. This holds when ``rst_n`` rises at least a setup time before an edge.
* A transfer offered in the first cycle after ``rst_n`` rises waits until the
  port's ready rises; it is not lost.

Ring reset alone (``ring_rst_n`` low, core running):

* The node enters reset at the second rising edge of ``ring_clk`` after
  ``ring_rst_n`` falls, and works as usual up to that edge. A word taken
  before the first edge after the fall is forwarded or answered, and a write
  among them lands in its register until the reset clears it. A word taken at
  the first edge or later is dropped. ``ring_out_valid`` and
  ``ring_out_data`` can change just after the second edge and settle before
  the next one, where ``ring_out_valid`` is low. This holds when
  ``ring_rst_n`` falls at least a setup time before an edge. Otherwise that
  edge may not count, and the node enters reset one cycle later.
* Ring registers return to their reset values and ``STATUS`` to 0. A
  configuration copy that reaches the core before its half of the handshakes
  enters reset is taken whole. Every other copy in flight, in either
  direction, is abandoned. The core keeps the configuration copy that it
  holds, or the one taken whole, and pictures continue. The reset never
  leaves the core holding a mix of two copies or the node's reset values.
* The node does not send its reset values by itself. The next write to
  ``CTRL`` or ``PIX_BASE`` sends both registers, so one that has not been
  written since the reset reaches the core with its reset value. A core reset
  after the ring reset also fetches them.
* The core sends its status again after the reset if it differs from 0.
* The core half of both handshakes enters reset at the second rising edge of
  ``clk`` after ``ring_rst_n`` falls, and leaves it at the second rising edge
  of ``clk`` after ``ring_rst_n`` rises, through its synchronizer. At the
  first edge after the rise it is still held, so its toggles keep their reset
  value of 0 through two ``clk`` edges. Each holds when ``ring_rst_n`` changes
  at least a setup time before an edge.
* ``clk`` and ``ring_clk`` must therefore run while ``ring_rst_n`` is low, at
  power-up too, and ``ring_rst_n`` must stay low across at least two rising
  edges of each. A shorter ring reset, or one with a clock stopped, can leave
  the node or the core half unreset, or reset them one after the other once
  ``ring_rst_n`` has risen, and the toggles can then be out of step with each
  other. In ``scan`` mode both synchronizers are bypassed, and the
  ring reset acts at once.
* The node takes words again from the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` rises. Words sampled at the first two edges are dropped, and a
  word at the third is handled normally, reads and writes included. This
  holds when ``ring_rst_n`` rises at least a setup time before an edge.
  Otherwise that edge may not count, and the node takes words one cycle later.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Outcome
   * - window macros ``u_win0``, ``u_win1``
     - window fill, window read, chroma row 5 of the deblocking filter
     - internal; fixed priority, no effect at the ports
   * - working buffer ``u_work``
     - reconstruction, deblocking, output reads
     - internal; the schedule decides, no effect at the ports
   * - ring registers
     - writes in quick succession
     - the last write to each register wins; the core sees every value that
       was current at some copy, and always the last one
   * - pixel output
     - beats of one picture
     - order free, each address once
   * - frame store (outside ``mbrec``)
     - reference answers and pixel writes
     - may be served one transfer at a time; ``mbrec`` takes every answer
       without waiting on ``pix_ready``
