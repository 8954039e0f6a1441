// Reconstruction add and clip, reconstructed rows, and the working buffer.
module mbrec_recon
  import mbrec_pkg::*;
#(
  parameter int PIXELS_PER_CYCLE = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // RECONSTRUCTION COMMAND
  // Only the macroblock type is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          rcmd_valid,
  output logic                          rcmd_ready,
  input  mb_cmd_t                       rcmd,
  /* verilator lint_on UNUSEDSIGNAL */

  // RESIDUAL
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [9*PIXELS_PER_CYCLE-1:0] res_data,
  input  logic                          res_last,

  // PREDICTION
  input  logic                          ipred_valid,
  output logic                          ipred_ready,
  input  logic [8*PIXELS_PER_CYCLE-1:0] ipred_data,
  input  logic                          apred_valid,
  output logic                          apred_ready,
  input  logic [8*PIXELS_PER_CYCLE-1:0] apred_data,

  // RECONSTRUCTED ROWS
  output logic                          rrow_valid,
  output logic [8*PIXELS_PER_CYCLE-1:0] rrow_data,
  output logic [2:0]                    rrow_block,
  output logic [2:0]                    rrow_row,
  output logic                          rrow_half,

  // RECONSTRUCTED WORDS TO DEBLOCKING
  output logic [2:0]                    rec_count,
  input  logic                          rec_ready,
  output logic [63:0]                   rec_data,

  // WORKING BUFFER PORT, driven by mbrec_dbk
  input  logic                          work_req,
  input  logic                          work_we,
  input  logic [5:0]                    work_addr,
  input  logic [63:0]                   work_wdata,
  output logic [63:0]                   work_rdata
);

  localparam int P          = PIXELS_PER_CYCLE;
  localparam int BEATS      = 384 / P;
  localparam int WORD_DEPTH = 4;

  // MACROBLOCK
  logic       active;
  logic       intra;
  logic [6:0] beat;
  logic       last_beat;

  assign last_beat  = beat == 7'(BEATS - 1);
  assign rcmd_ready = !active;

  // HANDSHAKE
  // A beat is taken only if its word is sure of a place in the queue.
  logic [2:0] word_count;
  logic       word_push;
  logic       word_space;
  logic       pred_valid;
  logic [8*P-1:0] pred_data;
  logic       take;

  assign word_space  = ({1'b0, word_count} + {3'b000, word_push}) < 4'(WORD_DEPTH);
  assign pred_valid  = intra ? apred_valid : ipred_valid;
  assign pred_data   = intra ? apred_data : ipred_data;
  assign take        = active && res_valid && pred_valid && word_space;
  assign res_ready   = active && pred_valid && word_space;
  assign ipred_ready = active && !intra && res_valid && word_space;
  assign apred_ready = active && intra && res_valid && word_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      intra  <= 1'b0;
      beat   <= 7'd0;
    end else begin
      if (rcmd_valid && rcmd_ready) begin
        active <= 1'b1;
        intra  <= rcmd.mb_type == MB_INTRA;
        beat   <= 7'd0;
      end else if (take) begin
        beat <= beat + 7'd1;
        if (last_beat) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ADD AND CLIP
  logic [8*P-1:0] rec;

  for (genvar lane = 0; lane < P; lane++) begin : g_add
    logic signed [9:0] pred_lane;
    logic signed [9:0] res_lane;
    logic signed [9:0] sum;

    assign pred_lane = {2'b00, pred_data[8*lane +: 8]};
    assign res_lane  = {res_data[9*lane+8], res_data[9*lane +: 9]};
    assign sum       = pred_lane + res_lane;

    always_comb begin
      if (sum < 10'sd0) begin
        rec[8*lane +: 8] = 8'd0;
      end else if (sum > 10'sd255) begin
        rec[8*lane +: 8] = 8'd255;
      end else begin
        rec[8*lane +: 8] = sum[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrow_valid <= 1'b0;
    end else begin
      rrow_valid <= take;
    end
  end

  // Row data and position
  localparam int ROW_BITS = 8 * P + 7;

  logic [6:0]          row_position;
  logic [ROW_BITS-1:0] row_in;
  logic [ROW_BITS-1:0] row_value;

  assign row_position = (P == 8) ? {1'b0, beat[2:0], beat[5:3]} : {beat[0], beat[3:1], beat[6:4]};
  assign row_in       = {row_position, rec};

  assign {rrow_half, rrow_row, rrow_block, rrow_data} = row_value;

  mbrec_gated_bank #(
    .WIDTH (ROW_BITS)
  ) u_row (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take),
    .d       (row_in),
    .q       (row_value)
  );

  // WORD ASSEMBLY
  logic [63:0] word;

  if (P == 8) begin : g_word_full
    assign word      = rrow_data;
    assign word_push = rrow_valid;
  end else begin : g_word_halves
    logic [31:0] left_half;

    mbrec_gated_bank #(
      .WIDTH (32)
    ) u_left (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (rrow_valid && !rrow_half),
      .d       (rrow_data[31:0]),
      .q       (left_half)
    );

    assign word      = {rrow_data, left_half};
    assign word_push = rrow_valid && rrow_half;
  end

  // WORD QUEUE
  logic [63:0] word_queue [WORD_DEPTH];
  logic [1:0]  word_head;
  logic [1:0]  word_tail;
  logic        word_pop;

  assign rec_count = word_count;
  assign rec_data  = word_queue[word_head];
  assign word_pop  = rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head  <= 2'd0;
      word_tail  <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (word_push) begin
        word_tail <= word_tail + 2'd1;
      end
      if (word_pop) begin
        word_head <= word_head + 2'd1;
      end
      word_count <= word_count + {2'b00, word_push} - {2'b00, word_pop};
    end
  end

  for (genvar entry = 0; entry < WORD_DEPTH; entry++) begin : g_entry
    mbrec_gated_bank #(
      .WIDTH (64)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (word_push && word_tail == 2'(entry)),
      .d       (word),
      .q       (word_queue[entry])
    );
  end

  // WORKING BUFFER
  mbrec_sram_64x64 u_work (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (work_req),
    .we      (work_we),
    .addr    (work_addr),
    .wdata   (work_wdata),
    .rdata   (work_rdata)
  );

  // The assertion samples the reset synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  a_res_last : assert property (@(posedge clk) disable iff (!rst_n) !take || (res_last == last_beat));
  /* verilator lint_on SYNCASYNCNET */

endmodule
