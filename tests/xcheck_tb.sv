`timescale 1ns/1ps
module xcheck_tb;

  localparam logic [5:0] NODE         = 6'h15;
  localparam longint     STALL_LIMIT  = 6000;    // core cycles for one small picture
  localparam int         REPORT_LIMIT = 10;

  // CLOCKS
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #3.650 clk = 1'b1;
      #3.649 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.234;
    forever #10 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  // Inputs are left unassigned, so every port starts at X with the design.
  logic         rst_n;
  logic         ring_rst_n;
  logic         coef_valid;
  logic         coef_ready;
  logic [63:0]  coef_data;
  logic         param_valid;
  logic         param_ready;
  logic [31:0]  param_data;
  logic         refreq_valid;
  logic         refreq_ready;
  logic [31:0]  refreq_data;
  logic         refrd_valid;
  logic         refrd_ready;
  logic [127:0] refrd_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [31:0]  pix_addr;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

  mbrec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .param_valid    (param_valid),
    .param_ready    (param_ready),
    .param_data     (param_data),
    .refreq_valid   (refreq_valid),
    .refreq_ready   (refreq_ready),
    .refreq_data    (refreq_data),
    .refrd_valid    (refrd_valid),
    .refrd_ready    (refrd_ready),
    .refrd_data     (refrd_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_addr       (pix_addr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // STIMULUS STATE
  string        view;
  int unsigned  random_state;
  bit           traffic;                  // drivers offer what is queued
  logic [31:0]  param_words [$];
  logic [63:0]  coef_beats [$];
  logic [127:0] answer_beats [$];
  logic [31:0]  ring_words [$];
  int           pixel_beats;
  bit           stalled;                  // a picture did not come out
  longint       cycle;
  string        faults;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return next_random() % 100 < percent;
  endfunction

  // CHECKS
  // Every valid and ready output is judged in every cycle once both resets have acted, and the
  // address and request words whenever their valid is high.
  bit     core_checking;
  bit     ring_checking;
  longint samples;
  int     unknowns;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: %s is %s at %0t, core cycle %0d", name, value, $realtime, cycle);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (core_checking) begin
      samples++;
      if ($isunknown(coef_ready))
        unknown("coef_ready", $sformatf("%b", coef_ready));
      if ($isunknown(param_ready))
        unknown("param_ready", $sformatf("%b", param_ready));
      if ($isunknown(refreq_valid))
        unknown("refreq_valid", $sformatf("%b", refreq_valid));
      if ($isunknown(refrd_ready))
        unknown("refrd_ready", $sformatf("%b", refrd_ready));
      if ($isunknown(pix_valid))
        unknown("pix_valid", $sformatf("%b", pix_valid));
      if (refreq_valid === 1'b1 && $isunknown(refreq_data))
        unknown("refreq_data", $sformatf("%h", refreq_data));
      if (pix_valid === 1'b1 && $isunknown(pix_addr))
        unknown("pix_addr", $sformatf("%h", pix_addr));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      samples++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data", $sformatf("%h", ring_out_data));
    end
  end

  // CLOCK GATES
  // A gate with an unknown enable still clocks its bank in simulation (0 to x is a rising edge), so the
  // outputs stay known. The watchers bound into the kit cell below judge GATE and SCE at every rising edge
  // from the first release of the core reset to the end.
  bit     gate_checking;
  int     gates_expected;                 // from the view's own count, -1 without it
  int     gates_watched;
  int     gates_unknown;                  // gates with at least one unknown
  longint gate_cycles;
  longint gate_edges;
  int     gate_unknowns;

  function automatic void gate_unknown(string gate, string pin, logic value, bit first);
    gate_unknowns++;
    if (first)
      gates_unknown++;
    if (first && gates_unknown <= REPORT_LIMIT)
      $display("xcheck: %s of gate %s is %b at %0t, core cycle %0d", pin, gate, value, $realtime, cycle);
  endfunction

  always @(posedge clk)
    if (gate_checking)
      gate_cycles++;

  // CORE DRIVERS
  // Inputs change at the falling edge. A transfer is judged a nanosecond later and counted at the
  // next falling edge, since the rising edge between them took it.
  bit param_fire;
  bit coef_fire;
  bit refreq_fire;
  bit refrd_fire;
  bit pix_fire;
  logic [31:0] request;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      param_fire = 0;
      coef_fire = 0;
      refreq_fire = 0;
      refrd_fire = 0;
      pix_fire = 0;
    end

    if (param_fire)
      void'(param_words.pop_front());
    if (coef_fire)
      void'(coef_beats.pop_front());
    if (refrd_fire)
      void'(answer_beats.pop_front());
    if (refreq_fire)
      queue_answer(request);
    if (pix_fire)
      pixel_beats++;

    // An offer is held until it is taken, and dropped by a core reset.
    if (rst_n === 1'b0 || !(param_valid === 1'b1 && !param_fire)) begin
      if (rst_n === 1'b1 && traffic && param_words.size() > 0 && chance(80)) begin
        param_valid <= 1'b1;
        param_data  <= param_words[0];
      end else if (rst_n !== 1'bx) begin
        param_valid <= 1'b0;
        param_data  <= 'x;
      end
    end
    if (rst_n === 1'b0 || !(coef_valid === 1'b1 && !coef_fire)) begin
      if (rst_n === 1'b1 && traffic && coef_beats.size() > 0 && chance(80)) begin
        coef_valid <= 1'b1;
        coef_data  <= coef_beats[0];
      end else if (rst_n !== 1'bx) begin
        coef_valid <= 1'b0;
        coef_data  <= 'x;
      end
    end
    if (rst_n === 1'b0 || !(refrd_valid === 1'b1 && !refrd_fire)) begin
      if (rst_n === 1'b1 && traffic && answer_beats.size() > 0 && chance(80)) begin
        refrd_valid <= 1'b1;
        refrd_data  <= answer_beats[0];
      end else if (rst_n !== 1'bx) begin
        refrd_valid <= 1'b0;
        refrd_data  <= 'x;
      end
    end
    if (rst_n !== 1'bx) begin
      refreq_ready <= traffic && chance(70);
      pix_ready    <= traffic && chance(70);
    end

    #1;
    param_fire  = param_valid === 1'b1 && param_ready === 1'b1;
    coef_fire   = coef_valid === 1'b1 && coef_ready === 1'b1;
    refreq_fire = refreq_valid === 1'b1 && refreq_ready === 1'b1;
    request     = refreq_data;
    refrd_fire  = refrd_valid === 1'b1 && refrd_ready === 1'b1;
    pix_fire    = pix_valid === 1'b1 && pix_ready === 1'b1;
  end

  // Frame-store arbiter, answering with random samples
  task automatic queue_answer(logic [31:0] window);
    int beats;
    if (window[30:29] == 2'd0)
      beats = window[28] ? 38 : 11;
    else
      beats = window[28] ? 9 : 5;
    repeat (beats)
      answer_beats.push_back({next_random(), next_random(), next_random(), next_random()});
  endtask

  // RING DRIVER
  always @(negedge ring_clk) begin
    if (traffic && ring_words.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_words.pop_front();
    end else if (ring_rst_n !== 1'bx) begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 'x;
    end
  end

  // PICTURES
  function automatic logic [31:0] mb_word(logic [1:0] mb_type, logic [5:0] qp, logic [1:0] chroma_mode,
                                          logic [11:0] modes);
    return {4'h2, mb_type, qp, chroma_mode, modes, 6'h00};
  endfunction

  task automatic queue_picture(int width, int height);
    logic [63:0] beat;
    param_words.push_back({4'h1, 7'(width), 7'(height), 5'd0, 5'd0, 4'h0});
    for (int mb = 0; mb < width * height; mb++) begin
      // Even macroblocks intra, odd ones bi-predicted 16x16
      if (mb % 2 == 0) begin
        param_words.push_back(mb_word(2'd0, 6'(20 + mb), 2'(mb), {3'd4, 3'd3, 3'd1, 3'd2}));
        param_words.push_back({4'h3, 16'hAAAA, 6'd24, 6'd30});
      end else begin
        param_words.push_back(mb_word(2'd1, 6'd33, 2'd0, 12'h003));
        param_words.push_back({4'h3, 16'h5555, 6'd24, 6'd30});
        param_words.push_back({4'h4, 14'(-3), 14'(5)});
        param_words.push_back({4'h4, 14'(9), 14'(-6)});
      end
      repeat (96) begin
        for (int i = 0; i < 4; i++)
          beat[16*i +: 16] = 16'(next_random() % 64) - 16'd32;
        coef_beats.push_back(beat);
      end
    end
  endtask

  task automatic ring_write(logic [7:0] register, logic [15:0] value);
    ring_words.push_back({2'd1, NODE, register, value});
  endtask

  task automatic ring_read(logic [7:0] register);
    ring_words.push_back({2'd2, NODE, register, 16'h0000});
  endtask

  task automatic wait_pixels(int beats);
    longint start;
    start = cycle;
    while (pixel_beats < beats && cycle - start < STALL_LIMIT)
      @(negedge clk);
    if (pixel_beats < beats) begin
      stalled = 1;
      $display("xcheck: %0d of %0d pixel beats after %0d cycles", pixel_beats, beats, STALL_LIMIT);
    end else
      $display("xcheck: %0d pixel beats out after %0d cycles", beats, cycle - start);
  endtask

  task automatic drop_core_traffic();
    param_words = {};
    coef_beats = {};
    answer_beats = {};
  endtask

  // RUN

  initial begin
    $timeformat(-9, 1, " ns", 0);
    view = "rtl";
    void'($value$plusargs("view=%s", view));
    random_state = 32'h1234_5678;
    traffic = 0;
    core_checking = 0;
    ring_checking = 0;
    samples = 0;
    unknowns = 0;
    gate_checking = 0;
    if (!$value$plusargs("gates=%d", gates_expected))
      gates_expected = -1;
    gate_cycles = 0;
    gate_edges = 0;
    gate_unknowns = 0;
    gates_unknown = 0;
    cycle = 0;
    pixel_beats = 0;
    stalled = 0;

    // Both resets from an unknown start
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_checking = 1;
    repeat (2) @(negedge ring_clk);
    ring_checking = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    gate_checking = 1;

    // Idle, data inputs unknown
    repeat (100) @(negedge clk);

    // Configuration, then a picture of one intra and one bi-predicted macroblock
    traffic = 1;
    ring_write(8'h02, 16'h003C);
    ring_write(8'h01, 16'h0001);
    ring_read(8'h00);
    ring_read(8'h03);
    queue_picture(2, 1);
    wait_pixels(48);
    repeat (100) @(negedge clk);

    // Core reset alone in the middle of a picture, then a picture after it
    queue_picture(1, 1);
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    drop_core_traffic();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    pixel_beats = 0;
    queue_picture(1, 1);
    wait_pixels(24);

    // Ring reset alone while words pass
    repeat (8) ring_read(8'h04);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_write(8'h04, 16'hA5A5);
    ring_read(8'h04);
    repeat (10) @(negedge ring_clk);

    // Idle to the end
    traffic = 0;
    repeat (100) @(negedge clk);

    // RESULT
    $display("xcheck %s: %0d samples over %0d core cycles, %0d unknown", view, samples, cycle, unknowns);
    $display("xcheck %s: %0d clock gates watched, %0d edges over %0d core cycles, %0d unknown at %0d gates",
             view, gates_watched, gate_edges, gate_cycles, gate_unknowns, gates_unknown);
    $display("xcheck %s: %0d gates counted in the view", view, gates_expected);
    $display("FIGURE xcheck_unknown_%s %0d", view, unknowns);
    $display("FIGURE xcheck_gates_%s %0d", view, gates_watched);
    $display("FIGURE xcheck_gate_edges_%s %0d", view, gate_edges);
    $display("FIGURE xcheck_gate_unknown_%s %0d", view, gate_unknowns);

    faults = "";
    if (unknowns > 0)
      faults = {faults, $sformatf(", %0d unknown samples", unknowns)};
    if (samples == 0)
      faults = {faults, ", no output sampled"};
    if (stalled)
      faults = {faults, ", traffic stalled"};
    if (gate_unknowns > 0)
      faults = {faults, $sformatf(", %0d unknown at %0d clock gates", gate_unknowns, gates_unknown)};
    if (gates_watched == 0)
      faults = {faults, ", no clock gate watched"};
    if (gates_expected < 0)
      faults = {faults, ", no gate count given"};
    else if (gates_watched != gates_expected)
      faults = {faults, $sformatf(", %0d gates watched against %0d counted", gates_watched, gates_expected)};
    if (gate_edges != gates_watched * gate_cycles)
      faults = {faults, $sformatf(", %0d gate edges against %0d", gate_edges, gates_watched * gate_cycles)};

    if (faults == "")
      $display("CHECK xcheck_%s PASS", view);
    else
      $display("CHECK xcheck_%s FAIL (%s)", view, faults.substr(2, faults.len() - 1));
    $finish;
  end

endmodule

// GATE WATCHER
// Bound into the kit's gate cell, so the RTL, where the cell sits inside mbrec_clock_gate, and the flat
// netlist are watched alike. The pins are taken as they stood before the edge, which is what the latch
// closes on.
module xcheck_gate_watch (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  string gate;
  bit    seen;                            // this gate has had an unknown

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 9);  // without ".u_watch"
    xcheck_tb.gates_watched++;
  end

  always @(posedge clk) begin
    if (xcheck_tb.gate_checking) begin
      xcheck_tb.gate_edges++;
      if ($isunknown($sampled(enable))) begin
        xcheck_tb.gate_unknown(gate, "GATE", $sampled(enable), !seen);
        seen = 1;
      end
      if ($isunknown($sampled(scan_en))) begin
        xcheck_tb.gate_unknown(gate, "SCE", $sampled(scan_en), !seen);
        seen = 1;
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 xcheck_gate_watch u_watch (
  .clk     (CLK),
  .enable  (GATE),
  .scan_en (SCE)
);
