// Detector top with the front-end FIFOs, tone distributor, soft symbols, LLR merge, clamps and eight lanes.
module det_top (
  input  logic         clk,
  input  logic         clk_fe,
  input  logic         rst_n,
  input  logic         rst_fe_n,
  input  logic         fe_chan_valid,
  output logic         fe_chan_ready,
  input  logic [255:0] fe_chan_data,
  input  logic         fe_smp_valid,
  output logic         fe_smp_ready,
  input  logic [127:0] fe_smp_data,
  input  logic         fe_smp_cfg,
  input  logic         dec_apriori_valid,
  output logic         dec_apriori_ready,
  input  logic [63:0]  dec_apriori_data,
  output logic         dec_llr_valid,
  input  logic         dec_llr_ready,
  output logic [63:0]  dec_llr_data,
  output logic         dec_llr_last,
  output logic         dec_restart,
  input  logic         dec_restart_ack,
  input  logic         pwr_south_req,
  input  logic         pwr_south_iso,
  input  logic         pwr_south_rst_n,
  output logic         pwr_south_idle,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic clk_rst_n;
  logic fe_live;
  logic fe_rst_n;
  logic pwr_rst_n;
  logic dec_open;

  det_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .clk_fe          (clk_fe),
    .rst_n           (rst_n),
    .rst_fe_n        (rst_fe_n),
    .dec_restart_ack (dec_restart_ack),
    .clk_rst_n       (clk_rst_n),
    .fe_live         (fe_live),
    .fe_rst_n        (fe_rst_n),
    .pwr_rst_n       (pwr_rst_n),
    .dec_open        (dec_open),
    .dec_restart     (dec_restart)
  );

  // FRONT-END FIFOS
  logic         chan_head_valid;
  logic         chan_head_take;
  logic [255:0] chan_head_data;
  logic         sample_head_valid;
  logic         sample_head_ready;
  logic [128:0] sample_head_data;

  // one channel word takes eight cycles to leave, so two entries carry it
  det_fe_fifo #(
    .WIDTH (256),
    .ADDR  (1)
  ) u_chan_fifo (
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .fe_live    (fe_live),
    .scan_en    (scan_en),
    .port_valid (fe_chan_valid),
    .port_ready (fe_chan_ready),
    .port_data  (fe_chan_data),
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .out_valid  (chan_head_valid),
    .out_ready  (chan_head_take),
    .out_data   (chan_head_data)
  );

  // pass one needs a sample word every two cycles, which four entries carry
  det_fe_fifo #(
    .WIDTH (129),
    .ADDR  (2)
  ) u_sample_fifo (
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .fe_live    (fe_live),
    .scan_en    (scan_en),
    .port_valid (fe_smp_valid),
    .port_ready (fe_smp_ready),
    .port_data  ({fe_smp_cfg, fe_smp_data}),
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .out_valid  (sample_head_valid),
    .out_ready  (sample_head_ready),
    .out_data   (sample_head_data)
  );

  // POWER CONTROLLER
  logic       south_rst_n;
  logic       south_busy;
  logic       pass_open;
  logic       lanes8;
  logic [7:0] lane_idle;
  logic [7:4] lane_idle_seen;
  logic [7:4] south_idle;

  det_power_ctrl u_power_ctrl (
    .clk              (clk),
    .rst_n            (pwr_rst_n),
    .pwr_south_req    (pwr_south_req),
    .pwr_south_iso    (pwr_south_iso),
    .pwr_south_rst_n  (pwr_south_rst_n),
    .eight_open       (pass_open & lanes8),
    .south_lanes_idle (&south_idle),
    .pwr_south_idle   (pwr_south_idle),
    .south_rst_n      (south_rst_n),
    .south_busy       (south_busy)
  );

  // CONFIGURATION
  logic        cfg_take;
  logic        sample_take;
  logic        pass_done;
  logic        pass_start;
  logic [11:0] tones;
  logic [3:0]  symbols;
  logic        pass_two;
  logic [1:0]  mod0;
  logic [1:0]  mod1;
  logic [7:0]  scale0;
  logic [7:0]  scale1;
  logic [15:0] n0;

  det_config u_config (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .head_valid (sample_head_valid),
    .head_cfg   (sample_head_data[128]),
    .head_data  (sample_head_data[55:0]),
    .head_take  (cfg_take),
    .head_moved (sample_head_ready),
    .pass_done  (pass_done),
    .south_busy (south_busy),
    .pass_start (pass_start),
    .pass_open  (pass_open),
    .tones      (tones),
    .symbols    (symbols),
    .pass_two   (pass_two),
    .lanes8     (lanes8),
    .mod0       (mod0),
    .mod1       (mod1),
    .scale0     (scale0),
    .scale1     (scale1),
    .n0         (n0)
  );

  assign sample_head_ready = cfg_take | sample_take;

  // TONE DISTRIBUTOR
  logic [7:0]   work_valid;
  logic [7:0]   work_ready;
  logic [271:0] work_data;

  det_distributor u_distributor (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_open         (pass_open),
    .tones             (tones),
    .symbols           (symbols),
    .pass_two          (pass_two),
    .lanes8            (lanes8),
    .mod0              (mod0),
    .mod1              (mod1),
    .scale0            (scale0),
    .scale1            (scale1),
    .n0                (n0),
    .chan_head_valid   (chan_head_valid),
    .chan_head_take    (chan_head_take),
    .chan_head_data    (chan_head_data),
    .sample_head_valid (sample_head_valid),
    .sample_head_cfg   (sample_head_data[128]),
    .sample_head_take  (sample_take),
    .sample_head_data  (sample_head_data[127:0]),
    .wk_valid          (work_valid),
    .wk_ready          (work_ready),
    .wk_data           (work_data)
  );

  // SOFT SYMBOLS
  logic [7:0]  soft_valid;
  logic [7:0]  soft_ready;
  logic [31:0] soft_data;

  det_soft_router u_soft_router (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .dec_open   (dec_open),
    .pass_start (pass_start),
    .pass_open  (pass_open),
    .tones      (tones),
    .symbols    (symbols),
    .pass_two   (pass_two),
    .lanes8     (lanes8),
    .mod0       (mod0),
    .mod1       (mod1),
    .port_valid (dec_apriori_valid),
    .port_ready (dec_apriori_ready),
    .port_data  (dec_apriori_data),
    .sf_valid   (soft_valid),
    .sf_ready   (soft_ready),
    .sf_data    (soft_data)
  );

  // LANE RESETS
  // Lanes 4 to 7 are also held by the power controller's reset. Each lane has a register of its own,
  // kept apart in synthesis so that it stands beside its lane. Merged, lanes 4 to 7 shared one
  // register, which reached lane 7 31 ps late.
  logic [7:0] lane_rst_n;

  for (genvar l = 0; l < 8; l++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[l] <= clk_rst_n & (l < 4 || south_rst_n);
    end
  end

  // SPINE SLICES
  // Work links start at the front-end FIFOs on the west side and soft-symbol links at the
  // decoder port on the east side. A link gets one slice to the two nearer columns and two to
  // the two farther ones, so no wire between flops is much over 150 um at about 120 um a column.
  logic        lane_wk_valid [8];
  logic        lane_wk_ready [8];
  logic [33:0] lane_wk_data  [8];
  logic        lane_sf_valid [8];
  logic        lane_sf_ready [8];
  logic [31:0] lane_sf_data  [8];
  logic        wk_ready_seen [8];
  logic        sf_ready_seen [8];

  for (genvar l = 0; l < 8; l++) begin : g_spine
    det_link_pipe #(
      .WIDTH  (34),
      .STAGES (l % 4 < 2 ? 1 : 2)
    ) u_work_pipe (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .in_valid  (work_valid[l]),
      .in_ready  (work_ready[l]),
      .in_data   (work_data[34*l +: 34]),
      .out_valid (lane_wk_valid[l]),
      .out_ready (wk_ready_seen[l]),
      .out_data  (lane_wk_data[l])
    );

    det_link_pipe #(
      .WIDTH  (32),
      .STAGES (l % 4 < 2 ? 2 : 1)
    ) u_soft_pipe (
      .clk       (clk),
      .rst_n     (clk_rst_n),
      .in_valid  (soft_valid[l]),
      .in_ready  (soft_ready[l]),
      .in_data   (soft_data),
      .out_valid (lane_sf_valid[l]),
      .out_ready (sf_ready_seen[l]),
      .out_data  (lane_sf_data[l])
    );
  end

  // LANES
  logic        lane_llr_valid [8];
  logic        lane_llr_ready [8];
  logic [63:0] lane_llr_data  [8];
  logic        lane_llr_last  [8];
  logic [3:0]  lane_scan_out  [8];

  det_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .wk_valid  (lane_wk_valid[0]),
    .wk_ready  (lane_wk_ready[0]),
    .wk_data   (lane_wk_data[0][31:0]),
    .wk_type   (lane_wk_data[0][33:32]),
    .sf_valid  (lane_sf_valid[0]),
    .sf_ready  (lane_sf_ready[0]),
    .sf_data   (lane_sf_data[0]),
    .llr_valid (lane_llr_valid[0]),
    .llr_ready (lane_llr_ready[0]),
    .llr_data  (lane_llr_data[0]),
    .llr_last  (lane_llr_last[0]),
    .idle      (lane_idle[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (lane_scan_out[0])
  );

  det_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .wk_valid  (lane_wk_valid[1]),
    .wk_ready  (lane_wk_ready[1]),
    .wk_data   (lane_wk_data[1][31:0]),
    .wk_type   (lane_wk_data[1][33:32]),
    .sf_valid  (lane_sf_valid[1]),
    .sf_ready  (lane_sf_ready[1]),
    .sf_data   (lane_sf_data[1]),
    .llr_valid (lane_llr_valid[1]),
    .llr_ready (lane_llr_ready[1]),
    .llr_data  (lane_llr_data[1]),
    .llr_last  (lane_llr_last[1]),
    .idle      (lane_idle[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (lane_scan_out[1])
  );

  det_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .wk_valid  (lane_wk_valid[2]),
    .wk_ready  (lane_wk_ready[2]),
    .wk_data   (lane_wk_data[2][31:0]),
    .wk_type   (lane_wk_data[2][33:32]),
    .sf_valid  (lane_sf_valid[2]),
    .sf_ready  (lane_sf_ready[2]),
    .sf_data   (lane_sf_data[2]),
    .llr_valid (lane_llr_valid[2]),
    .llr_ready (lane_llr_ready[2]),
    .llr_data  (lane_llr_data[2]),
    .llr_last  (lane_llr_last[2]),
    .idle      (lane_idle[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (lane_scan_out[2])
  );

  det_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .wk_valid  (lane_wk_valid[3]),
    .wk_ready  (lane_wk_ready[3]),
    .wk_data   (lane_wk_data[3][31:0]),
    .wk_type   (lane_wk_data[3][33:32]),
    .sf_valid  (lane_sf_valid[3]),
    .sf_ready  (lane_sf_ready[3]),
    .sf_data   (lane_sf_data[3]),
    .llr_valid (lane_llr_valid[3]),
    .llr_ready (lane_llr_ready[3]),
    .llr_data  (lane_llr_data[3]),
    .llr_last  (lane_llr_last[3]),
    .idle      (lane_idle[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (lane_scan_out[3])
  );

  det_lane u_lane4 (
    .clk       (clk),
    .rst_n     (lane_rst_n[4]),
    .wk_valid  (lane_wk_valid[4]),
    .wk_ready  (lane_wk_ready[4]),
    .wk_data   (lane_wk_data[4][31:0]),
    .wk_type   (lane_wk_data[4][33:32]),
    .sf_valid  (lane_sf_valid[4]),
    .sf_ready  (lane_sf_ready[4]),
    .sf_data   (lane_sf_data[4]),
    .llr_valid (lane_llr_valid[4]),
    .llr_ready (lane_llr_ready[4]),
    .llr_data  (lane_llr_data[4]),
    .llr_last  (lane_llr_last[4]),
    .idle      (lane_idle[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (lane_scan_out[4])
  );

  det_lane u_lane5 (
    .clk       (clk),
    .rst_n     (lane_rst_n[5]),
    .wk_valid  (lane_wk_valid[5]),
    .wk_ready  (lane_wk_ready[5]),
    .wk_data   (lane_wk_data[5][31:0]),
    .wk_type   (lane_wk_data[5][33:32]),
    .sf_valid  (lane_sf_valid[5]),
    .sf_ready  (lane_sf_ready[5]),
    .sf_data   (lane_sf_data[5]),
    .llr_valid (lane_llr_valid[5]),
    .llr_ready (lane_llr_ready[5]),
    .llr_data  (lane_llr_data[5]),
    .llr_last  (lane_llr_last[5]),
    .idle      (lane_idle[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (lane_scan_out[5])
  );

  det_lane u_lane6 (
    .clk       (clk),
    .rst_n     (lane_rst_n[6]),
    .wk_valid  (lane_wk_valid[6]),
    .wk_ready  (lane_wk_ready[6]),
    .wk_data   (lane_wk_data[6][31:0]),
    .wk_type   (lane_wk_data[6][33:32]),
    .sf_valid  (lane_sf_valid[6]),
    .sf_ready  (lane_sf_ready[6]),
    .sf_data   (lane_sf_data[6]),
    .llr_valid (lane_llr_valid[6]),
    .llr_ready (lane_llr_ready[6]),
    .llr_data  (lane_llr_data[6]),
    .llr_last  (lane_llr_last[6]),
    .idle      (lane_idle[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (lane_scan_out[6])
  );

  det_lane u_lane7 (
    .clk       (clk),
    .rst_n     (lane_rst_n[7]),
    .wk_valid  (lane_wk_valid[7]),
    .wk_ready  (lane_wk_ready[7]),
    .wk_data   (lane_wk_data[7][31:0]),
    .wk_type   (lane_wk_data[7][33:32]),
    .sf_valid  (lane_sf_valid[7]),
    .sf_ready  (lane_sf_ready[7]),
    .sf_data   (lane_sf_data[7]),
    .llr_valid (lane_llr_valid[7]),
    .llr_ready (lane_llr_ready[7]),
    .llr_data  (lane_llr_data[7]),
    .llr_last  (lane_llr_last[7]),
    .idle      (lane_idle[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:32]),
    .scan_out  (lane_scan_out[7])
  );

  // CLAMPS
  logic        llr_valid_seen [8];
  logic [63:0] llr_data_seen  [8];
  logic        llr_last_seen  [8];
  logic [3:0]  scan_out_seen  [8];

  for (genvar l = 0; l < 4; l++) begin : g_north
    assign wk_ready_seen[l] = lane_wk_ready[l];
    assign sf_ready_seen[l] = lane_sf_ready[l];
    assign llr_valid_seen[l] = lane_llr_valid[l];
    assign llr_data_seen[l] = lane_llr_data[l];
    assign llr_last_seen[l] = lane_llr_last[l];
    assign scan_out_seen[l] = lane_scan_out[l];
  end

  // Each south lane's clamps take their enable from a register of their own, kept apart in synthesis
  // so that it stands beside them. One register for all 292 clamps broke the slew limit at lane 4.
  // The registers load the pin without a reset, so the clamps follow it by one cycle even in reset.
  for (genvar l = 4; l < 8; l++) begin : g_south
    logic clamp_enable;

    (* keep *)
    always_ff @(posedge clk) begin
      clamp_enable <= pwr_south_iso;
    end

    det_south_clamp u_south_clamp (
      .iso               (clamp_enable),
      .wk_ready          (lane_wk_ready[l]),
      .sf_ready          (lane_sf_ready[l]),
      .llr_valid         (lane_llr_valid[l]),
      .llr_data          (lane_llr_data[l]),
      .llr_last          (lane_llr_last[l]),
      .idle              (lane_idle[l]),
      .scan_out          (lane_scan_out[l]),
      .wk_ready_clamped  (wk_ready_seen[l]),
      .sf_ready_clamped  (sf_ready_seen[l]),
      .llr_valid_clamped (llr_valid_seen[l]),
      .llr_data_clamped  (llr_data_seen[l]),
      .llr_last_clamped  (llr_last_seen[l]),
      .idle_clamped      (lane_idle_seen[l]),
      .scan_out_clamped  (scan_out_seen[l])
    );
  end

  // each south lane's idle is captured beside its clamp before it crosses the spine
  always_ff @(posedge clk) begin
    south_idle <= lane_idle_seen;
  end

  // LLR MERGE
  logic        chain_valid [5];
  logic        chain_ready [5];
  logic [65:0] chain_data  [5];
  logic        token       [5];

  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign token[4] = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    det_llr_stage #(
      .COLUMN (c)
    ) u_llr_stage (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .pass_start  (pass_start),
      .tones       (tones),
      .lanes8      (lanes8),
      .west_valid  (chain_valid[c]),
      .west_ready  (chain_ready[c]),
      .west_data   (chain_data[c]),
      .token_in    (token[c+1]),
      .token_out   (token[c]),
      .north_valid (llr_valid_seen[c]),
      .north_ready (lane_llr_ready[c]),
      .north_data  (llr_data_seen[c]),
      .north_last  (llr_last_seen[c]),
      .south_valid (llr_valid_seen[c+4]),
      .south_ready (lane_llr_ready[c+4]),
      .south_data  (llr_data_seen[c+4]),
      .south_last  (llr_last_seen[c+4]),
      .east_valid  (chain_valid[c+1]),
      .east_ready  (chain_ready[c+1]),
      .east_data   (chain_data[c+1])
    );
  end

  det_llr_port u_llr_port (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .dec_open      (dec_open),
    .pass_start    (pass_start),
    .tones         (tones),
    .in_valid      (chain_valid[4]),
    .in_ready      (chain_ready[4]),
    .in_data       (chain_data[4][64:0]),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_ready (dec_llr_ready),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_last  (dec_llr_last),
    .pass_done     (pass_done)
  );

  // SCAN
  // The top's own chains are stitched by the flow, so their outputs stay low here. A lane chain ends on
  // a data register that no reset clears, unknown after the south row's power returns, so the lanes'
  // outputs are held low outside shift.
  assign scan_out[3:0] = '0;

  for (genvar l = 0; l < 8; l++) begin : g_scan
    assign scan_out[4+4*l +: 4] = scan_out_seen[l] & {4{scan_en}};
  end

endmodule
