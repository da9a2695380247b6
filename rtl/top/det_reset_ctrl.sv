// Reset synchronizers for both clock domains and the decoder restart handshake.
module det_reset_ctrl (
  input  logic clk,
  input  logic clk_fe,
  input  logic rst_n,
  input  logic rst_fe_n,
  input  logic dec_restart_ack,
  output logic clk_rst_n,          // data path, clk
  output logic fe_live,            // data path may run, clk_fe, next-state view
  output logic fe_rst_n,           // data path, clk_fe
  output logic pwr_rst_n,          // rst_n alone, clk
  output logic dec_open,           // decoder ports may move, next-state view
  output logic dec_restart
);

  // PINS INTO BOTH DOMAINS
  logic rst_pin_clk;
  logic rst_fe_pin_clk;
  logic rst_pin_fe;
  logic rst_fe_pin_fe;

  det_sync u_sync_rst_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_pin_clk)
  );

  det_sync u_sync_rst_fe_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_fe_n),
    .q     (rst_fe_pin_clk)
  );

  det_sync u_sync_rst_fe (
    .clk   (clk_fe),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_pin_fe)
  );

  det_sync u_sync_rst_fe_fe (
    .clk   (clk_fe),
    .rst_n (1'b1),
    .d     (rst_fe_n),
    .q     (rst_fe_pin_fe)
  );

  // CROSS EXTENSION
  // A pulse that only one domain catches is passed to the other. The front-end side also waits
  // for the clk side to leave reset, so the FIFO write side and its port never run alone.
  logic fe_pins_up;
  logic fe_pins_up_clk;
  logic clk_live;
  logic clk_up;
  logic clk_up_fe;
  logic fe_up_clk;

  always_ff @(posedge clk_fe) begin
    fe_pins_up <= rst_pin_fe & rst_fe_pin_fe;
  end

  det_sync u_sync_fe_pins (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fe_pins_up),
    .q     (fe_pins_up_clk)
  );

  assign clk_live = rst_pin_clk & rst_fe_pin_clk & fe_pins_up_clk;

  always_ff @(posedge clk) begin
    clk_up <= clk_live;
    clk_rst_n <= clk_live;
    pwr_rst_n <= rst_pin_clk;
  end

  det_sync u_sync_clk_up (
    .clk   (clk_fe),
    .rst_n (1'b1),
    .d     (clk_up),
    .q     (clk_up_fe)
  );

  assign fe_live = rst_pin_fe & rst_fe_pin_fe & clk_up_fe;

  always_ff @(posedge clk_fe) begin
    fe_rst_n <= fe_live;
  end

  det_sync u_sync_fe_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fe_rst_n),
    .q     (fe_up_clk)
  );

  // DECODER RESTART
  logic ack;
  logic restart_next;

  always_comb begin
    restart_next = dec_restart;
    if (!clk_live)
      restart_next = 1'b1;
    else if (dec_restart && ack && fe_up_clk)
      restart_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    ack <= dec_restart_ack;
    dec_restart <= restart_next;
  end

  assign dec_open = ~restart_next & ~ack;

endmodule
