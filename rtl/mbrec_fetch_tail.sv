// Queue of row tails that wait for a free write cycle on one window macro.
module mbrec_fetch_tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [6:0]  push_addr,
  input  logic [23:0] push_data,

  input  logic        pop,
  output logic [6:0]  head_addr,
  output logic [23:0] head_data,

  output logic        empty,
  output logic        full
);

  localparam int DEPTH   = 8;
  localparam int ENTRY_W = 31;          // address above data

  logic [DEPTH-1:0][ENTRY_W-1:0] store;
  logic [ENTRY_W-1:0]            entry_in;
  logic [2:0]                    write_ptr;
  logic [2:0]                    read_ptr;
  logic [3:0]                    count;

  assign entry_in               = {push_addr, push_data};
  assign {head_addr, head_data} = store[read_ptr];
  assign empty                  = (count == 4'd0);
  assign full                   = count[3];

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
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_load;

    assign entry_load = push & (write_ptr == 3'(e));

    mbrec_gated_bank #(
      .WIDTH (ENTRY_W)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (entry_load),
      .d       (entry_in),
      .q       (store[e])
    );
  end

endmodule
