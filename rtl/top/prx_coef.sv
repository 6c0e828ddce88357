// ============================================================================
// prx_coef.sv : Wiener table read onto the coefficient bus
// ============================================================================
module prx_coef
  import prx_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    // Start of a PILOT period
    input  logic                      start,
    input  logic [1:0]                sector,
    input  logic [19:0]               cfg_profile,
    input  logic [3:0]                cov_shift,

    // Wiener tables
    output logic                      wiener_ce,
    output logic [7:0]                wiener_addr,
    input  logic [COEF_BITS*TAPS-1:0] wiener_rdata,

    // Coefficient bus
    output logic [3:0]                coef_load,
    output logic [2:0]                coef_addr,
    output logic [COEF_BITS*TAPS-1:0] coef_data
);

  logic                      active_q;
  logic [4:0]                profile_q;
  logic [3:0]                cov_shift_q;
  logic [2:0]                position_q;
  logic                      read_valid_q;
  logic [2:0]                read_position_q;
  logic                      shift_step;
  logic [3:0]                coef_load_q;
  logic [2:0]                coef_addr_q;
  logic [COEF_BITS*TAPS-1:0] coef_data_q;
  logic [4:0]                profile;

  assign profile = cfg_profile[5*sector +: 5];

  // ==========================================================================
  // Table read
  // ==========================================================================

  // Entry 32 profile + q, taken modulo the 256 entries of the table. Six
  // reads are followed by one step that carries COV_SHIFT.
  assign wiener_ce   = active_q & (position_q != 3'd6);
  assign wiener_addr = {profile_q[2:0], 2'd0, position_q};

  always_ff @(posedge clk)
    if (!rst_n) begin
      active_q   <= 1'b0;
      position_q <= 3'd0;
    end else if (start) begin
      active_q   <= 1'b1;
      position_q <= 3'd0;
    end else if (active_q) begin
      active_q   <= position_q != 3'd6;
      position_q <= position_q + 3'd1;
    end

  always_ff @(posedge clk)
    if (start) begin
      profile_q   <= profile;
      cov_shift_q <= cov_shift;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= active_q;

  always_ff @(posedge clk)
    read_position_q <= position_q;

  // ==========================================================================
  // Coefficient bus
  // ==========================================================================

  // Every partition takes the same profile, as they serve one sector
  always_ff @(posedge clk)
    if (!rst_n)
      coef_load_q <= 4'd0;
    else
      coef_load_q <= {4{read_valid_q}};

  // The bus is qualified by the load strobes. At address 7 only [3:0] is
  // defined, so the rest keeps the last table word.
  assign shift_step = read_position_q == 3'd6;

  always_ff @(posedge clk) begin
    coef_addr_q                     <= shift_step ? 3'd7 : read_position_q;
    coef_data_q[3:0]                <= shift_step ? cov_shift_q : wiener_rdata[3:0];
    coef_data_q[COEF_BITS*TAPS-1:4] <= wiener_rdata[COEF_BITS*TAPS-1:4];
  end

  assign coef_load = coef_load_q;
  assign coef_addr = coef_addr_q;
  assign coef_data = coef_data_q;

endmodule
