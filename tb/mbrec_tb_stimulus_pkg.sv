// Parameter words and coefficient beats for the bench's pictures.
package mbrec_tb_stimulus_pkg;

  import mbrec_model_pkg::*;

  typedef enum int {
    MIX_WORKLOAD,        // intra, 16x16 and 8x8, uni- and bi-predicted
    MIX_BIPRED8,         // every macroblock 8x8, every partition bi-predicted
    MIX_INTRA,           // every mode on every neighbour case, by rotation
    MIX_DEBLOCK_INTRA,   // bS 2 macroblock edges over vertical chroma gradients
    MIX_DEBLOCK_INTER,   // bS 1 and 2 on every left edge
    MIX_EDGES            // extreme vectors, saturated blocks, odd field values
  } mix_t;

  localparam logic [3:0] WORD_PIC_TYPE  = 4'h1;
  localparam logic [3:0] WORD_MB_TYPE   = 4'h2;
  localparam logic [3:0] WORD_EDGE_TYPE = 4'h3;
  localparam logic [3:0] WORD_MV_TYPE   = 4'h4;

  typedef enum int {
    BLOCK_ZERO,
    BLOCK_NATURAL,
    BLOCK_GRADIENT,      // vertical and horizontal first harmonics, for deblocking
    BLOCK_NOISE,
    BLOCK_SATURATED
  } block_t;

  // RANDOM NUMBERS
  // A plain xorshift keeps the stimulus the same in every simulator and
  // from every start state, because $urandom is reseeded in gate runs.
  function automatic int unsigned step_random(inout int unsigned state);
    if (state == 0)
      state = 32'h2545f491;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  class mbrec_stimulus;

    int unsigned stimulus_state;
    int intra_rotation;

    function void seed_stimulus(int unsigned seed);
      stimulus_state = hash32(seed + 32'h9e3779b9);
      intra_rotation = 0;
    endfunction

    function int pick(int low, int high);
      return low + int'(step_random(stimulus_state) % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    // COEFFICIENTS
    function void make_block(input block_t style, output int coef [8][8]);
      int count;
      int u;
      int v;

      foreach (coef[i, j])
        coef[i][j] = 0;
      case (style)
        BLOCK_NATURAL: begin
          coef[0][0] = pick(-480, 480);
          count = pick(0, 4);
          repeat (count) begin
            u = pick(0, 3);
            v = pick(0, 3);
            coef[v][u] = pick(-300, 300);
          end
        end
        BLOCK_GRADIENT: begin
          coef[0][0] = pick(-160, 160);
          coef[1][0] = pick(-900, 900);
          if (chance(50))
            coef[0][1] = pick(-500, 500);
        end
        BLOCK_NOISE:
          foreach (coef[i, j])
            coef[i][j] = pick(-2000, 2000);
        BLOCK_SATURATED:
          foreach (coef[i, j])
            coef[i][j] = chance(80) ? 32767 : -32768;
        default: ;
      endcase
    endfunction

    function void push_block(input int coef [8][8], inout logic [63:0] coefs [$]);
      logic [63:0] beat;
      logic [15:0] value;
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < 4; i++) begin
          value = coef[k / 2][4 * (k % 2) + i][15:0];
          beat[16 * i +: 16] = value;
        end
        coefs.push_back(beat);
      end
    endfunction

    function block_t block_style(mix_t mix);
      case (mix)
        MIX_DEBLOCK_INTRA: return chance(85) ? BLOCK_GRADIENT : BLOCK_ZERO;
        MIX_DEBLOCK_INTER: return chance(50) ? BLOCK_ZERO : BLOCK_GRADIENT;
        MIX_EDGES: begin
          if (chance(6))
            return BLOCK_SATURATED;
          if (chance(5))
            return BLOCK_NOISE;
        end
        default: if (chance(3)) return BLOCK_NOISE;
      endcase
      return chance(35) ? BLOCK_ZERO : BLOCK_NATURAL;
    endfunction

    // MOTION VECTORS
    function int unsigned mv_word(int mvx, int mvy);
      int unsigned word;
      word[31:28] = WORD_MV_TYPE;
      word[27:14] = mvy[13:0];
      word[13:0] = mvx[13:0];
      return word;
    endfunction

    function int vector_component(mix_t mix, int pan);
      if (mix == MIX_EDGES && chance(30))
        return chance(50) ? pick(-2000, -600) : pick(600, 2000);
      if (chance(8))
        return pick(-400, 400);
      return pan + pick(-24, 24);
    endfunction

    // BOUNDARY STRENGTHS
    function int random_bs(int zero, int one);
      int value;
      value = pick(0, 99);
      if (value < zero)
        return 0;
      if (value < zero + one)
        return 1;
      return chance(20) ? 3 : 2;
    endfunction

    // One 2-bit field per segment: left 0 and 2, inner vertical 4 and 6, top 8
    // and 10, inner horizontal 12 and 14.
    function int edge_strengths(mix_t mix, int mb_type, int mx);
      int segment [8];
      case (mix)
        MIX_DEBLOCK_INTRA: begin
          for (int s = 0; s < 8; s++)
            segment[s] = (s / 2) % 2 == 0 ? (chance(25) ? 3 : 2) : pick(1, 2);
        end
        MIX_DEBLOCK_INTER: begin
          segment[0] = mx % 2 == 0 ? 1 : 2;
          segment[1] = mx % 2 == 0 ? 2 : 1;
          for (int s = 2; s < 8; s++)
            segment[s] = pick(0, 2);
        end
        default: begin
          if (mb_type == 0)
            for (int s = 0; s < 8; s++)
              segment[s] = (s / 2) % 2 == 0 ? 2 : 1;
          else
            for (int s = 0; s < 8; s++)
              segment[s] = (s / 2) % 2 == 0 ? random_bs(30, 50) : random_bs(50, 50);
        end
      endcase
      return {segment[7][1:0], segment[6][1:0], segment[5][1:0], segment[4][1:0],
              segment[3][1:0], segment[2][1:0], segment[1][1:0], segment[0][1:0]};
    endfunction

    // MACROBLOCK TYPES
    function int pick_mb_type(mix_t mix);
      int value;
      case (mix)
        MIX_BIPRED8: return 2;
        MIX_INTRA: return intra_rotation >= 5 && chance(50) ? 3 : 0;
        MIX_DEBLOCK_INTRA: return 0;
        MIX_DEBLOCK_INTER: return chance(70) ? 1 : 2;
        default: begin
          value = pick(0, 99);
          if (value < 20)
            return mix == MIX_EDGES && chance(30) ? 3 : 0;
          if (value < 65)
            return 1;
          return 2;
        end
      endcase
    endfunction

    function int pick_direction(mix_t mix, int mb_type);
      int value;
      if (mix == MIX_BIPRED8)
        return 3;
      value = pick(0, 99);
      if (mix == MIX_EDGES && value < 10)
        return 0;
      if (mb_type == 1)
        return value < 50 ? 1 : value < 70 ? 2 : 3;
      return value < 40 ? 1 : value < 60 ? 2 : 3;
    endfunction

    // PICTURE
    function void make_picture(input int width, input int height, input mix_t mix,
                               output int unsigned words [$], output logic [63:0] coefs [$]);
      int qp [];
      int pan_x;
      int pan_y;
      int qp_base;
      int mb_type;
      int modes;
      int chroma_mode;
      int dir;
      int mb;
      int coef [8][8];
      int unsigned word;
      int parts;

      words = {};
      coefs = {};
      qp = new[width * height];

      word = 0;
      word[31:28] = WORD_PIC_TYPE;
      word[27:21] = width[6:0];
      word[20:14] = height[6:0];
      word[13:9] = pick(0, 31);
      word[8:4] = pick(0, 31);
      words.push_back(word);

      pan_x = pick(-40, 40);
      pan_y = pick(-24, 24);
      case (mix)
        MIX_DEBLOCK_INTRA: qp_base = 48;
        MIX_DEBLOCK_INTER: qp_base = 44;
        default: qp_base = pick(24, 40);
      endcase

      for (int my = 0; my < height; my++)
        for (int mx = 0; mx < width; mx++) begin
          mb = my * width + mx;
          mb_type = pick_mb_type(mix);
          qp[mb] = clip3(0, 63, qp_base + pick(-6, 6));
          if (mix == MIX_EDGES && chance(15))
            qp[mb] = chance(50) ? 0 : 63;
          modes = 0;
          chroma_mode = pick(0, 3);

          if (mix == MIX_INTRA && intra_rotation < 5) begin
            for (int k = 0; k < 4; k++)
              modes |= ((intra_rotation + mb + k) % 5) << (3 * k);
            chroma_mode = (intra_rotation + mb) % 4;
          end else if (mb_type == 0 || mb_type == 3) begin
            for (int k = 0; k < 4; k++)
              modes |= ((mix == MIX_EDGES || mix == MIX_INTRA) && chance(15) ? pick(5, 7) : pick(0, 4)) << (3 * k);
          end else begin
            parts = mb_type == 1 ? 1 : 4;
            for (int k = 0; k < parts; k++)
              modes |= pick_direction(mix, mb_type) << (2 * k);
          end

          word = 0;
          word[31:28] = WORD_MB_TYPE;
          word[27:26] = mb_type[1:0];
          word[25:20] = qp[mb][5:0];
          word[19:18] = chroma_mode[1:0];
          word[17:6] = modes[11:0];
          words.push_back(word);

          word = 0;
          word[31:28] = WORD_EDGE_TYPE;
          word[27:12] = edge_strengths(mix, mb_type == 3 ? 0 : mb_type, mx);
          word[11:6] = mx > 0 ? qp[mb - 1][5:0] : 6'(pick(0, 63));
          word[5:0] = my > 0 ? qp[mb - width][5:0] : 6'(pick(0, 63));
          words.push_back(word);

          if (mb_type == 1 || mb_type == 2) begin
            parts = mb_type == 1 ? 1 : 4;
            for (int k = 0; k < parts; k++) begin
              dir = (modes >> (2 * k)) & 3;
              if (dir == 0)
                dir = 1;
              for (int list = 0; list < 2; list++)
                if (dir[list])
                  words.push_back(mv_word(vector_component(mix, pan_x), vector_component(mix, pan_y)));
            end
          end

          for (int block = 0; block < 6; block++) begin
            make_block(block_style(mix), coef);
            push_block(coef, coefs);
          end
        end
    endfunction

    // Inter 16x16 macroblocks, list 0 at vector (0,0), no residual, one QP
    // and one set of edge strengths everywhere. Offsets are 0, and nothing is
    // drawn from the generator.
    function void make_still_picture(input int width, input int height, input int qp, input int strengths,
                                     output int unsigned words [$], output logic [63:0] coefs [$]);
      int unsigned word;

      words = {};
      coefs = {};
      word = 0;
      word[31:28] = WORD_PIC_TYPE;
      word[27:21] = width[6:0];
      word[20:14] = height[6:0];
      words.push_back(word);

      for (int mb = 0; mb < width * height; mb++) begin
        word = 0;
        word[31:28] = WORD_MB_TYPE;
        word[27:26] = 2'd1;
        word[25:20] = qp[5:0];
        word[7:6] = 2'd1;
        words.push_back(word);

        word = 0;
        word[31:28] = WORD_EDGE_TYPE;
        word[27:12] = strengths[15:0];
        word[11:6] = qp[5:0];
        word[5:0] = qp[5:0];
        words.push_back(word);
        words.push_back(mv_word(0, 0));

        repeat (96)
          coefs.push_back(64'h0);
      end
    endfunction

  endclass

endpackage
