diff --git a/design.json b/design.json
index ff95676..dd2cbc1 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=shared_store",
       "+test=ring",
       "+test=edges",
-      "+test=wide"
+      "+test=wide",
+      "+test=offsets"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 7aa0749..d603a3a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,12 +20,31 @@ design once, as ``dut``, with default parameters.
   the runs.
 
 Stimulus comes from a small xorshift generator seeded per run, not from
-``$urandom``, so a run gives the same pictures from every start state. It does
-not give the same pictures in every simulator: the stimulus draws both
-components of a motion vector as arguments of one call, and the two
-simulators evaluate those arguments in opposite orders. Both pass, but the
-four-state simulator checks other pictures than the sign-off bench does. The
-ECO revision's bench draws them in separate statements.
+``$urandom``, so a run gives the same pictures in every simulator and from
+every start state. Each draw is a statement of its own, because simulators
+evaluate the arguments of a call in different orders.
+
+Deblocking offsets
+==================
+
+This bench belongs to the ECO revision. The model takes ``alpha_offset`` and
+``beta_offset`` from the picture's ``PIC`` word, sign-extended from 5 bits, and
+uses them for every edge of that picture and of no other. Each edge gets two
+indexes:
+
+* index_a = clip3(0, 63, QP + alpha_offset), which selects alpha and C
+* index_b = clip3(0, 63, QP + beta_offset), which selects beta
+
+Every run draws both offsets at random for each picture but the still
+pictures, whose offsets are 0, so every run depends on them. The reset value
+of 0 never reaches a pixel, because every picture starts with its own ``PIC``
+word, so no run can check it.
+
+For each filtered line the model also works out what four faulty rules would
+give: no offsets, the two offsets exchanged, C taken from index_b, and indexes
+that wrap at 0 and 63 instead of clipping. It only counts the lines where a
+fault would change the result, and the ``offsets`` run fails unless each
+count is above zero.
 
 What every run checks
 =====================
@@ -189,8 +208,18 @@ must fail. It is not in the sign-off list.
      - 120x2 workload picture
      - the full above-row and line-buffer width
      - 71,800
-
-All eleven runs take about 7 seconds in Verilator on the RTL.
+   * - ``offsets``
+     - eight 4x2 and 3x2 pictures queued back to back, each segment at bS 1 or
+       2, QP around 4, 6, 58 and 60 with offsets of -16 and 15 and around 24
+       to 40 with offsets of different sign and size, one picture with both
+       offsets 0, and a ring reset in the middle of the fifth picture
+     - both clips of both indexes, bS 1 and 2 lines that the thresholds
+       decide, the offsets of a picture held across a ring reset and not
+       taken from the next ``PIC`` word while it waits. Prints the index
+       clips and the lines that each faulty rule would change
+     - 19,800
+
+All twelve runs take about 8 seconds in Verilator on the RTL.
 
 The last part of ``ring`` offers a ``PIC`` word as a configuration copy
 arrives in the core. Each pass starts with ``CTRL`` = 1, base A in the core
@@ -276,6 +305,22 @@ Some of the checks were run once against a fault to show that they fail:
      - ``BENCH FAIL``, two errors: ``ring_out_valid is 0, expected 1 (word
        aa040003)`` and the same for word ``15040004``, the two words taken
        before the reset's first ``ring_clk`` edge
+   * - ``offsets``
+     - RTL of the base revision, which ignores the offsets
+     - ``BENCH FAIL`` in the second picture (QP around 58, offsets 15 and
+       -16). Every other run fails too
+   * - ``offsets``
+     - the two offsets exchanged at their registers
+     - ``BENCH FAIL`` in the second picture, and in the first picture of a
+       copy of the run that keeps only the two pictures with offsets of
+       different sign
+   * - ``offsets``
+     - C taken from index_b
+     - as for the exchanged offsets
+   * - ``offsets``
+     - no clip at 0, on index_a or index_b alone
+     - ``BENCH FAIL`` in the first picture (index_a) or the fourth
+       (index_b). No other run fails
 
 Running the bench alone
 =======================
@@ -302,7 +347,8 @@ Surviving mutants
 =================
 
 The mutant check passes (28 of 30 caught overall, 18 of 20 in control
-logic). Each survivor of the first two draws was traced at the ports, and
+logic). The ECO revision's draw of r12 catches 27 of 30 and 18 of 20, with the same survivors as the base,
+and caught both mutants in the offset registers of ``mbrec_dbk_threshold``. Each survivor of the first two draws was traced at the ports, and
 none changes a port transfer under stimulus that the interface allows:
 
 .. list-table::
diff --git a/tb/mbrec_model_pkg.sv b/tb/mbrec_model_pkg.sv
index 56a4053..3ecb7fc 100644
--- a/tb/mbrec_model_pkg.sv
+++ b/tb/mbrec_model_pkg.sv
@@ -62,9 +62,37 @@ package mbrec_model_pkg;
     COUNT_RESIDUAL_CLIPPED,
     COUNT_WINDOW_OUTSIDE,
     COUNT_BIPRED,
+    COUNT_INDEX_A_LOW,
+    COUNT_INDEX_A_HIGH,
+    COUNT_INDEX_B_LOW,
+    COUNT_INDEX_B_HIGH,
+    COUNT_NO_OFFSETS_DIFFERS,
+    COUNT_SWAPPED_DIFFERS,
+    COUNT_CLIP_FROM_BETA_DIFFERS,
+    COUNT_WRAPPED_LOW_DIFFERS,
+    COUNT_WRAPPED_HIGH_DIFFERS,
     COUNT_TOTAL
   } count_t;
 
+  // THRESHOLD RULES
+  // Only RULE_PICTURE sets pixels. The others are faults that the offsets
+  // run must be able to see, and each line is filtered again under them to
+  // count the lines whose result they would change.
+  typedef enum int {
+    RULE_PICTURE,
+    RULE_NO_OFFSETS,
+    RULE_SWAPPED,
+    RULE_CLIP_FROM_BETA,
+    RULE_WRAPPED,
+    RULE_TOTAL
+  } threshold_rule_t;
+
+  typedef struct {
+    int alpha;
+    int beta;
+    int clip;
+  } threshold_t;
+
   // REFERENCE PICTURES
   // Each picture names the pattern that the arbiter answers its requests from.
   typedef enum int {
@@ -154,6 +182,8 @@ package mbrec_model_pkg;
     // CURRENT PICTURE
     int pic_w;                                  // in macroblocks
     int pic_h;
+    int alpha_offset;                           // signed, from the PIC word
+    int beta_offset;
     byte unsigned rec_y [];
     byte unsigned rec_cb [];
     byte unsigned rec_cr [];
@@ -472,12 +502,53 @@ package mbrec_model_pkg;
         event_count[COUNT_CHROMA_TOP_AP_FALSE]++;
     endfunction
 
+    function threshold_t thresholds(int qp_edge, threshold_rule_t rule);
+      threshold_t limits;
+      int offset_a;
+      int offset_b;
+      int index_a;
+      int index_b;
+
+      offset_a = alpha_offset;
+      offset_b = beta_offset;
+      if (rule == RULE_NO_OFFSETS) begin
+        offset_a = 0;
+        offset_b = 0;
+      end
+      if (rule == RULE_SWAPPED) begin
+        offset_a = beta_offset;
+        offset_b = alpha_offset;
+      end
+
+      index_a = clip3(0, 63, qp_edge + offset_a);
+      index_b = clip3(0, 63, qp_edge + offset_b);
+      if (rule == RULE_WRAPPED) begin
+        index_a = (qp_edge + offset_a) & 63;
+        index_b = (qp_edge + offset_b) & 63;
+      end
+
+      limits.alpha = ALPHA_TABLE[index_a];
+      limits.beta = BETA_TABLE[index_b];
+      limits.clip = CLIP_TABLE[rule == RULE_CLIP_FROM_BETA ? index_b : index_a];
+      return limits;
+    endfunction
+
+    function void count_index_clips(int qp_edge);
+      if (qp_edge + alpha_offset < 0)
+        event_count[COUNT_INDEX_A_LOW]++;
+      if (qp_edge + alpha_offset > 63)
+        event_count[COUNT_INDEX_A_HIGH]++;
+      if (qp_edge + beta_offset < 0)
+        event_count[COUNT_INDEX_B_LOW]++;
+      if (qp_edge + beta_offset > 63)
+        event_count[COUNT_INDEX_B_HIGH]++;
+    endfunction
+
     // One line across an edge, p2 p1 p0 | q0 q1 q2. It returns the new p1, p0,
     // q0 and q1 and counts the branch that it took.
-    function void filter_line(input bit luma, input int bs, input int qp_edge,
+    function void filter_line(input bit luma, input int bs, input threshold_t limits,
                               input bit top_edge, inout int p2, inout int p1, inout int p0,
                               inout int q0, inout int q1, inout int q2);
-      int index;
       int alpha;
       int beta;
       int clip;
@@ -492,10 +563,9 @@ package mbrec_model_pkg;
       int strong_value;
       int weak_value;
 
-      index = clip3(0, 63, qp_edge);
-      alpha = ALPHA_TABLE[index];
-      beta = BETA_TABLE[index];
-      clip = CLIP_TABLE[index];
+      alpha = limits.alpha;
+      beta = limits.beta;
+      clip = limits.clip;
 
       if (!(abs_int(p0 - q0) < alpha && abs_int(p1 - p0) < beta && abs_int(q1 - q0) < beta)) begin
         event_count[COUNT_LINE_SKIPPED]++;
@@ -570,26 +640,39 @@ package mbrec_model_pkg;
     // Filters the line whose q0 is at (x, y); step_x, step_y point from p to q.
     function void deblock_line(int plane, int x, int y, int step_x, int step_y,
                                int bs, int qp_edge, bit top_edge);
-      int p2;
-      int p1;
-      int p0;
-      int q0;
-      int q1;
-      int q2;
+      int samples [6];                          // p2 p1 p0 q0 q1 q2
+      int result [6];
+      int variant [6];
+      int unsigned saved_count [COUNT_TOTAL];
 
       if (bs == 0)
         return;
-      p2 = get_sample(plane, x - 3 * step_x, y - 3 * step_y);
-      p1 = get_sample(plane, x - 2 * step_x, y - 2 * step_y);
-      p0 = get_sample(plane, x - step_x, y - step_y);
-      q0 = get_sample(plane, x, y);
-      q1 = get_sample(plane, x + step_x, y + step_y);
-      q2 = get_sample(plane, x + 2 * step_x, y + 2 * step_y);
-      filter_line(plane == 0, bs, qp_edge, top_edge, p2, p1, p0, q0, q1, q2);
-      set_sample(plane, x - 2 * step_x, y - 2 * step_y, p1);
-      set_sample(plane, x - step_x, y - step_y, p0);
-      set_sample(plane, x, y, q0);
-      set_sample(plane, x + step_x, y + step_y, q1);
+      for (int k = 0; k < 6; k++)
+        samples[k] = get_sample(plane, x + (k - 3) * step_x, y + (k - 3) * step_y);
+      count_index_clips(qp_edge);
+      result = samples;
+      filter_line(plane == 0, bs, thresholds(qp_edge, RULE_PICTURE), top_edge,
+                  result[0], result[1], result[2], result[3], result[4], result[5]);
+
+      // Faulty rules
+      // They run on a copy of the counters, so the branch counts stay those of the real rule.
+      saved_count = event_count;
+      for (int rule = RULE_NO_OFFSETS; rule < RULE_TOTAL; rule++) begin
+        variant = samples;
+        filter_line(plane == 0, bs, thresholds(qp_edge, threshold_rule_t'(rule)), top_edge,
+                    variant[0], variant[1], variant[2], variant[3], variant[4], variant[5]);
+        if (variant != result)
+          case (rule)
+            RULE_NO_OFFSETS:     saved_count[COUNT_NO_OFFSETS_DIFFERS]++;
+            RULE_SWAPPED:        saved_count[COUNT_SWAPPED_DIFFERS]++;
+            RULE_CLIP_FROM_BETA: saved_count[COUNT_CLIP_FROM_BETA_DIFFERS]++;
+            default:             saved_count[qp_edge < 32 ? COUNT_WRAPPED_LOW_DIFFERS : COUNT_WRAPPED_HIGH_DIFFERS]++;
+          endcase
+      end
+      event_count = saved_count;
+
+      for (int k = 1; k < 5; k++)
+        set_sample(plane, x + (k - 3) * step_x, y + (k - 3) * step_y, result[k]);
     endfunction
 
     function int segment_bs(int mb, int offset);
@@ -687,6 +770,8 @@ package mbrec_model_pkg;
       requests = {};
       pic_w = int'(words[0][27:21]);
       pic_h = int'(words[0][20:14]);
+      alpha_offset = int'($signed(words[0][13:9]));
+      beta_offset = int'($signed(words[0][8:4]));
       mb_count = pic_w * pic_h;
       rec_y = new[256 * mb_count];
       rec_cb = new[64 * mb_count];
diff --git a/tb/mbrec_tb.sv b/tb/mbrec_tb.sv
index 153c6ea..4808ebe 100644
--- a/tb/mbrec_tb.sv
+++ b/tb/mbrec_tb.sv
@@ -1346,6 +1346,55 @@ module mbrec_tb;
     wait_idle();
   endtask
 
+  // Every picture is queued behind the previous one, so its PIC word waits
+  // in the unit while the previous picture is still being deblocked.
+  task automatic run_offsets();
+    send_offset_picture(4, 2,  4, -16,  15);
+    send_offset_picture(4, 2, 58,  15, -16);
+    send_offset_picture(4, 2, 60, -16,  15);
+    send_offset_picture(4, 2,  6,  15, -16);
+    send_offset_picture(4, 2, 34,   9,  -5);
+    send_offset_picture(4, 2, 30,  -6,  13);
+    send_offset_picture(3, 2, 40,   0,   0);
+    send_offset_picture(3, 2, 24,  12,   3);
+
+    // Ring reset in the middle of the mixed-sign picture
+    while (pending.size() > 0 && !(pending[0].index == 4 && pending[0].received >= 60))
+      @(negedge clk);
+    if (pending.size() == 0 || pending[0].index != 4)
+      fail("the ring reset missed the fifth picture");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    wait_ring(4);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    wait_idle();
+
+    report_filter();
+    report_offsets();
+    require_count(COUNT_INDEX_A_LOW, "lines where QP + alpha_offset is clipped to 0");
+    require_count(COUNT_INDEX_A_HIGH, "lines where QP + alpha_offset is clipped to 63");
+    require_count(COUNT_INDEX_B_LOW, "lines where QP + beta_offset is clipped to 0");
+    require_count(COUNT_INDEX_B_HIGH, "lines where QP + beta_offset is clipped to 63");
+    require_count(COUNT_NO_OFFSETS_DIFFERS, "lines that the offsets change");
+    require_count(COUNT_SWAPPED_DIFFERS, "lines that swapped offsets would change");
+    require_count(COUNT_CLIP_FROM_BETA_DIFFERS, "lines that C from index_b would change");
+    require_count(COUNT_WRAPPED_LOW_DIFFERS, "lines that an index wrapping below 0 would change");
+    require_count(COUNT_WRAPPED_HIGH_DIFFERS, "lines that an index wrapping above 63 would change");
+    require_count(COUNT_LUMA_BS1, "luma lines filtered at bS 1");
+    require_count(COUNT_LUMA_BS2_STRONG, "strong luma bS 2 lines");
+    require_count(COUNT_LUMA_BS2_WEAK, "weak luma bS 2 lines");
+    require_count(COUNT_LINE_SKIPPED, "lines left by the alpha and beta tests");
+  endtask
+
+  task automatic send_offset_picture(int width, int height, int qp_center, int alpha_offset, int beta_offset);
+    source.fixed_offsets = 1'b1;
+    source.qp_center = qp_center;
+    source.alpha_offset = alpha_offset;
+    source.beta_offset = beta_offset;
+    send_picture(width, height, MIX_OFFSETS);
+  endtask
+
   // REPORTS
   task automatic require_count(count_t which, string what);
     if (model.event_count[which] == 0)
@@ -1375,6 +1424,16 @@ module mbrec_tb;
              model.event_count[COUNT_LINE_SKIPPED]);
   endtask
 
+  task automatic report_offsets();
+    $display("index clips: alpha at 0 %0d, at 63 %0d; beta at 0 %0d, at 63 %0d",
+             model.event_count[COUNT_INDEX_A_LOW], model.event_count[COUNT_INDEX_A_HIGH],
+             model.event_count[COUNT_INDEX_B_LOW], model.event_count[COUNT_INDEX_B_HIGH]);
+    $display("lines changed by a faulty rule: no offsets %0d, swapped %0d, C from index_b %0d, wrap at 0 %0d, wrap at 63 %0d",
+             model.event_count[COUNT_NO_OFFSETS_DIFFERS], model.event_count[COUNT_SWAPPED_DIFFERS],
+             model.event_count[COUNT_CLIP_FROM_BETA_DIFFERS], model.event_count[COUNT_WRAPPED_LOW_DIFFERS],
+             model.event_count[COUNT_WRAPPED_HIGH_DIFFERS]);
+  endtask
+
   // MAIN
   initial begin
     $timeformat(-9, 1, " ns", 12);
@@ -1491,6 +1550,7 @@ module mbrec_tb;
       "ring":         run_ring();
       "edges":        run_edges();
       "wide":         run_wide();
+      "offsets":      run_offsets();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/mbrec_tb_stimulus_pkg.sv b/tb/mbrec_tb_stimulus_pkg.sv
index 1963a5b..d970beb 100644
--- a/tb/mbrec_tb_stimulus_pkg.sv
+++ b/tb/mbrec_tb_stimulus_pkg.sv
@@ -9,7 +9,8 @@ package mbrec_tb_stimulus_pkg;
     MIX_INTRA,           // every mode on every neighbour case, by rotation
     MIX_DEBLOCK_INTRA,   // bS 2 macroblock edges over vertical chroma gradients
     MIX_DEBLOCK_INTER,   // bS 1 and 2 on every left edge
-    MIX_EDGES            // extreme vectors, saturated blocks, odd field values
+    MIX_EDGES,           // extreme vectors, saturated blocks, odd field values
+    MIX_OFFSETS          // every segment filtered, around a QP that the run sets
   } mix_t;
 
   localparam logic [3:0] WORD_PIC_TYPE  = 4'h1;
@@ -42,9 +43,16 @@ package mbrec_tb_stimulus_pkg;
     int unsigned stimulus_state;
     int intra_rotation;
 
+    // Set by the offsets run
+    bit fixed_offsets;
+    int alpha_offset;
+    int beta_offset;
+    int qp_center;
+
     function void seed_stimulus(int unsigned seed);
       stimulus_state = hash32(seed + 32'h9e3779b9);
       intra_rotation = 0;
+      fixed_offsets = 1'b0;
     endfunction
 
     function int pick(int low, int high);
@@ -105,6 +113,7 @@ package mbrec_tb_stimulus_pkg;
       case (mix)
         MIX_DEBLOCK_INTRA: return chance(85) ? BLOCK_GRADIENT : BLOCK_ZERO;
         MIX_DEBLOCK_INTER: return chance(50) ? BLOCK_ZERO : BLOCK_GRADIENT;
+        MIX_OFFSETS: return chance(40) ? BLOCK_ZERO : chance(50) ? BLOCK_GRADIENT : BLOCK_NATURAL;
         MIX_EDGES: begin
           if (chance(6))
             return BLOCK_SATURATED;
@@ -159,6 +168,10 @@ package mbrec_tb_stimulus_pkg;
           for (int s = 2; s < 8; s++)
             segment[s] = pick(0, 2);
         end
+        MIX_OFFSETS: begin
+          for (int s = 0; s < 8; s++)
+            segment[s] = chance(50) ? 1 : random_bs(0, 0);
+        end
         default: begin
           if (mb_type == 0)
             for (int s = 0; s < 8; s++)
@@ -218,6 +231,8 @@ package mbrec_tb_stimulus_pkg;
       int coef [8][8];
       int unsigned word;
       int parts;
+      int mvx;
+      int mvy;
 
       words = {};
       coefs = {};
@@ -227,8 +242,13 @@ package mbrec_tb_stimulus_pkg;
       word[31:28] = WORD_PIC_TYPE;
       word[27:21] = width[6:0];
       word[20:14] = height[6:0];
-      word[13:9] = pick(0, 31);
-      word[8:4] = pick(0, 31);
+      if (fixed_offsets) begin
+        word[13:9] = alpha_offset[4:0];
+        word[8:4] = beta_offset[4:0];
+      end else begin
+        word[13:9] = pick(0, 31);
+        word[8:4] = pick(0, 31);
+      end
       words.push_back(word);
 
       pan_x = pick(-40, 40);
@@ -236,6 +256,7 @@ package mbrec_tb_stimulus_pkg;
       case (mix)
         MIX_DEBLOCK_INTRA: qp_base = 48;
         MIX_DEBLOCK_INTER: qp_base = 44;
+        MIX_OFFSETS: qp_base = qp_center;
         default: qp_base = pick(24, 40);
       endcase
 
@@ -283,9 +304,14 @@ package mbrec_tb_stimulus_pkg;
               dir = (modes >> (2 * k)) & 3;
               if (dir == 0)
                 dir = 1;
+              // Vertical component first, in its own statement. Simulators
+              // differ in the order in which they evaluate a call's arguments.
               for (int list = 0; list < 2; list++)
-                if (dir[list])
-                  words.push_back(mv_word(vector_component(mix, pan_x), vector_component(mix, pan_y)));
+                if (dir[list]) begin
+                  mvy = vector_component(mix, pan_y);
+                  mvx = vector_component(mix, pan_x);
+                  words.push_back(mv_word(mvx, mvy));
+                end
             end
           end
 
