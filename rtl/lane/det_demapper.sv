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

  // PIPELINE CONTROL
  // Every stage moves when the output register is empty or taken. Layer 0 of
  // a group-RE enters the front stage straight from the ports and layer 1
  // follows from the hold register in the next cycle.
  logic advance;
  logic accept;
  logic hold_pending;

  assign advance = ~out_valid | out_ready;
  assign in_ready = advance & ~hold_pending;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_pending <= 1'b0;
    else if (accept)
      hold_pending <= 1'b1;
    else if (advance)
      hold_pending <= 1'b0;
  end

  // INPUT FIELDS
  // Magnitudes in ones' complement, cut to their top 12 bits. A rho with its
  // top bit set moves every field one place down and the exponent one up.
  function automatic logic [11:0] top_magnitude(input logic [17:0] z, input logic pre);
    logic [16:0] magnitude;
    magnitude = z[17] ? ~z[16:0] : z[16:0];
    return pre ? {1'b0, magnitude[16:6]} : magnitude[16:5];
  endfunction

  logic [2:0] scale_zeros;
  logic [7:0] scale_normal;

  always_comb begin
    scale_zeros = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (in_scale[k])
        scale_zeros = 3'(7 - k);
    end
  end

  assign scale_normal = in_scale << scale_zeros;

  logic [11:0] field_z [2][2];
  logic [11:0] field_rho [2];
  logic [1:0]  field_negative [2];
  logic [8:0]  field_exp [2];

  for (genvar l = 0; l < 2; l++) begin : g_field
    logic [17:0] z_i;
    logic [17:0] z_q;
    logic [17:0] rho;
    logic [7:0]  exponent;

    assign z_i = l ? in_z1_i : in_z0_i;
    assign z_q = l ? in_z1_q : in_z0_q;
    assign rho = l ? in_rho1 : in_rho0;
    assign exponent = l ? in_exp1 : in_exp0;
    assign field_z[l][0] = top_magnitude(z_i, rho[17]);
    assign field_z[l][1] = top_magnitude(z_q, rho[17]);
    assign field_rho[l] = rho[17] ? rho[17:6] : rho[16:5];
    assign field_negative[l] = {z_q[17], z_i[17]};
    assign field_exp[l] = 9'($signed(exponent)) + {8'd0, rho[17]};
  end

  // HOLD
  logic        hold_group;
  logic [1:0]  hold_mod;
  logic [7:0]  hold_normal;
  logic [2:0]  hold_zeros;
  logic [11:0] hold_z [2];
  logic [11:0] hold_rho;
  logic [1:0]  hold_negative;
  logic [8:0]  hold_exp;

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_group <= in_group;
      hold_mod <= in_mod;
      hold_normal <= scale_normal;
      hold_zeros <= scale_zeros;
      hold_z[0] <= field_z[1][0];
      hold_z[1] <= field_z[1][1];
      hold_rho <= field_rho[1];
      hold_negative <= field_negative[1];
      hold_exp <= field_exp[1];
    end
  end

  // FRONT
  // U = 2^j a |z| and R = 2^j rho / N by shift-and-add, 2 fraction bits
  logic        source_group;
  logic [1:0]  source_mod;
  logic [7:0]  source_normal;
  logic [2:0]  source_zeros;
  logic [11:0] source_z [2];
  logic [11:0] source_rho;
  logic [1:0]  source_negative;
  logic [8:0]  source_exp;

  assign source_group = hold_pending ? hold_group : in_group;
  assign source_mod = hold_pending ? hold_mod : in_mod;
  assign source_normal = hold_pending ? hold_normal : scale_normal;
  assign source_zeros = hold_pending ? hold_zeros : scale_zeros;
  assign source_z[0] = hold_pending ? hold_z[0] : field_z[0][0];
  assign source_z[1] = hold_pending ? hold_z[1] : field_z[0][1];
  assign source_rho = hold_pending ? hold_rho : field_rho[0];
  assign source_negative = hold_pending ? hold_negative : field_negative[0];
  assign source_exp = hold_pending ? hold_exp : field_exp[0];

  // One adder tree with operands chosen by the modulation. A negative
  // operand enters inverted, and its +1 is added with the others.
  function automatic logic [17:0] level_terms(input logic [11:0] x, input logic [1:0] mod);
    logic [17:0] v;
    logic [17:0] term [5];
    logic [1:0]  ones;
    v = 18'(x);
    term[0] = v << (2 + mod);
    case (mod)
      2'd0: begin
        term[1] = ~v;
        term[2] = ~(v >> 2);
        term[3] = v >> 4;
        term[4] = v >> 6;
        ones = 2'd2;
      end
      2'd1: begin
        term[1] = v << 1;
        term[2] = v >> 4;
        term[3] = v >> 6;
        term[4] = v >> 9;
        ones = 2'd0;
      end
      2'd2: begin
        term[1] = v << 2;
        term[2] = ~(v >> 2);
        term[3] = ~(v >> 8);
        term[4] = '0;
        ones = 2'd2;
      end
      default: begin
        term[1] = v << 3;
        term[2] = ~v;
        term[3] = v >> 2;
        term[4] = v >> 6;
        ones = 2'd1;
      end
    endcase
    return term[0] + term[1] + term[2] + term[3] + term[4] + 18'(ones);
  endfunction

  function automatic logic [13:0] energy_terms(input logic [11:0] x, input logic [1:0] mod);
    logic [13:0] v;
    logic [13:0] term [4];
    v = 14'(x);
    if (mod == 2'd0) begin
      term[0] = v << 1;
      term[1] = '0;
      term[2] = '0;
      term[3] = '0;
    end else begin
      term[0] = v << 2;
      term[1] = ~v;
      term[2] = v >> (2 * mod);
      term[3] = ~(v >> (2 * mod + 2));
    end
    return term[0] + term[1] + term[2] + term[3] + ((mod == 2'd0) ? 14'd0 : 14'd2);
  endfunction

  // Right shift of the distance into LLR units with 8 fraction bits. Beyond
  // 0..29 every distance saturates or vanishes, so the amount is clamped.
  logic signed [9:0] amount_raw;
  logic [4:0]        amount;
  logic [2:0]        grid_shift;

  always_comb begin
    case (source_mod)
      2'd0:    grid_shift = 3'd0;
      2'd1:    grid_shift = 3'd3;
      2'd2:    grid_shift = 3'd5;
      default: grid_shift = 3'd7;
    endcase
  end

  assign amount_raw = $signed({6'd0, grid_shift} + {7'd0, source_zeros}) - 10'sd5 - 10'($signed(source_exp));
  assign amount = amount_raw < 0 ? 5'd0 : (amount_raw > 10'sd29 ? 5'd29 : amount_raw[4:0]);

  logic        front_valid;
  logic        front_layer;
  logic        front_group;
  logic [1:0]  front_mod;
  logic [7:0]  front_normal;
  logic [4:0]  front_amount;
  logic [1:0]  front_negative;
  logic [17:0] front_level [2];
  logic [13:0] front_energy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      front_valid <= 1'b0;
    else if (advance)
      front_valid <= accept | hold_pending;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      front_layer <= hold_pending;
      front_group <= source_group;
      front_mod <= source_mod;
      front_normal <= source_normal;
      front_amount <= amount;
      front_negative <= source_negative;
      front_level[0] <= level_terms(source_z[0], source_mod);
      front_level[1] <= level_terms(source_z[1], source_mod);
      front_energy <= energy_terms(source_rho, source_mod);
    end
  end

  // REGION STEPS
  // c counts the thresholds 2mR below U, found as 4 b2 + 2 b1 + b0 by
  // restoring steps against 8R, 4R and 2R; a tie keeps the lower region.
  localparam int STEPS = 3;

  logic        step_valid [STEPS];
  logic        step_layer [STEPS];
  logic        step_group [STEPS];
  logic [1:0]  step_mod [STEPS];
  logic [7:0]  step_normal [STEPS];
  logic [4:0]  step_amount [STEPS];
  logic [1:0]  step_negative [STEPS];
  logic [13:0] step_energy [STEPS];
  logic [17:0] step_rest [STEPS][2];
  logic [2:0]  step_region [STEPS][2];

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic        last_valid;
    logic        last_layer;
    logic        last_group;
    logic [1:0]  last_mod;
    logic [7:0]  last_normal;
    logic [4:0]  last_amount;
    logic [1:0]  last_negative;
    logic [13:0] last_energy;
    logic [17:0] last_rest [2];
    logic [2:0]  last_region [2];
    logic        used;

    if (s == 0) begin : g_first
      assign last_valid = front_valid;
      assign last_layer = front_layer;
      assign last_group = front_group;
      assign last_mod = front_mod;
      assign last_normal = front_normal;
      assign last_amount = front_amount;
      assign last_negative = front_negative;
      assign last_energy = front_energy;
      assign last_rest[0] = front_level[0];
      assign last_rest[1] = front_level[1];
      assign last_region[0] = '0;
      assign last_region[1] = '0;
    end else begin : g_next
      assign last_valid = step_valid[s-1];
      assign last_layer = step_layer[s-1];
      assign last_group = step_group[s-1];
      assign last_mod = step_mod[s-1];
      assign last_normal = step_normal[s-1];
      assign last_amount = step_amount[s-1];
      assign last_negative = step_negative[s-1];
      assign last_energy = step_energy[s-1];
      assign last_rest[0] = step_rest[s-1][0];
      assign last_rest[1] = step_rest[s-1][1];
      assign last_region[0] = step_region[s-1][0];
      assign last_region[1] = step_region[s-1][1];
    end

    // 8R from 256-QAM on, 4R from 64-QAM on, 2R from 16-QAM on
    assign used = (s == 0) ? last_mod == 2'd3 : (s == 1) ? last_mod[1] : last_mod != 2'd0;

    for (genvar a = 0; a < 2; a++) begin : g_axis
      logic signed [18:0] difference;
      logic               take;

      assign difference = $signed({1'b0, last_rest[a]}) - $signed({1'b0, 18'(last_energy) << (3 - s)});
      assign take = used & ~difference[18] & (difference != '0);

      always_ff @(posedge clk) begin
        if (advance) begin
          step_rest[s][a] <= take ? difference[17:0] : last_rest[a];
          step_region[s][a] <= last_region[a] | (take ? 3'(1 << (2 - s)) : 3'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        step_valid[s] <= 1'b0;
      else if (advance)
        step_valid[s] <= last_valid;
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        step_layer[s] <= last_layer;
        step_group[s] <= last_group;
        step_mod[s] <= last_mod;
        step_normal[s] <= last_normal;
        step_amount[s] <= last_amount;
        step_negative[s] <= last_negative;
        step_energy[s] <= last_energy;
      end
    end
  end

  // NEARER THRESHOLD AND LLR GRID
  // The distance above is used only when it is the nearer one, so the
  // outermost region, where it can be negative, never selects it.
  logic [2:0]  outer_region;
  logic [28:0] energy_wide;
  logic [12:0] energy_grid;

  assign outer_region = (3'd1 << step_mod[STEPS-1]) - 3'd1;
  assign energy_wide = {step_energy[STEPS-1], 15'd0} >> (5'd2 + step_amount[STEPS-1]);
  assign energy_grid = (energy_wide[28:13] != '0) ? '1 : energy_wide[12:0];

  logic        grid_valid;
  logic        grid_layer;
  logic        grid_group;
  logic [1:0]  grid_mod;
  logic [7:0]  grid_normal;
  logic [1:0]  grid_negative;
  logic [1:0]  grid_above;
  logic [2:0]  grid_region [2];
  logic [10:0] grid_near [2];
  logic [12:0] grid_energy;

  for (genvar a = 0; a < 2; a++) begin : g_near
    logic [17:0] below;
    logic [18:0] above;
    logic        near_above;
    logic [17:0] near;
    logic [28:0] near_wide;

    assign below = step_rest[STEPS-1][a];
    assign above = {4'd0, step_energy[STEPS-1], 1'b0} - {1'b0, below};
    assign near_above = (step_region[STEPS-1][a] != outer_region) & (below > {4'd0, step_energy[STEPS-1]});
    assign near = near_above ? above[17:0] : below;
    assign near_wide = {near, 11'd0} >> step_amount[STEPS-1];

    always_ff @(posedge clk) begin
      if (advance) begin
        grid_above[a] <= near_above;
        grid_region[a] <= step_region[STEPS-1][a];
        grid_near[a] <= (near_wide[28:11] != '0) ? '1 : near_wide[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      grid_valid <= 1'b0;
    else if (advance)
      grid_valid <= step_valid[STEPS-1];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      grid_layer <= step_layer[STEPS-1];
      grid_group <= step_group[STEPS-1];
      grid_mod <= step_mod[STEPS-1];
      grid_normal <= step_normal[STEPS-1];
      grid_negative <= step_negative[STEPS-1];
      grid_energy <= energy_grid;
    end
  end

  // LLR SCALE
  // (2 x + 1) * normal / 256, rounded, which centres the floor of the grid
  logic [21:0] energy_product;
  logic [19:0] near_product [2];

  assign energy_product = {grid_energy, 1'b1} * grid_normal + 22'd128;
  assign near_product[0] = {grid_near[0], 1'b1} * grid_normal + 20'd128;
  assign near_product[1] = {grid_near[1], 1'b1} * grid_normal + 20'd128;

  logic        scaled_valid;
  logic        scaled_layer;
  logic        scaled_group;
  logic [1:0]  scaled_mod;
  logic [1:0]  scaled_negative;
  logic [1:0]  scaled_above;
  logic [2:0]  scaled_region [2];
  logic [11:0] scaled_near [2];
  logic [13:0] scaled_energy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else if (advance)
      scaled_valid <= grid_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled_layer <= grid_layer;
      scaled_group <= grid_group;
      scaled_mod <= grid_mod;
      scaled_negative <= grid_negative;
      scaled_above <= grid_above;
      scaled_region <= grid_region;
      scaled_near[0] <= near_product[0][19:8];
      scaled_near[1] <= near_product[1][19:8];
      scaled_energy <= energy_product[21:8];
    end
  end

  // BIT LLRS
  // bit j of the layer is axis bit j / 2 of I for even j and of Q for odd j
  logic [31:0] codes;

  for (genvar j = 0; j < 8; j++) begin : g_bit
    det_demap_llr #(
      .AXIS_BIT (j / 2)
    ) u_llr (
      .clk        (clk),
      .advance    (advance),
      .mod        (scaled_mod),
      .region     (scaled_region[j % 2]),
      .near_above (scaled_above[j % 2]),
      .negative   (scaled_negative[j % 2]),
      .near       (scaled_near[j % 2]),
      .energy     (scaled_energy),
      .code       (codes[4*j +: 4])
    );
  end

  logic code_valid;
  logic code_layer;
  logic code_group;

  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else if (advance)
      code_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      code_layer <= scaled_layer;
      code_group <= scaled_group;
    end
  end

  // OUTPUT
  // Layer 0 writes the lower half while the register is empty or being taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= code_valid & code_layer;
  end

  always_ff @(posedge clk) begin
    if (advance & code_valid) begin
      if (code_layer) begin
        out_llr[63:32] <= codes;
        out_group <= code_group;
      end else begin
        out_llr[31:0] <= codes;
      end
    end
  end

endmodule
