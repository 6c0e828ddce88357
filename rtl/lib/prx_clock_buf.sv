// ============================================================================
// prx_clock_buf.sv : clock buffer that anchors a generated clock
// ============================================================================
module prx_clock_buf (
    input  logic clk_in,
    output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
      .A (clk_in),
      .Y (clk_out)
  );

endmodule
