// Reset synchronizer that asserts and releases at clock edges, with a scan bypass.
module mbrec_clocked_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;  // may go metastable, feeds stage2 only
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // SCAN BYPASS
  // Selected by the static scan_mode, as in mbrec_reset_sync, and built from
  // the kit's mux cell so that it cannot pulse.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
