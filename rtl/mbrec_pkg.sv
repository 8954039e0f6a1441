// Shared types and constants of the macroblock reconstruction unit.
package mbrec_pkg;

  // PARAMETER WORD TYPES
  localparam logic [3:0] WORD_PIC  = 4'h1;
  localparam logic [3:0] WORD_MB   = 4'h2;
  localparam logic [3:0] WORD_EDGE = 4'h3;
  localparam logic [3:0] WORD_MV   = 4'h4;

  // MACROBLOCK TYPES
  localparam logic [1:0] MB_INTRA    = 2'd0;
  localparam logic [1:0] MB_INTER16  = 2'd1;
  localparam logic [1:0] MB_INTER8   = 2'd2;

  // PREDICTION DIRECTIONS
  localparam logic [1:0] DIR_L0 = 2'd1;
  localparam logic [1:0] DIR_L1 = 2'd2;
  localparam logic [1:0] DIR_BI = 2'd3;

  // REFERENCE REQUEST PLANES
  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  typedef struct packed {
    logic signed [13:0] mvy;  // quarter luma samples
    logic signed [13:0] mvx;
  } mv_t;

  // Inter command, sequencer to reference fetch, inter macroblocks only
  typedef struct packed {
    logic [6:0]       mb_x;
    logic [6:0]       mb_y;
    logic             part8x8;   // 1: four 8x8 partitions, 0: one 16x16
    logic [3:0][1:0]  dir;       // per partition, DIR_*; partition 0 only for 16x16
    logic [3:0][1:0]  mv_valid;  // [partition][list]
    mv_t  [3:0][1:0]  mv;        // [partition][list]
  } fetch_cmd_t;

  // Macroblock command, sequencer to reconstruction, intra prediction and deblocking
  typedef struct packed {
    logic [6:0]  mb_x;
    logic [6:0]  mb_y;
    logic [6:0]  pic_w;          // picture width in macroblocks, 1 to 120
    logic        first_in_pic;
    logic        last_in_pic;
    logic [1:0]  mb_type;        // MB_*
    logic [5:0]  qp;
    logic [5:0]  qp_left;
    logic [5:0]  qp_above;
    logic [11:0] luma_modes;     // intra: 3 bits per 8x8 block; inter: 2-bit directions in [7:0]
    logic [1:0]  chroma_mode;
    logic [15:0] bs;             // boundary strengths, 2 bits per edge segment
    logic        deblock_off;    // picture-level, from the configuration copy
    logic [7:0]  pix_base;       // picture-level, from the configuration copy
  } mb_cmd_t;

endpackage
