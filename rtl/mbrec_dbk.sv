// Deblocking scheduler and datapath around the working buffer and the line bank.
module mbrec_dbk
  import mbrec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DEBLOCKING COMMAND
  // Prediction modes and the macroblock type are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         dcmd_valid,
  output logic         dcmd_ready,
  input  mb_cmd_t      dcmd,
  /* verilator lint_on UNUSEDSIGNAL */

  // RECONSTRUCTED WORDS
  input  logic [2:0]   rec_count,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,

  // WORKING BUFFER PORT
  output logic         work_req,
  output logic         work_we,
  output logic [5:0]   work_addr,
  output logic [63:0]  work_wdata,
  input  logic [63:0]  work_rdata,

  // CHROMA ROW 5
  output logic         r5_valid,
  input  logic         r5_ready,
  output logic         r5_write,
  output logic [6:0]   r5_col,
  output logic [63:0]  r5_wdata_cb,
  output logic [63:0]  r5_wdata_cr,
  input  logic         r5_rvalid,
  input  logic [63:0]  r5_rdata_cb,
  input  logic [63:0]  r5_rdata_cr,

  // THRESHOLDS
  output logic         thr_valid,
  output logic [5:0]   thr_qp_p,
  output logic [5:0]   thr_qp_q,
  input  logic         thr_out_valid,
  input  logic [6:0]   thr_alpha,
  input  logic [4:0]   thr_beta,
  input  logic [3:0]   thr_clip,

  // OUTPUT BEATS
  output logic         obeat_valid,
  input  logic         obeat_ready,
  output logic [127:0] obeat_data,
  output logic [31:0]  obeat_addr
);

  localparam int READ_LATENCY = 3;            // wrapper request to read data
  localparam int LAST         = READ_LATENCY - 1;
  localparam int LANES        = 2;
  localparam int PASSES       = 8 / LANES;    // passes of a horizontal job
  localparam int OUT_DEPTH    = 3;
  localparam int TAG_WIDTH    = 14;           // phase bits and job index

  // LINE BANK SELECTS, shared with mbrec_dbk_job
  localparam logic [2:0] LINE_Y13 = 3'd0;
  localparam logic [2:0] LINE_Y14 = 3'd1;
  localparam logic [2:0] LINE_Y15 = 3'd2;
  localparam logic [2:0] LINE_C6  = 3'd3;
  localparam logic [2:0] LINE_C7  = 3'd4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_RECON,
    S_INNER_V,
    S_WAIT_H,
    S_HORIZONTAL,
    S_WAIT_END,
    S_FLUSH,
    S_WAIT_FLUSH,
    S_RELEASE,
    S_WAIT_RELEASE
  } state_t;

  state_t state;

  // MACROBLOCK CONTEXT
  logic [6:0]  cur_x;
  logic [6:0]  cur_y;
  logic [6:0]  pic_w;
  logic        cur_last;
  logic [15:0] cur_bs;
  logic [5:0]  cur_qp;
  logic [5:0]  cur_qp_left;
  logic [5:0]  cur_qp_above;
  logic [7:0]  pix_base;
  logic [2:0]  cur_cb_slot;
  logic        prev_valid;
  logic [6:0]  prev_x;
  logic [6:0]  prev_y;
  logic [2:0]  prev_cb_slot;

  // Cb of consecutive macroblocks alternates between slots 4 and 5, because
  // the Cb of n is written while the Cb of n-1 still waits for its Cr.
  logic [2:0] next_cb_slot;

  assign next_cb_slot = (cur_cb_slot == 3'd4) ? 3'd5 : 3'd4;

  // THRESHOLD SETS
  logic [6:0] alpha_left;
  logic [4:0] beta_left;
  logic [3:0] clip_left;
  logic [6:0] alpha_top;
  logic [4:0] beta_top;
  logic [3:0] clip_top;
  logic [6:0] alpha_inner;
  logic [4:0] beta_inner;
  logic [3:0] clip_inner;
  logic [1:0] thr_sent;
  logic [1:0] thr_got;

  // JOB STATE
  logic [8:0] job_index;
  logic [2:0] op_index;

  logic phase_recon;
  logic phase_inner_v;
  logic phase_horizontal;
  logic phase_flush;
  logic phase_release;
  logic job_state;

  assign phase_recon      = state == S_RECON;
  assign phase_inner_v    = state == S_INNER_V;
  assign phase_horizontal = state == S_HORIZONTAL;
  assign phase_flush      = state == S_FLUSH;
  assign phase_release    = state == S_RELEASE;
  assign job_state        = phase_recon | phase_inner_v | phase_horizontal | phase_flush | phase_release;

  // ISSUE-SIDE DECODE
  logic        is_op_line;
  logic        is_op_r5;
  logic        is_op_last;
  logic [2:0]  is_op_slot;
  logic [5:0]  is_op_work_addr;
  logic [2:0]  is_op_line_sel;
  logic [7:0]  is_op_line_addr;
  logic        is_uses_rec;
  logic        is_direct;
  logic [5:0]  is_direct_addr;
  logic        is_vertical;
  logic        is_r5_cr;
  logic        is_r5_write;
  logic [1:0]  is_beats;
  logic [2:0]  is_drain;

  /* verilator lint_off PINCONNECTEMPTY */
  mbrec_dbk_job u_issue_job (
    .phase_recon      (phase_recon),
    .phase_inner_v    (phase_inner_v),
    .phase_horizontal (phase_horizontal),
    .phase_flush      (phase_flush),
    .phase_release    (phase_release),
    .index            (job_index),
    .op_index         (op_index),
    .prev_valid       (prev_valid),
    .cur_x            (cur_x),
    .cur_y            (cur_y),
    .prev_x           (prev_x),
    .prev_y           (prev_y),
    .cur_cb_slot      (cur_cb_slot),
    .prev_cb_slot     (prev_cb_slot),
    .bs               (cur_bs),
    .op_line          (is_op_line),
    .op_r5            (is_op_r5),
    .op_last          (is_op_last),
    .op_slot          (is_op_slot),
    .op_work_addr     (is_op_work_addr),
    .op_line_sel      (is_op_line_sel),
    .op_line_addr     (is_op_line_addr),
    .uses_rec         (is_uses_rec),
    .direct           (is_direct),
    .direct_addr      (is_direct_addr),
    .vertical         (is_vertical),
    .luma             (),
    .bs_a             (),
    .bs_b             (),
    .thr_left         (),
    .thr_top          (),
    .r5_cr            (is_r5_cr),
    .work_write       (),
    .work_addr1       (),
    .work_addr2       (),
    .work_addr3       (),
    .work_addr4       (),
    .line_write       (),
    .line_sel         (),
    .line_addr_a      (),
    .line_addr_b      (),
    .out_pair         (),
    .out_hold_luma    (),
    .out_top_luma     (),
    .out_hold_chroma  (),
    .out_top_chroma   (),
    .out_addr_a       (),
    .out_addr_b       (),
    .r5_write         (is_r5_write),
    .r5_col           (),
    .beats            (is_beats),
    .drain            (is_drain)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DRAIN SIGNALS, used by the port arbitration
  logic        drain_work_valid;
  logic [5:0]  drain_work_addr;
  logic [63:0] drain_work_data;
  logic        drain_line_valid;
  logic [2:0]  drain_line_sel;
  logic [7:0]  drain_line_addr;
  logic [63:0] drain_line_data;
  logic        drain_done;

  // ISSUE
  // Jobs overlap in the pipeline, so a job waits at its first and last reads
  // until the job before it no longer needs the operand and result registers.
  logic [3:0] since_last;      // cycles since the previous job's last read
  logic [3:0] operand_hold;    // earliest first read of the next job
  logic [3:0] result_gap;      // earliest last read of the next job
  logic [1:0] rec_reserved;    // words owed to issued jobs, taken at capture
  logic [3:0] inflight;        // jobs between their last read and the end of their drain
  logic [1:0] out_used;        // output queue entries held or promised
  logic       r5_busy;         // a row 5 write is promised or waiting
  logic       r5_wait;         // a row 5 read is out

  logic first_ok;
  logic last_ok;
  logic r5_ok;
  logic port_ok;
  logic go_op;
  logic go_direct;
  logic issue_last;
  logic job_done;
  logic last_job;

  assign first_ok   = (op_index != 3'd0)
                    | ((since_last >= operand_hold)
                       && ({1'b0, out_used} + {1'b0, is_beats} <= 3'(OUT_DEPTH))
                       && (!is_r5_write || !r5_busy));
  assign last_ok    = !is_op_last | ((since_last >= result_gap) && (!is_uses_rec || rec_count > {1'b0, rec_reserved}));
  // A row-5 read lands in operand 0 whenever the port answers, so it waits
  // seven cycles after the previous job's last read, when a horizontal job's
  // last pass has used that operand.
  assign r5_ok      = !is_op_r5 | ((since_last >= 4'd7) && !r5_valid && !r5_busy);
  assign port_ok    = is_op_r5 | (is_op_line ? !drain_line_valid : !drain_work_valid);
  assign go_op      = job_state && !is_direct && !r5_wait && first_ok && last_ok && r5_ok && port_ok;
  assign go_direct  = job_state && is_direct && (rec_count != 3'd0) && (rec_reserved == 2'd0) && !drain_work_valid;
  assign issue_last = go_op && is_op_last;
  assign job_done   = go_direct | issue_last;

  always_comb begin
    case (state)
      S_RECON:      last_job = job_index == 9'd47;
      S_INNER_V:    last_job = job_index == 9'd15;
      S_HORIZONTAL: last_job = (job_index == 9'd5) || (job_index == 9'd3 && cur_y == 7'd0);
      S_FLUSH:      last_job = job_index == 9'd23;
      S_RELEASE:    last_job = (job_index[8:2] == pic_w - 7'd1) && (job_index[1:0] == 2'd2);
      default:      last_job = 1'b0;
    endcase
  end

  // PORT ARBITRATION
  // Drain writes take the working buffer and the line bank ahead of any
  // issue, so the datapath behind the reads never has to wait.
  logic        line_req;
  logic        line_we;
  logic [2:0]  line_sel;
  logic [7:0]  line_addr;
  logic [63:0] line_wdata;
  logic [63:0] line_rdata;

  always_comb begin
    work_req   = 1'b0;
    work_we    = 1'b0;
    work_addr  = is_op_work_addr;
    work_wdata = rec_data;
    if (drain_work_valid) begin
      work_req   = 1'b1;
      work_we    = 1'b1;
      work_addr  = drain_work_addr;
      work_wdata = drain_work_data;
    end else if (go_direct) begin
      work_req   = 1'b1;
      work_we    = 1'b1;
      work_addr  = is_direct_addr;
    end else if (go_op && !is_op_line && !is_op_r5) begin
      work_req   = 1'b1;
    end
  end

  always_comb begin
    line_req   = 1'b0;
    line_we    = 1'b0;
    line_sel   = is_op_line_sel;
    line_addr  = is_op_line_addr;
    line_wdata = drain_line_data;
    if (drain_line_valid) begin
      line_req  = 1'b1;
      line_we   = 1'b1;
      line_sel  = drain_line_sel;
      line_addr = drain_line_addr;
    end else if (go_op && is_op_line) begin
      line_req  = 1'b1;
    end
  end

  // CONTROL
  logic dcmd_take;

  assign dcmd_ready = state == S_IDLE;
  assign dcmd_take  = dcmd_valid && dcmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      op_index     <= 3'd0;
      thr_sent     <= 2'd0;
      thr_got      <= 2'd0;
      prev_valid   <= 1'b0;
      cur_cb_slot  <= 3'd4;
      prev_cb_slot <= 3'd5;
      pic_w        <= 7'd1;
      cur_last     <= 1'b0;
    end else begin
      if (go_op) begin
        op_index <= is_op_last ? 3'd0 : op_index + 3'd1;
      end

      case (state)
        S_IDLE: begin
          if (dcmd_take) begin
            state        <= S_LOAD;
            thr_sent     <= 2'd0;
            thr_got      <= 2'd0;
            prev_valid   <= !dcmd.first_in_pic;
            prev_cb_slot <= cur_cb_slot;
            cur_cb_slot  <= next_cb_slot;
            pic_w        <= dcmd.pic_w;
            cur_last     <= dcmd.last_in_pic;
          end
        end
        S_LOAD: begin
          if (thr_sent != 2'd3) begin
            thr_sent <= thr_sent + 2'd1;
          end
          if (thr_out_valid) begin
            thr_got <= thr_got + 2'd1;
          end
          if (thr_out_valid && thr_got == 2'd2) begin
            state <= S_RECON;
          end
        end
        S_RECON: begin
          if (job_done && last_job) begin
            state <= S_INNER_V;
          end
        end
        S_INNER_V: begin
          if (job_done && last_job) begin
            state <= S_WAIT_H;
          end
        end
        S_WAIT_H: begin
          if (inflight == 4'd0) begin
            state <= S_HORIZONTAL;
          end
        end
        S_HORIZONTAL: begin
          if (job_done && last_job) begin
            state <= S_WAIT_END;
          end
        end
        S_WAIT_END: begin
          if (inflight == 4'd0) begin
            if (cur_last) begin
              state        <= S_FLUSH;
              prev_cb_slot <= cur_cb_slot;
            end else begin
              state <= S_IDLE;
            end
          end
        end
        S_FLUSH: begin
          if (job_done && last_job) begin
            state <= S_WAIT_FLUSH;
          end
        end
        S_WAIT_FLUSH: begin
          if (inflight == 4'd0) begin
            state <= S_RELEASE;
          end
        end
        S_RELEASE: begin
          if (job_done && last_job) begin
            state <= S_WAIT_RELEASE;
          end
        end
        S_WAIT_RELEASE: begin
          if (inflight == 4'd0) begin
            state      <= S_IDLE;
            prev_valid <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // JOB INDEX
  // Counts the jobs of a phase and starts again at each phase change.
  logic       job_load;
  logic [8:0] job_next;

  always_comb begin
    job_load = job_done;
    job_next = job_index + 9'd1;
    if (phase_release && job_index[1:0] == 2'd2) begin
      job_next = {job_index[8:2] + 7'd1, 2'd0};
    end

    case (state)
      S_LOAD: begin
        if (thr_out_valid && thr_got == 2'd2) begin
          job_load = 1'b1;
          job_next = 9'd0;
        end
      end
      S_RECON: begin
        if (job_done && last_job) begin
          job_next = 9'd0;
        end
      end
      S_WAIT_H: begin
        if (inflight == 4'd0) begin
          job_load = 1'b1;
          job_next = (cur_y == 7'd0) ? 9'd2 : 9'd0;
        end
      end
      S_WAIT_END: begin
        if (inflight == 4'd0 && cur_last) begin
          job_load = 1'b1;
          job_next = 9'd0;
        end
      end
      S_WAIT_FLUSH: begin
        if (inflight == 4'd0) begin
          job_load = 1'b1;
          job_next = 9'd0;
        end
      end
      default: begin
      end
    endcase
  end

  mbrec_gated_bank #(
    .WIDTH (9),
    .RESET (1'b1)
  ) u_job (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (job_load),
    .d       (job_next),
    .q       (job_index)
  );

  // CONTEXT BANKS
  // The context is taken with the command, and the previous macroblock's
  // position is copied then and again when the flush of a picture starts.
  // Registers with a reset value other than zero (the Cb slots, pic_w,
  // operand_hold, result_gap) keep the free-running clock. Their reset value
  // is read before they first load, so it should not rest on a gate being
  // open in reset.
  localparam int CONTEXT_BITS  = 56;
  localparam int PREVIOUS_BITS = 14;

  logic [CONTEXT_BITS-1:0]  context_in;
  logic [CONTEXT_BITS-1:0]  context_word;
  logic [PREVIOUS_BITS-1:0] previous_in;
  logic [PREVIOUS_BITS-1:0] previous_word;
  logic                     previous_load;

  assign context_in    = {dcmd.mb_x, dcmd.mb_y, dcmd.deblock_off ? 16'd0 : dcmd.bs, dcmd.qp, dcmd.qp_left,
                          dcmd.qp_above, dcmd.pix_base};
  assign previous_in   = {cur_x, cur_y};
  assign previous_load = dcmd_take | ((state == S_WAIT_END) && (inflight == 4'd0) && cur_last);

  assign {cur_x, cur_y, cur_bs, cur_qp, cur_qp_left, cur_qp_above, pix_base} = context_word;
  assign {prev_x, prev_y} = previous_word;

  mbrec_gated_bank #(
    .WIDTH (CONTEXT_BITS),
    .RESET (1'b1)
  ) u_context (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dcmd_take),
    .d       (context_in),
    .q       (context_word)
  );

  mbrec_gated_bank #(
    .WIDTH (PREVIOUS_BITS),
    .RESET (1'b1)
  ) u_previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (previous_load),
    .d       (previous_in),
    .q       (previous_word)
  );

  // THRESHOLD REQUESTS
  // Left, top and inner sets are asked for in that order and come back in
  // the same order two cycles later.
  assign thr_valid = (state == S_LOAD) && (thr_sent != 2'd3);
  assign thr_qp_q  = cur_qp;

  always_comb begin
    case (thr_sent)
      2'd0:    thr_qp_p = cur_qp_left;
      2'd1:    thr_qp_p = cur_qp_above;
      default: thr_qp_p = cur_qp;
    endcase
  end

  logic [15:0] threshold_in;
  logic [15:0] threshold_set [3];   // left, top, inner

  assign threshold_in = {thr_alpha, thr_beta, thr_clip};

  assign {alpha_left, beta_left, clip_left}    = threshold_set[0];
  assign {alpha_top, beta_top, clip_top}       = threshold_set[1];
  assign {alpha_inner, beta_inner, clip_inner} = threshold_set[2];

  for (genvar set = 0; set < 3; set++) begin : g_threshold
    logic threshold_load;

    assign threshold_load = thr_out_valid && thr_got == 2'(set);

    mbrec_gated_bank #(
      .WIDTH (16)
    ) u_threshold (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (threshold_load),
      .d       (threshold_in),
      .q       (threshold_set[set])
    );
  end

  // SPACING AND CREDITS
  // A horizontal job runs the lanes over its eight columns in PASSES cycles
  // and keeps its operands that long. A vertical job leaves them in the
  // shadow when it fires. The next job lands only after the drain.
  logic [3:0] job_passes;
  logic       out_pop;
  logic       out_push;
  logic       rec_take;

  assign job_passes = is_vertical ? 4'd1 : 4'(PASSES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last   <= 4'd15;
      operand_hold <= 4'd1;
      result_gap   <= 4'd1;
      inflight     <= 4'd0;
      out_used     <= 2'd0;
      rec_reserved <= 2'd0;
    end else begin
      if (issue_last) begin
        since_last   <= 4'd1;
        operand_hold <= job_passes;
        result_gap   <= (is_vertical && is_drain == 3'd1) ? 4'd2 : job_passes - 4'd1 + {1'b0, is_drain};
      end else if (since_last != 4'd15) begin
        since_last <= since_last + 4'd1;
      end

      if (issue_last && !drain_done) begin
        inflight <= inflight + 4'd1;
      end else if (!issue_last && drain_done) begin
        inflight <= inflight - 4'd1;
      end

      if (go_op && op_index == 3'd0) begin
        out_used <= out_used + is_beats - {1'b0, out_pop};
      end else begin
        out_used <= out_used - {1'b0, out_pop};
      end

      if (issue_last && is_uses_rec && !rec_take) begin
        rec_reserved <= rec_reserved + 2'd1;
      end else if (!(issue_last && is_uses_rec) && rec_take) begin
        rec_reserved <= rec_reserved - 2'd1;
      end
    end
  end

  // READ TAGS
  // A tag follows each read for READ_LATENCY cycles, so read data lands in
  // the operand register that the job named.
  logic [READ_LATENCY-1:0] tag_valid;
  logic [2:0]              tag_slot [READ_LATENCY];
  logic                    tag_line [READ_LATENCY];
  logic                    tag_last [READ_LATENCY];
  logic                    tag_rec  [READ_LATENCY];
  logic [TAG_WIDTH-1:0]    tag_job  [READ_LATENCY];
  logic                    go_read;

  assign go_read = go_op && !is_op_r5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], go_read};
    end
  end

  // Each stage is a bank, loaded when a tag moves into it.
  localparam int TAG_BITS = 6 + TAG_WIDTH;

  logic [TAG_BITS-1:0] tag_word [READ_LATENCY];
  logic [TAG_BITS-1:0] tag_in [READ_LATENCY];
  logic                tag_load [READ_LATENCY];

  assign tag_in[0]   = {is_op_slot, is_op_line, is_op_last, is_op_last & is_uses_rec,
                        phase_recon, phase_inner_v, phase_horizontal, phase_flush, phase_release, job_index};
  assign tag_load[0] = go_read;

  for (genvar stage = 0; stage < READ_LATENCY; stage++) begin : g_tag
    if (stage > 0) begin : g_follow
      assign tag_in[stage]   = tag_word[stage-1];
      assign tag_load[stage] = tag_valid[stage-1];
    end

    assign {tag_slot[stage], tag_line[stage], tag_last[stage], tag_rec[stage], tag_job[stage]} = tag_word[stage];

    mbrec_gated_bank #(
      .WIDTH (TAG_BITS)
    ) u_tag (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (tag_load[stage]),
      .d       (tag_in[stage]),
      .q       (tag_word[stage])
    );
  end

  // FIRE STATE, used by the operand registers
  logic       fire_valid;
  logic [1:0] fire_pass;
  logic       fi_vertical;
  logic       fire_final;

  // OPERAND CAPTURE
  // The reconstructed word of a job is taken from the queue together with
  // its last read, so no copy of it waits in a pipeline. During a horizontal
  // job the operands move down by one lane width a pass, so each lane always
  // reads the same bytes and no column select sits in front of the filter.
  logic [63:0] operand [6];
  logic        r5_cr_sel;
  logic        operand_shift;

  assign rec_take      = tag_valid[LAST] && tag_rec[LAST];
  assign rec_ready     = go_direct | rec_take;
  assign operand_shift = fire_valid && !fi_vertical && !fire_final;

  for (genvar slot = 0; slot < 6; slot++) begin : g_operand
    logic        landing;
    logic        rec_landing;
    logic        r5_landing;
    logic        operand_load;
    logic [63:0] operand_in;

    assign landing      = tag_valid[LAST] && tag_slot[LAST] == 3'(slot);
    assign rec_landing  = (slot == 3) && rec_take;
    assign r5_landing   = (slot == 0) && r5_rvalid;
    assign operand_load = operand_shift | landing | rec_landing | r5_landing;

    always_comb begin
      operand_in = {{(8*LANES){1'b0}}, operand[slot][63:8*LANES]};
      if (landing) begin
        operand_in = tag_line[LAST] ? line_rdata : work_rdata;
      end
      if (rec_landing) begin
        operand_in = rec_data;
      end
      if (r5_landing) begin
        operand_in = r5_cr_sel ? r5_rdata_cr : r5_rdata_cb;
      end
    end

    mbrec_gated_bank #(
      .WIDTH (64)
    ) u_operand (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (operand_load),
      .d       (operand_in),
      .q       (operand[slot])
    );
  end

  // FIRE
  // The filter setting is decoded as the job's last read lands and
  // registered, so the lane inputs are chosen straight from flops.
  logic [TAG_WIDTH-1:0] fire_job;
  logic                 fi_luma;
  logic [1:0]           fi_bs_a;
  logic [1:0]           fi_bs_b;
  logic                 fi_thr_left;
  logic                 fi_thr_top;
  logic                 fire_load;
  logic                 ld_vertical;
  logic                 ld_luma;
  logic [1:0]           ld_bs_a;
  logic [1:0]           ld_bs_b;
  logic                 ld_thr_left;
  logic                 ld_thr_top;

  assign fire_load  = tag_valid[LAST] && tag_last[LAST];
  assign fire_final = fi_vertical || fire_pass == 2'(PASSES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_valid <= 1'b0;
      fire_pass  <= 2'd0;
    end else begin
      if (fire_load) begin
        fire_valid <= 1'b1;
        fire_pass  <= 2'd0;
      end else if (fire_valid && !fire_final) begin
        fire_pass  <= fire_pass + 2'd1;
      end else begin
        fire_valid <= 1'b0;
      end
    end
  end

  localparam int FIRE_BITS = TAG_WIDTH + 8;

  logic [FIRE_BITS-1:0] fire_in;
  logic [FIRE_BITS-1:0] fire_word;

  assign fire_in = {tag_job[LAST], ld_vertical, ld_luma, ld_bs_a, ld_bs_b, ld_thr_left, ld_thr_top};
  assign {fire_job, fi_vertical, fi_luma, fi_bs_a, fi_bs_b, fi_thr_left, fi_thr_top} = fire_word;

  mbrec_gated_bank #(
    .WIDTH (FIRE_BITS)
  ) u_fire (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fire_load),
    .d       (fire_in),
    .q       (fire_word)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mbrec_dbk_job u_fire_job (
    .phase_recon      (tag_job[LAST][13]),
    .phase_inner_v    (tag_job[LAST][12]),
    .phase_horizontal (tag_job[LAST][11]),
    .phase_flush      (tag_job[LAST][10]),
    .phase_release    (tag_job[LAST][9]),
    .index            (tag_job[LAST][8:0]),
    .op_index         (3'd0),
    .prev_valid       (prev_valid),
    .cur_x            (cur_x),
    .cur_y            (cur_y),
    .prev_x           (prev_x),
    .prev_y           (prev_y),
    .cur_cb_slot      (cur_cb_slot),
    .prev_cb_slot     (prev_cb_slot),
    .bs               (cur_bs),
    .op_line          (),
    .op_r5            (),
    .op_last          (),
    .op_slot          (),
    .op_work_addr     (),
    .op_line_sel      (),
    .op_line_addr     (),
    .uses_rec         (),
    .direct           (),
    .direct_addr      (),
    .vertical         (ld_vertical),
    .luma             (ld_luma),
    .bs_a             (ld_bs_a),
    .bs_b             (ld_bs_b),
    .thr_left         (ld_thr_left),
    .thr_top          (ld_thr_top),
    .r5_cr            (),
    .work_write       (),
    .work_addr1       (),
    .work_addr2       (),
    .work_addr3       (),
    .work_addr4       (),
    .line_write       (),
    .line_sel         (),
    .line_addr_a      (),
    .line_addr_b      (),
    .out_pair         (),
    .out_hold_luma    (),
    .out_top_luma     (),
    .out_hold_chroma  (),
    .out_top_chroma   (),
    .out_addr_a       (),
    .out_addr_b       (),
    .r5_write         (),
    .r5_col           (),
    .beats            (),
    .drain            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FILTER LANES
  // Lane 0 takes operands 2 and 3 of a vertical job and lane 1 operands 1
  // and 4. A horizontal job gives each lane one column per pass, columns 0
  // to 3 with the first strength and 4 to 7 with the second.
  logic [6:0] lane_alpha;
  logic [4:0] lane_beta;
  logic [3:0] lane_clip;

  assign lane_alpha = fi_thr_left ? alpha_left : (fi_thr_top ? alpha_top : alpha_inner);
  assign lane_beta  = fi_thr_left ? beta_left : (fi_thr_top ? beta_top : beta_inner);
  assign lane_clip  = fi_thr_left ? clip_left : (fi_thr_top ? clip_top : clip_inner);

  logic [7:0] lane_out_p0 [LANES];
  logic [7:0] lane_out_p1 [LANES];
  logic [7:0] lane_out_q0 [LANES];
  logic [7:0] lane_out_q1 [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int NEAR = (lane == 0) ? 2 : 1;   // vertical p-side operand
    localparam int FAR  = (lane == 0) ? 3 : 4;   // vertical q-side operand

    logic [7:0] in_p2;
    logic [7:0] in_p1;
    logic [7:0] in_p0;
    logic [7:0] in_q0;
    logic [7:0] in_q1;
    logic [7:0] in_q2;
    logic [1:0] in_bs;

    always_comb begin
      if (fi_vertical) begin
        in_p2 = operand[NEAR][47:40];
        in_p1 = operand[NEAR][55:48];
        in_p0 = operand[NEAR][63:56];
        in_q0 = operand[FAR][7:0];
        in_q1 = operand[FAR][15:8];
        in_q2 = operand[FAR][23:16];
        in_bs = (lane == 0) ? fi_bs_a : fi_bs_b;
      end else begin
        in_p2 = operand[0][8*lane +: 8];
        in_p1 = operand[1][8*lane +: 8];
        in_p0 = operand[2][8*lane +: 8];
        in_q0 = operand[3][8*lane +: 8];
        in_q1 = operand[4][8*lane +: 8];
        in_q2 = operand[5][8*lane +: 8];
        in_bs = (LANES * int'(fire_pass) + lane >= 4) ? fi_bs_b : fi_bs_a;
      end
    end

    mbrec_dbk_filter u_filter (
      .clk      (clk),
      .rst_n    (rst_n),
      .en       (1'b1),
      .in_luma  (fi_luma),
      .in_bs    (in_bs),
      .in_alpha (lane_alpha),
      .in_beta  (lane_beta),
      .in_clip  (lane_clip),
      .in_p0    (in_p0),
      .in_p1    (in_p1),
      .in_p2    (in_p2),
      .in_q0    (in_q0),
      .in_q1    (in_q1),
      .in_q2    (in_q2),
      .out_p0   (lane_out_p0[lane]),
      .out_p1   (lane_out_p1[lane]),
      .out_q0   (lane_out_q0[lane]),
      .out_q1   (lane_out_q1[lane])
    );
  end

  // RESULTS
  // The filter takes two cycles, so the job's identity follows it in a
  // pipeline of the same length.
  localparam int FLIGHT_BITS = TAG_WIDTH + 4;

  logic [1:0]             flight_valid;
  logic [1:0]             flight_pass [2];
  logic                   flight_final [2];
  logic                   flight_vertical [2];
  logic [TAG_WIDTH-1:0]   flight_job [2];
  logic [FLIGHT_BITS-1:0] flight_word [2];
  logic [FLIGHT_BITS-1:0] flight_in [2];
  logic                   land;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], fire_valid};
    end
  end

  assign flight_in[0] = {fire_pass, fire_final, fi_vertical, fire_job};
  assign flight_in[1] = flight_word[0];

  for (genvar stage = 0; stage < 2; stage++) begin : g_flight
    logic flight_load;

    assign flight_load = (stage == 0) ? fire_valid : flight_valid[0];
    assign {flight_pass[stage], flight_final[stage], flight_vertical[stage], flight_job[stage]} = flight_word[stage];

    mbrec_gated_bank #(
      .WIDTH (FLIGHT_BITS)
    ) u_flight (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (flight_load),
      .d       (flight_in[stage]),
      .q       (flight_word[stage])
    );
  end

  // A vertical job keeps the bytes it does not change in a shadow of its
  // operands, taken when it fires, because the next job's reads refill the
  // operands meanwhile.
  logic [47:0] shadow [1:4];
  logic [63:0] result [1:4];

  logic shadow_load;

  assign shadow_load = fire_valid && fi_vertical;

  for (genvar index = 1; index <= 4; index++) begin : g_shadow
    localparam int LOW = (index <= 2) ? 0 : 16;   // bytes the filter leaves

    mbrec_gated_bank #(
      .WIDTH (48)
    ) u_shadow (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (shadow_load),
      .d       (operand[index][LOW +: 48]),
      .q       (shadow[index])
    );
  end

  // A vertical job writes whole results. A horizontal job writes byte
  // columns 2p and 2p + 1 of every result in pass p, so each pair of columns
  // is a bank of its own.
  logic [63:0] result_vertical [1:4];
  logic [7:0]  result_horizontal [1:4][LANES];

  assign result_vertical[1] = {lane_out_p0[1], lane_out_p1[1], shadow[1]};
  assign result_vertical[2] = {lane_out_p0[0], lane_out_p1[0], shadow[2]};
  assign result_vertical[3] = {shadow[3], lane_out_q1[0], lane_out_q0[0]};
  assign result_vertical[4] = {shadow[4], lane_out_q1[1], lane_out_q0[1]};

  assign result_horizontal[1] = lane_out_p1;
  assign result_horizontal[2] = lane_out_p0;
  assign result_horizontal[3] = lane_out_q0;
  assign result_horizontal[4] = lane_out_q1;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic column_load;

    assign column_load = flight_valid[1] && (flight_vertical[1] || flight_pass[1] == 2'(column / LANES));

    for (genvar index = 1; index <= 4; index++) begin : g_result
      mbrec_gated_bank #(
        .WIDTH (8)
      ) u_result (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (column_load),
        .d       (flight_vertical[1] ? result_vertical[index][8*column +: 8] : result_horizontal[index][column % LANES]),
        .q       (result[index][8*column +: 8])
      );
    end
  end

  assign land = flight_valid[1] && flight_final[1];

  // DRAIN
  logic                 drain_active;
  logic                 drain_first;
  logic [TAG_WIDTH-1:0] drain_job;
  logic [3:0]           work_done;
  logic [1:0]           line_done;
  logic [1:0]           beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_first  <= 1'b0;
    end else begin
      drain_first <= land;
      if (land) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  mbrec_gated_bank #(
    .WIDTH (TAG_WIDTH)
  ) u_drain (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (land),
    .d       (flight_job[1]),
    .q       (drain_job)
  );

  logic [3:0]  dr_work_write;
  logic [5:0]  dr_work_addr1;
  logic [5:0]  dr_work_addr2;
  logic [5:0]  dr_work_addr3;
  logic [5:0]  dr_work_addr4;
  logic        dr_line_write;
  logic [2:0]  dr_line_sel;
  logic [7:0]  dr_line_addr_a;
  logic [7:0]  dr_line_addr_b;
  logic        dr_out_pair;
  logic        dr_out_hold_luma;
  logic        dr_out_top_luma;
  logic        dr_out_hold_chroma;
  logic        dr_out_top_chroma;
  logic [23:0] dr_out_addr_a;
  logic [23:0] dr_out_addr_b;
  logic        dr_r5_write;
  logic [6:0]  dr_r5_col;

  /* verilator lint_off PINCONNECTEMPTY */
  mbrec_dbk_job u_drain_job (
    .phase_recon      (drain_job[13]),
    .phase_inner_v    (drain_job[12]),
    .phase_horizontal (drain_job[11]),
    .phase_flush      (drain_job[10]),
    .phase_release    (drain_job[9]),
    .index            (drain_job[8:0]),
    .op_index         (3'd0),
    .prev_valid       (prev_valid),
    .cur_x            (cur_x),
    .cur_y            (cur_y),
    .prev_x           (prev_x),
    .prev_y           (prev_y),
    .cur_cb_slot      (cur_cb_slot),
    .prev_cb_slot     (prev_cb_slot),
    .bs               (cur_bs),
    .op_line          (),
    .op_r5            (),
    .op_last          (),
    .op_slot          (),
    .op_work_addr     (),
    .op_line_sel      (),
    .op_line_addr     (),
    .uses_rec         (),
    .direct           (),
    .direct_addr      (),
    .vertical         (),
    .luma             (),
    .bs_a             (),
    .bs_b             (),
    .thr_left         (),
    .thr_top          (),
    .r5_cr            (),
    .work_write       (dr_work_write),
    .work_addr1       (dr_work_addr1),
    .work_addr2       (dr_work_addr2),
    .work_addr3       (dr_work_addr3),
    .work_addr4       (dr_work_addr4),
    .line_write       (dr_line_write),
    .line_sel         (dr_line_sel),
    .line_addr_a      (dr_line_addr_a),
    .line_addr_b      (dr_line_addr_b),
    .out_pair         (dr_out_pair),
    .out_hold_luma    (dr_out_hold_luma),
    .out_top_luma     (dr_out_top_luma),
    .out_hold_chroma  (dr_out_hold_chroma),
    .out_top_chroma   (dr_out_top_chroma),
    .out_addr_a       (dr_out_addr_a),
    .out_addr_b       (dr_out_addr_b),
    .r5_write         (dr_r5_write),
    .r5_col           (dr_r5_col),
    .beats            (),
    .drain            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // One word to each port and one beat to the output queue per cycle.
  logic [3:0] work_pending;
  logic [1:0] line_pending;
  logic [1:0] beat_want;
  logic [1:0] beat_pending;
  logic [3:0] work_pick;
  logic [1:0] line_pick;
  logic [1:0] beat_pick;

  assign work_pending = drain_active ? (dr_work_write & ~work_done) : 4'd0;
  assign line_pending = drain_active ? ({2{dr_line_write}} & ~line_done) : 2'd0;
  assign beat_want    = {dr_out_top_luma, dr_out_pair | dr_out_top_luma | dr_out_top_chroma};
  assign beat_pending = drain_active ? (beat_want & ~beat_done) : 2'd0;
  assign work_pick    = work_pending & (~work_pending + 4'd1);
  assign line_pick    = line_pending & (~line_pending + 2'd1);
  assign beat_pick    = beat_pending & (~beat_pending + 2'd1);

  assign drain_work_valid = work_pending != 4'd0;
  assign drain_line_valid = line_pending != 2'd0;
  assign drain_line_sel   = dr_line_sel;
  assign drain_done       = drain_active
                          && ((work_pending & ~work_pick) == 4'd0)
                          && ((line_pending & ~line_pick) == 2'd0)
                          && ((beat_pending & ~beat_pick) == 2'd0);

  always_comb begin
    drain_work_addr = dr_work_addr1;
    drain_work_data = result[1];
    if (work_pick[1]) begin
      drain_work_addr = dr_work_addr2;
      drain_work_data = result[2];
    end
    if (work_pick[2]) begin
      drain_work_addr = dr_work_addr3;
      drain_work_data = result[3];
    end
    if (work_pick[3]) begin
      drain_work_addr = dr_work_addr4;
      drain_work_data = result[4];
    end
  end

  assign drain_line_addr = line_pick[1] ? dr_line_addr_b : dr_line_addr_a;
  assign drain_line_data = line_pick[1] ? result[2] : result[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_done <= 4'd0;
      line_done <= 2'd0;
      beat_done <= 2'd0;
    end else if (drain_done) begin
      work_done <= 4'd0;
      line_done <= 2'd0;
      beat_done <= 2'd0;
    end else begin
      work_done <= work_done | work_pick;
      line_done <= line_done | line_pick;
      beat_done <= beat_done | beat_pick;
    end
  end

  // HOLD REGISTERS
  // Left halves of the above macroblock's rows 14 and 15, or its Cb row 7,
  // wait here for the job that filters the other half.
  logic [63:0] hold [2];

  logic        hold_load [2];
  logic [63:0] hold_in [2];

  assign hold_load[0] = drain_first && (dr_out_hold_luma || dr_out_hold_chroma);
  assign hold_load[1] = drain_first && dr_out_hold_luma;
  assign hold_in[0]   = dr_out_hold_chroma ? result[2] : result[1];
  assign hold_in[1]   = result[2];

  for (genvar index = 0; index < 2; index++) begin : g_hold
    mbrec_gated_bank #(
      .WIDTH (64)
    ) u_hold (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (hold_load[index]),
      .d       (hold_in[index]),
      .q       (hold[index])
    );
  end

  // OUTPUT QUEUE
  // The base field is the same for every beat of a picture, and a picture's
  // beats have all left before the next picture's first command arrives, so
  // it is added at the queue's output.
  logic [127:0] beat_data;
  logic [23:0]  beat_addr;

  assign out_push = beat_pick != 2'd0;

  always_comb begin
    beat_data = {result[2], result[1]};
    beat_addr = dr_out_addr_a;
    if (dr_out_top_luma && beat_pick[0]) begin
      beat_data = {result[1], hold[0]};
    end
    if (dr_out_top_luma && beat_pick[1]) begin
      beat_data = {result[2], hold[1]};
      beat_addr = dr_out_addr_b;
    end
    if (dr_out_top_chroma) begin
      beat_data = {result[2], hold[0]};
    end
  end

  logic [127:0] queue_data [OUT_DEPTH];
  logic [23:0]  queue_addr [OUT_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_count;
  logic [151:0] queue_in;

  assign queue_in    = {beat_addr, beat_data};
  assign obeat_valid = queue_count != 2'd0;
  assign obeat_data  = queue_data[queue_head];
  assign obeat_addr  = {queue_addr[queue_head][23:22], pix_base, queue_addr[queue_head][21:0]};
  assign out_pop     = obeat_valid && obeat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (out_push) begin
        queue_tail <= (queue_tail == 2'(OUT_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (out_pop) begin
        queue_head <= (queue_head == 2'(OUT_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, out_push} - {1'b0, out_pop};
    end
  end

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_queue
    logic         queue_load;
    logic [151:0] queue_word;

    assign queue_load = out_push && queue_tail == 2'(entry);
    assign {queue_addr[entry], queue_data[entry]} = queue_word;

    mbrec_gated_bank #(
      .WIDTH (152)
    ) u_queue (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (queue_load),
      .d       (queue_in),
      .q       (queue_word)
    );
  end

  // CHROMA ROW 5
  // The write of n-1's row 5 is promised when its job starts. A read, the
  // first operation of a top chroma job, waits until no write is promised,
  // so the two stay in order on the port.
  logic r5_take;
  logic r5_send;
  logic r5_read;

  assign r5_take = r5_valid && r5_ready;
  assign r5_send = drain_first && dr_r5_write;
  assign r5_read = go_op && is_op_r5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r5_valid  <= 1'b0;
      r5_busy   <= 1'b0;
      r5_wait   <= 1'b0;
      r5_cr_sel <= 1'b0;
    end else begin
      if (go_op && op_index == 3'd0 && is_r5_write) begin
        r5_busy <= 1'b1;
      end else if (r5_take && r5_write) begin
        r5_busy <= 1'b0;
      end

      if (r5_send) begin
        r5_valid <= 1'b1;
      end else if (r5_read) begin
        r5_valid  <= 1'b1;
        r5_cr_sel <= is_r5_cr;
      end else if (r5_take) begin
        r5_valid <= 1'b0;
      end

      if (r5_read) begin
        r5_wait <= 1'b1;
      end else if (r5_rvalid) begin
        r5_wait <= 1'b0;
      end
    end
  end

  // Write flag and column, taken with either kind of access
  logic [7:0] r5_in;
  logic [7:0] r5_word;

  assign r5_in              = {r5_send, r5_send ? dr_r5_col : cur_x};
  assign {r5_write, r5_col} = r5_word;

  mbrec_gated_bank #(
    .WIDTH (8),
    .RESET (1'b1)
  ) u_r5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (r5_send | r5_read),
    .d       (r5_in),
    .q       (r5_word)
  );

  // Write data
  logic [127:0] r5_wdata_in;
  logic [127:0] r5_wdata;

  assign r5_wdata_in                = {result[2], result[1]};
  assign {r5_wdata_cr, r5_wdata_cb} = r5_wdata;

  mbrec_gated_bank #(
    .WIDTH (128)
  ) u_r5_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (r5_send),
    .d       (r5_wdata_in),
    .q       (r5_wdata)
  );

  // LINE BANK
  // Five macros share one address, one write bus and one read-data return.
  // The return is chosen by the select of the read READ_LATENCY cycles back.
  logic [63:0] line_word [5];
  logic [2:0]  line_read_sel [READ_LATENCY];

  always_ff @(posedge clk) begin
    line_read_sel[0] <= line_sel;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      line_read_sel[stage] <= line_read_sel[stage-1];
    end
  end

  always_comb begin
    case (line_read_sel[LAST])
      LINE_Y13: line_rdata = line_word[0];
      LINE_Y14: line_rdata = line_word[1];
      LINE_Y15: line_rdata = line_word[2];
      LINE_C6:  line_rdata = line_word[3];
      LINE_C7:  line_rdata = line_word[4];
      default:  line_rdata = line_word[0];
    endcase
  end

  mbrec_sram_256x64 u_line_y0 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req && line_sel == LINE_Y13),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_word[0])
  );

  mbrec_sram_256x64 u_line_y1 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req && line_sel == LINE_Y14),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_word[1])
  );

  mbrec_sram_256x64 u_line_y2 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req && line_sel == LINE_Y15),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_word[2])
  );

  mbrec_sram_256x64 u_line_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req && line_sel == LINE_C6),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_word[3])
  );

  mbrec_sram_256x64 u_line_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (line_req && line_sel == LINE_C7),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_word[4])
  );

  // OCCUPANCY
  // Words of the buffer that hold data still to be read. A word is taken by
  // the first write of a new macroblock's row and given back by the last read
  // of the previous one (a chroma job's third read is of the new Cb).
  // Nothing reads these, so they leave no logic.
  logic [63:0] live;
  logic [6:0]  occupancy;
  logic        take_direct;
  logic        take_landed;
  logic [5:0]  take_addr;
  logic        give_read;

  assign take_direct = go_direct;
  assign take_landed = drain_work_valid && work_pick[2] && drain_job[13];
  assign take_addr   = take_direct ? is_direct_addr : drain_work_addr;
  assign give_read   = go_read && ((phase_recon && op_index != 3'd2) || phase_flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live      <= 64'd0;
      occupancy <= 7'd0;
    end else begin
      if (take_direct) begin
        live[is_direct_addr] <= 1'b1;
      end
      if (take_landed) begin
        live[drain_work_addr] <= 1'b1;
      end
      if (give_read) begin
        live[is_op_work_addr] <= 1'b0;
      end
      occupancy <= occupancy + 7'(take_direct) + 7'(take_landed) - 7'(give_read);
    end
  end

  // The assertions sample the reset synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  a_occupancy : assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 7'd64);
  a_take_free : assert property (@(posedge clk) disable iff (!rst_n) !(take_direct || take_landed) || !live[take_addr]);
  a_give_live : assert property (@(posedge clk) disable iff (!rst_n) !give_read || live[is_op_work_addr]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
