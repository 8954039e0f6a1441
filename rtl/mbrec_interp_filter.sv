// Separable four-tap interpolation of one reference list, four lanes wide.
module mbrec_interp_filter (
  input  logic            clk,
  input  logic            scan_en,

  // WORD CAPTURE
  input  logic            capture,
  input  logic            capture_low,
  input  logic            capture_upper,
  input  logic            capture_chroma,
  input  logic            capture_split,
  input  logic [63:0]     rdata,

  // ROWS
  input  logic            row_enable,
  input  logic            row_outer,
  input  logic [2:0]      row_coef,

  // COLUMNS
  input  logic            column_enable,
  input  logic            column_chroma,
  input  logic            column_outer,
  input  logic [2:0]      column_coef,

  // RESULT
  input  logic            round_enable,
  output logic [3:0][7:0] pred
);

  // WORD CAPTURE
  // A window row is two words, taken as two half rows. The left half needs
  // only the first word, and the right half bytes 3 to 7 of it and the
  // second word. Chroma starts one byte earlier so that its bilinear pair
  // lands on taps 1 and 2. Bytes 0 to 3 of extended are fillers under zero
  // taps or unused.
  logic [4:0][7:0]  low_bytes;
  logic [14:0][7:0] extended;
  logic [6:0][7:0]  samples;

  for (genvar b = 0; b < 5; b++) begin : g_low_slice
    logic       slice_clk;
    logic [7:0] value;

    mbrec_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (capture_low),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      value <= rdata[24 + 8*b +: 8];
    end

    assign low_bytes[b] = value;
  end

  assign extended = capture_low ? {rdata[47:0], rdata, 8'd0} : {rdata[47:0], low_bytes, 32'd0};

  for (genvar m = 0; m < 7; m++) begin : g_sample_slice
    logic       slice_clk;
    logic [7:0] value;

    mbrec_clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (capture),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!capture_upper & !capture_chroma) begin
        value <= extended[m + 1];
      end else if (!capture_upper) begin
        value <= extended[m];
      end else if (!capture_chroma) begin
        value <= extended[m + 5];
      end else if (!capture_split) begin
        value <= extended[m + 4];
      end else begin
        value <= extended[m + 8];
      end
    end

    assign samples[m] = value;
  end

  // ROW FILTER
  // A = 8 s1 + outer (2 s1 - s0 - s3) + coef (s2 - s1), which gives the luma
  // taps and the chroma bilinear weights alike. Half rows enter the history
  // left then right, so entry 0 is the newest half row and the same half of
  // the rows above sits at entries 2, 4 and 6.
  localparam int HISTORY_W = 4 * 7 * 13;

  logic signed [12:0]   history [4][7];
  logic [HISTORY_W-1:0] history_in;
  logic [HISTORY_W-1:0] history_q;

  for (genvar c = 0; c < 4; c++) begin : g_row
    logic signed [12:0] s0;
    logic signed [12:0] s1;
    logic signed [12:0] s2;
    logic signed [12:0] s3;
    logic signed [12:0] outer;
    logic signed [12:0] diff;
    logic signed [12:0] base;
    logic signed [12:0] slope;

    assign s0    = {5'd0, samples[c]};
    assign s1    = {5'd0, samples[c + 1]};
    assign s2    = {5'd0, samples[c + 2]};
    assign s3    = {5'd0, samples[c + 3]};
    assign outer = (s1 <<< 1) - s0 - s3;
    assign diff  = s2 - s1;
    assign base  = (s1 <<< 3) + (row_outer ? outer : 13'sd0);
    assign slope = (row_coef[0] ? diff : 13'sd0) + (row_coef[1] ? diff <<< 1 : 13'sd0) + (row_coef[2] ? diff <<< 2 : 13'sd0);

    for (genvar j = 0; j < 7; j++) begin : g_entry
      localparam int LOW = 13 * (7 * c + j);

      if (j == 0) begin : g_newest
        assign history_in[LOW +: 13] = base + slope;
      end else begin : g_older
        assign history_in[LOW +: 13] = history_q[LOW - 13 +: 13];
      end

      assign history[c][j] = history_q[LOW +: 13];
    end
  end

  // History bank
  for (genvar s = 0; s < (HISTORY_W + 7) / 8; s++) begin : g_history_slice
    localparam int LOW  = 8 * s;
    localparam int BITS = (HISTORY_W - LOW < 8) ? HISTORY_W - LOW : 8;

    logic            slice_clk;
    logic [BITS-1:0] value;

    mbrec_clock_gate u_history_gate (
      .clk     (clk),
      .enable  (row_enable),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      value <= history_in[LOW +: BITS];
    end

    assign history_q[LOW +: BITS] = value;
  end

  // COLUMN FILTER
  // Luma takes rows y to y + 3 with the centre at y + 1. Chroma takes rows
  // y and y + 1 with the centre at y, one row later in the history.
  logic signed [15:0] column_base  [4];
  logic signed [15:0] column_slope [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic signed [15:0] far;
    logic signed [15:0] centre;
    logic signed [15:0] next;
    logic signed [15:0] near;
    logic signed [15:0] outer;
    logic signed [15:0] diff;
    logic signed [15:0] base;
    logic signed [15:0] slope;
    logic [31:0]        column_in;
    logic [31:0]        column_q;

    assign far    = 16'(history[c][6]);
    assign centre = column_chroma ? 16'(history[c][2]) : 16'(history[c][4]);
    assign next   = column_chroma ? 16'(history[c][0]) : 16'(history[c][2]);
    assign near   = 16'(history[c][0]);
    assign outer  = (centre <<< 1) - far - near;
    assign diff   = next - centre;
    assign base   = (centre <<< 3) + (column_outer ? outer : 16'sd0) + 16'sd32;
    assign slope  = (column_coef[0] ? diff : 16'sd0) + (column_coef[1] ? diff <<< 1 : 16'sd0) + (column_coef[2] ? diff <<< 2 : 16'sd0);

    assign column_in = {base, slope};

    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic       slice_clk;
      logic [7:0] value;

      mbrec_clock_gate u_column_gate (
        .clk     (clk),
        .enable  (column_enable),
        .scan_en (scan_en),
        .gclk    (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        value <= column_in[8*s +: 8];
      end

      assign column_q[8*s +: 8] = value;
    end

    assign {column_base[c], column_slope[c]} = column_q;
  end

  // ROUND AND CLIP
  for (genvar c = 0; c < 4; c++) begin : g_round
    logic signed [15:0] sum;
    logic signed [9:0]  scaled;
    logic               slice_clk;
    logic [7:0]         value;

    assign sum    = column_base[c] + column_slope[c];
    assign scaled = 10'(sum >>> 6);

    mbrec_clock_gate u_round_gate (
      .clk     (clk),
      .enable  (round_enable),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (scaled < 0) begin
        value <= 8'd0;
      end else if (scaled > 10'sd255) begin
        value <= 8'd255;
      end else begin
        value <= scaled[7:0];
      end
    end

    assign pred[c] = value;
  end

endmodule
