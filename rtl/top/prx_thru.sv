// ============================================================================
// prx_thru.sv : two register stages of the through-bus
// ============================================================================
module prx_thru (
    input  logic         clk,
    input  logic [255:0] thru_in,
    output logic [255:0] thru_out
);

  logic [255:0] stage1_q;
  logic [255:0] stage2_q;

  // Stage 1 sits near the north pins, stage 2 near the south pins
  always_ff @(posedge clk)
    stage1_q <= thru_in;

  always_ff @(posedge clk)
    stage2_q <= stage1_q;

  assign thru_out = stage2_q;

endmodule
