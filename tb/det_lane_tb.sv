`timescale 1ns/1ps

module det_lane_tb;

  localparam int CASE_DEPTH = 65536;
  localparam int MAX_PASSES = 16;
  localparam int MAX_REPORTS = 30;

  // RUN SETTINGS
  string test_name;
  string case_file;
  real period_ns;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 1000000;
  longint last_progress = 0;
  int work_gap_pct = 0;
  int soft_gap_pct = 0;
  int ready_pct = 100;
  bit long_holds = 0;
  bit fill_stalls = 0;                  // LLR stalls from each pass beat, long enough to fill the reorder buffers
  bit idle_pauses = 0;
  bit early_open = 0;                   // next pass's beats follow the last work beat at once
  bit rate_check = 0;                   // links always ready, so the rate bound applies
  int word_gap = 0;                     // longest pause after each sample and soft word

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wk_valid = 1'b0;
  logic wk_ready;
  logic [1:0] wk_type = '0;
  logic [31:0] wk_data = '0;
  logic sf_valid = 1'b0;
  logic sf_ready;
  logic [31:0] sf_data = '0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [63:0] llr_data;
  logic llr_last;
  logic idle;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  det_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .wk_valid (wk_valid),
    .wk_ready (wk_ready),
    .wk_type  (wk_type),
    .wk_data  (wk_data),
    .sf_valid (sf_valid),
    .sf_ready (sf_ready),
    .sf_data  (sf_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data (llr_data),
    .llr_last (llr_last),
    .idle     (idle),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // BENCH RANDOM SOURCE
  logic [63:0] bench_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned bench_rand();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 7;
    bench_state ^= bench_state << 17;
    return bench_state[31:0];
  endfunction

  function automatic bit chance(int pct);
    return int'(bench_rand() % 100) < pct;
  endfunction

  // CASE DATA
  logic [71:0] case_mem [0:CASE_DEPTH-1];
  int pass_count = 0;

  function automatic int field(int pass_index, int k);
    return int'(case_mem[1 + 8 * pass_index + k]);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
  end

  // whole picoseconds, so that the period is exact
  initial begin
    real high_ns;
    #0.01;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RUN STATE
  bit running = 0;
  bit restart = 0;                      // sources restart at restart_pass once rst_n is high
  int restart_pass = 0;
  bit control_taken [MAX_PASSES];
  bit pass_complete [MAX_PASSES];
  bit pass_closed [MAX_PASSES];         // complete, or cut short by a reset
  int pass_errors [MAX_PASSES];
  int rounds_open = 0;                  // round beats taken whose words have not all left
  int round_words [$];                  // LLR words owed by each open round
  int symbols_now = 1;
  bit pass_two_now = 0;
  int quiet = 0;                        // cycles with no open round

  // The lane registers rst_n, so it resets at every edge after one that sees rst_n low. A word that
  // moves from the first edge after rst_n falls to the first after it rises is discarded.
  logic rst_seen = 1'b0;                // rst_n at the edge before
  logic reset_edge = 1'b0;              // the lane reset at the edge before

  // WORK LINK
  int work_pass = 0;
  int work_beat = 0;
  bit work_hold = 0;
  int work_pause = 0;
  bit fill_request = 0;
  int fill_unit = 0;                    // the pass's hold after each unit, if it has one

  int sample_beats = 0;

  task automatic work_taken();
    logic [71:0] beat = case_mem[field(work_pass, 0) + work_beat];
    if (beat[33:32] == 2'd3) begin
      sample_beats++;
      if (word_gap > 0 && sample_beats % 4 == 0)
        work_pause = int'(bench_rand() % (word_gap + 1));
    end
    if (!restart && beat[33:32] == 2'd0) begin
      if (beat[31:28] == 4'd0) begin
        control_taken[work_pass] = 1;
        fill_unit = field(work_pass, 7);
        fill_request = fill_stalls || fill_unit > 0;
      end
      if (beat[31:28] == 4'd3 && idle_pauses)
        work_pause = 100;
    end
    if (work_beat == field(work_pass, 1) - 1) begin
      work_pass++;
      work_beat = 0;
    end else
      work_beat++;
  endtask

  always @(posedge clk) begin
    if (wk_valid && wk_ready === 1'b1 && rst_n && rst_seen) begin
      work_taken();
      work_hold = 0;
      last_progress = cycle;
      if (work_gap_pct > 0 && chance(work_gap_pct))
        work_pause = long_holds && chance(1) ? 600 : 1 + int'(bench_rand() % 4);
    end
    if (restart && rst_n) begin
      restart = 0;
      work_pass = restart_pass;
      work_beat = 0;
      work_hold = 0;
      work_pause = 0;
    end
    if (!work_hold) begin
      if (work_pause > 0) begin
        work_pause--;
        wk_valid <= 1'b0;
      // the top opens a pass only after every LLR of the one before has left, but a lane must also hold
      // early control beats on its link until it holds no work
      end else if (running && work_pass < pass_count
                   && (work_pass == 0 || pass_closed[work_pass - 1] || work_beat > 0 || early_open)) begin
        logic [71:0] beat;
        beat = case_mem[field(work_pass, 0) + work_beat];
        wk_type <= beat[33:32];
        wk_data <= beat[31:0];
        wk_valid <= 1'b1;
        work_hold = 1;
      end else
        wk_valid <= 1'b0;
    end
  end

  // SOFT-SYMBOL LINK
  int soft_pass = 0;
  int soft_beat = 0;
  bit soft_hold = 0;
  int soft_pause = 0;
  bit soft_restart = 0;
  int soft_beats_taken = 0;

  function automatic int next_soft(int pass_index);
    int k = pass_index;
    while (k < pass_count && field(k, 3) == 0)
      k++;
    return k;
  endfunction

  always @(posedge clk) begin
    if (sf_valid && sf_ready === 1'b1 && rst_n && rst_seen) begin
      soft_hold = 0;
      last_progress = cycle;
      if (soft_beat == field(soft_pass, 3) - 1) begin
        soft_pass = next_soft(soft_pass + 1);
        soft_beat = 0;
      end else
        soft_beat++;
      if (soft_gap_pct > 0 && chance(soft_gap_pct))
        soft_pause = long_holds && chance(1) ? 600 : 1 + int'(bench_rand() % 4);
      soft_beats_taken++;
      if (word_gap > 0 && soft_beats_taken % 4 == 0)
        soft_pause = int'(bench_rand() % (word_gap + 1));
    end
    if (soft_restart && rst_n) begin
      soft_restart = 0;
      soft_pass = next_soft(restart_pass);
      soft_beat = 0;
      soft_hold = 0;
      soft_pause = 0;
    end
    if (!soft_hold) begin
      if (soft_pause > 0) begin
        soft_pause--;
        sf_valid <= 1'b0;
      end else if (running && soft_pass < pass_count && control_taken[soft_pass] && !soft_restart) begin
        sf_data <= case_mem[field(soft_pass, 2) + soft_beat][31:0];
        sf_valid <= 1'b1;
        soft_hold = 1;
      end else
        sf_valid <= 1'b0;
    end
  end

  // LLR LINK CHECK
  // The link's ready leads by one cycle: a word moves at an edge at which llr_valid is high if
  // llr_ready was high at the edge before. A word offered and not moved must be offered again,
  // unchanged, at the next edge, and llr_valid is low at the edge after a last word has moved.
  int check_pass = 0;
  int check_word = 0;
  int hold_left = 0;
  longint words_checked = 0;
  logic ready_before = 1'b0;            // llr_ready at the edge before
  bit word_waiting = 0;                 // a word was offered at the edge before and did not move
  logic [64:0] waiting_word;
  bit last_moved = 0;                   // a last word moved at the edge before
  int waited = 0;                       // edges that the waiting word has been held
  int longest_wait = 0;

  function automatic void take_word(logic [63:0] word, logic last);
    logic [71:0] expected = case_mem[field(check_pass, 4) + check_word];
    if (word !== expected[63:0] || last !== expected[64]) begin
      pass_errors[check_pass]++;
      fail($sformatf("pass %0d word %0d: LLR %016h last %b, expected %016h last %b",
                     check_pass, check_word, word, last, expected[63:0], expected[64]));
    end
    words_checked++;
    if (round_words.size() > 0) begin
      round_words[0]--;
      if (round_words[0] <= 0) begin
        void'(round_words.pop_front());
        rounds_open--;
      end
    end else
      fail("LLR word with no round open");
    if (check_word == field(check_pass, 5) - 1) begin
      pass_complete[check_pass] = 1;
      pass_closed[check_pass] = 1;
      check_pass++;
      check_word = 0;
    end else
      check_word++;
  endfunction

  // RATE CHECK
  // The bound holds over a round of two full units, timed from the first sample beat of its second
  // tone to its last sample beat, so that the lane's sample queue is full at both ends.
  localparam int PASS_ONE_LIMIT = 20;   // cycles per RE at S = 14
  localparam int PASS_TWO_LIMIT = 72;

  typedef struct {
    int  symbols;
    bit  pass_two;
    int  tones;
  } rate_round_t;

  rate_round_t rate_rounds [$];         // rounds taken whose samples have not all been taken
  int rate_beats = 0;
  longint rate_start = 0;
  int rate_measured [2] = '{0, 0};      // rounds held to the bound, by pass

  function automatic void rate_open(int tones_a, int tones_b);
    rate_round_t entry;
    entry.symbols = symbols_now;
    entry.pass_two = pass_two_now;
    entry.tones = tones_a + tones_b;
    rate_rounds.push_back(entry);
  endfunction

  function automatic void rate_sample();
    rate_round_t entry;
    int limit;
    real per_re;
    if (rate_rounds.size() == 0) begin
      fail("sample beat taken with no round open");
      return;
    end
    entry = rate_rounds[0];
    if (rate_beats == 4 * entry.symbols)
      rate_start = cycle;
    rate_beats++;
    if (rate_beats < 4 * entry.symbols * entry.tones)
      return;
    if (rate_check && entry.tones == 32 && (entry.pass_two || entry.symbols == 14)) begin
      limit = entry.pass_two ? PASS_TWO_LIMIT : PASS_ONE_LIMIT;
      per_re = real'(cycle - rate_start) / real'(31 * entry.symbols);
      $display("rate: pass %0d at S = %0d, %0.1f cycles per RE over a full round, limit %0d",
               entry.pass_two ? 2 : 1, entry.symbols, per_re, limit);
      if (per_re > real'(limit))
        fail($sformatf("lane too slow: %0.1f cycles per RE in pass %0d with every link ready, above the limit of %0d",
                       per_re, entry.pass_two ? 2 : 1, limit));
      rate_measured[int'(entry.pass_two)]++;
    end
    void'(rate_rounds.pop_front());
    rate_beats = 0;
  endfunction

  // one block tracks open rounds and checks idle, so that the order of events in a cycle is fixed
  bit [1:0] open_history = '0;          // a round open after each of the last two edges

  always @(posedge clk) begin
    rst_seen <= rst_n;
    reset_edge <= !rst_seen;
    if (running && rst_n && rst_seen) begin
      if (open_history == 2'b11 && idle !== 1'b0)
        fail("idle high with a round open");
      if (quiet >= 16 && idle !== 1'b1)
        fail("idle low sixteen cycles after the last word left");
    end
    // a lane in reset holds no work, so idle is high after every edge at which it resets
    if (running && reset_edge && idle !== 1'b1)
      fail("idle low after an edge in reset");
    if (running && rst_n && rst_seen && wk_valid && wk_ready === 1'b1 && wk_type == 2'd0) begin
      if (wk_data[31:28] == 4'd0) begin
        symbols_now = int'(wk_data[3:0]);
        pass_two_now = wk_data[4];
      end
      if (wk_data[31:28] == 4'd3) begin
        round_words.push_back(2 * symbols_now * (int'(wk_data[4:0]) + int'(wk_data[9:5])));
        rounds_open++;
        rate_open(int'(wk_data[4:0]), int'(wk_data[9:5]));
      end
    end
    if (running && rst_n && rst_seen && wk_valid && wk_ready === 1'b1 && wk_type == 2'd3)
      rate_sample();
    if (running && rst_n && rst_seen) begin
      if ($isunknown({wk_ready, sf_ready, llr_valid, idle}))
        fail("unknown value on a control output");
      if (word_waiting && (llr_valid !== 1'b1 || {llr_last, llr_data} !== waiting_word))
        fail($sformatf("LLR word %016h last %b went without llr_ready at the edge before (now valid %b, %016h last %b)",
                       waiting_word[63:0], waiting_word[64], llr_valid, llr_data, llr_last));
      if (last_moved && llr_valid !== 1'b0)
        fail("llr_valid high at the edge after a last word moved");
      last_moved = 0;
      word_waiting = 0;
      if (llr_valid === 1'b1 && ready_before !== 1'b1) begin
        word_waiting = 1;
        waiting_word = {llr_last, llr_data};
        waited++;
        longest_wait = waited > longest_wait ? waited : longest_wait;
      end else
        waited = 0;
      if (llr_valid === 1'b1 && ready_before === 1'b1) begin
        last_progress = cycle;
        last_moved = llr_last === 1'b1;
        if (check_pass >= pass_count)
          fail($sformatf("LLR word %016h with none expected", llr_data));
        else begin
          // a pass may hold the link after each unit for H to 1.5 H cycles, as the merge does while it
          // drains other lanes
          if (llr_last === 1'b1 && field(check_pass, 7) > 0)
            hold_left = field(check_pass, 7) + int'(bench_rand() % (field(check_pass, 7) / 2 + 1));
          take_word(llr_data, llr_last);
        end
      end
    end
    // a reset may clear a waiting word
    if (!rst_n || !rst_seen) begin
      word_waiting = 0;
      last_moved = 0;
      waited = 0;
    end
    ready_before = llr_ready;
    if (!rst_n) begin
      round_words.delete();
      rounds_open = 0;
      rate_rounds.delete();
      rate_beats = 0;
    end
    open_history = {open_history[0], rounds_open > 0};
    quiet = rounds_open > 0 || !rst_n ? 0 : quiet + 1;
    // from the third edge after rst_n falls to the second after it rises, nothing may move
    if (running && reset_edge)
      if (wk_ready !== 1'b0 || sf_ready !== 1'b0 || llr_valid !== 1'b0)
        fail("a link is ready or valid in reset");
    if (hold_left > 0) begin
      hold_left--;
      llr_ready <= 1'b0;
    end else if (fill_request) begin
      // both reorder halves fill, the solver's result waits, and the stall ends at a random phase
      fill_request = 0;
      hold_left = fill_unit > 0 ? 2 * fill_unit + int'(bench_rand() % (fill_unit / 2 + 1))
                                : 9000 + int'(bench_rand() % 600);
      llr_ready <= 1'b0;
    end else if (long_holds && chance(1) && chance(3)) begin
      hold_left = 1000;
      llr_ready <= 1'b0;
    end else
      llr_ready <= running && chance(ready_pct);
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (running && cycle - last_progress > 100000) begin
      fail($sformatf("watchdog: no transfer on any link since cycle %0d", last_progress));
      $display("state: work pass %0d beat %0d, soft pass %0d beat %0d, LLR pass %0d word %0d, wk %b/%b sf %b/%b llr %b/%b idle %b",
               work_pass, work_beat, soft_pass, soft_beat, check_pass, check_word, wk_valid, wk_ready, sf_valid, sf_ready,
               llr_valid, llr_ready, idle);
      finish_run();
    end
  end

  // SCENARIO HELPERS
  // pins move 50 ps after an edge, so that no flop samples them on it
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  task automatic wait_all();
    longint start = cycle;
    while (check_pass < pass_count) begin
      @(posedge clk);
      if (cycle - start > cycle_limit) begin
        fail("passes not complete");
        finish_run();
      end
    end
    #0.05;
  endtask

  // reset plan of a pass: LLR words or work beats taken before rst_n falls, and its length
  task automatic run_resets();
    for (int k = 0; k < pass_count; k++) begin
      int plan = field(k, 6);
      int words = plan & 'hFFFF;
      int beats = (plan >> 16) & 'hFFF;
      int hold = (plan >> 28) & 'hF;
      if (plan != 0) begin
        while (!(pass_complete[k] || (check_pass == k && check_word >= words && work_pass == k && work_beat >= beats)))
          @(posedge clk);
        #0.05;
        if (pass_complete[k])
          fail($sformatf("pass %0d complete before its reset", k));
        rst_n = 1'b0;
        pass_closed[k] = 1;
        restart_pass = k + 1;
        restart = 1;
        soft_restart = 1;
        wait_clk(1 + hold);
        check_pass = k + 1;
        check_word = 0;
        for (int n = k + 1; n < MAX_PASSES; n++)
          control_taken[n] = 0;
        rst_n = 1'b1;
        $display("reset in pass %0d after %0d LLR words, cycle %0d", k, words, cycle);
      end
    end
    wait_all();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "passes";
    case_file = {"tests/cases/lane_", test_name, ".hex"};
    for (int k = 0; k < CASE_DEPTH; k++)
      case_mem[k] = '0;
    $readmemh(case_file, case_mem);
    pass_count = int'(case_mem[0]);
    if (pass_count == 0 || pass_count > MAX_PASSES) begin
      $display("ERROR cannot read %s", case_file);
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 0; k < MAX_PASSES; k++) begin
      control_taken[k] = 0;
      pass_complete[k] = 0;
      pass_closed[k] = 0;
      pass_errors[k] = 0;
    end

    case (test_name)
      "backpressure": begin
        work_gap_pct = 25;
        soft_gap_pct = 30;
        ready_pct = 50;
        long_holds = 1;
        fill_stalls = 1;
      end
      "idle": begin
        idle_pauses = 1;
        ready_pct = 70;
        long_holds = 1;
      end
      "passes": begin
        early_open = 1;
        rate_check = 1;
      end
      "partial", "reset", "channel_ahead": rate_check = 1;
      "arithmetic", "stops": ;
      "trickle": word_gap = 150;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    soft_pass = next_soft(0);
    rst_n = 1'b0;
    wait_clk(10);
    running = 1;
    wait_clk(5);
    rst_n = 1'b1;
    last_progress = cycle;

    if (test_name == "reset")
      run_resets();
    else
      wait_all();

    wait_clk(100);
    if (llr_valid !== 1'b0)
      fail("llr_valid high after the last expected word");
    if (idle !== 1'b1)
      fail("idle low at the end");
    // the rounds of full units that this run holds to the rate bound
    if (test_name == "passes" && (rate_measured[0] == 0 || rate_measured[1] == 0))
      fail("rate not measured: no full round at S = 14 in pass one, or none in pass two");
    // the held stalls of these runs must have kept a word waiting on the link
    if ((test_name == "backpressure" || test_name == "stops") && longest_wait < 1000)
      fail($sformatf("no LLR word held for 1,000 edges (longest %0d)", longest_wait));
    $display("longest wait of an LLR word on llr_ready: %0d edges", longest_wait);
    for (int k = 0; k < pass_count; k++)
      if (pass_errors[k] > 0)
        $display("pass %0d: %0d of %0d words differ", k, pass_errors[k], field(k, 5));
    $display("%s: %0d passes, %0d LLR words checked, %0d cycles", test_name, pass_count, words_checked, cycle);
    finish_run();
  end

endmodule
