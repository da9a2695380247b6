`timescale 1ns/1ps

module det_top_tb;

  localparam int CASE_DEPTH = 131072;
  localparam int MAX_ITEMS = 64;
  localparam int MAX_REPORTS = 30;

  localparam int ITEM_PASS = 0;
  localparam int ITEM_CONFIG_ONLY = 1;
  localparam int ITEM_STRAY = 2;

  // RUN SETTINGS
  string test_name;
  string case_file;
  real period_ns;
  real period_fe_ns;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 1000000;
  longint last_progress = 0;

  int smp_gap_pct = 0;
  int chan_gap_pct = 0;
  int apr_gap_pct = 0;
  int ready_pct = 100;
  bit long_holds = 0;
  bit ahead_whole = 0;
  bit ahead_stall = 0;
  bit slow_ack = 0;                     // decoder acknowledges restarts after up to 40 cycles

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fe_n = 1'b0;

  logic fe_chan_valid = 1'b0;
  logic fe_chan_ready;
  logic [255:0] fe_chan_data = '0;
  logic fe_smp_valid = 1'b0;
  logic fe_smp_ready;
  logic [127:0] fe_smp_data = '0;
  logic fe_smp_cfg = 1'b0;
  logic dec_apriori_valid = 1'b0;
  logic dec_apriori_ready;
  logic [63:0] dec_apriori_data = '0;
  logic dec_llr_valid;
  logic dec_llr_ready = 1'b0;
  logic [63:0] dec_llr_data;
  logic dec_llr_last;
  logic dec_restart;
  logic dec_restart_ack = 1'b0;
  logic pwr_south_req = 1'b0;
  logic pwr_south_iso = 1'b0;
  logic pwr_south_rst_n = 1'b1;
  logic pwr_south_idle;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  det_top dut (
    .clk               (clk),
    .clk_fe            (clk_fe),
    .rst_n             (rst_n),
    .rst_fe_n          (rst_fe_n),
    .fe_chan_valid     (fe_chan_valid),
    .fe_chan_ready     (fe_chan_ready),
    .fe_chan_data      (fe_chan_data),
    .fe_smp_valid      (fe_smp_valid),
    .fe_smp_ready      (fe_smp_ready),
    .fe_smp_data       (fe_smp_data),
    .fe_smp_cfg        (fe_smp_cfg),
    .dec_apriori_valid (dec_apriori_valid),
    .dec_apriori_ready (dec_apriori_ready),
    .dec_apriori_data  (dec_apriori_data),
    .dec_llr_valid     (dec_llr_valid),
    .dec_llr_ready     (dec_llr_ready),
    .dec_llr_data      (dec_llr_data),
    .dec_llr_last      (dec_llr_last),
    .dec_restart       (dec_restart),
    .dec_restart_ack   (dec_restart_ack),
    .pwr_south_req     (pwr_south_req),
    .pwr_south_iso     (pwr_south_iso),
    .pwr_south_rst_n   (pwr_south_rst_n),
    .pwr_south_idle    (pwr_south_idle),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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
  logic [63:0] bench_state = 64'h2545F4914F6CDD1D;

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
  logic [63:0] case_mem [0:CASE_DEPTH-1];
  int item_count = 0;

  function automatic logic [63:0] field(int item, int k);
    return case_mem[1 + 16 * item + k];
  endfunction

  function automatic int item_kind(int item);
    return int'(field(item, 0));
  endfunction

  function automatic logic [63:0] item_config(int item);
    return field(item, 1);
  endfunction

  function automatic int item_tones(int item);
    logic [63:0] word = field(item, 1);
    return int'(word[11:0]);
  endfunction

  function automatic int item_symbols(int item);
    logic [63:0] word = field(item, 1);
    return int'(word[15:12]);
  endfunction

  function automatic bit item_second(int item);
    logic [63:0] word = field(item, 1);
    return word[16];
  endfunction

  function automatic int item_mod(int item, int group);
    logic [63:0] word = field(item, 1);
    return group == 0 ? int'(word[19:18]) : int'(word[21:20]);
  endfunction

  function automatic int item_lanes(int item);
    return int'(field(item, 8));
  endfunction

  function automatic int item_words(int item);
    return int'(field(item, 9));
  endfunction

  function automatic int next_pass(int item);
    int k = item;
    while (k < item_count && item_kind(k) != ITEM_PASS)
      k++;
    return k;
  endfunction

  function automatic int next_second(int item);
    int k = next_pass(item);
    while (k < item_count && !item_second(k))
      k = next_pass(k + 1);
    return k;
  endfunction

  // STIMULUS
  // Every word is a pure function of its pass and RE, mirrored exactly by the reference model.
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] draw(logic [63:0] seed, int kind, int tone, int index, int sub);
    logic [63:0] key = seed;
    key = key * 64'd16 + 64'(kind);
    key = key * 64'd4096 + 64'(tone);
    key = key * 64'd16 + 64'(index);
    key = key * 64'd64 + 64'(sub);
    return mix64(key);
  endfunction

  function automatic longint gauss(logic [63:0] word);
    longint total = 0;
    for (int k = 0; k < 4; k++)
      total += longint'({48'd0, word[16 * k +: 16]});
    return total - 2 * 65535;
  endfunction

  function automatic longint scaled(longint value, longint amp);
    return (value * amp) >>> 24;
  endfunction

  function automatic longint clip(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint channel_code(int item, int tone, int trp, int sub);
    longint amp = longint'(field(item, 3 + trp));
    return clip(scaled(gauss(draw(field(item, 2), 1, tone, trp, sub)), amp), -32768, 32767);
  endfunction

  // An item whose field 15 is set reads its channel and sample words from the case file at that
  // offset instead: eight words for each tone (TRP 0, then TRP 1), then two for each RE.
  function automatic logic [255:0] chan_word(int item, int tone, int trp);
    logic [255:0] word;
    int base = int'(field(item, 15));
    if (base != 0) begin
      for (int n = 0; n < 4; n++)
        word[64 * n +: 64] = case_mem[base + 8 * tone + 4 * trp + n];
      return word;
    end
    for (int k = 0; k < 16; k++)
      word[16 * k +: 16] = 16'(channel_code(item, tone, trp, k));
    return word;
  endfunction

  // TS 38.211 section 5.1 levels; bits of one axis, first bit first
  function automatic longint level(logic [7:0] bits, int mod, int axis);
    longint s0 = 1 - 2 * longint'({63'd0, bits[axis]});
    longint s1 = 1 - 2 * longint'({63'd0, bits[2 + axis]});
    longint s2 = 1 - 2 * longint'({63'd0, bits[4 + axis]});
    longint s3 = 1 - 2 * longint'({63'd0, bits[6 + axis]});
    case (mod)
      0: return s0;
      1: return s0 * (2 - s1);
      2: return s0 * (4 - s1 * (2 - s2));
      default: return s0 * (8 - s1 * (4 - s2 * (2 - s3)));
    endcase
  endfunction

  function automatic longint symbol_scale(int mod);
    case (mod)
      0: return 741455;
      1: return 331589;
      2: return 161799;
      default: return 80422;
    endcase
  endfunction

  function automatic logic [127:0] smp_word(int item, int tone, int symbol);
    logic [63:0] seed = field(item, 2);
    logic [63:0] bits = draw(seed, 3, tone, symbol, 0);
    longint amp_noise = longint'(field(item, 5));
    longint h [2][16];
    longint x [2][2][2];
    logic [127:0] word;
    int base = int'(field(item, 15));
    if (base != 0) begin
      int entry = base + 8 * item_tones(item) + 2 * (tone * item_symbols(item) + symbol);
      word = {case_mem[entry + 1], case_mem[entry]};
      return word;
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 16; k++)
        h[g][k] = channel_code(item, tone, g, k);
      for (int l = 0; l < 2; l++) begin
        logic [7:0] layer_bits = bits[16 * g + 8 * l +: 8];
        int mod = item_mod(item, g);
        x[g][l][0] = level(layer_bits, mod, 0) * symbol_scale(mod);
        x[g][l][1] = level(layer_bits, mod, 1) * symbol_scale(mod);
      end
    end
    for (int a = 0; a < 4; a++) begin
      longint acc_i = 0;
      longint acc_q = 0;
      longint noise_i;
      longint noise_q;
      for (int g = 0; g < 2; g++)
        for (int l = 0; l < 2; l++) begin
          int k = 2 * a + l;
          acc_i += h[g][2 * k] * x[g][l][0] - h[g][2 * k + 1] * x[g][l][1];
          acc_q += h[g][2 * k] * x[g][l][1] + h[g][2 * k + 1] * x[g][l][0];
        end
      noise_i = scaled(gauss(draw(seed, 2, tone, symbol, 2 * a)), amp_noise);
      noise_q = scaled(gauss(draw(seed, 2, tone, symbol, 2 * a + 1)), amp_noise);
      word[32 * a +: 16] = 16'(clip(((acc_i + (64'sd1 <<< 19)) >>> 20) + noise_i, -32768, 32767));
      word[32 * a + 16 +: 16] = 16'(clip(((acc_q + (64'sd1 <<< 19)) >>> 20) + noise_q, -32768, 32767));
    end
    return word;
  endfunction

  function automatic logic [63:0] apr_word(int item, int tone, int symbol, int group);
    logic [63:0] seed = field(item, 2);
    logic [63:0] bits = draw(seed, 3, tone, symbol, 0) >> (16 * group);
    logic [63:0] fill = draw(seed, 5, tone, symbol, group);
    longint mu = longint'(field(item, 6));
    longint amp_mu = longint'(field(item, 7));
    int used = 2 * (item_mod(item, group) + 1);
    logic [63:0] word;
    for (int l = 0; l < 2; l++)
      for (int j = 0; j < 8; j++) begin
        int position = 8 * l + j;
        if (j < used) begin
          longint sign = 1 - 2 * longint'({63'd0, bits[position]});
          longint noise = scaled(gauss(draw(seed, 4, tone, symbol, 16 * group + position)), amp_mu);
          word[4 * position +: 4] = 4'(clip(mu * sign + noise, -8, 7));
        end else
          word[4 * position +: 4] = fill[4 * position +: 4];
      end
    return word;
  endfunction

  // ORDERS
  function automatic int chunk_tones(int tones, int chunk);
    int left = tones - 16 * chunk;
    if (left <= 0)
      return 0;
    return left < 16 ? left : 16;
  endfunction

  // detector order, each entry tone * 16 + symbol
  typedef int order_t[$];

  function automatic order_t detector_order(int tones, int symbols, int lanes);
    order_t order;
    int rounds = (tones + 32 * lanes - 1) / (32 * lanes);
    for (int r = 0; r < rounds; r++)
      for (int index = 0; index < 32 * symbols; index++)
        for (int lane = 0; lane < lanes; lane++) begin
          int unit = index / (16 * symbols);
          int offset = index % (16 * symbols);
          int t = offset / symbols;
          int chunk = 2 * lanes * r + unit * lanes + lane;
          if (t < chunk_tones(tones, chunk))
            order.push_back((16 * chunk + t) * 16 + offset % symbols);
        end
    return order;
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_fe_ns = $floor(period_ns * 1017000.0 / 943.0 + 0.5) / 1000.0;
  end

  // whole picoseconds, so that the periods are exact
  initial begin
    real high_ns;
    #0.01;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    real high_ns;
    #0.317;
    high_ns = $floor(period_fe_ns * 500.0) / 1000.0;
    forever begin
      #(period_fe_ns - high_ns) clk_fe = 1'b1;
      #(high_ns) clk_fe = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RUN STATE
  bit running = 0;                      // drivers enabled
  int restart_item = 0;                 // where the sources start after a reset
  bit smp_restart = 0;
  bit chan_restart = 0;
  bit apr_restart = 0;
  int smp_limit = MAX_ITEMS;            // highest item the sample source may open
  bit cfg_accepted [MAX_ITEMS];
  longint cfg_cycle [MAX_ITEMS];
  bit chan_complete [MAX_ITEMS];
  bit llr_complete [MAX_ITEMS];
  bit aborted [MAX_ITEMS];              // cut short by a reset
  int item_errors [MAX_ITEMS];          // LLR words, or chunks when signed, that differ
  longint llr_last_cycle [MAX_ITEMS];
  int chan_stall = 0;

  // FRONT END: SAMPLES AND CONFIGURATION
  int smp_item = 0;
  int smp_word_index = 0;
  order_t smp_order;
  bit smp_hold = 0;
  int smp_pause = 0;

  function automatic bit smp_may_send(int item, int word_index);
    if (!running || item >= item_count || item > smp_limit)
      return 0;
    if (word_index == 0 && item_kind(item) == ITEM_STRAY)
      for (int k = 0; k < item; k++)
        if (item_kind(k) == ITEM_PASS && !llr_complete[k])
          return 0;
    if (word_index > 0 && item_kind(item) == ITEM_PASS) begin
      if (ahead_whole && !chan_complete[item])
        return 0;
      // samples start once the lanes have taken a round of this pass's channel and then stopped
      if (ahead_stall && !chan_complete[item]
          && !(chan_item == item && chan_word_index >= 64 * item_lanes(item) && chan_stall >= 300))
        return 0;
    end
    return 1;
  endfunction

  task automatic smp_advance();
    int kind = item_kind(smp_item);
    int last;
    if (kind == ITEM_STRAY)
      last = item_words(smp_item) - 1;
    else if (kind == ITEM_CONFIG_ONLY)
      last = 0;
    else
      last = item_tones(smp_item) * item_symbols(smp_item);
    if (!smp_restart && smp_word_index == 0 && kind != ITEM_STRAY) begin
      cfg_accepted[smp_item] = 1;
      cfg_cycle[smp_item] = cycle;
    end
    if (smp_word_index == 1 && (ahead_whole || ahead_stall))
      $display("item %0d: first sample taken with %0d of %0d channel words taken", smp_item,
               chan_complete[smp_item] ? 2 * item_tones(smp_item) : (chan_item == smp_item ? chan_word_index : 0),
               2 * item_tones(smp_item));
    if (smp_word_index == last) begin
      smp_item++;
      smp_word_index = 0;
    end else
      smp_word_index++;
  endtask

  task automatic smp_present();
    int kind = item_kind(smp_item);
    logic [127:0] word;
    if (kind == ITEM_STRAY) begin
      word = smp_word(smp_item, smp_word_index % 16, 0);
      fe_smp_cfg <= 1'b0;
      fe_smp_data <= word;
    end else if (smp_word_index == 0) begin
      fe_smp_cfg <= 1'b1;
      fe_smp_data <= {64'd0, item_config(smp_item)};
      if (kind == ITEM_PASS)
        smp_order = detector_order(item_tones(smp_item), item_symbols(smp_item), item_lanes(smp_item));
    end else begin
      int entry = smp_order[smp_word_index - 1];
      word = smp_word(smp_item, entry / 16, entry % 16);
      fe_smp_cfg <= 1'b0;
      fe_smp_data <= word;
    end
    fe_smp_valid <= 1'b1;
    smp_hold = 1;
  endtask

  always @(posedge clk_fe) begin
    if (fe_smp_valid && fe_smp_ready) begin
      smp_advance();
      smp_hold = 0;
      last_progress = cycle;
      if (smp_gap_pct > 0 && chance(smp_gap_pct))
        smp_pause = long_holds && chance(1) ? 400 : 1 + int'(bench_rand() % 4);
    end
    if (smp_restart && rst_n && rst_fe_n) begin
      smp_restart = 0;
      smp_item = restart_item;
      smp_word_index = 0;
      smp_hold = 0;
      smp_pause = 0;
    end
    if (!smp_hold) begin
      if (smp_pause > 0) begin
        smp_pause--;
        fe_smp_valid <= 1'b0;
      end else if (smp_may_send(smp_item, smp_word_index))
        smp_present();
      else
        fe_smp_valid <= 1'b0;
    end
  end

  // FRONT END: CHANNEL
  int chan_item = 0;
  int chan_word_index = 0;
  bit chan_hold = 0;
  int chan_pause = 0;

  always @(posedge clk_fe) begin
    if (fe_chan_valid && !fe_chan_ready)
      chan_stall++;
    else
      chan_stall = 0;
    if (fe_chan_valid && fe_chan_ready) begin
      chan_hold = 0;
      last_progress = cycle;
      if (chan_word_index == 2 * item_tones(chan_item) - 1) begin
        if (!chan_restart)
          chan_complete[chan_item] = 1;
        chan_item = next_pass(chan_item + 1);
        chan_word_index = 0;
      end else
        chan_word_index++;
      if (chan_gap_pct > 0 && chance(chan_gap_pct))
        chan_pause = long_holds && chance(1) ? 400 : 1 + int'(bench_rand() % 4);
    end
    if (chan_restart && rst_n && rst_fe_n) begin
      chan_restart = 0;
      chan_item = next_pass(restart_item);
      chan_word_index = 0;
      chan_hold = 0;
      chan_pause = 0;
    end
    if (!chan_hold) begin
      if (chan_pause > 0) begin
        chan_pause--;
        fe_chan_valid <= 1'b0;
      end else if (running && chan_item < item_count) begin
        logic [255:0] word;
        word = chan_word(chan_item, chan_word_index / 2, chan_word_index % 2);
        fe_chan_data <= word;
        fe_chan_valid <= 1'b1;
        chan_hold = 1;
      end else
        fe_chan_valid <= 1'b0;
    end
  end

  // DECODER: A-PRIORI LLRS
  int apr_item = 0;
  int apr_word_index = 0;
  order_t apr_order;
  bit apr_hold = 0;
  int apr_pause = 0;
  int chk_item = 0;

  always @(posedge clk) begin
    if (dec_apriori_valid && dec_apriori_ready) begin
      apr_hold = 0;
      last_progress = cycle;
      if (apr_word_index == item_words(apr_item) - 1) begin
        apr_item = next_second(apr_item + 1);
        apr_word_index = 0;
      end else
        apr_word_index++;
      if (apr_gap_pct > 0 && chance(apr_gap_pct))
        apr_pause = long_holds && chance(1) ? 400 : 1 + int'(bench_rand() % 4);
    end
    // the decoder drops its word while the restart handshake runs
    if (dec_restart === 1'b1 || dec_restart_ack) begin
      apr_hold = 0;
      if (apr_restart) begin
        apr_restart = 0;
        apr_item = next_second(restart_item);
        apr_word_index = 0;
        apr_pause = 0;
      end
    end
    if (!apr_hold) begin
      if (apr_pause > 0) begin
        apr_pause--;
        dec_apriori_valid <= 1'b0;
      end else if (running && apr_item < item_count && cfg_accepted[apr_item] && chk_item >= apr_item
                   && dec_restart === 1'b0 && !dec_restart_ack) begin
        int entry;
        logic [63:0] word;
        if (apr_word_index == 0)
          apr_order = detector_order(item_tones(apr_item), item_symbols(apr_item), item_lanes(apr_item));
        entry = apr_order[apr_word_index / 2];
        word = apr_word(apr_item, entry / 16, entry % 16, apr_word_index % 2);
        dec_apriori_data <= word;
        dec_apriori_valid <= 1'b1;
        apr_hold = 1;
      end else
        dec_apriori_valid <= 1'b0;
    end
  end

  // DECODER: LLR CHECK
  int chk_word_index = 0;
  int chk_chunk = 0;
  int chk_chunk_word = 0;
  logic [63:0] chk_signature = '0;
  longint llr_words_total = 0;
  int hold_left = 0;
  logic restart_seen = 1'b0;

  function automatic void check_word(logic [63:0] word, logic last);
    int item = chk_item;
    int tones = item_tones(item);
    int chunk_words = 2 * item_symbols(item) * chunk_tones(tones, chk_chunk);
    bit expect_last = chk_chunk_word == chunk_words - 1;
    if (field(item, 10) == 0) begin
      logic [63:0] expected = case_mem[int'(field(item, 11)) + chk_word_index];
      if (word !== expected) begin
        item_errors[item]++;
        fail($sformatf("item %0d word %0d (chunk %0d): LLR %016h, expected %016h",
                       item, chk_word_index, chk_chunk, word, expected));
      end
    end else begin
      chk_signature = mix64(chk_signature ^ word);
      if (expect_last && chk_signature !== case_mem[int'(field(item, 11)) + chk_chunk]) begin
        item_errors[item]++;
        fail($sformatf("item %0d chunk %0d: LLR signature %016h, expected %016h",
                       item, chk_chunk, chk_signature, case_mem[int'(field(item, 11)) + chk_chunk]));
      end
    end
    if (last !== expect_last)
      fail($sformatf("item %0d word %0d (chunk %0d): dec_llr_last %b, expected %b",
                     item, chk_word_index, chk_chunk, last, expect_last));
    chk_word_index++;
    if (expect_last) begin
      chk_chunk++;
      chk_chunk_word = 0;
      chk_signature = '0;
    end else
      chk_chunk_word++;
    if (chk_word_index == item_words(item)) begin
      llr_complete[item] = 1;
      llr_last_cycle[item] = cycle;
      chk_item = next_pass(item + 1);
      chk_word_index = 0;
      chk_chunk = 0;
      chk_chunk_word = 0;
    end
  endfunction

  always @(posedge clk) begin
    restart_seen <= dec_restart;
    if (running) begin
      if ($isunknown({dec_llr_valid, dec_restart, fe_smp_ready, fe_chan_ready, dec_apriori_ready, pwr_south_idle}))
        fail("unknown value on a control output");
      if (dec_llr_valid === 1'b1 && (dec_restart === 1'b1 || dec_restart_ack))
        fail("dec_llr_valid high during the restart handshake");
      if (dec_apriori_ready === 1'b1 && (dec_restart === 1'b1 || dec_restart_ack))
        fail("dec_apriori_ready high during the restart handshake");
      if (dec_restart === 1'b1 && restart_seen !== 1'b1) begin
        chk_item = next_pass(restart_item);
        chk_word_index = 0;
        chk_chunk = 0;
        chk_chunk_word = 0;
        chk_signature = '0;
      end
      if (dec_llr_valid === 1'b1 && dec_llr_ready) begin
        last_progress = cycle;
        llr_words_total++;
        if (chk_item >= item_count)
          fail($sformatf("LLR word %016h with none expected", dec_llr_data));
        else
          check_word(dec_llr_data, dec_llr_last);
      end
    end
    if (hold_left > 0) begin
      hold_left--;
      dec_llr_ready <= 1'b0;
    end else if (long_holds && chance(1) && chance(2)) begin
      hold_left = 1000;
      dec_llr_ready <= 1'b0;
    end else
      dec_llr_ready <= running && chance(ready_pct);
  end

  // DECODER: RESTART HANDSHAKE
  int ack_delay = 0;

  always @(posedge clk) begin
    if (dec_restart === 1'b1 && !dec_restart_ack) begin
      if (ack_delay == 0)
        dec_restart_ack <= 1'b1;
      else
        ack_delay--;
    end else if (dec_restart === 1'b0 && dec_restart_ack) begin
      if (ack_delay == 0)
        dec_restart_ack <= 1'b0;
      else
        ack_delay--;
    end else
      ack_delay = int'(bench_rand() % (slow_ack ? 40 : 5));
  end

  // RESET RESPONSE
  int core_low_clk = 0;                 // clk edges since rst_n fell, 0 when high
  int fe_low_clk = 0;
  int core_low_fe = 0;                  // clk_fe edges since a pin fell
  int fe_low_fe = 0;
  int high_clk = 100;                   // clk edges with both pins high

  always @(posedge clk) begin
    core_low_clk <= rst_n ? 0 : core_low_clk + 1;
    fe_low_clk <= rst_fe_n ? 0 : fe_low_clk + 1;
    high_clk <= rst_n && rst_fe_n ? high_clk + 1 : 0;
    if (running) begin
      // a pin fell at least three edges ago, and the value sampled now left its flop at the third
      if ((core_low_clk >= 3 || fe_low_clk >= 3) && dec_restart !== 1'b1)
        fail("dec_restart low three cycles into a reset");
      if ((core_low_clk >= 3 || fe_low_clk >= 3) && dec_apriori_ready !== 1'b0)
        fail("dec_apriori_ready high in reset");
      if (core_low_clk >= 3 && pwr_south_idle !== 1'b0)
        fail("pwr_south_idle high in rst_n");
      if (dec_restart === 1'b1 && restart_seen === 1'b0 && high_clk > 3)
        fail("dec_restart rose with no reset");
      if (dec_restart === 1'b0 && restart_seen === 1'b1 && (!dec_restart_ack || high_clk == 0))
        fail("dec_restart fell before the acknowledge or while in reset");
    end
  end

  always @(posedge clk_fe) begin
    core_low_fe <= rst_n ? 0 : core_low_fe + 1;
    fe_low_fe <= rst_fe_n ? 0 : fe_low_fe + 1;
    if (running && (core_low_fe >= 3 || fe_low_fe >= 3)) begin
      if (fe_smp_ready !== 1'b0)
        fail("fe_smp_ready high in reset");
      if (fe_chan_ready !== 1'b0)
        fail("fe_chan_ready high in reset");
    end
  end

  // POWER CONTROLLER MONITOR
  logic req_seen = 1'b0;
  logic iso_seen = 1'b0;
  logic idle_seen = 1'b0;
  int since_iso_fall = 100;
  int since_req_fall = 100;
  bit iso_since_idle = 0;

  function automatic bit n8_pass_open();
    return chk_item < item_count && item_lanes(chk_item) == 8 && chk_word_index > 0;
  endfunction

  always @(posedge clk) begin
    req_seen <= pwr_south_req;
    iso_seen <= pwr_south_iso;
    idle_seen <= pwr_south_idle;
    since_iso_fall <= iso_seen && !pwr_south_iso ? 0 : since_iso_fall + 1;
    since_req_fall <= req_seen && !pwr_south_req ? 0 : since_req_fall + 1;
    if (pwr_south_idle === 1'b1 && pwr_south_iso)
      iso_since_idle <= 1;
    else if (pwr_south_idle !== 1'b1)
      iso_since_idle <= 0;
    if (running && rst_n && core_low_clk == 0 && high_clk > 3) begin
      if (pwr_south_idle === 1'b1 && idle_seen === 1'b0 && !req_seen)
        fail("pwr_south_idle rose with no request");
      if (pwr_south_idle === 1'b1 && n8_pass_open())
        fail("pwr_south_idle high while an N = 8 pass is open");
      // idle falls exactly in the cycle after iso falls, or after a request withdrawn before iso
      if (pwr_south_idle === 1'b0 && idle_seen === 1'b1
          && since_iso_fall != 0 && !(since_req_fall == 0 && !iso_since_idle))
        fail("pwr_south_idle fell, but not in the cycle after iso or the request fell");
      if (pwr_south_idle === 1'b1 && since_iso_fall == 0)
        fail("pwr_south_idle still high in the cycle after iso fell");
      if (pwr_south_idle === 1'b1 && since_req_fall == 0 && !iso_since_idle && !pwr_south_iso)
        fail("pwr_south_idle still high in the cycle after the request was withdrawn");
      if (dec_llr_valid === 1'b1 && chk_item < item_count && item_lanes(chk_item) == 8
          && (pwr_south_iso || !pwr_south_rst_n))
        fail("LLR of an N = 8 pass while the south row is clamped or in reset");
    end
  end

  // WATCHDOG
  function automatic void report_state();
    $display("state: samples item %0d word %0d, channel item %0d word %0d, a-priori item %0d word %0d, LLR item %0d word %0d",
             smp_item, smp_word_index, chan_item, chan_word_index, apr_item, apr_word_index, chk_item, chk_word_index);
    $display("state: fe_smp %b/%b fe_chan %b/%b dec_apriori %b/%b dec_llr %b/%b restart %b/%b pwr req %b iso %b rst_n %b idle %b",
             fe_smp_valid, fe_smp_ready, fe_chan_valid, fe_chan_ready, dec_apriori_valid, dec_apriori_ready,
             dec_llr_valid, dec_llr_ready, dec_restart, dec_restart_ack, pwr_south_req, pwr_south_iso, pwr_south_rst_n,
             pwr_south_idle);
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      report_state();
      finish_run();
    end
    if (running && cycle - last_progress > 200000) begin
      fail($sformatf("watchdog: no transfer on any port since cycle %0d", last_progress));
      report_state();
      finish_run();
    end
  end

  // SCENARIO HELPERS
  // pins move 50 ps after an edge, so that no flop samples them on it
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  task automatic wait_done(int item, longint timeout);
    longint start = cycle;
    while (!llr_complete[item]) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("item %0d not complete after %0d cycles", item, timeout));
        finish_run();
      end
    end
    #0.05;
  endtask

  task automatic wait_idle(logic value, int timeout);
    int count = 0;
    while (pwr_south_idle !== value) begin
      @(posedge clk);
      count++;
      if (count > timeout) begin
        fail($sformatf("pwr_south_idle not %b after %0d cycles", value, timeout));
        finish_run();
      end
    end
    #0.05;
  endtask

  task automatic wait_words(int item, int words);
    while (!(llr_complete[item] || (chk_item == item && chk_word_index >= words)))
      @(posedge clk);
    #0.05;
  endtask

  task automatic wait_all();
    for (int k = 0; k < item_count; k++)
      if (item_kind(k) == ITEM_PASS && !aborted[k])
        wait_done(k, cycle_limit);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_fe_n = 1'b0;
    wait_clk(20);
    #0.13 rst_fe_n = 1'b1;
    wait_clk(3);
    #0.29;
    if (dec_restart !== 1'b1)
      fail("dec_restart low at the end of the power-on reset");
    rst_n = 1'b1;
    wait (dec_restart === 1'b0 && !dec_restart_ack);
    wait_clk(2);
  endtask

  // one pin alone, mid-traffic, at a chosen phase; the sources restart at the next item
  task automatic pulse_reset(int pin, int item, int offset_ps, int hold);
    #(offset_ps / 1000.0);
    restart_item = item + 1;
    smp_restart = 1;
    chan_restart = 1;
    apr_restart = 1;
    for (int k = restart_item; k < MAX_ITEMS; k++)
      cfg_accepted[k] = 0;
    if (pin == 1)
      rst_n = 1'b0;
    else
      rst_fe_n = 1'b0;
    if (pin == 1)
      wait_clk(hold);
    else
      repeat (hold) @(posedge clk_fe);
    #((999 - offset_ps) / 1000.0);
    rst_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  // SCENARIOS
  task automatic run_resets();
    for (int k = 0; k < item_count; k++) begin
      logic [63:0] plan = field(k, 13);
      if (item_kind(k) == ITEM_PASS && plan != 0) begin
        int pin = int'(plan[1:0]);
        int words = int'(plan[31:8]);
        int delay = int'(plan[47:32]);
        int offset = int'(plan[59:48]);
        wait_words(k, words);
        wait_clk(delay);
        if (llr_complete[k])
          fail($sformatf("item %0d complete before its reset", k));
        $display("reset %s in item %0d after %0d LLR words, cycle %0d",
                 pin == 1 ? "rst_n" : "rst_fe_n", k, chk_item == k ? chk_word_index : 0, cycle);
        for (int n = 0; n <= k; n++)
          aborted[n] = !llr_complete[n];
        pulse_reset(pin, k, offset, 4 + offset % 23);
      end
    end
    wait_all();
  endtask

  // items: 0-1 N = 4, 2-3 N = 8, 4-5 N = 4, 6-7 N = 8, 8-9 N = 8 on lanes 0 to 2 only
  task automatic run_power();
    // south row down before any traffic, N = 4 slot during the reset hold
    smp_limit = 2;
    pwr_south_req = 1'b1;
    wait_idle(1'b1, 2000);
    wait_clk(3);
    pwr_south_iso = 1'b1;
    wait_clk(5);
    pwr_south_rst_n = 1'b0;
    wait (cfg_accepted[2]);
    wait_clk(16);
    pwr_south_rst_n = 1'b1;
    wait_clk(4);
    if (llr_complete[1])
      $display("note: the N = 4 slot ended before iso fell");
    pwr_south_iso = 1'b0;
    pwr_south_req = 1'b0;
    smp_limit = 3;

    // request withdrawn before iso, N = 8 configuration waiting meanwhile
    wait_done(3, 400000);
    smp_limit = 5;
    wait (chk_item == 5 && chk_word_index > 20);
    wait_clk(1);
    pwr_south_req = 1'b1;
    smp_limit = 6;
    wait_idle(1'b1, 100000);
    wait_clk(50);
    if (chk_item > 6 || (chk_item == 6 && chk_word_index > 0))
      fail("N = 8 pass opened while pwr_south_req was high");
    pwr_south_req = 1'b0;
    wait_clk(3);

    // short request inside an open N = 8 pass, then a full power cycle between its two passes
    wait (chk_item == 6 && chk_word_index > 100);
    wait_clk(1);
    pwr_south_req = 1'b1;
    wait_clk(20);
    pwr_south_req = 1'b0;
    wait (chk_item == 6 && chk_word_index > 200);
    wait_clk(1);
    pwr_south_req = 1'b1;
    wait_done(6, 400000);
    wait_idle(1'b1, 100000);
    smp_limit = 8;
    power_cycle(7);

    // request inside an N = 8 pass that leaves lanes 4 to 7 empty: idle waits for the pass
    wait (chk_item == 8 && chk_word_index > 0);
    wait_clk(1);
    pwr_south_req = 1'b1;
    wait_done(8, 400000);
    wait_idle(1'b1, 100000);
    smp_limit = MAX_ITEMS;
    power_cycle(9, 1'b1);

    // iso fell with the request still high: idle falls, rises again, and the N = 8 pass waits
    wait_idle(1'b0, 10);
    wait_idle(1'b1, 2000);
    wait_clk(30);
    if (chk_item != 9 || chk_word_index != 0)
      fail("N = 8 pass opened while pwr_south_req stayed high");
    pwr_south_req = 1'b0;
    wait_all();
  endtask

  // A waiting pass-two configuration has not opened its pass, so the a-priori port stays closed.
  task automatic wait_closed(int item, int count);
    repeat (count) begin
      @(posedge clk);
      if (item_second(item) && dec_apriori_ready === 1'b1)
        fail($sformatf("dec_apriori_ready high while the configuration of item %0d must wait", item));
    end
    #0.05;
  endtask

  // full cycle while the configuration of an N = 8 item waits
  task automatic power_cycle(int item, bit keep_request = 1'b0);
    wait (cfg_accepted[item]);
    wait_closed(item, 10);
    pwr_south_iso = 1'b1;
    wait_closed(item, 5);
    pwr_south_rst_n = 1'b0;
    wait_closed(item, 20);
    pwr_south_rst_n = 1'b1;
    wait_closed(item, 5);
    if (chk_item != item || chk_word_index != 0)
      fail($sformatf("item %0d opened during the power cycle", item));
    pwr_south_iso = 1'b0;
    pwr_south_req = keep_request;
  endtask

  // the decoder stops from the cycle in which a held pass may open, so that every lane's reorder buffer fills
  task automatic hold_decoder();
    int previous = -1;
    for (int k = 0; k < item_count; k++)
      if (item_kind(k) == ITEM_PASS) begin
        if (field(k, 14) != 0) begin
          wait (cfg_accepted[k] && (previous < 0 || llr_complete[previous]));
          hold_left = int'(field(k, 14)) + int'(bench_rand() % 1000);
          $display("item %0d: decoder held for %0d cycles from cycle %0d", k, hold_left, cycle);
        end
        previous = k;
      end
  endtask

  task automatic report_workload();
    longint start = cfg_cycle[0];
    longint first_end = llr_last_cycle[0];
    longint second_end = llr_last_cycle[1];
    longint res = longint'(item_tones(0)) * longint'(item_symbols(0));
    longint total = second_end - start;
    $display("FIGURE cycles_per_kre %0d", (total * 1000 + res / 2) / res);
    $display("FIGURE pass_one_cycles %0d", first_end - start);
    $display("FIGURE pass_two_cycles %0d", second_end - first_end);
    $display("FIGURE decoder_occupancy_pct %0d", (llr_words_total * 100 + total / 2) / total);
    $display("workload: %0d REs, %0d LLR words in %0d cycles", res, llr_words_total, total);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_file = {"tests/cases/top_", test_name, ".hex"};
    for (int k = 0; k < CASE_DEPTH; k++)
      case_mem[k] = '0;
    $readmemh(case_file, case_mem);
    item_count = int'(case_mem[0]);
    if (item_count == 0 || item_count > MAX_ITEMS) begin
      $display("ERROR cannot read %s", case_file);
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 0; k < MAX_ITEMS; k++) begin
      cfg_accepted[k] = 0;
      chan_complete[k] = 0;
      llr_complete[k] = 0;
      aborted[k] = 0;
      item_errors[k] = 0;
    end

    case (test_name)
      "workload": cycle_limit = 1500000;
      "partial": cycle_limit = 1500000;
      "backpressure": begin
        smp_gap_pct = 25;
        chan_gap_pct = 25;
        apr_gap_pct = 25;
        ready_pct = 60;
        long_holds = 1;
      end
      "resets": slow_ack = 1;
      "channel_ahead", "power", "modulations", "config", "arithmetic", "definition": ;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    power_on();
    chk_item = next_pass(0);
    apr_item = next_second(0);
    chan_item = next_pass(0);
    running = 1;
    last_progress = cycle;

    case (test_name)
      "resets": run_resets();
      "power": run_power();
      "channel_ahead": begin
        ahead_whole = 1;
        wait_done(1, cycle_limit);
        ahead_whole = 0;
        ahead_stall = 1;
        wait_all();
      end
      "backpressure": begin
        fork
          hold_decoder();
        join_none
        wait_all();
      end
      default: wait_all();
    endcase

    // nothing more may leave
    wait_clk(500);
    if (dec_llr_valid !== 1'b0)
      fail("dec_llr_valid high after the last expected word");
    if (test_name == "workload")
      report_workload();
    for (int k = 0; k < item_count; k++)
      if (item_errors[k] > 0)
        $display("item %0d (pass %0d, %0d tones, S %0d, N %0d): %0d %s differ", k, item_second(k) ? 2 : 1,
                 item_tones(k), item_symbols(k), item_lanes(k), item_errors[k], field(k, 10) == 0 ? "words" : "chunks");
    $display("%s: %0d items, %0d LLR words checked, %0d cycles", test_name, item_count, llr_words_total, cycle);
    finish_run();
  end

endmodule
