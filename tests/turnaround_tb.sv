`timescale 1ns/1ps
module turnaround_tb;

  localparam int LIMIT = 5;               // cycles, from the specification
  localparam int GIVE_UP = 64;            // cycles after which a turnaround counts as lost

  mbrec_tb mbrec_tb ();

  // PROBES
  wire       clk         = mbrec_tb.clk;
  wire       core_rst_n  = mbrec_tb.dut.core_rst_n;
  wire       rrow_valid  = mbrec_tb.dut.u_recon.rrow_valid;
  wire [2:0] rrow_block  = mbrec_tb.dut.u_recon.rrow_block;
  wire [2:0] rrow_row    = mbrec_tb.dut.u_recon.rrow_row;
  wire       rrow_half   = mbrec_tb.dut.u_recon.rrow_half;
  wire       apred_valid = mbrec_tb.dut.u_intra.apred_valid;
  wire       apred_ready = mbrec_tb.dut.u_recon.apred_ready;

  // The last beat of a block is its row 7, right half at four pixels a cycle.
  int lanes;
  initial lanes = $bits(mbrec_tb.dut.u_recon.rrow_data) / 8;

  // MEASUREMENT
  // Sampled at the falling edge, so every value is that of the cycle which the rising edge closes next.
  bit          intra_add;                 // the add of the beat now on rrow took an intra prediction
  bit          open;
  int          elapsed;
  int          open_block;
  int          transitions;
  int          macroblocks;
  int          worst;
  int          worst_block;
  int          late;
  int          lost;
  int          histogram [int];
  int          block_count [4];
  int          block_worst [4];

  function automatic void close_measurement(int cycles);
    open = 0;
    transitions++;
    histogram[cycles] = histogram.exists(cycles) ? histogram[cycles] + 1 : 1;
    block_count[open_block]++;
    if (cycles > block_worst[open_block])
      block_worst[open_block] = cycles;
    if (cycles > worst) begin
      worst = cycles;
      worst_block = open_block;
    end
    if (cycles > LIMIT) begin
      late++;
      if (late <= 10)
        $display("turnaround: block %0d to %0d took %0d cycles at %0t", open_block, open_block + 1,
                 cycles, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_rst_n !== 1'b1) begin
      open = 0;
      intra_add = 0;
    end else begin
      if (open) begin
        elapsed++;
        if (apred_valid === 1'b1)
          close_measurement(elapsed);
        else if (elapsed >= GIVE_UP) begin
          open = 0;
          lost++;
          $display("turnaround: no prediction for block %0d within %0d cycles at %0t", open_block + 1,
                   GIVE_UP, $realtime);
        end
      end

      if (rrow_valid === 1'b1 && intra_add && rrow_row == 3'd7 && (lanes == 8 || rrow_half)
          && rrow_block <= 3'd3) begin
        if (open)
          lost++;
        open = 1;
        elapsed = 0;
        open_block = int'(rrow_block);
        if (rrow_block == 3'd0)
          macroblocks++;
        if (apred_valid === 1'b1)
          close_measurement(0);
      end

      intra_add = apred_valid === 1'b1 && apred_ready === 1'b1;
    end
  end

  // RESULT
  final begin
    string counts;
    counts = "";
    foreach (histogram[cycles])
      counts = {counts, $sformatf(" %0d:%0d", cycles, histogram[cycles])};
    $display("turnaround: %0d transitions out of luma blocks in %0d intra macroblocks, %0d pixels a cycle",
             transitions, macroblocks, lanes);
    $display("turnaround: cycles:count%s", counts);
    for (int block = 0; block < 4; block++)
      $display("turnaround: block %0d to %0d, %0d measured, worst %0d cycles", block, block + 1,
               block_count[block], block_worst[block]);
    $display("FIGURE intra_turnaround %0d", worst);
    $display("FIGURE intra_turnaround_count %0d", transitions);
    if (transitions > 0 && late == 0 && lost == 0 && !open)
      $display("CHECK intra_turnaround PASS (worst %0d cycles after block %0d, limit %0d)",
               worst, worst_block, LIMIT);
    else
      $display("CHECK intra_turnaround FAIL (worst %0d, %0d over the limit of %0d, %0d lost, %0d measured)",
               worst, late, LIMIT, lost + open, transitions);
  end

endmodule
