// Two-entry skid buffer with a registered ready and a registered output.
module mbrec_fetch_skid #(
  parameter int WIDTH       = 32,
  parameter int OUT_GATED   = WIDTH,   // top bits of out_data on clock gates
  parameter int SPARE_GATED = WIDTH    // top bits of spare_data on clock gates
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             out_valid_next;
  logic             spare_valid_next;

  assign take    = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  // The spare entry is only filled while the output is stalled, and in_ready
  // is low while it is full, so it never has to take and give in one cycle.
  assign out_valid_next   = advance ? (spare_valid | take) : out_valid;
  assign spare_valid_next = advance ? 1'b0 : (spare_valid | take);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= ~spare_valid_next;
    end
  end

  // DATA
  // Bits below the gated ones capture from or drive a port, so they keep
  // their clock and hold multiplexer to stay within the port budget.
  localparam int OUT_HELD   = WIDTH - OUT_GATED;
  localparam int SPARE_HELD = WIDTH - SPARE_GATED;

  logic             out_load;
  logic             spare_load;
  logic [WIDTH-1:0] out_next;

  assign out_load   = advance & (spare_valid | take);
  assign spare_load = ~advance & take;
  assign out_next   = spare_valid ? spare_data : in_data;

  if (OUT_HELD > 0) begin : g_out_held
    logic [OUT_HELD-1:0] value;

    always_ff @(posedge clk) begin
      if (out_load) begin
        value <= out_next[OUT_HELD-1:0];
      end
    end

    assign out_data[OUT_HELD-1:0] = value;
  end

  if (OUT_GATED > 0) begin : g_out_gated
    mbrec_gated_bank #(
      .WIDTH (OUT_GATED)
    ) u_out (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (out_load),
      .d       (out_next[WIDTH-1:OUT_HELD]),
      .q       (out_data[WIDTH-1:OUT_HELD])
    );
  end

  if (SPARE_HELD > 0) begin : g_spare_held
    logic [SPARE_HELD-1:0] value;

    always_ff @(posedge clk) begin
      if (spare_load) begin
        value <= in_data[SPARE_HELD-1:0];
      end
    end

    assign spare_data[SPARE_HELD-1:0] = value;
  end

  if (SPARE_GATED > 0) begin : g_spare_gated
    mbrec_gated_bank #(
      .WIDTH (SPARE_GATED)
    ) u_spare (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (spare_load),
      .d       (in_data[WIDTH-1:SPARE_HELD]),
      .q       (spare_data[WIDTH-1:SPARE_HELD])
    );
  end

endmodule
