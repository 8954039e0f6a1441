`timescale 1ns/1ps
module internal_rules_tb;

  localparam int  MACROS       = 7;
  localparam int  WORDS        = 256;
  localparam int  REPORT_LIMIT = 10;
  localparam real MARGIN_NS    = 0.5;     // a ring reset edge this close to a clk edge is not judged

  mbrec_tb mbrec_tb ();

  // PROBES
  wire        clk         = mbrec_tb.clk;
  wire        rst_n       = mbrec_tb.rst_n;
  wire        ring_rst_n  = mbrec_tb.ring_rst_n;
  wire        param_valid = mbrec_tb.param_valid;
  wire        param_ready = mbrec_tb.param_ready;
  wire [31:0] param_data  = mbrec_tb.param_data;
  wire        pix_valid   = mbrec_tb.pix_valid;
  wire        pix_ready   = mbrec_tb.pix_ready;

  string test_name;
  int    faults;
  string first_fault;

  function automatic void fault(string message);
    faults++;
    if (faults == 1)
      first_fault = $sformatf("%s at %0t", message, $realtime);
    if (faults <= REPORT_LIMIT)
      $display("rules: %s at %0t, test %s", message, $realtime, test_name);
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // LINE WORDS
  // Macros in the order of the line bank table, the two window macros last
  string macro_names [MACROS] = '{"u_line_y0", "u_line_y1", "u_line_y2", "u_line_c0", "u_line_c1",
                                  "u_win0", "u_win1"};
  int    macros_watched;
  int    macro_seen [MACROS];

  function automatic int macro_number(string path);
    foreach (macro_names[macro])
      if (contains(path, {".", macro_names[macro], "."})) begin
        macros_watched++;
        macro_seen[macro]++;
        return macro;
      end
    return -1;
  endfunction

  // Writes of the open picture by macro and word
  int  writes [MACROS][WORDS];
  bit  picture_open;
  int  picture_index;
  int  picture_width;
  int  picture_height;
  int  picture_beats;
  int  picture_writes;                      // at judged words, window fills left out
  int  pictures;
  int  pictures_judged;
  int  pictures_cut;
  longint words_judged;
  longint writes_judged;

  // The flush leaves out the row-5 word of the last macroblock, which no macroblock below reads.
  // Window words below 128 and above 247 belong to the window fill and are not judged.
  function automatic int expected_writes(int macro, int word, int width, int height);
    if (macro <= 2)
      return word < 2 * width ? height : 0;
    if (macro <= 4)
      return (word < width || (word >= 128 && word < 128 + width)) ? height : 0;
    if (word < 128 || word > 247)
      return -1;
    if (word == 128 + width - 1)
      return height - 1;
    return word < 128 + width ? height : 0;
  endfunction

  // Called by the watcher of a macro at every rising edge of its clock, with its pins as they stood
  // before the edge
  function automatic void macro_edge(int macro, logic enable, logic write, logic [7:0] address, logic bist);
    if (rst_n !== 1'b1)
      return;
    if ($isunknown(enable) || (enable && $isunknown(write)) || bist !== 1'b0) begin
      fault($sformatf("%s has enable %b, write %b, BIST %b", macro_names[macro], enable, write, bist));
      return;
    end
    if (!(enable && write))
      return;
    if ($isunknown(address)) begin
      fault($sformatf("%s written at address %b", macro_names[macro], address));
      return;
    end
    if (picture_open) begin
      writes[macro][address]++;
      if (expected_writes(macro, int'(address), 1, 1) >= 0)
        picture_writes++;
    end else
      fault($sformatf("%s word %0d written outside a picture", macro_names[macro], address));
  endfunction

  function automatic void open_picture(logic [31:0] word);
    picture_open = 1;
    picture_index = pictures;
    picture_width = int'(word[27:21]);
    picture_height = int'(word[20:14]);
    picture_beats = 0;
    picture_writes = 0;
    pictures++;
    foreach (writes[macro, word_index])
      writes[macro][word_index] = 0;
  endfunction

  function automatic void judge_picture();
    int expected;
    int wrong;
    picture_open = 0;
    if (picture_beats != 24 * picture_width * picture_height) begin
      fault($sformatf("picture %0d (%0dx%0d) ended after %0d of %0d pixel beats", picture_index, picture_width,
                      picture_height, picture_beats, 24 * picture_width * picture_height));
      return;
    end
    wrong = 0;
    foreach (writes[macro, word]) begin
      expected = expected_writes(macro, word, picture_width, picture_height);
      if (expected < 0)
        continue;
      words_judged++;
      if (writes[macro][word] != expected) begin
        wrong++;
        fault($sformatf("picture %0d (%0dx%0d): %s word %0d written %0d times, expected %0d", picture_index,
                        picture_width, picture_height, macro_names[macro], word, writes[macro][word], expected));
      end
    end
    pictures_judged++;
    writes_judged += longint'(picture_writes);
    $display("rules: picture %0d (%0dx%0d) judged, %0d line writes, %0d words wrong", picture_index,
             picture_width, picture_height, picture_writes, wrong);
  endfunction

  // PICTURE BOUNDARIES
  // Port transfers are seen at the falling edge and take effect at the next one, after the rising edge
  // that made them, so a write at that rising edge still counts for the picture before. The first
  // word taken after the last pixel beat of a picture, or after a core reset, is a PIC word.
  bit          param_fire;
  bit          pix_fire;
  logic [31:0] param_word;
  bit          expect_pic;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (picture_open) begin
        picture_open = 0;
        pictures_cut++;
        $display("rules: picture %0d (%0dx%0d) cut by a core reset after %0d pixel beats", picture_index,
                 picture_width, picture_height, picture_beats);
      end
      expect_pic = 1;
      param_fire = 0;
      pix_fire = 0;
    end else begin
      if (param_fire && expect_pic) begin
        if (picture_open)
          judge_picture();
        open_picture(param_word);
        expect_pic = 0;
      end
      if (pix_fire) begin
        if (picture_open)
          picture_beats++;
        else
          fault("pixel beat outside a picture");
        if (picture_open && picture_beats == 24 * picture_width * picture_height)
          expect_pic = 1;
      end

      param_fire = param_valid === 1'b1 && param_ready === 1'b1;
      param_word = param_data;
      pix_fire = pix_valid === 1'b1 && pix_ready === 1'b1;
    end
  end

  // RING RESET ENTRY AND RELEASE
  // The core half of the handshakes follows ring_rst_n two rising edges of clk late. After a fall it must
  // still be out of reset at the first edge and in reset from the second, and after a rise still in reset
  // at the first edge and out of it from the second. Its reset is the output of the bypass mux of
  // u_ring.u_link_reset_sync, sampled at every falling edge of clk.
  int      link_watchers;
  realtime ring_change;
  realtime clk_edge;
  int      edges_since_change;
  bit      change_open;                   // an entry or a release is being judged
  bit      change_clear;                  // no clk edge came within the margin after the change
  bit      change_held;                   // the old state still held after the first edge
  int      ring_resets;
  int      entries_judged;
  int      releases_judged;
  int      changes_skipped;
  longint  link_samples;

  // The first ring reset of a run opens nothing, because the synchronizer's flops have no reset and
  // start unknown.
  always @(ring_rst_n) begin
    if (change_open)
      fault("ring_rst_n changed again before its last change was judged");
    ring_change = $realtime;
    edges_since_change = 0;
    change_open = ring_resets > 0 && !$isunknown(ring_rst_n);
    change_clear = clk_edge != $realtime;
    change_held = 0;
    if (ring_rst_n === 1'b0)
      ring_resets++;
  end

  always @(posedge clk) begin
    clk_edge = $realtime;
    if (change_open && $realtime - ring_change < MARGIN_NS)
      change_clear = 0;
    if (edges_since_change < 1000)
      edges_since_change++;
  end

  // A change with an edge inside the margin may take one edge more, so it is left alone until it is
  // over.
  function automatic void link_sample(logic link_rst_n);
    logic  expected;
    string change;
    if (ring_resets == 0 || $realtime - ring_change < MARGIN_NS)
      return;
    if (ring_resets == 1 && ring_rst_n === 1'b0 && edges_since_change < 2)
      return;
    change = ring_rst_n === 1'b1 ? "release" : "entry";
    if (change_open && !change_clear) begin
      if (edges_since_change >= 3) begin
        change_open = 0;
        changes_skipped++;
        $display("rules: ring reset %0d %s with a clk edge within %0.1f ns, not judged", ring_resets, change,
                 MARGIN_NS);
      end
      return;
    end

    link_samples++;
    expected = edges_since_change >= 2 ? ring_rst_n : !ring_rst_n;
    if (link_rst_n !== expected)
      fault($sformatf("core half of the handshakes %s with ring_rst_n %b, %0d clk edges after its %s",
                      link_rst_n === 1'b1 ? "out of reset" : link_rst_n === 1'b0 ? "in reset" : "unknown",
                      ring_rst_n, edges_since_change, ring_rst_n === 1'b1 ? "rise" : "fall"));
    if (change_open && edges_since_change == 1 && link_rst_n === !ring_rst_n)
      change_held = 1;
    if (change_open && edges_since_change >= 2) begin
      change_open = 0;
      if (change_held && link_rst_n === ring_rst_n) begin
        if (ring_rst_n === 1'b1)
          releases_judged++;
        else
          entries_judged++;
        $display("rules: ring reset %0d %s followed at the second clk edge, not the first", ring_resets, change);
      end
    end
  endfunction

  // RESULT
  final begin
    string problems;
    if (picture_open && rst_n === 1'b1)
      judge_picture();
    if (change_open)
      fault($sformatf("ring reset %0d %s never followed as specified", ring_resets,
                      ring_rst_n === 1'b1 ? "release" : "entry"));

    $display("rules: %0d macro watchers of %0d, %0d reset synchronizer watchers", macros_watched, MACROS,
             link_watchers);
    $display("rules: %0d pictures, %0d cut by a core reset, %0d ring resets, %0d entries and releases not judged",
             pictures, pictures_cut, ring_resets, changes_skipped);
    $display("FIGURE internal_rules_pictures %0d", pictures_judged);
    $display("FIGURE internal_rules_words %0d", words_judged);
    $display("FIGURE internal_rules_writes %0d", writes_judged);
    $display("FIGURE internal_rules_entries %0d", entries_judged);
    $display("FIGURE internal_rules_releases %0d", releases_judged);

    problems = "";
    if (faults > 0)
      problems = {problems, $sformatf(", %0d fault%s, the first: %s", faults, faults == 1 ? "" : "s", first_fault)};
    foreach (macro_seen[macro])
      if (macro_seen[macro] != 1)
        problems = {problems, $sformatf(", %s watched %0d times", macro_names[macro], macro_seen[macro])};
    if (link_watchers != 1)
      problems = {problems, $sformatf(", %0d reset synchronizer outputs watched", link_watchers)};
    if (pictures_judged == 0)
      problems = {problems, ", no picture judged"};
    if (link_samples == 0)
      problems = {problems, ", reset synchronizer never sampled"};
    if (releases_judged == 0)
      problems = {problems, ", no ring reset release judged"};
    if (problems == "")
      $display("CHECK internal_rules_run PASS (%s: %0d pictures, %0d cut, %0d ring resets, %0d entries and %0d %s",
               test_name, pictures_judged, pictures_cut, ring_resets, entries_judged, releases_judged,
               "releases judged)");
    else
      $display("CHECK internal_rules_run FAIL (%s%s)", test_name, problems);
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    expect_pic = 1;
  end

endmodule

// WATCHERS
// Bound into kit cells, which the RTL and the flat netlist share, and active only at the instances
// that the rules name.
module internal_rules_macro_watch (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address,
  input logic       bist
);

  int macro;

  initial
    macro = internal_rules_tb.macro_number($sformatf("%m"));

  always @(posedge clk)
    if (macro >= 0)
      internal_rules_tb.macro_edge(macro, $sampled(enable), $sampled(write), $sampled(address), $sampled(bist));

endmodule

module internal_rules_reset_watch (
  input logic out
);

  bit active;

  initial begin
    active = internal_rules_tb.contains($sformatf("%m"), ".u_link_reset_sync.");
    if (active)
      internal_rules_tb.link_watchers++;
  end

  always @(negedge internal_rules_tb.clk)
    if (active)
      internal_rules_tb.link_sample(out);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist internal_rules_macro_watch u_rules (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR),
  .bist    (A_BIST_EN)
);

bind sg13g2_mux2_1 internal_rules_reset_watch u_rules (
  .out (X)
);
