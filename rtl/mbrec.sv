// AVS+ macroblock reconstruction unit, top level.
module mbrec #(
  parameter int          PIXELS_PER_CYCLE = 8,
  parameter logic [5:0]  RING_NODE        = 6'h15
) (
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // COEFFICIENTS IN
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,

  // PARAMETERS IN
  input  logic         param_valid,
  output logic         param_ready,
  input  logic [31:0]  param_data,

  // REFERENCE REQUEST
  output logic         refreq_valid,
  input  logic         refreq_ready,
  output logic [31:0]  refreq_data,

  // REFERENCE DATA
  input  logic         refrd_valid,
  output logic         refrd_ready,
  input  logic [127:0] refrd_data,

  // PIXEL OUTPUT
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic [31:0]  pix_addr,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

endmodule
