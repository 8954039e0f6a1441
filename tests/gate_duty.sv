// Enable of each clock gate at every clk edge out of core reset, bound into every gate of the design.
module mbrec_gate_duty (
  input logic clk,
  input logic enable,
  input logic rst_n
);

  longint unsigned open_edges = 0;
  longint unsigned closed_edges = 0;

  always @(posedge clk) begin
    if ($sampled(rst_n) === 1'b1) begin
      if ($sampled(enable) === 1'b1)
        open_edges++;
      else if ($sampled(enable) === 1'b0)
        closed_edges++;
    end
  end

  final
    $display("GATE %m %0d %0d", open_edges, closed_edges);

endmodule

// The core reset is taken from the design's own synchronizer by an upward name, so that edges during
// reset stay out of the count.
bind mbrec_clock_gate mbrec_gate_duty u_duty (
  .clk    (clk),
  .enable (enable),
  .rst_n  (mbrec.core_rst_n)
);
