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
  logic [6:0][7:0]  samples_in;
  logic [6:0][7:0]  samples;

  mbrec_gated_bank #(
    .WIDTH (40)
  ) u_low (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (capture_low),
    .d       (rdata[63:24]),
    .q       (low_bytes)
  );

  assign extended = capture_low ? {rdata[47:0], rdata, 8'd0} : {rdata[47:0], low_bytes, 32'd0};

  always_comb begin
    if (!capture_upper & !capture_chroma) begin
      samples_in = extended[7:1];
    end else if (!capture_upper) begin
      samples_in = extended[6:0];
    end else if (!capture_chroma) begin
      samples_in = extended[11:5];
    end else if (!capture_split) begin
      samples_in = extended[10:4];
    end else begin
      samples_in = extended[14:8];
    end
  end

  mbrec_gated_bank #(
    .WIDTH (56)
  ) u_samples (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (capture),
    .d       (samples_in),
    .q       (samples)
  );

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
  mbrec_gated_bank #(
    .WIDTH (HISTORY_W)
  ) u_history (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (row_enable),
    .d       (history_in),
    .q       (history_q)
  );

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

    mbrec_gated_bank #(
      .WIDTH (32)
    ) u_column (
      .clk     (clk),
      .rst_n   (1'b1),
      .scan_en (scan_en),
      .load    (column_enable),
      .d       (column_in),
      .q       (column_q)
    );

    assign {column_base[c], column_slope[c]} = column_q;
  end

  // ROUND AND CLIP
  for (genvar c = 0; c < 4; c++) begin : g_round
    logic signed [15:0] sum;
    logic signed [9:0]  scaled;
    logic [7:0]         clipped;

    assign sum    = column_base[c] + column_slope[c];
    assign scaled = 10'(sum >>> 6);

    always_comb begin
      if (scaled < 0) begin
        clipped = 8'd0;
      end else if (scaled > 10'sd255) begin
        clipped = 8'd255;
      end else begin
        clipped = scaled[7:0];
      end
    end

    mbrec_gated_bank #(
      .WIDTH (8)
    ) u_round (
      .clk     (clk),
      .rst_n   (1'b1),
      .scan_en (scan_en),
      .load    (round_enable),
      .d       (clipped),
      .q       (pred[c])
    );
  end

endmodule
