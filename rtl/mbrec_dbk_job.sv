// Decodes one deblocking job into its reads, filter setting and destinations.
module mbrec_dbk_job (
  // JOB
  input  logic        phase_recon,
  input  logic        phase_inner_v,
  input  logic        phase_horizontal,
  input  logic        phase_flush,
  input  logic        phase_release,
  input  logic [8:0]  index,
  input  logic [2:0]  op_index,

  // MACROBLOCK CONTEXT
  input  logic        prev_valid,
  input  logic [6:0]  cur_x,
  input  logic [6:0]  cur_y,
  input  logic [6:0]  prev_x,
  input  logic [6:0]  prev_y,
  input  logic [2:0]  cur_cb_slot,
  input  logic [2:0]  prev_cb_slot,
  input  logic [15:0] bs,

  // READS
  output logic        op_line,       // 1: line bank, 0: working buffer
  output logic        op_r5,         // chroma row 5 from the window macros
  output logic        op_last,
  output logic [2:0]  op_slot,       // operand register
  output logic [5:0]  op_work_addr,
  output logic [2:0]  op_line_sel,
  output logic [7:0]  op_line_addr,
  output logic        uses_rec,      // reconstructed word into operand 3 with the last read
  output logic        direct,        // reconstructed word straight into the buffer
  output logic [5:0]  direct_addr,

  // FILTER
  output logic        vertical,
  output logic        luma,
  output logic [1:0]  bs_a,          // vertical: lane 0; horizontal: columns 0 to 3
  output logic [1:0]  bs_b,          // vertical: lane 1; horizontal: columns 4 to 7
  output logic        thr_left,
  output logic        thr_top,
  output logic        r5_cr,

  // DESTINATIONS
  output logic [3:0]  work_write,    // results 1 to 4
  output logic [5:0]  work_addr1,
  output logic [5:0]  work_addr2,
  output logic [5:0]  work_addr3,
  output logic [5:0]  work_addr4,
  output logic        line_write,    // result 1 to address a, result 2 to address b
  output logic [2:0]  line_sel,
  output logic [7:0]  line_addr_a,
  output logic [7:0]  line_addr_b,
  output logic        out_pair,
  output logic        out_hold_luma,
  output logic        out_top_luma,
  output logic        out_hold_chroma,
  output logic        out_top_chroma,
  output logic [23:0] out_addr_a,    // kind, y and x of pix_addr
  output logic [23:0] out_addr_b,
  output logic        r5_write,
  output logic [6:0]  r5_col,
  output logic [1:0]  beats,
  output logic [2:0]  drain
);

  // LINE BANK SELECTS, shared with mbrec_dbk
  localparam logic [2:0] LINE_Y13 = 3'd0;
  localparam logic [2:0] LINE_Y14 = 3'd1;
  localparam logic [2:0] LINE_Y15 = 3'd2;
  localparam logic [2:0] LINE_C6  = 3'd3;
  localparam logic [2:0] LINE_C7  = 3'd4;

  localparam logic [2:0] SLOT_CR = 3'd6;

  // INDEX FIELDS
  logic [2:0] block;
  logic [2:0] row;
  logic [3:0] luma_row;      // 0 to 15 within the macroblock
  logic [2:0] left_slot;     // luma block holding columns 0 to 7 of luma_row
  logic [2:0] right_slot;
  logic [2:0] job;
  logic [6:0] column;
  logic [1:0] kind;

  assign block      = index[5:3];
  assign row        = index[2:0];
  assign luma_row   = phase_recon ? {block[1], row} : index[3:0];
  assign left_slot  = {1'b0, luma_row[3], 1'b0};
  assign right_slot = {1'b0, luma_row[3], 1'b1};
  assign job        = index[2:0];
  assign column     = index[8:2];
  assign kind       = index[1:0];

  // EDGE STRENGTHS
  logic       left_edge;
  logic [1:0] bs_left_luma;
  logic [1:0] bs_left_chroma;
  logic [1:0] bs_inner_v;

  assign left_edge      = cur_x != 7'd0;
  assign bs_left_luma   = left_edge ? (luma_row[3] ? bs[3:2] : bs[1:0]) : 2'd0;
  assign bs_left_chroma = left_edge ? (row[2] ? bs[3:2] : bs[1:0]) : 2'd0;
  assign bs_inner_v     = luma_row[3] ? bs[7:6] : bs[5:4];

  // OUTPUT ADDRESSES
  logic [10:0] prev_luma_y;
  logic [10:0] prev_chroma_y;
  logic [10:0] above_luma_y;
  logic [10:0] above_chroma_y;
  logic [10:0] release_luma_y;
  logic [10:0] release_chroma_y;

  assign prev_luma_y      = {prev_y, luma_row};
  assign prev_chroma_y    = {1'b0, prev_y, row};
  assign above_luma_y     = {cur_y, 4'd0} - 11'd2;
  assign above_chroma_y   = {1'b0, cur_y, 3'd0} - 11'd1;
  assign release_luma_y   = {cur_y, 3'b111, kind[0]};
  assign release_chroma_y = {1'b0, cur_y, 3'd7};

  // LINE ROWS
  logic [2:0] luma_line;
  logic       luma_line_row;
  logic       chroma_line_row;

  assign luma_line       = (luma_row == 4'd13) ? LINE_Y13 : ((luma_row == 4'd14) ? LINE_Y14 : LINE_Y15);
  assign luma_line_row   = luma_row >= 4'd13;
  assign chroma_line_row = row >= 3'd6;

  always_comb begin
    op_line         = 1'b0;
    op_r5           = 1'b0;
    op_last         = 1'b0;
    op_slot         = 3'd0;
    op_work_addr    = 6'd0;
    op_line_sel     = LINE_Y13;
    op_line_addr    = 8'd0;
    uses_rec        = 1'b0;
    direct          = 1'b0;
    direct_addr     = 6'd0;
    vertical        = 1'b1;
    luma            = 1'b1;
    bs_a            = 2'd0;
    bs_b            = 2'd0;
    thr_left        = 1'b0;
    thr_top         = 1'b0;
    r5_cr           = 1'b0;
    work_write      = 4'd0;
    work_addr1      = 6'd0;
    work_addr2      = 6'd0;
    work_addr3      = 6'd0;
    work_addr4      = 6'd0;
    line_write      = 1'b0;
    line_sel        = LINE_Y13;
    line_addr_a     = 8'd0;
    line_addr_b     = 8'd0;
    out_pair        = 1'b0;
    out_hold_luma   = 1'b0;
    out_top_luma    = 1'b0;
    out_hold_chroma = 1'b0;
    out_top_chroma  = 1'b0;
    out_addr_a      = 24'd0;
    out_addr_b      = 24'd0;
    r5_write        = 1'b0;
    r5_col          = prev_x;
    beats           = 2'd0;
    drain           = 3'd1;

    // RECONSTRUCTION PHASE
    // Blocks 0 and 2 carry the left luma edge, block 5 the left chroma edges of
    // both components. The other blocks, and every block of a picture's first
    // macroblock, go straight into the buffer.
    if (phase_recon) begin
      if (prev_valid && (block == 3'd0 || block == 3'd2)) begin
        op_slot      = (op_index == 3'd0) ? 3'd1 : 3'd2;
        op_work_addr = (op_index == 3'd0) ? {left_slot, row} : {right_slot, row};
        op_last      = op_index == 3'd1;
        uses_rec     = 1'b1;
        bs_a         = bs_left_luma;
        thr_left     = 1'b1;
        work_write   = 4'b0100;
        work_addr3   = {left_slot, row};
      end else if (prev_valid && block == 3'd5) begin
        op_slot      = (op_index == 3'd0) ? 3'd1 : ((op_index == 3'd1) ? 3'd2 : 3'd4);
        op_work_addr = (op_index == 3'd0) ? {prev_cb_slot, row} : ((op_index == 3'd1) ? {SLOT_CR, row} : {cur_cb_slot, row});
        op_last      = op_index == 3'd2;
        uses_rec     = 1'b1;
        luma         = 1'b0;
        bs_a         = bs_left_chroma;
        bs_b         = bs_left_chroma;
        thr_left     = 1'b1;
        work_write   = 4'b1100;
        work_addr3   = {SLOT_CR, row};
        work_addr4   = {cur_cb_slot, row};
        r5_write     = row == 3'd5;
      end else begin
        direct = 1'b1;
        if (block == 3'd4) begin
          direct_addr = {cur_cb_slot, row};
        end else if (block == 3'd5) begin
          direct_addr = {SLOT_CR, row};
        end else begin
          direct_addr = {block, row};
        end
      end
    end

    // LEFT NEIGHBOUR ROWS
    // The reconstruction phase and the picture-end flush both send the rows of
    // the previous macroblock to the output and the line bank.
    if ((phase_recon && prev_valid && (block == 3'd0 || block == 3'd2)) || (phase_flush && !index[4])) begin
      out_pair    = luma_row <= 4'd13;
      out_addr_a  = {2'd0, prev_luma_y, prev_x, 4'd0};
      line_write  = luma_line_row;
      line_sel    = luma_line;
      line_addr_a = {prev_x, 1'b0};
      line_addr_b = {prev_x, 1'b1};
    end
    if ((phase_recon && prev_valid && block == 3'd5) || (phase_flush && index[4])) begin
      out_pair    = row <= 3'd6;
      out_addr_a  = {2'd1, prev_chroma_y, 1'b0, prev_x, 3'd0};
      line_write  = chroma_line_row;
      line_sel    = row[0] ? LINE_C7 : LINE_C6;
      line_addr_a = {1'b0, prev_x};
      line_addr_b = {1'b1, prev_x};
    end

    // PICTURE-END FLUSH
    if (phase_flush) begin
      op_last = op_index == 3'd1;
      op_slot = (op_index == 3'd0) ? 3'd1 : 3'd2;
      if (!index[4]) begin
        op_work_addr = (op_index == 3'd0) ? {left_slot, row} : {right_slot, row};
      end else begin
        op_work_addr = (op_index == 3'd0) ? {prev_cb_slot, row} : {SLOT_CR, row};
        luma         = 1'b0;
      end
    end

    // INNER VERTICAL EDGE
    if (phase_inner_v) begin
      op_slot      = (op_index == 3'd0) ? 3'd2 : 3'd3;
      op_work_addr = (op_index == 3'd0) ? {left_slot, luma_row[2:0]} : {right_slot, luma_row[2:0]};
      op_last      = op_index == 3'd1;
      bs_a         = bs_inner_v;
      work_write   = 4'b0110;
      work_addr2   = {left_slot, luma_row[2:0]};
      work_addr3   = {right_slot, luma_row[2:0]};
    end

    // HORIZONTAL EDGES
    // Jobs 0 and 1 are the top luma edge for columns 0 to 7 and 8 to 15, jobs 2
    // and 3 the inner luma edge, jobs 4 and 5 the top chroma edge of Cb and Cr.
    // Each reads six words and filters eight columns. The halves of a luma row,
    // and Cb with Cr, are paired for output through the hold registers. A
    // chroma job takes its row 5 word from the window macros first.
    if (phase_horizontal) begin
      vertical = 1'b0;
      op_last  = op_index == 3'd5;
      op_slot  = op_index;
      case (job)
        3'd0, 3'd1: begin
          op_line      = op_index <= 3'd2;
          op_line_sel  = op_index[1:0] == 2'd0 ? LINE_Y13 : (op_index[1:0] == 2'd1 ? LINE_Y14 : LINE_Y15);
          op_line_addr = {cur_x, job[0]};
          op_work_addr = {2'b00, job[0], op_index - 3'd3};
          bs_a         = job[0] ? bs[11:10] : bs[9:8];
          bs_b         = job[0] ? bs[11:10] : bs[9:8];
          thr_top      = 1'b1;
          work_write   = 4'b1100;
          work_addr3   = {2'b00, job[0], 3'd0};
          work_addr4   = {2'b00, job[0], 3'd1};
          out_hold_luma = !job[0];
          out_top_luma  = job[0];
          out_addr_a    = {2'd0, above_luma_y, cur_x, 4'd0};
          out_addr_b    = {2'd0, above_luma_y + 11'd1, cur_x, 4'd0};
          beats         = job[0] ? 2'd2 : 2'd0;
          drain         = 3'd2;
        end
        3'd2, 3'd3: begin
          op_work_addr = (op_index <= 3'd2) ? {2'b00, job[0], op_index + 3'd5} : {2'b01, job[0], op_index - 3'd3};
          bs_a         = job[0] ? bs[15:14] : bs[13:12];
          bs_b         = job[0] ? bs[15:14] : bs[13:12];
          work_write   = 4'b1111;
          work_addr1   = {2'b00, job[0], 3'd6};
          work_addr2   = {2'b00, job[0], 3'd7};
          work_addr3   = {2'b01, job[0], 3'd0};
          work_addr4   = {2'b01, job[0], 3'd1};
          drain        = 3'd4;
        end
        default: begin
          op_r5        = op_index == 3'd0;
          op_line      = op_index == 3'd1 || op_index == 3'd2;
          op_line_sel  = op_index[0] ? LINE_C6 : LINE_C7;
          op_line_addr = {job[0], cur_x};
          op_work_addr = {job[0] ? SLOT_CR : cur_cb_slot, op_index - 3'd3};
          luma         = 1'b0;
          bs_a         = bs[9:8];
          bs_b         = bs[11:10];
          thr_top      = 1'b1;
          r5_cr        = job[0];
          work_write   = 4'b0100;
          work_addr3   = {job[0] ? SLOT_CR : cur_cb_slot, 3'd0};
          out_hold_chroma = !job[0];
          out_top_chroma  = job[0];
          out_addr_a      = {2'd1, above_chroma_y, 1'b0, cur_x, 3'd0};
          beats           = job[0] ? 2'd1 : 2'd0;
        end
      endcase
    end

    // PICTURE-END RELEASE
    // Kinds 0 and 1 are luma rows 14 and 15, kind 2 chroma row 7, of the last
    // macroblock row.
    if (phase_release) begin
      op_line      = 1'b1;
      op_slot      = (op_index == 3'd0) ? 3'd1 : 3'd2;
      op_last      = op_index == 3'd1;
      out_pair     = 1'b1;
      if (kind == 2'd2) begin
        luma         = 1'b0;
        op_line_sel  = LINE_C7;
        op_line_addr = {op_index[0], column};
        out_addr_a   = {2'd1, release_chroma_y, 1'b0, column, 3'd0};
      end else begin
        op_line_sel  = kind[0] ? LINE_Y15 : LINE_Y14;
        op_line_addr = {column, op_index[0]};
        out_addr_a   = {2'd0, release_luma_y, column, 4'd0};
      end
    end

    // RESOURCES
    if (out_pair) begin
      beats = 2'd1;
    end
    if (line_write || work_write == 4'b0110 || work_write == 4'b1100) begin
      drain = 3'd2;
    end
    if (work_write == 4'b1111) begin
      drain = 3'd4;
    end
    if (!phase_recon) begin
      r5_write = 1'b0;
    end
  end

endmodule
