// Deblocking filter for one line of samples across an edge.
module mbrec_dbk_filter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       en,
  input  logic       in_luma,
  input  logic [1:0] in_bs,
  input  logic [6:0] in_alpha,
  input  logic [4:0] in_beta,
  input  logic [3:0] in_clip,
  input  logic [7:0] in_p0,
  input  logic [7:0] in_p1,
  input  logic [7:0] in_p2,
  input  logic [7:0] in_q0,
  input  logic [7:0] in_q1,
  input  logic [7:0] in_q2,
  output logic [7:0] out_p0,
  output logic [7:0] out_p1,
  output logic [7:0] out_q0,
  output logic [7:0] out_q1
);

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic logic signed [8:0] clip_step(input logic signed [8:0] step, input logic [3:0] limit);
    logic signed [8:0] bound;
    bound = $signed({5'd0, limit});
    if (step > bound) begin
      return bound;
    end
    if (step < -bound) begin
      return -bound;
    end
    return step;
  endfunction

  function automatic logic [7:0] clip_pixel(input logic signed [9:0] value);
    if (value < 0) begin
      return 8'd0;
    end
    if (value > 10'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // DECISION
  logic [7:0] diff_p0q0;
  logic [7:0] diff_p1p0;
  logic [7:0] diff_q1q0;
  logic [7:0] diff_p2p0;
  logic [7:0] diff_q2q0;
  logic [7:0] alpha;
  logic [7:0] beta;
  logic [7:0] small_limit;
  logic       line_on;

  assign diff_p0q0 = abs_diff(in_p0, in_q0);
  assign diff_p1p0 = abs_diff(in_p1, in_p0);
  assign diff_q1q0 = abs_diff(in_q1, in_q0);
  assign diff_p2p0 = abs_diff(in_p2, in_p0);
  assign diff_q2q0 = abs_diff(in_q2, in_q0);

  assign alpha       = {1'b0, in_alpha};
  assign beta        = {3'b0, in_beta};
  assign small_limit = {3'b0, in_alpha[6:2]} + 8'd2;

  assign line_on = (in_bs != 2'd0) && (diff_p0q0 < alpha) && (diff_p1p0 < beta) && (diff_q1q0 < beta);

  // STEPS BEFORE CLIPPING
  // The bS 1 steps are formed here and clipped in the filter stage to split
  // the adder chain evenly between the two stages.
  logic signed [11:0] p0_wide;
  logic signed [11:0] p1_wide;
  logic signed [11:0] p2_wide;
  logic signed [11:0] q0_wide;
  logic signed [11:0] q1_wide;
  logic signed [11:0] q2_wide;
  logic signed [11:0] edge_average;
  logic signed [8:0]  edge_step;
  logic signed [8:0]  p1_step;
  logic signed [8:0]  q1_step;

  assign p0_wide = $signed({4'b0, in_p0});
  assign p1_wide = $signed({4'b0, in_p1});
  assign p2_wide = $signed({4'b0, in_p2});
  assign q0_wide = $signed({4'b0, in_q0});
  assign q1_wide = $signed({4'b0, in_q1});
  assign q2_wide = $signed({4'b0, in_q2});

  assign edge_average = (p0_wide + q0_wide + 12'sd1) >>> 1;
  assign edge_step    = 9'((12'sd3 * (q0_wide - p0_wide) + (p1_wide - q1_wide) + 12'sd4) >>> 3);
  assign p1_step      = 9'((p2_wide + edge_average - (p1_wide <<< 1)) >>> 1);
  assign q1_step      = 9'((q2_wide + edge_average - (q1_wide <<< 1)) >>> 1);

  // DECISION REGISTERS
  logic              line_on_q;
  logic              luma_q;
  logic              strong_q;
  logic              p_side_q;  // abs(p2 - p0) < beta
  logic              q_side_q;  // abs(q2 - q0) < beta
  logic              small_q;
  logic [3:0]        clip_q;
  logic signed [8:0] edge_step_q;
  logic signed [8:0] p1_step_q;
  logic signed [8:0] q1_step_q;
  logic [7:0]        p0_q;
  logic [7:0]        p1_q;
  logic [7:0]        p2_q;
  logic [7:0]        q0_q;
  logic [7:0]        q1_q;
  logic [7:0]        q2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_on_q <= 1'b0;
    end else if (en) begin
      line_on_q <= line_on;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      luma_q      <= in_luma;
      strong_q    <= in_bs[1];
      p_side_q    <= diff_p2p0 < beta;
      q_side_q    <= diff_q2q0 < beta;
      small_q     <= diff_p0q0 < small_limit;
      clip_q      <= in_clip;
      edge_step_q <= edge_step;
      p1_step_q   <= p1_step;
      q1_step_q   <= q1_step;
      p0_q        <= in_p0;
      p1_q        <= in_p1;
      p2_q        <= in_p2;
      q0_q        <= in_q0;
      q1_q        <= in_q1;
      q2_q        <= in_q2;
    end
  end

  // NORMAL FILTER, BS 1
  logic signed [8:0] delta;
  logic signed [8:0] p1_delta;
  logic signed [8:0] q1_delta;
  logic [7:0]        p0_normal;
  logic [7:0]        q0_normal;
  logic [7:0]        p1_normal;
  logic [7:0]        q1_normal;

  assign delta    = clip_step(edge_step_q, clip_q);
  assign p1_delta = clip_step(p1_step_q, clip_q);
  assign q1_delta = clip_step(q1_step_q, clip_q);

  assign p0_normal = clip_pixel($signed({2'b0, p0_q}) + {delta[8], delta});
  assign q0_normal = clip_pixel($signed({2'b0, q0_q}) - {delta[8], delta});
  assign p1_normal = (luma_q && p_side_q) ? clip_pixel($signed({2'b0, p1_q}) + {p1_delta[8], p1_delta}) : p1_q;
  assign q1_normal = (luma_q && q_side_q) ? clip_pixel($signed({2'b0, q1_q}) + {q1_delta[8], q1_delta}) : q1_q;

  // STRONG FILTER, BS 2
  logic [7:0] p0_luma_full;
  logic [7:0] q0_luma_full;
  logic [7:0] p1_luma_full;
  logic [7:0] q1_luma_full;
  logic [7:0] p0_chroma_full;
  logic [7:0] q0_chroma_full;
  logic [7:0] p0_partial;
  logic [7:0] q0_partial;
  logic       p_full;
  logic       q_full;
  logic [7:0] p0_strong;
  logic [7:0] q0_strong;
  logic [7:0] p1_strong;
  logic [7:0] q1_strong;

  assign p0_luma_full   = 8'(({3'b0, p2_q} + {2'b0, p1_q, 1'b0} + {2'b0, p0_q, 1'b0} + {2'b0, q0_q, 1'b0} + {3'b0, q1_q} + 11'd4) >> 3);
  assign q0_luma_full   = 8'(({3'b0, q2_q} + {2'b0, q1_q, 1'b0} + {2'b0, q0_q, 1'b0} + {2'b0, p0_q, 1'b0} + {3'b0, p1_q} + 11'd4) >> 3);
  assign p1_luma_full   = 8'(({2'b0, p2_q} + {2'b0, p1_q} + {2'b0, p0_q} + {2'b0, q0_q} + 10'd2) >> 2);
  assign q1_luma_full   = 8'(({2'b0, q2_q} + {2'b0, q1_q} + {2'b0, q0_q} + {2'b0, p0_q} + 10'd2) >> 2);
  assign p0_chroma_full = 8'(({2'b0, p1_q} + {1'b0, p0_q, 1'b0} + {2'b0, q0_q} + 10'd2) >> 2);
  assign q0_chroma_full = 8'(({2'b0, q1_q} + {1'b0, q0_q, 1'b0} + {2'b0, p0_q} + 10'd2) >> 2);
  assign p0_partial     = 8'(({1'b0, p1_q, 1'b0} + {2'b0, p0_q} + {2'b0, q0_q} + 10'd2) >> 2);
  assign q0_partial     = 8'(({1'b0, q1_q, 1'b0} + {2'b0, q0_q} + {2'b0, p0_q} + 10'd2) >> 2);

  assign p_full = p_side_q && small_q;
  assign q_full = q_side_q && small_q;

  always_comb begin
    p0_strong = p0_partial;
    q0_strong = q0_partial;
    p1_strong = p1_q;
    q1_strong = q1_q;
    if (luma_q) begin
      if (p_full) begin
        p0_strong = p0_luma_full;
        p1_strong = p1_luma_full;
      end
      if (q_full) begin
        q0_strong = q0_luma_full;
        q1_strong = q1_luma_full;
      end
    end else begin
      if (p_full) begin
        p0_strong = p0_chroma_full;
      end
      if (q_full) begin
        q0_strong = q0_chroma_full;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (en) begin
      if (!line_on_q) begin
        out_p0 <= p0_q;
        out_p1 <= p1_q;
        out_q0 <= q0_q;
        out_q1 <= q1_q;
      end else if (strong_q) begin
        out_p0 <= p0_strong;
        out_p1 <= p1_strong;
        out_q0 <= q0_strong;
        out_q1 <= q1_strong;
      end else begin
        out_p0 <= p0_normal;
        out_p1 <= p1_normal;
        out_q0 <= q0_normal;
        out_q1 <= q1_normal;
      end
    end
  end

endmodule
