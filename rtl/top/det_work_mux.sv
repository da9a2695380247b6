// Sample holder of one lane and the word-level choice between its samples and the channel beats.
module det_work_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         sample_push,
  output logic         sample_free,
  input  logic [127:0] sample_word,
  input  logic [4:0]   sample_round,
  input  logic         sample_unit,
  input  logic         sample_round_last,
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [1:0]   chan_type,
  input  logic [31:0]  chan_data,
  input  logic         chan_last,
  input  logic         chan_unit_end,
  output logic [4:0]   sample_rounds,    // rounds whose samples have all been sent
  output logic         link_valid,
  input  logic         link_ready,
  output logic [33:0]  link_data         // {type, beat}
);

  // HOLDER
  logic         held;
  logic [127:0] word;
  logic [4:0]   word_round;
  logic         word_unit;
  logic         word_round_last;
  logic [1:0]   sample_beat;
  logic [5:0]   chan_units;            // units whose channel has been sent
  logic         sample_go;

  assign sample_free = ~held;
  assign sample_go = held & {word_round, word_unit} < chan_units;

  // ARBITER
  logic lock_sample;
  logic lock_chan;
  logic pick_sample;
  logic pick_chan;
  logic taken;

  assign pick_sample = lock_sample | (~lock_chan & sample_go);
  assign pick_chan = lock_chan | (~lock_sample & ~sample_go);
  assign link_valid = pick_sample | (pick_chan & chan_valid);
  assign link_data = pick_sample ? {2'd3, word[32*sample_beat +: 32]} : {chan_type, chan_data};
  assign chan_ready = pick_chan & link_ready;
  assign taken = link_valid & link_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_sample <= 1'b0;
      lock_chan <= 1'b0;
    end else if (taken) begin
      lock_sample <= pick_sample & sample_beat != 2'd3;
      lock_chan <= pick_chan & ~chan_last;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      sample_beat <= '0;
      chan_units <= '0;
      sample_rounds <= '0;
    end else if (pass_start) begin
      held <= 1'b0;
      sample_beat <= '0;
      chan_units <= '0;
      sample_rounds <= '0;
    end else begin
      if (sample_push)
        held <= 1'b1;
      if (taken && pick_sample) begin
        sample_beat <= sample_beat + 1'b1;
        if (sample_beat == 2'd3) begin
          held <= 1'b0;
          if (word_round_last)
            sample_rounds <= sample_rounds + 1'b1;
        end
      end
      if (taken && pick_chan && chan_unit_end)
        chan_units <= chan_units + 1'b1;
    end
  end

  // HOLDER REGISTERS
  logic holder_clk;

  det_clock_gate u_holder_gate (
    .clk       (clk),
    .enable    (sample_push),
    .scan_en   (scan_en),
    .gated_clk (holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    word <= sample_word;
    word_round <= sample_round;
    word_unit <= sample_unit;
    word_round_last <= sample_round_last;
  end

endmodule
