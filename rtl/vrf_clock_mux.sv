// Glitch-free only under the test clock controller's protocol: select changes with both clocks stopped

module vrf_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? test_clk : functional_clk;

endmodule
