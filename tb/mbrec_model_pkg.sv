// Reference model of the macroblock reconstruction unit, one picture at a time.
package mbrec_model_pkg;

  // TABLES
  localparam int TRANSFORM [8][8] = '{
    '{ 8,   8,   8,   8,   8,   8,   8,   8},
    '{10,   9,   6,   2,  -2,  -6,  -9, -10},
    '{10,   4,  -4, -10, -10,  -4,   4,  10},
    '{ 9,  -2, -10,  -6,   6,  10,   2,  -9},
    '{ 8,  -8,  -8,   8,   8,  -8,  -8,   8},
    '{ 6, -10,   2,   9,  -9,  -2,  10,  -6},
    '{ 4, -10,  10,  -4,  -4,  10, -10,   4},
    '{ 2,  -6,   9, -10,  10,  -9,   6,  -2}
  };

  localparam int LUMA_TAPS [4][4] = '{
    '{ 0, 8, 0,  0},
    '{-1, 7, 3, -1},
    '{-1, 5, 5, -1},
    '{-1, 3, 7, -1}
  };

  localparam int ALPHA_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  2,  2,  2,  3,  3,
     4,  4,  5,  5,  6,  7,  8,  9, 10, 11, 12, 13, 15, 16, 18, 20,
    22, 24, 26, 28, 30, 33, 33, 35, 35, 36, 37, 37, 39, 39, 42, 44,
    46, 48, 50, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64
  };

  localparam int BETA_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,  2,  2,  2,
     2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,  5,  5,  6,  6,
     6,  7,  7,  7,  8,  8,  8,  9,  9, 10, 10, 11, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27
  };

  localparam int CLIP_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  2,  2,
     2,  2,  2,  2,  2,  2,  3,  3,  3,  3,  3,  3,  3,  4,  4,  4,
     5,  5,  5,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8,  9,  9,  9
  };

  // EVENT COUNTERS
  // The bench reads these to prove that a run reached the cases it was
  // written for, such as a chroma line where abs(p2 - p0) picks the filter.
  typedef enum int {
    COUNT_LUMA_BS1,
    COUNT_LUMA_BS1_P1,
    COUNT_LUMA_BS2_STRONG,
    COUNT_LUMA_BS2_WEAK,
    COUNT_CHROMA_BS1,
    COUNT_CHROMA_BS2_STRONG,
    COUNT_CHROMA_BS2_WEAK,
    COUNT_CHROMA_AP_DECIDES,
    COUNT_CHROMA_TOP_AP_TRUE,
    COUNT_CHROMA_TOP_AP_FALSE,
    COUNT_LINE_SKIPPED,
    COUNT_LEFT_BS1,
    COUNT_LEFT_BS2,
    COUNT_ROW_CLIPPED,
    COUNT_RESIDUAL_CLIPPED,
    COUNT_WINDOW_OUTSIDE,
    COUNT_BIPRED,
    COUNT_TOTAL
  } count_t;

  // REFERENCE PICTURES
  // Each picture names the pattern that the arbiter answers its requests from.
  typedef enum int {
    REFERENCE_WAVE,      // a triangle wave along x and y, with noise
    REFERENCE_TILES      // flat 8x8 luma and 4x4 chroma tiles
  } reference_t;

  // ARITHMETIC AND ADDRESSES
  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clip1(int value);
    return clip3(0, 255, value);
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int unsigned hash32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] request_word(int list, int plane, int wide, int x, int y);
    logic [31:0] word;
    word[31] = list[0];
    word[30:29] = plane[1:0];
    word[28] = wide[0];
    word[27:14] = y[13:0];
    word[13:0] = x[13:0];
    return word;
  endfunction

  // PIXEL BEATS
  function automatic logic [31:0] pixel_address(int kind, logic [7:0] base, int y, int x);
    logic [31:0] address;
    address[31:30] = kind[1:0];
    address[29:22] = base;
    address[21:11] = y[10:0];
    address[10:0] = x[10:0];
    return address;
  endfunction

  // Beat index of an address in a picture of width by height macroblocks,
  // or -1 for an address that the picture has no beat for.
  function automatic int beat_index(logic [31:0] address, int width, int height);
    int y;
    int x;
    y = int'(address[21:11]);
    x = int'(address[10:0]);
    case (address[31:30])
      2'd0: begin
        if (x % 16 != 0 || x / 16 >= width || y >= 16 * height)
          return -1;
        return y * width + x / 16;
      end
      2'd1: begin
        if (x % 8 != 0 || x / 8 >= width || y >= 8 * height)
          return -1;
        return 16 * height * width + y * width + x / 8;
      end
      default: return -1;
    endcase
  endfunction

  class mbrec_model;

    // COUNTERS
    int unsigned event_count [COUNT_TOTAL];
    int unsigned luma_phase_count [4][4];
    int unsigned chroma_phase_count [8][8];
    int unsigned intra_luma_count [4][32][5];   // block, neighbour signature, mode
    int unsigned intra_chroma_count [8][4];     // neighbour signature, mode

    // REFERENCE PICTURES
    int reference_noise;                        // noise amplitude of the synthetic references
    reference_t reference_pattern;              // of the pictures modelled next

    // CURRENT PICTURE
    int pic_w;                                  // in macroblocks
    int pic_h;
    byte unsigned rec_y [];
    byte unsigned rec_cb [];
    byte unsigned rec_cr [];
    int mb_qp [];
    int mb_qp_left [];
    int mb_qp_above [];
    int mb_bs [];

    function new();
      reference_noise = 2;
      reference_pattern = REFERENCE_WAVE;
      clear_counts();
    endfunction

    function void clear_counts();
      foreach (event_count[i]) event_count[i] = 0;
      foreach (luma_phase_count[i, j]) luma_phase_count[i][j] = 0;
      foreach (chroma_phase_count[i, j]) chroma_phase_count[i][j] = 0;
      foreach (intra_luma_count[i, j, k]) intra_luma_count[i][j][k] = 0;
      foreach (intra_chroma_count[i, j]) intra_chroma_count[i][j] = 0;
    endfunction

    // Sample of a reference picture of width by height macroblocks, with
    // coordinates outside the picture clamped to its edge.
    function int reference_sample(int list, int plane, int x, int y, int width, int height,
                                  reference_t pattern);
      int plane_w;
      int plane_h;
      int tile;
      int phase;
      int wave;
      int noise;
      int unsigned key;

      plane_w = plane == 0 ? 16 * width : 8 * width;
      plane_h = plane == 0 ? 16 * height : 8 * height;
      x = clip3(0, plane_w - 1, x);
      y = clip3(0, plane_h - 1, y);

      // Tiles
      // Neighbours differ by 2 across x and 3 across y, less than alpha from
      // QP 17 up, so the bS 1 lines of a still picture are filtered.
      if (pattern == REFERENCE_TILES) begin
        tile = plane == 0 ? 8 : 4;
        return 175 - 2 * ((x / tile) % 16) + 3 * ((y / tile) % 2) - 40 * plane;
      end

      phase = x * (1 + list) + y * (2 - plane % 2) + 53 * plane + 97 * list;
      phase = phase % 440;
      wave = phase < 220 ? phase : 439 - phase;

      key = hash32({list[1:0], plane[1:0], x[13:0], y[13:0]});
      noise = 0;
      if (reference_noise > 0)
        noise = int'(key % (2 * reference_noise + 1)) - reference_noise;
      return clip1(18 + wave + noise);
    endfunction

    // INVERSE TRANSFORM
    function void inverse_transform(input int coef [8][8], output int residual [8][8]);
      int row_pass [8][8];
      int sum;

      for (int v = 0; v < 8; v++)
        for (int x = 0; x < 8; x++) begin
          sum = 0;
          for (int u = 0; u < 8; u++)
            sum += coef[v][u] * TRANSFORM[u][x];
          row_pass[v][x] = clip3(-32768, 32767, (sum + 4) >>> 3);
          if (row_pass[v][x] != (sum + 4) >>> 3)
            event_count[COUNT_ROW_CLIPPED]++;
        end

      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) begin
          sum = 0;
          for (int v = 0; v < 8; v++)
            sum += TRANSFORM[v][y] * row_pass[v][x];
          residual[y][x] = clip3(-256, 255, (sum + 64) >>> 7);
          if (residual[y][x] != (sum + 64) >>> 7)
            event_count[COUNT_RESIDUAL_CLIPPED]++;
        end
    endfunction

    // PLANE ACCESS
    function int plane_width(int plane);
      return plane == 0 ? 16 * pic_w : 8 * pic_w;
    endfunction

    function int get_sample(int plane, int x, int y);
      int index;
      index = y * plane_width(plane) + x;
      case (plane)
        0:       return rec_y[index];
        1:       return rec_cb[index];
        default: return rec_cr[index];
      endcase
    endfunction

    function void set_sample(int plane, int x, int y, int value);
      int index;
      index = y * plane_width(plane) + x;
      case (plane)
        0:       rec_y[index] = value[7:0];
        1:       rec_cb[index] = value[7:0];
        default: rec_cr[index] = value[7:0];
      endcase
    endfunction

    // INTER PREDICTION
    function void interpolate_luma(input int window [19][19], input int size, input int fx,
                                   input int fy, output int pred [16][16]);
      int first_pass [19][16];
      int sum;

      for (int j = 0; j < size + 3; j++)
        for (int x = 0; x < size; x++) begin
          sum = 0;
          for (int k = 0; k < 4; k++)
            sum += LUMA_TAPS[fx][k] * window[j][x + k];
          first_pass[j][x] = sum;
        end

      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++) begin
          sum = 0;
          for (int k = 0; k < 4; k++)
            sum += LUMA_TAPS[fy][k] * first_pass[y + k][x];
          pred[y][x] = clip1((sum + 32) >>> 6);
        end
    endfunction

    function void interpolate_chroma(input int window [9][9], input int size, input int fx,
                                     input int fy, output int pred [8][8]);
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++)
          pred[y][x] = ((8 - fx) * (8 - fy) * window[y][x] + fx * (8 - fy) * window[y][x + 1]
                        + (8 - fx) * fy * window[y + 1][x] + fx * fy * window[y + 1][x + 1] + 32) >>> 6;
    endfunction

    function void predict_luma(input int list, input int px, input int py, input int size,
                               input int mvx, input int mvy, output int pred [16][16]);
      int window [19][19];
      int x0;
      int y0;

      x0 = px + (mvx >>> 2) - 1;
      y0 = py + (mvy >>> 2) - 1;
      luma_phase_count[mvy & 3][mvx & 3]++;
      if (x0 < 0 || y0 < 0 || x0 + size + 2 >= 16 * pic_w || y0 + size + 2 >= 16 * pic_h)
        event_count[COUNT_WINDOW_OUTSIDE]++;
      for (int j = 0; j < size + 3; j++)
        for (int i = 0; i < size + 3; i++)
          window[j][i] = reference_sample(list, 0, x0 + i, y0 + j, pic_w, pic_h, reference_pattern);
      interpolate_luma(window, size, mvx & 3, mvy & 3, pred);
    endfunction

    function void predict_chroma(input int list, input int plane, input int px, input int py,
                                 input int size, input int mvx, input int mvy,
                                 output int pred [8][8]);
      int window [9][9];
      int x0;
      int y0;

      x0 = px / 2 + (mvx >>> 3);
      y0 = py / 2 + (mvy >>> 3);
      if (plane == 1)
        chroma_phase_count[mvy & 7][mvx & 7]++;
      for (int j = 0; j < size / 2 + 1; j++)
        for (int i = 0; i < size / 2 + 1; i++)
          window[j][i] = reference_sample(list, plane, x0 + i, y0 + j, pic_w, pic_h, reference_pattern);
      interpolate_chroma(window, size / 2, mvx & 7, mvy & 7, pred);
    endfunction

    // INTRA PREDICTION
    // Luma smooths 17 neighbours on each side, chroma 9.
    function void smooth_neighbours(input int length, input int r [17], input int c [17],
                                    output int rf [17], output int cf [17]);
      rf[0] = (c[1] + 2 * r[0] + r[1] + 2) >>> 2;
      cf[0] = rf[0];
      for (int i = 1; i < length; i++) begin
        rf[i] = (r[i - 1] + 2 * r[i] + r[i + 1] + 2) >>> 2;
        cf[i] = (c[i - 1] + 2 * c[i] + c[i + 1] + 2) >>> 2;
      end
      rf[length] = (r[length - 1] + 3 * r[length] + 2) >>> 2;
      cf[length] = (c[length - 1] + 3 * c[length] + 2) >>> 2;
    endfunction

    function void predict_intra_luma(input int mx, input int my, input int block,
                                     input int mode, output int pred [8][8]);
      int r [17];
      int c [17];
      int rf [17];
      int cf [17];
      int bx;
      int by;
      bit above;
      bit left;
      bit above_right;
      bit below_left;
      bit corner;

      bx = 16 * mx + 8 * (block % 2);
      by = 16 * my + 8 * (block / 2);
      above = !(block < 2 && my == 0);
      left = !(block % 2 == 0 && mx == 0);
      above_right = block == 2 || (block == 0 && my > 0) || (block == 1 && my > 0 && mx < pic_w - 1);
      below_left = block == 0 && mx > 0;
      corner = block == 3 || (block == 0 && mx > 0 && my > 0) || (block == 1 && my > 0) || (block == 2 && mx > 0);
      if (mode > 4)
        mode = 2;
      intra_luma_count[block][{above, left, above_right, below_left, corner}][mode]++;

      for (int i = 1; i <= 8; i++) begin
        r[i] = above ? get_sample(0, bx + i - 1, by - 1) : 128;
        c[i] = left ? get_sample(0, bx - 1, by + i - 1) : 128;
      end
      for (int i = 9; i <= 16; i++) begin
        r[i] = above_right ? get_sample(0, bx + i - 1, by - 1) : r[8];
        c[i] = below_left ? get_sample(0, bx - 1, by + i - 1) : c[8];
      end
      if (corner)
        r[0] = get_sample(0, bx - 1, by - 1);
      else if (above)
        r[0] = r[1];
      else if (left)
        r[0] = c[1];
      else
        r[0] = 128;
      c[0] = r[0];

      smooth_neighbours(16, r, c, rf, cf);

      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          case (mode)
            0: pred[y][x] = r[x + 1];
            1: pred[y][x] = c[y + 1];
            3: pred[y][x] = (rf[x + y + 2] + cf[x + y + 2] + 1) >>> 1;
            4: pred[y][x] = x > y ? rf[x - y] : x < y ? cf[y - x] : rf[0];
            default: pred[y][x] = (rf[x + 1] + cf[y + 1] + 1) >>> 1;
          endcase
    endfunction

    function void predict_intra_chroma(input int mx, input int my, input int plane,
                                       input int mode, output int pred [8][8]);
      int r [17];
      int c [17];
      int rf [17];
      int cf [17];
      int bx;
      int by;
      bit above;
      bit left;
      bit corner;
      int h;
      int v;
      int a;
      int slope_x;
      int slope_y;

      bx = 8 * mx;
      by = 8 * my;
      above = my > 0;
      left = mx > 0;
      corner = above && left;
      if (plane == 1)
        intra_chroma_count[{above, left, corner}][mode]++;

      foreach (r[i]) begin
        r[i] = 0;
        c[i] = 0;
      end
      for (int i = 1; i <= 8; i++) begin
        r[i] = above ? get_sample(plane, bx + i - 1, by - 1) : 128;
        c[i] = left ? get_sample(plane, bx - 1, by + i - 1) : 128;
      end
      if (corner)
        r[0] = get_sample(plane, bx - 1, by - 1);
      else if (above)
        r[0] = r[1];
      else if (left)
        r[0] = c[1];
      else
        r[0] = 128;
      c[0] = r[0];

      smooth_neighbours(8, r, c, rf, cf);

      h = 0;
      v = 0;
      for (int i = 0; i < 4; i++) begin
        h += (i + 1) * (r[5 + i] - r[3 - i]);
        v += (i + 1) * (c[5 + i] - c[3 - i]);
      end
      a = 16 * (r[8] + c[8]);
      slope_x = (34 * h + 32) >>> 6;
      slope_y = (34 * v + 32) >>> 6;

      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          case (mode)
            1: pred[y][x] = c[y + 1];
            2: pred[y][x] = r[x + 1];
            3: pred[y][x] = clip1((a + slope_x * (x - 3) + slope_y * (y - 3) + 16) >>> 5);
            default: pred[y][x] = (rf[x + 1] + cf[y + 1] + 1) >>> 1;
          endcase
    endfunction

    // DEBLOCKING
    function void count_chroma_decision(bit top_edge, bit near);
      event_count[COUNT_CHROMA_AP_DECIDES]++;
      if (top_edge && near)
        event_count[COUNT_CHROMA_TOP_AP_TRUE]++;
      if (top_edge && !near)
        event_count[COUNT_CHROMA_TOP_AP_FALSE]++;
    endfunction

    // One line across an edge, p2 p1 p0 | q0 q1 q2. It returns the new p1, p0,
    // q0 and q1 and counts the branch that it took.
    function void filter_line(input bit luma, input int bs, input int qp_edge,
                              input bit top_edge, inout int p2, inout int p1, inout int p0,
                              inout int q0, inout int q1, inout int q2);
      int index;
      int alpha;
      int beta;
      int clip;
      bit ap;
      bit aq;
      bit near_edge;
      int delta;
      int p0_new;
      int p1_new;
      int q0_new;
      int q1_new;
      int strong_value;
      int weak_value;

      index = clip3(0, 63, qp_edge);
      alpha = ALPHA_TABLE[index];
      beta = BETA_TABLE[index];
      clip = CLIP_TABLE[index];

      if (!(abs_int(p0 - q0) < alpha && abs_int(p1 - p0) < beta && abs_int(q1 - q0) < beta)) begin
        event_count[COUNT_LINE_SKIPPED]++;
        return;
      end
      ap = abs_int(p2 - p0) < beta;
      aq = abs_int(q2 - q0) < beta;
      near_edge = abs_int(p0 - q0) < (alpha >>> 2) + 2;
      p0_new = p0;
      p1_new = p1;
      q0_new = q0;
      q1_new = q1;

      if (luma && bs == 2) begin
        if (ap && near_edge) begin
          p0_new = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >>> 3;
          p1_new = (p2 + p1 + p0 + q0 + 2) >>> 2;
          event_count[COUNT_LUMA_BS2_STRONG]++;
        end else begin
          p0_new = (2 * p1 + p0 + q0 + 2) >>> 2;
          event_count[COUNT_LUMA_BS2_WEAK]++;
        end
        if (aq && near_edge) begin
          q0_new = (q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) >>> 3;
          q1_new = (q2 + q1 + q0 + p0 + 2) >>> 2;
          event_count[COUNT_LUMA_BS2_STRONG]++;
        end else begin
          q0_new = (2 * q1 + q0 + p0 + 2) >>> 2;
          event_count[COUNT_LUMA_BS2_WEAK]++;
        end
      end else if (luma) begin
        delta = clip3(-clip, clip, (3 * (q0 - p0) + (p1 - q1) + 4) >>> 3);
        p0_new = clip1(p0 + delta);
        q0_new = clip1(q0 - delta);
        if (ap) begin
          p1_new = clip1(p1 + clip3(-clip, clip, (p2 + ((p0 + q0 + 1) >>> 1) - 2 * p1) >>> 1));
          event_count[COUNT_LUMA_BS1_P1]++;
        end
        if (aq) begin
          q1_new = clip1(q1 + clip3(-clip, clip, (q2 + ((p0 + q0 + 1) >>> 1) - 2 * q1) >>> 1));
          event_count[COUNT_LUMA_BS1_P1]++;
        end
        event_count[COUNT_LUMA_BS1]++;
      end else if (bs == 2) begin
        strong_value = (p1 + 2 * p0 + q0 + 2) >>> 2;
        weak_value = (2 * p1 + p0 + q0 + 2) >>> 2;
        p0_new = ap && near_edge ? strong_value : weak_value;
        if (near_edge && strong_value != weak_value)
          count_chroma_decision(top_edge, ap);
        strong_value = (q1 + 2 * q0 + p0 + 2) >>> 2;
        weak_value = (2 * q1 + q0 + p0 + 2) >>> 2;
        q0_new = aq && near_edge ? strong_value : weak_value;
        if (near_edge && strong_value != weak_value)
          count_chroma_decision(top_edge, aq);
        if (ap && near_edge)
          event_count[COUNT_CHROMA_BS2_STRONG]++;
        else
          event_count[COUNT_CHROMA_BS2_WEAK]++;
      end else begin
        delta = clip3(-clip, clip, (3 * (q0 - p0) + (p1 - q1) + 4) >>> 3);
        p0_new = clip1(p0 + delta);
        q0_new = clip1(q0 - delta);
        event_count[COUNT_CHROMA_BS1]++;
      end

      p0 = p0_new;
      p1 = p1_new;
      q0 = q0_new;
      q1 = q1_new;
    endfunction

    // Filters the line whose q0 is at (x, y); step_x, step_y point from p to q.
    function void deblock_line(int plane, int x, int y, int step_x, int step_y,
                               int bs, int qp_edge, bit top_edge);
      int p2;
      int p1;
      int p0;
      int q0;
      int q1;
      int q2;

      if (bs == 0)
        return;
      p2 = get_sample(plane, x - 3 * step_x, y - 3 * step_y);
      p1 = get_sample(plane, x - 2 * step_x, y - 2 * step_y);
      p0 = get_sample(plane, x - step_x, y - step_y);
      q0 = get_sample(plane, x, y);
      q1 = get_sample(plane, x + step_x, y + step_y);
      q2 = get_sample(plane, x + 2 * step_x, y + 2 * step_y);
      filter_line(plane == 0, bs, qp_edge, top_edge, p2, p1, p0, q0, q1, q2);
      set_sample(plane, x - 2 * step_x, y - 2 * step_y, p1);
      set_sample(plane, x - step_x, y - step_y, p0);
      set_sample(plane, x, y, q0);
      set_sample(plane, x + step_x, y + step_y, q1);
    endfunction

    function int segment_bs(int mb, int offset);
      int bs;
      bs = (mb_bs[mb] >> offset) & 3;
      return bs == 3 ? 2 : bs;
    endfunction

    function void deblock_mb(int mb);
      int mx;
      int my;
      int qp;
      int qp_left;
      int qp_above;
      int bs;

      mx = mb % pic_w;
      my = mb / pic_w;
      qp = mb_qp[mb];
      qp_left = (qp + mb_qp_left[mb] + 1) >>> 1;
      qp_above = (qp + mb_qp_above[mb] + 1) >>> 1;

      // Luma vertical edges
      for (int inner = 0; inner < 2; inner++) begin
        if (inner == 0 && mx == 0)
          continue;
        for (int row = 0; row < 16; row++) begin
          bs = segment_bs(mb, 4 * inner + 2 * (row / 8));
          if (inner == 0 && bs == 1)
            event_count[COUNT_LEFT_BS1]++;
          if (inner == 0 && bs == 2)
            event_count[COUNT_LEFT_BS2]++;
          deblock_line(0, 16 * mx + 8 * inner, 16 * my + row, 1, 0, bs, inner == 0 ? qp_left : qp, 1'b0);
        end
      end

      // Chroma vertical edge
      if (mx > 0)
        for (int plane = 1; plane < 3; plane++)
          for (int row = 0; row < 8; row++)
            deblock_line(plane, 8 * mx, 8 * my + row, 1, 0, segment_bs(mb, 2 * (row / 4)), qp_left, 1'b0);

      // Luma horizontal edges
      for (int inner = 0; inner < 2; inner++) begin
        if (inner == 0 && my == 0)
          continue;
        for (int col = 0; col < 16; col++)
          deblock_line(0, 16 * mx + col, 16 * my + 8 * inner, 0, 1, segment_bs(mb, 8 + 4 * inner + 2 * (col / 8)),
                       inner == 0 ? qp_above : qp, 1'b0);
      end

      // Chroma horizontal edge
      if (my > 0)
        for (int plane = 1; plane < 3; plane++)
          for (int col = 0; col < 8; col++)
            deblock_line(plane, 8 * mx + col, 8 * my, 0, 1, segment_bs(mb, 8 + 2 * (col / 4)), qp_above, 1'b1);
    endfunction

    // WHOLE PICTURE
    // Parameter words and coefficient beats of one picture in, every pixel beat
    // out (addresses and data, in beat-index order) with the reference
    // requests that the picture must make.
    function void model_picture(input int unsigned words [$], input logic [63:0] coefs [$],
                                input bit deblock_off, input logic [7:0] pix_base,
                                output logic [31:0] beat_addr [], output logic [127:0] beat_data [],
                                output logic [31:0] requests [$]);
      int position;
      int mb_count;
      int unsigned mb_word;
      int unsigned edge_word;
      int mb_type;
      int modes;
      int chroma_mode;
      int coef [8][8];
      int residual [6][8][8];
      int block_residual [8][8];
      int pred_luma [16][16];
      int pred_chroma [2][8][8];
      int part_luma [16][16];
      int part_list_luma [16][16];
      int part_chroma [8][8];
      int part_list_chroma [8][8];
      int intra_pred [8][8];
      int parts;
      int size;
      int dir;
      int mv [2][2];
      int px;
      int py;
      int count;
      logic [15:0] field;
      int index;
      logic [127:0] data;

      requests = {};
      pic_w = int'(words[0][27:21]);
      pic_h = int'(words[0][20:14]);
      mb_count = pic_w * pic_h;
      rec_y = new[256 * mb_count];
      rec_cb = new[64 * mb_count];
      rec_cr = new[64 * mb_count];
      mb_qp = new[mb_count];
      mb_qp_left = new[mb_count];
      mb_qp_above = new[mb_count];
      mb_bs = new[mb_count];
      position = 1;

      // Reconstruction in raster order
      for (int mb = 0; mb < mb_count; mb++) begin
        int mx;
        int my;

        mx = mb % pic_w;
        my = mb / pic_w;
        mb_word = words[position];
        edge_word = words[position + 1];
        position += 2;
        mb_type = int'(mb_word[27:26]);
        if (mb_type == 3)
          mb_type = 0;
        mb_qp[mb] = int'(mb_word[25:20]);
        chroma_mode = int'(mb_word[19:18]);
        modes = int'(mb_word[17:6]);
        mb_bs[mb] = int'(edge_word[27:12]);
        mb_qp_left[mb] = int'(edge_word[11:6]);
        mb_qp_above[mb] = int'(edge_word[5:0]);

        for (int block = 0; block < 6; block++) begin
          for (int beat = 0; beat < 16; beat++)
            for (int i = 0; i < 4; i++) begin
              field = coefs[96 * mb + 16 * block + beat][16 * i +: 16];
              coef[beat / 2][4 * (beat % 2) + i] = int'($signed(field));
            end
          inverse_transform(coef, block_residual);
          residual[block] = block_residual;
        end

        if (mb_type == 0) begin
          for (int block = 0; block < 4; block++) begin
            predict_intra_luma(mx, my, block, (modes >> (3 * block)) & 7, intra_pred);
            for (int y = 0; y < 8; y++)
              for (int x = 0; x < 8; x++)
                set_sample(0, 16 * mx + 8 * (block % 2) + x, 16 * my + 8 * (block / 2) + y,
                           clip1(intra_pred[y][x] + residual[block][y][x]));
          end
          for (int plane = 1; plane < 3; plane++) begin
            predict_intra_chroma(mx, my, plane, chroma_mode, intra_pred);
            for (int y = 0; y < 8; y++)
              for (int x = 0; x < 8; x++)
                set_sample(plane, 8 * mx + x, 8 * my + y, clip1(intra_pred[y][x] + residual[plane + 3][y][x]));
          end
        end else begin
          parts = mb_type == 1 ? 1 : 4;
          size = mb_type == 1 ? 16 : 8;
          for (int part = 0; part < parts; part++) begin
            dir = (modes >> (2 * part)) & 3;
            if (dir == 0)
              dir = 1;
            if (dir == 3)
              event_count[COUNT_BIPRED]++;
            for (int list = 0; list < 2; list++)
              if (dir[list]) begin
                mv[list][1] = int'($signed(words[position][27:14]));
                mv[list][0] = int'($signed(words[position][13:0]));
                position++;
              end
            px = 16 * mx + 8 * (part % 2);
            py = 16 * my + 8 * (part / 2);

            // Luma
            count = 0;
            for (int list = 0; list < 2; list++)
              if (dir[list]) begin
                requests.push_back(request_word(list, 0, size == 16, px + (mv[list][0] >>> 2) - 1,
                                                py + (mv[list][1] >>> 2) - 1));
                predict_luma(list, px, py, size, mv[list][0], mv[list][1], part_list_luma);
                for (int y = 0; y < size; y++)
                  for (int x = 0; x < size; x++)
                    part_luma[y][x] = count == 0 ? part_list_luma[y][x] : (part_luma[y][x] + part_list_luma[y][x] + 1) >>> 1;
                count++;
              end
            for (int y = 0; y < size; y++)
              for (int x = 0; x < size; x++)
                pred_luma[py % 16 + y][px % 16 + x] = part_luma[y][x];

            // Chroma
            for (int plane = 1; plane < 3; plane++) begin
              count = 0;
              for (int list = 0; list < 2; list++)
                if (dir[list]) begin
                  requests.push_back(request_word(list, plane, size == 16, px / 2 + (mv[list][0] >>> 3),
                                                  py / 2 + (mv[list][1] >>> 3)));
                  predict_chroma(list, plane, px, py, size, mv[list][0], mv[list][1], part_list_chroma);
                  for (int y = 0; y < size / 2; y++)
                    for (int x = 0; x < size / 2; x++)
                      part_chroma[y][x] = count == 0 ? part_list_chroma[y][x]
                                                     : (part_chroma[y][x] + part_list_chroma[y][x] + 1) >>> 1;
                  count++;
                end
              for (int y = 0; y < size / 2; y++)
                for (int x = 0; x < size / 2; x++)
                  pred_chroma[plane - 1][(py % 16) / 2 + y][(px % 16) / 2 + x] = part_chroma[y][x];
            end
          end

          for (int y = 0; y < 16; y++)
            for (int x = 0; x < 16; x++)
              set_sample(0, 16 * mx + x, 16 * my + y,
                         clip1(pred_luma[y][x] + residual[2 * (y / 8) + x / 8][y % 8][x % 8]));
          for (int plane = 1; plane < 3; plane++)
            for (int y = 0; y < 8; y++)
              for (int x = 0; x < 8; x++)
                set_sample(plane, 8 * mx + x, 8 * my + y, clip1(pred_chroma[plane - 1][y][x] + residual[plane + 3][y][x]));
        end
      end

      // Deblocking in raster order, in place
      if (!deblock_off)
        for (int mb = 0; mb < mb_count; mb++)
          deblock_mb(mb);

      // Beats
      beat_addr = new[24 * mb_count];
      beat_data = new[24 * mb_count];
      for (int y = 0; y < 16 * pic_h; y++)
        for (int mx = 0; mx < pic_w; mx++) begin
          index = y * pic_w + mx;
          for (int i = 0; i < 16; i++)
            data[8 * i +: 8] = rec_y[y * 16 * pic_w + 16 * mx + i];
          beat_addr[index] = pixel_address(0, pix_base, y, 16 * mx);
          beat_data[index] = data;
        end
      for (int y = 0; y < 8 * pic_h; y++)
        for (int mx = 0; mx < pic_w; mx++) begin
          index = 16 * mb_count + y * pic_w + mx;
          for (int i = 0; i < 8; i++) begin
            data[8 * i +: 8] = rec_cb[y * 8 * pic_w + 8 * mx + i];
            data[64 + 8 * i +: 8] = rec_cr[y * 8 * pic_w + 8 * mx + i];
          end
          beat_addr[index] = pixel_address(1, pix_base, y, 8 * mx);
          beat_data[index] = data;
        end
    endfunction

  endclass

endpackage
