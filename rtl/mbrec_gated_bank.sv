// Register bank that loads through clock gates, one gate for every 8 bits.
module mbrec_gated_bank #(
  parameter int               WIDTH       = 8,
  parameter bit               RESET       = 1'b0,   // asynchronous reset on rst_n
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bank with a reset keeps its gates open while the reset is asserted, so
  // that a simulation that starts inside the reset still clocks the reset
  // value in.
  logic enable;

  assign enable = RESET ? (load | ~rst_n) : load;

  for (genvar slice = 0; slice < (WIDTH + 7) / 8; slice++) begin : g_slice
    localparam int LOW  = 8 * slice;
    localparam int BITS = (WIDTH - LOW < 8) ? WIDTH - LOW : 8;

    logic            slice_clk;
    logic [BITS-1:0] value;

    mbrec_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    if (RESET) begin : g_reset
      always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= RESET_VALUE[LOW +: BITS];
        end else begin
          value <= d[LOW +: BITS];
        end
      end
    end else begin : g_plain
      always_ff @(posedge slice_clk) begin
        value <= d[LOW +: BITS];
      end
    end

    assign q[LOW +: BITS] = value;
  end

endmodule
