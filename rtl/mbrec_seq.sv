// Parameter decoding, macroblock commands, picture hold and status.
module mbrec_seq
  import mbrec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PARAMETERS IN
  input  logic        param_valid,
  output logic        param_ready,
  input  logic [31:0] param_data,

  // COMMANDS
  output logic        fcmd_valid,
  input  logic        fcmd_ready,
  output fetch_cmd_t  fcmd,
  output logic        rcmd_valid,
  input  logic        rcmd_ready,
  output mb_cmd_t     rcmd,
  output logic        icmd_valid,
  input  logic        icmd_ready,
  output mb_cmd_t     icmd,
  output logic        dcmd_valid,
  input  logic        dcmd_ready,
  output mb_cmd_t     dcmd,

  // PICTURE
  output logic        pic_start,
  output logic [17:0] pic_beats,
  input  logic        pic_done,

  // CONFIGURATION AND STATUS
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic        cfg_deblock_off,
  input  logic [7:0]  cfg_pix_base,
  output logic        stat_busy,
  output logic        stat_param_error,
  output logic [7:0]  stat_pic_count
);

  typedef enum logic [1:0] {
    EXPECT_PIC,
    EXPECT_MB,
    EXPECT_EDGE,
    EXPECT_MV
  } expect_t;

  // INPUT REGISTER
  // The port lands in one register and ready is registered, so a word is
  // taken at most every other cycle. That is ten words a macroblock at most.
  logic [31:0] param_data_q;
  logic        param_full;
  logic        param_ready_q;
  logic        port_take;

  assign param_ready = param_ready_q;
  assign port_take   = param_valid && param_ready_q;

  // DECODE STATE
  expect_t     expect_type;
  logic [6:0]  pic_w;
  logic [6:0]  pic_h;
  logic [6:0]  mb_x;
  logic [6:0]  mb_y;
  logic        pic_open;       // from the accepted PIC word to pic_done
  logic        pic_deblock_off;
  logic [7:0]  pic_pix_base;

  logic [1:0]  mb_type;
  logic [5:0]  mb_qp;
  logic [1:0]  mb_chroma_mode;
  logic [11:0] mb_modes;
  logic [15:0] mb_bs;
  logic [5:0]  mb_qp_left;
  logic [5:0]  mb_qp_above;
  logic [7:0]  mv_pending;     // [2 partition + list]
  logic [7:0]  mv_present;

  // WORD FIELDS
  logic [3:0]  word_type;
  logic [6:0]  word_width;
  logic [6:0]  word_height;
  logic [1:0]  word_mb_type;
  logic [11:0] word_modes;
  logic [15:0] word_bs;
  logic [7:0]  word_mv_need;
  logic [7:0]  mv_slot;        // lowest pending vector

  assign word_type    = param_data_q[31:28];
  assign word_width   = (param_data_q[27:21] == 7'd0) ? 7'd1 : ((param_data_q[27:21] > 7'd120) ? 7'd120 : param_data_q[27:21]);
  assign word_height  = (param_data_q[20:14] == 7'd0) ? 7'd1 : ((param_data_q[20:14] > 7'd68) ? 7'd68 : param_data_q[20:14]);
  assign word_mb_type = (param_data_q[27:26] == 2'd3) ? MB_INTRA : param_data_q[27:26];
  assign mv_slot      = mv_pending & (~mv_pending + 8'd1);

  // Luma modes 5 to 7 are taken as DC, a direction of 0 as list 0 alone, and
  // a boundary strength of 3 as 2.
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      if (word_mb_type == MB_INTRA) begin
        word_modes[3*block +: 3] = (param_data_q[6+3*block +: 3] > 3'd4) ? 3'd2 : param_data_q[6+3*block +: 3];
      end else begin
        word_modes[3*block +: 3] = 3'd0;
      end
    end
    if (word_mb_type == MB_INTER16) begin
      word_modes[1:0] = (param_data_q[7:6] == 2'd0) ? DIR_L0 : param_data_q[7:6];
      word_modes[7:2] = 6'd0;
    end
    if (word_mb_type == MB_INTER8) begin
      for (int part = 0; part < 4; part++) begin
        word_modes[2*part +: 2] = (param_data_q[6+2*part +: 2] == 2'd0) ? DIR_L0 : param_data_q[6+2*part +: 2];
      end
    end
  end

  always_comb begin
    for (int segment = 0; segment < 8; segment++) begin
      word_bs[2*segment +: 2] = (param_data_q[12+2*segment +: 2] == 2'd3) ? 2'd2 : param_data_q[12+2*segment +: 2];
    end
  end

  always_comb begin
    word_mv_need = 8'd0;
    if (mb_type == MB_INTER16) begin
      word_mv_need[1:0] = mb_modes[1:0];
    end
    if (mb_type == MB_INTER8) begin
      word_mv_need = mb_modes[7:0];
    end
  end

  // MACROBLOCK COMPLETION
  logic is_pic;
  logic is_mb;
  logic is_edge;
  logic is_mv;
  logic completes;
  logic push_ok;
  logic consume;
  logic push;
  logic last_mb;
  logic type_error;

  assign is_pic     = expect_type == EXPECT_PIC;
  assign is_mb      = expect_type == EXPECT_MB;
  assign is_edge    = expect_type == EXPECT_EDGE;
  assign is_mv      = expect_type == EXPECT_MV;
  assign completes  = (is_edge && word_mv_need == 8'd0) || (is_mv && (mv_pending & ~mv_slot) == 8'd0);
  // Vectors go straight into the fetch command, so one waits while the
  // previous command has not been taken.
  assign consume    = param_full && (!completes || push_ok) && !(is_mv && fcmd_valid);
  assign push       = consume && completes;
  assign last_mb    = (mb_x == pic_w - 7'd1) && (mb_y == pic_h - 7'd1);
  assign type_error = param_full && consume && (word_type != (is_pic ? WORD_PIC : (is_mb ? WORD_MB : (is_edge ? WORD_EDGE : WORD_MV))));

  expect_t expect_next;

  always_comb begin
    expect_next = expect_type;
    if (consume) begin
      case (expect_type)
        EXPECT_PIC:  expect_next = EXPECT_MB;
        EXPECT_MB:   expect_next = EXPECT_EDGE;
        default:     expect_next = completes ? (last_mb ? EXPECT_PIC : EXPECT_MB) : EXPECT_MV;
      endcase
    end
  end

  // PORT
  // A PIC word is let in only once the previous picture has left the pixel
  // port and the configuration copy enables a new one.
  logic       full_next;
  logic       pic_ok_next;
  logic       pic_take;
  logic       offer_deblock_off;
  logic [7:0] offer_pix_base;

  assign full_next   = (param_full && !consume) || port_take;
  assign pic_ok_next = !(pic_open && !pic_done) && cfg_valid && cfg_enable;
  assign pic_take    = port_take && is_pic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_ready_q <= 1'b0;
      param_full    <= 1'b0;
    end else begin
      param_ready_q <= !full_next && (expect_next != EXPECT_PIC || pic_ok_next);
      param_full    <= full_next;
    end
  end

  // The copy can change at the edge between the ready decision and the
  // transfer, so a picture takes the fields registered with that decision.
  always_ff @(posedge clk) begin
    offer_deblock_off <= cfg_deblock_off;
    offer_pix_base    <= cfg_pix_base;
  end

  // Captured straight from the port, so its clock stays ungated.
  always_ff @(posedge clk) begin
    if (port_take) begin
      param_data_q <= param_data;
    end
  end

  // DECODE
  logic load_pic;
  logic load_mb;
  logic load_edge;
  logic load_mv;

  assign load_pic  = consume && is_pic;
  assign load_mb   = consume && is_mb;
  assign load_edge = consume && is_edge;
  assign load_mv   = consume && is_mv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_type      <= EXPECT_PIC;
      mb_x             <= 7'd0;
      mb_y             <= 7'd0;
      pic_open         <= 1'b0;
      pic_deblock_off  <= 1'b0;
      mb_type          <= MB_INTRA;
      mv_present       <= 8'd0;
      stat_param_error <= 1'b0;
    end else begin
      expect_type <= expect_next;

      if (pic_take) begin
        pic_open        <= 1'b1;
        pic_deblock_off <= offer_deblock_off;
      end else if (pic_done) begin
        pic_open <= 1'b0;
      end
      if (type_error) begin
        stat_param_error <= 1'b1;
      end

      if (load_pic) begin
        mb_x <= 7'd0;
        mb_y <= 7'd0;
      end
      if (load_mb) begin
        mb_type <= word_mb_type;
      end
      if (load_edge) begin
        mv_present <= word_mv_need;
      end
      if (push) begin
        mb_x <= (mb_x == pic_w - 7'd1) ? 7'd0 : mb_x + 7'd1;
        mb_y <= (mb_x == pic_w - 7'd1) ? mb_y + 7'd1 : mb_y;
      end
    end
  end

  // Picture fields
  mbrec_gated_bank #(
    .WIDTH (8),
    .RESET (1'b1)
  ) u_base (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pic_take),
    .d       (offer_pix_base),
    .q       (pic_pix_base)
  );

  mbrec_gated_bank #(
    .WIDTH       (7),
    .RESET       (1'b1),
    .RESET_VALUE (7'd1)
  ) u_width (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_pic),
    .d       (word_width),
    .q       (pic_w)
  );

  mbrec_gated_bank #(
    .WIDTH       (7),
    .RESET       (1'b1),
    .RESET_VALUE (7'd1)
  ) u_height (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_pic),
    .d       (word_height),
    .q       (pic_h)
  );

  // Picture count
  mbrec_gated_bank #(
    .WIDTH (8),
    .RESET (1'b1)
  ) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pic_done),
    .d       (stat_pic_count + 8'd1),
    .q       (stat_pic_count)
  );

  // Pending vectors
  mbrec_gated_bank #(
    .WIDTH (8),
    .RESET (1'b1)
  ) u_pending (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_edge || load_mv),
    .d       (load_edge ? word_mv_need : mv_pending & ~mv_slot),
    .q       (mv_pending)
  );

  // Fields of the MB word
  localparam int MB_BITS = 20;

  logic [MB_BITS-1:0] mb_in;
  logic [MB_BITS-1:0] mb_value;

  assign mb_in                            = {param_data_q[25:20], param_data_q[19:18], word_modes};
  assign {mb_qp, mb_chroma_mode, mb_modes} = mb_value;

  mbrec_gated_bank #(
    .WIDTH (MB_BITS)
  ) u_mb (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_mb),
    .d       (mb_in),
    .q       (mb_value)
  );

  // Fields of the EDGE word
  localparam int EDGE_BITS = 28;

  logic [EDGE_BITS-1:0] edge_in;
  logic [EDGE_BITS-1:0] edge_value;

  assign edge_in                          = {word_bs, param_data_q[11:6], param_data_q[5:0]};
  assign {mb_bs, mb_qp_left, mb_qp_above} = edge_value;

  mbrec_gated_bank #(
    .WIDTH (EDGE_BITS)
  ) u_edge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_edge),
    .d       (edge_in),
    .q       (edge_value)
  );

  // PICTURE SIZE
  // 24 W H is formed by shift and add over the seven bits of the height,
  // well before the picture's first beat can reach the output.
  localparam int SIZE_BITS  = 28;
  localparam int BEATS_BITS = 18;

  logic [17:0]           size_step;      // 24 W shifted by the bit in hand
  logic [6:0]            size_bits;      // height bits still to add
  logic [2:0]            size_count;
  logic                  size_busy;
  logic [17:0]           step_next;
  logic [6:0]            bits_next;
  logic [2:0]            count_next;
  logic [SIZE_BITS-1:0]  size_in;
  logic [SIZE_BITS-1:0]  size_value;
  logic [BEATS_BITS-1:0] beats_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_busy <= 1'b0;
      pic_start <= 1'b0;
    end else begin
      pic_start <= 1'b0;
      if (load_pic) begin
        size_busy <= 1'b1;
      end else if (size_busy && size_count == 3'd6) begin
        size_busy <= 1'b0;
        pic_start <= 1'b1;
      end
    end
  end

  assign step_next  = load_pic ? {6'd0, word_width, 4'd0} + {7'd0, word_width, 3'd0} : {size_step[16:0], 1'b0};
  assign bits_next  = load_pic ? word_height : {1'b0, size_bits[6:1]};
  assign count_next = load_pic ? 3'd0 : size_count + 3'd1;
  assign beats_next = load_pic ? 18'd0 : pic_beats + size_step;

  assign size_in                            = {count_next, bits_next, step_next};
  assign {size_count, size_bits, size_step} = size_value;

  mbrec_gated_bank #(
    .WIDTH (SIZE_BITS),
    .RESET (1'b1)
  ) u_size (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_pic || size_busy),
    .d       (size_in),
    .q       (size_value)
  );

  mbrec_gated_bank #(
    .WIDTH (BEATS_BITS),
    .RESET (1'b1)
  ) u_beats (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_pic || (size_busy && size_bits[0])),
    .d       (beats_next),
    .q       (pic_beats)
  );

  assign stat_busy = pic_open;

  // COMMAND QUEUE
  // One queue of macroblock commands with a read pointer for each of
  // reconstruction, intra prediction and deblocking. An entry is free once
  // all three have taken it.
  localparam int QUEUE_DEPTH = 4;

  // An entry holds a command without its picture fields.
  typedef struct packed {
    logic [6:0]  mb_x;
    logic [6:0]  mb_y;
    logic        first_in_pic;
    logic        last_in_pic;
    logic [1:0]  mb_type;
    logic [5:0]  qp;
    logic [5:0]  qp_left;
    logic [5:0]  qp_above;
    logic [11:0] luma_modes;
    logic [1:0]  chroma_mode;
    logic [15:0] bs;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t     queue [QUEUE_DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] recon_ptr;
  logic [2:0] intra_ptr;
  logic [2:0] dbk_ptr;
  logic       queue_full;
  entry_t     new_entry;

  assign queue_full = ((write_ptr - recon_ptr) == 3'(QUEUE_DEPTH))
                   || ((write_ptr - intra_ptr) == 3'(QUEUE_DEPTH))
                   || ((write_ptr - dbk_ptr) == 3'(QUEUE_DEPTH));
  assign push_ok    = !queue_full && (mb_type == MB_INTRA || !fcmd_valid);

  always_comb begin
    new_entry.mb_x         = mb_x;
    new_entry.mb_y         = mb_y;
    new_entry.first_in_pic = (mb_x == 7'd0) && (mb_y == 7'd0);
    new_entry.last_in_pic  = last_mb;
    new_entry.mb_type      = mb_type;
    new_entry.qp           = mb_qp;
    new_entry.qp_left      = mb_qp_left;
    new_entry.qp_above     = mb_qp_above;
    new_entry.luma_modes   = mb_modes;
    new_entry.chroma_mode  = mb_chroma_mode;
    new_entry.bs           = is_edge ? word_bs : mb_bs;
    if (is_edge) begin
      new_entry.qp_left  = param_data_q[11:6];
      new_entry.qp_above = param_data_q[5:0];
    end
  end

  function automatic mb_cmd_t command(entry_t entry);
    mb_cmd_t result;
    result              = '0;
    result.mb_x         = entry.mb_x;
    result.mb_y         = entry.mb_y;
    result.first_in_pic = entry.first_in_pic;
    result.last_in_pic  = entry.last_in_pic;
    result.mb_type      = entry.mb_type;
    result.qp           = entry.qp;
    result.qp_left      = entry.qp_left;
    result.qp_above     = entry.qp_above;
    result.luma_modes   = entry.luma_modes;
    result.chroma_mode  = entry.chroma_mode;
    result.bs           = entry.bs;
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      recon_ptr <= 3'd0;
      intra_ptr <= 3'd0;
      dbk_ptr   <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (rcmd_valid && rcmd_ready) begin
        recon_ptr <= recon_ptr + 3'd1;
      end
      if (icmd_valid && icmd_ready) begin
        intra_ptr <= intra_ptr + 3'd1;
      end
      if (dcmd_valid && dcmd_ready) begin
        dbk_ptr <= dbk_ptr + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    mbrec_gated_bank #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (push && write_ptr[1:0] == 2'(entry)),
      .d       (new_entry),
      .q       (queue[entry])
    );
  end

  assign rcmd_valid = write_ptr != recon_ptr;
  assign icmd_valid = write_ptr != intra_ptr;
  assign dcmd_valid = write_ptr != dbk_ptr;
  // Picture fields are the same for every entry, because the next picture
  // starts only when every unit is through the last one, so they are not
  // queued.
  always_comb begin
    rcmd             = command(queue[recon_ptr[1:0]]);
    rcmd.pic_w       = pic_w;
    rcmd.deblock_off = pic_deblock_off;
    rcmd.pix_base    = pic_pix_base;
    icmd             = command(queue[intra_ptr[1:0]]);
    icmd.pic_w       = pic_w;
    icmd.deblock_off = pic_deblock_off;
    icmd.pix_base    = pic_pix_base;
    dcmd             = command(queue[dbk_ptr[1:0]]);
    dcmd.pic_w       = pic_w;
    dcmd.deblock_off = pic_deblock_off;
    dcmd.pix_base    = pic_pix_base;
  end

  // FETCH COMMAND
  localparam int HEADER_BITS = 23;
  localparam int VECTOR_BITS = $bits(mv_t);

  logic                   fetch_load;
  logic [HEADER_BITS-1:0] header_in;
  logic [HEADER_BITS-1:0] header_value;
  logic [7:0]             fetch_mv_valid;
  logic [VECTOR_BITS-1:0] vector_in;       // mvy, mvx
  mv_t                    fetch_mv [8];

  assign fetch_load = push && mb_type != MB_INTRA;
  assign header_in  = {mb_x, mb_y, mb_type == MB_INTER8, mb_modes[7:0]};
  assign vector_in  = {param_data_q[27:14], param_data_q[13:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fcmd_valid <= 1'b0;
    end else begin
      if (fetch_load) begin
        fcmd_valid <= 1'b1;
      end else if (fcmd_ready) begin
        fcmd_valid <= 1'b0;
      end
    end
  end

  // Position, partitioning and directions
  mbrec_gated_bank #(
    .WIDTH (HEADER_BITS)
  ) u_header (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fetch_load),
    .d       (header_in),
    .q       (header_value)
  );

  // The fetch unit does not read mv_valid, so synthesis removes these flops
  // and a gate would clock nothing.
  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_mv_valid <= mv_present;
    end
  end

  // Vectors, each MV word into the slot of the lowest pending vector
  for (genvar slot = 0; slot < 8; slot++) begin : g_vector
    mbrec_gated_bank #(
      .WIDTH (VECTOR_BITS)
    ) u_vector (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (load_mv && mv_slot[slot]),
      .d       (vector_in),
      .q       (fetch_mv[slot])
    );
  end

  always_comb begin
    {fcmd.mb_x, fcmd.mb_y, fcmd.part8x8, fcmd.dir} = header_value;
    fcmd.mv_valid                                  = fetch_mv_valid;
    for (int slot = 0; slot < 8; slot++) begin
      fcmd.mv[slot/2][slot%2] = fetch_mv[slot];
    end
  end

endmodule
