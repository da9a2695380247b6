// Max-log demapper turning each layer's z, rho and exponent into sixteen scaled 4-bit LLRs.
module det_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_group,
  input  logic [1:0]  in_mod,
  input  logic [7:0]  in_scale,
  input  logic [17:0] in_z0_i,
  input  logic [17:0] in_z0_q,
  input  logic [17:0] in_rho0,
  input  logic [7:0]  in_exp0,
  input  logic [17:0] in_z1_i,
  input  logic [17:0] in_z1_q,
  input  logic [17:0] in_rho1,
  input  logic [7:0]  in_exp1,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_group,
  output logic [63:0] out_llr
);

  localparam int DEPTH = 5;

  // CREDITS
  // A group-RE is taken only when the output queue is sure to have room for it,
  // so the datapath never stalls and out_ready reaches no pipeline enable.
  logic [2:0] credits_used;
  logic       accept;
  logic       pop;
  logic       hold_valid;
  logic       hold_layer;

  assign in_ready = (credits_used != 3'(DEPTH)) & (~hold_valid | hold_layer);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_used <= '0;
    else if (accept & ~pop)
      credits_used <= credits_used + 3'd1;
    else if (pop & ~accept)
      credits_used <= credits_used - 3'd1;
  end

  // GROUP GAINS
  logic [2:0]  scale_zeros;
  logic [7:0]  scale_normal;
  logic [16:0] level_constant;
  logic [16:0] energy_constant;
  logic [24:0] level_product;
  logic [24:0] energy_product;

  always_comb begin
    scale_zeros = 3'd7;
    for (int k = 0; k < 8; k++) begin
      if (in_scale[k])
        scale_zeros = 3'(7 - k);
    end
  end

  assign scale_normal = in_scale << scale_zeros;

  // 2^(17+mod) / sqrt(N) and 2^(17+mod) / N for N = 2, 10, 42, 170
  always_comb begin
    case (in_mod)
      2'd0: begin
        level_constant = 17'd92682;
        energy_constant = 17'd65536;
      end
      2'd1: begin
        level_constant = 17'd82897;
        energy_constant = 17'd26214;
      end
      2'd2: begin
        level_constant = 17'd80899;
        energy_constant = 17'd12483;
      end
      default: begin
        level_constant = 17'd80422;
        energy_constant = 17'd6168;
      end
    endcase
  end

  assign level_product = scale_normal * level_constant;
  assign energy_product = scale_normal * energy_constant;

  // LAYER SHIFTS
  // right shift of the max-log value, biased by 3 and clamped to 0..28
  logic signed [9:0] shift0_raw;
  logic signed [9:0] shift1_raw;
  logic [4:0]        shift0;
  logic [4:0]        shift1;

  assign shift0_raw = $signed({6'd0, scale_zeros} + {8'd0, in_mod}) - 10'($signed(in_exp0)) - 10'sd2;
  assign shift1_raw = $signed({6'd0, scale_zeros} + {8'd0, in_mod}) - 10'($signed(in_exp1)) - 10'sd2;

  always_comb begin
    if (shift0_raw < 0)
      shift0 = 5'd0;
    else if (shift0_raw > 10'sd28)
      shift0 = 5'd28;
    else
      shift0 = shift0_raw[4:0];
    if (shift1_raw < 0)
      shift1 = 5'd0;
    else if (shift1_raw > 10'sd28)
      shift1 = 5'd28;
    else
      shift1 = shift1_raw[4:0];
  end

  // HOLD STAGE
  // Layer 1 moves into the places of layer 0 after the first beat, so the
  // multipliers read fixed registers.
  logic        hold_group;
  logic [1:0]  hold_mod;
  logic [17:0] hold_level_gain;
  logic [16:0] hold_energy_gain;
  logic [17:0] hold_z [4];
  logic [17:0] hold_rho [2];
  logic [4:0]  hold_shift [2];

  // one layer a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_layer <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
      hold_layer <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= ~hold_layer;
      hold_layer <= ~hold_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_group <= in_group;
      hold_mod <= in_mod;
      hold_level_gain <= level_product[24:7];
      hold_energy_gain <= energy_product[23:7];
      hold_z[0] <= in_z0_i;
      hold_z[1] <= in_z0_q;
      hold_z[2] <= in_z1_i;
      hold_z[3] <= in_z1_q;
      hold_rho[0] <= in_rho0;
      hold_rho[1] <= in_rho1;
      hold_shift[0] <= shift0;
      hold_shift[1] <= shift1;
    end else if (hold_valid & ~hold_layer) begin
      hold_z[0] <= hold_z[2];
      hold_z[1] <= hold_z[3];
      hold_rho[0] <= hold_rho[1];
      hold_shift[0] <= hold_shift[1];
    end
  end

  // SCALED LAYER
  logic signed [36:0] level_product_axis [2];
  logic        [34:0] energy_product_layer;

  assign level_product_axis[0] = $signed(hold_z[0]) * $signed({1'b0, hold_level_gain});
  assign level_product_axis[1] = $signed(hold_z[1]) * $signed({1'b0, hold_level_gain});
  assign energy_product_layer = hold_rho[0] * hold_energy_gain;

  logic               scaled_valid;
  logic               scaled_layer;
  logic               scaled_group;
  logic [1:0]         scaled_mod;
  logic signed [18:0] scaled_level [2];
  logic        [17:0] scaled_energy;
  logic [4:0]         scaled_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= hold_valid;
  end

  always_ff @(posedge clk) begin
    scaled_layer <= hold_layer;
    scaled_group <= hold_group;
    scaled_mod <= hold_mod;
    scaled_level[0] <= level_product_axis[0][35:17];
    scaled_level[1] <= level_product_axis[1][35:17];
    scaled_energy <= energy_product_layer[34:17];
    scaled_shift <= hold_shift[0];
  end

  // NEAREST LEVEL
  logic [6:0] threshold_used;

  always_comb begin
    case (scaled_mod)
      2'd0:    threshold_used = 7'b0000000;
      2'd1:    threshold_used = 7'b0000001;
      2'd2:    threshold_used = 7'b0000111;
      default: threshold_used = 7'b1111111;
    endcase
  end

  logic              nearest_valid;
  logic              nearest_layer;
  logic              nearest_group;
  logic [1:0]        nearest_mod;
  logic [1:0]        nearest_negative;
  logic [18:0]       nearest_level [2];
  logic [2:0]        nearest_region [2];
  logic [17:0]       nearest_energy;
  logic [4:0]        nearest_shift;

  for (genvar a = 0; a < 2; a++) begin : g_nearest
    logic [18:0] fold;
    logic [6:0]  above;
    logic [2:0]  region;

    assign fold = scaled_level[a][18] ? ~scaled_level[a] : scaled_level[a];

    // |z| > 2m rho, written for the folded value |z| - sign
    for (genvar m = 1; m <= 7; m++) begin : g_threshold
      logic [21:0] boundary;

      assign boundary = scaled_energy * 22'(2 * m);
      assign above[m-1] = {3'b000, fold, 1'b1} > {boundary, ~scaled_level[a][18]};
    end

    always_comb begin
      region = '0;
      for (int k = 0; k < 7; k++)
        region = region + 3'(above[k] & threshold_used[k]);
    end

    always_ff @(posedge clk) begin
      nearest_negative[a] <= scaled_level[a][18];
      nearest_level[a] <= scaled_level[a][18] ? 19'(-scaled_level[a]) : scaled_level[a];
      nearest_region[a] <= region;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      nearest_valid <= 1'b0;
    else
      nearest_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    nearest_layer <= scaled_layer;
    nearest_group <= scaled_group;
    nearest_mod <= scaled_mod;
    nearest_energy <= scaled_energy;
    nearest_shift <= scaled_shift;
  end

  // THRESHOLD DISTANCES
  // The distance above is not used in the outer region, where it can be negative.
  logic        distance_valid;
  logic        distance_layer;
  logic        distance_group;
  logic [1:0]  distance_mod;
  logic [1:0]  distance_negative;
  logic [2:0]  distance_region [2];
  logic [18:0] distance_below [2];
  logic [19:0] distance_above [2];
  logic [17:0] distance_energy;
  logic [4:0]  distance_shift;

  for (genvar a = 0; a < 2; a++) begin : g_distance
    logic [18:0]        below_raw;
    logic signed [22:0] above_raw;

    assign below_raw = 19'(nearest_level[a] - nearest_energy * {nearest_region[a], 1'b0});
    assign above_raw = 23'(nearest_energy * {nearest_region[a], 1'b0}) + {4'd0, nearest_energy, 1'b0}
                     - {4'd0, nearest_level[a]};

    always_ff @(posedge clk) begin
      distance_region[a] <= nearest_region[a];
      distance_below[a] <= below_raw;
      distance_above[a] <= above_raw[22] ? 20'd0 : above_raw[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      distance_valid <= 1'b0;
    else
      distance_valid <= nearest_valid;
  end

  always_ff @(posedge clk) begin
    distance_layer <= nearest_layer;
    distance_group <= nearest_group;
    distance_mod <= nearest_mod;
    distance_negative <= nearest_negative;
    distance_energy <= nearest_energy;
    distance_shift <= nearest_shift;
  end

  // LLR SCALE
  // Values of 8 LLR units and more saturate every code that uses them, and rho
  // of 4 units and more every code that weights it twice or more, so both clamp.
  logic        aligned_valid;
  logic        aligned_layer;
  logic        aligned_group;
  logic [1:0]  aligned_mod;
  logic [1:0]  aligned_negative;
  logic [2:0]  aligned_region [2];
  logic [14:0] aligned_below [2];
  logic [14:0] aligned_above [2];
  logic [13:0] aligned_energy;
  logic [32:0] energy_shifted;

  for (genvar a = 0; a < 2; a++) begin : g_aligned
    logic [33:0] below_shifted;
    logic [34:0] above_shifted;

    assign below_shifted = {distance_below[a], 15'd0} >> distance_shift;
    assign above_shifted = {distance_above[a], 15'd0} >> distance_shift;

    always_ff @(posedge clk) begin
      aligned_region[a] <= distance_region[a];
      aligned_below[a] <= (below_shifted[33:15] != '0) ? '1 : below_shifted[14:0];
      aligned_above[a] <= (above_shifted[34:15] != '0) ? '1 : above_shifted[14:0];
    end
  end

  assign energy_shifted = {distance_energy, 15'd0} >> distance_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= distance_valid;
  end

  always_ff @(posedge clk) begin
    aligned_layer <= distance_layer;
    aligned_group <= distance_group;
    aligned_mod <= distance_mod;
    aligned_negative <= distance_negative;
    aligned_energy <= (energy_shifted[32:14] != '0) ? '1 : energy_shifted[13:0];
  end

  // BIT LLRS
  // bit j of the layer is axis bit j / 2 of I for even j and of Q for odd j
  logic [31:0] codes;

  for (genvar j = 0; j < 8; j++) begin : g_bit
    det_demap_llr #(
      .AXIS_BIT (j / 2)
    ) u_llr (
      .clk      (clk),
      .mod      (aligned_mod),
      .region   (aligned_region[j % 2]),
      .negative (aligned_negative[j % 2]),
      .below    (aligned_below[j % 2]),
      .above    (aligned_above[j % 2]),
      .energy   (aligned_energy),
      .code     (codes[4*j +: 4])
    );
  end

  logic code_valid;
  logic code_layer;
  logic code_group;

  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= aligned_valid;
  end

  always_ff @(posedge clk) begin
    code_layer <= aligned_layer;
    code_group <= aligned_group;
  end

  // OUTPUT QUEUE
  // Each layer writes its codes straight into the entry being built.
  logic [64:0] queue [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  queue_count;
  logic        push;

  assign push = code_valid & code_layer;
  assign pop = out_valid & out_ready;
  assign out_valid = queue_count != '0;
  assign {out_group, out_llr} = queue[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      if (pop)
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      if (push & ~pop)
        queue_count <= queue_count + 3'd1;
      else if (pop & ~push)
        queue_count <= queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      queue[write_index][64] <= code_group;
      if (code_layer)
        queue[write_index][63:32] <= codes;
      else
        queue[write_index][31:0] <= codes;
    end
  end

endmodule
