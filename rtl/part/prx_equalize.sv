// ============================================================================
// prx_equalize.sv : weight read, serial MMSE combining, result format
// ============================================================================
module prx_equalize (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // Element from the partition input registers
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic         in_pilot,
    input  logic         in_erased,
    input  logic [5:0]   in_prb,
    input  logic         in_parity,

    // Weight memory read, data in the next cycle
    output logic         weight_re,
    output logic [5:0]   weight_addr,
    input  logic [255:0] weight_rdata,

    output logic         out_valid,
    output logic [43:0]  out_data
);

  localparam int SW = 33;

  // ==========================================================================
  // Element tags
  // ==========================================================================

  // Bit n holds the element n + 1 cycles after the partition input registers
  logic       data_element;
  logic [8:0] valid_q;
  logic [7:0] data_q;
  logic       odd_prb_q;

  assign data_element = in_valid & ~in_pilot & ~in_erased;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_q <= '0;
      data_q  <= '0;
    end else begin
      valid_q <= {valid_q[7:0], in_valid};
      data_q  <= {data_q[6:0], data_element};
    end

  always_ff @(posedge clk)
    odd_prb_q <= in_prb[0];

  // Word 32 p + b/2, even PRB in the low half
  assign weight_re   = data_element;
  assign weight_addr = {in_parity, in_prb[5:1]};

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic         y_clk;
  logic         w_clk;
  logic         field_clk;
  logic [127:0] y_q;
  logic [111:0] w_half;
  logic [83:0]  w_q;
  logic [15:0]  w_field_q;
  logic [15:0]  field_q;

  prx_clock_gate u_y_gate (
      .clk         (clk),
      .enable      (data_element),
      .test_enable (test_enable),
      .gclk        (y_clk)
  );

  prx_clock_gate u_w_gate (
      .clk         (clk),
      .enable      (data_q[0]),
      .test_enable (test_enable),
      .gclk        (w_clk)
  );

  prx_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (data_q[3]),
      .test_enable (test_enable),
      .gclk        (field_clk)
  );

  always_ff @(posedge y_clk)
    y_q <= in_data;

  assign w_half = odd_prb_q ? weight_rdata[239:128] : weight_rdata[111:0];

  // Antenna 0 is taken straight from the memory, antennas 1 to 3 from here
  always_ff @(posedge w_clk) begin
    w_q       <= w_half[111:28];
    w_field_q <= odd_prb_q ? weight_rdata[255:240] : weight_rdata[127:112];
  end

  // E and SINR, held until the output format
  always_ff @(posedge field_clk)
    field_q <= w_field_q;

  // ==========================================================================
  // Multiply and accumulate, one antenna a cycle
  // ==========================================================================

  logic [31:0]   y_ant_q;
  logic [27:0]   w_ant_q;
  logic [3:0]    exponent;
  logic [4:0]    shift_start;
  logic [SW-1:0] round;
  logic [SW-1:0] acc_re_q [2];
  logic [SW-1:0] acc_im_q [2];
  logic [SW-1:0] sum_re;
  logic [SW-1:0] carry_re;
  logic [SW-1:0] sum_im;
  logic [SW-1:0] carry_im;
  logic          first;

  // Operands of the next antenna, so the products start from flip-flops
  always_ff @(posedge clk)
    if (valid_q[0]) begin
      y_ant_q <= y_q[31:0];
      w_ant_q <= w_half[27:0];
    end else if (valid_q[1]) begin
      y_ant_q <= y_q[63:32];
      w_ant_q <= w_q[27:0];
    end else if (valid_q[2]) begin
      y_ant_q <= y_q[95:64];
      w_ant_q <= w_q[55:28];
    end else begin
      y_ant_q <= y_q[127:96];
      w_ant_q <= w_q[83:56];
    end

  assign first = valid_q[1];

  // The rounding of rsh(., 14 - E) starts the sum. E above 14 means no shift.
  assign exponent    = w_field_q[3:0];
  assign shift_start = 5'd14 - {1'b0, exponent};
  assign round       = (exponent >= 4'd14) ? '0 : SW'(1) << (shift_start - 5'd1);

  // Re: WI yI + WQ yQ, Im: WI yQ - WQ yI
  prx_dot #(
      .N  (2),
      .XW (16),
      .YW (14),
      .OW (SW),
      .A  (2)
  ) u_re (
      .x      (y_ant_q),
      .y      (w_ant_q),
      .sub    (2'b00),
      .addend (first ? {SW'(0), round} : {acc_re_q[1], acc_re_q[0]}),
      .sum    (sum_re),
      .carry  (carry_re)
  );

  prx_dot #(
      .N  (2),
      .XW (16),
      .YW (14),
      .OW (SW),
      .A  (2)
  ) u_im (
      .x      ({y_ant_q[15:0], y_ant_q[31:16]}),
      .y      (w_ant_q),
      .sub    (2'b10),
      .addend (first ? {SW'(0), round} : {acc_im_q[1], acc_im_q[0]}),
      .sum    (sum_im),
      .carry  (carry_im)
  );

  always_ff @(posedge clk) begin
    acc_re_q[0] <= sum_re;
    acc_re_q[1] <= carry_re;
    acc_im_q[0] <= sum_im;
    acc_im_q[1] <= carry_im;
  end

  // ==========================================================================
  // Scaling and format
  // ==========================================================================

  function automatic logic [15:0] scale(input logic [SW-1:0] total, input logic [3:0] e);
    logic [SW-1:0] shifted;
    shifted = (e >= 4'd14) ? total : SW'($signed(total) >>> (4'd14 - e));
    if (shifted[SW-1:15] == '0 || shifted[SW-1:15] == '1)
      return shifted[15:0];
    return shifted[SW-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // The final add takes two cycles: low half, then high half with its carry
  localparam int LW = 17;
  localparam int HW = SW - LW;

  logic [LW:0]     low_re_q;
  logic [LW:0]     low_im_q;
  logic [2*HW-1:0] high_re_q;
  logic [2*HW-1:0] high_im_q;
  logic [SW-1:0]   total_re_q;
  logic [SW-1:0]   total_im_q;
  logic [43:0]     format_q;

  always_ff @(posedge clk) begin
    low_re_q   <= {1'b0, acc_re_q[0][LW-1:0]} + {1'b0, acc_re_q[1][LW-1:0]};
    low_im_q   <= {1'b0, acc_im_q[0][LW-1:0]} + {1'b0, acc_im_q[1][LW-1:0]};
    high_re_q  <= {acc_re_q[1][SW-1:LW], acc_re_q[0][SW-1:LW]};
    high_im_q  <= {acc_im_q[1][SW-1:LW], acc_im_q[0][SW-1:LW]};
    total_re_q <= {high_re_q[HW-1:0] + high_re_q[2*HW-1:HW] + HW'(low_re_q[LW]), low_re_q[LW-1:0]};
    total_im_q <= {high_im_q[HW-1:0] + high_im_q[2*HW-1:HW] + HW'(low_im_q[LW]), low_im_q[LW-1:0]};
  end

  // Reference and erased elements leave with I, Q and SINR zero
  always_ff @(posedge clk)
    if (!rst_n) begin
      format_q  <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      format_q  <= data_q[7] ? {field_q[15:4], scale(total_im_q, field_q[3:0]),
                                scale(total_re_q, field_q[3:0])} : '0;
      out_valid <= valid_q[8];
      out_data  <= format_q;
    end

endmodule
