// Inter prediction: reads the reference windows and sends P predicted samples a beat.
module mbrec_interp
  import mbrec_pkg::*;
#(
  parameter int PIXELS_PER_CYCLE = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // WINDOWS
  input  logic                            win_valid,
  output logic                            win_ready,
  input  logic                            win_part8x8,
  input  logic [3:0][1:0]                 win_lists,
  input  logic [3:0][1:0][2:0]            win_mvx_frac,
  input  logic [3:0][1:0][2:0]            win_mvy_frac,
  output logic                            win_release,
  output logic                            win_rd_valid,
  input  logic                            win_rd_ready,
  output logic [6:0]                      win_rd_addr,
  output logic [1:0]                      win_rd_lists,
  input  logic                            win_rvalid,
  input  logic [63:0]                     win_rdata0,
  input  logic [63:0]                     win_rdata1,

  // INTER PREDICTION
  output logic                            ipred_valid,
  input  logic                            ipred_ready,
  output logic [8*PIXELS_PER_CYCLE-1:0]   ipred_data
);

  localparam int P     = PIXELS_PER_CYCLE;
  localparam int DEPTH = (P == 8) ? 4 : 8; // output queue, in beats
  localparam int PTR_W = (P == 8) ? 2 : 3;

  typedef struct packed {
    logic       low;       // first word of a window row, the left half row
    logic       chroma;
    logic       split;     // chroma row of two 8x8 partitions
    logic [1:0] part;      // partition of the half row
    logic       produce;   // the half row completes output samples
    logic       beat;      // and with them an output beat
  } token_t;

  // MACROBLOCK
  logic                  active;
  logic                  part8x8;
  logic [3:0][1:0]       lists;
  logic [3:0][1:0][2:0]  mvx_frac;
  logic [3:0][1:0][2:0]  mvy_frac;
  logic                  start;

  assign win_ready = ~active;
  assign start     = win_valid & win_ready;

  // Descriptor bank
  localparam int DESC_W = 57;

  logic [DESC_W-1:0] desc_in;
  logic [DESC_W-1:0] desc_q;

  assign desc_in = {win_part8x8, win_lists, win_mvx_frac, win_mvy_frac};

  assign {part8x8, lists, mvx_frac, mvy_frac} = desc_q;

  mbrec_gated_bank #(
    .WIDTH (DESC_W)
  ) u_desc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start),
    .d       (desc_in),
    .q       (desc_q)
  );

  // READ ORDER
  // Blocks 0 to 5, the window rows each block needs, two words a row.
  // Chroma of 8x8 partitions runs as two segments, partitions 0 and 1 then
  // 2 and 3, with the left partition's word first.
  logic [2:0] block;
  logic       segment;
  logic [3:0] row;
  logic       word;
  logic       chroma;
  logic       split;
  logic [3:0] last_row;
  logic       last_segment;
  logic       last_read;
  logic       issue;

  assign chroma       = block[2];
  assign split        = chroma & part8x8;
  assign last_segment = ~split | segment;
  assign last_read    = (block == 3'd5) & last_segment & (row == last_row) & word;

  always_comb begin
    if (!chroma) begin
      last_row = 4'd10;
    end else if (part8x8) begin
      last_row = 4'd4;
    end else begin
      last_row = 4'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      block   <= 3'd0;
      segment <= 1'b0;
      row     <= 4'd0;
      word    <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      block   <= 3'd0;
      segment <= 1'b0;
      row     <= 4'd0;
      word    <= 1'b0;
    end else if (issue) begin
      word <= ~word;
      if (word) begin
        if (row != last_row) begin
          row <= row + 4'd1;
        end else begin
          row <= 4'd0;
          if (!last_segment) begin
            segment <= 1'b1;
          end else begin
            segment <= 1'b0;
            block   <= block + 3'd1;
          end
        end
      end
      if (last_read) begin
        active <= 1'b0;
      end
    end
  end

  assign win_release = issue & last_read;

  // READ ADDRESS
  logic [6:0] part_luma;
  logic [4:0] luma_row;
  logic [6:0] luma8_addr;
  logic [6:0] luma16_addr;
  logic [6:0] chroma_base;
  logic [1:0] chroma_part;
  logic [6:0] chroma8_addr;
  logic [6:0] chroma16_addr;
  logic [1:0] read_part;

  always_comb begin
    case (block[1:0])
      2'd0:    part_luma = 7'd0;
      2'd1:    part_luma = 7'd22;
      2'd2:    part_luma = 7'd44;
      default: part_luma = 7'd66;
    endcase
  end

  assign luma_row      = {1'b0, row} + {1'b0, block[1], 3'b000};
  assign luma8_addr    = part_luma + {2'b00, row, word};
  assign luma16_addr   = {2'b00, luma_row} + {1'b0, luma_row, 1'b0} + {6'd0, block[0]} + {6'd0, word};
  assign chroma_base   = block[0] ? 7'd108 : 7'd88;
  assign chroma_part   = {segment, word};
  assign chroma8_addr  = chroma_base + {3'b000, chroma_part, 2'b00} + {5'd0, chroma_part} + {3'b000, row};
  assign chroma16_addr = chroma_base + {2'b00, row, word};

  always_comb begin
    if (!chroma) begin
      win_rd_addr = part8x8 ? luma8_addr : luma16_addr;
      read_part   = part8x8 ? block[1:0] : 2'd0;
    end else begin
      win_rd_addr = part8x8 ? chroma8_addr : chroma16_addr;
      read_part   = split ? chroma_part : 2'd0;
    end
  end

  assign win_rd_lists = lists[read_part];

  // READ TOKEN
  // Every word is a half row. At P = 8 the right half completes the beat.
  token_t read_token;

  always_comb begin
    read_token.low     = ~word;
    read_token.chroma  = chroma;
    read_token.split   = split;
    read_token.part    = read_part;
    read_token.produce = (row >= (chroma ? 4'd1 : 4'd3));
    read_token.beat    = read_token.produce & ((P == 4) | word);
  end

  // OUTPUT CREDITS
  // A read that completes an output beat takes a queue entry when it issues,
  // so the stages below the reads have no stall.
  logic [3:0] credit_used;
  logic       beat_out;

  assign win_rd_valid = active & (~read_token.beat | (credit_used != 4'(DEPTH)));
  assign issue        = win_rd_valid & win_rd_ready;
  assign beat_out     = ipred_valid & ipred_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= 4'd0;
    end else if ((issue & read_token.beat) & ~beat_out) begin
      credit_used <= credit_used + 4'd1;
    end else if (~(issue & read_token.beat) & beat_out) begin
      credit_used <= credit_used - 4'd1;
    end
  end

  // TOKENS IN FLIGHT
  // Read data returns a fixed number of cycles after the read, and the tokens
  // wait here for it. Four entries cover a read latency of up to four cycles.
  token_t [3:0] flight;
  logic   [1:0] flight_write;
  logic   [1:0] flight_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write <= 2'd0;
      flight_read  <= 2'd0;
    end else begin
      if (issue) begin
        flight_write <= flight_write + 2'd1;
      end
      if (win_rvalid) begin
        flight_read <= flight_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight[flight_write] <= read_token;
    end
  end

  // STAGE TOKENS
  logic   capture_valid;
  logic   row_valid;
  logic   column_valid;
  logic   round_valid;
  logic   out_valid;
  token_t capture_token;
  token_t row_token;
  token_t column_token;
  token_t round_token;
  // The last stage reads only the fields that make the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  token_t out_token;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capture_valid = win_rvalid;
  assign capture_token = flight[flight_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      column_valid <= 1'b0;
      round_valid  <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      row_valid    <= capture_valid;
      column_valid <= row_valid;
      round_valid  <= column_valid;
      out_valid    <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_token    <= capture_token;
    column_token <= row_token;
    round_token  <= column_token;
    out_token    <= round_token;
  end

  // TAPS
  // outer enables the two outer luma taps of -1; coef weighs the step from
  // the centre sample to the next one.
  function automatic logic [3:0] taps(input logic [2:0] frac, input logic is_chroma);
    if (is_chroma) begin
      return {1'b0, frac};
    end
    case (frac[1:0])
      2'd0:    return 4'b0_000;
      2'd1:    return 4'b1_011;
      2'd2:    return 4'b1_101;
      default: return 4'b1_111;
    endcase
  endfunction

  logic [1:0]      row_outer;
  logic [1:0][2:0] row_coef;
  logic [1:0]      column_outer;
  logic [1:0][2:0] column_coef;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      {row_outer[l], row_coef[l]}       = taps(mvx_frac[row_token.part][l], row_token.chroma);
      {column_outer[l], column_coef[l]} = taps(mvy_frac[column_token.part][l], column_token.chroma);
    end
  end

  // FILTERS
  logic [1:0][3:0][7:0] pred;

  for (genvar l = 0; l < 2; l++) begin : g_list
    mbrec_interp_filter u_filter (
      .clk            (clk),
      .scan_en        (scan_en),
      .capture        (capture_valid),
      .capture_low    (capture_valid & capture_token.low),
      .capture_upper  (~capture_token.low),
      .capture_chroma (capture_token.chroma),
      .capture_split  (capture_token.split),
      .rdata          ((l == 0) ? win_rdata0 : win_rdata1),
      .row_enable     (row_valid),
      .row_outer      (row_outer[l]),
      .row_coef       (row_coef[l]),
      .column_enable  (column_token.produce & column_valid),
      .column_chroma  (column_token.chroma),
      .column_outer   (column_outer[l]),
      .column_coef    (column_coef[l]),
      .round_enable   (round_token.produce & round_valid),
      .pred           (pred[l])
    );
  end

  // BI-PREDICTIVE AVERAGE
  logic [1:0]      used;
  logic [3:0][7:0] average;

  assign used = lists[out_token.part];

  for (genvar c = 0; c < 4; c++) begin : g_average
    logic [8:0] sum;

    assign sum = {1'b0, pred[0][c]} + {1'b0, pred[1][c]} + 9'd1;

    always_comb begin
      if (used == DIR_BI) begin
        average[c] = 8'(sum >> 1);
      end else if (used[1]) begin
        average[c] = pred[1][c];
      end else begin
        average[c] = pred[0][c];
      end
    end
  end

  // BEAT
  // At P = 8 the left half waits for the right one.
  logic [8*P-1:0] beat_data;
  logic           out_push;

  if (P == 8) begin : g_pack
    logic            left_load;
    logic [3:0][7:0] left;

    assign left_load = out_valid & out_token.produce & out_token.low;

    mbrec_gated_bank #(
      .WIDTH (32)
    ) u_left (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (left_load),
      .d       (average),
      .q       (left)
    );

    assign beat_data = {average, left};
  end else begin : g_direct
    assign beat_data = average;
  end

  assign out_push = out_valid & out_token.beat;

  // OUTPUT QUEUE
  logic [DEPTH-1:0][8*P-1:0] queue;
  logic [PTR_W-1:0]          queue_write;
  logic [PTR_W-1:0]          queue_read;
  logic [3:0]                queue_count;

  // Entry banks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_load;

    assign entry_load = out_push & (queue_write == PTR_W'(e));

    mbrec_gated_bank #(
      .WIDTH (8 * P)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (entry_load),
      .d       (beat_data),
      .q       (queue[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= 4'd0;
    end else begin
      if (out_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (beat_out) begin
        queue_read <= queue_read + 1'b1;
      end
      if (out_push & ~beat_out) begin
        queue_count <= queue_count + 4'd1;
      end else if (~out_push & beat_out) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  assign ipred_valid = (queue_count != 4'd0);
  assign ipred_data  = queue[queue_read];

endmodule
