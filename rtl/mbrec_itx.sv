// Inverse transform of the coefficient stream into residual rows in pixel-stream order.
module mbrec_itx #(
  parameter int PIXELS_PER_CYCLE = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // COEFFICIENTS
  input  logic                           coef_valid,
  output logic                           coef_ready,
  input  logic [63:0]                    coef_data,

  // RESIDUAL
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [9*PIXELS_PER_CYCLE-1:0]  res_data,
  output logic                           res_last
);

  localparam int P = PIXELS_PER_CYCLE;

  // INPUT SKID BUFFER
  logic        in_fire;
  logic        main_valid;
  logic [63:0] main_data;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        main_pop;
  logic        main_load;
  logic        main_valid_next;
  logic        spare_valid_next;

  assign in_fire          = coef_valid & coef_ready;
  assign main_load        = main_pop | ~main_valid;
  assign main_valid_next  = main_load ? (spare_valid | in_fire) : main_valid;
  assign spare_valid_next = main_load ? 1'b0 : (spare_valid | in_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      coef_ready  <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
      coef_ready  <= ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && spare_valid) begin
      main_data <= spare_data;
    end else if (main_load && in_fire) begin
      main_data <= coef_data;
    end
    if (!main_load && in_fire) begin
      spare_data <= coef_data;
    end
  end

  // ROW COLLECTION
  // The even beat of a row (columns 0 to 3) waits in first_half. The odd beat goes to the row pass
  // straight from the skid buffer.
  logic        first_half_valid;
  logic [63:0] first_half;
  logic        first_half_load;
  logic        row_launch;
  logic [2:0]  row_index;
  logic        row_orient;
  logic [7:0]  transpose_free;
  logic        row_lane_free;

  assign first_half_load = main_valid & ~first_half_valid;
  assign row_launch       = main_valid & first_half_valid & row_lane_free;
  assign main_pop        = first_half_load | row_launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half_valid <= 1'b0;
      row_index        <= 3'd0;
      row_orient       <= 1'b0;
    end else begin
      if (first_half_load) begin
        first_half_valid <= 1'b1;
      end else if (row_launch) begin
        first_half_valid <= 1'b0;
      end
      if (row_launch) begin
        row_index <= row_index + 3'd1;
      end
      if (row_launch && row_index == 3'd7) begin
        row_orient <= ~row_orient;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_half_load) begin
      first_half <= main_data;
    end
  end

  // ROW PASS
  logic         row_stage_valid;
  logic [2:0]   row_stage_index;
  logic         row_stage_orient;
  logic [175:0] row_sums;
  logic [15:0]  row_result [8];

  mbrec_itx_butterfly #(
    .BIAS (4)
  ) u_row_pass (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (row_launch),
    .in_data  ({main_data, first_half}),
    .out_data (row_sums)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_stage_valid  <= 1'b0;
      row_stage_index  <= 3'd0;
      row_stage_orient <= 1'b0;
    end else begin
      row_stage_valid <= row_launch;
      if (row_launch) begin
        row_stage_index  <= row_index;
        row_stage_orient <= row_orient;
      end
    end
  end

  // (sum + 4) >> 3, clipped to 16 bits
  for (genvar x = 0; x < 8; x++) begin : g_row_clip
    logic signed [18:0] shifted;
    assign shifted = 19'(signed'(row_sums[22*x +: 22]) >>> 3);
    assign row_result[x] = (shifted > 19'sd32767)  ? 16'h7fff :
                           (shifted < -19'sd32768) ? 16'h8000 :
                                                     shifted[15:0];
  end

  // TRANSPOSE REGISTERS
  // Blocks alternate between two layouts of the store. Reading column i of one block frees exactly
  // the cells that row i of the next block needs, so transpose_free[i] tracks that lane and one
  // 8x8 store is enough at full rate.
  logic [127:0] row_packed;
  logic [127:0] column_read;
  logic [3:0]   rows_written;
  logic         column_launch;
  logic [2:0]   column_index;
  logic         column_orient;
  logic [7:0]   residual_free;

  for (genvar x = 0; x < 8; x++) begin : g_row_pack
    assign row_packed[16*x +: 16] = row_result[x];
  end

  mbrec_itx_store #(
    .WIDTH (16)
  ) u_transpose (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (row_stage_valid),
    .write_lane   (row_stage_index),
    .write_parity (row_stage_orient),
    .write_data   (row_packed),
    .read_lane    (column_index),
    .read_parity  (column_orient),
    .read_data    (column_read)
  );

  assign column_launch = rows_written[3] & residual_free[column_index];

  // A lane read in this cycle can take its new row at once, because the row lands two edges later.
  assign row_lane_free = transpose_free[row_index] | (column_launch & (column_index == row_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written   <= 4'd0;
      column_index   <= 3'd0;
      column_orient  <= 1'b0;
      transpose_free <= 8'hff;
    end else begin
      rows_written <= rows_written + 4'(row_stage_valid)
                      - ((column_launch && column_index == 3'd7) ? 4'd8 : 4'd0);
      if (column_launch) begin
        column_index <= column_index + 3'd1;
      end
      if (column_launch && column_index == 3'd7) begin
        column_orient <= ~column_orient;
      end
      for (int i = 0; i < 8; i++) begin
        if (row_launch && row_index == 3'(i)) begin
          transpose_free[i] <= 1'b0;
        end else if (column_launch && column_index == 3'(i)) begin
          transpose_free[i] <= 1'b1;
        end
      end
    end
  end

  // COLUMN READ
  logic         column_clk;
  logic [127:0] column_data;
  logic         column_a_valid;
  logic [2:0]   column_a_index;
  logic         column_a_orient;

  mbrec_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (column_launch),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= column_read;
  end

  // COLUMN PASS
  logic         column_b_valid;
  logic [2:0]   column_b_index;
  logic         column_b_orient;
  logic [175:0] column_sums;
  logic [8:0]   column_result [8];

  mbrec_itx_butterfly #(
    .BIAS (64)
  ) u_column_pass (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (column_a_valid),
    .in_data  (column_data),
    .out_data (column_sums)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_a_valid  <= 1'b0;
      column_a_index  <= 3'd0;
      column_a_orient <= 1'b0;
      column_b_valid  <= 1'b0;
      column_b_index  <= 3'd0;
      column_b_orient <= 1'b0;
    end else begin
      column_a_valid <= column_launch;
      if (column_launch) begin
        column_a_index  <= column_index;
        column_a_orient <= column_orient;
      end
      column_b_valid <= column_a_valid;
      if (column_a_valid) begin
        column_b_index  <= column_a_index;
        column_b_orient <= column_a_orient;
      end
    end
  end

  // (sum + 64) >> 7, clipped to 9 bits
  for (genvar y = 0; y < 8; y++) begin : g_column_clip
    logic signed [14:0] shifted;
    assign shifted = 15'(signed'(column_sums[22*y +: 22]) >>> 7);
    assign column_result[y] = (shifted > 15'sd255)  ? 9'h0ff :
                              (shifted < -15'sd256) ? 9'h100 :
                                                      shifted[8:0];
  end

  // RESIDUAL BUFFER
  // The same store and lane scheme as the transpose registers, columns in and rows out.
  localparam int SLOTS = (P == 4) ? 2 : 1;

  logic [3:0]  columns_written;
  logic [71:0] column_packed;
  logic [71:0] row_read_data;
  logic        row_read;
  logic        out_pop;
  logic        out_room;
  logic [2:0]  out_row;
  logic        out_half;
  logic        out_orient;
  logic [2:0]  out_block;
  logic        out_block_done;
  logic [1:0]  slot_count;
  logic [1:0]  slot_count_next;
  logic [71:0] slot_data [SLOTS];
  logic        slot_last [SLOTS];

  for (genvar y = 0; y < 8; y++) begin : g_column_pack
    assign column_packed[9*y +: 9] = column_result[y];
  end

  mbrec_itx_store #(
    .WIDTH (9)
  ) u_residual (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (column_b_valid),
    .write_lane   (column_b_index),
    .write_parity (column_b_orient),
    .write_data   (column_packed),
    .read_lane    (out_row),
    .read_parity  (out_orient),
    .read_data    (row_read_data)
  );

  assign out_pop        = res_valid & res_ready & ((P == 8) | out_half);
  assign out_room       = (slot_count < 2'(SLOTS)) | out_pop;
  assign row_read       = columns_written[3] & out_room;
  assign out_block_done = row_read & (out_row == 3'd7);
  assign slot_count_next = slot_count + 2'(row_read) - 2'(out_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_written <= 4'd0;
      residual_free   <= 8'hff;
      out_row         <= 3'd0;
      out_half        <= 1'b0;
      out_orient      <= 1'b0;
      out_block       <= 3'd0;
      slot_count      <= 2'd0;
      res_valid       <= 1'b0;
    end else begin
      columns_written <= columns_written + 4'(column_b_valid) - (out_block_done ? 4'd8 : 4'd0);
      for (int i = 0; i < 8; i++) begin
        if (row_read && out_row == 3'(i)) begin
          residual_free[i] <= 1'b1;
        end else if (column_launch && column_index == 3'(i)) begin
          residual_free[i] <= 1'b0;
        end
      end
      if (row_read) begin
        out_row <= out_row + 3'd1;
      end
      if (out_block_done) begin
        out_orient <= ~out_orient;
        out_block  <= (out_block == 3'd5) ? 3'd0 : out_block + 3'd1;
      end
      if (P == 4 && res_valid && res_ready) begin
        out_half <= ~out_half;
      end
      slot_count <= slot_count_next;
      res_valid  <= slot_count_next != 2'd0;
    end
  end

  // OUTPUT SLOTS
  // At four pixels a cycle a row leaves in two beats, so a second slot lets the buffer release each
  // lane two beats earlier. Without it the next block's last column lands three cycles late.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic        slot_fill;
    logic        slot_shift;
    logic [71:0] data_value;
    logic        last_value;

    assign slot_fill  = row_read & (slot_count - 2'(out_pop) == 2'(k));
    assign slot_shift = out_pop & (k + 1 < SLOTS);

    mbrec_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_fill | slot_shift),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_fill) begin
        data_value <= row_read_data;
        last_value <= out_block_done & (out_block == 3'd5);
      end else begin
        data_value <= slot_data[(k + 1) % SLOTS];
        last_value <= slot_last[(k + 1) % SLOTS];
      end
    end

    assign slot_data[k] = data_value;
    assign slot_last[k] = last_value;
  end

  // OUTPUT
  if (P == 4) begin : g_out_half
    assign res_data = out_half ? slot_data[0][71:36] : slot_data[0][35:0];
    assign res_last = slot_last[0] & out_half;
  end else begin : g_out_row
    assign res_data = slot_data[0];
    assign res_last = slot_last[0];
  end

endmodule
