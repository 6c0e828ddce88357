// ============================================================================
// prx_core_regs.sv : core side of the register handshake
// ============================================================================
module prx_core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        mbist_mode,

    // Handshake from the fabric
    input  logic        fabric_req,
    input  logic [11:0] fabric_addr,
    input  logic [31:0] fabric_wdata,
    input  logic        fabric_write,
    input  logic        fabric_config,
    input  logic        fabric_rst_n,
    output logic        core_ack,
    output logic [31:0] core_rdata,
    output logic        core_loaded,

    // Configuration
    input  logic        period_start,
    output logic [19:0] copy_profile,
    output logic [3:0]  copy_dmrs0,
    output logic [3:0]  copy_dmrs1,
    output logic [3:0]  copy_cov_shift,
    output logic [3:0]  work_dmrs0,
    output logic [3:0]  work_dmrs1,

    // Status events
    input  logic        seq_error,
    input  logic        frame_error,
    input  logic        lbt_error,
    input  logic        slot_done,

    // BIST
    output logic        bist_start,
    input  logic [10:0] bist_status,

    // Wiener tables
    input  logic        wiener_dp_ce,
    input  logic [7:0]  wiener_dp_addr,
    output logic        wiener0_ce,
    output logic        wiener0_we,
    output logic        wiener1_ce,
    output logic        wiener1_we,
    output logic [7:0]  wiener_addr,
    input  logic [63:0] wiener0_rdata,
    input  logic [63:0] wiener1_rdata,

    // User table
    input  logic        user_dp_ce,
    input  logic [6:0]  user_dp_addr,
    output logic        user_ce,
    output logic        user_we,
    output logic [6:0]  user_addr,
    input  logic [63:0] user_rdata,

    // Table write data
    output logic [63:0] table_wdata
);

  // Request address is haddr[13:2]: [11:10] selects registers (0), the
  // Wiener tables (1) or the user table (2). On a configuration transfer
  // [1:0] instead selects CFG_PROFILE ([0]) and CFG_SLOT ([1]).

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_EXECUTE = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_WRITE   = 3'd3;
  localparam logic [2:0] STATE_ACKED   = 3'd4;

  logic        request;
  logic        fabric_up;
  logic [2:0]  state_q;
  logic        armed_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic        config_q;
  logic        loaded_q;
  logic        config_profile;
  logic        config_slot;
  logic [19:0] copy_profile_q;
  logic [11:0] copy_slot_q;
  logic [7:0]  work_dmrs_q;
  logic [2:0]  status_q;
  logic [15:0] slot_count_q;
  logic        bist_start_q;
  logic        is_table;
  logic        is_user;
  logic        table_high;
  logic        table_one;
  logic        port_free;
  logic        table_ce;
  logic [63:0] table_word;
  logic [63:0] merged_word;
  logic [63:0] merge_q;
  logic [1:0]  register_select;
  logic [31:0] register_word;
  logic        capture_clk;
  logic        merge_clk;
  logic        rdata_clk;
  logic        rdata_load;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  prx_sync #(
      .STAGES (2)
  ) u_req_sync (
      .clk (clk),
      .d   (fabric_req),
      .q   (request)
  );

  prx_sync #(
      .STAGES (2)
  ) u_fabric_reset_sync (
      .clk (clk),
      .d   (fabric_rst_n),
      .q   (fabric_up)
  );

  // ==========================================================================
  // Request decode
  // ==========================================================================

  assign is_table   = addr_q[11:10] != 2'd0;
  assign is_user    = addr_q[11];
  assign table_high = addr_q[0];
  assign table_one  = addr_q[1];

  // The datapath reads first; an access takes the port in a free cycle
  assign port_free  = is_user ? ~user_dp_ce : ~wiener_dp_ce;
  assign table_word = is_user ? user_rdata : (table_one ? wiener1_rdata : wiener0_rdata);

  assign merged_word = table_high ? {wdata_q, table_word[31:0]} : {table_word[63:32], wdata_q};

  assign register_select = addr_q[1:0];

  always_comb
    case (register_select)
      2'd0:    register_word = {29'd0, status_q};
      2'd2:    register_word = {21'd0, bist_status};
      2'd3:    register_word = {16'd0, slot_count_q};
      default: register_word = 32'd0;
    endcase

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A request still high from before either reset is not served, since its
  // access has already been reported as failed; a configuration transfer
  // carries the fabric's current values of its registers, so it is served
  // in any case
  always_ff @(posedge clk)
    if (!rst_n || !fabric_up)
      armed_q <= 1'b0;
    else if (!request)
      armed_q <= 1'b1;

  // A fabric reset clears the acknowledge and abandons the access
  always_ff @(posedge clk)
    if (!rst_n || !fabric_up) begin
      state_q <= STATE_IDLE;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request && (armed_q || fabric_config))
            state_q <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (config_q || !is_table) begin
            state_q <= STATE_ACKED;
            ack_q   <= 1'b1;
          end else if (port_free) begin
            state_q <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          if (write_q) begin
            state_q <= STATE_WRITE;
          end else begin
            state_q <= STATE_ACKED;
            ack_q   <= 1'b1;
          end
        end
        STATE_WRITE: begin
          if (port_free) begin
            state_q <= STATE_ACKED;
            ack_q   <= 1'b1;
          end
        end
        STATE_ACKED: begin
          if (!request) begin
            state_q <= STATE_IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end

  // Request fields are held by the fabric while its request is high
  prx_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (state_q == STATE_IDLE && request),
      .test_enable (test_enable),
      .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    addr_q   <= fabric_addr;
    wdata_q  <= fabric_wdata;
    write_q  <= fabric_write;
    config_q <= fabric_config;
  end

  prx_clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (state_q == STATE_CAPTURE),
      .test_enable (test_enable),
      .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk)
    merge_q <= merged_word;

  // No reset, so that a read acknowledged before a core reset still returns
  // its data
  assign rdata_load = (state_q == STATE_EXECUTE && !config_q && !is_table && !write_q)
                    | (state_q == STATE_CAPTURE && !write_q);

  prx_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (rdata_load),
      .test_enable (test_enable),
      .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    rdata_q <= is_table ? (table_high ? table_word[63:32] : table_word[31:0]) : register_word;

  assign core_ack    = ack_q;
  assign core_rdata  = rdata_q;
  assign core_loaded = loaded_q;

  // ==========================================================================
  // Tables
  // ==========================================================================

  assign table_ce = ((state_q == STATE_EXECUTE && !config_q) || state_q == STATE_WRITE) & is_table & port_free;

  assign wiener0_ce  = wiener_dp_ce | (table_ce & ~is_user & ~table_one);
  assign wiener1_ce  = wiener_dp_ce | (table_ce & ~is_user & table_one);
  assign wiener0_we  = (state_q == STATE_WRITE) & table_ce & ~is_user & ~table_one;
  assign wiener1_we  = (state_q == STATE_WRITE) & table_ce & ~is_user & table_one;
  assign wiener_addr = wiener_dp_ce ? wiener_dp_addr : addr_q[9:2];

  assign user_ce   = user_dp_ce | (table_ce & is_user);
  assign user_we   = (state_q == STATE_WRITE) & table_ce & is_user;
  assign user_addr = user_dp_ce ? user_dp_addr : addr_q[7:1];

  assign table_wdata = merge_q;

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // Each transfer updates only the registers it selects. The copy counts
  // as loaded once a transfer has carried both, which the fabric sends
  // whenever it sees the copy unloaded.
  assign config_profile = (state_q == STATE_EXECUTE) & config_q & addr_q[0];
  assign config_slot    = (state_q == STATE_EXECUTE) & config_q & addr_q[1];

  always_ff @(posedge clk)
    if (!rst_n)
      loaded_q <= 1'b0;
    else if (config_profile && config_slot)
      loaded_q <= 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      copy_profile_q <= 20'd0;
    else if (config_profile)
      copy_profile_q <= wdata_q[19:0];

  always_ff @(posedge clk)
    if (!rst_n)
      copy_slot_q <= 12'd0;
    else if (config_slot)
      copy_slot_q <= wdata_q[31:20];

  // Taken into the working configuration with the first element of a period
  always_ff @(posedge clk)
    if (!rst_n)
      work_dmrs_q <= 8'd0;
    else if (period_start)
      work_dmrs_q <= copy_slot_q[7:0];

  assign copy_profile   = copy_profile_q;
  assign copy_dmrs0     = copy_slot_q[3:0];
  assign copy_dmrs1     = copy_slot_q[7:4];
  assign copy_cov_shift = copy_slot_q[11:8];
  assign work_dmrs0     = work_dmrs_q[3:0];
  assign work_dmrs1     = work_dmrs_q[7:4];

  // ==========================================================================
  // Status, slot count and BIST start
  // ==========================================================================

  // Events win over a write-one-to-clear in the same cycle
  always_ff @(posedge clk)
    if (!rst_n)
      status_q <= 3'd0;
    else if (state_q == STATE_EXECUTE && !config_q && !is_table && write_q && addr_q[1:0] == 2'd0)
      status_q <= (status_q & ~wdata_q[2:0]) | {lbt_error, frame_error, seq_error};
    else
      status_q <= status_q | {lbt_error, frame_error, seq_error};

  always_ff @(posedge clk)
    if (!rst_n)
      slot_count_q <= 16'd0;
    else if (slot_done)
      slot_count_q <= slot_count_q + 16'd1;

  // Ignored outside mbist mode
  always_ff @(posedge clk)
    if (!rst_n)
      bist_start_q <= 1'b0;
    else
      bist_start_q <= (state_q == STATE_EXECUTE) & ~config_q & ~is_table & write_q
                    & (addr_q[1:0] == 2'd1) & wdata_q[0] & mbist_mode;

  assign bist_start = bist_start_q;

endmodule
