// Enable duty of each clock gate, bound into every gate of the design.
module mbrec_gate_duty (
  input logic clk,
  input logic enable,
  input logic rst_n
);

  longint unsigned edges = 0;
  longint unsigned open_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      edges <= edges + 1;
      if (enable)
        open_edges <= open_edges + 1;
    end
  end

  final
    $display("DUTY %m %0d %0d %0.4f", edges, open_edges, edges == 0 ? 0.0 : real'(open_edges) / real'(edges));

endmodule

// The core reset is taken from the design's own synchronizer by an upward name, so that edges during
// reset stay out of the count.
bind mbrec_clock_gate mbrec_gate_duty u_duty (
  .clk    (clk),
  .enable (enable),
  .rst_n  (mbrec.core_rst_n)
);
