// Two-clock flip-flop FIFO

module rsc_flop_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16
) (
  input  logic                     test_enable,

  input  logic                     wclk,
  input  logic                     w_rst_next,
  input  logic                     w_clear,
  input  logic                     w_valid,
  input  logic [WIDTH-1:0]         w_data,
  output logic                     w_ready,
  output logic [$clog2(DEPTH):0]   w_free,
  output logic                     w_zero,

  input  logic                     rclk,
  input  logic                     r_rst,
  input  logic                     r_clear,
  output logic                     r_valid,
  output logic [WIDTH-1:0]         r_data,
  input  logic                     r_pop,
  output logic                     r_zero
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    write_gray;
  logic [PW-1:0]    write_gray_seen;
  logic [PW-1:0]    write_pointer_seen;
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    read_gray;
  logic [PW-1:0]    read_gray_seen;
  logic [PW-1:0]    read_pointer_seen;
  logic [WIDTH-1:0] entry_value [DEPTH];

  // write side
  logic          push;
  logic [PW-1:0] write_step;
  logic [PW-1:0] used_idle;
  logic [PW-1:0] used_push;

  assign push       = w_valid && w_ready;
  assign write_step = write_pointer + PW'(1);
  assign used_idle  = write_pointer - read_pointer_seen;
  assign used_push  = write_step - read_pointer_seen;

  always_ff @(posedge wclk) begin
    if (w_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_step;
      write_gray    <= to_gray(write_step);
    end
  end

  // Select the count with the push as the last mux, to keep w_valid close
  // to the flip-flops. Use the next crossing reset so that w_ready is low in
  // exactly the cycles of the crossing reset.
  always_ff @(posedge wclk) begin
    if (w_rst_next) begin
      w_ready <= 1'b0;
      w_free  <= '0;
    end else if (push) begin
      w_ready <= used_push < PW'(DEPTH);
      w_free  <= PW'(DEPTH) - used_push;
    end else begin
      w_ready <= used_idle < PW'(DEPTH);
      w_free  <= PW'(DEPTH) - used_idle;
    end
  end

  rsc_sync #(.WIDTH(PW)) u_read_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_ff @(posedge wclk) begin
    read_pointer_seen <= from_gray(read_gray_seen);
  end

  assign w_zero = write_gray == '0 && read_gray_seen == '0;

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rsc_clk_gate u_gate (
      .clk         (wclk),
      .enable      (push && write_pointer[AW-1:0] == AW'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= w_data;
    end

    assign entry_value[i] = value;
  end

  // read side with a show-ahead head register
  logic available;
  logic load;

  rsc_sync #(.WIDTH(PW)) u_write_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge rclk) begin
    write_pointer_seen <= from_gray(write_gray_seen);
  end

  assign available = write_pointer_seen != read_pointer;
  assign load      = !r_rst && available && (!r_valid || r_pop);

  always_ff @(posedge rclk) begin
    if (r_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + PW'(1);
      read_gray    <= to_gray(read_pointer + PW'(1));
    end
  end

  always_ff @(posedge rclk) begin
    if (r_rst) begin
      r_valid <= 1'b0;
    end else if (load) begin
      r_valid <= 1'b1;
    end else if (r_pop) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (load) begin
      r_data <= entry_value[read_pointer[AW-1:0]];
    end
  end

  assign r_zero = read_gray == '0 && write_gray_seen == '0;

endmodule
