// Solver results in group-RE order, z and rho on one exponent per layer.
module det_solver_output #(
  parameter int MAC_CELLS = 4,
  parameter int MANT = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  capture,
  input  logic                  apply,
  input  logic [2:0]            run_slots,
  input  logic [1:0]            run_cell4,
  input  logic [5:0]            run_samples,
  input  logic [2*MANT+7:0]     cell_value [MAC_CELLS][8],
  output logic                  busy,
  output logic                  eq_valid,
  input  logic                  eq_ready,
  output logic                  eq_group,
  output logic [17:0]           eq_z0_i,
  output logic [17:0]           eq_z0_q,
  output logic [17:0]           eq_rho0,
  output logic [7:0]            eq_exp0,
  output logic [17:0]           eq_z1_i,
  output logic [17:0]           eq_z1_q,
  output logic [17:0]           eq_rho1,
  output logic [7:0]            eq_exp1
);

  localparam int VALUE = 2 * MANT + 8;
  localparam int DROP = MANT - 18;
  // a mantissa narrower than the 18-bit output is first widened at the bottom
  localparam int WIDEN = (DROP < 0) ? -DROP : 0;
  localparam int FIELD = MANT + WIDEN;
  localparam logic [1:0] CELL4_GROUP0 = 2'd1;
  localparam logic [1:0] CELL4_GROUP1 = 2'd2;

  // CAPTURED RESULTS
  // The results are held inverted. The kit's flops have only an inverted
  // output, so this takes them from the register files without an inverter
  logic [VALUE-1:0] held_inverted [MAC_CELLS][8];
  logic             held_apply;
  logic [2:0]       held_slots;
  logic [1:0]       held_cell4;
  logic [5:0]       held_samples;
  logic [3:0]       position;

  logic gated_clk;

  det_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int mac = 0; mac < MAC_CELLS; mac++) begin
      for (int index = 0; index < 8; index++)
        held_inverted[mac][index] <= ~cell_value[mac][index];
    end
    held_apply <= apply;
    held_slots <= run_slots;
    held_cell4 <= run_cell4;
    held_samples <= run_samples;
  end

  // POSITION TO CELL
  // an apply batch holds three REs for each cell pair; position 6 p + 2 s + g
  // is group g of sample s of pair p
  logic [2:0] source;
  logic [1:0] sub;
  logic       present;
  logic       last;
  logic       group;
  logic       pair;
  logic [2:0] offset;

  assign pair = position >= 4'd6;
  assign offset = 3'(pair ? position - 4'd6 : position);

  always_comb begin
    source = position[2:0];
    sub = 2'd0;
    present = 1'b0;
    last = 1'b0;
    if (held_apply) begin
      source = {1'b0, pair, offset[0]};
      sub = 2'(offset[2:1]);
      present = held_samples[3'(pair ? 3 : 0) + 3'(offset[2:1])];
      last = position == 4'd11;
    end else if (MAC_CELLS == 5 && held_cell4 == CELL4_GROUP1) begin
      source = (position == 4'd0) ? 3'd4 : 3'(position - 4'd1);
      present = (position == 4'd0) || held_slots[source[2:1]];
      last = position == 4'd4;
    end else begin
      source = position[2:0];
      if (position < 4'd4)
        present = held_slots[position[2:1]];
      else
        present = held_cell4 == CELL4_GROUP0;
      last = position == 4'(MAC_CELLS - 1);
    end
    group = (source == 3'd4) ? (held_cell4 == CELL4_GROUP1) : source[0];
  end

  // PACKING
  function automatic logic [19:0] plan(input logic [VALUE-1:0] z, input logic [VALUE-1:0] rho);
    logic signed [7:0] z_e;
    logic signed [7:0] rho_e;
    logic signed [8:0] exponent;
    logic [8:0]        z_shift;
    logic [8:0]        rho_shift;
    logic signed [8:0] out_exp;
    z_e = z[VALUE-1 -: 8];
    rho_e = rho[VALUE-1 -: 8];
    exponent = (z_e > rho_e) ? 9'(z_e) : 9'(rho_e);
    out_exp = exponent + 9'(DROP);
    // the output exponent stays in 8 bits: a result below 2^-128 loses low bits
    if (out_exp < -9'sd128) begin
      exponent = exponent + (-9'sd128 - out_exp);
      out_exp = -9'sd128;
    end
    z_shift = 9'(exponent - 9'(z_e) + 9'(DROP + WIDEN));
    rho_shift = 9'(exponent - 9'(rho_e) + 9'(DROP + WIDEN));
    if (out_exp > 9'sd127)
      out_exp = 9'sd127;
    return {out_exp[7:0], (rho_shift > 9'd63) ? 6'd63 : rho_shift[5:0], (z_shift > 9'd63) ? 6'd63 : z_shift[5:0]};
  endfunction

  function automatic logic [61:0] pack(input logic [VALUE-1:0] z, input logic [VALUE-1:0] rho,
                                       input logic [19:0] shifts);
    logic signed [FIELD-1:0] z_i;
    logic signed [FIELD-1:0] z_q;
    logic signed [FIELD-1:0] rho_m;
    logic signed [FIELD-1:0] out_i;
    logic signed [FIELD-1:0] out_q;
    logic signed [FIELD-1:0] out_rho;
    z_i = FIELD'(signed'(z[MANT-1:0])) <<< WIDEN;
    z_q = FIELD'(signed'(z[2*MANT-1:MANT])) <<< WIDEN;
    rho_m = rho[MANT-1] ? '0 : FIELD'(signed'(rho[MANT-1:0])) <<< WIDEN;
    out_i = z_i >>> shifts[5:0];
    out_q = z_q >>> shifts[5:0];
    out_rho = rho_m >>> shifts[11:6];
    return {shifts[19:12], out_rho[17:0], out_q[17:0], out_i[17:0]};
  endfunction

  // PICK STAGE
  // the result is picked in one cycle and packed in the next, each stage
  // holding while the one after it is full
  logic             pick_valid;
  logic             pick_group;
  logic [VALUE-1:0] pick_z0;
  logic [VALUE-1:0] pick_z1;
  logic [VALUE-1:0] pick_rho0;
  logic [VALUE-1:0] pick_rho1;
  logic [19:0]      pick_plan0;
  logic [19:0]      pick_plan1;
  logic [VALUE-1:0] select_z0;
  logic [VALUE-1:0] select_z1;
  logic             pick_load;
  logic             pack_load;
  logic [61:0]      layer0;
  logic [61:0]      layer1;

  assign pack_load = pick_valid && (!eq_valid || eq_ready);
  assign pick_load = busy && present && (!pick_valid || pack_load);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else if (pick_load)
      pick_valid <= 1'b1;
    else if (pack_load)
      pick_valid <= 1'b0;
  end

  assign select_z0 = ~held_inverted[source][(sub == 2'd0) ? 0 : (sub == 2'd1) ? 4 : 6];
  assign select_z1 = ~held_inverted[source][(sub == 2'd0) ? 1 : (sub == 2'd1) ? 5 : 7];

  logic pick_clk;

  det_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_load),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_group <= group;
    pick_z0 <= select_z0;
    pick_z1 <= select_z1;
    pick_rho0 <= ~held_inverted[source][2];
    pick_rho1 <= ~held_inverted[source][3];
  end

  assign pick_plan0 = plan(pick_z0, pick_rho0);
  assign pick_plan1 = plan(pick_z1, pick_rho1);
  assign layer0 = pack(pick_z0, pick_rho0, pick_plan0);
  assign layer1 = pack(pick_z1, pick_rho1, pick_plan1);

  // HANDSHAKE
  logic advance;
  assign advance = busy && (!present || pick_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      position <= '0;
    end else if (capture) begin
      busy <= 1'b1;
      position <= '0;
    end else if (advance) begin
      position <= position + 4'd1;
      if (last)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      eq_valid <= 1'b0;
    else if (pack_load)
      eq_valid <= 1'b1;
    else if (eq_ready)
      eq_valid <= 1'b0;
  end

  logic pack_clk;

  det_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (pack_load),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    eq_group <= pick_group;
    {eq_exp0, eq_rho0, eq_z0_q, eq_z0_i} <= layer0;
    {eq_exp1, eq_rho1, eq_z1_q, eq_z1_i} <= layer1;
  end

endmodule
