// Queue of row tails that wait for a free write cycle on one window macro.
module mbrec_fetch_tail (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [6:0]  push_addr,
  input  logic [23:0] push_data,

  input  logic        pop,
  output logic [6:0]  head_addr,
  output logic [23:0] head_data,

  output logic        empty,
  output logic        full
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][6:0]  addr_store;
  logic [DEPTH-1:0][23:0] data_store;
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [3:0]             count;

  assign head_addr = addr_store[read_ptr];
  assign head_data = data_store[read_ptr];
  assign empty     = (count == 4'd0);
  assign full      = count[3];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push & ~pop) begin
        count <= count + 4'd1;
      end else if (pop & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      addr_store[write_ptr] <= push_addr;
      data_store[write_ptr] <= push_data;
    end
  end

endmodule
