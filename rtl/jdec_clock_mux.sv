module jdec_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk_out
);

  // Select is static in each mode: scan_mode is held by case analysis.
  assign clk_out = test_select ? test_clk : functional_clk;

endmodule
