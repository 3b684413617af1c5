module jdec_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk_out
);

  // Two kit cells, so that each clock enters one AND term only; the select is
  // static in each mode (scan_mode is held by case analysis).
  logic functional_select;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (functional_select),
    .A2 (functional_clk),
    .B1 (test_select),
    .B2 (test_clk),
    .Y  (clk_out)
  );

endmodule
