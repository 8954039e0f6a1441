// Skewed 8x8 register store, written a vector at a time along one axis and read along the other.
module mbrec_itx_store #(
  parameter int WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 write,
  input  logic [2:0]           write_lane,
  input  logic                 write_parity,
  input  logic [8*WIDTH-1:0]   write_data,      // element j of lane write_lane, element 0 lowest

  input  logic [2:0]           read_lane,
  input  logic                 read_parity,
  output logic [8*WIDTH-1:0]   read_data        // element i of lane read_lane
);

  // Element (i, j), i the write lane and j the read lane, is kept in bank (i + j) mod 8, at
  // address i for blocks of parity 0 and at address j for parity 1. A lane of either axis then
  // touches each bank once, and reading lane j of one block frees exactly the cells that write
  // lane j of the next block needs.

  // WRITE SIDE
  logic [8*WIDTH-1:0] rotate_1;
  logic [8*WIDTH-1:0] rotate_2;
  logic [8*WIDTH-1:0] bank_in;

  // rotate up by write_lane: element j moves to bank j + write_lane
  assign rotate_1 = write_lane[0] ? {write_data[7*WIDTH-1:0], write_data[8*WIDTH-1:7*WIDTH]} : write_data;
  assign rotate_2 = write_lane[1] ? {rotate_1[6*WIDTH-1:0], rotate_1[8*WIDTH-1:6*WIDTH]} : rotate_1;
  assign bank_in  = write_lane[2] ? {rotate_2[4*WIDTH-1:0], rotate_2[8*WIDTH-1:4*WIDTH]} : rotate_2;

  // BANKS
  logic [8*WIDTH-1:0] bank_out;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]       write_address;
    logic [2:0]       read_address;
    logic [WIDTH-1:0] entry [8];

    assign write_address = write_parity ? 3'(b) - write_lane : write_lane;
    assign read_address  = read_parity ? read_lane : 3'(b) - read_lane;

    for (genvar a = 0; a < 8; a++) begin : g_cell
      logic             cell_clk;
      logic [WIDTH-1:0] value;

      mbrec_clock_gate u_cell_gate (
        .clk     (clk),
        .enable  (write & (write_address == 3'(a))),
        .scan_en (scan_en),
        .gclk    (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        value <= bank_in[WIDTH*b +: WIDTH];
      end

      assign entry[a] = value;
    end

    assign bank_out[WIDTH*b +: WIDTH] = entry[read_address];
  end

  // READ SIDE
  logic [8*WIDTH-1:0] unrotate_1;
  logic [8*WIDTH-1:0] unrotate_2;

  // rotate down by read_lane: element i comes from bank i + read_lane
  assign unrotate_1 = read_lane[0] ? {bank_out[WIDTH-1:0], bank_out[8*WIDTH-1:WIDTH]} : bank_out;
  assign unrotate_2 = read_lane[1] ? {unrotate_1[2*WIDTH-1:0], unrotate_1[8*WIDTH-1:2*WIDTH]} : unrotate_1;
  assign read_data  = read_lane[2] ? {unrotate_2[4*WIDTH-1:0], unrotate_2[8*WIDTH-1:4*WIDTH]} : unrotate_2;

endmodule
