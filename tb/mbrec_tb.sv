// Self-checking top-level testbench of the macroblock reconstruction unit.
`timescale 1ns/1ps
module mbrec_tb;

  import mbrec_model_pkg::*;
  import mbrec_tb_stimulus_pkg::*;

  localparam logic [5:0] NODE        = 6'h15;
  localparam int         STALL_LIMIT = 5000;     // core cycles without a transfer while work is due
  localparam int         ERROR_LIMIT = 10;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_PIX_BASE = 8'h02;
  localparam logic [7:0] REG_STATUS   = 8'h03;
  localparam logic [7:0] REG_SCRATCH  = 8'h04;

  localparam int         RACE_OFFSETS = 30;      // passes of the copy race, one core cycle apart
  localparam int         STATUS_BOUND = 10;      // ring cycles for STATUS to show a change of the core's status

  // Kind of a parameter word, by its position in the stream
  typedef enum {
    KIND_PIC,
    KIND_MB,
    KIND_EDGE,                           // followed by MV words
    KIND_LAST_EDGE,                      // completes a macroblock without MV words
    KIND_MV
  } word_kind_t;

  typedef struct {
    bit         valid;
    word_kind_t kind;
  } taken_word_t;

  // EXPECTED PICTURE
  class picture_record;
    int           index;
    int           width;
    int           height;
    logic [7:0]   base;
    logic [7:0]   other_base;            // also allowed when other_base_allowed
    bit           other_base_allowed;
    logic [31:0]  addr [];
    logic [127:0] data [];
    bit           seen [];
    int           received;
    logic [31:0]  requests [$];
    reference_t   reference_pattern;
    logic [31:0]  output_addr [];        // as taken at the port, by beat index
    logic [127:0] output_data [];
    bit           judged_by_run;         // address and data judged by the run once the picture is out
    longint       first_word_cycle;
    longint       done_cycle;
  endclass

  // CLOCKS AND RESETS
  real  period_ns;
  real  high_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    period_ns = 7.299;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.234;
    forever #10 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic         coef_valid;
  logic         coef_ready;
  logic [63:0]  coef_data;
  logic         param_valid;
  logic         param_ready;
  logic [31:0]  param_data;
  logic         refreq_valid;
  logic         refreq_ready;
  logic [31:0]  refreq_data;
  logic         refrd_valid;
  logic         refrd_ready;
  logic [127:0] refrd_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [31:0]  pix_addr;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

  mbrec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .param_valid    (param_valid),
    .param_ready    (param_ready),
    .param_data     (param_data),
    .refreq_valid   (refreq_valid),
    .refreq_ready   (refreq_ready),
    .refreq_data    (refreq_data),
    .refrd_valid    (refrd_valid),
    .refrd_ready    (refrd_ready),
    .refrd_data     (refrd_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_addr       (pix_addr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // BENCH STATE
  mbrec_model     model;
  mbrec_stimulus  source;
  string          test_name;
  int unsigned    seed;
  int             errors;
  bit             checking;              // reset has acted, outputs are judged
  longint         cycle;
  longint         last_progress;
  longint         max_cycles;
  int             core_edges_since_release;

  int unsigned    param_words [$];
  int             param_tags [$];        // picture index on a PIC word, else -1
  word_kind_t     param_kinds [$];
  taken_word_t    param_taken [2];       // words taken one and two edges ago
  int             param_words_judged;
  logic [63:0]    coef_beats [$];
  picture_record  pending [$];           // sent and not yet fully out, in order
  picture_record  input_picture;         // the picture whose PIC word was taken last
  picture_record  finished [$];
  int             pictures_sent;
  int             pictures_done;
  bit             pic_accept_forbidden;
  bit             config_deblock_off;    // what the core's copy holds for the next picture
  logic [7:0]     config_base;

  logic [127:0]   answer_beats [$];
  longint         answer_times [$];
  bit             answer_last [$];       // the beat ends its request's answer
  int             answer_resets [$];     // core resets before the request was taken
  int             requests_taken;
  int             requests_open;         // taken and not yet fully answered, since the last core reset
  int             core_resets;
  int             full_resets;           // core resets with eight requests open and beats undelivered
  bit             answer_started;        // first beat of the head answer offered
  int             head_beats_taken;
  bit             arbiter_keeps_answers; // breaks the interface, to show that the bench notices
  bit             shared_store;          // pixel beats wait while an answer is in progress
  int             config_copies;         // configuration copies since the last ring reset

  // Flow control knobs, percentages
  int             param_gap;
  int             coef_gap;
  int             pix_ready_rate;
  int             refreq_ready_rate;
  int             refrd_gap;
  int             latency_min;
  int             latency_max;
  int unsigned    param_state;
  int unsigned    coef_state;
  int unsigned    pix_state;
  int unsigned    refreq_state;
  int unsigned    refrd_state;
  int unsigned    ring_state;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic bit roll(inout int unsigned state, input int percent);
    return step_random(state) % 100 < percent;
  endfunction

  // PARAMETER DRIVER
  always @(posedge clk) begin
    judge_param_acceptance();
    param_taken[1] = param_taken[0];
    param_taken[0].valid = 1'b0;
    if (param_valid && param_ready) begin
      last_progress = cycle;
      if (param_tags.size() == 0)
        fail("parameter word taken with none offered");
      else begin
        if (param_tags[0] >= 0)
          picture_started(param_tags[0]);
        param_taken[0].valid = 1'b1;
        param_taken[0].kind = param_kinds[0];
        void'(param_words.pop_front());
        void'(param_tags.pop_front());
        void'(param_kinds.pop_front());
      end
    end
    if (!rst_n) begin
      param_valid <= 1'b0;
    end else if (!(param_valid && !param_ready)) begin
      if (param_words.size() > 0 && !roll(param_state, param_gap)) begin
        param_valid <= 1'b1;
        param_data <= param_words[0];
      end else begin
        param_valid <= 1'b0;
        param_data <= step_random(param_state);
      end
    end
  end

  // Acceptance rule
  // Only words that never wait must see param_ready rise again. A core reset
  // abandons the words taken before it, so they are forgotten as rst_n falls,
  // even between two clock edges.
  always @(negedge rst_n) begin
    param_taken[0].valid = 1'b0;
    param_taken[1].valid = 1'b0;
  end

  task automatic judge_param_acceptance();
    if (!checking)
      return;
    if (param_taken[0].valid && param_ready !== 1'b0)
      fail($sformatf("param_ready is %b in the cycle after %s was taken", param_ready,
                     kind_name(param_taken[0].kind)));
    if (param_taken[1].valid && param_taken[1].kind inside {KIND_PIC, KIND_MB, KIND_EDGE}) begin
      param_words_judged++;
      if (param_ready !== 1'b1)
        fail($sformatf("param_ready is %b in the second cycle after %s was taken, which never waits",
                       param_ready, kind_name(param_taken[1].kind)));
    end
  endtask

  function automatic string kind_name(word_kind_t kind);
    case (kind)
      KIND_PIC:       return "a PIC word";
      KIND_MB:        return "an MB word";
      KIND_EDGE:      return "an EDGE word followed by MV words";
      KIND_LAST_EDGE: return "an EDGE word that completes its macroblock";
      default:        return "an MV word";
    endcase
  endfunction

  // Picture hold, and the enable bit of the core's copy
  task automatic picture_started(int index);
    picture_record record;
    if (pending.size() == 0 || pending[0].index != index
        || (finished.size() > 0 && finished[finished.size() - 1].done_cycle >= cycle))
      fail($sformatf("PIC word of picture %0d taken before the last pixel beat of an earlier picture", index));
    if (pic_accept_forbidden)
      fail($sformatf("PIC word of picture %0d taken while CTRL.enable is 0", index));
    foreach (pending[i])
      if (pending[i].index == index)
        record = pending[i];
    if (record != null) begin
      record.first_word_cycle = cycle;
      input_picture = record;
    end
  endtask

  // COEFFICIENT DRIVER
  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      last_progress = cycle;
      if (coef_beats.size() == 0)
        fail("coefficient beat taken with none offered");
      else
        void'(coef_beats.pop_front());
    end
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (!(coef_valid && !coef_ready)) begin
      if (coef_beats.size() > 0 && !roll(coef_state, coef_gap)) begin
        coef_valid <= 1'b1;
        coef_data <= coef_beats[0];
      end else begin
        coef_valid <= 1'b0;
        coef_data <= {step_random(coef_state), step_random(coef_state)};
      end
    end
  end

  // FRAME-STORE ARBITER
  // Each request is answered in order, its first beat latency cycles after
  // it was taken and then one beat a cycle. Bytes past a row's end carry
  // noise, since the design must ignore them.
  // The arbiter is not reset with the unit. It drops this port's requests
  // and undelivered beats while rst_n is low and keeps running otherwise.
  always @(posedge clk) begin
    if (refreq_valid && refreq_ready) begin
      last_progress = cycle;
      take_request(refreq_data);
    end
    refreq_ready <= roll(refreq_state, refreq_ready_rate);

    if (refrd_valid && refrd_ready) begin
      last_progress = cycle;
      if (answer_resets[0] != core_resets)
        fail("the arbiter delivered a beat of a request taken before the core reset, which it must drop");
      else if (answer_last[0])
        requests_open--;
      head_beats_taken++;
      if (answer_last[0]) begin
        answer_started = 1'b0;
        head_beats_taken = 0;
      end
      void'(answer_beats.pop_front());
      void'(answer_times.pop_front());
      void'(answer_last.pop_front());
      void'(answer_resets.pop_front());
    end

    if (!rst_n && !arbiter_keeps_answers) begin
      answer_beats = {};
      answer_times = {};
      answer_last = {};
      answer_resets = {};
      answer_started = 1'b0;
      head_beats_taken = 0;
      refrd_valid <= 1'b0;
    end else if (!(refrd_valid && !refrd_ready)) begin
      if (answer_beats.size() > 0 && answer_times[0] <= cycle && !roll(refrd_state, refrd_gap)) begin
        refrd_valid <= 1'b1;
        refrd_data <= answer_beats[0];
        answer_started = 1'b1;
      end else begin
        refrd_valid <= 1'b0;
        refrd_data <= {4{step_random(refrd_state)}};
      end
    end

    // Shared store
    // One transfer at a time: pixel beats are taken only while no answer is
    // between its first offered beat and the acceptance of its last.
    if (shared_store && answer_started)
      pix_ready <= 1'b0;
    else
      pix_ready <= roll(pix_state, pix_ready_rate);
  end

  task automatic take_request(logic [31:0] request);
    int list;
    int plane;
    int size;
    int x;
    int y;
    int latency;
    int found;
    int width;
    int height;
    reference_t pattern;
    longint start;
    logic [127:0] beat;

    requests_taken++;
    requests_open++;
    if (requests_open > 8)
      fail($sformatf("%0d reference requests outstanding, at most eight allowed", requests_open));
    list = int'(request[31]);
    plane = int'(request[30:29]);
    x = int'($signed(request[13:0]));
    y = int'($signed(request[27:14]));
    if (plane == 3) begin
      fail($sformatf("request %h names plane 3", request));
      plane = 0;
    end
    size = plane == 0 ? (request[28] ? 19 : 11) : (request[28] ? 9 : 5);

    width = 1;
    height = 1;
    pattern = REFERENCE_WAVE;
    found = -1;
    if (input_picture == null)
      fail($sformatf("request %h before any picture started", request));
    else begin
      width = input_picture.width;
      height = input_picture.height;
      pattern = input_picture.reference_pattern;
      foreach (input_picture.requests[i])
        if (found < 0 && input_picture.requests[i] == request)
          found = i;
      if (found < 0)
        fail($sformatf("request %h is not one that picture %0d needs", request, input_picture.index));
      else begin
        if (found > 0)
          fail($sformatf("request %h out of order in picture %0d, %h is due first", request,
                         input_picture.index, input_picture.requests[0]));
        input_picture.requests.delete(found);
      end
    end

    latency = latency_min + int'(step_random(refreq_state) % (latency_max - latency_min + 1));
    start = cycle + latency - 1;
    if (answer_times.size() > 0 && answer_times[answer_times.size() - 1] + 1 > start)
      start = answer_times[answer_times.size() - 1] + 1;
    for (int row = 0; row < size; row++)
      for (int part = 0; part < (size == 19 ? 2 : 1); part++) begin
        for (int i = 0; i < 16; i++) begin
          if (16 * part + i < size)
            beat[8 * i +: 8] = 8'(model.reference_sample(list, plane, x + 16 * part + i, y + row, width, height,
                                                              pattern));
          else
            beat[8 * i +: 8] = step_random(refreq_state) & 8'hff;
        end
        answer_beats.push_back(beat);
        answer_times.push_back(start);
        answer_last.push_back(row == size - 1 && (part == 1 || size != 19));
        answer_resets.push_back(core_resets);
        start++;
      end
  endtask

  // PIXEL OUTPUT
  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      last_progress = cycle;
      check_beat(pix_addr, pix_data);
    end
  end

  task automatic check_beat(logic [31:0] address, logic [127:0] data);
    picture_record record;
    int index;

    if (pending.size() == 0) begin
      fail($sformatf("pixel beat %h with no picture due", address));
      return;
    end
    record = pending[0];
    if (record.received == 0 && record.other_base_allowed && address[29:22] === record.other_base) begin
      record.base = record.other_base;
      foreach (record.addr[i])
        record.addr[i][29:22] = record.other_base;
    end
    index = beat_index(address, record.width, record.height);
    if (index < 0 || $isunknown(address)) begin
      fail($sformatf("pixel address %h is outside picture %0d (%0dx%0d)", address, record.index,
                     record.width, record.height));
      return;
    end
    if (address !== record.addr[index] && !record.judged_by_run)
      fail($sformatf("pixel address %h, expected base %h", address, record.base));
    if (record.seen[index])
      fail($sformatf("pixel address %h sent twice in picture %0d", address, record.index));
    if (data !== record.data[index] && !record.judged_by_run)
      fail($sformatf("pixel beat at %h is %h, model %h", address, data, record.data[index]));
    record.output_addr[index] = address;
    record.output_data[index] = data;
    record.seen[index] = 1'b1;
    record.received++;
    if (record.received == record.addr.size()) begin
      record.done_cycle = cycle;
      if (record.requests.size() != 0)
        fail($sformatf("picture %0d finished with %0d reference requests never made, first %h",
                       record.index, record.requests.size(), record.requests[0]));
      finished.push_back(record);
      void'(pending.pop_front());
      pictures_done++;
    end
  endtask

  // CORE CYCLES, RESET RULES, WATCHDOG
  // The count moves on the falling edge, so every process sees one value at
  // a rising edge.
  always @(negedge clk)
    cycle = cycle + 1;

  realtime clk_rise_time;
  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge clk) begin
    if (!rst_n)
      core_edges_since_release = 0;
    else if (core_edges_since_release < 1000)
      core_edges_since_release++;

    if (checking && !rst_n && (coef_ready !== 1'b0 || param_ready !== 1'b0 || refrd_ready !== 1'b0
                               || refreq_valid !== 1'b0 || pix_valid !== 1'b0))
      fail("a port offers or takes a transfer during core reset");
    if (checking && rst_n && core_edges_since_release <= 2
        && (coef_ready !== 1'b0 || param_ready !== 1'b0 || refrd_ready !== 1'b0
            || refreq_valid !== 1'b0 || pix_valid !== 1'b0))
      fail("a port offers or takes a transfer in the two cycles that the reset synchronizer holds");
    if (checking && rst_n && core_edges_since_release > 2
        && $isunknown({coef_ready, param_ready, refrd_ready, refreq_valid, pix_valid}))
      fail("a control output is unknown after reset");

    if (checking && rst_n && work_due() && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR at %0t: no transfer for %0d cycles; pictures due %0d, words %0d, coefficient beats %0d, answer beats %0d",
               $realtime, STALL_LIMIT, pending.size(), param_words.size(), coef_beats.size(), answer_beats.size());
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: test %s ran past %0d cycles", test_name, max_cycles);
      $finish;
    end
  end

  function automatic bit work_due();
    return pending.size() > 0 || param_words.size() > 0 || coef_beats.size() > 0 || answer_beats.size() > 0;
  endfunction

  // REGISTER RING
  logic [31:0] ring_words [$];
  int          ring_gap;
  int          ring_edges_since_release;
  bit          ring_checking;
  logic [15:0] ring_ctrl;
  logic [15:0] ring_pix_base;
  logic [15:0] ring_scratch;
  logic [32:0] ring_expect [$];          // {valid, word} per ring cycle
  bit          ring_expect_status [$];
  logic [15:0] status_seen [$];
  int          ring_words_checked;
  realtime     ring_phase;               // of a ring_clk fall after a clk rise, for wait_ring_phase

  function automatic logic [15:0] ring_register(logic [7:0] register);
    case (register)
      REG_ID:       return 16'h4D52;
      REG_CTRL:     return ring_ctrl;
      REG_PIX_BASE: return ring_pix_base;
      REG_SCRATCH:  return ring_scratch;
      default:      return 16'h0000;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    logic [32:0] expected;
    bit          status;
    logic [31:0] word;

    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
      ring_ctrl = 16'h0001;
      ring_pix_base = 16'h0000;
      ring_scratch = 16'h0000;
    end else if (ring_edges_since_release < 1000)
      ring_edges_since_release++;

    // Output of the word taken two edges ago
    // The node enters a ring reset at the second edge after the fall, so a
    // word taken before the first edge still leaves. The reset drops a word
    // only where it is taken.
    if (ring_expect.size() == 2) begin
      expected = ring_expect.pop_front();
      status = ring_expect_status.pop_front();
      if (ring_checking) begin
        if (ring_out_valid !== expected[32])
          fail($sformatf("ring_out_valid is %b, expected %b (word %h)", ring_out_valid, expected[32], expected[31:0]));
        else if (expected[32] && status && ring_out_data[31:16] !== expected[31:16])
          fail($sformatf("STATUS read returned %h", ring_out_data));
        else if (expected[32] && !status && ring_out_data !== expected[31:0])
          fail($sformatf("ring word out %h, expected %h", ring_out_data, expected[31:0]));
        else if (expected[32]) begin
          ring_words_checked++;
          if (status)
            status_seen.push_back(ring_out_data[15:0]);
        end
      end
    end

    // Word taken at this edge
    word = ring_in_data;
    status = 1'b0;
    if (ring_in_valid !== 1'b1 || !ring_rst_n || ring_edges_since_release < 3)
      expected = {1'b0, 32'h0};
    else begin
      expected = {1'b1, word};
      if (word[29:24] == NODE && word[31:30] == 2'd1)
        case (word[23:16])
          REG_CTRL:     ring_ctrl = word[15:0] & 16'h0003;
          REG_PIX_BASE: ring_pix_base = word[15:0] & 16'h00ff;
          REG_SCRATCH:  ring_scratch = word[15:0];
          default: ;
        endcase
      if (word[29:24] == NODE && word[31:30] == 2'd2) begin
        expected[31:30] = 2'd3;
        expected[15:0] = ring_register(word[23:16]);
        status = word[23:16] == REG_STATUS;
      end
    end
    ring_expect.push_back(expected);
    ring_expect_status.push_back(status);

    // Next word
    if (ring_words.size() > 0 && !roll(ring_state, ring_gap)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_words.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= step_random(ring_state);
    end
  end

  function automatic logic [31:0] ring_word(int kind, logic [5:0] node, logic [7:0] register, logic [15:0] data);
    return {kind[1:0], node, register, data};
  endfunction

  task automatic ring_write(logic [7:0] register, logic [15:0] data);
    ring_words.push_back(ring_word(1, NODE, register, data));
  endtask

  task automatic ring_read(logic [7:0] register);
    ring_words.push_back(ring_word(2, NODE, register, 16'h0));
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Waits for a ring_clk fall within a sixteenth of the clk period of the
  // phase that the first call met, so that a ring word and a count of clk
  // cycles from it keep their phase from call to call.
  task automatic wait_ring_phase();
    realtime distance;
    for (int tries = 0; tries < 100; tries++) begin
      @(negedge ring_clk);
      if (ring_phase < 0.0)
        ring_phase = $realtime - clk_rise_time;
      distance = $realtime - clk_rise_time - ring_phase;
      if (distance < 0.0)
        distance = -distance;
      if (distance < period_ns / 32.0 || period_ns - distance < period_ns / 32.0)
        return;
    end
    fail("no ring_clk fall in 100 cycles at the phase of the first");
  endtask

  // Waits until every queued ring word has left and its answer returned,
  // then long enough for a configuration copy to reach the core.
  task automatic ring_settle();
    while (ring_words.size() > 0)
      @(negedge ring_clk);
    wait_ring(40);
  endtask

  function automatic logic [15:0] last_status();
    if (status_seen.size() == 0) begin
      fail("no STATUS read has returned");
      return 16'h0;
    end
    return status_seen[status_seen.size() - 1];
  endfunction

  // STIMULUS
  task automatic send_picture(int width, int height, mix_t mix, int unsigned wrong_types = 0);
    int unsigned words [$];
    logic [63:0] coefs [$];

    source.make_picture(width, height, mix, words, coefs);
    foreach (words[i])
      if (i < 32 && wrong_types[i])
        words[i][31:28] = 4'h7;
    send_words(width, height, words, coefs);
  endtask

  // Models a picture with the core's configuration as the bench knows it and
  // queues its words and beats
  task automatic send_words(int width, int height, int unsigned words [$], logic [63:0] coefs [$]);
    picture_record record;

    record = new();
    record.index = pictures_sent;
    record.width = width;
    record.height = height;
    record.base = config_base;
    record.reference_pattern = model.reference_pattern;
    model.model_picture(words, coefs, config_deblock_off, config_base, record.addr, record.data, record.requests);
    record.output_addr = new[record.addr.size()];
    record.output_data = new[record.addr.size()];
    record.judged_by_run = 1'b0;
    record.seen = new[record.addr.size()];
    foreach (record.seen[i])
      record.seen[i] = 1'b0;
    record.received = 0;
    record.first_word_cycle = 0;
    record.done_cycle = 0;
    pending.push_back(record);
    pictures_sent++;

    foreach (words[i]) begin
      param_words.push_back(words[i]);
      param_tags.push_back(i == 0 ? record.index : -1);
    end
    push_word_kinds(words, width * height);
    foreach (coefs[i])
      coef_beats.push_back(coefs[i]);
  endtask

  // The type fields are not read, because some runs set them wrong on purpose.
  task automatic push_word_kinds(int unsigned words [$], int macroblocks);
    int position;
    int vectors;

    param_kinds.push_back(KIND_PIC);
    position = 1;
    for (int mb = 0; mb < macroblocks && position < words.size(); mb++) begin
      vectors = mv_word_count(words[position]);
      param_kinds.push_back(KIND_MB);
      param_kinds.push_back(vectors > 0 ? KIND_EDGE : KIND_LAST_EDGE);
      repeat (vectors)
        param_kinds.push_back(KIND_MV);
      position += 2 + vectors;
    end
    if (position != words.size())
      fail($sformatf("picture of %0d words has %0d words by its MB words", words.size(), position));
  endtask

  function automatic int mv_word_count(logic [31:0] mb_word);
    int partitions;
    int count;

    case (mb_word[27:26])
      2'd1:    partitions = 1;
      2'd2:    partitions = 4;
      default: partitions = 0;
    endcase
    count = 0;
    for (int k = 0; k < partitions; k++)
      count += mb_word[6 + 2 * k +: 2] == 2'd3 ? 2 : 1;
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (work_due())
      @(negedge clk);
  endtask

  task automatic wait_beats(int count);
    while (pending.size() > 0 && pending[0].received < count)
      @(negedge clk);
  endtask

  // Drops everything that a core reset abandons. The arbiter drops its
  // answers by itself.
  task automatic abandon_core_traffic();
    param_words = {};
    param_tags = {};
    param_kinds = {};
    coef_beats = {};
    requests_open = 0;
    pending = {};
    input_picture = null;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    if (requests_open == 8 && answer_beats.size() > 0)
      full_resets++;
    rst_n = 1'b0;
    core_resets++;
    config_copies++;                     // the node answers the fresh-copy request
    abandon_core_traffic();
    wait_cycles(cycles);
  endtask

  // RUNS
  task automatic run_workload();
    longint cycles;
    int     mbs;

    send_picture(10, 4, MIX_WORKLOAD);
    send_picture(9, 3, MIX_WORKLOAD);
    wait_idle();
    mbs = 10 * 4 + 9 * 3;
    cycles = finished[finished.size() - 1].done_cycle - finished[0].first_word_cycle + 1;
    $display("workload: %0d macroblocks in %0d cycles", mbs, cycles);
    $display("FIGURE mb_cycles %0d", (cycles + mbs - 1) / mbs);
    report_phases();
  endtask

  task automatic run_bipred8();
    longint cycles;
    int     mbs;

    repeat (3)
      send_picture(6, 3, MIX_BIPRED8);
    wait_idle();
    mbs = 2 * 6 * 3;
    cycles = finished[2].done_cycle - finished[1].first_word_cycle + 1;
    $display("bipred8: %0d macroblocks after the first picture in %0d cycles", mbs, cycles);
    $display("FIGURE bipred8_mb_cycles %0d", (cycles + mbs - 1) / mbs);
  endtask

  task automatic run_intra();
    int cases;
    int modes;

    for (int rotation = 0; rotation < 5; rotation++) begin
      source.intra_rotation = rotation;
      send_picture(3, 2, MIX_INTRA);
    end
    source.intra_rotation = 5;
    send_picture(1, 3, MIX_INTRA);
    send_picture(2, 2, MIX_INTRA);

    // Every luma mode on each of the ten neighbour cases, every chroma mode on four
    cases = 0;
    foreach (model.intra_luma_count[block, signature]) begin
      modes = 0;
      for (int mode = 0; mode < 5; mode++)
        modes += model.intra_luma_count[block][signature][mode] > 0;
      if (modes > 0)
        cases++;
      if (modes > 0 && modes < 5)
        fail($sformatf("luma block %0d, neighbours %b, has %0d of 5 modes", block, signature[4:0], modes));
    end
    if (cases != 10)
      fail($sformatf("%0d luma neighbour cases, expected 10", cases));
    cases = 0;
    foreach (model.intra_chroma_count[signature]) begin
      modes = 0;
      for (int mode = 0; mode < 4; mode++)
        modes += model.intra_chroma_count[signature][mode] > 0;
      if (modes > 0)
        cases++;
      if (modes > 0 && modes < 4)
        fail($sformatf("chroma neighbours %b have %0d of 4 modes", signature[2:0], modes));
    end
    if (cases != 4)
      fail($sformatf("%0d chroma neighbour cases, expected 4", cases));
    wait_idle();
  endtask

  task automatic run_deblock();
    int unsigned   words [$];
    logic [63:0]   coefs [$];
    picture_record still;
    logic [127:0]  beat;

    send_picture(4, 3, MIX_DEBLOCK_INTRA);
    send_picture(4, 3, MIX_DEBLOCK_INTER);
    send_picture(3, 3, MIX_DEBLOCK_INTRA);
    report_filter();
    require_count(COUNT_LEFT_BS1, "left edges with bS 1");
    require_count(COUNT_LEFT_BS2, "left edges with bS 2");
    require_count(COUNT_LUMA_BS1, "luma lines filtered at bS 1");
    require_count(COUNT_LUMA_BS1_P1, "luma bS 1 lines that change p1 or q1");
    require_count(COUNT_LUMA_BS2_STRONG, "strong luma bS 2 lines");
    require_count(COUNT_LUMA_BS2_WEAK, "weak luma bS 2 lines");
    require_count(COUNT_CHROMA_BS1, "chroma lines filtered at bS 1");
    require_count(COUNT_CHROMA_TOP_AP_TRUE, "top chroma lines where abs(p2 - p0) < beta picks the strong filter");
    require_count(COUNT_CHROMA_TOP_AP_FALSE, "top chroma lines where abs(p2 - p0) >= beta picks the weak filter");
    require_count(COUNT_LINE_SKIPPED, "lines left by the alpha and beta tests");

    // Clip table at QP 17
    // Over flat tiles at bS 1, C = 1 lowers p1 of the edges at x = 24 and
    // x = 32 in luma row 0 by one, and C = 0 would leave them.
    model.reference_pattern = REFERENCE_TILES;
    source.make_still_picture(3, 2, 17, 16'h5555, words, coefs);
    send_words(3, 2, words, coefs);
    still = pending[pending.size() - 1];
    model.reference_pattern = REFERENCE_WAVE;
    wait_idle();
    beat = still.output_data[beat_index(pixel_address(0, still.base, 0, 16), 3, 2)];
    if (beat[8 * 6 +: 8] !== 8'd170 || beat[8 * 14 +: 8] !== 8'd168)
      fail($sformatf("clip table: QP 17, bS 1, luma row 0 of macroblock (1,0) has p1 %0d at x = 22 and %0d at x = 30, expected 170 and 168 from C = CLIP[17] = 1",
                     beat[8 * 6 +: 8], beat[8 * 14 +: 8]));
  endtask

  task automatic run_backpressure();
    param_gap = 30;
    coef_gap = 30;
    pix_ready_rate = 55;
    refreq_ready_rate = 45;
    refrd_gap = 30;
    latency_min = 1;
    latency_max = 70;
    send_picture(5, 3, MIX_WORKLOAD);
    send_picture(4, 2, MIX_WORKLOAD);
    wait_idle();

    // Coefficients far behind the parameters
    coef_gap = 85;
    send_picture(3, 2, MIX_BIPRED8);
    wait_idle();
  endtask

  task automatic run_core_reset();
    latency_min = 1;
    latency_max = 40;

    // Reset in the middle of a picture, ring writes during it
    // The reset falls in the second cycle after an MB word is taken, while
    // param_ready is high and before the edge at which the acceptance rule
    // would judge it.
    send_picture(6, 3, MIX_WORKLOAD);
    wait_beats(150);
    wait_word_taken(KIND_MB, 2000);
    core_reset(60);
    ring_write(REG_PIX_BASE, 16'h00c3);
    ring_write(REG_CTRL, 16'h0003);
    repeat (6)
      ring_words.push_back(ring_word(0, NODE, 8'h00, 16'hbeef));
    wait_ring(30);
    config_base = 8'hc3;
    config_deblock_off = 1'b1;

    // Every port offered in the first cycle after the release
    latency_min = 1;
    latency_max = 1;
    @(negedge clk);
    rst_n = 1'b1;
    send_picture(4, 2, MIX_WORKLOAD);
    ring_read(REG_SCRATCH);
    ring_write(REG_SCRATCH, 16'h5a5a);
    ring_read(REG_SCRATCH);
    wait_idle();

    // Reset with eight requests open and an answer partly delivered
    latency_min = 40;
    latency_max = 40;
    send_picture(3, 2, MIX_BIPRED8);
    wait_full_arbiter(2000);
    core_reset(5);
    @(negedge clk);
    rst_n = 1'b1;
    send_picture(2, 2, MIX_BIPRED8);
    wait_idle();
    $display("core_reset: %0d of %0d core resets fell with eight requests open and beats undelivered",
             full_resets, core_resets);
    if (full_resets == 0)
      fail("no core reset fell while the arbiter held eight requests with beats undelivered");
  endtask

  task automatic wait_word_taken(word_kind_t kind, int limit);
    repeat (limit) begin
      if (param_taken[0].valid && param_taken[0].kind == kind)
        return;
      @(negedge clk);
    end
    fail($sformatf("%0d cycles passed without %s taken", limit, kind_name(kind)));
  endtask

  task automatic wait_full_arbiter(int limit);
    repeat (limit) begin
      if (requests_open == 8 && head_beats_taken > 0)
        return;
      @(negedge clk);
    end
  endtask

  task automatic run_shared_store();
    longint cycles;
    int     mbs;

    shared_store = 1'b1;
    send_picture(4, 2, MIX_BIPRED8);
    send_picture(4, 3, MIX_WORKLOAD);
    send_picture(3, 2, MIX_BIPRED8);
    wait_idle();
    mbs = 4 * 2 + 4 * 3 + 3 * 2;
    cycles = finished[finished.size() - 1].done_cycle - finished[0].first_word_cycle + 1;
    $display("shared_store: %0d macroblocks in %0d cycles, %0d cycles per macroblock", mbs, cycles,
             (cycles + mbs - 1) / mbs);
  endtask

  task automatic run_ring_reset();
    picture_record record;
    int            done_at_core_reset;

    // Odd count of copies, reset in the middle of a picture
    config_write(REG_CTRL, 16'h0003);
    config_write(REG_PIX_BASE, 16'h00a1);
    config_base = 8'ha1;
    config_deblock_off = 1'b1;
    send_picture(5, 3, MIX_WORKLOAD);
    wait_beats(100);
    for (int i = 0; i < 12; i++)
      ring_words.push_back(ring_word(i % 4 == 3 ? 2 : 0, i % 2 == 0 ? NODE : 6'h2a, REG_SCRATCH, 16'(i)));
    wait_ring(6);
    @(negedge ring_clk);
    ring_reset_in_picture(3);
    ring_write(REG_PIX_BASE, 16'h0099);
    ring_write(REG_CTRL, 16'h0000);
    wait_ring(8);

    // Words in the first two cycles after the release are dropped
    ring_words = {};
    ring_write(REG_SCRATCH, 16'h1111);
    ring_write(REG_SCRATCH, 16'h2222);
    ring_read(REG_SCRATCH);
    ring_read(REG_CTRL);
    ring_read(REG_PIX_BASE);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Even count of copies, the last one with enable 0
    send_picture(4, 2, MIX_WORKLOAD);
    wait_picture_start(pictures_sent - 1);
    config_write(REG_PIX_BASE, 16'h00b6);
    config_write(REG_CTRL, 16'h0002);
    @(negedge ring_clk);
    ring_reset_in_picture(2);
    wait_ring(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(4);

    // The kept copy holds the next picture until a write enables it
    config_base = 8'hc4;
    config_deblock_off = 1'b0;
    pic_accept_forbidden = 1'b1;
    send_picture(3, 2, MIX_WORKLOAD);
    while (pending.size() > 1)
      @(negedge clk);
    wait_cycles(400);
    if (input_picture != null && input_picture.index == pictures_sent - 1)
      fail("picture started after a ring reset although the core's copy holds enable 0");
    ring_write(REG_PIX_BASE, 16'h00c4);
    while (ring_words.size() > 0)
      @(negedge ring_clk);
    pic_accept_forbidden = 1'b0;
    ring_settle();
    config_copies++;

    // Reset during a copy
    // The reset falls three ring cycles after the write enters the node,
    // well inside the crossing bound, so the copy is still on its way. Either
    // the old or the written base is allowed, never the reset value.
    wait_picture_start(pictures_sent - 1);
    config_write(REG_CTRL, 16'h0003);
    ring_write(REG_PIX_BASE, 16'h00d8);
    while (ring_words.size() > 0)
      @(negedge ring_clk);
    wait_ring(3);
    ring_reset_in_picture(2);
    wait_ring(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(4);
    config_base = 8'hc4;
    config_deblock_off = 1'b1;
    send_picture(2, 2, MIX_WORKLOAD);
    record = pending[pending.size() - 1];
    record.other_base = 8'hd8;
    record.other_base_allowed = 1'b1;
    wait_idle();
    $display("ring_reset: the picture after the reset during a copy used PIX_BASE %h", record.base);

    // The next write sends CTRL with its reset value
    config_write(REG_PIX_BASE, 16'h0044);
    config_base = 8'h44;
    config_deblock_off = 1'b0;
    send_picture(2, 2, MIX_WORKLOAD);
    wait_idle();

    // Status sent again after a ring reset
    // A core half of the handshakes that missed the ring reset keeps its
    // toggles, and the node then reloads the held status copy only if the
    // status toggle is 1. One reset therefore falls in a picture and one
    // after it, with only the picture's end between them. The core reset
    // before them changes the fresh-copy toggle from its value at the resets
    // above, and a core half that kept that toggle would draw the node's reset
    // values into the core.
    config_write(REG_CTRL, 16'h0003);
    config_write(REG_PIX_BASE, 16'h005e);
    core_reset(20);
    @(negedge clk);
    rst_n = 1'b1;
    done_at_core_reset = pictures_done;
    config_base = 8'h5e;
    config_deblock_off = 1'b1;
    send_picture(4, 2, MIX_WORKLOAD);
    wait_picture_start(pictures_sent - 1);
    wait_ring(STATUS_BOUND);
    @(negedge ring_clk);
    ring_reset_in_picture(4);
    status_after_ring_reset({8'(pictures_done - done_at_core_reset), 6'd0, 1'b0, 1'b1});

    wait_idle();
    wait_ring(STATUS_BOUND);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    status_after_ring_reset({8'(pictures_done - done_at_core_reset), 6'd0, 1'b0, 1'b0});
    send_picture(2, 2, MIX_WORKLOAD);
    wait_idle();
  endtask

  // Releases the ring reset, waits the crossing bound of STATUS and reads it
  task automatic status_after_ring_reset(logic [15:0] expected);
    int reads;
    int done;

    wait_ring(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    done = pictures_done;
    wait_ring(STATUS_BOUND);
    reads = status_seen.size();
    ring_read(REG_STATUS);
    ring_settle();
    if (pictures_done != done)
      fail("a picture ended around the STATUS read after a ring reset, the run meant none");
    else if (status_seen.size() != reads + 1)
      fail("the STATUS read after a ring reset returned nothing");
    else if (status_seen[reads] !== expected)
      fail($sformatf("STATUS %h %0d ring cycles after a ring reset, expected the core's status %h",
                     status_seen[reads], STATUS_BOUND, expected));
  endtask

  // One write to CTRL or PIX_BASE, given time to make exactly one copy
  task automatic config_write(logic [7:0] register, logic [15:0] data);
    ring_write(register, data);
    ring_settle();
    config_copies++;
  endtask

  task automatic wait_picture_start(int index);
    while (input_picture == null || input_picture.index < index)
      @(negedge clk);
  endtask

  // Asserts the ring reset and checks that the run set up what it meant to
  task automatic ring_reset_in_picture(int copies);
    if (config_copies != copies)
      fail($sformatf("ring reset after %0d configuration copies, the run meant %0d", config_copies, copies));
    if (pending.size() == 0 || input_picture != pending[0])
      fail("ring reset with no picture in progress");
    ring_rst_n = 1'b0;
    config_copies = 0;
  endtask

  task automatic run_ring();
    logic [15:0] status;

    // Reads, read-only and unknown registers, words for other nodes
    ring_read(REG_ID);
    ring_read(REG_CTRL);
    ring_read(REG_PIX_BASE);
    ring_read(REG_SCRATCH);
    ring_read(8'h05);
    ring_read(8'hff);
    ring_write(REG_ID, 16'h1234);
    ring_write(8'h09, 16'h0001);
    ring_read(REG_ID);
    ring_words.push_back(ring_word(0, NODE, REG_CTRL, 16'h0000));
    ring_words.push_back(ring_word(3, NODE, REG_CTRL, 16'h0000));
    ring_words.push_back(ring_word(1, NODE ^ 6'h01, REG_CTRL, 16'h0002));
    ring_words.push_back(ring_word(2, 6'h3f, REG_CTRL, 16'h0000));
    ring_read(REG_CTRL);

    // Back to back writes, the last one wins
    for (int value = 1; value <= 7; value++)
      ring_write(REG_PIX_BASE, 16'(8'h80 + value));
    ring_write(REG_SCRATCH, 16'ha5c3);
    ring_read(REG_SCRATCH);
    ring_write(REG_SCRATCH, 16'h3c5a);
    ring_write(REG_CTRL, 16'h0001);
    ring_read(REG_PIX_BASE);
    ring_read(REG_SCRATCH);
    ring_read(REG_CTRL);
    ring_settle();
    config_base = 8'h87;

    // A write during a picture waits for the next one
    send_picture(3, 2, MIX_WORKLOAD);
    while (input_picture == null)
      @(negedge clk);
    ring_write(REG_PIX_BASE, 16'h0055);
    wait_ring(40);
    ring_read(REG_STATUS);
    ring_settle();
    status = last_status();
    if (pending.size() > 0 && status[0] !== 1'b1)
      fail($sformatf("STATUS %h during a picture, busy expected", status));
    wait_idle();
    config_base = 8'h55;

    // deblock_off
    ring_write(REG_CTRL, 16'h0003);
    ring_settle();
    config_deblock_off = 1'b1;
    send_picture(3, 2, MIX_DEBLOCK_INTER);
    wait_idle();

    // enable = 0 holds the next picture
    ring_write(REG_CTRL, 16'h0000);
    ring_settle();
    config_deblock_off = 1'b0;
    pic_accept_forbidden = 1'b1;
    send_picture(2, 2, MIX_WORKLOAD);
    wait_cycles(400);
    if (input_picture != null && input_picture.index == pictures_sent - 1)
      fail("picture started while CTRL.enable is 0");
    ring_write(REG_CTRL, 16'h0001);
    while (ring_words.size() > 0)
      @(negedge ring_clk);
    pic_accept_forbidden = 1'b0;
    wait_idle();

    // Words of the wrong type set param_error and are taken by position
    send_picture(2, 1, MIX_BIPRED8, 32'h0000_000f);
    wait_idle();
    wait_ring(40);
    ring_read(REG_STATUS);
    ring_settle();
    status = last_status();
    if (status !== {8'd4, 6'd0, 1'b1, 1'b0})
      fail($sformatf("STATUS %h after four pictures and a word of the wrong type, expected %h", status,
                     {8'd4, 6'd0, 1'b1, 1'b0}));

    ring_copy_race();
  endtask

  // PIC word against an arriving copy
  // CTRL = 2 and PIX_BASE = B are written while the PIC word of a still 1x1
  // picture is held back, and the word is offered one more cycle later on
  // each pass, so that on some pass it meets the copy of either write as it
  // arrives in the core. Base A and deblocking are due if the word is taken
  // before the bench sets enable again, base C after.
  task automatic ring_copy_race();
    int unsigned   words [$];
    logic [63:0]   coefs [$];
    logic [31:0]   addresses [];
    logic [127:0]  undeblocked [];
    logic [31:0]   requests [$];
    picture_record record;
    logic [7:0]    base_enabled;
    logic [7:0]    base_next;
    longint        enable_cycle;
    int            early;
    int            late;

    source.make_still_picture(1, 1, 32, 16'h5555, words, coefs);
    model.reference_pattern = REFERENCE_TILES;
    model.model_picture(words, coefs, 1'b1, 8'h00, addresses, undeblocked, requests);
    config_deblock_off = 1'b0;
    base_enabled = 8'h60;
    ring_write(REG_PIX_BASE, {8'h00, base_enabled});
    ring_settle();
    early = 0;
    late = 0;

    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      base_next = base_enabled + 8'd1;
      wait_ring_phase();
      ring_write(REG_CTRL, 16'h0002);
      ring_write(REG_PIX_BASE, 16'h00b0);
      wait_cycles(offset);
      config_base = base_enabled;
      send_words(1, 1, words, coefs);
      record = pending[pending.size() - 1];
      record.other_base = base_next;
      record.other_base_allowed = 1'b1;
      record.judged_by_run = 1'b1;
      if (offset == 0 && record.data == undeblocked)
        fail("the race picture is the same with and without deblocking");

      // Enable 0 from the crossing bound until the write that sets it again
      while (ring_words.size() > 0)
        @(negedge ring_clk);
      wait_ring(9);
      pic_accept_forbidden = 1'b1;
      ring_write(REG_PIX_BASE, {8'h00, base_next});
      ring_write(REG_CTRL, 16'h0001);
      while (ring_words.size() > 0)
        @(negedge ring_clk);
      pic_accept_forbidden = 1'b0;
      enable_cycle = cycle;
      wait_idle();
      wait_ring(9);

      if (record.first_word_cycle < enable_cycle)
        early++;
      else
        late++;
      judge_race(record, offset, record.first_word_cycle < enable_cycle ? base_enabled : base_next, undeblocked);
      base_enabled = base_next;
    end
    model.reference_pattern = REFERENCE_WAVE;

    $display("ring: %0d of %0d race pictures taken before enable fell, %0d after it was set again", early,
             RACE_OFFSETS, late);
    if (early == 0 || late == 0)
      fail("the race did not span the arrival of the copy with enable 0");
  endtask

  task automatic judge_race(picture_record record, int offset, logic [7:0] base, logic [127:0] undeblocked []);
    logic [31:0] address;
    int          wrong;
    string       pixels;

    wrong = 0;
    pixels = "undeblocked";
    foreach (record.addr[i]) begin
      address = record.addr[i];
      address[29:22] = base;
      if (record.output_addr[i] !== address || record.output_data[i] !== record.data[i])
        wrong++;
      if (record.output_data[i] !== undeblocked[i])
        pixels = "with other pixels";
    end
    if (wrong > 0)
      fail($sformatf("picture %0d, PIC word offered %0d cycles after the CTRL = 2 write, came out %s at base %h with %0d of %0d beats wrong; the copy whose enable let the word in gives base %h, deblocked",
                     record.index, offset, pixels, record.output_addr[0][29:22], wrong, record.addr.size(), base));
  endtask

  task automatic run_edges();
    model.reference_noise = 40;
    send_picture(1, 1, MIX_EDGES);
    send_picture(1, 68, MIX_EDGES);
    send_picture(13, 2, MIX_EDGES);
    send_picture(2, 1, MIX_WORKLOAD);
    wait_idle();
    require_count(COUNT_WINDOW_OUTSIDE, "windows that reach outside the picture");
    require_count(COUNT_ROW_CLIPPED, "row-pass results clipped to 16 bits");
    require_count(COUNT_RESIDUAL_CLIPPED, "residuals clipped to 9 bits");
  endtask

  task automatic run_wide();
    send_picture(120, 2, MIX_WORKLOAD);
    wait_idle();
  endtask

  // REPORTS
  task automatic require_count(count_t which, string what);
    if (model.event_count[which] == 0)
      fail($sformatf("the run reached no %s", what));
  endtask

  task automatic report_phases();
    int luma;
    int chroma;
    luma = 0;
    chroma = 0;
    foreach (model.luma_phase_count[fy, fx])
      luma += model.luma_phase_count[fy][fx] > 0;
    foreach (model.chroma_phase_count[fy, fx])
      chroma += model.chroma_phase_count[fy][fx] > 0;
    $display("luma phases %0d of 16, chroma phases %0d of 64, bi-predicted partitions %0d, windows outside %0d",
             luma, chroma, model.event_count[COUNT_BIPRED], model.event_count[COUNT_WINDOW_OUTSIDE]);
  endtask

  task automatic report_filter();
    $display("filter lines: luma bS1 %0d (p1/q1 %0d), bS2 strong %0d weak %0d; chroma bS1 %0d, bS2 strong %0d weak %0d",
             model.event_count[COUNT_LUMA_BS1], model.event_count[COUNT_LUMA_BS1_P1], model.event_count[COUNT_LUMA_BS2_STRONG],
             model.event_count[COUNT_LUMA_BS2_WEAK], model.event_count[COUNT_CHROMA_BS1], model.event_count[COUNT_CHROMA_BS2_STRONG],
             model.event_count[COUNT_CHROMA_BS2_WEAK]);
    $display("chroma top edges where abs(p2 - p0) decides: strong %0d, weak %0d; lines skipped %0d",
             model.event_count[COUNT_CHROMA_TOP_AP_TRUE], model.event_count[COUNT_CHROMA_TOP_AP_FALSE],
             model.event_count[COUNT_LINE_SKIPPED]);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 12);
    model = new();
    source = new();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    coef_valid = 1'b0;
    coef_data = 64'h0;
    param_valid = 1'b0;
    param_data = 32'h0;
    refreq_ready = 1'b0;
    refrd_valid = 1'b0;
    refrd_data = 128'h0;
    pix_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;

    errors = 0;
    checking = 1'b0;
    ring_checking = 1'b0;
    cycle = 0;
    last_progress = 0;
    max_cycles = 400000;
    core_edges_since_release = 0;
    ring_edges_since_release = 0;
    param_words = {};
    param_tags = {};
    param_kinds = {};
    param_taken[0].valid = 1'b0;
    param_taken[1].valid = 1'b0;
    param_words_judged = 0;
    coef_beats = {};
    pending = {};
    finished = {};
    input_picture = null;
    pictures_sent = 0;
    pictures_done = 0;
    pic_accept_forbidden = 1'b0;
    config_deblock_off = 1'b0;
    config_base = 8'h00;
    answer_beats = {};
    answer_times = {};
    answer_last = {};
    answer_resets = {};
    requests_taken = 0;
    requests_open = 0;
    core_resets = 0;
    full_resets = 0;
    answer_started = 1'b0;
    head_beats_taken = 0;
    shared_store = 1'b0;
    config_copies = 1;                   // the fresh copy that follows the first core reset
    ring_words = {};
    ring_expect = {};
    ring_expect_status = {};
    status_seen = {};
    ring_words_checked = 0;
    ring_phase = -1.0;
    ring_gap = 0;
    ring_ctrl = 16'h0001;
    ring_pix_base = 16'h0000;
    ring_scratch = 16'h0000;
    param_gap = 0;
    coef_gap = 0;
    pix_ready_rate = 100;
    refreq_ready_rate = 100;
    refrd_gap = 0;
    latency_min = 32;
    latency_max = 32;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    arbiter_keeps_answers = $test$plusargs("arbiter_keeps_answers");
    if (arbiter_keeps_answers)
      $display("the arbiter keeps its answers across core resets, against the interface");
    param_state = hash32(seed + 1);
    coef_state = hash32(seed + 2);
    pix_state = hash32(seed + 3);
    refreq_state = hash32(seed + 4);
    refrd_state = hash32(seed + 5);
    ring_state = hash32(seed + 6);
    source.seed_stimulus(seed + test_name.len());
    model.clear_counts();
    model.reference_noise = 2;

    // Both resets fall before the first clock edge, so that asynchronous
    // resets act even from a random start state. Outputs are judged once they
    // have acted.
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload":     run_workload();
      "bipred8":      run_bipred8();
      "intra":        run_intra();
      "deblock":      run_deblock();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "shared_store": run_shared_store();
      "ring":         run_ring();
      "edges":        run_edges();
      "wide":         run_wide();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may come out
    wait_cycles(200);
    if (answer_beats.size() > 0)
      fail($sformatf("%0d reference beats never taken", answer_beats.size()));
    if (ring_words.size() > 0)
      fail("ring words never sent");
    if (param_words_judged == 0)
      fail("no parameter word was judged by the acceptance rule");

    $display("test %s: %0d pictures, %0d reference requests, %0d ring words checked, %0d parameter words judged, %0d cycles, %0d errors",
             test_name, pictures_done, requests_taken, ring_words_checked, param_words_judged, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
