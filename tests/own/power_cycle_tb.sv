`timescale 1ps/100fs

module power_cycle_tb;

  `include "counts.svh"

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fe_n = 1'b0;
  longint cycle = 0;

  always #471.5 clk = ~clk;
  always #508.5 clk_fe = ~clk_fe;

  always @(posedge clk)
    cycle <= cycle + 1;

  // PORTS
  logic         fe_chan_valid = 1'b0;
  logic [255:0] fe_chan_data = '0;
  logic         fe_smp_valid = 1'b0;
  logic [127:0] fe_smp_data = '0;
  logic         fe_smp_cfg = 1'b0;
  logic         dec_apriori_valid = 1'b0;
  logic [63:0]  dec_apriori_data = '0;
  logic         dec_restart_ack = 1'b0;
  logic         pwr_south_req = 1'b0;
  logic         pwr_south_iso = 1'b0;
  logic         pwr_south_rst_n = 1'b0;
  wire          fe_chan_ready;
  wire          fe_smp_ready;
  wire          dec_apriori_ready;
  wire          dec_llr_valid;
  wire [63:0]   dec_llr_data;
  wire          dec_llr_last;
  wire          dec_restart;
  wire          pwr_south_idle;
  wire [35:0]   scan_out;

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
    .dec_llr_ready     (1'b1),
    .dec_llr_data      (dec_llr_data),
    .dec_llr_last      (dec_llr_last),
    .dec_restart       (dec_restart),
    .dec_restart_ack   (dec_restart_ack),
    .pwr_south_req     (pwr_south_req),
    .pwr_south_iso     (pwr_south_iso),
    .pwr_south_rst_n   (pwr_south_rst_n),
    .pwr_south_idle    (pwr_south_idle),
    .scan_en           (1'b0),
    .scan_in           (36'h0),
    .scan_out          (scan_out)
  );

  `include "hooks.svh"

  // STIMULUS AND EXPECTED WORDS
  logic [255:0] channel_words [CHANNEL_WORDS];
  logic [128:0] sample_words [SAMPLE_WORDS];
  logic [63:0]  apriori_words [APRIORI_WORDS];
  logic [64:0]  expected_words [LLR_WORDS];
  int channel_index = 0;
  int sample_index = 0;
  int apriori_index = 0;
  int received = 0;
  int errors = 0;

  initial begin
    $readmemh("channel.hex", channel_words);
    $readmemh("sample.hex", sample_words);
    $readmemh("apriori.hex", apriori_words);
    $readmemh("expected.hex", expected_words);
  end

  // FRONT END
  always @(posedge clk_fe) begin
    if (fe_chan_valid && fe_chan_ready)
      channel_index++;
    if (fe_smp_valid && fe_smp_ready)
      sample_index++;
    fe_chan_valid <= rst_fe_n && channel_index < CHANNEL_WORDS;
    fe_chan_data <= channel_index < CHANNEL_WORDS ? channel_words[channel_index] : '0;
    fe_smp_valid <= rst_fe_n && sample_index < SAMPLE_WORDS;
    {fe_smp_cfg, fe_smp_data} <= sample_index < SAMPLE_WORDS ? sample_words[sample_index] : '0;
  end

  // DECODER
  always @(posedge clk) begin
    dec_restart_ack <= dec_restart;
    if (dec_apriori_valid && dec_apriori_ready)
      apriori_index++;
    dec_apriori_valid <= apriori_index < APRIORI_WORDS && received >= apriori_gate(apriori_index);
    dec_apriori_data <= apriori_index < APRIORI_WORDS ? apriori_words[apriori_index] : '0;
    if (dec_llr_valid === 1'b1) begin
      if (received >= LLR_WORDS || {dec_llr_last, dec_llr_data} !== expected_words[received]) begin
        if (errors < 10)
          $display("POWER LLR word %0d at cycle %0d: %b %h, expected %h", received, cycle, dec_llr_last, dec_llr_data,
                   received < LLR_WORDS ? expected_words[received] : 'x);
        errors++;
      end
      received++;
    end
  end

  // UNKNOWNS
  // Control outputs are judged from the end of the power-on reset, and every top register and output that was
  // known when the south row went down must stay known until the end. The run stops early only once unknowns
  // have spread into the top's registers, so that an unknown output alone still lets the results be judged.
  logic judging = 1'b0;
  logic powered_down = 1'b0;
  logic [STATE_BITS-1:0] top_state;
  logic [STATE_BITS-1:0] known_mask;
  logic [35:0] scan_unknown = '0;
  int unknown_control = 0;
  int unknown_state = 0;
  int unknown_output = 0;
  int known_at_power_down = 0;

  always @(negedge clk) begin
    if (judging && ^{fe_chan_ready, fe_smp_ready, dec_apriori_ready, dec_llr_valid, dec_llr_last, dec_restart,
                     pwr_south_idle} === 1'bx) begin
      if (unknown_control < 10)
        $display("POWER unknown control output at cycle %0d", cycle);
      unknown_control++;
    end
    if (powered_down)
      top_state = top_state_now();
    if (powered_down && ^(top_state & known_mask) === 1'bx) begin
      if (unknown_state < 10)
        report_unknown();
      unknown_state++;
      if (unknown_state == 100)
        conclude();
    end
    if (powered_down && (^dec_llr_data === 1'bx || ^scan_out === 1'bx)) begin
      if (unknown_output < 10)
        $display("POWER unknown top output at cycle %0d: dec_llr_data %h scan_out %h", cycle, dec_llr_data, scan_out);
      for (int chain = 0; chain < 36; chain++)
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
          scan_unknown[chain] = 1'b1;
      unknown_output++;
    end
  end

  task automatic report_unknown();
    for (int position = 0; position < STATE_BITS; position++)
      if (known_mask[position] && top_state[position] !== 1'b0 && top_state[position] !== 1'b1) begin
        $display("POWER unknown top register bit %0d (%s) at cycle %0d", position, state_name(position), cycle);
        return;
      end
  endtask

  // POWER CONTROLLER
  longint idle_rise = -1;
  longint iso_fall = -1;
  int idle_errors = 0;
  int early_end = 0;

  task automatic idle_error(input string text);
    if (idle_errors < 10)
      $display("POWER pwr_south_idle at cycle %0d: %s", cycle, text);
    idle_errors++;
  endtask

  // The controller changes its pins at the falling edge, away from the edge that samples them
  initial begin
    repeat (20) @(negedge clk_fe);
    rst_n = 1'b1;
    rst_fe_n = 1'b1;
    pwr_south_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    judging = 1'b1;

    // slot A (N = 8) complete, slot C (N = 4) under way
    wait (received >= BEFORE_WORDS);
    @(negedge clk);
    pwr_south_req = 1'b1;
    do @(negedge clk); while (pwr_south_idle !== 1'b1);
    idle_rise = cycle;
    $display("POWER idle rose at cycle %0d with %0d LLR words received", cycle, received);
    repeat (4) @(negedge clk);
    pwr_south_iso = 1'b1;

    // power-down two cycles after the clamps close, VDD_SW off for 64 cycles
    repeat (3) @(negedge clk);
    top_state = top_state_now();
    for (int position = 0; position < STATE_BITS; position++) begin
      known_mask[position] = top_state[position] === 1'b0 || top_state[position] === 1'b1;
      known_at_power_down += known_mask[position];
    end
    powered_down = 1'b1;
    power_down();
    $display("POWER south row down at cycle %0d, %0d of %0d top register bits known", cycle, known_at_power_down,
             STATE_BITS);
    repeat (64) @(negedge clk);
    power_up();
    repeat (4) @(negedge clk);

    // south reset held for 20 cycles, then released
    pwr_south_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    pwr_south_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    pwr_south_iso = 1'b0;
    pwr_south_req = 1'b0;
    iso_fall = cycle;
    $display("POWER iso fell at cycle %0d with %0d LLR words received", cycle, received);
    if (received >= BEFORE_WORDS + DURING_WORDS) begin
      $display("POWER slot C ended before iso fell, so the cycle ran without traffic");
      early_end = 1;
    end

    wait (received >= LLR_WORDS);
    repeat (200) @(posedge clk);
    conclude();
  end

  // pwr_south_idle high from its rise until iso falls, low after the first edge that sees iso low
  always @(negedge clk) begin
    if (idle_rise >= 0 && iso_fall < 0 && pwr_south_idle !== 1'b1)
      idle_error("fell before iso");
    if (iso_fall >= 0 && cycle >= iso_fall + 1 && pwr_south_idle !== 1'b0)
      idle_error("still high after iso fell");
  end

  // PROGRESS
  int progress_cycles = 5000;

  initial
    void'($value$plusargs("progress=%d", progress_cycles));

  always @(posedge clk)
    if (cycle % progress_cycles == 0) begin
      $display("PROGRESS cycle %0d, %0d of %0d LLR words", cycle, received, LLR_WORDS);
      $fflush;
    end

  // WATCHDOG
  int progress = 0;
  int quiet = 0;

  always @(posedge clk) begin
    quiet = channel_index + sample_index + apriori_index + received == progress ? quiet + 1 : 0;
    progress = channel_index + sample_index + apriori_index + received;
    if (quiet == 20000) begin
      $display("POWER watchdog: nothing moved for %0d cycles; LLR %0d of %0d, channel %0d, sample %0d, a-priori %0d",
               quiet, received, LLR_WORDS, channel_index, sample_index, apriori_index);
      conclude();
    end
  end

  task automatic conclude();
    int failures;
    int clock_rises;
    clock_rises = clock_rises_from_unknown();
    if (clock_rises > 0)
      $display("POWER %0d clock gate outputs rose from unknown, which the flop models do not follow", clock_rises);
    if (scan_unknown != '0)
      $display("POWER scan_out bits ever unknown after power-down: %b", scan_unknown);
    failures = errors + unknown_control + unknown_state + unknown_output + idle_errors + (received != LLR_WORDS)
               + (idle_rise < 0) + (iso_fall < 0) + early_end + clock_rises;
    $display("POWER %0d of %0d LLR words received, %0d wrong; unknown control %0d, top state %0d, top output %0d; idle %0d",
             received, LLR_WORDS, errors, unknown_control, unknown_state, unknown_output, idle_errors);
    if (failures == 0)
      $display("POWER PASS %0d LLR words after a power cycle at cycle %0d", received, idle_rise);
    else
      $display("POWER FAIL %0d", failures);
    $finish;
  endtask

endmodule
