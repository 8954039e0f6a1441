`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS    = 9;
  localparam int RING      = 8;             // the chain on ring_clk
  localparam int MARGIN    = 64;            // shifts past twice the longest chain
  localparam int MAX_SHIFT = 16384;

  // CLOCKS
  // Each domain shifts at 50 MHz while the other clock stands still, so a flop of the wrong domain
  // in a chain holds its bit and breaks the pattern.
  logic clk;
  logic ring_clk;

  // DESIGN UNDER TEST
  logic       scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  mbrec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .coef_valid     (1'b0),
    .coef_ready     (),
    .coef_data      (64'd0),
    .param_valid    (1'b0),
    .param_ready    (),
    .param_data     (32'd0),
    .refreq_valid   (),
    .refreq_ready   (1'b0),
    .refreq_data    (),
    .refrd_valid    (1'b0),
    .refrd_ready    (),
    .refrd_data     (128'd0),
    .pix_valid      (),
    .pix_ready      (1'b0),
    .pix_data       (),
    .pix_addr       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // PATTERNS
  int          expected [CHAINS];           // lengths from the stitch report
  int          shifts;
  logic        sent [CHAINS][MAX_SHIFT];
  logic        seen [CHAINS][MAX_SHIFT];
  int unsigned state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // The output after the last shift is recorded and the next input bit is set up half a period
  // ahead of the rising edge.
  task automatic shift_chains(bit ring);
    for (int t = 0; t < shifts; t++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING) != ring)
          continue;
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = next_bit(chain);
        scan_in[chain] = sent[chain][t];
      end
      #5;
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #10;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // LENGTH
  // The smallest delay at which every later output equals the input that many shifts before.
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < shifts - MARGIN; delay++) begin
      bit match;
      match = 1;
      for (int t = delay; t < shifts && match; t++)
        match = seen[chain][t] === sent[chain][t - delay];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // CAPTURE
  // Zeros are shifted into every chain, so the last stage of each reset synchronizer holds 0. With
  // scan_en low for the capture edge, the resets must still come from the ports, which stay high,
  // or the capture clears every flop with a reset instead of capturing the pattern.
  logic [2:0] bypass_stage;
  logic [2:0] bypass_out;
  logic [2:0] bypass_low;

  assign bypass_stage = {dut.\u_ring.u_node_reset_sync.u_bypass .A0,
                         dut.\u_ring.u_link_reset_sync.u_bypass .A0,
                         dut.\u_reset_sync.u_bypass .A0};
  assign bypass_out   = {dut.\u_ring.u_node_reset_sync.u_bypass .X,
                         dut.\u_ring.u_link_reset_sync.u_bypass .X,
                         dut.\u_reset_sync.u_bypass .X};

  task automatic watch_resets(int steps);
    for (int step = 0; step < steps; step++) begin
      #2;
      bypass_low |= ~bypass_out;
    end
  endtask

  task automatic capture_check();
    scan_in = '0;
    for (int t = 0; t < longest + MARGIN; t++) begin
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #10;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $display("scan: synchronizer last stages after zeros %b, resets %b", bypass_stage, bypass_out);
    bypass_low = ~bypass_out;
    #5;
    scan_en = 1'b0;
    watch_resets(4);
    clk = 1'b1;
    ring_clk = 1'b1;
    watch_resets(4);
    clk = 1'b0;
    ring_clk = 1'b0;
    watch_resets(1);
    scan_en = 1'b1;
    if (bypass_stage !== 3'b000)
      $display("CHECK scan_capture FAIL (zeros did not reach the synchronizers: %b)", bypass_stage);
    else if (bypass_low !== 3'b000)
      $display("CHECK scan_capture FAIL (reset asserted in capture at %b: node, link, core)", bypass_low);
    else
      $display("CHECK scan_capture PASS (resets held high through a capture edge with zeros in every synchronizer)");
  endtask

  // RUN
  int longest;
  int good;
  int length;
  int flops;                                // scan flops in the netlist
  int chained;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    flops = -1;
    void'($value$plusargs("flops=%d", flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
      void'($value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain]));
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    shifts = 2 * longest + MARGIN;
    if (shifts > MAX_SHIFT) begin
      $display("CHECK scan_shift FAIL (chains of %0d flops are longer than the bench holds)", longest);
      $finish;
    end

    shift_chains(0);
    shift_chains(1);

    good = 0;
    chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      if (length > 0)
        chained += length;
      if (expected[chain] < 0)
        $display("scan: chain %0d has no length in the stitch report", chain);
      else if (length == expected[chain] && length > 0) begin
        good++;
        $display("scan: chain %0d, %0d flops, %0d bits through intact", chain, length, shifts - length);
      end else if (length < 0)
        $display("scan: chain %0d, %0d flops in the report, the pattern does not come out at any length",
                 chain, expected[chain]);
      else
        $display("scan: chain %0d, %0d flops in the report, %0d measured", chain, expected[chain], length);
    end

    $display("scan: %0d flops shifted, %0d scan flops in the netlist", chained, flops);
    $display("FIGURE scan_chains_intact %0d", good);
    $display("FIGURE scan_flops_chained %0d", chained);
    if (good == CHAINS && chained == flops)
      $display("CHECK scan_shift PASS (%0d chains, longest %0d flops, %0d shifts)", CHAINS, longest, shifts);
    else
      $display("CHECK scan_shift FAIL (%0d of %0d chains intact, %0d of %0d flops)", good, CHAINS, chained, flops);

    capture_check();
    $finish;
  end

endmodule
