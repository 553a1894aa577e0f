// Scan clock mux

module rsc_clk_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // Build the mux from an AO22 because the kit has no MUX2 cell.
  INVx2_ASAP7_75t_SL u_select_inv (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
