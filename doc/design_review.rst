=============
Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show. The plan was fixed as below, and
each finding names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The left-edge filter of macroblock n rewrites columns 14 and 15 of n-1
       in all 16 rows and reads column 13, but n-1 had already been written
       out and its rows 13 to 15 stored in the line buffers. Holding n-1 back
       instead needs 96 of the 64 words of ``u_work`` and deadlocks.
     - high
     - n-1 finishes its own edges before n is reconstructed, n's left edge is
       filtered block by block during reconstruction, and n-1's rows leave
       ``u_work`` only when final. Peak occupancy is 56 words.
     - bench run ``test=deblock`` (bS 1 and 2 on every left edge, compared
       with the model); the occupancy assertions in ``mbrec_dbk``, which every
       bench run carries
   * - DR-2
     - At a bS 2 top edge the chroma filter tests abs(p2 - p0) < beta, so it
       needs chroma row 5 of the macroblock row above, which none of the five
       line macros holds.
     - high
     - Cb row 5 in words 128 to 247 of ``u_win0`` and Cr row 5 in the same
       words of ``u_win1``.
     - bench run ``test=deblock`` (intra pictures whose row 5 decides the
       chroma filter)
   * - DR-3
     - The window fill was counted at one beat a cycle, but a luma beat is two
       64-bit writes into one single-port macro. Bi-predicted 8x8 fill takes
       256 cycles, and the loop 416.
     - medium
     - Budget restated at 416 at either lane count, requests issued ahead of
       the windows' release, a fill buffer per direction if the margin is
       short.
     - bench run ``test=bipred8``, ``FIGURE bipred8_mb_cycles`` at most 480,
       at ``PIXELS_PER_CYCLE`` 8 and 4
   * - DR-4
     - 137 MHz over 8,160 macroblocks at 30 frames/s is 559.6 cycles, so a
       run printing 560 would pass the goal and miss the frame rate.
     - medium
     - Goal set at 559, measured over whole pictures including the
       picture-end release.
     - bench run ``test=workload``, ``FIGURE mb_cycles`` at most 559
   * - DR-5
     - Picture k+1's first parameter word is accepted while picture k's last
       macroblocks are still in the pipeline, so per-picture offsets loaded
       then would filter them wrongly. The offsets' only source is the
       parameter input, 1.1 mm away.
     - high
     - A picture's first word is held until deblocking has finished the
       previous picture. Density reserve at the parameter input and along the
       spine, and about 30 repeaters counted in the change's 250 cells.
     - the picture-hold assertion in the bench; the run whose offsets change
       at every picture belongs to the changed revision, which does not exist
       yet
   * - DR-6
     - The ring node cannot refuse a word, but a four-phase crossing makes it
       wait: a second write inside a transfer has nowhere to go, a core-only
       reset never acknowledges, and a word right after the ring reset is
       dropped.
     - high
     - Configuration registers in the ring domain, a held copy in the core
       through a toggle handshake that merges later writes, status returned
       the same way, and the quiet time after the ring reset stated.
     - bench runs ``test=ring``, ``test=core_reset``, ``test=ring_reset``
   * - DR-7
     - The change's 7-bit add and clip take about 2.1 ns at the slow corner,
       and would miss setup by about 1 ns with only a 1 ns reserve.
     - high
     - The threshold index is registered in its own stage, and the path into
       it keeps at least 2.5 ns of slack at the slow corner.
     - slack into ``index_alpha`` and ``index_beta``, reported in every
       placed and routed run record
   * - DR-8
     - The locked cell limit of 62,000 lets synthesis reach 93,000 cells,
       three times the 31,000 estimate.
     - medium
     - Not changed: the locked figure is a ceiling against gross errors. The
       cell count is recorded at the first synthesis and as placed, and
       ``PIXELS_PER_CYCLE`` is set to the value nearest 31,000.
     - the first synthesis record and every run record
   * - DR-9
     - ``u_work`` holds one macroblock (48 of 64 words), so reconstructing n
       while deblocking n-1 cannot happen, and the loop must count 48 output
       reads.
     - medium
     - Only the fetch of n+1 overlaps. Reconstruction and deblocking take
       turns on ``u_work``, and the budget counts output reads.
     - the throughput runs of DR-3 and DR-4 and the occupancy assertions of
       DR-1
