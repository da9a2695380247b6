// A-priori port, soft-symbol maker and the soft-symbol beats to the lanes in detector order.
module det_soft_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_open,
  input  logic         pass_start,
  input  logic         pass_open,
  input  logic [11:0]  tones,
  input  logic [3:0]   symbols,
  input  logic         pass_two,
  input  logic         lanes8,
  input  logic [1:0]   mod0,
  input  logic [1:0]   mod1,
  input  logic         port_valid,
  output logic         port_ready,
  input  logic [63:0]  port_data,
  output logic [7:0]   sf_valid,
  input  logic [7:0]   sf_ready,
  output logic [31:0]  sf_data
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic        capture_valid;
  logic [63:0] capture_data;

  // the valid pin goes straight into a flop and is qualified by the ready that it met
  logic valid_pin;
  logic ready_met;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      ready_met <= 1'b0;
    end else begin
      valid_pin <= port_valid;
      ready_met <= port_ready;
    end
  end

  assign capture_valid = valid_pin & ready_met;

  always_ff @(posedge clk) begin
    capture_data <= port_data;
  end

  // WORDS LEFT IN THE PASS
  // The product takes two pipelined cycles and is loaded after them, which the port can wait.
  logic [13:0] product_low;
  logic [13:0] product_high;
  logic [15:0] elements;
  logic [1:0]  pass_load;
  logic [16:0] words_left;

  always_ff @(posedge clk) begin
    product_low <= tones * symbols[1:0];
    product_high <= tones * symbols[3:2];
    elements <= {2'd0, product_low} + {product_high, 2'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_load <= '0;
      words_left <= '0;
    end else begin
      pass_load <= {pass_load[0], pass_start & pass_two};
      if (pass_start)
        words_left <= '0;
      else if (pass_load[1])
        words_left <= {elements, 1'b0};
      else if (capture_valid)
        words_left <= words_left - 1'b1;
    end
  end

  // QUEUE
  logic [63:0] queue [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_used;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (capture_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_used <= queue_used + 3'(capture_valid) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_valid && queue_write == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= capture_data;
    end

    assign queue[entry] = word;
  end

  // a word may be taken in every cycle that ready is high, so ready counts it in advance
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_ready <= 1'b0;
    else
      port_ready <= dec_open & pass_open & pass_two
                  & 17'(capture_valid) + 17'(port_ready) < words_left
                  & {1'b0, queue_used} + 4'(capture_valid) + 4'(port_ready) + 4'd1 <= 4'(DEPTH);
  end

  // SOFT-SYMBOL MAKER
  logic        in_group;
  logic        maker_ready;
  logic        maker_valid;
  logic        maker_take;
  logic [31:0] layer0;
  logic [31:0] layer1;

  assign queue_pop = queue_used != 3'd0 & maker_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      in_group <= 1'b0;
    else if (queue_pop)
      in_group <= ~in_group;
  end

  det_soft_maker u_soft_maker (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (queue_used != 3'd0),
    .in_ready   (maker_ready),
    .in_llr     (queue[queue_read]),
    .in_mod     (in_group ? mod1 : mod0),
    .out_valid  (maker_valid),
    .out_ready  (maker_take),
    .out_layer0 (layer0),
    .out_layer1 (layer1)
  );

  // MAKER SLICE
  // The maker's stall is taken from a registered ready. Driven by the lanes' ready signals, it
  // crossed the spine and back into 658 of the maker's flops in one cycle.
  logic        pair_valid;
  logic        pair_take;
  logic [63:0] pair_data;

  det_link_slice #(
    .WIDTH (64)
  ) u_maker_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (maker_valid),
    .in_ready  (maker_take),
    .in_data   ({layer1, layer0}),
    .out_valid (pair_valid),
    .out_ready (pair_take),
    .out_data  (pair_data)
  );

  // BEATS IN DETECTOR ORDER
  logic       out_group;
  logic       out_layer;
  logic [2:0] walk_lane;
  logic       beat_taken;

  assign beat_taken = pair_valid & sf_ready[walk_lane];
  assign pair_take = beat_taken & out_layer;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      out_group <= 1'b0;
      out_layer <= 1'b0;
    end else if (beat_taken) begin
      out_layer <= ~out_layer;
      if (out_layer)
        out_group <= ~out_group;
    end
  end

  det_re_walker u_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pass_start & pass_two),
    .tones      (tones),
    .symbols    (symbols),
    .lanes8     (lanes8),
    .step       (pair_take & out_group),
    .active     (),
    .lane       (walk_lane),
    .round      (),
    .unit       (),
    .round_last ()
  );

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign sf_valid[l] = pair_valid && walk_lane == 3'(l);
  end

  assign sf_data = out_layer ? pair_data[63:32] : pair_data[31:0];

endmodule
