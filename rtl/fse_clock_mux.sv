// Test clock mux

module fse_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // Build the mux from kit cells, because the kit has no 2:1 mux and the clock constraints need a fixed pin (u_select/Y)
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
