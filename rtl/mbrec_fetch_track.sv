// Outstanding reference requests and the window word of every arriving beat.
module mbrec_fetch_track
  import mbrec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // REQUEST ISSUE
  input  logic       push,
  input  logic       push_list,
  input  logic [1:0] push_plane,
  input  logic       push_large,
  input  logic [1:0] push_part,
  input  logic       push_last,
  output logic       space,            // fewer than eight requests outstanding

  // BEAT ARRIVAL
  input  logic       beat_take,
  output logic       beat_list,
  output logic       beat_pair,        // two full words, written one after the other
  output logic       beat_tail,        // one word and a tail of up to three samples
  output logic [6:0] beat_addr_low,
  output logic [6:0] beat_addr_high,
  output logic       beat_last         // last beat of the macroblock
);

  // WINDOW BASES
  localparam logic [6:0] BASE_CB = 7'd88;
  localparam logic [6:0] BASE_CR = 7'd108;

  // REQUEST QUEUE
  logic [7:0]       entry_list;
  logic [7:0][1:0]  entry_plane;
  logic [7:0]       entry_large;
  logic [7:0][1:0]  entry_part;
  logic [7:0]       entry_last;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;
  logic             request_done;

  assign space = ~count[3];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_list[write_ptr]  <= push_list;
      entry_plane[write_ptr] <= push_plane;
      entry_large[write_ptr] <= push_large;
      entry_part[write_ptr]  <= push_part;
      entry_last[write_ptr]  <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (request_done) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push & ~request_done) begin
        count <= count + 4'd1;
      end else if (request_done & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // HEAD REQUEST
  logic       head_list;
  logic [1:0] head_plane;
  logic       head_large;
  logic [1:0] head_part;
  logic       head_luma;

  assign head_list  = entry_list[read_ptr];
  assign head_plane = entry_plane[read_ptr];
  assign head_large = entry_large[read_ptr];
  assign head_part  = entry_part[read_ptr];
  assign head_luma  = (head_plane == PLANE_Y);

  // POSITION IN THE ANSWER
  // A 19-sample luma row arrives as two beats; second marks the later one.
  logic [4:0] row;
  logic       second;
  logic [4:0] last_row;
  logic       last_beat;

  always_comb begin
    if (head_luma) begin
      last_row = head_large ? 5'd18 : 5'd10;
    end else begin
      last_row = head_large ? 5'd8 : 5'd4;
    end
  end

  assign last_beat    = (row == last_row) & (~(head_luma & head_large) | second);
  assign request_done = beat_take & last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row    <= 5'd0;
      second <= 1'b0;
    end else if (beat_take) begin
      if (last_beat) begin
        row    <= 5'd0;
        second <= 1'b0;
      end else if (head_luma & head_large) begin
        second <= ~second;
        row    <= row + {4'd0, second};
      end else begin
        row <= row + 5'd1;
      end
    end
  end

  // WORD ADDRESSES
  logic [6:0] row_word;
  logic [6:0] part_luma;
  logic [6:0] part_chroma;
  logic [6:0] chroma_base;
  logic [6:0] luma_large_low;

  assign row_word    = {2'b00, row};
  assign chroma_base = (head_plane == PLANE_CR) ? BASE_CR : BASE_CB;

  always_comb begin
    case (head_part)
      2'd0:    part_luma = 7'd0;
      2'd1:    part_luma = 7'd22;
      2'd2:    part_luma = 7'd44;
      default: part_luma = 7'd66;
    endcase
  end

  assign part_chroma    = {3'b000, head_part, 2'b00} + {5'b00000, head_part};
  assign luma_large_low = row_word + {row_word[5:0], 1'b0};

  always_comb begin
    beat_list = head_list;
    beat_last = entry_last[read_ptr] & last_beat;
    if (head_luma & head_large) begin
      beat_pair      = ~second;
      beat_tail      = 1'b0;
      beat_addr_low  = luma_large_low + {5'd0, second, 1'b0};
      beat_addr_high = luma_large_low + 7'd1;
    end else if (head_luma) begin
      beat_pair      = 1'b0;
      beat_tail      = 1'b1;
      beat_addr_low  = part_luma + {row_word[5:0], 1'b0};
      beat_addr_high = part_luma + {row_word[5:0], 1'b1};
    end else if (head_large) begin
      beat_pair      = 1'b0;
      beat_tail      = 1'b1;
      beat_addr_low  = chroma_base + {row_word[5:0], 1'b0};
      beat_addr_high = chroma_base + {row_word[5:0], 1'b1};
    end else begin
      beat_pair      = 1'b0;
      beat_tail      = 1'b0;
      beat_addr_low  = chroma_base + part_chroma + row_word;
      beat_addr_high = chroma_base + part_chroma + row_word;
    end
  end

endmodule
