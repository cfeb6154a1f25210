module clk_mux_test (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_sel,
  output logic clk_out
);

  logic func_sel;

  assign func_sel = ~test_sel;

  // the kit has no mux cell, so one AO22 is placed by hand to keep a single
  // positive-unate cell on the clock path that synthesis cannot restructure
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_sel),
    .B1 (clk_test),
    .B2 (test_sel),
    .Y  (clk_out)
  );

endmodule
