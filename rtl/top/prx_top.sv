// ============================================================================
// prx_top.sv : PRX interlaced PUSCH receiver top level
// ============================================================================
module prx_top
  import prx_pkg::*;
(
    // Clocks and core reset
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         tclk,

    // Ingress stream
    input  logic [127:0] s_axis_tdata,
    input  logic [5:0]   s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // Egress stream
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Through-bus
    input  logic [255:0] thru_in,
    output logic [255:0] thru_out,

    // LBT outcome
    input  logic         lbt_valid,
    output logic         lbt_ready,
    input  logic [1:0]   lbt_sector,
    input  logic [3:0]   lbt_fail,

    // AHB-Lite
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    // Test
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    output logic         scan_clk_out,
    input  logic         test_mode,
    input  logic         mbist_mode
);

  localparam int COEF_WIDTH = COEF_BITS * TAPS;

  // Clocks, resets and scan
  logic                clk_core;
  logic                clk_fabric;
  logic [3:0]          clk_part;
  logic                core_rst_n;
  logic                ready_rst_n;
  logic                part_rst_n;
  logic                scan_en_q;
  logic [15:0]         chain_out;

  // Partition buses
  logic [3:0]          in_valid;
  logic [127:0]        in_data;
  logic [TAG_BITS-1:0] in_tag;
  logic [3:0]          coef_load;
  logic [2:0]          coef_addr;
  logic [COEF_WIDTH-1:0] coef_data;
  logic [3:0]          out_valid;
  logic [4*OUT_BITS-1:0] out_data;
  logic [3:0]          slv_req;
  logic [5:0]          slv_prb;
  logic                slv_parity;
  logic [3:0]          slv_rvalid;
  logic [511:0]        slv_rdata;
  logic [3:0]          slv_done;
  logic [3:0]          wb_valid;
  logic [5:0]          wb_prb;
  logic                wb_parity;
  logic [127:0]        wb_data;
  logic [1:0]          bist_op;
  logic [7:0]          bist_addr;
  logic                bist_bg;
  logic [3:0]          bist_fail;

  // Ingress to the rest of the core
  logic                period_start;
  logic                seq_error;
  logic                frame_error;
  logic                lbt_error;
  logic                slot_done;
  logic                coef_start;
  logic [1:0]          coef_sector;
  logic                tag_valid;
  logic [19:0]         tag_data;
  logic                egress_pop;
  logic                solver_start;
  logic                solver_parity;
  logic [3:0]          solver_skip;
  logic [3:0]          solver_cov_shift;
  logic                solver_busy;

  // Configuration
  logic                cfg_loaded;
  logic [19:0]         copy_profile;
  logic [3:0]          copy_dmrs0;
  logic [3:0]          copy_dmrs1;
  logic [3:0]          copy_cov_shift;
  logic [3:0]          work_dmrs0;
  logic [3:0]          work_dmrs1;

  // Register handshake
  logic                core_req;
  logic [11:0]         core_addr;
  logic [31:0]         core_wdata;
  logic                core_write;
  logic                core_config;
  logic                core_ack;
  logic [31:0]         core_rdata;

  // BIST
  logic                bist_start;
  logic [10:0]         bist_status;
  logic                mbist_wiener_ce;
  logic                mbist_user_ce;
  logic                mbist_we;
  logic [7:0]          mbist_addr;
  logic [63:0]         mbist_wdata;

  // Tables
  logic                wiener_dp_ce;
  logic [7:0]          wiener_dp_addr;
  logic                user_dp_ce;
  logic [6:0]          user_dp_addr;
  logic                wiener0_ce;
  logic                wiener0_we;
  logic                wiener1_ce;
  logic                wiener1_we;
  logic [7:0]          wiener_addr;
  logic                user_ce;
  logic                user_we;
  logic [6:0]          user_addr;
  logic [63:0]         table_wdata;
  logic [63:0]         wiener0_rdata;
  logic [63:0]         wiener1_rdata;
  logic [63:0]         user_rdata;
  logic [127:0]        wiener_pair;

  // ==========================================================================
  // Test, clocks and resets
  // ==========================================================================

  prx_test u_test (
      .clk          (clk),
      .hclk         (hclk),
      .tclk         (tclk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .chain_out    (chain_out),
      .clk_core     (clk_core),
      .clk_fabric   (clk_fabric),
      .clk_part     (clk_part),
      .core_rst_n   (core_rst_n),
      .ready_rst_n  (ready_rst_n),
      .part_rst_n   (part_rst_n),
      .scan_en_q    (scan_en_q),
      .scan_out     (scan_out),
      .scan_clk_out (scan_clk_out)
  );

  // ==========================================================================
  // Through-bus
  // ==========================================================================

  prx_thru u_thru (
      .clk      (clk_core),
      .thru_in  (thru_in),
      .thru_out (thru_out)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  prx_ingress u_ingress (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .ready_rst_n      (ready_rst_n),
      .test_enable      (scan_en_q),
      .s_axis_tdata     (s_axis_tdata),
      .s_axis_tuser     (s_axis_tuser),
      .s_axis_tlast     (s_axis_tlast),
      .s_axis_tvalid    (s_axis_tvalid),
      .s_axis_tready    (s_axis_tready),
      .lbt_valid        (lbt_valid),
      .lbt_ready        (lbt_ready),
      .lbt_sector       (lbt_sector),
      .lbt_fail         (lbt_fail),
      .cfg_loaded       (cfg_loaded),
      .copy_dmrs0       (copy_dmrs0),
      .copy_dmrs1       (copy_dmrs1),
      .copy_cov_shift   (copy_cov_shift),
      .work_dmrs0       (work_dmrs0),
      .work_dmrs1       (work_dmrs1),
      .period_start     (period_start),
      .seq_error        (seq_error),
      .frame_error      (frame_error),
      .lbt_error        (lbt_error),
      .slot_done        (slot_done),
      .coef_start       (coef_start),
      .coef_sector      (coef_sector),
      .user_ce          (user_dp_ce),
      .user_addr        (user_dp_addr),
      .user_rdata       (user_rdata[7:0]),
      .in_valid         (in_valid),
      .in_data          (in_data),
      .in_tag           (in_tag),
      .slv_done         (slv_done),
      .tag_valid        (tag_valid),
      .tag_data         (tag_data),
      .egress_pop       (egress_pop),
      .solver_start     (solver_start),
      .solver_parity    (solver_parity),
      .solver_skip      (solver_skip),
      .solver_cov_shift (solver_cov_shift),
      .solver_busy      (solver_busy)
  );

  // ==========================================================================
  // Coefficient load
  // ==========================================================================

  assign wiener_pair = {wiener1_rdata, wiener0_rdata};

  prx_coef u_coef (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .start        (coef_start),
      .sector       (coef_sector),
      .cfg_profile  (copy_profile),
      .cov_shift    (copy_cov_shift),
      .wiener_ce    (wiener_dp_ce),
      .wiener_addr  (wiener_dp_addr),
      .wiener_rdata (wiener_pair[COEF_WIDTH-1:0]),
      .coef_load    (coef_load),
      .coef_addr    (coef_addr),
      .coef_data    (coef_data)
  );

  // ==========================================================================
  // Weight solver
  // ==========================================================================

  prx_solver u_solver (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .start      (solver_start),
      .parity     (solver_parity),
      .skip       (solver_skip),
      .cov_shift  (solver_cov_shift),
      .busy       (solver_busy),
      .slv_req    (slv_req),
      .slv_prb    (slv_prb),
      .slv_parity (slv_parity),
      .slv_rvalid (slv_rvalid),
      .slv_rdata  (slv_rdata),
      .wb_valid   (wb_valid),
      .wb_prb     (wb_prb),
      .wb_parity  (wb_parity),
      .wb_data    (wb_data)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  prx_egress u_egress (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en_q),
      .tag_valid     (tag_valid),
      .tag_data      (tag_data),
      .out_valid     (out_valid),
      .out_data      (out_data),
      .pop           (egress_pop),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tuser  (m_axis_tuser),
      .m_axis_tlast  (m_axis_tlast),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  prx_regs u_regs (
      .hclk          (clk_fabric),
      .ahb_hresetn   (ahb_hresetn),
      .mbist_mode    (mbist_mode),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .core_req      (core_req),
      .core_addr     (core_addr),
      .core_wdata    (core_wdata),
      .core_write    (core_write),
      .core_config   (core_config),
      .core_ack      (core_ack),
      .core_rdata    (core_rdata),
      .core_rst_n    (core_rst_n),
      .core_loaded   (cfg_loaded)
  );

  prx_core_regs u_core_regs (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en_q),
      .mbist_mode     (mbist_mode),
      .fabric_req     (core_req),
      .fabric_addr    (core_addr),
      .fabric_wdata   (core_wdata),
      .fabric_write   (core_write),
      .fabric_config  (core_config),
      .fabric_rst_n   (ahb_hresetn),
      .core_ack       (core_ack),
      .core_rdata     (core_rdata),
      .core_loaded    (cfg_loaded),
      .period_start   (period_start),
      .copy_profile   (copy_profile),
      .copy_dmrs0     (copy_dmrs0),
      .copy_dmrs1     (copy_dmrs1),
      .copy_cov_shift (copy_cov_shift),
      .work_dmrs0     (work_dmrs0),
      .work_dmrs1     (work_dmrs1),
      .seq_error      (seq_error),
      .frame_error    (frame_error),
      .lbt_error      (lbt_error),
      .slot_done      (slot_done),
      .bist_start     (bist_start),
      .bist_status    (bist_status),
      .wiener_dp_ce   (wiener_dp_ce),
      .wiener_dp_addr (wiener_dp_addr),
      .wiener0_ce     (wiener0_ce),
      .wiener0_we     (wiener0_we),
      .wiener1_ce     (wiener1_ce),
      .wiener1_we     (wiener1_we),
      .wiener_addr    (wiener_addr),
      .wiener0_rdata  (wiener0_rdata),
      .wiener1_rdata  (wiener1_rdata),
      .user_dp_ce     (user_dp_ce),
      .user_dp_addr   (user_dp_addr),
      .user_ce        (user_ce),
      .user_we        (user_we),
      .user_addr      (user_addr),
      .user_rdata     (user_rdata),
      .table_wdata    (table_wdata)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  prx_mbist u_mbist (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .mbist_mode    (mbist_mode),
      .start         (bist_start),
      .bist_op       (bist_op),
      .bist_addr     (bist_addr),
      .bist_bg       (bist_bg),
      .bist_fail     (bist_fail),
      .wiener_ce     (mbist_wiener_ce),
      .user_ce       (mbist_user_ce),
      .ram_we        (mbist_we),
      .ram_addr      (mbist_addr),
      .ram_wdata     (mbist_wdata),
      .wiener0_rdata (wiener0_rdata),
      .wiener1_rdata (wiener1_rdata),
      .user_rdata    (user_rdata),
      .status        (bist_status)
  );

  // ==========================================================================
  // Top memories
  // ==========================================================================

  prx_sram_256x64 u_wiener_ram0 (
      .clk        (clk_core),
      .shift      (scan_en_q),
      .bist_sel   (mbist_mode),
      .ce         (wiener0_ce),
      .we         (wiener0_we),
      .addr       (wiener_addr),
      .wdata      (table_wdata),
      .rdata      (wiener0_rdata),
      .bist_ce    (mbist_wiener_ce),
      .bist_we    (mbist_we),
      .bist_addr  (mbist_addr),
      .bist_wdata (mbist_wdata)
  );

  prx_sram_256x64 u_wiener_ram1 (
      .clk        (clk_core),
      .shift      (scan_en_q),
      .bist_sel   (mbist_mode),
      .ce         (wiener1_ce),
      .we         (wiener1_we),
      .addr       (wiener_addr),
      .wdata      (table_wdata),
      .rdata      (wiener1_rdata),
      .bist_ce    (mbist_wiener_ce),
      .bist_we    (mbist_we),
      .bist_addr  (mbist_addr),
      .bist_wdata (mbist_wdata)
  );

  prx_sram_128x64 u_user_ram (
      .clk        (clk_core),
      .shift      (scan_en_q),
      .bist_sel   (mbist_mode),
      .ce         (user_ce),
      .we         (user_we),
      .addr       (user_addr),
      .wdata      (table_wdata),
      .rdata      (user_rdata),
      .bist_ce    (mbist_user_ce),
      .bist_we    (mbist_we),
      .bist_addr  (mbist_addr[6:0]),
      .bist_wdata (mbist_wdata)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  prx_part u_part0 (
      .clk        (clk_part[0]),
      .rst_n      (part_rst_n),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .scan_en    (scan_en_q),
      .scan_in    (scan_in[3:0]),
      .scan_out   (chain_out[3:0]),
      .in_valid   (in_valid[0]),
      .in_data    (in_data),
      .in_tag     (in_tag),
      .coef_load  (coef_load[0]),
      .coef_addr  (coef_addr),
      .coef_data  (coef_data),
      .out_valid  (out_valid[0]),
      .out_data   (out_data[0*OUT_BITS +: OUT_BITS]),
      .slv_req    (slv_req[0]),
      .slv_prb    (slv_prb),
      .slv_parity (slv_parity),
      .slv_rvalid (slv_rvalid[0]),
      .slv_rdata  (slv_rdata[0*128 +: 128]),
      .slv_done   (slv_done[0]),
      .wb_valid   (wb_valid[0]),
      .wb_prb     (wb_prb),
      .wb_parity  (wb_parity),
      .wb_data    (wb_data),
      .bist_op    (bist_op),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_fail  (bist_fail[0])
  );

  prx_part u_part1 (
      .clk        (clk_part[1]),
      .rst_n      (part_rst_n),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .scan_en    (scan_en_q),
      .scan_in    (scan_in[7:4]),
      .scan_out   (chain_out[7:4]),
      .in_valid   (in_valid[1]),
      .in_data    (in_data),
      .in_tag     (in_tag),
      .coef_load  (coef_load[1]),
      .coef_addr  (coef_addr),
      .coef_data  (coef_data),
      .out_valid  (out_valid[1]),
      .out_data   (out_data[1*OUT_BITS +: OUT_BITS]),
      .slv_req    (slv_req[1]),
      .slv_prb    (slv_prb),
      .slv_parity (slv_parity),
      .slv_rvalid (slv_rvalid[1]),
      .slv_rdata  (slv_rdata[1*128 +: 128]),
      .slv_done   (slv_done[1]),
      .wb_valid   (wb_valid[1]),
      .wb_prb     (wb_prb),
      .wb_parity  (wb_parity),
      .wb_data    (wb_data),
      .bist_op    (bist_op),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_fail  (bist_fail[1])
  );

  prx_part u_part2 (
      .clk        (clk_part[2]),
      .rst_n      (part_rst_n),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .scan_en    (scan_en_q),
      .scan_in    (scan_in[11:8]),
      .scan_out   (chain_out[11:8]),
      .in_valid   (in_valid[2]),
      .in_data    (in_data),
      .in_tag     (in_tag),
      .coef_load  (coef_load[2]),
      .coef_addr  (coef_addr),
      .coef_data  (coef_data),
      .out_valid  (out_valid[2]),
      .out_data   (out_data[2*OUT_BITS +: OUT_BITS]),
      .slv_req    (slv_req[2]),
      .slv_prb    (slv_prb),
      .slv_parity (slv_parity),
      .slv_rvalid (slv_rvalid[2]),
      .slv_rdata  (slv_rdata[2*128 +: 128]),
      .slv_done   (slv_done[2]),
      .wb_valid   (wb_valid[2]),
      .wb_prb     (wb_prb),
      .wb_parity  (wb_parity),
      .wb_data    (wb_data),
      .bist_op    (bist_op),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_fail  (bist_fail[2])
  );

  prx_part u_part3 (
      .clk        (clk_part[3]),
      .rst_n      (part_rst_n),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .scan_en    (scan_en_q),
      .scan_in    (scan_in[15:12]),
      .scan_out   (chain_out[15:12]),
      .in_valid   (in_valid[3]),
      .in_data    (in_data),
      .in_tag     (in_tag),
      .coef_load  (coef_load[3]),
      .coef_addr  (coef_addr),
      .coef_data  (coef_data),
      .out_valid  (out_valid[3]),
      .out_data   (out_data[3*OUT_BITS +: OUT_BITS]),
      .slv_req    (slv_req[3]),
      .slv_prb    (slv_prb),
      .slv_parity (slv_parity),
      .slv_rvalid (slv_rvalid[3]),
      .slv_rdata  (slv_rdata[3*128 +: 128]),
      .slv_done   (slv_done[3]),
      .wb_valid   (wb_valid[3]),
      .wb_prb     (wb_prb),
      .wb_parity  (wb_parity),
      .wb_data    (wb_data),
      .bist_op    (bist_op),
      .bist_addr  (bist_addr),
      .bist_bg    (bist_bg),
      .bist_fail  (bist_fail[3])
  );

endmodule
