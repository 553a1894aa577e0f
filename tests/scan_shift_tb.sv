// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 200;
  localparam int MAX_CYCLES = 70000;
  localparam real PERIOD = 10.0;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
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

  // Hold every functional input still and shift through scan_clk alone
  rsc dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .dma_clk      (1'b0),
    .dma_rst_n    (1'b1),
    .cfg_clk      (1'b0),
    .cfg_rst_n    (1'b1),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_tvalid    (1'b0),
    .rx_tdata     ('0),
    .rx_tkeep     ('0),
    .rx_tlast     (1'b0),
    .rx_flow_id   ('0),
    .rx_l3_offset ('0),
    .rx_l4_offset ('0),
    .wr_valid     (wr_valid),
    .wr_ready     (1'b0),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b0),
    .cpl_data     (cpl_data),
    .buf_valid    (1'b0),
    .buf_ready    (buf_ready),
    .buf_addr     ('0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  int length [CHAINS];
  int invert [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic sample [CHAINS][MAX_CYCLES];

  // Count mismatches at a given latency
  function automatic int errors_at(int chain, int latency, int cycles);
    int count;
    count = 0;
    for (int k = latency; k < cycles; k++) begin
      if (sample[chain][k] !== (pattern[chain][k - latency] ^ invert[chain][0]))
        count++;
    end
    return count;
  endfunction

  initial begin
    int chains;
    int cycles;
    int failed;
    int seed;
    int value;
    int errors;
    int seen;
    int latency;
    int run;

    cycles = 0;
    failed = 0;
    seed = 1;

    // Read the chain lengths
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("scan_shift_tb: expected +chains=%0d", CHAINS);
      $display("FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("scan_shift_tb: chain %0d has no +length", c);
        $display("FAIL");
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $display("scan_shift_tb: chain %0d has no +invert", c);
        $display("FAIL");
        $finish;
      end
      invert[c] = value;
      if (length[c] + MARGIN > cycles)
        cycles = length[c] + MARGIN;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: chains longer than %0d cycles", MAX_CYCLES - MARGIN);
      $display("FAIL");
      $finish;
    end
    // Draw runs of 1 to 32 equal bits, which keep the flops mostly still
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      value = 0;
      run = 0;
      for (int k = 0; k < cycles; k++) begin
        if (run == 0) begin
          value = !value;
          run = 1 + $urandom() % 32;
        end
        pattern[c][k] = value;
        run--;
      end
    end
    $display("scan_shift_tb: shifting %0d cycles of random data into %0d chains", cycles, CHAINS);

    // Shift: new input after the falling edge, output sampled before the rising edge
    for (int k = 0; k < cycles; k++) begin
      #1.0;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][k];
      #3.0;
      for (int c = 0; c < CHAINS; c++)
        sample[c][k] = scan_out[c];
      #1.0 scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      if (k % 500 == 499)
        $display("scan_shift_tb: %0d cycles", k + 1);
    end

    // Compare each output with its input delayed by the chain length
    for (int c = 0; c < CHAINS; c++) begin
      errors = errors_at(c, length[c], cycles);
      if (errors == 0) begin
        $display("scan_shift_tb: chain %0d shifts %0d bits through %0d cycles", c, cycles - length[c], length[c]);
      end else begin
        seen = -1;
        for (int offset = -4; offset <= 4; offset++) begin
          latency = length[c] + offset;
          if (latency >= 0 && offset != 0 && errors_at(c, latency, cycles) == 0)
            seen = latency;
        end
        if (seen >= 0)
          $display("scan_shift_tb: chain %0d shifts through %0d cycles, %0d expected", c, seen, length[c]);
        else
          $display("scan_shift_tb: chain %0d has %0d wrong bits of %0d after %0d cycles", c, errors,
                   cycles - length[c], length[c]);
        failed++;
      end
    end
    if (failed)
      $display("FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
