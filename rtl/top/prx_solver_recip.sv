// ============================================================================
// prx_solver_recip.sv : normalized reciprocal, radix-4 restoring divider
// ============================================================================
module prx_solver_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] value,
    output logic        busy,
    output logic        done,
    output logic [16:0] quotient,
    output logic [5:0]  exponent
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] NORM    = 2'd1;
  localparam logic [1:0] PREPARE = 2'd2;
  localparam logic [1:0] DIVIDE  = 2'd3;

  logic [1:0]  state;
  logic [2:0]  step;
  logic [47:0] operand;
  logic [5:0]  leading;
  logic [15:0] divisor;
  logic [17:0] divisor3;
  logic [15:0] remainder;
  logic [13:0] partial;
  logic        exact;

  logic [15:0] first_minus2;
  logic [15:0] first_minus3;
  logic        first_three;

  logic [17:0] scaled;
  logic [18:0] minus1;
  logic [18:0] minus2;
  logic [18:0] minus3;
  logic [1:0]  digit;
  logic [15:0] next_remainder;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORM;
          end
        end
        NORM: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= DIVIDE;
          step  <= '0;
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd6) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == DIVIDE) && (step == 3'd6);

  // Leading-one position
  always_comb begin
    leading = '0;
    for (int b = 0; b < 48; b++) begin
      if (operand[b]) begin
        leading = 6'(b);
      end
    end
  end

  // The dividend 2^31 starts as remainder 2^15 against a divisor of at
  // least 2^15, so the first digit is 2 or 3 and is found by comparing the
  // divisor with a constant.
  always_comb begin
    first_minus2 = 16'(18'h20000 - {1'b0, divisor, 1'b0});
    first_minus3 = 16'(18'h20000 + {2'b11, ~divisor} + {1'b1, ~divisor, 1'b1} + 18'd2);
    first_three  = (divisor <= 16'd43690);
  end

  // Radix-4 digit
  always_comb begin
    scaled = {remainder, 2'b00};
    minus1 = {1'b0, scaled} - {3'b000, divisor};
    minus2 = {1'b0, scaled} - {2'b00, divisor, 1'b0};
    minus3 = {1'b0, scaled} - {1'b0, divisor3};
    if (minus3[18:16] == 3'd0) begin
      digit          = 2'd3;
      next_remainder = 16'(minus3);
    end else if (minus2[18:16] == 3'd0) begin
      digit          = 2'd2;
      next_remainder = 16'(minus2);
    end else if (minus1[18:16] == 3'd0) begin
      digit          = 2'd1;
      next_remainder = 16'(minus1);
    end else begin
      digit          = 2'd0;
      next_remainder = scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      operand <= value;
    end
    if (state == NORM) begin
      divisor  <= 16'({operand, 15'd0} >> leading);
      exponent <= leading;
    end
    if (state == PREPARE) begin
      divisor3  <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      exact     <= (divisor == 16'h8000);
      remainder <= first_three ? first_minus3 : first_minus2;
      partial   <= {12'd0, first_three ? 2'd3 : 2'd2};
    end
    if (state == DIVIDE) begin
      remainder <= next_remainder;
      partial   <= {partial[11:0], digit};
    end
  end

  // The divisor 2^15 is the only one whose quotient needs bit 16
  assign quotient = exact ? 17'h10000 : {1'b0, partial, digit};

endmodule
