// Test clock mux for the AXI domain
module iqit_clk_mux (
  input  logic clk,
  input  logic div_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Build the mux from fixed cells so that the generated clock has a known pin.
  INVx1_ASAP7_75t_L u_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(test_mode),
    .B1(div_clk),
    .B2(test_mode_n),
    .Y (clk_out)
  );

endmodule
