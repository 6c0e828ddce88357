// ============================================================================
// BUFx4_ASAP7_75t_R.v : simulation model of the kit buffer
// ============================================================================
module BUFx4_ASAP7_75t_R (
    output Y,
    input  A
);

  assign Y = A;

endmodule
