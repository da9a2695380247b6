// Power-controller interface of the south row.
module det_power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_south_req,
  input  logic pwr_south_iso,
  input  logic pwr_south_rst_n,
  input  logic eight_open,             // a pass with N = 8 is open
  input  logic south_lanes_idle,
  output logic pwr_south_idle,
  output logic south_rst_n,
  output logic south_busy              // no pass with N = 8 may open
);

  // PINS
  // These follow the pins through reset, as the clamp enables in det_top do.
  logic request;
  logic iso;

  always_ff @(posedge clk) begin
    request <= pwr_south_req;
    south_rst_n <= pwr_south_rst_n;
  end

  // The clamp enables in det_top load the same pin, so iso is kept apart from them in synthesis.
  // Merged into one of them, it would pull that register away from its clamps.
  (* keep *)
  always_ff @(posedge clk) begin
    iso <= pwr_south_iso;
  end

  // SEQUENCE
  typedef enum logic [1:0] {
    RUN,
    IDLE,
    ISOLATED
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      RUN:
        if (request && !eight_open && south_lanes_idle)
          state_next = IDLE;
      IDLE:
        if (pwr_south_iso)
          state_next = ISOLATED;
        else if (!pwr_south_req)
          state_next = RUN;
      default:
        if (!pwr_south_iso)
          state_next = RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      pwr_south_idle <= 1'b0;
    end else begin
      state <= state_next;
      pwr_south_idle <= state_next != RUN;
    end
  end

  assign south_busy = request | iso | ~south_rst_n | pwr_south_idle;

endmodule
