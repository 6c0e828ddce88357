// ============================================================================
// prx_mbist.sv : March C- controller for all 27 memories
// ============================================================================
module prx_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mbist_mode,
    input  logic        start,

    // Partition collars
    output logic [1:0]  bist_op,
    output logic [7:0]  bist_addr,
    output logic        bist_bg,
    input  logic [3:0]  bist_fail,

    // Top memories
    output logic        wiener_ce,
    output logic        user_ce,
    output logic        ram_we,
    output logic [7:0]  ram_addr,
    output logic [63:0] ram_wdata,
    input  logic [63:0] wiener0_rdata,
    input  logic [63:0] wiener1_rdata,
    input  logic [63:0] user_rdata,

    // Status
    output logic [10:0] status
);

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_MARCH = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  logic [1:0] state_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] address_q;
  logic [3:0] drain_q;
  logic       done_q;
  logic       launch;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic       address_end;
  logic       is_read;
  logic       data_bit;
  logic [1:0] op_q;
  logic [7:0] op_addr_q;
  logic       op_bg_q;
  logic       check_wiener_q;
  logic       check_user_q;
  logic       expect_q;
  logic [2:0] top_fail_q;

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements: up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
  // up r0
  assign launch      = start & mbist_mode & (state_q == STATE_IDLE);
  assign two_ops     = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending  = (element_q == 3'd3) | (element_q == 3'd4);
  assign address_end = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign element_end = address_end & (second_q | ~two_ops);

  assign is_read  = (element_q == 3'd5) | (two_ops & ~second_q);
  assign data_bit = (element_q == 3'd2 || element_q == 3'd4) ^ second_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      address_q <= 8'd0;
      drain_q   <= 4'd0;
      done_q    <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (launch) begin
            state_q   <= STATE_MARCH;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            address_q <= 8'd0;
            done_q    <= 1'b0;
          end
        end
        STATE_MARCH: begin
          if (two_ops)
            second_q <= ~second_q;
          if (element_end) begin
            if (element_q == 3'd5) begin
              state_q <= STATE_DRAIN;
              drain_q <= 4'd0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (second_q || !two_ops) begin
            address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
          end
        end
        STATE_DRAIN: begin
          // Collar compares and fail flags settle
          drain_q <= drain_q + 4'd1;
          if (drain_q == 4'd15) begin
            state_q <= STATE_IDLE;
            done_q  <= 1'b1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      op_q <= OP_NONE;
    end else if (launch) begin
      op_q <= OP_CLEAR;
    end else if (state_q == STATE_MARCH) begin
      op_q <= is_read ? OP_READ : OP_WRITE;
    end else begin
      op_q <= OP_NONE;
    end

  always_ff @(posedge clk) begin
    op_addr_q <= address_q;
    op_bg_q   <= data_bit;
  end

  assign bist_op   = op_q;
  assign bist_addr = op_addr_q;
  assign bist_bg   = op_bg_q;

  // The user table is 128 deep and takes part below its depth only
  assign wiener_ce = (op_q == OP_READ) | (op_q == OP_WRITE);
  assign user_ce   = wiener_ce & ~op_addr_q[7];
  assign ram_we    = op_q == OP_WRITE;
  assign ram_addr  = op_addr_q;
  assign ram_wdata = {64{op_bg_q}};

  // ==========================================================================
  // Top memory compare
  // ==========================================================================

  // Read data is registered by the macro, so the compare runs a cycle after
  // the read
  always_ff @(posedge clk)
    if (!rst_n) begin
      check_wiener_q <= 1'b0;
      check_user_q   <= 1'b0;
    end else begin
      check_wiener_q <= op_q == OP_READ;
      check_user_q   <= (op_q == OP_READ) & ~op_addr_q[7];
    end

  always_ff @(posedge clk)
    expect_q <= op_bg_q;

  always_ff @(posedge clk)
    if (!rst_n || launch) begin
      top_fail_q <= 3'd0;
    end else begin
      if (check_wiener_q && wiener0_rdata != {64{expect_q}})
        top_fail_q[0] <= 1'b1;
      if (check_wiener_q && wiener1_rdata != {64{expect_q}})
        top_fail_q[1] <= 1'b1;
      if (check_user_q && user_rdata != {64{expect_q}})
        top_fail_q[2] <= 1'b1;
    end

  // ==========================================================================
  // Status
  // ==========================================================================

  // busy [0], done [1], fail [2], partitions [7:4], Wiener 0 [8], Wiener 1
  // [9], user table [10]
  assign status = {top_fail_q, bist_fail, 1'b0, (|top_fail_q) | (|bist_fail), done_q, state_q != STATE_IDLE};

endmodule
