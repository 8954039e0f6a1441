=========================
mbrec reference windows
=========================

Inter prediction runs through two units. ``mbrec_fetch`` requests the
reference windows of a macroblock from the frame-store arbiter and writes them
into the window macros, list 0 into ``u_win0`` and list 1 into ``u_win1``.
``mbrec_interp`` reads them back and sends the prediction to reconstruction in
the pixel-stream order of *mbrec unit ports*. The windows hold one macroblock
at a time, so each macroblock is filled and then read. The requests of the
next macroblock go out only once the read is over, so every beat of an
accepted request finds room in the windows at once and the fill never waits
on another port. The arbiter's latency is paid once a macroblock.

The same macros keep chroma row 5 of the macroblock row above for the
deblocking filter (Cb in ``u_win0``, Cr in ``u_win1``), in words 128 to 247.

Word map
========

Both macros use the same map. A window row starts at byte 0 of its first
word. Bytes past the end of a row, and words that a macroblock does not use,
hold stale data that no result depends on.

.. list-table:: Four 8x8 partitions (k = 0 to 3, row r)
   :header-rows: 1

   * - Words
     - Contents
   * - 22k + 2r
     - luma row r of partition k, samples 0 to 7
   * - 22k + 2r + 1
     - luma row r of partition k, samples 8 to 10 in bytes 0 to 2
   * - 88 + 5k + r
     - Cb row r of partition k, samples 0 to 4
   * - 108 + 5k + r
     - Cr row r of partition k, samples 0 to 4

.. list-table:: One 16x16 partition (row r)
   :header-rows: 1

   * - Words
     - Contents
   * - 3r, 3r + 1
     - luma row r, samples 0 to 7 and 8 to 15
   * - 3r + 2
     - luma row r, samples 16 to 18 in bytes 0 to 2
   * - 88 + 2r, 89 + 2r
     - Cb row r, samples 0 to 7, and sample 8 in byte 0
   * - 108 + 2r, 109 + 2r
     - Cr row r, the same

The four 8x8 partitions of one list fill words 0 to 127 completely. Row 5 of
chroma column group ``r5_col`` (8 samples) sits in word 128 + ``r5_col``, and
groups 0 to 119 are used.

Requests
========

Window positions and beat counts are those of *mbrec port interface*,
section *Reference requests and data*. The requests of a macroblock go out in
this order:

* partitions in raster order (one for 16x16, four for 8x8);
* within a partition, luma, then Cb, then Cr;
* within a plane, list 0 before list 1, for the lists that the partition
  uses. A direction of 0 is taken as list 0.

A bi-predicted 8x8 macroblock makes 24 requests and 168 beats, and a
bi-predicted 16x16 one makes 6 requests and 112 beats. At most eight requests
are outstanding, counted from the cycle a request enters the skid buffer in
front of ``refreq`` to the acceptance of its last beat.

The fetch command stays offered on ``fcmd`` while its requests go out and is
taken with the last request. A command's requests start only when the
previous macroblock's description has been handed to interpolation and
interpolation has released the windows with its last read. ``mbrec_fetch``
keeps no copy of the command.

Requesting earlier would hide the latency, but the beats of the next
macroblock would then wait behind the full windows, and the windows empty only
as fast as the pixel output drains ``u_work``. A frame store that finishes a
read answer before it takes a pixel write would then never see the answer
taken, and the unit would hang.

Fill
====

Each accepted beat is tagged with its list and window words on arrival, and
both sit in a two-entry skid buffer. The macro of the beat's list takes its
words as follows:

* a one-word beat (5-sample chroma row, second beat of a 19-sample row) is
  written in one cycle;
* a 16-sample beat (first beat of a 19-sample row) takes two cycles;
* an 11-sample luma row or a 9-sample chroma row writes its first word at
  once and puts the rest of the row (the tail, up to 3 samples) into an
  eight-entry queue of its list.

A tail is written in a cycle when the head beat is for the other list or the
queue is full. A macroblock's fill is over when its last beat is written and
both tail queues are empty.

Window reads
============

Interpolation reads both macros at the same address in one cycle, each only
where the partition uses its list. It reads two words a window row and takes
each word as half a row:

* blocks 0 to 3: the 11 window rows that the 8x8 block needs (rows 0 to 10
  or 8 to 18 of a 19x19 window, and words 3r and 3r + 1, or 3r + 1 and
  3r + 2, for the left and right blocks);
* blocks 4 and 5, 16x16: the 9 rows of the 9x9 window;
* blocks 4 and 5, 8x8: rows 0 to 4 of partitions 0 and 1, the word of
  partition 0 before that of partition 1 in each row, then partitions 2 and 3.

A bi-predicted 8x8 macroblock takes 128 reads, and a 16x16 one 124. The
last read of a macroblock hands the windows back to the fill.

Port between fetch and interpolation
====================================

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``win_valid``
     - fetch
     - 1
     - the windows hold a complete macroblock, described by the signals below
   * - ``win_ready``
     - interp
     - 1
     - interpolation is idle; the description is taken when both are high
   * - ``win_part8x8``
     - fetch
     - 1
     - four 8x8 partitions
   * - ``win_lists``
     - fetch
     - 4 x 2
     - lists used by each partition, list 0 in bit 0; never 0
   * - ``win_mvx_frac``, ``win_mvy_frac``
     - fetch
     - 4 x 2 x 3
     - bits 2 to 0 of the vector of each partition and list
   * - ``win_rd_valid``
     - interp
     - 1
     - read request
   * - ``win_rd_ready``
     - fetch
     - 1
     - the read is performed; high while the windows are read and row 5 does
       not hold the macros, whatever ``win_rd_valid`` is
   * - ``win_rd_addr``
     - interp
     - 7
     - word address in both macros
   * - ``win_rd_lists``
     - interp
     - 2
     - macros to read, ``u_win0`` in bit 0
   * - ``win_rvalid``
     - fetch
     - 1
     - high L cycles after each performed read, where L is the read latency
       of the macro wrapper (3 for ``mbrec_sram_256x64``, parameter
       ``READ_LATENCY`` of ``mbrec_fetch``)
   * - ``win_rdata0``, ``win_rdata1``
     - fetch
     - 64 each
     - read data of ``u_win0`` and ``u_win1``, valid with ``win_rvalid``
   * - ``win_release``
     - interp
     - 1
     - pulse with the last performed read of the macroblock; the fill of the
       next one may start in the cycle after

Access priority
===============

Fill and read do not compete, because they belong to different phases of the
macroblock in the windows. Row 5 competes with both.

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - Rule
   * - 1
     - chroma row 5
     - performed in the cycle after ``r5_valid`` and ``r5_ready`` meet, on
       both macros at the same address; ``r5_ready`` is low in that cycle
   * - 2
     - window read or fill
     - whichever the phase allows; a read offered while row 5 has the macros
       waits one cycle

Row 5 therefore waits exactly one cycle, and the other accesses get at least
every second cycle. A row 5 read returns on ``r5_rdata_cb`` and
``r5_rdata_cr`` in the single cycle where ``r5_rvalid`` is high, 1 + L cycles
after acceptance (L as for ``win_rvalid``). Accesses are performed in order,
so a read after a write to the same column returns the written data.
``r5_rvalid`` has no ready.

Interpolation
=============

Each list has four lanes. One macro gives one 64-bit word a cycle, which is
half a window row, so four lanes keep up with the reads at either value of
``PIXELS_PER_CYCLE``. At 8 a beat is made of the two half rows of an output
row, and at 4 each half row is a beat.

The arithmetic is that of the plan, sections *Luma inter prediction*,
*Chroma inter prediction* and *Bi-prediction*. Both filters use one form,
``8 s1 + outer (2 s1 - s0 - s3) + coef (s2 - s1)``, with the taps below. It is
exact because the plan rounds only once, after the column filter.

.. list-table::
   :header-rows: 1

   * - Plane and phase
     - outer
     - coef
     - s1
   * - luma, 0
     - 0
     - 0
     - sample x + 1 of the window
   * - luma, 1, 2, 3
     - 1
     - 3, 5, 7
     - sample x + 1 of the window
   * - chroma, f
     - 0
     - f
     - sample x of the window

The stages are: word capture and sample selection, row filter into a history
of seven half rows, column filter, rounding and clip, then the bi-predictive
average into an output queue (four beats at P = 8, eight at P = 4). A read
that completes a beat reserves a queue entry when it issues, so the stages
below the reads do not stall.

Cycle count
===========

The worst case is a bi-predicted 8x8 macroblock, with the arbiter answering
32 cycles after each request and then one beat a cycle, and the prediction
consumer always ready. Per macroblock:

* Fill: per partition, each 11-beat luma window writes 8 beats in one cycle
  each, after which the tail queue is full and the last 3 beats take two
  cycles (14 cycles). The list-0 tails drain while list 1's luma arrives, and
  the list-1 tails while list 0's chroma arrives, so the four chroma windows
  take 20 cycles. A partition takes 14 + 14 + 20 = 48 cycles, the macroblock
  192.
* Hand-over: 2 cycles to see that the tail queues are empty, and 1 for
  interpolation to take the macroblock.
* Read: 128 reads, one a cycle, plus about 4 cycles in which a read waits for
  a queue entry (the reservation loop is 9 cycles at L = 3), plus 1 cycle for
  each row 5 access, about 2 a macroblock.

* Latency: the first request leaves 2 cycles after the release through the
  request skid buffer, its first beat comes 32 cycles later, and it reaches
  the macro through the beat skid buffer 1 cycle after that (35 cycles).

That is 192 + 3 + 128 + 4 + 2 + 35 = 364 cycles. During the fill any 7
consecutive requests hold at least 47 beats, more than the 34 cycles from a
request's last beat to the first beat of the request that takes its place, so
the stream has no gaps after the first beat.

The top-level testbench measures 385 cycles a macroblock over whole
bi-predicted 8x8 pictures at P = 4 (run ``bipred8``), which includes the
stalls of the other units. A unit-level run of fetch and interpolation alone
gave 328 cycles when the requests still went out at the start of the read; it
has not been repeated since.

Without the tail queues every 11-sample row would take two cycles, and the
fill would take 256 cycles.

Reset
=====

A core reset abandons every macroblock in the windows and every outstanding
request. ``refreq_valid`` is low and ``refrd_ready``, ``fcmd_ready`` and
``r5_ready`` are low while ``rst_n`` is low and in the first cycle after it
rises. A row 5 write accepted in the cycle before the reset may be lost. The
arbiter drops the answers of requests taken before the reset, as the port
interface states.
