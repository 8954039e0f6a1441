// Single-port 64x64 macro with registered inputs and read data captured at its pins.
module mbrec_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // INPUT REGISTERS
  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q <= req;
  end

  always_ff @(posedge clk) begin
    if (req) begin
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // MACRO
  // The scan chains shift through the input registers, so the enable is
  // gated by scan_en to keep shift patterns out of the array.
  logic        macro_enable;
  logic        macro_read;
  logic [63:0] macro_dout;

  assign macro_enable = req_q & ~scan_en;
  assign macro_read   = ~we_q;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (we_q),
    .A_REN       (macro_read),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  // Data is taken on the edge after the access, which is two edges after
  // req is sampled, and held until the next read.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= macro_enable & macro_read;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_dout;
    end
  end

endmodule
