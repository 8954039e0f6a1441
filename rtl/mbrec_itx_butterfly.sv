// One 8-point pass of the AVS inverse transform, registered between the even-odd split and the output sums.
module mbrec_itx_butterfly #(
  parameter int BIAS = 4                    // rounding constant, added once to every output
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          load,
  input  logic [127:0]  in_data,            // eight signed 16-bit inputs, input 0 lowest
  output logic [175:0]  out_data            // eight signed 22-bit sums, output 0 lowest
);

  // INPUTS, SIGN-EXTENDED
  logic signed [20:0] a [8];

  for (genvar u = 0; u < 8; u++) begin : g_in
    assign a[u] = {{5{in_data[16*u+15]}}, in_data[16*u +: 16]};
  end

  // EVEN HALF
  logic signed [20:0] dc_sum;
  logic signed [20:0] dc_diff;
  logic signed [20:0] even_part_0;
  logic signed [20:0] even_part_1;
  logic signed [20:0] even_next [4];

  assign dc_sum      = ((a[0] + a[4]) <<< 3) + 21'(BIAS);
  assign dc_diff     = ((a[0] - a[4]) <<< 3) + 21'(BIAS);
  assign even_part_0 = (a[2] <<< 3) + (a[2] <<< 1) + (a[6] <<< 2);
  assign even_part_1 = (a[2] <<< 2) - (a[6] <<< 3) - (a[6] <<< 1);

  assign even_next[0] = dc_sum + even_part_0;
  assign even_next[1] = dc_diff + even_part_1;
  assign even_next[2] = dc_diff - even_part_1;
  assign even_next[3] = dc_sum - even_part_0;

  // ODD HALF
  // The four odd rows of the basis share partial sums of 3 x +- 2 y:
  // 10 a1 + 9 a3 + 6 a5 + 2 a7 = 2 (pair_0 + pair_1 + pair_3) + pair_1, and so on.
  logic signed [20:0] pair [4];
  logic signed [20:0] odd_next [4];

  assign pair[0] = (a[1] <<< 1) + a[1] - (a[7] <<< 1);
  assign pair[1] = (a[3] <<< 1) + a[3] + (a[5] <<< 1);
  assign pair[2] = (a[3] <<< 1) - (a[5] <<< 1) - a[5];
  assign pair[3] = (a[1] <<< 1) + (a[7] <<< 1) + a[7];

  assign odd_next[0] = ((pair[0] + pair[1] + pair[3]) <<< 1) + pair[1];
  assign odd_next[1] = ((pair[0] - pair[1] + pair[2]) <<< 1) + pair[0];
  assign odd_next[2] = ((pair[3] - pair[2] - pair[1]) <<< 1) + pair[3];
  assign odd_next[3] = ((pair[0] - pair[2] - pair[3]) <<< 1) - pair[2];

  // STAGE REGISTER
  logic               stage_clk;
  logic signed [20:0] even_q [4];
  logic signed [20:0] odd_q [4];

  mbrec_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    even_q <= even_next;
    odd_q  <= odd_next;
  end

  // OUTPUT SUMS
  for (genvar x = 0; x < 4; x++) begin : g_out
    assign out_data[22*x +: 22]     = 22'(even_q[x]) + 22'(odd_q[x]);
    assign out_data[22*(7-x) +: 22] = 22'(even_q[x]) - 22'(odd_q[x]);
  end

endmodule
