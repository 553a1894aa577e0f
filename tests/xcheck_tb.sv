// Four-state reset testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0667;
  localparam real DMA_PERIOD = 1.0;
  localparam real CFG_PERIOD = 8.0;
  localparam real RESET_LOW = 16 * CFG_PERIOD;
  localparam real CHECK_FROM = 8 * CFG_PERIOD;
  localparam int BUFFERS = 8;

  logic         core_clk = 1'b0;
  logic         dma_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         dma_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic [23:0]  rx_flow_id = '0;
  logic [6:0]   rx_l3_offset = '0;
  logic [6:0]   rx_l4_offset = '0;
  logic         buf_valid = 1'b0;
  logic [63:0]  buf_addr = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [7:0]   scan_out;
  wire          wr_valid;
  wire  [63:0]  wr_addr;
  wire  [255:0] wr_data;
  wire  [31:0]  wr_strb;
  wire          cpl_valid;
  wire  [127:0] cpl_data;
  wire          buf_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(DMA_PERIOD / 2) dma_clk = !dma_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  rsc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dma_clk      (dma_clk),
    .dma_rst_n    (dma_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .rx_tvalid    (rx_tvalid),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_flow_id   (rx_flow_id),
    .rx_l3_offset (rx_l3_offset),
    .rx_l4_offset (rx_l4_offset),
    .wr_valid     (wr_valid),
    .wr_ready     (1'b1),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .cpl_data     (cpl_data),
    .buf_valid    (buf_valid),
    .buf_ready    (buf_ready),
    .buf_addr     (buf_addr),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Watch every one-bit control output and the scan outputs
  bit checking = 1'b0;
  int unknowns = 0;
  wire [11:0] watched = {scan_out, reg_ack, buf_ready, cpl_valid, wr_valid};
  string names [12] = '{"wr_valid", "cpl_valid", "buf_ready", "reg_ack", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                        "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  real known_at [12];

  initial begin
    for (int i = 0; i < 12; i++)
      known_at[i] = -1.0;
  end

  always @(watched or checking) begin
    for (int i = 0; i < 12; i++) begin
      if (known_at[i] < 0 && !$isunknown(watched[i]))
        known_at[i] = $realtime;
      if (checking && $isunknown(watched[i])) begin
        if (unknowns < 10)
          $display("xcheck_tb: %s is %b at %.3f ns", names[i], watched[i], $realtime);
        unknowns++;
      end
    end
  end

  // Count the transfers on each interface
  int writes = 0;
  int completions = 0;
  int buffers = 0;
  int acks = 0;

  always @(posedge dma_clk) begin
    if (checking && wr_valid === 1'b1)
      writes++;
    if (checking && cpl_valid === 1'b1)
      completions++;
    if (buf_valid && buf_ready === 1'b1) begin
      buffers++;
      buf_addr <= buf_addr + 64'h1_0000;
      if (buffers == BUFFERS)
        buf_valid <= 1'b0;
    end
  end

  always @(posedge cfg_clk)
    if (checking && reg_ack === 1'b1)
      acks++;

  // Read one register and return its value
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        @(negedge cfg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    $display("xcheck_tb: no acknowledge for register 0x%03x", address);
    value = 'x;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // Send one frame of 64 bytes in two beats
  task automatic send_frame(input logic [511:0] bytes, input logic [23:0] flow);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge core_clk);
      rx_tvalid = 1'b1;
      rx_tlast = beat == 1;
      rx_tkeep = '1;
      rx_flow_id = flow;
      rx_l3_offset = 7'd14;
      rx_l4_offset = 7'd34;
      rx_tdata = bytes[256*beat +: 256];
    end
    @(negedge core_clk);
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // Build an Ethernet frame, TCP over IPv4 with 10 payload bytes when tcp_flags is not zero
  function automatic logic [511:0] build_frame(input logic [7:0] tcp_flags);
    logic [511:0] bytes;
    for (int i = 0; i < 64; i++)
      bytes[8*i +: 8] = 8'(i * 7 + 3);
    bytes[8*12 +: 16] = tcp_flags ? 16'h0008 : 16'hB588;
    if (tcp_flags) begin
      bytes[8*14 +: 8] = 8'h45;
      bytes[8*15 +: 8] = 8'h00;
      bytes[8*16 +: 16] = 16'h3200;
      bytes[8*20 +: 16] = 16'h0040;
      bytes[8*23 +: 8] = 8'd6;
      bytes[8*46 +: 8] = 8'h50;
      bytes[8*47 +: 8] = tcp_flags;
    end
    return bytes;
  endfunction

  initial begin
    logic [31:0] value;
    logic [511:0] frame;
    bit ready;

    // Drive every input, hold the three resets, and check from halfway through the reset
    $display("xcheck_tb: resets low for %.0f ns, outputs checked from %.0f ns", RESET_LOW, CHECK_FROM);
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_LOW - CHECK_FROM + 0.3);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck_tb: resets released at %.1f ns", $realtime);

    // Offer buffers and wait for the core to hold its settings
    buf_addr = 64'h0000_0010_0000_0000;
    buf_valid = 1'b1;
    read_register(12'h000, value);
    $display("xcheck_tb: ID reads 0x%08x", value);
    ready = 1'b0;
    for (int poll = 0; poll < 20 && !ready && value !== 'x; poll++) begin
      read_register(12'h010, value);
      ready = value[0] === 1'b1;
    end
    $display("xcheck_tb: STATUS.CORE_READY %s at %.1f ns", ready ? "set" : "never set", $realtime);

    // Send a pass, an open, a pass of another flow, and a frame that closes the open flow
    frame = build_frame(8'h00);
    send_frame(frame, 24'd3);
    frame = build_frame(8'h10);
    send_frame(frame, 24'd7);
    frame = build_frame(8'h00);
    send_frame(frame, 24'd9);
    frame = build_frame(8'h12);
    send_frame(frame, 24'd7);
    repeat (300) @(posedge core_clk);
    read_register(12'h10C, value);
    $display("xcheck_tb: COMPLETIONS reads %0d", value);

    // Report
    for (int i = 0; i < 12; i++) begin
      if (known_at[i] < 0)
        $display("xcheck_tb: %-11s never known", names[i]);
      else
        $display("xcheck_tb: %-11s known from %8.3f ns", names[i], known_at[i]);
    end
    $display("xcheck_tb: %0d host writes, %0d completions, %0d buffers taken, %0d register acknowledges",
             writes, completions, buffers, acks);
    if (unknowns)
      $display("FAIL %0d unknown values on control outputs", unknowns);
    else if (!ready || writes == 0 || completions == 0 || buffers == 0)
      $display("FAIL the traffic did not reach the outputs");
    else
      $display("PASS no unknown control output in %.0f ns", $realtime - CHECK_FROM);
    $finish;
  end

  initial begin
    #4000;
    $display("FAIL watchdog at %.0f ns", $realtime);
    $finish;
  end

endmodule
