// ============================================================================
// prx_regs.sv : AHB-Lite slave and configuration registers
// ============================================================================
module prx_regs (
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        mbist_mode,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // Handshake to the core
    output logic        core_req,
    output logic [11:0] core_addr,
    output logic [31:0] core_wdata,
    output logic        core_write,
    output logic        core_config,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    input  logic        core_rst_n,
    input  logic        core_loaded
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5801;

  localparam logic [1:0] REG_ID      = 2'd0;
  localparam logic [1:0] REG_PROFILE = 2'd1;
  localparam logic [1:0] REG_SLOT    = 2'd2;
  localparam logic [1:0] REG_STATE   = 2'd3;

  localparam logic [2:0] ACCESS_IDLE    = 3'd0;
  localparam logic [2:0] ACCESS_WAIT    = 3'd1;
  localparam logic [2:0] ACCESS_REQUEST = 3'd2;
  localparam logic [2:0] ACCESS_DONE    = 3'd3;
  localparam logic [2:0] ACCESS_ABORT   = 3'd4;

  logic        ack;
  logic        core_up;
  logic        loaded;
  logic        take;
  logic        legal;
  logic        fabric_hit;
  logic        fabric_read_only;
  logic        core_hit;
  logic        core_read_only;
  logic        table_hit;
  logic        error_take;
  logic        fabric_take;
  logic        core_take;

  logic        fabric_read_q;
  logic        fabric_write_q;
  logic [1:0]  fabric_reg_q;
  logic [1:0]  error_q;
  logic [2:0]  access_q;
  logic [11:0] access_addr_q;
  logic        access_write_q;
  logic [31:0] read_data_q;

  logic [19:0] profile_q;
  logic [11:0] slot_q;
  logic [1:0]  config_pending_q;
  logic [1:0]  config_write;
  logic [1:0]  config_send;

  logic        req_q;
  logic        req_config_q;
  logic [11:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        req_write_q;
  logic [2:0]  settle_q;
  logic        channel_idle;
  logic        start_config;
  logic        start_access;
  logic        core_down;

  logic [31:0] profile_word;
  logic [31:0] slot_word;
  logic [31:0] state_word;
  logic [31:0] fabric_word;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  prx_sync #(
      .STAGES (2)
  ) u_ack_sync (
      .clk (hclk),
      .d   (core_ack),
      .q   (ack)
  );

  prx_sync #(
      .STAGES (2)
  ) u_core_reset_sync (
      .clk (hclk),
      .d   (core_rst_n),
      .q   (core_up)
  );

  prx_sync #(
      .STAGES (2)
  ) u_loaded_sync (
      .clk (hclk),
      .d   (core_loaded),
      .q   (loaded)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign take  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  assign fabric_hit       = ahb_haddr[15:4] == 12'h000;
  assign fabric_read_only = (ahb_haddr[3:2] == REG_ID) | (ahb_haddr[3:2] == REG_STATE);
  assign core_hit         = ahb_haddr[15:4] == 12'h010;
  assign core_read_only   = ahb_haddr[3];
  assign table_hit        = (ahb_haddr[15:12] == 4'h1) | (ahb_haddr[15:10] == 6'b0010_00);

  // Tables belong to the BIST controller in mbist mode
  assign error_take = take & ~(legal & ((fabric_hit & ~(ahb_hwrite & fabric_read_only))
                                      | (core_hit & ~(ahb_hwrite & core_read_only))
                                      | (table_hit & ~mbist_mode)));

  assign fabric_take = take & ~error_take & fabric_hit;
  assign core_take   = take & ~error_take & ~fabric_hit;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  always_ff @(posedge hclk)
    if (!ahb_hresetn) begin
      fabric_read_q  <= 1'b0;
      fabric_write_q <= 1'b0;
    end else begin
      fabric_read_q  <= fabric_take & ~ahb_hwrite;
      fabric_write_q <= fabric_take & ahb_hwrite;
    end

  always_ff @(posedge hclk)
    if (fabric_take)
      fabric_reg_q <= ahb_haddr[3:2];

  // ERROR takes two cycles: first with hreadyout low, then high
  always_ff @(posedge hclk)
    if (!ahb_hresetn)
      error_q <= 2'b00;
    else if (error_take || (access_q == ACCESS_ABORT && !ack))
      error_q <= 2'b01;
    else
      error_q <= {error_q[0], 1'b0};

  // ==========================================================================
  // Core access
  // ==========================================================================

  // A core reset, or a copy that is no longer loaded, stops an access that
  // has not been acknowledged; it ends with ERROR once the acknowledge is low
  assign core_down = ~core_up;

  always_ff @(posedge hclk)
    if (!ahb_hresetn) begin
      access_q <= ACCESS_IDLE;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (core_take)
            access_q <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          if (core_down)
            access_q <= ACCESS_ABORT;
          else if (start_access)
            access_q <= ACCESS_REQUEST;
        end
        ACCESS_REQUEST: begin
          if (ack)
            access_q <= ACCESS_DONE;
          else if (core_down || !loaded)
            access_q <= ACCESS_ABORT;
        end
        ACCESS_DONE: begin
          if (core_take)
            access_q <= ACCESS_WAIT;
          else
            access_q <= ACCESS_IDLE;
        end
        ACCESS_ABORT: begin
          if (!ack)
            access_q <= ACCESS_IDLE;
        end
        default: begin
          access_q <= ACCESS_IDLE;
        end
      endcase
    end

  always_ff @(posedge hclk)
    if (core_take) begin
      access_addr_q  <= ahb_haddr[13:2];
      access_write_q <= ahb_hwrite;
    end

  // Sampled only once the synchronized acknowledge is high, so the core's
  // read data has been stable for a full cycle
  always_ff @(posedge hclk)
    if (access_q == ACCESS_REQUEST && ack)
      read_data_q <= core_rdata;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge hclk)
    if (!ahb_hresetn) begin
      profile_q <= 20'd0;
      slot_q    <= {4'd10, 4'd11, 4'd2};
    end else if (fabric_write_q && fabric_reg_q == REG_PROFILE) begin
      profile_q <= {ahb_hwdata[28:24], ahb_hwdata[20:16], ahb_hwdata[12:8], ahb_hwdata[4:0]};
    end else if (fabric_write_q && fabric_reg_q == REG_SLOT) begin
      slot_q <= ahb_hwdata[11:0];
    end

  // Pending transfers, [0] CFG_PROFILE and [1] CFG_SLOT. A write sends its
  // own register only, because after a fabric reset the core copy of the
  // other one is still valid and must be kept.
  assign config_write = {fabric_write_q & (fabric_reg_q == REG_SLOT),
                         fabric_write_q & (fabric_reg_q == REG_PROFILE)};

  always_ff @(posedge hclk)
    if (!ahb_hresetn)
      config_pending_q <= 2'b00;
    else if (start_config)
      config_pending_q <= config_write;
    else if (channel_idle && core_up && !loaded)
      config_pending_q <= 2'b11;
    else
      config_pending_q <= config_pending_q | config_write;

  // A core that has lost its copy is reloaded with both registers
  assign config_send = loaded ? config_pending_q : 2'b11;

  // ==========================================================================
  // Handshake channel
  // ==========================================================================

  // After a fabric reset the core can still raise a late acknowledge for an
  // access that was under way, and after an abandoned request the core may
  // not have seen it fall yet. In both cases the channel stays closed until
  // the acknowledge has been low for four cycles.
  always_ff @(posedge hclk)
    if (!ahb_hresetn || (req_q && !ack && (core_down || (!req_config_q && !loaded))))
      settle_q <= 3'd0;
    else if (settle_q != 3'd4)
      settle_q <= ack ? 3'd0 : settle_q + 3'd1;

  // Four-phase: raise the request, wait for the acknowledge, drop the
  // request, wait for the acknowledge to fall
  assign channel_idle = ~req_q & ~ack & (settle_q == 3'd4);
  assign start_config = channel_idle & core_up & (|config_pending_q);
  assign start_access = channel_idle & core_up & loaded & ~(|config_pending_q) & (access_q == ACCESS_WAIT);

  always_ff @(posedge hclk)
    if (!ahb_hresetn)
      req_q <= 1'b0;
    else if (start_config || start_access)
      req_q <= 1'b1;
    else if (ack || core_down || (!req_config_q && !loaded))
      req_q <= 1'b0;

  always_ff @(posedge hclk)
    if (start_config) begin
      req_config_q <= 1'b1;
      req_write_q  <= 1'b1;
      req_addr_q   <= {10'd0, config_send};
      req_wdata_q  <= {slot_q, profile_q};
    end else if (start_access) begin
      req_config_q <= 1'b0;
      req_write_q  <= access_write_q;
      req_addr_q   <= access_addr_q;
      req_wdata_q  <= ahb_hwdata;
    end

  assign core_req    = req_q;
  assign core_addr   = req_addr_q;
  assign core_wdata  = req_wdata_q;
  assign core_write  = req_write_q;
  assign core_config = req_config_q;

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  assign profile_word = {3'd0, profile_q[19:15], 3'd0, profile_q[14:10],
                         3'd0, profile_q[9:5], 3'd0, profile_q[4:0]};
  assign slot_word    = {20'd0, slot_q};
  assign state_word   = {30'd0, loaded, (|config_pending_q) | (req_q & req_config_q)};

  always_comb
    case (fabric_reg_q)
      REG_ID:      fabric_word = ID_VALUE;
      REG_PROFILE: fabric_word = profile_word;
      REG_SLOT:    fabric_word = slot_word;
      default:     fabric_word = state_word;
    endcase

  assign ahb_hrdata    = (access_q == ACCESS_DONE) ? read_data_q : (fabric_read_q ? fabric_word : 32'd0);
  assign ahb_hreadyout = ~error_q[0] & (access_q == ACCESS_IDLE || access_q == ACCESS_DONE);
  assign ahb_hresp     = |error_q;

endmodule
