// Register ring node with the configuration and status crossings to the core.
module mbrec_ring #(
  parameter logic [5:0] RING_NODE = 6'h15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_deblock_off,
  output logic [7:0]  cfg_pix_base,
  input  logic        stat_busy,
  input  logic        stat_param_error,
  input  logic [7:0]  stat_pic_count
);

  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_PIX_BASE = 8'h02;
  localparam logic [7:0] REG_STATUS   = 8'h03;
  localparam logic [7:0] REG_SCRATCH  = 8'h04;

  localparam logic [15:0] NODE_ID = 16'h4D52;

  // RESETS
  // Both halves of each handshake sit on the ring reset, so a core reset never
  // leaves the two toggles out of step. Each half enters and leaves that reset
  // at edges of its own clock. The node's registers then clear between
  // ring_clk edges, so cfg_copy never loads from half-cleared registers. The
  // core half's two toggles clear together, and the core's copy registers see
  // cfg_arrive as an ordinary timed path.
  logic node_rst_n;
  logic link_rst_n;

  mbrec_clocked_reset_sync u_node_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (node_rst_n)
  );

  mbrec_clocked_reset_sync u_link_reset_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

  // RING INPUT REGISTER
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      word <= ring_in_data;
    end
  end

  // DECODE
  logic [1:0]  word_kind;
  logic [5:0]  word_node;
  logic [7:0]  word_reg;
  logic [15:0] word_data;
  logic        addressed;
  logic        reg_write;
  logic        reg_read;

  assign word_kind = word[31:30];
  assign word_node = word[29:24];
  assign word_reg  = word[23:16];
  assign word_data = word[15:0];

  assign addressed = word_valid && (word_node == RING_NODE);
  assign reg_write = addressed && (word_kind == KIND_WRITE);
  assign reg_read  = addressed && (word_kind == KIND_READ);

  // REGISTERS
  logic        ctrl_enable;
  logic        ctrl_deblock_off;
  logic [7:0]  pix_base;
  logic [15:0] scratch;
  logic        status_busy;
  logic        status_param_error;
  logic [7:0]  status_pic_count;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ctrl_enable      <= 1'b1;
      ctrl_deblock_off <= 1'b0;
      pix_base         <= 8'h00;
      scratch          <= 16'h0000;
    end else if (reg_write) begin
      case (word_reg)
        REG_CTRL: begin
          ctrl_enable      <= word_data[0];
          ctrl_deblock_off <= word_data[1];
        end
        REG_PIX_BASE: begin
          pix_base <= word_data[7:0];
        end
        REG_SCRATCH: begin
          scratch <= word_data;
        end
        default: begin
        end
      endcase
    end
  end

  // READ AND FORWARD
  logic [15:0] read_value;

  always_comb begin
    case (word_reg)
      REG_ID:       read_value = NODE_ID;
      REG_CTRL:     read_value = {14'd0, ctrl_deblock_off, ctrl_enable};
      REG_PIX_BASE: read_value = {8'd0, pix_base};
      REG_STATUS:   read_value = {status_pic_count, 6'd0, status_param_error, status_busy};
      REG_SCRATCH:  read_value = scratch;
      default:      read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_valid) begin
      if (reg_read) begin
        ring_out_data <= {KIND_RESPONSE, word_node, word_reg, read_value};
      end else begin
        ring_out_data <= word;
      end
    end
  end

  // CONFIGURATION SEND, RING SIDE
  // cfg_copy holds {tag, deblock_off, enable, pix_base} from the send until
  // the core's acknowledge returns. The tag is the last fresh-copy request
  // seen, so the core knows which copy answers its request.
  logic        cfg_req;
  logic        cfg_ack_synced;
  logic        cfg_pending;
  logic        cfg_send;
  logic        cfg_write;
  logic [10:0] cfg_copy;
  logic        fresh_request;
  logic        fresh_synced;
  logic        fresh_seen;
  logic        fresh_change;
  logic        cfg_ack;

  mbrec_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (node_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_synced)
  );

  mbrec_sync #(.WIDTH(1)) u_fresh_sync (
    .clk   (ring_clk),
    .rst_n (node_rst_n),
    .d     (fresh_request),
    .q     (fresh_synced)
  );

  assign cfg_write    = reg_write && ((word_reg == REG_CTRL) || (word_reg == REG_PIX_BASE));
  assign fresh_change = fresh_synced != fresh_seen;
  assign cfg_send     = cfg_pending && (cfg_req == cfg_ack_synced);

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      cfg_req     <= 1'b0;
      cfg_pending <= 1'b0;
      fresh_seen  <= 1'b0;
    end else begin
      if (cfg_send) begin
        cfg_req <= ~cfg_req;
      end
      cfg_pending <= (cfg_pending && !cfg_send) || cfg_write || fresh_change;
      fresh_seen  <= fresh_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_send) begin
      cfg_copy <= {fresh_seen, ctrl_deblock_off, ctrl_enable, pix_base};
    end
  end

  // STATUS RECEIVE, RING SIDE
  logic       stat_req;
  logic       stat_req_synced;
  logic       stat_ack;
  logic [9:0] stat_copy;

  mbrec_sync #(.WIDTH(1)) u_stat_req_sync (
    .clk   (ring_clk),
    .rst_n (node_rst_n),
    .d     (stat_req),
    .q     (stat_req_synced)
  );

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      stat_ack           <= 1'b0;
      status_busy        <= 1'b0;
      status_param_error <= 1'b0;
      status_pic_count   <= 8'h00;
    end else if (stat_req_synced != stat_ack) begin
      stat_ack           <= stat_req_synced;
      status_busy        <= stat_copy[0];
      status_param_error <= stat_copy[1];
      status_pic_count   <= stat_copy[9:2];
    end
  end

  // CONFIGURATION RECEIVE, CORE SIDE
  logic cfg_req_synced;
  logic cfg_arrive;
  logic last_tag;
  logic fresh_outstanding;
  logic fresh_answer;
  logic fresh_ask;
  logic core_running;

  mbrec_sync #(.WIDTH(1)) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_synced)
  );

  assign cfg_arrive        = cfg_req_synced != cfg_ack;
  assign fresh_outstanding = fresh_request != last_tag;
  assign fresh_answer      = cfg_arrive && fresh_outstanding && (cfg_copy[10] == fresh_request);
  assign fresh_ask         = core_running && !cfg_valid && !fresh_outstanding;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_ack       <= 1'b0;
      last_tag      <= 1'b0;
      fresh_request <= 1'b0;
    end else begin
      if (cfg_arrive) begin
        cfg_ack  <= cfg_req_synced;
        last_tag <= cfg_copy[10];
      end
      if (fresh_ask) begin
        fresh_request <= ~fresh_request;
      end
    end
  end

  // Requests wait for the end of a core reset, so that the answer cannot be
  // lost to the reset and the request repeated over and over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid       <= 1'b0;
      cfg_enable      <= 1'b0;
      cfg_deblock_off <= 1'b0;
      cfg_pix_base    <= 8'h00;
    end else if (cfg_arrive) begin
      if (fresh_answer) begin
        cfg_valid <= 1'b1;
      end
      cfg_enable      <= cfg_copy[8];
      cfg_deblock_off <= cfg_copy[9];
      cfg_pix_base    <= cfg_copy[7:0];
    end
  end

  // STATUS SEND, CORE SIDE
  // A core reset clears the status registers asynchronously, so a copy taken
  // at the edge where it asserts can mix old and cleared bits. A copy taken
  // at edge n is therefore sent at edge n+3, and only if core_running was the
  // same at edges n-1 and n+1. Otherwise it is taken again. running_delay[0]
  // can go metastable at that edge and feeds only running_delay[1].
  logic [9:0] stat_now;
  logic       stat_ack_synced;
  logic       stat_take;
  logic [2:0] stat_taken;      // a copy taken one to three edges back
  logic       stat_unsent;
  logic       stat_settled;
  logic [3:0] running_delay;   // core_running one to four edges back

  mbrec_sync #(.WIDTH(1)) u_stat_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (stat_ack),
    .q     (stat_ack_synced)
  );

  assign stat_now     = {stat_pic_count, stat_param_error, stat_busy};
  assign stat_take    = (stat_req == stat_ack_synced) && (stat_taken == 3'b000) && (stat_unsent || (stat_now != stat_copy));
  assign stat_settled = running_delay[3] == running_delay[1];

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      running_delay <= 4'b0000;
      stat_taken    <= 3'b000;
      stat_unsent   <= 1'b0;
      stat_req      <= 1'b0;
    end else begin
      running_delay <= {running_delay[2:0], core_running};
      stat_taken    <= {stat_taken[1:0], stat_take};
      if (stat_taken[2]) begin
        stat_unsent <= !stat_settled;
      end
      if (stat_taken[2] && stat_settled) begin
        stat_req <= ~stat_req;
      end
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stat_copy <= 10'd0;
    end else if (stat_take) begin
      stat_copy <= stat_now;
    end
  end

endmodule
