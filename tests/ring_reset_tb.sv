`timescale 1ns/1ps
module ring_reset_tb;

  localparam logic [5:0] NODE         = 6'h15;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_PIX_BASE = 8'h02;
  localparam logic [7:0] REG_STATUS   = 8'h03;
  localparam logic [9:0] NODE_RESET   = 10'b01_0000_0000;  // {deblock_off, enable, pix_base}
  localparam real        RING_PERIOD  = 20.0;
  localparam real        EARLY        = 0.1;     // a reset falls this long before a clk edge
  localparam real        SKEW         = 0.3;     // later arrival of that reset at one flop or bit group
  localparam real        CLEAR        = 1.0;     // releases keep this far from every clk edge
  localparam int         COPY_BOUND   = 8;       // ring cycles, crossing bounds of the specification
  localparam int         STATUS_BOUND = 10;
  localparam int         VALID_BOUND  = 14;
  localparam int         OFFSETS      = 13;      // clk edges swept after a write or a status change
  localparam int         ROUNDS       = 8;       // each moves the write by one ring cycle against clk
  localparam int         REPORT_LIMIT = 10;
  localparam int         SEND_TRIALS  = 400;     // each puts the first clk edge after the send 1/400 period later
  localparam real        LINK_DELAY   = 0.6;     // later arrival of the ring reset at the core half's synchronizer

  // CLOCKS
  real     period_ns;
  real     high_ns;
  real     clk_stretch;                           // added once to the next low phase of clk
  logic    clk;
  logic    ring_clk;
  realtime clk_rise;

  initial begin
    period_ns = 7.299;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_stretch = 0.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns + clk_stretch) clk = 1'b1;
      clk_stretch = 0.0;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.234;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    clk_rise = $realtime;

  // DESIGN UNDER TEST
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_deblock_off;
  logic [7:0]  cfg_pix_base;
  logic        stat_busy;
  logic        stat_param_error;
  logic [7:0]  stat_pic_count;

  mbrec_ring #(
    .RING_NODE (NODE)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (1'b0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_deblock_off  (cfg_deblock_off),
    .cfg_pix_base     (cfg_pix_base),
    .stat_busy        (stat_busy),
    .stat_param_error (stat_param_error),
    .stat_pic_count   (stat_pic_count)
  );

  // FAULTS
  int    faults;
  string first_fault;
  string trial_name;

  function automatic void fault(string message);
    faults++;
    if (faults == 1)
      first_fault = $sformatf("%s, %s at %0.3f ns", trial_name, message, $realtime);
    if (faults <= REPORT_LIMIT)
      $display("ring_reset: %s, %s at %0.3f ns", trial_name, message, $realtime);
  endfunction

  // STATUS REGISTERS
  // Driven as the core's registers: loaded at clk edges and cleared by the core reset, the low nibble
  // of the count at once and the other bits SKEW later.
  logic [9:0] status_next;                        // {count, param_error, busy}
  logic       late_rst_n;
  logic [3:0] count_low;
  logic [5:0] status_rest;                        // {count[7:4], param_error, busy}

  always @(rst_n)
    late_rst_n <= #(SKEW) rst_n;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      count_low <= 4'h0;
    else
      count_low <= status_next[5:2];

  always @(posedge clk or negedge late_rst_n)
    if (!late_rst_n)
      status_rest <= 6'h00;
    else
      status_rest <= {status_next[9:6], status_next[1:0]};

  assign stat_pic_count   = {status_rest[5:2], count_low};
  assign stat_param_error = status_rest[1];
  assign stat_busy        = status_rest[0];

  function automatic logic [15:0] status_word(logic [9:0] status);
    return {status[9:2], 6'd0, status[1:0]};
  endfunction

  // Every status the inputs held at a falling edge of clk in the current trial, which STATUS may show
  bit status_held [logic [15:0]];

  always @(negedge clk)
    if (!$isunknown({stat_pic_count, stat_param_error, stat_busy}))
      status_held[status_word({stat_pic_count, stat_param_error, stat_busy})] = 1;

  // RING TRAFFIC
  // Words are driven after a rising edge of ring_clk and taken by the node at the next one. Queued words
  // go first. While polling is on, every cycle without one carries a read of STATUS.
  logic [31:0] ring_words [$];
  bit          polling;

  function automatic logic [31:0] ring_word(logic [1:0] kind, logic [7:0] register, logic [15:0] data);
    return {kind, NODE, register, data};
  endfunction

  always @(posedge ring_clk) begin
    if (ring_words.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_words.pop_front();
    end else if (polling) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_word(2'd2, REG_STATUS, 16'h0000);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 32'h0000_0000;
    end
  end

  // STATUS READS
  int          status_reads;
  int          status_wrong;
  string       first_wrong_read;
  logic [15:0] status_read;                       // the last STATUS read back

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31:16] === {2'd3, NODE, REG_STATUS}) begin
      status_reads++;
      status_read = ring_out_data[15:0];
      if ($isunknown(status_read) || !status_held.exists(status_read)) begin
        status_wrong++;
        if (status_wrong == 1)
          first_wrong_read = $sformatf("%s, %h at %0.3f ns", trial_name, status_read, $realtime);
        fault($sformatf("STATUS read %h, a status the core never held", status_read));
      end
    end
  end

  // CONFIGURATION COPY
  // A toggle has arrived when the synchronizer output changed at one clk edge and the core half was out
  // of reset before that edge and the next. The core must hold the copy sent from that next edge on,
  // and nothing else may change it. Values are taken before each edge and judged at the falling edge.
  bit         judging;
  bit         copy_flying;                        // a write was taken and its copy has not arrived
  logic [9:0] node_copy;                          // {deblock_off, enable, pix_base} in the node
  logic [9:0] copy_sent;
  logic [9:0] core_expected;
  logic       link_before;
  logic       request_before;
  int         arrivals;
  int         wrong_samples;

  always @(posedge clk) begin
    logic link_now;
    logic request_now;
    link_now = dut.link_rst_n;
    request_now = dut.cfg_req_synced;
    if (judging && link_before === 1'b1 && link_now === 1'b1 && request_now !== request_before) begin
      if (copy_flying) begin
        arrivals++;
        core_expected = copy_sent;
        copy_flying = 0;
      end else
        fault("a toggle reached the core with no copy in flight");
    end
    link_before = link_now;
    request_before = request_now;
  end

  always @(negedge clk) begin
    if (judging && {cfg_valid, cfg_deblock_off, cfg_enable, cfg_pix_base} !== {1'b1, core_expected}) begin
      wrong_samples++;
      if (wrong_samples == 1)
        fault($sformatf("core holds valid %b, deblock_off %b, enable %b, PIX_BASE %h, expected %b %b %h",
                        cfg_valid, cfg_deblock_off, cfg_enable, cfg_pix_base, core_expected[9],
                        core_expected[8], core_expected[7:0]));
    end
  end

  always @(negedge dut.link_rst_n)
    copy_flying = 0;

  // RESET SKEW AT THE TOGGLES
  // When the core half enters reset, one toggle of the configuration pair keeps its value for SKEW, as a
  // later arrival of the reset at that flop would. It is then forced to its reset value and released,
  // because a released variable keeps the forced value until the flop next assigns it.
  int   late_toggle;                              // 0 none, 1 the synchronized request, 2 the acknowledge
  logic late_value;

  always @(negedge dut.link_rst_n) begin
    if (late_toggle == 1) begin
      late_value = dut.u_cfg_req_sync.q;
      force dut.u_cfg_req_sync.q = late_value;
      #(SKEW);
      force dut.u_cfg_req_sync.q = 1'b0;
      release dut.u_cfg_req_sync.q;
    end else if (late_toggle == 2) begin
      late_value = dut.cfg_ack;
      force dut.cfg_ack = late_value;
      #(SKEW);
      force dut.cfg_ack = 1'b0;
      release dut.cfg_ack;
    end
  end

  // RESET SKEW IN THE NODE
  // Switched on for the send trials. The node's reset net follows the synchronizer output SKEW late, while the low
  // nibble of pix_base clears with the output itself. The core half's first synchronizer stage samples
  // ring_rst_n LINK_DELAY late. The simulator makes the input of both synchronizers one net with
  // ring_rst_n, so a flop of the testbench samples the late reset and is forced onto stage1.
  bit         node_skew;
  logic       node_rst_late;
  logic       link_rst_late;
  logic       link_stage1;
  logic [7:0] early_base;

  always @(dut.u_node_reset_sync.rst_n_out)
    node_rst_late <= #(SKEW) dut.u_node_reset_sync.rst_n_out;

  always @(ring_rst_n)
    link_rst_late <= #(LINK_DELAY) ring_rst_n;

  always @(posedge clk)
    link_stage1 <= link_rst_late;

  always @(negedge dut.u_node_reset_sync.rst_n_out) begin
    if (node_skew) begin
      early_base = {dut.pix_base[7:4], 4'h0};
      force dut.pix_base = early_base;
      #(SKEW);
      force dut.pix_base = 8'h00;
      release dut.pix_base;
    end
  end

  // STEPS
  // Queues a write between ring edges and returns at the edge where the node takes it
  task automatic ring_write(logic [7:0] register, logic [15:0] data);
    @(negedge ring_clk);
    ring_words.push_back(ring_word(2'd1, register, data));
    if (register == REG_CTRL)
      node_copy[9:8] = {data[1], data[0]};
    else if (register == REG_PIX_BASE)
      node_copy[7:0] = data[7:0];
    copy_sent = node_copy;
    @(posedge ring_clk);
    @(posedge ring_clk);
    copy_flying = 1;
  endtask

  task automatic wait_copy(logic [9:0] copy, int ring_cycles, string what);
    realtime limit;
    limit = $realtime + ring_cycles * RING_PERIOD;
    while ($realtime < limit) begin
      @(negedge clk);
      if ({cfg_valid, cfg_deblock_off, cfg_enable, cfg_pix_base} === {1'b1, copy})
        return;
    end
    fault($sformatf("%s: core holds %b %b %b %h, not %b %b %h within %0d ring cycles", what, cfg_valid,
                    cfg_deblock_off, cfg_enable, cfg_pix_base, copy[9], copy[8], copy[7:0], ring_cycles));
  endtask

  task automatic wait_status(logic [15:0] word, int ring_cycles, string what);
    repeat (ring_cycles) begin
      @(negedge ring_clk);
      if (status_read === word)
        return;
    end
    fault($sformatf("%s: STATUS reads %h, not %h within %0d ring cycles", what, status_read, word, ring_cycles));
  endtask

  // Releases ring_rst_n in the middle of a ring cycle and at least CLEAR from every clk edge
  task automatic release_ring();
    realtime phase;
    @(negedge ring_clk);
    phase = $realtime - clk_rise;
    while (phase < CLEAR || phase > period_ns - CLEAR) begin
      #0.5;
      phase = $realtime - clk_rise;
    end
    ring_rst_n = 1'b1;
  endtask

  // Both resets, the ring released first, then the core, which asks for a fresh copy
  task automatic restart();
    judging = 0;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    status_next = 10'd0;
    node_copy = NODE_RESET;
    repeat (3) @(posedge ring_clk);
    release_ring();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_copy(NODE_RESET, VALID_BOUND, "fresh copy after both resets");
  endtask

  // Three copies (the fresh one, a1, then CTRL and 33 merged) leave both toggles and the synchronized
  // request at 1
  task automatic three_copies();
    ring_words.push_back(ring_word(2'd1, REG_PIX_BASE, 16'h00a1));
    ring_words.push_back(ring_word(2'd1, REG_CTRL, 16'h0003));
    ring_words.push_back(ring_word(2'd1, REG_PIX_BASE, 16'h0033));
    node_copy = 10'b11_0011_0011;
    wait_copy(node_copy, 2 * COPY_BOUND, "setup");
    repeat (4) @(posedge ring_clk);
    if (dut.cfg_req !== 1'b1 || dut.cfg_req_synced !== 1'b1 || dut.cfg_ack !== 1'b1)
      fault($sformatf("setup: toggles %b, %b and %b after three copies, not all 1", dut.cfg_req,
                      dut.cfg_req_synced, dut.cfg_ack));
  endtask

  // CONFIGURATION TRIAL
  // Three copies (the fresh one, a1, then CTRL and 33 merged) leave both toggles at 1. PIX_BASE is
  // then written 5c, and the ring reset falls EARLY before the clk edge offset + 2 after the node takes
  // that write. Each round takes the write one ring cycle later, which moves it 5.402 ns against clk.
  // After the release the first write the node can take must reach the core.
  int config_trials;
  int config_wrong [3];                           // by late toggle
  int met_flight [3];
  int flight_taken [3];
  int flight_abandoned [3];
  string late_names [3] = '{"no toggle late", "request late", "acknowledge late"};

  task automatic config_trial(int round, int offset, int late);
    bit      in_flight;
    int      arrived;
    realtime write_phase;
    trial_name = $sformatf("configuration trial %0d (%s, edge %0d)", config_trials, late_names[late], offset + 2);
    config_trials++;
    restart();

    three_copies();

    // Write in flight, ring reset
    repeat (round) @(posedge ring_clk);
    core_expected = node_copy;
    arrivals = 0;
    wrong_samples = 0;
    judging = 1;
    ring_write(REG_PIX_BASE, 16'h005c);
    write_phase = $realtime - clk_rise;
    late_toggle = late;
    @(posedge clk);
    repeat (offset) @(posedge clk);
    #(period_ns - EARLY);
    in_flight = dut.cfg_req !== dut.cfg_req_synced;
    ring_rst_n = 1'b0;
    node_copy = NODE_RESET;
    repeat (3) @(posedge ring_clk);
    arrived = arrivals;
    late_toggle = 0;
    if (in_flight) begin
      met_flight[late]++;
      if (arrived > 0)
        flight_taken[late]++;
      else
        flight_abandoned[late]++;
    end
    $display("ring_reset: %s, round %0d, write %0.3f ns after a clk edge, copy %s, core holds %h", trial_name,
             round, write_phase, in_flight ? (arrived > 0 ? "in flight and taken" : "in flight and abandoned")
             : (arrived > 0 ? "arrived before the reset" : "not sent"), cfg_pix_base);

    // First write after the release
    release_ring();
    @(posedge ring_clk);
    ring_write(REG_PIX_BASE, 16'h0096);
    repeat (COPY_BOUND) @(posedge ring_clk);
    if ({cfg_valid, cfg_deblock_off, cfg_enable, cfg_pix_base} !== {1'b1, node_copy})
      fault($sformatf("PIX_BASE 96 written after the release, core holds %h after %0d ring cycles", cfg_pix_base,
                      COPY_BOUND));
    judging = 0;
    if (wrong_samples > 0)
      config_wrong[late]++;
  endtask

  // STATUS TRIAL
  // A nonzero status is held until STATUS shows it, then the count steps by one, and the core reset falls
  // EARLY before the clk edge offset + 1 after that step. STATUS is read in every ring cycle throughout.
  int status_trials;
  int status_free;                                // the core reset met a free status handshake
  int status_busy;

  task automatic status_trial(int round, int offset);
    logic [9:0] first;
    logic [9:0] second;
    trial_name = $sformatf("status trial %0d (edge %0d)", status_trials, offset + 1);
    first = {4'(1 + status_trials % 15), 4'h5, 2'b11};
    second = {4'(1 + status_trials % 15), 4'h6, 2'b11};
    status_trials++;

    @(negedge clk);
    status_held.delete();
    status_held[16'h0000] = 1;
    status_next = first;
    wait_status(status_word(first), STATUS_BOUND + 3, "first status");
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    status_next = second;
    @(posedge clk);
    repeat (offset) @(posedge clk);
    #(period_ns - EARLY);
    if (dut.stat_req === dut.stat_ack_synced)
      status_free++;
    else
      status_busy++;
    rst_n = 1'b0;
    #(2.0 * SKEW);
    status_next = 10'd0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait_status(16'h0000, STATUS_BOUND + 3, "status cleared by the core reset");
    wait_copy(node_copy, VALID_BOUND, "fresh copy after the core reset");
    $display("ring_reset: %s, round %0d, STATUS %h, then %h, then 0", trial_name, round, status_word(first),
             status_word(second));
  endtask

  // SEND TRIALS
  // Set up as a configuration trial, with the node skew on. ring_rst_n falls EARLY before the ring_clk
  // edge at which the node sends the copy of 5c. Before that edge clk is stretched once, so that the
  // first clk edge after the send comes (index + 0.5) / SEND_TRIALS of a period later. The copy reaches
  // the core when that edge comes before the core half's synchronizer sees the reset. Either way the
  // core must end with CTRL 3 and PIX_BASE 33 or 5c.
  int send_trials;
  int send_window;                                // the copy sent at the ring reset reached the core
  int send_wrong;

  task automatic send_trial(int index);
    realtime     send_edge;
    real         edge_delay;
    logic [9:0]  old_copy;
    logic [9:0]  new_copy;
    logic [10:0] held;                            // {valid, deblock_off, enable, pix_base} in the core
    bit          window;
    trial_name = $sformatf("send trial %0d", index);
    send_trials++;
    restart();

    three_copies();

    // Write, clk phase, ring reset
    old_copy = node_copy;
    core_expected = node_copy;
    arrivals = 0;
    wrong_samples = 0;
    judging = 1;
    ring_write(REG_PIX_BASE, 16'h005c);
    new_copy = node_copy;
    send_edge = $realtime + 2 * RING_PERIOD;
    edge_delay = (index + 0.5) * period_ns / SEND_TRIALS;
    window = edge_delay < LINK_DELAY - EARLY;
    @(posedge clk);
    clk_stretch = send_edge + edge_delay - $realtime - period_ns;
    clk_stretch = clk_stretch - period_ns * $floor(clk_stretch / period_ns);
    #(send_edge - EARLY - $realtime);
    if (dut.cfg_send !== 1'b1)
      fault("no copy sent at the ring_clk edge after the ring reset falls");
    ring_rst_n = 1'b0;
    node_copy = NODE_RESET;
    #(EARLY);
    @(posedge clk);
    if ($realtime - send_edge < edge_delay - 0.002 || $realtime - send_edge > edge_delay + 0.002)
      fault($sformatf("first clk edge %0.3f ns after the send, not %0.3f ns", $realtime - send_edge, edge_delay));
    repeat (3) @(posedge ring_clk);
    judging = 0;

    held = {cfg_valid, cfg_deblock_off, cfg_enable, cfg_pix_base};
    if (held !== {1'b1, old_copy} && held !== {1'b1, new_copy})
      fault($sformatf("core holds valid %b, deblock_off %b, enable %b, PIX_BASE %h after the reset", held[10],
                      held[9], held[8], held[7:0]));
    if (arrivals > 0)
      send_window++;
    if ((arrivals > 0) != window)
      fault($sformatf("copy %s with the first clk edge %0.3f ns after the send", arrivals > 0 ? "taken" :
                      "abandoned", edge_delay));
    if (wrong_samples > 0 || held !== {1'b1, arrivals > 0 ? new_copy : old_copy})
      send_wrong++;
    $display("ring_reset: %s, first clk edge %0.3f ns after the send, copy %s, core holds %h", trial_name,
             edge_delay, arrivals > 0 ? "taken" : "abandoned", held[7:0]);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
    status_next = 10'd0;
    trial_name = "start";
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    for (int round = 0; round < ROUNDS; round++)
      for (int late = 0; late < 3; late++)
        for (int offset = 0; offset < OFFSETS; offset++)
          config_trial(round, offset, late);

    trial_name = "status setup";
    restart();
    polling = 1;
    for (int round = 0; round < ROUNDS; round++)
      for (int offset = 0; offset < OFFSETS; offset++)
        status_trial(round, offset);
    polling = 0;
    repeat (4) @(posedge ring_clk);

    node_skew = 1;
    force dut.node_rst_n = node_rst_late;
    force dut.u_link_reset_sync.stage1 = link_stage1;
    for (int index = 0; index < SEND_TRIALS; index++)
      send_trial(index);
    node_skew = 0;
    release dut.node_rst_n;
    release dut.u_link_reset_sync.stage1;
    report_result();
  end

  initial begin
    #2ms;
    trial_name = "end";
    fault("time limit of 2 ms reached");
    report_result();
  end

  // RESULT
  task automatic report_result();
    string problems;
    int    total_flight;
    $display("FIGURE ring_reset_config_trials %0d", config_trials);
    $display("FIGURE ring_reset_config_in_flight %0d", met_flight[0] + met_flight[1] + met_flight[2]);
    $display("FIGURE ring_reset_config_wrong %0d", config_wrong[0] + config_wrong[1] + config_wrong[2]);
    foreach (late_names[late])
      $display("ring_reset: %s, %0d copies met in flight, %0d taken, %0d abandoned, %0d trials wrong",
               late_names[late], met_flight[late], flight_taken[late], flight_abandoned[late], config_wrong[late]);
    $display("FIGURE ring_reset_status_trials %0d", status_trials);
    $display("ring_reset: %0d core resets met a free status handshake, %0d a copy in flight", status_free,
             status_busy);
    $display("FIGURE ring_reset_status_reads %0d", status_reads);
    $display("FIGURE ring_reset_status_wrong %0d", status_wrong);
    if (status_wrong > 0)
      $display("ring_reset: first wrong STATUS read in %s", first_wrong_read);
    $display("FIGURE ring_reset_send_trials %0d", send_trials);
    $display("FIGURE ring_reset_send_window %0d", send_window);
    $display("FIGURE ring_reset_send_wrong %0d", send_wrong);

    problems = "";
    if (faults > 0)
      problems = {problems, $sformatf(", %0d fault%s, the first: %s", faults, faults == 1 ? "" : "s", first_fault)};
    foreach (late_names[late]) begin
      if (flight_abandoned[late] == 0)
        problems = {problems, $sformatf(", no copy abandoned in flight with %s", late_names[late])};
      if (flight_taken[late] == 0)
        problems = {problems, $sformatf(", no copy taken in flight with %s", late_names[late])};
    end
    if (status_free == 0 || status_busy == 0)
      problems = {problems, $sformatf(", %0d core resets at a free status handshake and %0d at a busy one",
                                      status_free, status_busy)};
    if (status_trials != ROUNDS * OFFSETS || status_reads == 0)
      problems = {problems, $sformatf(", %0d status trials and %0d reads", status_trials, status_reads)};
    if (send_trials != SEND_TRIALS || send_window == 0 || send_wrong > 0)
      problems = {problems, $sformatf(", %0d send trials, %0d with the copy taken, %0d wrong", send_trials,
                                      send_window, send_wrong)};
    if (problems == "")
      $display("CHECK ring_reset PASS (%0d configuration trials, %0d status trials, %0d STATUS reads, %0d send %s",
               config_trials, status_trials, status_reads, send_trials,
               $sformatf("trials, %0d with the copy taken, %0d wrong)", send_window, send_wrong));
    else
      $display("CHECK ring_reset FAIL (%s)", problems.substr(2, problems.len() - 1));
    $finish;
  endtask

endmodule
