=================
mbrec unit ports
=================

The units of ``mbrec`` talk over the interfaces below, all on ``clk`` and with
valid/ready handshakes unless a row says otherwise. ``P`` is
``PIXELS_PER_CYCLE`` (8 or 4). Every unit takes ``clk`` and the synchronized
core reset ``rst_n`` (low active, asynchronous assert). The types come from
``mbrec_pkg``.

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
     - ``mbrec_out`` registers them onto the ``pix_*`` ports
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
the next read. While
``scan_en`` is high the macro is not enabled.

Module ports
============

Every unit has ``clk`` and ``rst_n``; units with macros or clock gates also
take ``scan_en``. Parameters: ``P`` below is the module parameter
``PIXELS_PER_CYCLE``.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports besides clk, rst_n, scan_en
   * - ``mbrec_seq``
     - ``param_valid``, ``param_ready``, ``param_data``; fetch, reconstruction,
       intra and deblocking commands; ``pic_done``; configuration and status
   * - ``mbrec_fetch``
     - ``refreq_*``, ``refrd_*``; fetch command; chroma row 5; window reads to
       ``mbrec_interp`` (the two units agree their own port between them);
       instances ``u_win0``, ``u_win1``
   * - ``mbrec_interp``
     - window samples from ``mbrec_fetch``; ``ipred_*``
   * - ``mbrec_itx``
     - ``coef_valid``, ``coef_ready``, ``coef_data``; ``res_*``
   * - ``mbrec_intra``
     - intra command; ``apred_*``; ``rrow_*``; instances ``u_above_y``,
       ``u_above_c``
   * - ``mbrec_recon``
     - reconstruction command; ``res_*``; ``ipred_*``; ``apred_*``;
       ``rrow_*``; the port to ``u_work`` shared with ``mbrec_dbk``;
       instance ``u_work``
   * - ``mbrec_dbk``
     - deblocking command; the ``u_work`` port; chroma row 5; thresholds;
       ``obeat_*``; instances ``u_line_y0``, ``u_line_y1``, ``u_line_y2``,
       ``u_line_c0``, ``u_line_c1``
   * - ``mbrec_dbk_threshold``
     - thresholds
   * - ``mbrec_dbk_filter``
     - one line across an edge: ``en``, ``in_luma``, ``in_bs[1:0]``,
       ``in_alpha[6:0]``, ``in_beta[4:0]``, ``in_clip[3:0]``, ``in_p0``,
       ``in_p1``, ``in_p2``, ``in_q0``, ``in_q1``, ``in_q2`` (8 bits each);
       ``out_p0``, ``out_p1``, ``out_q0``, ``out_q1``; two cycles of latency
       (decision, then filter), advancing only while ``en`` is high
   * - ``mbrec_out``
     - ``obeat_*``; ``pix_*``; ``pic_done``; it counts beats per picture
       from ``pic_beats[17:0]`` (24 W H), given by ``mbrec_seq`` with
       ``pic_start``
   * - ``mbrec_ring``
     - ``ring_clk``, ``ring_rst_n`` (raw port), ``ring_in_*``,
       ``ring_out_*``; configuration and status; parameter ``RING_NODE``
   * - ``mbrec_sram_256x64``, ``mbrec_sram_64x64``
     - ``req``, ``we``, ``addr``, ``wdata``, ``rdata``
   * - ``mbrec_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gclk``
   * - ``mbrec_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``: two flops
   * - ``mbrec_reset_sync``
     - ``clk``, ``rst_n`` (raw port), ``scan_en``, ``rst_n_out``: asserts
       at once, releases after two edges, and passes the raw port through
       while ``scan_en`` is high
