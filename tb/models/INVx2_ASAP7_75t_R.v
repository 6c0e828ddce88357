// ============================================================================
// INVx2_ASAP7_75t_R.v : simulation model of the kit inverter
// ============================================================================
module INVx2_ASAP7_75t_R (
    output Y,
    input  A
);

  assign Y = ~A;

endmodule
