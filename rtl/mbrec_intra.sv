// Intra prediction from the neighbour registers and the above-row SRAM bank.
module mbrec_intra #(
  parameter int PIXELS_PER_CYCLE = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // INTRA COMMAND
  input  logic                           icmd_valid,
  output logic                           icmd_ready,
  // Only the position, the picture width, the type and the modes are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  mbrec_pkg::mb_cmd_t             icmd,
  /* verilator lint_on UNUSEDSIGNAL */

  // PREDICTION
  output logic                           apred_valid,
  input  logic                           apred_ready,
  output logic [8*PIXELS_PER_CYCLE-1:0]  apred_data,

  // RECONSTRUCTED ROWS
  input  logic                           rrow_valid,
  input  logic [8*PIXELS_PER_CYCLE-1:0]  rrow_data,
  input  logic [2:0]                     rrow_block,
  input  logic [2:0]                     rrow_row,
  input  logic                           rrow_half
);

  localparam int P = PIXELS_PER_CYCLE;

  // Generator modes, luma and chroma alike
  localparam logic [2:0] GEN_VERTICAL   = 3'd0;
  localparam logic [2:0] GEN_HORIZONTAL = 3'd1;
  localparam logic [2:0] GEN_DC         = 3'd2;
  localparam logic [2:0] GEN_DOWN_LEFT  = 3'd3;
  localparam logic [2:0] GEN_DOWN_RIGHT = 3'd4;
  localparam logic [2:0] GEN_PLANE      = 3'd5;

  // MACROBLOCK COMMAND
  logic        command_fire;
  logic        command_intra;
  logic        out_of_reset;
  logic        mb_active;
  logic        mb_parity;
  logic        mb_taken;                  // the capture side has started this macroblock
  logic        mb_done;
  logic [6:0]  mb_x;
  logic        mb_intra;
  logic        has_above;
  logic        has_left;
  logic        has_above_right;
  logic        has_corner;
  logic [11:0] luma_modes;
  logic [1:0]  chroma_mode;
  logic [2:0]  read_step;                 // next above-row read, 5 when all are sent
  logic        luma_ready;
  logic        chroma_ready;
  logic [2:0]  setup_block;               // next block to set up, 6 when none is left
  logic        setup_go;

  // Type 3 is taken as intra.
  assign command_intra = (icmd.mb_type == mbrec_pkg::MB_INTRA) | (icmd.mb_type == 2'd3);
  assign mb_done       = chroma_ready & (setup_block == 3'd6);
  assign icmd_ready    = out_of_reset & (~mb_active | (mb_done & mb_taken));
  assign command_fire  = icmd_valid & icmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
      mb_active    <= 1'b0;
      mb_parity    <= 1'b1;
      mb_intra     <= 1'b0;
      setup_block  <= 3'd6;
    end else begin
      out_of_reset <= 1'b1;
      if (command_fire) begin
        mb_active    <= 1'b1;
        mb_parity    <= ~mb_parity;
        mb_intra     <= command_intra;
        setup_block  <= command_intra ? 3'd0 : 3'd6;
      end else if (setup_go) begin
        setup_block  <= setup_block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_fire) begin
      mb_x            <= icmd.mb_x;
      has_above       <= icmd.mb_y != 7'd0;
      has_left        <= icmd.mb_x != 7'd0;
      has_above_right <= (icmd.mb_y != 7'd0) && (icmd.mb_x + 7'd1 < icmd.pic_w);
      has_corner      <= (icmd.mb_y != 7'd0) && (icmd.mb_x != 7'd0);
      luma_modes      <= icmd.luma_modes;
      chroma_mode     <= icmd.chroma_mode;
    end
  end

  // CAPTURE SIDE PROGRESS
  logic       column_beat;                // the beat carries column 7 of its block
  logic       block_end;
  logic       mb_start;
  logic       capture_parity;
  logic [2:0] capture_done;               // blocks of the capture macroblock already taken
  logic [6:0] capture_mb_x;
  logic       capture_intra;
  logic [7:0] column_sample;

  assign column_beat   = rrow_valid & ((P == 8) | rrow_half);
  assign block_end     = column_beat & (rrow_row == 3'd7);
  assign mb_start      = rrow_valid & (rrow_block == 3'd0) & (rrow_row == 3'd0)
                       & ((P == 8) | ~rrow_half);
  assign column_sample = rrow_data[8*P-1 -: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_parity <= 1'b1;
      capture_done   <= 3'd6;
      mb_taken       <= 1'b0;
    end else begin
      if (mb_start) begin
        capture_parity <= ~capture_parity;
        capture_done   <= 3'd0;
      end
      if (block_end) begin
        capture_done <= rrow_block + 3'd1;
      end
      if (command_fire) begin
        mb_taken <= 1'b0;
      end else if (mb_start) begin
        mb_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      capture_mb_x  <= mb_x;
      capture_intra <= mb_intra;
    end
  end

  // NEIGHBOUR CAPTURE
  logic [63:0]  inner_column;             // column 7 of block 0, later of block 2
  logic [63:0]  inner_row_0;              // row 7 of block 0
  logic [63:0]  inner_row_1;              // row 7 of block 1
  logic [127:0] left_y;                   // column 15 of the macroblock to the left
  logic [63:0]  left_cb;
  logic [63:0]  left_cr;
  logic [7:0]   corner_left;              // row 7 of left_y, kept for block 2

  // Constant byte positions with a row compare. The mutant check rewrites a
  // part-select target with a computed start as a select that starts below
  // bit 0, and the simulator behind it then takes the wrong bytes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (column_beat && rrow_row == 3'(i)) begin
        case (rrow_block)
          3'd0, 3'd2: inner_column[8*i +: 8] <= column_sample;
          3'd1:       left_y[8*i +: 8]       <= column_sample;
          3'd3:       left_y[64 + 8*i +: 8]  <= column_sample;
          3'd4:       left_cb[8*i +: 8]      <= column_sample;
          default:    left_cr[8*i +: 8]      <= column_sample;
        endcase
      end
    end
    if (rrow_valid && rrow_block == 3'd1 && rrow_row == 3'd0 && (P == 8 || !rrow_half)) begin
      corner_left <= left_y[63:56];
    end
  end

  if (P == 8) begin : g_rows_full
    always_ff @(posedge clk) begin
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd0) begin
        inner_row_0 <= rrow_data;
      end
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd1) begin
        inner_row_1 <= rrow_data;
      end
    end
  end else begin : g_rows_half
    logic [31:0] bottom_half;             // left half of a row 7, written with the right half

    // Halves at constant positions, for the same reason as the column bytes
    always_ff @(posedge clk) begin
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd0 && !rrow_half) begin
        inner_row_0[31:0] <= rrow_data;
      end
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd0 && rrow_half) begin
        inner_row_0[63:32] <= rrow_data;
      end
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd1 && !rrow_half) begin
        inner_row_1[31:0] <= rrow_data;
      end
      if (rrow_valid && rrow_row == 3'd7 && rrow_block == 3'd1 && rrow_half) begin
        inner_row_1[63:32] <= rrow_data;
      end
      if (rrow_valid && rrow_row == 3'd7 && !rrow_half) begin
        bottom_half <= rrow_data;
      end
    end
  end

  // ABOVE-ROW BANK
  // Luma pixel x of the row above sits in byte x mod 8 of u_above_y word x / 8. Chroma word 2 mb_x
  // of u_above_c holds the Cb row of a macroblock and word 2 mb_x + 1 its Cr row.
  localparam int READ_LATENCY = 3;

  logic        bank_write;
  logic        bank_read;
  logic        bank_chroma;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] above_y_rdata;
  logic [63:0] above_c_rdata;
  logic        previous_luma_written;
  logic        previous_done;
  logic [READ_LATENCY-1:0] read_pipe_valid;
  logic [2:0]  read_pipe_step [READ_LATENCY];
  logic        read_return;
  logic [2:0]  return_step;
  logic [63:0] return_data;

  assign bank_write = block_end & (rrow_block >= 3'd2);

  // Reads of a macroblock wait until the one before has written the words that it shares with it.
  assign previous_luma_written = (capture_parity == mb_parity) | (capture_done >= 3'd4);
  assign previous_done         = (capture_parity == mb_parity) | (capture_done == 3'd6);

  assign bank_read = mb_active & ~bank_write
                   & (((read_step < 3'd3) & previous_luma_written)
                    | ((read_step == 3'd3 || read_step == 3'd4) & previous_done));

  assign bank_chroma = bank_write ? (rrow_block >= 3'd4) : (read_step >= 3'd3);

  always_comb begin
    if (bank_write) begin
      bank_addr = {capture_mb_x, rrow_block[0]};
    end else begin
      case (read_step)
        3'd1:    bank_addr = {mb_x, 1'b1};
        3'd2:    bank_addr = {mb_x, 1'b0} + 8'd2;
        3'd4:    bank_addr = {mb_x, 1'b1};
        default: bank_addr = {mb_x, 1'b0};
      endcase
    end
  end

  if (P == 8) begin : g_wdata_full
    assign bank_wdata = rrow_data;
  end else begin : g_wdata_half
    assign bank_wdata = {rrow_data, g_rows_half.bottom_half};
  end

  mbrec_sram_256x64 u_above_y (
    .clk     (clk),
    .scan_en (scan_en),
    .req     ((bank_write | bank_read) & ~bank_chroma),
    .we      (bank_write),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (above_y_rdata)
  );

  mbrec_sram_256x64 u_above_c (
    .clk     (clk),
    .scan_en (scan_en),
    .req     ((bank_write | bank_read) & bank_chroma),
    .we      (bank_write),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (above_c_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step       <= 3'd5;
      read_pipe_valid <= '0;
      luma_ready      <= 1'b0;
      chroma_ready    <= 1'b0;
    end else begin
      if (command_fire) begin
        read_step <= 3'd0;
      end else if (bank_read) begin
        read_step <= read_step + 3'd1;
      end
      read_pipe_valid <= {read_pipe_valid[READ_LATENCY-2:0], bank_read};
      if (command_fire) begin
        luma_ready <= 1'b0;
      end else if (read_return && return_step == 3'd2) begin
        luma_ready <= 1'b1;
      end
      if (command_fire) begin
        chroma_ready <= 1'b0;
      end else if (read_return && return_step == 3'd4) begin
        chroma_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_step[0] <= read_step;
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_pipe_step[i] <= read_pipe_step[i-1];
    end
  end

  assign read_return = read_pipe_valid[READ_LATENCY-1];
  assign return_step = read_pipe_step[READ_LATENCY-1];
  assign return_data = (return_step >= 3'd3) ? above_c_rdata : above_y_rdata;

  // ABOVE NEIGHBOURS
  logic [63:0] above_word [3];            // luma words 2 mb_x to 2 mb_x + 2
  logic [63:0] above_cb;
  logic [63:0] above_cr;
  logic [7:0]  corner_y;
  logic [7:0]  corner_cb;
  logic [7:0]  corner_cr;

  for (genvar w = 0; w < 5; w++) begin : g_above
    logic        word_clk;
    logic [63:0] word_value;

    mbrec_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (read_return & (return_step == 3'(w))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= return_data;
    end

    if (w < 3) begin : g_luma
      assign above_word[w] = word_value;
    end else if (w == 3) begin : g_cb
      assign above_cb = word_value;
    end else begin : g_cr
      assign above_cr = word_value;
    end
  end

  // The words just read replace those of the macroblock to the left, whose last pixel is this
  // macroblock's corner. Keep it before the overwrite.
  always_ff @(posedge clk) begin
    if (read_return && return_step == 3'd1) begin
      corner_y <= above_word[1][63:56];
    end
    if (read_return && return_step == 3'd3) begin
      corner_cb <= above_cb[63:56];
    end
    if (read_return && return_step == 3'd4) begin
      corner_cr <= above_cr[63:56];
    end
  end

  // NEIGHBOURS OF THE BLOCK TO SET UP
  logic       is_chroma;
  logic [7:0] source_row [17];            // r[0] is the corner
  logic [7:0] source_column [1:16];
  logic       row_missing;
  logic       column_missing;
  logic       above_right_missing;
  logic       below_left_missing;
  logic       corner_missing;

  assign is_chroma = setup_block[2];

  always_comb begin
    source_row[0] = corner_y;
    for (int i = 1; i <= 16; i++) begin
      source_row[i]    = above_word[(i - 1) / 8][8*((i - 1) % 8) +: 8];
      source_column[i] = left_y[8*(i - 1) +: 8];
    end
    row_missing         = ~has_above;
    column_missing      = ~has_left;
    above_right_missing = ~has_above;
    below_left_missing  = ~has_left;
    corner_missing      = ~has_corner;
    case (setup_block)
      3'd1: begin
        source_row[0] = above_word[0][63:56];
        for (int i = 1; i <= 16; i++) begin
          source_row[i] = above_word[(i + 7) / 8][8*((i + 7) % 8) +: 8];
        end
        for (int i = 1; i <= 8; i++) begin
          source_column[i] = inner_column[8*(i - 1) +: 8];
        end
        column_missing      = 1'b0;
        above_right_missing = ~has_above_right;
        below_left_missing  = 1'b1;
        corner_missing      = ~has_above;
      end
      3'd2: begin
        source_row[0] = corner_left;
        for (int i = 1; i <= 8; i++) begin
          source_row[i]     = inner_row_0[8*(i - 1) +: 8];
          source_row[i + 8] = inner_row_1[8*(i - 1) +: 8];
          source_column[i]  = left_y[64 + 8*(i - 1) +: 8];
        end
        row_missing         = 1'b0;
        above_right_missing = 1'b0;
        below_left_missing  = 1'b1;
        corner_missing      = ~has_left;
      end
      3'd3: begin
        source_row[0] = inner_row_0[63:56];
        for (int i = 1; i <= 8; i++) begin
          source_row[i]    = inner_row_1[8*(i - 1) +: 8];
          source_column[i] = inner_column[8*(i - 1) +: 8];
        end
        row_missing         = 1'b0;
        column_missing      = 1'b0;
        above_right_missing = 1'b1;
        below_left_missing  = 1'b1;
        corner_missing      = 1'b0;
      end
      3'd4: begin
        source_row[0] = corner_cb;
        for (int i = 1; i <= 8; i++) begin
          source_row[i]    = above_cb[8*(i - 1) +: 8];
          source_column[i] = left_cb[8*(i - 1) +: 8];
        end
      end
      3'd5: begin
        source_row[0] = corner_cr;
        for (int i = 1; i <= 8; i++) begin
          source_row[i]    = above_cr[8*(i - 1) +: 8];
          source_column[i] = left_cr[8*(i - 1) +: 8];
        end
      end
      default: begin
      end
    endcase
  end

  // SUBSTITUTION
  logic [7:0] row [17];
  logic [7:0] column [17];

  always_comb begin
    for (int i = 1; i <= 8; i++) begin
      row[i]    = row_missing ? 8'd128 : source_row[i];
      column[i] = column_missing ? 8'd128 : source_column[i];
    end
    for (int i = 9; i <= 16; i++) begin
      row[i]    = (above_right_missing | row_missing) ? row[8] : source_row[i];
      column[i] = (below_left_missing | column_missing) ? column[8] : source_column[i];
    end
    if (!corner_missing) begin
      row[0] = source_row[0];
    end else if (!row_missing) begin
      row[0] = row[1];
    end else if (!column_missing) begin
      row[0] = column[1];
    end else begin
      row[0] = 8'd128;
    end
    column[0] = row[0];
  end

  // LINE REGISTERS
  // Each mode lays out its raw neighbours so that a row reads fixed positions and the next row is
  // one shift away, towards index 0. The [1,2,1] filter runs on the way out, in the generator, on
  // the window of three around the sample. An end neighbour is repeated once so that the same
  // window gives (r[15] + 3 r[16] + 2) >> 2, and (r[7] + 3 r[8] + 2) >> 2 for chroma DC.
  logic [2:0] setup_mode;
  logic [2:0] luma_mode;
  logic [7:0] load_row [17];
  logic [7:0] load_column [17];
  logic [7:0] line_row [17];
  logic [7:0] line_column [17];

  assign luma_mode = luma_modes[3*setup_block[1:0] +: 3];

  always_comb begin
    if (is_chroma) begin
      case (chroma_mode)
        2'd0:    setup_mode = GEN_DC;
        2'd1:    setup_mode = GEN_HORIZONTAL;
        2'd2:    setup_mode = GEN_VERTICAL;
        default: setup_mode = GEN_PLANE;
      endcase
    end else begin
      case (luma_mode)
        3'd0:    setup_mode = GEN_VERTICAL;
        3'd1:    setup_mode = GEN_HORIZONTAL;
        3'd3:    setup_mode = GEN_DOWN_LEFT;
        3'd4:    setup_mode = GEN_DOWN_RIGHT;
        default: setup_mode = GEN_DC;
      endcase
    end
  end

  always_comb begin
    for (int j = 0; j < 17; j++) begin
      load_row[j]    = row[j];
      load_column[j] = column[j];
    end
    if (is_chroma) begin
      load_row[9]    = row[8];
      load_column[9] = column[8];
    end
    case (setup_mode)
      GEN_DOWN_LEFT: begin
        for (int j = 0; j < 16; j++) begin
          load_row[j]    = row[j + 1];
          load_column[j] = column[j + 1];
        end
        load_row[16]    = row[16];
        load_column[16] = column[16];
      end
      GEN_DOWN_RIGHT: begin
        // r[8] .. r[1], r[0], c[1] .. c[8]
        for (int j = 0; j <= 8; j++) begin
          load_row[j] = row[8 - j];
        end
        for (int j = 9; j < 17; j++) begin
          load_row[j] = column[j - 8];
        end
      end
      default: begin
      end
    endcase
  end

  // PLANE SETUP
  logic               plane_stage_2;
  logic               plane_stage_3;
  logic signed [12:0] plane_h;
  logic signed [12:0] plane_v;
  logic [8:0]         plane_corner_sum;   // r[8] + c[8]
  logic signed [11:0] plane_b;
  logic signed [11:0] plane_c;
  logic signed [15:0] plane_base;
  logic signed [13:0] plane_step;
  logic signed [12:0] gradient_h;
  logic signed [12:0] gradient_v;
  logic signed [18:0] scaled_h;
  logic signed [18:0] scaled_v;

  // H = (r5 - r3) + 2 (r6 - r2) + 3 (r7 - r1) + 4 (r8 - r0), V alike on the column
  always_comb begin
    logic signed [12:0] row_step [4];
    logic signed [12:0] column_step [4];
    for (int i = 0; i < 4; i++) begin
      row_step[i]    = 13'(signed'({1'b0, row[5 + i]})) - 13'(signed'({1'b0, row[3 - i]}));
      column_step[i] = 13'(signed'({1'b0, column[5 + i]})) - 13'(signed'({1'b0, column[3 - i]}));
    end
    gradient_h = row_step[0] + (row_step[1] <<< 1) + (row_step[2] <<< 1) + row_step[2]
               + (row_step[3] <<< 2);
    gradient_v = column_step[0] + (column_step[1] <<< 1) + (column_step[2] <<< 1) + column_step[2]
               + (column_step[3] <<< 2);
  end

  // 34 H + 32, then >> 6
  assign scaled_h = (19'(plane_h) <<< 5) + (19'(plane_h) <<< 1) + 19'sd32;
  assign scaled_v = (19'(plane_v) <<< 5) + (19'(plane_v) <<< 1) + 19'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_stage_2 <= 1'b0;
      plane_stage_3 <= 1'b0;
    end else begin
      plane_stage_2 <= setup_go & (setup_mode == GEN_PLANE);
      plane_stage_3 <= plane_stage_2;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_go) begin
      plane_h          <= gradient_h;
      plane_v          <= gradient_v;
      plane_corner_sum <= 9'(row[8]) + 9'(column[8]);
    end
    if (plane_stage_2) begin
      plane_b <= 12'(scaled_h >>> 6);
      plane_c <= 12'(scaled_v >>> 6);
    end
  end

  // ROW GENERATOR
  logic        gen_active;
  logic [2:0]  gen_mode;
  logic [2:0]  gen_row;
  logic        gen_half;
  logic        gen_fire;
  logic        gen_row_end;
  logic        gen_last;
  logic        shift_row;
  logic        shift_column;
  logic [8*P-1:0] gen_data;

  assign gen_fire     = gen_active & (~apred_valid | apred_ready);
  assign gen_row_end  = gen_fire & ((P == 8) | gen_half);
  assign gen_last     = gen_row_end & (gen_row == 3'd7);
  assign shift_row    = gen_mode == GEN_DOWN_LEFT || gen_mode == GEN_DOWN_RIGHT;
  assign shift_column = gen_mode == GEN_HORIZONTAL || gen_mode == GEN_DC || gen_mode == GEN_DOWN_LEFT;

  // A setup waits for the generator, so the line registers of a block are never overwritten early.
  assign setup_go = mb_active & mb_intra & ~gen_active & ~plane_stage_2 & ~plane_stage_3
                  & (setup_block != 3'd6)
                  & ((setup_block == 3'd0) ? luma_ready :
                     is_chroma             ? chroma_ready :
                                             (capture_parity == mb_parity) & (capture_done >= setup_block));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active  <= 1'b0;
      gen_mode    <= GEN_VERTICAL;
      gen_row     <= 3'd0;
      gen_half    <= 1'b0;
      apred_valid <= 1'b0;
    end else begin
      if (setup_go) begin
        gen_mode <= setup_mode;
      end
      if ((setup_go && setup_mode != GEN_PLANE) || plane_stage_3) begin
        gen_active <= 1'b1;
      end else if (gen_last) begin
        gen_active <= 1'b0;
      end
      if (P == 4 && gen_fire) begin
        gen_half <= ~gen_half;
      end
      if (gen_row_end) begin
        gen_row <= gen_row + 3'd1;
      end
      if (gen_fire) begin
        apred_valid <= 1'b1;
      end else if (apred_ready) begin
        apred_valid <= 1'b0;
      end
    end
  end

  // line_row, then line_column, each behind its own gate
  for (genvar region = 0; region < 2; region++) begin : g_line
    logic       line_clk;
    logic [7:0] value [17];

    mbrec_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (setup_go | (gen_row_end & ((region == 0) ? shift_row : shift_column))),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      for (int j = 0; j < 17; j++) begin
        if (setup_go) begin
          value[j] <= (region == 0) ? load_row[j] : load_column[j];
        end else if (j < 16) begin
          value[j] <= value[j + 1];
        end
      end
    end

    if (region == 0) begin : g_row
      assign line_row = value;
    end else begin : g_column
      assign line_column = value;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_stage_3) begin
      plane_base <= signed'({3'd0, plane_corner_sum, 4'd0}) + 16'sd16
                    - (16'(plane_b) <<< 1) - 16'(plane_b) - (16'(plane_c) <<< 1) - 16'(plane_c);
      plane_step <= (P == 4) ? 14'(plane_c) - (14'(plane_b) <<< 2) : 14'(plane_c);
    end else if (gen_fire && gen_mode == GEN_PLANE) begin
      if (P == 4 && !gen_half) begin
        plane_base <= plane_base + (16'(plane_b) <<< 2);
      end else begin
        plane_base <= plane_base + 16'(plane_step);
      end
    end
  end

  // The broadcast column window serves horizontal (centre) and DC (filtered).
  logic [7:0] broadcast_filtered;

  assign broadcast_filtered = 8'((10'(line_column[0]) + {1'b0, line_column[1], 1'b0}
                                 + 10'(line_column[2]) + 10'd2) >> 2);

  for (genvar s = 0; s < P; s++) begin : g_sample
    localparam int X_LEFT = s;
    logic [4:0]         x;
    logic [4:0]         reverse;
    logic [7:0]         row_window [3];
    logic [7:0]         row_filtered;
    logic [7:0]         column_filtered;
    logic [7:0]         second;
    logic [7:0]         average;
    logic signed [15:0] plane_value;
    logic signed [10:0] plane_shifted;

    assign x       = (P == 4 && gen_half) ? 5'(X_LEFT + 4) : 5'(X_LEFT);
    assign reverse = 5'd7 - x;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        row_window[k] = (gen_mode == GEN_DOWN_RIGHT) ? line_row[reverse + 5'(k)]
                                                     : line_row[x + 5'(k)];
      end
    end

    assign row_filtered    = 8'((10'(row_window[0]) + {1'b0, row_window[1], 1'b0}
                                 + 10'(row_window[2]) + 10'd2) >> 2);
    assign column_filtered = 8'((10'(line_column[x]) + {1'b0, line_column[x + 5'd1], 1'b0}
                                 + 10'(line_column[x + 5'd2]) + 10'd2) >> 2);
    assign second          = (gen_mode == GEN_DOWN_LEFT) ? column_filtered : broadcast_filtered;
    assign average         = 8'((9'(row_filtered) + 9'(second) + 9'd1) >> 1);
    assign plane_value     = plane_base + 16'(plane_b) * 16'(X_LEFT);
    assign plane_shifted   = 11'(plane_value >>> 5);

    always_comb begin
      case (gen_mode)
        GEN_VERTICAL:   gen_data[8*s +: 8] = row_window[1];
        GEN_HORIZONTAL: gen_data[8*s +: 8] = line_column[1];
        GEN_DOWN_RIGHT: gen_data[8*s +: 8] = row_filtered;
        GEN_PLANE:      gen_data[8*s +: 8] = (plane_shifted < 11'sd0)   ? 8'd0 :
                                             (plane_shifted > 11'sd255) ? 8'd255 :
                                                                          plane_shifted[7:0];
        default:        gen_data[8*s +: 8] = average;
      endcase
    end
  end

  // PREDICTION OUTPUT
  logic out_clk;

  mbrec_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (gen_fire),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    apred_data <= gen_data;
  end

  // CHECKS
  // The intra turnaround: when the last beat of block k is on rrow, the first beat of block k + 1
  // is valid within five cycles. A macroblock's command is held before its first reconstructed
  // beat, and its luma words are read before its own bottom row overwrites them.
  logic       turnaround_open;
  logic [2:0] turnaround_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turnaround_open   <= 1'b0;
      turnaround_cycles <= 3'd0;
    end else begin
      if (block_end && capture_intra && rrow_block != 3'd5 && !apred_valid) begin
        turnaround_open   <= 1'b1;
        turnaround_cycles <= 3'd1;
      end else if (apred_valid) begin
        turnaround_open <= 1'b0;
      end else if (turnaround_open) begin
        turnaround_cycles <= turnaround_cycles + 3'd1;
      end

      assert (!(turnaround_open && turnaround_cycles == 3'd5 && !apred_valid));
      assert (!mb_start || (mb_active && !mb_taken));
      assert (!(bank_write && rrow_block == 3'd2 && capture_parity == mb_parity
                && read_step < 3'd3));
    end
  end

endmodule
