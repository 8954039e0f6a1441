// Pixel output port with a skid buffer and the picture's beat count.
module mbrec_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         obeat_valid,
  output logic         obeat_ready,
  input  logic [127:0] obeat_data,
  input  logic [31:0]  obeat_addr,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic [31:0]  pix_addr,
  input  logic         pic_start,
  input  logic [17:0]  pic_beats,
  output logic         pic_done
);

  // SKID BUFFER
  // The skid register loads on every accepted beat, which keeps pix_ready off
  // its 160 load enables.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [31:0]  skid_addr;
  logic         take;       // a beat from obeat this edge
  logic         send;       // a beat leaves on pix this edge
  logic         output_free;
  logic         skid_valid_next;

  assign take        = obeat_valid & obeat_ready;
  assign send        = pix_valid & pix_ready;
  assign output_free = ~pix_valid | pix_ready;

  assign skid_valid_next = skid_valid ? ~output_free : (take & ~output_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      obeat_ready <= 1'b0;
    end else begin
      if (output_free) begin
        pix_valid <= skid_valid | take;
      end
      skid_valid  <= skid_valid_next;
      obeat_ready <= ~skid_valid_next;
    end
  end

  // The pixel registers drive the port, so their clock stays ungated.
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        pix_data <= skid_data;
        pix_addr <= skid_addr;
      end else begin
        pix_data <= obeat_data;
        pix_addr <= obeat_addr;
      end
    end
  end

  localparam int SKID_BITS = 160;

  logic [SKID_BITS-1:0] skid_in;
  logic [SKID_BITS-1:0] skid_value;

  assign skid_in                = {obeat_addr, obeat_data};
  assign {skid_addr, skid_data} = skid_value;

  mbrec_gated_bank #(
    .WIDTH (SKID_BITS)
  ) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take),
    .d       (skid_in),
    .q       (skid_value)
  );

  // PICTURE BEAT COUNT
  // A beat sent in the pic_start cycle counts towards the new picture.
  localparam int COUNT_BITS = 18;

  logic [COUNT_BITS-1:0] beats_left;
  logic [COUNT_BITS-1:0] beats_next;
  logic                  count_load;
  logic                  last_beat;

  assign count_load = pic_start | (send & (beats_left != 18'd0));
  assign beats_next = pic_start ? (send ? pic_beats - 18'd1 : pic_beats) : beats_left - 18'd1;
  assign last_beat  = send & (beats_left == 18'd1) & ~pic_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_done <= 1'b0;
    end else begin
      pic_done <= last_beat | (pic_start & send & (pic_beats == 18'd1));
    end
  end

  mbrec_gated_bank #(
    .WIDTH (COUNT_BITS),
    .RESET (1'b1)
  ) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (count_load),
    .d       (beats_next),
    .q       (beats_left)
  );

endmodule
