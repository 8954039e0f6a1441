// Reference window fetch: requests, window fill, chroma row 5 and the window macros.
module mbrec_fetch
  import mbrec_pkg::*;
#(
  parameter int READ_LATENCY = 3   // wrapper request to rdata, in cycles
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FETCH COMMAND
  input  logic                  fcmd_valid,
  output logic                  fcmd_ready,
  input  fetch_cmd_t            fcmd,

  // REFERENCE REQUEST
  output logic                  refreq_valid,
  input  logic                  refreq_ready,
  output logic [31:0]           refreq_data,

  // REFERENCE DATA
  input  logic                  refrd_valid,
  output logic                  refrd_ready,
  input  logic [127:0]          refrd_data,

  // CHROMA ROW 5
  input  logic                  r5_valid,
  output logic                  r5_ready,
  input  logic                  r5_write,
  input  logic [6:0]            r5_col,
  input  logic [63:0]           r5_wdata_cb,
  input  logic [63:0]           r5_wdata_cr,
  output logic                  r5_rvalid,
  output logic [63:0]           r5_rdata_cb,
  output logic [63:0]           r5_rdata_cr,

  // WINDOWS TO INTERPOLATION
  output logic                  win_valid,
  input  logic                  win_ready,
  output logic                  win_part8x8,
  output logic [3:0][1:0]       win_lists,
  output logic [3:0][1:0][2:0]  win_mvx_frac,
  output logic [3:0][1:0][2:0]  win_mvy_frac,
  input  logic                  win_release,
  input  logic                  win_rd_valid,
  output logic                  win_rd_ready,
  input  logic [6:0]            win_rd_addr,
  input  logic [1:0]            win_rd_lists,
  output logic                  win_rvalid,
  output logic [63:0]           win_rdata0,
  output logic [63:0]           win_rdata1
);

  // COMMAND
  // A direction of 0 is taken as list 0. mv_valid repeats what dir says.
  logic [3:0][1:0] cmd_lists;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0] unused_mv_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_mv_valid = fcmd.mv_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cmd_lists[k] = (fcmd.dir[k] == 2'd0) ? DIR_L0 : fcmd.dir[k];
    end
  end

  // REQUESTS
  logic        cmd_space;
  logic        req_valid;
  logic        req_ready;
  logic [31:0] req_word;
  logic        req_list;
  logic [1:0]  req_plane;
  logic        req_large;
  logic [1:0]  req_part;
  logic        req_last;
  logic        req_skid_ready;
  logic        track_space;
  logic        req_push;

  mbrec_fetch_request u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (fcmd_valid),
    .cmd_ready   (fcmd_ready),
    .cmd_mb_x    (fcmd.mb_x),
    .cmd_mb_y    (fcmd.mb_y),
    .cmd_part8x8 (fcmd.part8x8),
    .cmd_lists   (cmd_lists),
    .cmd_mv      (fcmd.mv),
    .cmd_space   (cmd_space),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_word    (req_word),
    .req_list    (req_list),
    .req_plane   (req_plane),
    .req_large   (req_large),
    .req_part    (req_part),
    .req_last    (req_last)
  );

  assign req_ready = req_skid_ready & track_space;
  assign req_push  = req_valid & req_ready;

  mbrec_fetch_skid #(
    .WIDTH       (32),
    .OUT_GATED   (0),
    .SPARE_GATED (32)
  ) u_request_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (req_push),
    .in_ready  (req_skid_ready),
    .in_data   (req_word),
    .out_valid (refreq_valid),
    .out_ready (refreq_ready),
    .out_data  (refreq_data)
  );

  // BEAT TAGS
  logic       beat_take;
  logic       tag_list;
  logic       tag_pair;
  logic       tag_tail;
  logic [6:0] tag_addr_low;
  logic [6:0] tag_addr_high;
  logic       tag_last;

  assign beat_take = refrd_valid & refrd_ready;

  mbrec_fetch_track u_track (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (req_push),
    .push_list      (req_list),
    .push_plane     (req_plane),
    .push_large     (req_large),
    .push_part      (req_part),
    .push_last      (req_last),
    .space          (track_space),
    .beat_take      (beat_take),
    .beat_list      (tag_list),
    .beat_pair      (tag_pair),
    .beat_tail      (tag_tail),
    .beat_addr_low  (tag_addr_low),
    .beat_addr_high (tag_addr_high),
    .beat_last      (tag_last)
  );

  // BEAT SKID
  localparam int BEAT_W = 146;

  logic              head_valid;
  logic              head_pop;
  logic [BEAT_W-1:0] head;
  logic              head_list;
  logic              head_pair;
  logic              head_tail;
  logic [6:0]        head_addr_low;
  logic [6:0]        head_addr_high;
  logic              head_last;
  logic [127:0]      head_data;

  mbrec_fetch_skid #(
    .WIDTH       (BEAT_W),
    .OUT_GATED   (BEAT_W - 128),
    .SPARE_GATED (BEAT_W - 128)
  ) u_beat_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (refrd_valid),
    .in_ready  (refrd_ready),
    .in_data   ({tag_list, tag_pair, tag_tail, tag_addr_low, tag_addr_high, tag_last, refrd_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  assign {head_list, head_pair, head_tail, head_addr_low, head_addr_high, head_last, head_data} = head;

  // MACROBLOCK PHASES
  // The windows hold one macroblock. The read starts when its last beat and
  // both tail queues are written, and ends with interpolation's release.
  logic reading;
  logic done_pending;
  logic r5_go;
  logic fill_open;
  logic fill_grant;

  logic [1:0]       tail_empty;
  logic [1:0]       tail_full;
  logic [1:0]       tail_push;
  logic [1:0]       tail_pop;
  logic [1:0][6:0]  tail_addr;
  logic [1:0][23:0] tail_data;

  assign fill_open  = ~reading & ~done_pending;
  assign fill_grant = ~reading & ~r5_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      if (head_pop & head_last) begin
        done_pending <= 1'b1;
      end else if (done_pending & (&tail_empty)) begin
        done_pending <= 1'b0;
      end
      if (done_pending & (&tail_empty)) begin
        reading <= 1'b1;
      end else if (win_release) begin
        reading <= 1'b0;
      end
    end
  end

  // FILL
  // Per macro and cycle, the head beat's words go first. A tail waits in its
  // queue and is written in a cycle when the beats are for the other list.
  logic             pair_high;      // first word of a pair is written
  logic             pair_set;
  logic             pair_clear;
  logic [1:0]       fill_write;
  logic [1:0][6:0]  fill_addr;
  logic [1:0][63:0] fill_data;

  always_comb begin
    fill_write = 2'b00;
    fill_addr  = '0;
    fill_data  = '0;
    tail_push  = 2'b00;
    tail_pop   = 2'b00;
    head_pop   = 1'b0;
    pair_set   = 1'b0;
    pair_clear = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (fill_grant) begin
        if (head_valid & fill_open & (head_list == d[0])) begin
          if (head_pair & ~pair_high) begin
            fill_write[d] = 1'b1;
            fill_addr[d]  = head_addr_low;
            fill_data[d]  = head_data[63:0];
            pair_set      = 1'b1;
          end else if (head_pair) begin
            fill_write[d] = 1'b1;
            fill_addr[d]  = head_addr_high;
            fill_data[d]  = head_data[127:64];
            pair_clear    = 1'b1;
            head_pop      = 1'b1;
          end else if (~head_tail | ~tail_full[d]) begin
            fill_write[d] = 1'b1;
            fill_addr[d]  = head_addr_low;
            fill_data[d]  = head_data[63:0];
            tail_push[d]  = head_tail;
            head_pop      = 1'b1;
          end else begin
            fill_write[d] = 1'b1;
            fill_addr[d]  = tail_addr[d];
            fill_data[d]  = {40'd0, tail_data[d]};
            tail_pop[d]   = 1'b1;
          end
        end else if (~tail_empty[d]) begin
          fill_write[d] = 1'b1;
          fill_addr[d]  = tail_addr[d];
          fill_data[d]  = {40'd0, tail_data[d]};
          tail_pop[d]   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_high <= 1'b0;
    end else if (pair_set) begin
      pair_high <= 1'b1;
    end else if (pair_clear) begin
      pair_high <= 1'b0;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_tail
    mbrec_fetch_tail u_tail (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (tail_push[d]),
      .push_addr (head_addr_high),
      .push_data (head_data[87:64]),
      .pop       (tail_pop[d]),
      .head_addr (tail_addr[d]),
      .head_data (tail_data[d]),
      .empty     (tail_empty[d]),
      .full      (tail_full[d])
    );
  end

  // CHROMA ROW 5
  // One access at a time, held for a single cycle with priority over fill
  // and window reads. r5_ready is low in the cycle after, so the others get
  // at least every second cycle.
  logic        r5_full;
  logic        r5_take;
  logic        r5_write_q;
  logic [6:0]  r5_col_q;
  logic [63:0] r5_cb_q;
  logic [63:0] r5_cr_q;

  assign r5_take = r5_valid & r5_ready;
  assign r5_go   = r5_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r5_full  <= 1'b0;
      r5_ready <= 1'b0;
    end else begin
      r5_full  <= r5_take;
      r5_ready <= ~r5_take;
    end
  end

  // Access bank
  localparam int ACCESS_W = 136;

  logic [ACCESS_W-1:0] access_in;
  logic [ACCESS_W-1:0] access_q;

  assign access_in = {r5_write, r5_col, r5_wdata_cb, r5_wdata_cr};

  assign {r5_write_q, r5_col_q, r5_cb_q, r5_cr_q} = access_q;

  mbrec_gated_bank #(
    .WIDTH (ACCESS_W)
  ) u_access (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (r5_take),
    .d       (access_in),
    .q       (access_q)
  );

  // WINDOW READS
  logic win_read;

  assign win_rd_ready = reading & ~r5_go;
  assign win_read     = win_rd_valid & win_rd_ready;

  // READ RETURN
  logic [READ_LATENCY-1:0] win_read_delay;
  logic [READ_LATENCY-1:0] r5_read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_read_delay <= '0;
      r5_read_delay  <= '0;
    end else begin
      win_read_delay <= {win_read_delay[READ_LATENCY-2:0], win_read};
      r5_read_delay  <= {r5_read_delay[READ_LATENCY-2:0], r5_go & ~r5_write_q};
    end
  end

  assign win_rvalid  = win_read_delay[READ_LATENCY-1];
  assign r5_rvalid   = r5_read_delay[READ_LATENCY-1];
  assign r5_rdata_cb = win_rdata0;
  assign r5_rdata_cr = win_rdata1;

  // MACRO PORTS
  logic [1:0]       mem_req;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][63:0] mem_wdata;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (r5_go) begin
        mem_req[d]   = 1'b1;
        mem_we[d]    = r5_write_q;
        mem_addr[d]  = {1'b1, r5_col_q};
        mem_wdata[d] = (d == 0) ? r5_cb_q : r5_cr_q;
      end else if (reading) begin
        mem_req[d]   = win_rd_valid & win_rd_lists[d];
        mem_we[d]    = 1'b0;
        mem_addr[d]  = {1'b0, win_rd_addr};
        mem_wdata[d] = fill_data[d];
      end else begin
        mem_req[d]   = fill_write[d];
        mem_we[d]    = 1'b1;
        mem_addr[d]  = {1'b0, fill_addr[d]};
        mem_wdata[d] = fill_data[d];
      end
    end
  end

  mbrec_sram_256x64 u_win0 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (mem_req[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr[0]),
    .wdata   (mem_wdata[0]),
    .rdata   (win_rdata0)
  );

  mbrec_sram_256x64 u_win1 (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (mem_req[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr[1]),
    .wdata   (mem_wdata[1]),
    .rdata   (win_rdata1)
  );

  // DESCRIPTOR
  // Filled when the command is taken with its last request, emptied when
  // interpolation starts on the macroblock. The next command's requests
  // wait until the windows are also released, so every beat they bring has
  // room at once. A beat held back behind a full window could stall an
  // arbiter that serves pixel writes only after the read, and the pixel
  // output is what frees the windows.
  logic                  desc_valid;
  logic [3:0][1:0][2:0]  cmd_mvx_frac;
  logic [3:0][1:0][2:0]  cmd_mvy_frac;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 2; l++) begin
        cmd_mvx_frac[k][l] = fcmd.mv[k][l].mvx[2:0];
        cmd_mvy_frac[k][l] = fcmd.mv[k][l].mvy[2:0];
      end
    end
  end

  assign cmd_space = ~desc_valid & ~reading;
  assign win_valid = reading & desc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (fcmd_valid & fcmd_ready) begin
      desc_valid <= 1'b1;
    end else if (win_valid & win_ready) begin
      desc_valid <= 1'b0;
    end
  end

  // Descriptor bank
  localparam int DESC_W = 57;

  logic              desc_load;
  logic [DESC_W-1:0] desc_in;
  logic [DESC_W-1:0] desc_q;

  assign desc_load = fcmd_valid & fcmd_ready;
  assign desc_in   = {fcmd.part8x8, cmd_lists, cmd_mvx_frac, cmd_mvy_frac};

  assign {win_part8x8, win_lists, win_mvx_frac, win_mvy_frac} = desc_q;

  mbrec_gated_bank #(
    .WIDTH (DESC_W)
  ) u_desc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (desc_load),
    .d       (desc_in),
    .q       (desc_q)
  );

endmodule
