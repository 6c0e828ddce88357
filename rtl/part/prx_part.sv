// ============================================================================
// prx_part.sv : per-subband partition of the PUSCH receiver
// ============================================================================
module prx_part
  import prx_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_mode,
    input  logic                        mbist_mode,
    input  logic                        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]                  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]                  scan_out,

    input  logic                        in_valid,
    input  logic [127:0]                in_data,
    input  logic [TAG_BITS-1:0]         in_tag,

    input  logic                        coef_load,
    input  logic [2:0]                  coef_addr,
    input  logic [COEF_BITS*TAPS-1:0]   coef_data,

    output logic                        out_valid,
    output logic [OUT_BITS-1:0]         out_data,

    input  logic                        slv_req,
    input  logic [5:0]                  slv_prb,
    input  logic                        slv_parity,
    output logic                        slv_rvalid,
    output logic [127:0]                slv_rdata,
    output logic                        slv_done,

    input  logic                        wb_valid,
    input  logic [5:0]                  wb_prb,
    input  logic                        wb_parity,
    input  logic [127:0]                wb_data,

    input  logic [1:0]                  bist_op,
    input  logic [7:0]                  bist_addr,
    input  logic                        bist_bg,
    output logic                        bist_fail
);

  // ==========================================================================
  // Test controls
  // ==========================================================================

  // scan_en_q stays out of the chains; it drives every memory shift hold and
  // every clock gate test enable of the partition
  logic scan_en_q;
  logic test_enable;

  always_ff @(posedge clk)
    scan_en_q <= scan_en;

  assign test_enable = scan_en_q & test_mode;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                      rst_n_q;
  logic                      in_valid_q;
  logic [127:0]              in_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]       in_tag_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      coef_load_q;
  logic [2:0]                coef_addr_q;
  logic [COEF_BITS*TAPS-1:0] coef_data_q;
  logic                      slv_req_q;
  logic [5:0]                slv_prb_q;
  logic                      slv_parity_q;
  logic                      wb_valid_q;
  logic [5:0]                wb_prb_q;
  logic                      wb_parity_q;
  logic [127:0]              wb_data_q;
  logic [1:0]                bist_op_q;
  logic [7:0]                bist_addr_q;
  logic                      bist_bg_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      in_valid_q  <= 1'b0;
      coef_load_q <= 1'b0;
      slv_req_q   <= 1'b0;
      wb_valid_q  <= 1'b0;
      bist_op_q   <= 2'd0;
    end else begin
      in_valid_q  <= in_valid;
      coef_load_q <= coef_load;
      slv_req_q   <= slv_req;
      wb_valid_q  <= wb_valid;
      bist_op_q   <= bist_op;
    end

  always_ff @(posedge clk) begin
    in_data_q    <= in_data;
    in_tag_q     <= in_tag;
    coef_addr_q  <= coef_addr;
    coef_data_q  <= coef_data;
    slv_prb_q    <= slv_prb;
    slv_parity_q <= slv_parity;
    wb_prb_q     <= wb_prb;
    wb_parity_q  <= wb_parity;
    wb_data_q    <= wb_data;
    bist_addr_q  <= bist_addr;
    bist_bg_q    <= bist_bg;
  end

  // Tag fields
  logic       tag_pilot;
  logic       tag_symbol;
  logic [8:0] tag_index;
  logic [5:0] tag_prb;
  logic       tag_parity;
  logic       tag_erased;
  logic [1:0] tag_sign;
  logic       tag_last;

  assign tag_pilot  = in_tag_q[0];
  assign tag_symbol = in_tag_q[1];
  assign tag_index  = in_tag_q[10:2];
  assign tag_prb    = in_tag_q[16:11];
  assign tag_parity = in_tag_q[17];
  assign tag_erased = in_tag_q[18];
  assign tag_sign   = in_tag_q[20:19];
  assign tag_last   = in_tag_q[21];

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         ls_we;
  logic [9:0]   ls_addr;
  logic [127:0] ls_data;
  logic         pass_busy;
  logic         interp_clk;
  logic         cov_clk;
  logic [127:0] grid_data;
  logic         fill_valid;
  logic         fill_bank;
  logic         next_valid;
  logic         next_phase;
  logic [2:0]   next_position;
  logic         next_bank;
  logic [3:0]   cov_shift;
  logic [63:0]  smooth;
  logic [63:0]  resid;
  logic         tone_valid;
  logic         tone_phase;
  logic [3:0]   tone_index;
  logic         tone_first;
  logic [5:0]   tone_prb;
  logic         cov_we;
  logic [5:0]   cov_prb;
  logic [255:0] cov_wdata;
  logic         mean_req;
  logic [5:0]   mean_prb;
  logic [127:0] mean_wdata;
  logic         mean_ack;
  logic         weight_re;
  logic [5:0]   weight_addr;

  prx_ls u_ls (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .pilot_valid  (in_valid_q & tag_pilot & ~tag_erased),
      .pilot_data   (in_data_q),
      .pilot_symbol (tag_symbol),
      .pilot_index  (tag_index),
      .pilot_sign   (tag_sign),
      .ls_we        (ls_we),
      .ls_addr      (ls_addr),
      .ls_data      (ls_data)
  );

  // The filter and covariance pipelines run only while a pass is busy
  prx_clock_gate u_interp_gate (
      .clk         (clk),
      .enable      (pass_busy),
      .test_enable (test_enable),
      .gclk        (interp_clk)
  );

  prx_clock_gate u_cov_gate (
      .clk         (clk),
      .enable      (pass_busy),
      .test_enable (test_enable),
      .gclk        (cov_clk)
  );

  prx_interp u_interp (
      .clk           (clk),
      .pipe_clk      (interp_clk),
      .rst_n         (rst_n_q),
      .test_enable   (test_enable),
      .coef_load     (coef_load_q),
      .coef_addr     (coef_addr_q),
      .coef_data     (coef_data_q),
      .cov_shift     (cov_shift),
      .grid_data     (grid_data),
      .fill_valid    (fill_valid),
      .fill_bank     (fill_bank),
      .next_valid    (next_valid),
      .next_phase    (next_phase),
      .next_position (next_position),
      .next_bank     (next_bank),
      .smooth        (smooth),
      .resid         (resid)
  );

  prx_cov u_cov (
      .clk         (clk),
      .pipe_clk    (cov_clk),
      .rst_n       (rst_n_q),
      .test_enable (test_enable),
      .cov_shift   (cov_shift),
      .smooth      (smooth),
      .resid       (resid),
      .tone_valid  (tone_valid),
      .tone_phase  (tone_phase),
      .tone_index  (tone_index),
      .tone_first  (tone_first),
      .tone_prb    (tone_prb),
      .cov_we      (cov_we),
      .cov_prb     (cov_prb),
      .cov_wdata   (cov_wdata),
      .mean_req    (mean_req),
      .mean_prb    (mean_prb),
      .mean_wdata  (mean_wdata),
      .mean_ack    (mean_ack)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [2:0]   grid_ce;
  logic         grid_we;
  logic [7:0]   grid_addr;
  logic [127:0] grid_wdata;
  logic [383:0] grid_rdata;
  logic [1:0]   cov_ce;
  logic         cov_mem_we;
  logic [5:0]   cov_addr;
  logic [255:0] cov_mem_wdata;
  logic [511:0] cov_rdata;
  logic         weight_ce;
  logic         weight_we;
  logic [5:0]   weight_mem_addr;
  logic [255:0] weight_wdata;
  logic [255:0] weight_rdata;
  logic [5:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_mem_addr;
  logic         bist_data;

  // Grid banks
  prx_sram_256x128 u_grid0 (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (grid_ce[0]),
      .we         (grid_we),
      .addr       (grid_addr),
      .wdata      (grid_wdata),
      .rdata      (grid_rdata[127:0]),
      .bist_ce    (bist_ce[0]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr),
      .bist_wdata ({128{bist_data}})
  );

  prx_sram_256x128 u_grid1 (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (grid_ce[1]),
      .we         (grid_we),
      .addr       (grid_addr),
      .wdata      (grid_wdata),
      .rdata      (grid_rdata[255:128]),
      .bist_ce    (bist_ce[1]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr),
      .bist_wdata ({128{bist_data}})
  );

  prx_sram_256x128 u_grid2 (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (grid_ce[2]),
      .we         (grid_we),
      .addr       (grid_addr),
      .wdata      (grid_wdata),
      .rdata      (grid_rdata[383:256]),
      .bist_ce    (bist_ce[2]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr),
      .bist_wdata ({128{bist_data}})
  );

  // Covariance, parity 0 and 1
  prx_sram_64x256 u_cov0 (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (cov_ce[0]),
      .we         (cov_mem_we),
      .addr       (cov_addr),
      .wdata      (cov_mem_wdata),
      .rdata      (cov_rdata[255:0]),
      .bist_ce    (bist_ce[3]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr[5:0]),
      .bist_wdata ({256{bist_data}})
  );

  prx_sram_64x256 u_cov1 (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (cov_ce[1]),
      .we         (cov_mem_we),
      .addr       (cov_addr),
      .wdata      (cov_mem_wdata),
      .rdata      (cov_rdata[511:256]),
      .bist_ce    (bist_ce[4]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr[5:0]),
      .bist_wdata ({256{bist_data}})
  );

  // Weights
  prx_sram_64x256 u_weight (
      .clk        (clk),
      .shift      (test_enable),
      .bist_sel   (mbist_mode),
      .ce         (weight_ce),
      .we         (weight_we),
      .addr       (weight_mem_addr),
      .wdata      (weight_wdata),
      .rdata      (weight_rdata),
      .bist_ce    (bist_ce[5]),
      .bist_we    (bist_we),
      .bist_addr  (bist_mem_addr[5:0]),
      .bist_wdata ({256{bist_data}})
  );

  // ==========================================================================
  // Control and equalizer
  // ==========================================================================

  prx_pctrl u_pctrl (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .test_enable     (test_enable),
      .mbist_mode      (mbist_mode),
      .in_valid        (in_valid_q),
      .in_pilot        (tag_pilot),
      .in_erased       (tag_erased),
      .in_last         (tag_last),
      .in_parity       (tag_parity),
      .ls_we           (ls_we),
      .ls_addr         (ls_addr),
      .ls_data         (ls_data),
      .pass_busy       (pass_busy),
      .grid_data       (grid_data),
      .fill_valid      (fill_valid),
      .fill_bank       (fill_bank),
      .next_valid      (next_valid),
      .next_phase      (next_phase),
      .next_position   (next_position),
      .next_bank       (next_bank),
      .tone_valid      (tone_valid),
      .tone_phase      (tone_phase),
      .tone_index      (tone_index),
      .tone_first      (tone_first),
      .tone_prb        (tone_prb),
      .cov_we          (cov_we),
      .cov_prb         (cov_prb),
      .cov_wdata       (cov_wdata),
      .mean_req        (mean_req),
      .mean_prb        (mean_prb),
      .mean_wdata      (mean_wdata),
      .mean_ack        (mean_ack),
      .weight_re       (weight_re),
      .weight_addr     (weight_addr),
      .slv_req         (slv_req_q),
      .slv_prb         (slv_prb_q),
      .slv_parity      (slv_parity_q),
      .slv_rvalid      (slv_rvalid),
      .slv_rdata       (slv_rdata),
      .slv_done        (slv_done),
      .wb_valid        (wb_valid_q),
      .wb_prb          (wb_prb_q),
      .wb_parity       (wb_parity_q),
      .wb_data         (wb_data_q),
      .bist_op         (bist_op_q),
      .bist_addr       (bist_addr_q),
      .bist_bg         (bist_bg_q),
      .bist_fail       (bist_fail),
      .grid_ce         (grid_ce),
      .grid_we         (grid_we),
      .grid_addr       (grid_addr),
      .grid_wdata      (grid_wdata),
      .grid_rdata      (grid_rdata),
      .cov_ce          (cov_ce),
      .cov_mem_we      (cov_mem_we),
      .cov_addr        (cov_addr),
      .cov_mem_wdata   (cov_mem_wdata),
      .cov_rdata       (cov_rdata),
      .weight_ce       (weight_ce),
      .weight_we       (weight_we),
      .weight_mem_addr (weight_mem_addr),
      .weight_wdata    (weight_wdata),
      .weight_rdata    (weight_rdata),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_mem_addr   (bist_mem_addr),
      .bist_data       (bist_data)
  );

  prx_equalize u_equalize (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .test_enable  (test_enable),
      .in_valid     (in_valid_q),
      .in_data      (in_data_q),
      .in_pilot     (tag_pilot),
      .in_erased    (tag_erased),
      .in_prb       (tag_prb),
      .in_parity    (tag_parity),
      .weight_re    (weight_re),
      .weight_addr  (weight_addr),
      .weight_rdata (weight_rdata),
      .out_valid    (out_valid),
      .out_data     (out_data)
  );

endmodule
