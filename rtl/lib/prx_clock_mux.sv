// ============================================================================
// prx_clock_mux.sv : static clock select for scan test
// ============================================================================
module prx_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select_test,
    output logic clk_out
);

  logic select_func;

  // Kit cells, so that the clock tree scripts find the multiplexer by name
  // and the tree builder sees a fixed cell ahead of each partition's pin
  INVx2_ASAP7_75t_R u_select (
      .A (select_test),
      .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
      .A1 (clk_func),
      .A2 (select_func),
      .B1 (clk_test),
      .B2 (select_test),
      .Y  (clk_out)
  );

endmodule
