// Front-end port register and asynchronous FIFO from clk_fe to clk.
module det_fe_fifo #(
  parameter int WIDTH = 256,
  parameter int ADDR = 2                   // pointer bits, 2^ADDR entries
) (
  input  logic             clk_fe,
  input  logic             fe_rst_n,
  input  logic             fe_live,
  input  logic             scan_en,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  input  logic             clk,
  input  logic             clk_rst_n,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 1 << ADDR;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // PORT REGISTER
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;

  // the valid pin goes straight into a flop and is qualified by the ready that it met
  logic valid_pin;
  logic ready_met;

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      valid_pin <= 1'b0;
      ready_met <= 1'b0;
    end else begin
      valid_pin <= port_valid;
      ready_met <= port_ready;
    end
  end

  assign capture_valid = valid_pin & ready_met;

  always_ff @(posedge clk_fe) begin
    capture_data <= port_data;
  end

  // WRITE POINTER
  logic [ADDR:0] write_count;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_fe;
  logic [ADDR:0] read_count_fe;
  logic [ADDR:0] used;

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (capture_valid) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

  det_sync #(
    .WIDTH (ADDR + 1)
  ) u_sync_read (
    .clk   (clk_fe),
    .rst_n (fe_rst_n),
    .d     (read_gray),
    .q     (read_gray_fe)
  );

  assign read_count_fe = from_gray(read_gray_fe);
  assign used = write_count - read_count_fe;

  // Ready assumes a word is taken in every cycle that it is high, so it needs no path from the valid pin.
  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n)
      port_ready <= 1'b0;
    else
      port_ready <= fe_live & ({1'b0, used} + capture_valid + port_ready + 1'b1 <= (ADDR + 2)'(DEPTH));
  end

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    det_clock_gate u_gate (
      .clk       (clk_fe),
      .enable    (capture_valid && write_count[ADDR-1:0] == ADDR'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= capture_data;
    end

    assign storage[entry] = word;
  end

  // READ POINTER
  logic [ADDR:0] read_count;
  logic [ADDR:0] write_gray_clk;
  logic          empty;
  logic          load;

  det_sync #(
    .WIDTH (ADDR + 1)
  ) u_sync_write (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  assign empty = read_gray == write_gray_clk;
  assign load = ~empty & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_count <= read_count + 1'b1;
      read_gray <= to_gray(read_count + 1'b1);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!clk_rst_n)
      out_valid <= 1'b0;
    else if (~out_valid | out_ready)
      out_valid <= ~empty;
  end

  logic head_clk;

  det_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= storage[read_count[ADDR-1:0]];
  end

endmodule
