// Detector lane from the work link to the LLR link.
module det_lane #(
  parameter int MAC_CELLS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wk_valid,
  output logic        wk_ready,
  input  logic [1:0]  wk_type,
  input  logic [31:0] wk_data,

  input  logic        sf_valid,
  output logic        sf_ready,
  input  logic [31:0] sf_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [63:0] llr_data,
  output logic        llr_last,

  output logic        idle,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after placement. Until then the pins only hold their place.
  assign scan_out = 4'd0;

  // RESET
  // rst_n reaches this flop only, and the flop fans out to every reset, because the top takes 60% of
  // the period and the reset tree does not fit in the rest. The lane resets and leaves reset a cycle late.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // INGRESS
  logic         lane_quiet;
  logic         pass_start;
  logic [3:0]   symbols;
  logic         pass_two;
  logic [1:0]   mod0;
  logic [1:0]   mod1;
  logic [7:0]   scale0;
  logic [7:0]   scale1;
  logic [15:0]  n0;
  logic [19:0]  round_tones_a;
  logic [19:0]  round_tones_b;
  logic [1:0]   round_tail;
  logic [1:0]   round_head;
  logic         chan_valid;
  logic         chan_ready;
  logic         chan_trp;
  logic [31:0]  chan_data;
  logic         sample_valid;
  logic [127:0] sample_word;
  logic         sample_pop;
  logic         soft_valid;
  logic [127:0] soft_word;
  logic         soft_pop;
  logic         ingress_empty;

  det_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .wk_valid      (wk_valid),
    .wk_ready      (wk_ready),
    .wk_type       (wk_type),
    .wk_data       (wk_data),
    .sf_valid      (sf_valid),
    .sf_ready      (sf_ready),
    .sf_data       (sf_data),
    .lane_quiet    (lane_quiet),
    .pass_start    (pass_start),
    .symbols       (symbols),
    .pass_two      (pass_two),
    .mod0          (mod0),
    .mod1          (mod1),
    .scale0        (scale0),
    .scale1        (scale1),
    .n0            (n0),
    .round_tones_a (round_tones_a),
    .round_tones_b (round_tones_b),
    .round_tail    (round_tail),
    .round_head    (round_head),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready),
    .chan_trp      (chan_trp),
    .chan_data     (chan_data),
    .sample_valid  (sample_valid),
    .sample_word   (sample_word),
    .sample_pop    (sample_pop),
    .soft_valid    (soft_valid),
    .soft_word     (soft_word),
    .soft_pop      (soft_pop),
    .empty         (ingress_empty)
  );

  // CHANNEL STORE
  logic         read_request;
  logic         read_unit;
  logic [3:0]   read_tone;
  logic         read_issue;
  logic [255:0] channel0;
  logic [255:0] channel1;
  logic         store_idle;

  det_channel_store u_channel_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .beat_valid    (chan_valid),
    .beat_ready    (chan_ready),
    .beat_trp      (chan_trp),
    .beat_data     (chan_data),
    .round_tones_a (round_tones_a),
    .round_tones_b (round_tones_b),
    .round_tail    (round_tail),
    .round_head    (round_head),
    .read_request  (read_request),
    .read_unit     (read_unit),
    .read_tone     (read_tone),
    .read_issue    (read_issue),
    .channel0      (channel0),
    .channel1      (channel1),
    .idle          (store_idle)
  );

  // RE FEEDER
  logic       unit_push;
  logic [4:0] unit_tones;
  logic       unit_full;
  logic       re_valid;
  logic       re_ready;
  logic       re_new_tone;
  logic       feeder_idle;

  det_re_feeder u_re_feeder (
    .clk           (clk),
    .rst_n         (reset_n),
    .pass_start    (pass_start),
    .symbols       (symbols),
    .pass_two      (pass_two),
    .round_tones_a (round_tones_a),
    .round_tones_b (round_tones_b),
    .round_tail    (round_tail),
    .round_head    (round_head),
    .read_request  (read_request),
    .read_unit     (read_unit),
    .read_tone     (read_tone),
    .read_issue    (read_issue),
    .sample_valid  (sample_valid),
    .sample_pop    (sample_pop),
    .soft_valid    (soft_valid),
    .soft_pop      (soft_pop),
    .unit_push     (unit_push),
    .unit_tones    (unit_tones),
    .unit_full     (unit_full),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_new_tone   (re_new_tone),
    .idle          (feeder_idle)
  );

  // SOLVER
  logic        eq_valid;
  logic        eq_ready;
  logic        eq_group;
  logic [17:0] eq_z0_i;
  logic [17:0] eq_z0_q;
  logic [17:0] eq_rho0;
  logic [7:0]  eq_exp0;
  logic [17:0] eq_z1_i;
  logic [17:0] eq_z1_q;
  logic [17:0] eq_rho1;
  logic [7:0]  eq_exp1;

  det_solver #(
    .MAC_CELLS (MAC_CELLS)
  ) u_solver (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pass_two    (pass_two),
    .n0          (n0),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_new_tone (re_new_tone),
    .re_y        (sample_word),
    .re_h0       (channel0),
    .re_h1       (channel1),
    .re_soft     (soft_word),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_group    (eq_group),
    .eq_z0_i     (eq_z0_i),
    .eq_z0_q     (eq_z0_q),
    .eq_rho0     (eq_rho0),
    .eq_exp0     (eq_exp0),
    .eq_z1_i     (eq_z1_i),
    .eq_z1_q     (eq_z1_q),
    .eq_rho1     (eq_rho1),
    .eq_exp1     (eq_exp1)
  );

  // DEMAPPER
  logic        llr_in_valid;
  logic        llr_in_ready;
  logic        llr_in_group;
  logic [63:0] llr_in_word;

  det_demapper u_demapper (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (eq_valid),
    .in_ready  (eq_ready),
    .in_group  (eq_group),
    .in_mod    (eq_group ? mod1 : mod0),
    .in_scale  (eq_group ? scale1 : scale0),
    .in_z0_i   (eq_z0_i),
    .in_z0_q   (eq_z0_q),
    .in_rho0   (eq_rho0),
    .in_exp0   (eq_exp0),
    .in_z1_i   (eq_z1_i),
    .in_z1_q   (eq_z1_q),
    .in_rho1   (eq_rho1),
    .in_exp1   (eq_exp1),
    .out_valid (llr_in_valid),
    .out_ready (llr_in_ready),
    .out_group (llr_in_group),
    .out_llr   (llr_in_word)
  );

  // LLR REORDER
  logic reorder_empty;

  det_llr_reorder u_llr_reorder (
    .clk        (clk),
    .rst_n      (reset_n),
    .symbols    (symbols),
    .unit_push  (unit_push),
    .unit_tones (unit_tones),
    .unit_full  (unit_full),
    .in_valid   (llr_in_valid),
    .in_ready   (llr_in_ready),
    .in_group   (llr_in_group),
    .in_llr     (llr_in_word),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .empty      (reorder_empty)
  );

  // IDLE
  assign lane_quiet = feeder_idle && round_tail == round_head && store_idle && reorder_empty;

  always_ff @(posedge clk) begin
    if (!reset_n)
      idle <= 1'b1;
    else
      idle <= lane_quiet && ingress_empty;
  end

endmodule
