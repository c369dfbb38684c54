// Test clock mux

module vlsu_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // ASAP7 has no 2:1 mux, so an AO22 carries the clock and the static select is inverted beside it.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
