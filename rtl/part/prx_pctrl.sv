// ============================================================================
// prx_pctrl.sv : pass schedule, memory ports, solver port, BIST collar
// ============================================================================
module prx_pctrl
  import prx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         mbist_mode,

    // Element from the partition input registers
    input  logic         in_valid,
    input  logic         in_pilot,
    input  logic         in_erased,
    input  logic         in_last,
    input  logic         in_parity,

    // LS estimate
    input  logic         ls_we,
    input  logic [9:0]   ls_addr,
    input  logic [127:0] ls_data,

    // Interpolator
    output logic         pass_busy,
    output logic [127:0] grid_data,
    output logic         fill_valid,
    output logic         fill_bank,
    output logic         next_valid,
    output logic         next_phase,
    output logic [2:0]   next_position,
    output logic         next_bank,

    // Covariance unit, tags of the tone whose results it receives
    output logic         tone_valid,
    output logic         tone_phase,
    output logic [3:0]   tone_index,
    output logic         tone_first,
    output logic [5:0]   tone_prb,
    input  logic         cov_we,
    input  logic [5:0]   cov_prb,
    input  logic [255:0] cov_wdata,
    input  logic         mean_req,
    input  logic [5:0]   mean_prb,
    input  logic [127:0] mean_wdata,
    output logic         mean_ack,

    // Equalizer weight read
    input  logic         weight_re,
    input  logic [5:0]   weight_addr,

    // Solver port
    input  logic         slv_req,
    input  logic [5:0]   slv_prb,
    input  logic         slv_parity,
    output logic         slv_rvalid,
    output logic [127:0] slv_rdata,
    output logic         slv_done,

    // Weight write-back
    input  logic         wb_valid,
    input  logic [5:0]   wb_prb,
    input  logic         wb_parity,
    input  logic [127:0] wb_data,

    // Memory BIST
    input  logic [1:0]   bist_op,
    input  logic [7:0]   bist_addr,
    input  logic         bist_bg,
    output logic         bist_fail,

    // Grid banks
    output logic [2:0]   grid_ce,
    output logic         grid_we,
    output logic [7:0]   grid_addr,
    output logic [127:0] grid_wdata,
    input  logic [383:0] grid_rdata,

    // Covariance memories, parity 0 and 1
    output logic [1:0]   cov_ce,
    output logic         cov_mem_we,
    output logic [5:0]   cov_addr,
    output logic [255:0] cov_mem_wdata,
    input  logic [511:0] cov_rdata,

    // Weight memory
    output logic         weight_ce,
    output logic         weight_we,
    output logic [5:0]   weight_mem_addr,
    output logic [255:0] weight_wdata,
    input  logic [255:0] weight_rdata,

    // BIST side of the memory wrappers
    output logic [5:0]   bist_ce,
    output logic         bist_we,
    output logic [7:0]   bist_mem_addr,
    output logic         bist_data
);

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  // Group g = 2 b + d is the six pilots of PRB b in DMRS symbol d. In
  // sequencer group G the filters run over group G-1 (two cycles a tone) and
  // the first TAPS words of group G are read into the idle window bank.
  localparam int GROUPS = 2 * PRBS + 1;

  function automatic int window_start(input int q);
    int start;
    start = q - (TAPS - 1) / 2;
    if (start < 0)
      start = 0;
    if (start > 6 - TAPS)
      start = 6 - TAPS;
    return start;
  endfunction

  // Word read in cycle k to slide into the window for tone q, or -1. It
  // reaches the bank just before the operands of tone q are taken.
  function automatic int slide_word(input int k);
    for (int q = 2; q < 6; q++)
      if (window_start(q) > window_start(q - 1) && k == 2 * q - 3)
        return window_start(q) + TAPS - 1;
    return -1;
  endfunction

  // Cycles 0 to 11 of a group, four bits each: slid or fetched word, 15 for none
  function automatic logic [47:0] slide_table();
    logic [47:0] table_bits;
    for (int k = 0; k < 12; k++)
      table_bits[4*k +: 4] = (slide_word(k) < 0) ? 4'd15 : 4'(slide_word(k));
    return table_bits;
  endfunction

  function automatic logic [47:0] fetch_table();
    logic [47:0] table_bits;
    int          count;
    count = 0;
    for (int k = 0; k < 12; k++) begin
      table_bits[4*k +: 4] = 4'd15;
      if (slide_word(k) < 0 && count < TAPS) begin
        table_bits[4*k +: 4] = 4'(count);
        count++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [47:0] SLIDE_TABLE = slide_table();
  localparam logic [47:0] FETCH_TABLE = fetch_table();

  logic       pass_start;
  logic       pass_arm_q;
  logic       running_q;
  logic       parity_q;
  logic [6:0] group_q;
  logic [3:0] cycle_q;
  logic       last_cycle;

  assign pass_start = in_valid & in_pilot & in_last & ~in_erased;
  assign last_cycle = (group_q == 7'(GROUPS - 1)) && (cycle_q == 4'd11);

  // The sequence starts after the LS write of the last pilot
  always_ff @(posedge clk)
    if (!rst_n) begin
      pass_arm_q <= 1'b0;
      running_q  <= 1'b0;
      group_q    <= '0;
      cycle_q    <= '0;
    end else begin
      pass_arm_q <= pass_start;
      if (pass_arm_q) begin
        running_q <= 1'b1;
        group_q   <= '0;
        cycle_q   <= '0;
      end else if (running_q) begin
        if (last_cycle)
          running_q <= 1'b0;
        if (cycle_q == 4'd11) begin
          cycle_q <= '0;
          group_q <= group_q + 7'd1;
        end else begin
          cycle_q <= cycle_q + 4'd1;
        end
      end
    end

  always_ff @(posedge clk)
    if (pass_start)
      parity_q <= in_parity;

  logic       filter_on;
  logic       fetch_on;
  logic [6:0] filter_group;
  logic [3:0] slide_index;
  logic [3:0] fetch_index;
  logic       slide_read;
  logic       fetch_read;
  logic       pass_read;
  logic [9:0] pass_addr;
  logic [3:0] index_now;
  logic [5:0] prb_now;

  assign filter_on    = running_q && group_q != 7'd0;
  assign fetch_on     = running_q && group_q != 7'(GROUPS - 1);
  assign filter_group = group_q - 7'd1;

  assign slide_index = SLIDE_TABLE[4*cycle_q +: 4];
  assign fetch_index = FETCH_TABLE[4*cycle_q +: 4];
  assign slide_read  = filter_on && slide_index != 4'd15;
  assign fetch_read  = fetch_on && fetch_index != 4'd15;
  assign pass_read  = slide_read | fetch_read;

  // Address 306 d + 6 b + word
  function automatic logic [9:0] pilot_addr(input logic [6:0] group, input logic [3:0] word);
    return (group[0] ? 10'd306 : 10'd0) + {2'b00, group[6:1], 2'b00} + {3'b000, group[6:1], 1'b0}
           + {6'd0, word};
  endfunction

  assign pass_addr = slide_read ? pilot_addr(filter_group, slide_index)
                                : pilot_addr(group_q, fetch_index);

  // Sequencer outputs are registered: the grid sees the read one cycle later
  // and the filter work is shifted by the same cycle.
  logic       read_q;
  logic [9:0] read_addr_q;
  logic       read_bank_next_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_q     <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      read_q     <= pass_read;
      next_valid <= filter_on;
    end

  always_ff @(posedge clk) begin
    read_addr_q      <= pass_addr;
    read_bank_next_q <= slide_read ? filter_group[0] : group_q[0];
    next_phase       <= cycle_q[0];
    next_position    <= cycle_q[3:1];
    next_bank        <= filter_group[0];
    index_now        <= (filter_group[0] ? 4'd6 : 4'd0) + {1'b0, cycle_q[3:1]};
    prb_now          <= filter_group[6:1];
  end

  // Fill strobes meet the word in the grid register two cycles after the
  // read; tone tags meet the interpolator results five cycles after the
  // work leaves here
  localparam int TONE_DELAY = 5;

  logic [1:0]            fill_pipe_q;
  logic [1:0]            fill_bank_q;
  logic [TONE_DELAY-1:0] tone_valid_q;
  logic [TONE_DELAY-1:0] tone_phase_q;
  logic [3:0]            tone_index_q [TONE_DELAY];
  logic [5:0]            tone_prb_q [TONE_DELAY];

  always_ff @(posedge clk)
    if (!rst_n) begin
      fill_pipe_q  <= '0;
      tone_valid_q <= '0;
    end else begin
      fill_pipe_q  <= {fill_pipe_q[0], read_q};
      tone_valid_q <= {tone_valid_q[TONE_DELAY-2:0], next_valid};
    end

  always_ff @(posedge clk) begin
    fill_bank_q     <= {fill_bank_q[0], read_bank_next_q};
    tone_phase_q    <= {tone_phase_q[TONE_DELAY-2:0], next_phase};
    tone_index_q[0] <= index_now;
    tone_prb_q[0]   <= prb_now;
    for (int i = 1; i < TONE_DELAY; i++) begin
      tone_index_q[i] <= tone_index_q[i-1];
      tone_prb_q[i]   <= tone_prb_q[i-1];
    end
    tone_first <= tone_index_q[TONE_DELAY-2] == 4'd0;
  end

  assign fill_valid = fill_pipe_q[1];
  assign fill_bank  = fill_bank_q[1];
  assign tone_valid = tone_valid_q[TONE_DELAY-1];
  assign tone_phase = tone_phase_q[TONE_DELAY-1];
  assign tone_index = tone_index_q[TONE_DELAY-1];
  assign tone_prb   = tone_prb_q[TONE_DELAY-1];

  // ==========================================================================
  // Pass completion
  // ==========================================================================

  logic cov_last_q;
  logic mean_last_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pass_busy   <= 1'b0;
      slv_done    <= 1'b1;
      cov_last_q  <= 1'b0;
      mean_last_q <= 1'b0;
    end else if (pass_start) begin
      pass_busy   <= 1'b1;
      slv_done    <= 1'b0;
      cov_last_q  <= 1'b0;
      mean_last_q <= 1'b0;
    end else begin
      if (cov_we && cov_prb == 6'(PRBS - 1))
        cov_last_q <= 1'b1;
      if (mean_ack && mean_prb == 6'(PRBS - 1))
        mean_last_q <= 1'b1;
      if (cov_last_q && mean_last_q) begin
        pass_busy <= 1'b0;
        slv_done  <= 1'b1;
      end
    end

  // ==========================================================================
  // Grid
  // ==========================================================================

  // LS write, then the pass, then the mean channel write, then the solver
  logic       solver_pend_q;
  logic [5:0] solver_prb_q;
  logic       solver_parity_q;
  logic [2:0] solver_stage_q;
  logic       solver_issue;
  logic       mean_write;
  logic [9:0] access_addr;
  logic [1:0] read_bank_q;

  logic       solver_want;
  logic [5:0] solver_prb;
  logic       solver_parity;

  assign solver_want   = slv_req | solver_pend_q;
  assign solver_prb    = slv_req ? slv_prb : solver_prb_q;
  assign solver_parity = slv_req ? slv_parity : solver_parity_q;
  assign mean_write    = mean_req & ~ls_we & ~read_q;
  assign solver_issue  = solver_want & ~ls_we & ~read_q & ~mean_write & ~cov_we
                         & (solver_stage_q == 3'd0);
  assign mean_ack     = mean_write;

  // Mean channel of PRB b, parity p at 612 + 51 p + b
  always_comb begin
    if (ls_we)
      access_addr = ls_addr;
    else if (read_q)
      access_addr = read_addr_q;
    else if (mean_write)
      access_addr = (parity_q ? 10'd663 : 10'd612) + 10'(mean_prb);
    else
      access_addr = (solver_parity ? 10'd663 : 10'd612) + 10'(solver_prb);
  end

  logic grid_access;

  assign grid_access = ls_we | read_q | mean_write | solver_issue;
  assign grid_ce     = {3{grid_access}} & (3'b001 << access_addr[9:8]);

  assign grid_we    = ls_we | mean_write;
  assign grid_addr  = access_addr[7:0];
  assign grid_wdata = ls_we ? ls_data : mean_wdata;

  // Bank select and data register in the cycle after the read
  always_ff @(posedge clk) begin
    read_bank_q <= access_addr[9:8];
    grid_data   <= grid_rdata[128*read_bank_q +: 128];
  end

  // ==========================================================================
  // Covariance memories and solver port
  // ==========================================================================

  // Beats: mean channel from the grid register, then the two halves of the
  // covariance word, which the macro holds until its next access
  always_ff @(posedge clk)
    if (!rst_n) begin
      solver_pend_q  <= 1'b0;
      solver_stage_q <= '0;
      slv_rvalid     <= 1'b0;
    end else begin
      solver_pend_q <= solver_want & ~solver_issue;
      if (solver_issue)
        solver_stage_q <= 3'd1;
      else if (solver_stage_q == 3'd4)
        solver_stage_q <= 3'd0;
      else if (solver_stage_q != 3'd0)
        solver_stage_q <= solver_stage_q + 3'd1;
      slv_rvalid <= solver_stage_q >= 3'd2;
    end

  always_ff @(posedge clk)
    if (slv_req) begin
      solver_prb_q    <= slv_prb;
      solver_parity_q <= slv_parity;
    end

  logic [255:0] cov_word;

  assign cov_word = cov_rdata[256*solver_parity_q +: 256];

  always_ff @(posedge clk)
    case (solver_stage_q)
      3'd2:    slv_rdata <= grid_data;
      3'd3:    slv_rdata <= cov_word[127:0];
      default: slv_rdata <= cov_word[255:128];
    endcase

  always_comb begin
    cov_ce = '0;
    if (cov_we)
      cov_ce[parity_q] = 1'b1;
    else if (solver_issue)
      cov_ce[solver_parity] = 1'b1;
  end

  assign cov_mem_we    = cov_we;
  assign cov_addr      = cov_we ? cov_prb : solver_prb;
  assign cov_mem_wdata = cov_wdata;

  // ==========================================================================
  // Weight write-back
  // ==========================================================================

  // The macro has no write mask: read the word in a free cycle and write the
  // merged word in the next one. An element read in between spoils the read
  // data, so the read is done again.
  localparam logic [1:0] WB_IDLE  = 2'd0;
  localparam logic [1:0] WB_READ  = 2'd1;
  localparam logic [1:0] WB_WRITE = 2'd2;

  logic [1:0]   wb_state_q;
  logic         wb_clk;
  logic [5:0]   wb_prb_q;
  logic         wb_parity_q;
  logic [127:0] wb_data_q;

  prx_clock_gate u_wb_gate (
      .clk         (clk),
      .enable      (wb_valid),
      .test_enable (test_enable),
      .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_prb_q    <= wb_prb;
    wb_parity_q <= wb_parity;
    wb_data_q   <= wb_data;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      wb_state_q <= WB_IDLE;
    else if (wb_valid)
      wb_state_q <= WB_READ;
    else if (weight_re)
      wb_state_q <= (wb_state_q == WB_IDLE) ? WB_IDLE : WB_READ;
    else if (wb_state_q == WB_READ)
      wb_state_q <= WB_WRITE;
    else if (wb_state_q == WB_WRITE)
      wb_state_q <= WB_IDLE;

  assign weight_ce       = weight_re | (wb_state_q != WB_IDLE);
  assign weight_we       = ~weight_re & (wb_state_q == WB_WRITE);
  assign weight_mem_addr = weight_re ? weight_addr : {wb_parity_q, wb_prb_q[5:1]};
  assign weight_wdata    = wb_prb_q[0] ? {wb_data_q, weight_rdata[127:0]}
                                       : {weight_rdata[255:128], wb_data_q};

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  // Memories 0 to 2 are the grid banks (256 words); 3 and 4 the covariance
  // memories and 5 the weight memory (64 words)
  logic       bist_access;
  logic       bist_low;
  logic [5:0] check_q;
  logic       expect_q;

  assign bist_access   = mbist_mode & (bist_op == 2'd1 | bist_op == 2'd2);
  assign bist_low      = bist_addr[7:6] == 2'b00;
  assign bist_ce       = {{3{bist_access & bist_low}}, {3{bist_access}}};
  assign bist_we       = bist_op == 2'd1;
  assign bist_mem_addr = bist_addr;
  assign bist_data     = bist_bg;

  always_ff @(posedge clk)
    if (!rst_n)
      check_q <= '0;
    else
      check_q <= bist_ce & {6{bist_op == 2'd2}};

  always_ff @(posedge clk)
    expect_q <= bist_bg;

  // Every bit equal to the background, compared in 32-bit groups. The groups
  // are registered before they are combined, because the whole compare of
  // 1,472 bits does not fit into the cycle after the macros' read.
  logic [35:0] compare_mismatch;
  logic [35:0] compare_q;

  for (genvar g = 0; g < 12; g++) begin : g_grid_check
    assign compare_mismatch[g] = check_q[g / 4] & (expect_q ? ~&grid_rdata[32*g +: 32] : |grid_rdata[32*g +: 32]);
  end

  for (genvar g = 0; g < 16; g++) begin : g_cov_check
    assign compare_mismatch[12 + g] = check_q[3 + g / 8] & (expect_q ? ~&cov_rdata[32*g +: 32] : |cov_rdata[32*g +: 32]);
  end

  for (genvar g = 0; g < 8; g++) begin : g_weight_check
    assign compare_mismatch[28 + g] = check_q[5] & (expect_q ? ~&weight_rdata[32*g +: 32] : |weight_rdata[32*g +: 32]);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      compare_q <= '0;
    else
      compare_q <= compare_mismatch;

  always_ff @(posedge clk)
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (|compare_q)
      bist_fail <= 1'b1;
    else if (bist_op == 2'd3)
      bist_fail <= 1'b0;

endmodule
