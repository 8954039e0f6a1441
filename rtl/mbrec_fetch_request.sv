// Reference window requests of the offered macroblock, taken with its last request.
module mbrec_fetch_request
  import mbrec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // FETCH COMMAND
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [6:0]       cmd_mb_x,
  input  logic [6:0]       cmd_mb_y,
  input  logic             cmd_part8x8,
  input  logic [3:0][1:0]  cmd_lists,     // lists used per partition
  input  mv_t  [3:0][1:0]  cmd_mv,
  input  logic             cmd_space,     // descriptor slot and windows are free

  // REQUESTS
  output logic             req_valid,
  input  logic             req_ready,
  output logic [31:0]      req_word,
  output logic             req_list,
  output logic [1:0]       req_plane,
  output logic             req_large,
  output logic [1:0]       req_part,
  output logic             req_last      // last window of the macroblock
);

  // The command stays on the inputs until its last request is issued, so
  // no copy of it is kept here.
  logic running;                         // low in reset, so nothing is issued then

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // WINDOW ORDER
  // Per partition: luma, Cb, Cr; within each plane list 0 before list 1.
  logic [1:0] part;
  logic [1:0] plane;
  logic       second;                    // the list 1 window of a bi-predicted partition
  logic       list;
  logic       more_lists;
  logic       last_plane;
  logic       last_part;
  logic       push;

  assign list       = second | ~cmd_lists[part][0];
  assign more_lists = ~second & (&cmd_lists[part]);
  assign last_plane = (plane == PLANE_CR);
  assign last_part  = ~cmd_part8x8 | (part == 2'd3);
  assign push       = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part   <= 2'd0;
      plane  <= PLANE_Y;
      second <= 1'b0;
    end else if (push) begin
      second <= more_lists;
      if (!more_lists) begin
        if (!last_plane) begin
          plane <= plane + 2'd1;
        end else begin
          plane <= PLANE_Y;
          part  <= last_part ? 2'd0 : part + 2'd1;
        end
      end
    end
  end

  // WINDOW POSITION
  mv_t         cur_mv;
  logic [13:0] luma_left;
  logic [13:0] luma_top;
  logic [13:0] chroma_left;
  logic [13:0] chroma_top;
  logic [13:0] mvx_full;
  logic [13:0] mvy_full;
  logic [13:0] mvx_half;
  logic [13:0] mvy_half;
  logic [13:0] x;
  logic [13:0] y;

  assign cur_mv      = cmd_mv[part][list];
  assign luma_left   = {3'b000, cmd_mb_x, part[0], 3'b000};
  assign luma_top    = {3'b000, cmd_mb_y, part[1], 3'b000};
  assign chroma_left = {4'b0000, cmd_mb_x, part[0], 2'b00};
  assign chroma_top  = {4'b0000, cmd_mb_y, part[1], 2'b00};

  // Arithmetic shifts of the vector: whole luma samples and whole chroma samples.
  assign mvx_full = {{2{cur_mv.mvx[13]}}, cur_mv.mvx[13:2]};
  assign mvy_full = {{2{cur_mv.mvy[13]}}, cur_mv.mvy[13:2]};
  assign mvx_half = {{3{cur_mv.mvx[13]}}, cur_mv.mvx[13:3]};
  assign mvy_half = {{3{cur_mv.mvy[13]}}, cur_mv.mvy[13:3]};

  assign x = (plane == PLANE_Y) ? luma_left + mvx_full - 14'd1 : chroma_left + mvx_half;
  assign y = (plane == PLANE_Y) ? luma_top + mvy_full - 14'd1 : chroma_top + mvy_half;

  // REQUEST
  assign req_valid = cmd_valid & running & cmd_space;
  assign req_list  = list;
  assign req_plane = plane;
  assign req_large = ~cmd_part8x8;
  assign req_part  = part;
  assign req_last  = last_part & last_plane & ~more_lists;
  assign req_word  = {list, plane, ~cmd_part8x8, y, x};
  assign cmd_ready = push & req_last;

endmodule
