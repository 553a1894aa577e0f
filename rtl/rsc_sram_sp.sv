// Single-port SRAM wrapper

module rsc_sram_sp #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [5:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  if (WIDTH == 28) begin : g_tag
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 256) begin : g_state
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_unsupported
    $error("rsc_sram_sp: no macro of width %0d", WIDTH);
  end

endmodule
