// Tone distributor that routes channel and sample words to the lanes' work links in detector order.
module det_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         pass_open,
  input  logic [11:0]  tones,
  input  logic [3:0]   symbols,
  input  logic         pass_two,
  input  logic         lanes8,
  input  logic [1:0]   mod0,
  input  logic [1:0]   mod1,
  input  logic [7:0]   scale0,
  input  logic [7:0]   scale1,
  input  logic [15:0]  n0,
  input  logic         chan_head_valid,
  output logic         chan_head_take,
  input  logic [255:0] chan_head_data,
  input  logic         sample_head_valid,
  input  logic         sample_head_cfg,
  output logic         sample_head_take,  // sample words only
  input  logic [127:0] sample_head_data,
  output logic [7:0]   wk_valid,
  input  logic [7:0]   wk_ready,
  output logic [271:0] wk_data           // {type, beat} for each lane, 34 bits a lane
);

  // SAMPLE ORDER
  logic       walk_active;
  logic [2:0] walk_lane;
  logic [4:0] walk_round;
  logic       walk_unit;
  logic       walk_round_last;
  logic [7:0] sample_free;
  logic       sample_word;
  logic       sample_go;

  assign sample_word = sample_head_valid & ~sample_head_cfg;
  assign sample_go = sample_word & pass_open & walk_active & ~pass_start & sample_free[walk_lane];

  // words with no open pass, or beyond the pass's count, are dropped
  assign sample_head_take = sample_go | (sample_word & ~pass_start & (~pass_open | ~walk_active));

  det_re_walker u_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pass_start),
    .tones      (tones),
    .symbols    (symbols),
    .lanes8     (lanes8),
    .step       (sample_go),
    .active     (walk_active),
    .lane       (walk_lane),
    .round      (walk_round),
    .unit       (walk_unit),
    .round_last (walk_round_last)
  );

  // CHANNEL BEATS
  logic        router_valid;
  logic        router_ready;
  logic [38:0] router_beat;
  logic        beat_valid;
  logic        beat_ready;
  logic [2:0]  beat_lane;
  logic [1:0]  beat_type;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_unit_end;
  logic [39:0] sample_rounds;
  logic [7:0]  chan_ready;

  det_chan_router u_chan_router (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .tones         (tones),
    .symbols       (symbols),
    .pass_two      (pass_two),
    .lanes8        (lanes8),
    .mod0          (mod0),
    .mod1          (mod1),
    .scale0        (scale0),
    .scale1        (scale1),
    .n0            (n0),
    .head_valid    (chan_head_valid),
    .head_take     (chan_head_take),
    .head_data     (chan_head_data),
    .sample_rounds (sample_rounds),
    .beat_valid    (router_valid),
    .beat_ready    (router_ready),
    .beat_lane     (router_beat[38:36]),
    .beat_type     (router_beat[35:34]),
    .beat_data     (router_beat[33:2]),
    .beat_last     (router_beat[1]),
    .beat_unit_end (router_beat[0])
  );

  // the word multiplexer of the router and the lane choice take most of a cycle, so a slice parts them
  det_link_slice #(
    .WIDTH (39)
  ) u_beat_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (router_valid),
    .in_ready  (router_ready),
    .in_data   (router_beat),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_lane, beat_type, beat_data, beat_last, beat_unit_end})
  );

  assign beat_ready = chan_ready[beat_lane];

  // LANE MULTIPLEXERS
  for (genvar l = 0; l < 8; l++) begin : g_lane
    det_work_mux u_work_mux (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pass_start        (pass_start),
      .sample_push       (sample_go && walk_lane == 3'(l)),
      .sample_free       (sample_free[l]),
      .sample_word       (sample_head_data),
      .sample_round      (walk_round),
      .sample_unit       (walk_unit),
      .sample_round_last (walk_round_last),
      .chan_valid        (beat_valid && beat_lane == 3'(l)),
      .chan_ready        (chan_ready[l]),
      .chan_type         (beat_type),
      .chan_data         (beat_data),
      .chan_last         (beat_last),
      .chan_unit_end     (beat_unit_end),
      .sample_rounds     (sample_rounds[5*l +: 5]),
      .link_valid        (wk_valid[l]),
      .link_ready        (wk_ready[l]),
      .link_data         (wk_data[34*l +: 34])
    );
  end

endmodule
