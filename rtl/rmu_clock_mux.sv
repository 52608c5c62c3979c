module rmu_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic muxed_clk
);

  logic functional_select;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_clk),
    .A2 (test_select),
    .B1 (functional_clk),
    .B2 (functional_select),
    .Y  (muxed_clk)
  );

endmodule
