`timescale 1ns/1ps
module internal_rules_tb;

  localparam int  MACROS       = 7;
  localparam int  WORDS        = 256;
  localparam int  REPORT_LIMIT = 10;
  localparam real MARGIN_NS    = 0.5;     // a ring reset edge this close to a clk edge is not judged

  mbrec_tb mbrec_tb ();

  // PROBES
  wire        clk         = mbrec_tb.clk;
  wire        ring_clk    = mbrec_tb.ring_clk;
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
  // Both synchronizers of the ring reset follow ring_rst_n two rising edges of their clock late: the node
  // on ring_clk and the core half of the handshakes on clk. After a fall each must still be out of reset
  // at the first edge and in reset from the second, and after a rise still in reset at the first edge and
  // out of it from the second. Each is watched at the output of its bypass mux, sampled at every falling
  // edge of its clock.
  localparam int SYNCS = 2;
  string   sync_tags [SYNCS] = '{".u_link_reset_sync.", ".u_node_reset_sync."};
  string   sync_names [SYNCS] = '{"core half of the handshakes", "ring node"};
  string   clock_names [SYNCS] = '{"clk", "ring_clk"};
  int      reset_watchers [SYNCS];
  realtime ring_change;
  realtime clock_edge [SYNCS];
  int      edges_since_change [SYNCS];
  bit      change_open [SYNCS];           // an entry or a release is being judged
  bit      change_clear [SYNCS];          // no clock edge came within the margin after the change
  bit      change_held [SYNCS];           // the old state still held after the first edge
  int      ring_resets;
  int      entries_judged [SYNCS];
  int      releases_judged [SYNCS];
  int      changes_skipped [SYNCS];
  longint  reset_samples [SYNCS];

  function automatic int sync_number(string path);
    foreach (sync_tags[sync])
      if (contains(path, sync_tags[sync])) begin
        reset_watchers[sync]++;
        return sync;
      end
    return -1;
  endfunction

  // The first ring reset of a run opens nothing, because the synchronizers' flops have no reset and
  // start unknown.
  always @(ring_rst_n) begin
    ring_change = $realtime;
    foreach (change_open[sync]) begin
      if (change_open[sync])
        fault($sformatf("ring_rst_n changed again before the %s judged its last change", sync_names[sync]));
      edges_since_change[sync] = 0;
      change_open[sync] = ring_resets > 0 && !$isunknown(ring_rst_n);
      change_clear[sync] = clock_edge[sync] != $realtime;
      change_held[sync] = 0;
    end
    if (ring_rst_n === 1'b0)
      ring_resets++;
  end

  function automatic void clock_rise(int sync);
    clock_edge[sync] = $realtime;
    if (change_open[sync] && $realtime - ring_change < MARGIN_NS)
      change_clear[sync] = 0;
    if (edges_since_change[sync] < 1000)
      edges_since_change[sync]++;
  endfunction

  always @(posedge clk)
    clock_rise(0);

  always @(posedge ring_clk)
    clock_rise(1);

  // A change with an edge inside the margin may take one edge more, so it is left alone until it is
  // over. The testbench changes ring_rst_n at falling edges of ring_clk, where the node is sampled, so
  // the level is taken as it stood before the time step.
  function automatic void reset_sample(int sync, logic sync_rst_n);
    logic  level;
    logic  expected;
    string change;
    level = $sampled(ring_rst_n);
    if (ring_resets == 0 || $realtime - ring_change < MARGIN_NS)
      return;
    if (ring_resets == 1 && level === 1'b0 && edges_since_change[sync] < 2)
      return;
    change = level === 1'b1 ? "release" : "entry";
    if (change_open[sync] && !change_clear[sync]) begin
      if (edges_since_change[sync] >= 3) begin
        change_open[sync] = 0;
        changes_skipped[sync]++;
        $display("rules: ring reset %0d %s of the %s with a %s edge within %0.1f ns, not judged", ring_resets,
                 change, sync_names[sync], clock_names[sync], MARGIN_NS);
      end
      return;
    end

    reset_samples[sync]++;
    expected = edges_since_change[sync] >= 2 ? level : !level;
    if (sync_rst_n !== expected)
      fault($sformatf("%s %s with ring_rst_n %b, %0d %s edges after its %s", sync_names[sync],
                      sync_rst_n === 1'b1 ? "out of reset" : sync_rst_n === 1'b0 ? "in reset" : "unknown",
                      level, edges_since_change[sync], clock_names[sync], level === 1'b1 ? "rise" : "fall"));
    if (change_open[sync] && edges_since_change[sync] == 1 && sync_rst_n === !level)
      change_held[sync] = 1;
    if (change_open[sync] && edges_since_change[sync] >= 2) begin
      change_open[sync] = 0;
      if (change_held[sync] && sync_rst_n === level) begin
        if (level === 1'b1)
          releases_judged[sync]++;
        else
          entries_judged[sync]++;
        $display("rules: ring reset %0d %s of the %s followed at the second %s edge, not the first", ring_resets,
                 change, sync_names[sync], clock_names[sync]);
      end
    end
  endfunction

  // RESULT
  final begin
    string problems;
    if (picture_open && rst_n === 1'b1)
      judge_picture();
    foreach (change_open[sync])
      if (change_open[sync])
        fault($sformatf("ring reset %0d %s never followed as specified by the %s", ring_resets,
                        ring_rst_n === 1'b1 ? "release" : "entry", sync_names[sync]));

    $display("rules: %0d macro watchers of %0d, reset synchronizer watchers %0d of the core half and %0d of the node",
             macros_watched, MACROS, reset_watchers[0], reset_watchers[1]);
    $display("rules: %0d pictures, %0d cut by a core reset, %0d ring resets, %0d entries and releases not judged",
             pictures, pictures_cut, ring_resets, changes_skipped[0] + changes_skipped[1]);
    $display("FIGURE internal_rules_pictures %0d", pictures_judged);
    $display("FIGURE internal_rules_words %0d", words_judged);
    $display("FIGURE internal_rules_writes %0d", writes_judged);
    $display("FIGURE internal_rules_entries %0d", entries_judged[0]);
    $display("FIGURE internal_rules_releases %0d", releases_judged[0]);
    $display("FIGURE internal_rules_node_entries %0d", entries_judged[1]);
    $display("FIGURE internal_rules_node_releases %0d", releases_judged[1]);

    problems = "";
    if (faults > 0)
      problems = {problems, $sformatf(", %0d fault%s, the first: %s", faults, faults == 1 ? "" : "s", first_fault)};
    foreach (macro_seen[macro])
      if (macro_seen[macro] != 1)
        problems = {problems, $sformatf(", %s watched %0d times", macro_names[macro], macro_seen[macro])};
    foreach (reset_watchers[sync]) begin
      if (reset_watchers[sync] != 1)
        problems = {problems, $sformatf(", %0d outputs of the %s's reset synchronizer watched", reset_watchers[sync],
                                        sync_names[sync])};
      if (reset_samples[sync] == 0)
        problems = {problems, $sformatf(", reset synchronizer of the %s never sampled", sync_names[sync])};
      if (releases_judged[sync] == 0)
        problems = {problems, $sformatf(", no ring reset release of the %s judged", sync_names[sync])};
    end
    if (pictures_judged == 0)
      problems = {problems, ", no picture judged"};
    if (problems == "")
      $display("CHECK internal_rules_run PASS (%s: %0d pictures, %0d cut, %0d ring resets, %0d entries and %0d %s",
               test_name, pictures_judged, pictures_cut, ring_resets, entries_judged[0] + entries_judged[1],
               releases_judged[0] + releases_judged[1], "releases judged)");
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

  int sync;

  initial
    sync = internal_rules_tb.sync_number($sformatf("%m"));

  always @(negedge internal_rules_tb.clk)
    if (sync == 0)
      internal_rules_tb.reset_sample(0, out);

  always @(negedge internal_rules_tb.ring_clk)
    if (sync == 1)
      internal_rules_tb.reset_sample(1, out);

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
