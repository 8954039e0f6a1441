// Deblocking thresholds from the QP of the two sides of an edge.
module mbrec_dbk_threshold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       thr_valid,
  input  logic [5:0] thr_qp_p,
  input  logic [5:0] thr_qp_q,
  output logic       thr_out_valid,
  output logic [6:0] thr_alpha,
  output logic [4:0] thr_beta,
  output logic [3:0] thr_clip
);

  // LOOP-FILTER TABLES
  localparam logic [6:0] ALPHA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  2,  2,  2,  3,  3,
     4,  4,  5,  5,  6,  7,  8,  9, 10, 11, 12, 13, 15, 16, 18, 20,
    22, 24, 26, 28, 30, 33, 33, 35, 35, 36, 37, 37, 39, 39, 42, 44,
    46, 48, 50, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64
  };

  localparam logic [4:0] BETA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,  2,  2,  2,
     2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,  5,  5,  6,  6,
     6,  7,  7,  7,  8,  8,  8,  9,  9, 10, 10, 11, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27
  };

  localparam logic [3:0] CLIP [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  2,  2,
     2,  2,  2,  2,  2,  2,  3,  3,  3,  3,  3,  3,  3,  4,  4,  4,
     5,  5,  5,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8,  9,  9,  9
  };

  // INDEX
  // The alpha and beta indexes are equal in this revision but stay separate
  // registers, because each will get its own offset ahead of the clip.
  logic [6:0] qp_average;
  logic [5:0] index_next;
  logic [5:0] index_alpha;
  logic [5:0] index_beta;
  logic       index_valid;

  assign qp_average = ({1'b0, thr_qp_p} + {1'b0, thr_qp_q} + 7'd1) >> 1;
  assign index_next = (qp_average > 7'd63) ? 6'd63 : qp_average[5:0];

  always_ff @(posedge clk) begin
    if (thr_valid) begin
      index_alpha <= index_next;
      index_beta  <= index_next;
    end
  end

  // THRESHOLDS
  always_ff @(posedge clk) begin
    if (index_valid) begin
      thr_alpha <= ALPHA[index_alpha];
      thr_clip  <= CLIP[index_alpha];
      thr_beta  <= BETA[index_beta];
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid   <= 1'b0;
      thr_out_valid <= 1'b0;
    end else begin
      index_valid   <= thr_valid;
      thr_out_valid <= index_valid;
    end
  end

endmodule
