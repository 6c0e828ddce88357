// ============================================================================
// prx_interp.sv : Wiener interpolator, two antennas a cycle
// ============================================================================
module prx_interp
  import prx_pkg::*;
(
    input  logic                        clk,
    input  logic                        pipe_clk,
    input  logic                        rst_n,
    input  logic                        test_enable,

    // Coefficient bus
    input  logic                        coef_load,
    input  logic [2:0]                  coef_addr,
    input  logic [COEF_BITS*TAPS-1:0]   coef_data,
    output logic [3:0]                  cov_shift,

    // Window fill from the grid
    input  logic [127:0]                grid_data,
    input  logic                        fill_valid,
    input  logic                        fill_bank,

    // Work of the next cycle
    input  logic                        next_valid,
    input  logic                        next_phase,
    input  logic [2:0]                  next_position,
    input  logic                        next_bank,

    // Smoothed channel and residual, lane l: I [32l+15:32l], Q [32l+31:32l+16]
    output logic [63:0]                 smooth,
    output logic [63:0]                 resid
);

  localparam int CW = COEF_BITS * TAPS;
  localparam int SW = 31;

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  // Taps of a tone are held Booth coded: 18 bits for each 12-bit value
  localparam int KW = 36 * TAPS;

  function automatic logic [KW-1:0] booth_code(input logic [CW-1:0] taps);
    logic [KW-1:0] code;
    for (int v = 0; v < 2 * TAPS; v++)
      for (int i = 0; i < 6; i++) begin
        logic high;
        logic mid;
        logic low;
        high = taps[12*v + 2*i + 1];
        mid  = taps[12*v + 2*i];
        low  = (i == 0) ? 1'b0 : taps[12*v + 2*i - 1];
        code[18*v + 3*i]     = mid ^ low;
        code[18*v + 3*i + 1] = (high & ~mid & ~low) | (~high & mid & low);
        code[18*v + 3*i + 2] = high;
      end
    return code;
  endfunction

  logic [5:0]    set_clk;
  logic [CW-1:0] set_taps [6];
  logic          tone_start;
  logic          tone_clk;
  logic [KW-1:0] tone_taps_q;

  for (genvar q = 0; q < 6; q++) begin : g_set
    prx_clock_gate u_gate (
        .clk         (clk),
        .enable      (coef_load && coef_addr == 3'(q)),
        .test_enable (test_enable),
        .gclk        (set_clk[q])
    );

    logic [CW-1:0] taps_q;

    always_ff @(posedge set_clk[q])
      taps_q <= coef_data;

    assign set_taps[q] = taps_q;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      cov_shift <= 4'd10;
    else if (coef_load && coef_addr == 3'd7)
      cov_shift <= coef_data[3:0];

  // Taps of the tone that starts in the next cycle
  assign tone_start = next_valid & ~next_phase;

  prx_clock_gate u_tone_gate (
      .clk         (clk),
      .enable      (tone_start),
      .test_enable (test_enable),
      .gclk        (tone_clk)
  );

  always_ff @(posedge tone_clk)
    tone_taps_q <= booth_code(set_taps[next_position]);

  // ==========================================================================
  // Window banks
  // ==========================================================================

  // Two shift registers of TAPS grid words: one holds the sliding window of
  // the group being filtered while the other fills with the next group.
  logic [1:0]   bank_clk;
  logic [127:0] bank_word [2][TAPS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    prx_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_valid && fill_bank == 1'(b)),
        .test_enable (test_enable),
        .gclk        (bank_clk[b])
    );

    logic [127:0] slot_q [TAPS];

    always_ff @(posedge bank_clk[b]) begin
      for (int t = 0; t < TAPS - 1; t++)
        slot_q[t] <= slot_q[t+1];
      slot_q[TAPS-1] <= grid_data;
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_slot
      assign bank_word[b][t] = slot_q[t];
    end
  end

  // ==========================================================================
  // Stage 1: taps and products
  // ==========================================================================

  localparam int OWN_BITS = $clog2(TAPS);

  function automatic logic [OWN_BITS-1:0] own_tap(input logic [2:0] position);
    int start;
    start = int'(position) - (TAPS - 1) / 2;
    if (start < 0)
      start = 0;
    if (start > 6 - TAPS)
      start = 6 - TAPS;
    return OWN_BITS'(int'(position) - start);
  endfunction

  // The operands of each tap are selected from the bank in the cycle before
  // the products and registered, so the products start from flip-flops.
  logic [OWN_BITS-1:0] own_q;
  logic [63:0]         pair_q [TAPS];
  logic [63:0]         pair [TAPS];
  logic [63:0]         own_pair;

  // Antennas 0 and 1 in phase A, 2 and 3 in phase B
  for (genvar t = 0; t < TAPS; t++) begin : g_pair
    logic [127:0] word;

    assign word = bank_word[next_bank][t];

    always_ff @(posedge pipe_clk)
      pair_q[t] <= next_phase ? word[127:64] : word[63:0];

    assign pair[t] = pair_q[t];
  end

  always_ff @(posedge pipe_clk)
    own_q <= own_tap(next_position);

  assign own_pair = pair[own_q];

  // The taps are split over two cycles: stage 1a sums the first TA taps,
  // stage 1b adds the others to that partial sum.
  localparam int TA = (TAPS + 1) / 2;
  localparam int TB = TAPS - TA;

  logic [SW-1:0]       part_re_q [2][2];
  logic [SW-1:0]       part_im_q [2][2];
  logic [64*TB-1:0]    late_pair_q;
  logic [36*TB-1:0]    late_taps_q;
  logic [SW-1:0]       sum_re_q [2];
  logic [SW-1:0]       carry_re_q [2];
  logic [SW-1:0]       sum_im_q [2];
  logic [SW-1:0]       carry_im_q [2];
  logic [63:0]         own_d_q;
  logic [63:0]         own_e_q;

  for (genvar t = 0; t < TB; t++) begin : g_late
    always_ff @(posedge pipe_clk)
      late_pair_q[64*t +: 64] <= pair[TA + t];
  end

  always_ff @(posedge pipe_clk) begin
    late_taps_q <= tone_taps_q[36*TA +: 36*TB];
    own_d_q     <= own_pair;
    own_e_q     <= own_d_q;
  end

  // Re: cr hr - ci hi, Im: cr hi + ci hr, rounding of rsh(., 10) folded in
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [32*TA-1:0] x_re_a;
    logic [32*TA-1:0] x_im_a;
    logic [36*TA-1:0] y_a;
    logic [32*TB-1:0] x_re_b;
    logic [32*TB-1:0] x_im_b;
    logic [SW-1:0]    sum_re_a;
    logic [SW-1:0]    carry_re_a;
    logic [SW-1:0]    sum_im_a;
    logic [SW-1:0]    carry_im_a;
    logic [SW-1:0]    sum_re;
    logic [SW-1:0]    carry_re;
    logic [SW-1:0]    sum_im;
    logic [SW-1:0]    carry_im;

    for (genvar t = 0; t < TA; t++) begin : g_tap_a
      assign x_re_a[32*t +: 32] = {pair[t][32*l+16 +: 16], pair[t][32*l +: 16]};
      assign x_im_a[32*t +: 32] = {pair[t][32*l +: 16], pair[t][32*l+16 +: 16]};
      assign y_a[36*t +: 36]    = tone_taps_q[36*t +: 36];
    end

    for (genvar t = 0; t < TB; t++) begin : g_tap_b
      assign x_re_b[32*t +: 32] = {late_pair_q[64*t+32*l+16 +: 16], late_pair_q[64*t+32*l +: 16]};
      assign x_im_b[32*t +: 32] = {late_pair_q[64*t+32*l +: 16], late_pair_q[64*t+32*l+16 +: 16]};
    end

    prx_dot #(.N(2 * TA), .XW(16), .YW(12), .OW(SW), .A(1), .CODED(1'b1)) u_re_a (
        .x      (x_re_a),
        .y      (y_a),
        .sub    ({TA{2'b10}}),
        .addend (SW'(512)),
        .sum    (sum_re_a),
        .carry  (carry_re_a)
    );

    prx_dot #(.N(2 * TA), .XW(16), .YW(12), .OW(SW), .A(1), .CODED(1'b1)) u_im_a (
        .x      (x_im_a),
        .y      (y_a),
        .sub    ('0),
        .addend (SW'(512)),
        .sum    (sum_im_a),
        .carry  (carry_im_a)
    );

    always_ff @(posedge pipe_clk) begin
      part_re_q[l][0] <= sum_re_a;
      part_re_q[l][1] <= carry_re_a;
      part_im_q[l][0] <= sum_im_a;
      part_im_q[l][1] <= carry_im_a;
    end

    prx_dot #(.N(2 * TB), .XW(16), .YW(12), .OW(SW), .A(2), .CODED(1'b1)) u_re_b (
        .x      (x_re_b),
        .y      (late_taps_q),
        .sub    ({TB{2'b10}}),
        .addend ({part_re_q[l][1], part_re_q[l][0]}),
        .sum    (sum_re),
        .carry  (carry_re)
    );

    prx_dot #(.N(2 * TB), .XW(16), .YW(12), .OW(SW), .A(2), .CODED(1'b1)) u_im_b (
        .x      (x_im_b),
        .y      (late_taps_q),
        .sub    ('0),
        .addend ({part_im_q[l][1], part_im_q[l][0]}),
        .sum    (sum_im),
        .carry  (carry_im)
    );

    always_ff @(posedge pipe_clk) begin
      sum_re_q[l]   <= sum_re;
      carry_re_q[l] <= carry_re;
      sum_im_q[l]   <= sum_im;
      carry_im_q[l] <= carry_im;
    end
  end

  // ==========================================================================
  // Stage 2: smoothed channel
  // ==========================================================================

  // floor(total / 1024) with the rounding already in the sum
  function automatic logic [15:0] sat_filter(input logic [SW-11:0] scaled);
    if (scaled[SW-11:15] == '0 || scaled[SW-11:15] == '1)
      return scaled[15:0];
    return scaled[SW-11] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [63:0] filter_q;
  logic [63:0] own_late_q;

  for (genvar l = 0; l < 2; l++) begin : g_filter
    // The ten fraction bits are dropped after rounding
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SW-1:0] total_re;
    logic [SW-1:0] total_im;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total_re = sum_re_q[l] + carry_re_q[l];
    assign total_im = sum_im_q[l] + carry_im_q[l];

    always_ff @(posedge pipe_clk)
      filter_q[32*l +: 32] <= {sat_filter(total_im[SW-1:10]), sat_filter(total_re[SW-1:10])};
  end

  always_ff @(posedge pipe_clk)
    own_late_q <= own_e_q;

  // ==========================================================================
  // Stage 3: residual
  // ==========================================================================

  function automatic logic [15:0] sat_diff(input logic [15:0] own, input logic [15:0] filt);
    logic [16:0] diff;
    diff = {own[15], own} - {filt[15], filt};
    if (diff[16] == diff[15])
      return diff[15:0];
    return diff[16] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [63:0] resid_d;

  for (genvar h = 0; h < 4; h++) begin : g_resid
    assign resid_d[16*h +: 16] = sat_diff(own_late_q[16*h +: 16], filter_q[16*h +: 16]);
  end

  always_ff @(posedge pipe_clk) begin
    smooth <= filter_q;
    resid  <= resid_d;
  end

endmodule
