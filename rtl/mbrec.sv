// AVS+ macroblock reconstruction unit, top level.
module mbrec #(
  parameter int          PIXELS_PER_CYCLE = 4,
  parameter logic [5:0]  RING_NODE        = 6'h15
) (
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,   // static, high through shift and capture
  // Chains are stitched in the layout flow, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // COEFFICIENTS IN
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,

  // PARAMETERS IN
  input  logic         param_valid,
  output logic         param_ready,
  input  logic [31:0]  param_data,

  // REFERENCE REQUEST
  output logic         refreq_valid,
  input  logic         refreq_ready,
  output logic [31:0]  refreq_data,

  // REFERENCE DATA
  input  logic         refrd_valid,
  output logic         refrd_ready,
  input  logic [127:0] refrd_data,

  // PIXEL OUTPUT
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic [31:0]  pix_addr,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  import mbrec_pkg::*;

  localparam int P = PIXELS_PER_CYCLE;

  assign scan_out = 9'd0;

  // CORE RESET
  logic core_rst_n;

  mbrec_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic       cfg_valid;
  logic       cfg_enable;
  logic       cfg_deblock_off;
  logic [7:0] cfg_pix_base;
  logic       stat_busy;
  logic       stat_param_error;
  logic [7:0] stat_pic_count;

  mbrec_ring #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_deblock_off  (cfg_deblock_off),
    .cfg_pix_base     (cfg_pix_base),
    .stat_busy        (stat_busy),
    .stat_param_error (stat_param_error),
    .stat_pic_count   (stat_pic_count)
  );

  // SEQUENCER
  logic       fcmd_valid;
  logic       fcmd_ready;
  fetch_cmd_t fcmd;
  logic       rcmd_valid;
  logic       rcmd_ready;
  mb_cmd_t    rcmd;
  logic       icmd_valid;
  logic       icmd_ready;
  mb_cmd_t    icmd;
  logic       dcmd_valid;
  logic       dcmd_ready;
  mb_cmd_t    dcmd;
  logic       pic_start;
  logic [17:0] pic_beats;
  logic       pic_done;

  mbrec_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .param_valid      (param_valid),
    .param_ready      (param_ready),
    .param_data       (param_data),
    .fcmd_valid       (fcmd_valid),
    .fcmd_ready       (fcmd_ready),
    .fcmd             (fcmd),
    .rcmd_valid       (rcmd_valid),
    .rcmd_ready       (rcmd_ready),
    .rcmd             (rcmd),
    .icmd_valid       (icmd_valid),
    .icmd_ready       (icmd_ready),
    .icmd             (icmd),
    .dcmd_valid       (dcmd_valid),
    .dcmd_ready       (dcmd_ready),
    .dcmd             (dcmd),
    .pic_start        (pic_start),
    .pic_beats        (pic_beats),
    .pic_done         (pic_done),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_deblock_off  (cfg_deblock_off),
    .cfg_pix_base     (cfg_pix_base),
    .stat_busy        (stat_busy),
    .stat_param_error (stat_param_error),
    .stat_pic_count   (stat_pic_count)
  );

  // REFERENCE FETCH
  logic                 r5_valid;
  logic                 r5_ready;
  logic                 r5_write;
  logic [6:0]           r5_col;
  logic [63:0]          r5_wdata_cb;
  logic [63:0]          r5_wdata_cr;
  logic                 r5_rvalid;
  logic [63:0]          r5_rdata_cb;
  logic [63:0]          r5_rdata_cr;
  logic                 win_valid;
  logic                 win_ready;
  logic                 win_part8x8;
  logic [3:0][1:0]      win_lists;
  logic [3:0][1:0][2:0] win_mvx_frac;
  logic [3:0][1:0][2:0] win_mvy_frac;
  logic                 win_release;
  logic                 win_rd_valid;
  logic                 win_rd_ready;
  logic [6:0]           win_rd_addr;
  logic [1:0]           win_rd_lists;
  logic                 win_rvalid;
  logic [63:0]          win_rdata0;
  logic [63:0]          win_rdata1;

  mbrec_fetch u_fetch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fcmd_valid   (fcmd_valid),
    .fcmd_ready   (fcmd_ready),
    .fcmd         (fcmd),
    .refreq_valid (refreq_valid),
    .refreq_ready (refreq_ready),
    .refreq_data  (refreq_data),
    .refrd_valid  (refrd_valid),
    .refrd_ready  (refrd_ready),
    .refrd_data   (refrd_data),
    .r5_valid     (r5_valid),
    .r5_ready     (r5_ready),
    .r5_write     (r5_write),
    .r5_col       (r5_col),
    .r5_wdata_cb  (r5_wdata_cb),
    .r5_wdata_cr  (r5_wdata_cr),
    .r5_rvalid    (r5_rvalid),
    .r5_rdata_cb  (r5_rdata_cb),
    .r5_rdata_cr  (r5_rdata_cr),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_part8x8  (win_part8x8),
    .win_lists    (win_lists),
    .win_mvx_frac (win_mvx_frac),
    .win_mvy_frac (win_mvy_frac),
    .win_release  (win_release),
    .win_rd_valid (win_rd_valid),
    .win_rd_ready (win_rd_ready),
    .win_rd_addr  (win_rd_addr),
    .win_rd_lists (win_rd_lists),
    .win_rvalid   (win_rvalid),
    .win_rdata0   (win_rdata0),
    .win_rdata1   (win_rdata1)
  );

  // INTERPOLATION
  logic         ipred_valid;
  logic         ipred_ready;
  logic [8*P-1:0] ipred_data;

  mbrec_interp #(
    .PIXELS_PER_CYCLE (P)
  ) u_interp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_part8x8  (win_part8x8),
    .win_lists    (win_lists),
    .win_mvx_frac (win_mvx_frac),
    .win_mvy_frac (win_mvy_frac),
    .win_release  (win_release),
    .win_rd_valid (win_rd_valid),
    .win_rd_ready (win_rd_ready),
    .win_rd_addr  (win_rd_addr),
    .win_rd_lists (win_rd_lists),
    .win_rvalid   (win_rvalid),
    .win_rdata0   (win_rdata0),
    .win_rdata1   (win_rdata1),
    .ipred_valid  (ipred_valid),
    .ipred_ready  (ipred_ready),
    .ipred_data   (ipred_data)
  );

  // INVERSE TRANSFORM
  logic           res_valid;
  logic           res_ready;
  logic [9*P-1:0] res_data;
  logic           res_last;

  mbrec_itx #(
    .PIXELS_PER_CYCLE (P)
  ) u_itx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last)
  );

  // INTRA PREDICTION
  logic           apred_valid;
  logic           apred_ready;
  logic [8*P-1:0] apred_data;
  logic           rrow_valid;
  logic [8*P-1:0] rrow_data;
  logic [2:0]     rrow_block;
  logic [2:0]     rrow_row;
  logic           rrow_half;

  mbrec_intra #(
    .PIXELS_PER_CYCLE (P)
  ) u_intra (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .icmd_valid  (icmd_valid),
    .icmd_ready  (icmd_ready),
    .icmd        (icmd),
    .apred_valid (apred_valid),
    .apred_ready (apred_ready),
    .apred_data  (apred_data),
    .rrow_valid  (rrow_valid),
    .rrow_data   (rrow_data),
    .rrow_block  (rrow_block),
    .rrow_row    (rrow_row),
    .rrow_half   (rrow_half)
  );

  // RECONSTRUCTION
  logic [2:0]  rec_count;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        work_req;
  logic        work_we;
  logic [5:0]  work_addr;
  logic [63:0] work_wdata;
  logic [63:0] work_rdata;

  mbrec_recon #(
    .PIXELS_PER_CYCLE (P)
  ) u_recon (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rcmd_valid  (rcmd_valid),
    .rcmd_ready  (rcmd_ready),
    .rcmd        (rcmd),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .ipred_valid (ipred_valid),
    .ipred_ready (ipred_ready),
    .ipred_data  (ipred_data),
    .apred_valid (apred_valid),
    .apred_ready (apred_ready),
    .apred_data  (apred_data),
    .rrow_valid  (rrow_valid),
    .rrow_data   (rrow_data),
    .rrow_block  (rrow_block),
    .rrow_row    (rrow_row),
    .rrow_half   (rrow_half),
    .rec_count   (rec_count),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .work_req    (work_req),
    .work_we     (work_we),
    .work_addr   (work_addr),
    .work_wdata  (work_wdata),
    .work_rdata  (work_rdata)
  );

  // DEBLOCKING
  logic         thr_valid;
  logic [5:0]   thr_qp_p;
  logic [5:0]   thr_qp_q;
  logic         thr_out_valid;
  logic [6:0]   thr_alpha;
  logic [4:0]   thr_beta;
  logic [3:0]   thr_clip;
  logic         obeat_valid;
  logic         obeat_ready;
  logic [127:0] obeat_data;
  logic [31:0]  obeat_addr;

  mbrec_dbk u_dbk (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dcmd_valid    (dcmd_valid),
    .dcmd_ready    (dcmd_ready),
    .dcmd          (dcmd),
    .rec_count     (rec_count),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .work_req      (work_req),
    .work_we       (work_we),
    .work_addr     (work_addr),
    .work_wdata    (work_wdata),
    .work_rdata    (work_rdata),
    .r5_valid      (r5_valid),
    .r5_ready      (r5_ready),
    .r5_write      (r5_write),
    .r5_col        (r5_col),
    .r5_wdata_cb   (r5_wdata_cb),
    .r5_wdata_cr   (r5_wdata_cr),
    .r5_rvalid     (r5_rvalid),
    .r5_rdata_cb   (r5_rdata_cb),
    .r5_rdata_cr   (r5_rdata_cr),
    .thr_valid     (thr_valid),
    .thr_qp_p      (thr_qp_p),
    .thr_qp_q      (thr_qp_q),
    .thr_out_valid (thr_out_valid),
    .thr_alpha     (thr_alpha),
    .thr_beta      (thr_beta),
    .thr_clip      (thr_clip),
    .obeat_valid   (obeat_valid),
    .obeat_ready   (obeat_ready),
    .obeat_data    (obeat_data),
    .obeat_addr    (obeat_addr)
  );

  mbrec_dbk_threshold u_threshold (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .thr_valid     (thr_valid),
    .thr_qp_p      (thr_qp_p),
    .thr_qp_q      (thr_qp_q),
    .thr_out_valid (thr_out_valid),
    .thr_alpha     (thr_alpha),
    .thr_beta      (thr_beta),
    .thr_clip      (thr_clip)
  );

  // PIXEL OUTPUT
  mbrec_out u_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .obeat_valid (obeat_valid),
    .obeat_ready (obeat_ready),
    .obeat_data  (obeat_data),
    .obeat_addr  (obeat_addr),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_addr    (pix_addr),
    .pic_start   (pic_start),
    .pic_beats   (pic_beats),
    .pic_done    (pic_done)
  );

endmodule
