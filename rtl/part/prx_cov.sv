// ============================================================================
// prx_cov.sv : residual covariance and mean channel per PRB
// ============================================================================
module prx_cov (
    input  logic         clk,
    input  logic         pipe_clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic [3:0]   cov_shift,

    // Interpolator results with the tags of their tone
    input  logic [63:0]  smooth,
    input  logic [63:0]  resid,
    input  logic         tone_valid,
    input  logic         tone_phase,
    input  logic [3:0]   tone_index,
    input  logic         tone_first,
    input  logic [5:0]   tone_prb,

    // Covariance word of a PRB
    output logic         cov_we,
    output logic [5:0]   cov_prb,
    output logic [255:0] cov_wdata,

    // Mean channel word of a PRB, held until taken
    output logic         mean_req,
    output logic [5:0]   mean_prb,
    output logic [127:0] mean_wdata,
    input  logic         mean_ack
);

  localparam int AW = 36;
  localparam int MW = 20;

  // ==========================================================================
  // Tone assembly
  // ==========================================================================

  // Phase A brings antennas 0 and 1, phase B antennas 2 and 3. The four
  // residuals of a tone are held for the two cycles that use them.
  logic [63:0]  first_q;
  logic [127:0] tone_q;
  logic         load_tone;
  logic         tone_loaded_q;
  logic         tone_valid_q;
  logic [3:0]   tone_index_q;
  logic         tone_first_q;
  logic [5:0]   tone_prb_q;

  assign load_tone = tone_valid & tone_phase;

  always_ff @(posedge pipe_clk) begin
    if (!tone_phase)
      first_q <= resid;
    if (load_tone)
      tone_q <= {resid, first_q};
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      tone_loaded_q <= 1'b0;
      tone_valid_q  <= 1'b0;
    end else begin
      tone_loaded_q <= load_tone;
      if (load_tone)
        tone_valid_q <= 1'b1;
    end

  always_ff @(posedge clk)
    if (load_tone) begin
      tone_index_q <= tone_index;
      tone_first_q <= tone_first;
      tone_prb_q   <= tone_prb;
    end

  // ==========================================================================
  // Outer products
  // ==========================================================================

  // Slot p < 6 takes pair p: Re S in cycle E, Im S in cycle O. Slots 6 and 7
  // take the diagonal of antennas 0 and 1, and of 2 and 3. Each slot runs a
  // two-cycle loop (tree, then adder) that carries its two sums interleaved.
  function automatic int pair_a(input int p);
    return (p < 3) ? 0 : (p < 5) ? 1 : 2;
  endfunction

  function automatic int pair_b(input int p);
    return (p == 0) ? 1 : (p == 1 || p == 3) ? 2 : 3;
  endfunction

  logic          even;
  logic          clear;
  logic [AW-1:0] round;
  logic [AW-1:0] acc_q [8];

  assign even  = tone_loaded_q;
  assign clear = tone_first_q;
  assign round = (cov_shift == 4'd0) ? '0 : AW'(1) << (cov_shift - 4'd1);

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [15:0]   a_i;
    logic [15:0]   a_q;
    logic [15:0]   b_i;
    logic [15:0]   b_q;
    logic [31:0]   x;
    logic [31:0]   y;
    logic [1:0]    sub;
    logic [AW-1:0] base;
    logic [AW-1:0] sum;
    logic [AW-1:0] carry;
    logic [AW-1:0] sum_q;
    logic [AW-1:0] carry_q;

    if (s < 6) begin : g_pair
      assign a_i = tone_q[32*pair_a(s) +: 16];
      assign a_q = tone_q[32*pair_a(s)+16 +: 16];
      assign b_i = tone_q[32*pair_b(s) +: 16];
      assign b_q = tone_q[32*pair_b(s)+16 +: 16];
      assign x   = even ? {a_q, a_i} : {a_i, a_q};
      assign y   = {b_q, b_i};
      assign sub = {~even, 1'b0};
    end else begin : g_diag
      assign a_i = tone_q[64*(s-6) + (even ? 0 : 32) +: 16];
      assign a_q = tone_q[64*(s-6) + (even ? 16 : 48) +: 16];
      assign b_i = a_i;
      assign b_q = a_q;
      assign x   = {a_q, a_i};
      assign y   = {b_q, b_i};
      assign sub = 2'b00;
    end

    // The rounding of rsh(., COV_SHIFT) is the starting value of each sum
    assign base = clear ? round : acc_q[s];

    prx_dot #(
        .N  (2),
        .XW (16),
        .YW (16),
        .OW (AW),
        .A  (1)
    ) u_dot (
        .x      (x),
        .y      (y),
        .sub    (sub),
        .addend (base),
        .sum    (sum),
        .carry  (carry)
    );

    always_ff @(posedge pipe_clk) begin
      sum_q    <= sum;
      carry_q  <= carry;
      acc_q[s] <= sum_q + carry_q;
    end
  end

  // ==========================================================================
  // Mean channel
  // ==========================================================================

  // Four two-entry rings: lane and I or Q, entry A then B
  logic [MW-1:0] ring0_q [4];
  logic [MW-1:0] ring1_q [4];
  logic          ring_clear;

  assign ring_clear = tone_first;

  for (genvar m = 0; m < 4; m++) begin : g_ring
    always_ff @(posedge pipe_clk) begin
      ring1_q[m] <= (ring_clear ? '0 : ring0_q[m]) + MW'($signed(smooth[16*m +: 16]));
      ring0_q[m] <= ring1_q[m];
    end
  end

  // ==========================================================================
  // Completion of a PRB
  // ==========================================================================

  logic       last_tone;
  logic [2:0] cov_done_q;
  logic       mean_done_q;
  logic [5:0] cov_prb_q;
  logic [5:0] mean_prb_q;

  assign last_tone = tone_valid_q & (tone_index_q == 4'd11);

  // E sums are final two cycles after their last tree, O sums one later
  always_ff @(posedge clk)
    if (!rst_n) begin
      cov_done_q  <= '0;
      mean_done_q <= 1'b0;
    end else begin
      cov_done_q  <= {cov_done_q[1:0], even & last_tone};
      mean_done_q <= tone_valid & tone_phase & (tone_index == 4'd11);
    end

  always_ff @(posedge clk) begin
    if (even & last_tone)
      cov_prb_q <= tone_prb_q;
    if (tone_valid & tone_phase & (tone_index == 4'd11))
      mean_prb_q <= tone_prb;
  end

  // ==========================================================================
  // Covariance scaling
  // ==========================================================================

  // The 16 sums are taken into a ring in word order and pass one at a time
  // through the scaler, so one shifter serves the whole word.
  logic          load_even;
  logic          load_odd;
  logic [4:0]    cov_count_q;
  logic          cov_turn;
  logic          even_clk;
  logic          odd_clk;
  logic [AW-1:0] cov_ring_q [16];
  logic [AW-1:0] scaled;

  assign load_even = cov_done_q[1];
  assign load_odd  = cov_done_q[2];
  assign cov_turn  = cov_count_q != 5'd0;

  always_ff @(posedge clk)
    if (!rst_n)
      cov_count_q <= '0;
    else if (load_odd)
      cov_count_q <= 5'd16;
    else if (cov_turn)
      cov_count_q <= cov_count_q - 5'd1;

  function automatic logic [15:0] scale_cov(input logic [AW-1:0] value, input logic [3:0] shift);
    logic [AW-1:0] shifted;
    shifted = AW'($signed(value) >>> shift);
    if (shifted[AW-1:15] == '0 || shifted[AW-1:15] == '1)
      return shifted[15:0];
    return shifted[AW-1] ? 16'h8000 : 16'h7fff;
  endfunction

  assign scaled = AW'(scale_cov(cov_ring_q[0], cov_shift));

  prx_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (load_even | cov_turn),
      .test_enable (test_enable),
      .gclk        (even_clk)
  );

  prx_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (load_odd | cov_turn),
      .test_enable (test_enable),
      .gclk        (odd_clk)
  );

  // Word order: C00 C11 C22 C33, then Re and Im of each pair. Even entries
  // take E sums, odd entries the O sums a cycle later.
  for (genvar e = 0; e < 16; e++) begin : g_cov_entry
    logic [AW-1:0] source;
    logic [AW-1:0] following;
    logic [AW-1:0] entry_q;
    logic          entry_clk;
    logic          load;

    if (e < 4) begin : g_diag
      assign source = acc_q[6 + e / 2];
    end else begin : g_pair
      assign source = acc_q[(e - 4) / 2];
    end

    if (e == 15) begin : g_tail
      assign following = scaled;
    end else begin : g_body
      assign following = cov_ring_q[e+1];
    end

    assign entry_clk = (e % 2 == 0) ? even_clk : odd_clk;
    assign load      = (e % 2 == 0) ? load_even : load_odd;

    always_ff @(posedge entry_clk)
      entry_q <= load ? source : following;

    assign cov_ring_q[e] = entry_q;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      cov_we <= 1'b0;
    else
      cov_we <= cov_count_q == 5'd1;

  assign cov_prb = cov_prb_q;

  for (genvar e = 0; e < 16; e++) begin : g_cov_word
    assign cov_wdata[16*e +: 16] = cov_ring_q[e][15:0];
  end

  // ==========================================================================
  // Mean scaling
  // ==========================================================================

  // m = sat(rsh(M * 2731, 15), 16), about M / 12. The product is registered
  // in carry-save form, so the ring takes nine turns: eight entries and the
  // product register.
  logic [3:0]    mean_count_q;
  logic          mean_turn;
  logic          mean_clk;
  logic [MW-1:0] mean_ring_q [8];
  logic [33:0]   mean_sum;
  logic [33:0]   mean_carry;
  logic [33:0]   mean_sum_q;
  logic [33:0]   mean_carry_q;
  logic [MW-1:0] mean_scaled;

  assign mean_turn = mean_count_q != 4'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      mean_count_q <= '0;
      mean_req     <= 1'b0;
    end else begin
      if (mean_done_q)
        mean_count_q <= 4'd9;
      else if (mean_turn)
        mean_count_q <= mean_count_q - 4'd1;
      if (mean_count_q == 4'd1)
        mean_req <= 1'b1;
      else if (mean_ack)
        mean_req <= 1'b0;
    end

  prx_dot #(
      .N  (1),
      .XW (MW),
      .YW (14),
      .OW (34),
      .A  (1)
  ) u_mean (
      .x      (mean_ring_q[0]),
      .y      (14'd2731),
      .sub    (1'b0),
      .addend (34'd16384),
      .sum    (mean_sum),
      .carry  (mean_carry)
  );

  function automatic logic [15:0] sat_mean(input logic [18:0] value);
    if (value[18:15] == '0 || value[18:15] == '1)
      return value[15:0];
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  // The fifteen fraction bits are dropped after rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] mean_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mean_rounded = mean_sum_q + mean_carry_q;
  assign mean_scaled  = MW'(sat_mean(mean_rounded[33:15]));

  prx_clock_gate u_mean_gate (
      .clk         (clk),
      .enable      (mean_done_q | mean_turn),
      .test_enable (test_enable),
      .gclk        (mean_clk)
  );

  // Entry 2a holds I of antenna a and entry 2a+1 its Q. Ring entry A holds
  // antennas 0 and 1.
  always_ff @(posedge mean_clk) begin
    mean_sum_q   <= mean_sum;
    mean_carry_q <= mean_carry;
    if (mean_done_q) begin
      for (int m = 0; m < 4; m++) begin
        mean_ring_q[m]     <= ring0_q[m];
        mean_ring_q[m + 4] <= ring1_q[m];
      end
    end else begin
      for (int m = 0; m < 7; m++)
        mean_ring_q[m] <= mean_ring_q[m+1];
      mean_ring_q[7] <= mean_scaled;
    end
  end

  assign mean_prb = mean_prb_q;

  for (genvar m = 0; m < 8; m++) begin : g_mean_word
    assign mean_wdata[16*m +: 16] = mean_ring_q[m][15:0];
  end

endmodule
