=================
mbrec unit ports
=================

The units of ``mbrec`` talk over the interfaces below, all on ``clk`` and with
valid/ready handshakes unless a row says otherwise. ``P`` is
``PIXELS_PER_CYCLE`` (8 or 4), and the top sets it to 4. Every unit takes
``clk`` and the synchronized core reset ``rst_n`` (low active, asynchronous
assert). The types come from ``mbrec_pkg``.

Deblocking does not follow ``P``. ``mbrec_dbk`` has two filter lanes at either
value, because the working buffer gives it one word a cycle and more lanes
would stand idle.

Pixel streams
=============

The residual, both prediction streams and the reconstructed-row stream share
one order: blocks 0 to 3 (luma top-left, top-right, bottom-left,
bottom-right), block 4 (Cb), block 5 (Cr); within a block rows 0 to 7; within
a row, with ``P`` = 4, the left half first. A beat carries ``P`` samples,
sample 0 in the low bits. A macroblock is 48 beats at ``P`` = 8 and 96 at
``P`` = 4.

.. list-table::
   :header-rows: 1

   * - Interface
     - From, to
     - Signals
     - Notes
   * - fetch command
     - ``mbrec_seq`` to ``mbrec_fetch``
     - ``fcmd_valid``, ``fcmd_ready``, ``fcmd`` (``fetch_cmd_t``)
     - inter macroblocks only, in stream order
   * - reconstruction command
     - ``mbrec_seq`` to ``mbrec_recon``
     - ``rcmd_valid``, ``rcmd_ready``, ``rcmd`` (``mb_cmd_t``)
     - every macroblock
   * - intra command
     - ``mbrec_seq`` to ``mbrec_intra``
     - ``icmd_valid``, ``icmd_ready``, ``icmd`` (``mb_cmd_t``)
     - every macroblock, since each one's samples become neighbours
   * - deblocking command
     - ``mbrec_seq`` to ``mbrec_dbk``
     - ``dcmd_valid``, ``dcmd_ready``, ``dcmd`` (``mb_cmd_t``)
     - every macroblock
   * - windows
     - ``mbrec_fetch`` to ``mbrec_interp``
     - ``win_valid``, ``win_ready``, ``win_part8x8``, ``win_lists``,
       ``win_mvx_frac``, ``win_mvy_frac``, ``win_release``; reads:
       ``win_rd_valid``, ``win_rd_ready``, ``win_rd_addr[6:0]``,
       ``win_rd_lists[1:0]``; back: ``win_rvalid``, ``win_rdata0[63:0]``,
       ``win_rdata1[63:0]``
     - one macroblock's windows at a time; signals and read timing as in
       *mbrec reference windows*, section *Port between fetch and
       interpolation*
   * - residual
     - ``mbrec_itx`` to ``mbrec_recon``
     - ``res_valid``, ``res_ready``, ``res_data[9P-1:0]``, ``res_last``
     - 9-bit signed samples; ``res_last`` on the macroblock's last beat
   * - inter prediction
     - ``mbrec_interp`` to ``mbrec_recon``
     - ``ipred_valid``, ``ipred_ready``, ``ipred_data[8P-1:0]``
     - inter macroblocks only
   * - intra prediction
     - ``mbrec_intra`` to ``mbrec_recon``
     - ``apred_valid``, ``apred_ready``, ``apred_data[8P-1:0]``
     - intra macroblocks only
   * - reconstructed rows
     - ``mbrec_recon`` to ``mbrec_intra``
     - ``rrow_valid``, ``rrow_data[8P-1:0]``, ``rrow_block[2:0]``,
       ``rrow_row[2:0]``, ``rrow_half``
     - no ready: every macroblock, one cycle after the add; intra always
       takes it
   * - reconstructed words
     - ``mbrec_recon`` to ``mbrec_dbk``
     - ``rec_count[2:0]``, ``rec_ready``, ``rec_data[63:0]``
     - no valid: a queue of four words, each one row of an 8x8 block with
       sample 0 in the low byte. ``rec_count`` is the number of words
       waiting and ``rec_data`` the oldest. ``rec_ready`` takes that word and
       is high only while ``rec_count`` is not 0. A word counts from the
       cycle after its last sample was on ``rrow``
   * - working buffer
     - ``mbrec_dbk`` to ``u_work`` in ``mbrec_recon``
     - ``work_req``, ``work_we``, ``work_addr[5:0]``, ``work_wdata[63:0]``;
       back: ``work_rdata[63:0]``
     - no handshake, one access a cycle; ``mbrec_recon`` passes the port
       through to the wrapper, so read data follows the wrapper timing below.
       Word ``8 slot + row``, slots as in *mbrec macroblock schedule*
   * - chroma row 5
     - ``mbrec_dbk`` to ``mbrec_fetch``
     - ``r5_valid``, ``r5_ready``, ``r5_write``, ``r5_col[6:0]``,
       ``r5_wdata_cb[63:0]``, ``r5_wdata_cr[63:0]``; back:
       ``r5_rvalid``, ``r5_rdata_cb[63:0]``, ``r5_rdata_cr[63:0]``
     - word 128 + ``r5_col`` of ``u_win0`` (Cb) and ``u_win1`` (Cr) together;
       ``r5_rvalid`` pulses once for each accepted read
   * - thresholds
     - ``mbrec_dbk`` to ``mbrec_dbk_threshold``
     - ``thr_valid``, ``thr_qp_p[5:0]``, ``thr_qp_q[5:0]``; back:
       ``thr_out_valid``, ``thr_alpha[6:0]``, ``thr_beta[4:0]``,
       ``thr_clip[3:0]``
     - no ready; fixed latency of two cycles (index register, then table
       registers)
   * - output beats
     - ``mbrec_dbk`` to ``mbrec_out``
     - ``obeat_valid``, ``obeat_ready``, ``obeat_data[127:0]``,
       ``obeat_addr[31:0]``
     - ``obeat_addr`` already holds ``PIX_BASE``; ``mbrec_out`` registers
       the beats onto the ``pix_*`` ports, with one skid register so that
       ``obeat_ready`` comes from a flop
   * - picture start
     - ``mbrec_seq`` to ``mbrec_out``
     - ``pic_start`` (pulse), ``pic_beats[17:0]``
     - the number of pixel beats of the picture, 24 W H
   * - picture done
     - ``mbrec_out`` to ``mbrec_seq``
     - ``pic_done`` (pulse)
     - the picture's last beat has been transferred on the port
   * - configuration
     - ``mbrec_ring`` to ``mbrec_seq``
     - ``cfg_valid``, ``cfg_enable``, ``cfg_deblock_off``,
       ``cfg_pix_base[7:0]``
     - level signals; ``cfg_valid`` is low after a core reset until a fresh
       copy has arrived
   * - status
     - ``mbrec_seq`` to ``mbrec_ring``
     - ``stat_busy``, ``stat_param_error``, ``stat_pic_count[7:0]``
     - level signals

Intra turnaround
================

``mbrec_recon`` presents a reconstructed beat on ``rrow_*`` in the cycle after
the add. For intra macroblocks, the first ``apred`` beat of block k + 1 must be
valid at most five cycles after the cycle in which the last beat of block k is
on ``rrow``.

Memory wrappers
===============

``mbrec_sram_256x64`` and ``mbrec_sram_64x64`` take ``clk``, ``scan_en``,
``req``, ``we``, ``addr``, ``wdata[63:0]`` and give ``rdata[63:0]``. Inputs are
registered in the wrapper, the macro is accessed on the next edge, and read
data is captured in a register at the macro's pins on the edge after that, so
a read requested in cycle t has ``rdata`` valid in cycle t + 3 and held until
the next read. While ``scan_en`` is high the macro is not enabled.

Module ports
============

Every unit has ``clk`` and ``rst_n``. Units with macros or clock gates also
take ``scan_en``, and units with a reset synchronizer take ``scan_mode``. The units that carry ``P`` wide
streams (``mbrec_interp``, ``mbrec_itx``, ``mbrec_intra`` and ``mbrec_recon``)
take it as the parameter ``PIXELS_PER_CYCLE``.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports besides clk, rst_n, scan_en
   * - ``mbrec_seq``
     - ``param_valid``, ``param_ready``, ``param_data``; fetch, reconstruction,
       intra and deblocking commands; picture start and done; configuration
       and status
   * - ``mbrec_fetch``
     - ``refreq_*``, ``refrd_*``; fetch command; chroma row 5; windows;
       parameter ``READ_LATENCY`` (3); instances ``u_win0``, ``u_win1``,
       ``u_request``, ``u_track``, ``u_request_skid``, ``u_beat_skid`` and
       ``g_tail[0:1].u_tail``
   * - ``mbrec_interp``
     - windows; ``ipred_*``; instances ``g_list[0:1].u_filter``, one filter
       for each reference list
   * - ``mbrec_itx``
     - ``coef_valid``, ``coef_ready``, ``coef_data``; ``res_*``; instances
       ``u_row_pass``, ``u_column_pass``, ``u_transpose``, ``u_residual``
   * - ``mbrec_intra``
     - intra command; ``apred_*``; ``rrow_*``; instances ``u_above_y``,
       ``u_above_c``
   * - ``mbrec_recon``
     - reconstruction command; ``res_*``; ``ipred_*``; ``apred_*``;
       ``rrow_*``; reconstructed words; working buffer, passed to instance
       ``u_work``
   * - ``mbrec_dbk``
     - deblocking command; reconstructed words; working buffer; chroma row 5;
       thresholds; ``obeat_*``; instances ``u_line_y0``, ``u_line_y1``,
       ``u_line_y2``, ``u_line_c0``, ``u_line_c1``, the two filter lanes
       ``g_lane[0:1].u_filter`` and the job decoders ``u_issue_job``,
       ``u_fire_job``, ``u_drain_job``
   * - ``mbrec_dbk_threshold``
     - thresholds; instance ``u_threshold`` of the top
   * - ``mbrec_out``
     - ``obeat_*``; ``pix_*``; picture start and done; it counts the beats
       of each picture down from ``pic_beats``
   * - ``mbrec_ring``
     - ``ring_clk``, ``ring_rst_n`` (raw port), ``ring_in_*``,
       ``ring_out_*``; configuration and status; parameter ``RING_NODE``;
       instances ``u_node_reset_sync`` (``mbrec_clocked_reset_sync`` on
       ``ring_clk``, for the node) and ``u_link_reset_sync`` (``mbrec_clocked_reset_sync``
       on ``clk``, for the core half of both handshakes)
   * - ``mbrec_sram_256x64``, ``mbrec_sram_64x64``
     - ``req``, ``we``, ``addr``, ``wdata``, ``rdata``
   * - ``mbrec_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gclk``
   * - ``mbrec_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``: two flops
   * - ``mbrec_reset_sync``
     - ``clk``, ``rst_n`` (raw port), ``scan_mode``, ``rst_n_out``: asserts
       at once, releases after two edges, and passes the raw port through
       while ``scan_mode`` is high
   * - ``mbrec_clocked_reset_sync``
     - ``clk``, ``rst_n`` (raw port), ``scan_mode``, ``rst_n_out``: asserts
       and releases after two edges, and passes the raw port through while
       ``scan_mode`` is high

The units contain the parts below, which are not used on their own.

.. list-table::
   :header-rows: 1

   * - Module
     - Used in
     - Ports and timing
   * - ``mbrec_dbk_filter``
     - ``mbrec_dbk``, two lanes
     - one line across an edge: ``en``, ``in_luma``, ``in_bs[1:0]``,
       ``in_alpha[6:0]``, ``in_beta[4:0]``, ``in_clip[3:0]``, ``in_p0``,
       ``in_p1``, ``in_p2``, ``in_q0``, ``in_q1``, ``in_q2`` (8 bits each);
       ``out_p0``, ``out_p1``, ``out_q0``, ``out_q1``; two cycles of latency
       (decision, then filter), advancing only while ``en`` is high.
       ``mbrec_dbk`` ties ``en`` high
   * - ``mbrec_dbk_job``
     - ``mbrec_dbk``, three decoders
     - combinational: a job's phase, index and operand index, with the
       macroblock context, give its reads, filter setting and destinations.
       The decoders serve the reads, the filter and the drain of results
   * - ``mbrec_fetch_request``
     - ``mbrec_fetch``
     - the requests of the offered fetch command in the order of
       *mbrec reference windows*; it takes the command with its last request
   * - ``mbrec_fetch_track``
     - ``mbrec_fetch``
     - counts the outstanding requests (at most eight) and gives each
       arriving beat its list and window words
   * - ``mbrec_fetch_skid``
     - ``mbrec_fetch``, in front of ``refreq`` and behind ``refrd``
     - two-entry skid buffer, parameter ``WIDTH``, registered ready and
       output; parameters ``OUT_GATED`` and ``SPARE_GATED`` give the top bits
       of each entry that load through clock gates, while the bits below
       keep their multiplexers because they meet a port (the request skid
       gates its spare entry only, the beat skid the 18 tag bits of both)
   * - ``mbrec_fetch_tail``
     - ``mbrec_fetch``, one for each list
     - queue of eight row tails of up to three samples, written when the
       window macro is free
   * - ``mbrec_gated_bank``
     - every unit but ``mbrec_itx`` and ``mbrec_intra``, for each gated
       register bank
     - parameters ``WIDTH``, ``RESET`` and ``RESET_VALUE``; ``clk``,
       ``rst_n``, ``scan_en``, ``load``, ``d``, ``q``: the bank loads ``d`` at
       a clock edge while ``load`` is high, through one ``mbrec_clock_gate``
       for every 8 bits from bit 0; with ``RESET`` its gates are also open
       while ``rst_n`` is low
   * - ``mbrec_interp_filter``
     - ``mbrec_interp``, one for each list
     - four lanes of the row and column filters with rounding and clip; no
       reset
   * - ``mbrec_itx_butterfly``
     - ``mbrec_itx``, row and column pass
     - one 8-point pass, registered between the even-odd split and the sums;
       parameter ``BIAS`` (4 for rows, 64 for columns); no reset
   * - ``mbrec_itx_store``
     - ``mbrec_itx``, transpose and residual buffer
     - skewed 8x8 register store written along one axis and read along the
       other; parameter ``WIDTH`` (16 and 9); no reset
