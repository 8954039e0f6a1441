// Reset synchronizer with asynchronous assertion and a scan bypass.
module mbrec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SCAN BYPASS
  // The select is the static scan_mode and not scan_en. Both stages are scan
  // flops, so a pattern can load a 0 into stage2, and a bypass that followed
  // scan_en would hand that 0 to the domain at the capture edge and clear the
  // loaded pattern. The kit's mux cell is placed by hand because a mux built
  // of gates can pulse when the select and the reset change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
