// Parameter decoding, macroblock commands, picture hold and status.
module mbrec_seq
  import mbrec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
  logic full_next;
  logic pic_ok_next;
  logic pic_take;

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

  always_ff @(posedge clk) begin
    if (port_take) begin
      param_data_q <= param_data;
    end
  end

  // DECODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_type      <= EXPECT_PIC;
      pic_w            <= 7'd1;
      pic_h            <= 7'd1;
      mb_x             <= 7'd0;
      mb_y             <= 7'd0;
      pic_open         <= 1'b0;
      pic_deblock_off  <= 1'b0;
      pic_pix_base     <= 8'd0;
      mb_type          <= MB_INTRA;
      mv_pending       <= 8'd0;
      mv_present       <= 8'd0;
      stat_param_error <= 1'b0;
      stat_pic_count   <= 8'd0;
    end else begin
      expect_type <= expect_next;

      if (pic_take) begin
        pic_open        <= 1'b1;
        pic_deblock_off <= cfg_deblock_off;
        pic_pix_base    <= cfg_pix_base;
      end else if (pic_done) begin
        pic_open <= 1'b0;
      end
      if (pic_done) begin
        stat_pic_count <= stat_pic_count + 8'd1;
      end
      if (type_error) begin
        stat_param_error <= 1'b1;
      end

      if (consume && is_pic) begin
        pic_w <= word_width;
        pic_h <= word_height;
        mb_x  <= 7'd0;
        mb_y  <= 7'd0;
      end
      if (consume && is_mb) begin
        mb_type <= word_mb_type;
      end
      if (consume && is_edge) begin
        mv_pending <= word_mv_need;
        mv_present <= word_mv_need;
      end
      if (consume && is_mv) begin
        mv_pending <= mv_pending & ~mv_slot;
      end
      if (push) begin
        mb_x <= (mb_x == pic_w - 7'd1) ? 7'd0 : mb_x + 7'd1;
        mb_y <= (mb_x == pic_w - 7'd1) ? mb_y + 7'd1 : mb_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_mb) begin
      mb_qp          <= param_data_q[25:20];
      mb_chroma_mode <= param_data_q[19:18];
      mb_modes       <= word_modes;
    end
    if (consume && is_edge) begin
      mb_bs       <= word_bs;
      mb_qp_left  <= param_data_q[11:6];
      mb_qp_above <= param_data_q[5:0];
    end
  end

  // PICTURE SIZE
  // 24 W H is formed by shift and add over the seven bits of the height,
  // well before the picture's first beat can reach the output.
  logic [17:0] size_step;      // 24 W shifted by the bit in hand
  logic [6:0]  size_bits;      // height bits still to add
  logic [2:0]  size_count;
  logic        size_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_step  <= 18'd0;
      size_bits  <= 7'd0;
      size_count <= 3'd0;
      size_busy  <= 1'b0;
      pic_start  <= 1'b0;
      pic_beats  <= 18'd0;
    end else begin
      pic_start <= 1'b0;
      if (consume && is_pic) begin
        size_step  <= {6'd0, word_width, 4'd0} + {7'd0, word_width, 3'd0};
        size_bits  <= word_height;
        size_count <= 3'd0;
        size_busy  <= 1'b1;
        pic_beats  <= 18'd0;
      end else if (size_busy) begin
        if (size_bits[0]) begin
          pic_beats <= pic_beats + size_step;
        end
        size_step  <= {size_step[16:0], 1'b0};
        size_bits  <= {1'b0, size_bits[6:1]};
        size_count <= size_count + 3'd1;
        if (size_count == 3'd6) begin
          size_busy <= 1'b0;
          pic_start <= 1'b1;
        end
      end
    end
  end

  assign stat_busy = pic_open;

  // COMMAND QUEUE
  // One queue of macroblock commands with a read pointer for each of
  // reconstruction, intra prediction and deblocking. An entry is free once
  // all three have taken it.
  localparam int QUEUE_DEPTH = 4;

  mb_cmd_t    queue [QUEUE_DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] recon_ptr;
  logic [2:0] intra_ptr;
  logic [2:0] dbk_ptr;
  logic       queue_full;
  mb_cmd_t    new_cmd;

  assign queue_full = ((write_ptr - recon_ptr) == 3'(QUEUE_DEPTH))
                   || ((write_ptr - intra_ptr) == 3'(QUEUE_DEPTH))
                   || ((write_ptr - dbk_ptr) == 3'(QUEUE_DEPTH));
  assign push_ok    = !queue_full && (mb_type == MB_INTRA || !fcmd_valid);

  always_comb begin
    new_cmd.mb_x         = mb_x;
    new_cmd.mb_y         = mb_y;
    new_cmd.pic_w        = pic_w;
    new_cmd.first_in_pic = (mb_x == 7'd0) && (mb_y == 7'd0);
    new_cmd.last_in_pic  = last_mb;
    new_cmd.mb_type      = mb_type;
    new_cmd.qp           = mb_qp;
    new_cmd.qp_left      = mb_qp_left;
    new_cmd.qp_above     = mb_qp_above;
    new_cmd.luma_modes   = mb_modes;
    new_cmd.chroma_mode  = mb_chroma_mode;
    new_cmd.bs           = is_edge ? word_bs : mb_bs;
    new_cmd.deblock_off  = 1'b0;
    new_cmd.pix_base     = 8'd0;
    if (is_edge) begin
      new_cmd.qp_left  = param_data_q[11:6];
      new_cmd.qp_above = param_data_q[5:0];
    end
  end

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

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr[1:0]] <= new_cmd;
    end
  end

  assign rcmd_valid = write_ptr != recon_ptr;
  assign icmd_valid = write_ptr != intra_ptr;
  assign dcmd_valid = write_ptr != dbk_ptr;
  // Picture fields are the same for every entry, because the next picture
  // starts only when every unit is through the last one, so they are not
  // queued.
  always_comb begin
    rcmd             = queue[recon_ptr[1:0]];
    rcmd.pic_w       = pic_w;
    rcmd.deblock_off = pic_deblock_off;
    rcmd.pix_base    = pic_pix_base;
    icmd             = queue[intra_ptr[1:0]];
    icmd.pic_w       = pic_w;
    icmd.deblock_off = pic_deblock_off;
    icmd.pix_base    = pic_pix_base;
    dcmd             = queue[dbk_ptr[1:0]];
    dcmd.pic_w       = pic_w;
    dcmd.deblock_off = pic_deblock_off;
    dcmd.pix_base    = pic_pix_base;
  end

  // FETCH COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fcmd_valid <= 1'b0;
    end else begin
      if (push && mb_type != MB_INTRA) begin
        fcmd_valid <= 1'b1;
      end else if (fcmd_ready) begin
        fcmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (consume && is_mv && mv_slot[slot]) begin
        fcmd.mv[slot/2][slot%2] <= {param_data_q[27:14], param_data_q[13:0]};
      end
    end
    if (push && mb_type != MB_INTRA) begin
      fcmd.mb_x     <= mb_x;
      fcmd.mb_y     <= mb_y;
      fcmd.part8x8  <= mb_type == MB_INTER8;
      fcmd.dir      <= mb_modes[7:0];
      fcmd.mv_valid <= mv_present;
    end
  end

endmodule
