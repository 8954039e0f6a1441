// Two-entry skid buffer with a registered ready and a registered output.
module mbrec_fetch_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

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
  always_ff @(posedge clk) begin
    if (advance & spare_valid) begin
      out_data <= spare_data;
    end else if (advance & take) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~advance & take) begin
      spare_data <= in_data;
    end
  end

endmodule
