// ============================================================================
// prx_tb.sv : self-checking top-level testbench of prx_top
// ============================================================================
`timescale 1ns/1ps

module prx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int PILOT_LEN   = 2448;
  localparam int DATA_LEN    = 31824;
  localparam int MAX_ELEM    = 262144;
  localparam int MAX_CFG     = 8192;
  localparam int MAX_LBT     = 1024;
  localparam int RING        = 4096;
  localparam int MAX_PERIODS = 256;
  localparam int MAX_EVENTS  = 256;
  localparam int CREDITS     = 33;
  localparam int PRBS        = 51;
  localparam int PRB_DATA    = 156;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PROFILE     = 16'h0004;
  localparam logic [15:0] ADDR_SLOT        = 16'h0008;
  localparam logic [15:0] ADDR_STATE       = 16'h000C;
  localparam logic [15:0] ADDR_STATUS      = 16'h0100;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0104;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0108;
  localparam logic [15:0] ADDR_SLOT_COUNT  = 16'h010C;
  localparam logic [15:0] ADDR_WIENER      = 16'h1000;
  localparam logic [15:0] ADDR_USER        = 16'h2000;

  localparam logic [31:0] ID_VALUE      = 32'h5052_5801;
  localparam logic [31:0] PROFILE_MASK  = 32'h0707_0707;
  localparam logic [31:0] SLOT_MASK     = 32'h0000_0FFF;
  localparam logic [31:0] SLOT_RESET    = 32'h0000_0AB2;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORT   = 2;
  localparam int RESP_TIMEOUT = 3;

  localparam int STATUS_SEQ   = 1;
  localparam int STATUS_FRAME = 2;
  localparam int STATUS_LBT   = 4;

  localparam int END_NONE   = 0;
  localparam int END_CORE   = 1;
  localparam int END_FABRIC = 2;
  localparam int END_IDLE   = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         tclk = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [5:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] thru_in = '0;
  logic [255:0] thru_out;
  logic         lbt_valid = 1'b0;
  logic         lbt_ready;
  logic [1:0]   lbt_sector = '0;
  logic [3:0]   lbt_fail = '0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_clk_out;
  logic         test_mode = 1'b0;
  logic         mbist_mode = 1'b0;
  logic         bus_clk;
  bit           clocks_on = 1'b1;

  prx_top dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .tclk          (tclk),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tuser  (s_axis_tuser),
      .s_axis_tlast  (s_axis_tlast),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tready (s_axis_tready),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tuser  (m_axis_tuser),
      .m_axis_tlast  (m_axis_tlast),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tready (m_axis_tready),
      .thru_in       (thru_in),
      .thru_out      (thru_out),
      .lbt_valid     (lbt_valid),
      .lbt_ready     (lbt_ready),
      .lbt_sector    (lbt_sector),
      .lbt_fail      (lbt_fail),
      .ahb_hresetn   (ahb_hresetn),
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
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .scan_clk_out  (scan_clk_out),
      .test_mode     (test_mode),
      .mbist_mode    (mbist_mode)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 0.943;
  int    errors = 0;
  bit    finished = 1'b0;

  string fail_key [0:63];
  int    fail_seen [0:63];
  int    fail_keys = 0;

  // Failures are grouped by the text before the first colon; the first few of
  // each group are printed and the rest counted.
  function automatic void fail(input string message);
    string key;
    int slot;
    key = message;
    for (int i = 0; i < message.len(); i++)
      if (message[i] == ":") begin
        key = message.substr(0, i - 1);
        break;
      end
    slot = -1;
    for (int i = 0; i < fail_keys; i++)
      if (fail_key[i] == key)
        slot = i;
    if (slot < 0 && fail_keys < 64) begin
      slot = fail_keys;
      fail_key[slot] = key;
      fail_seen[slot] = 0;
      fail_keys = fail_keys + 1;
    end
    errors = errors + 1;
    if (slot >= 0) begin
      fail_seen[slot] = fail_seen[slot] + 1;
      if (fail_seen[slot] <= 4)
        $display("FAIL %0.1f ns: %s", $realtime, message);
    end else if (errors <= 200)
      $display("FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void fail_summary();
    for (int i = 0; i < fail_keys; i++)
      if (fail_seen[i] > 4)
        $display("FAIL %s: %0d times in all", fail_key[i], fail_seen[i]);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = clocks_on;
      #(high_ns) clk = 1'b0;
    end
  end

  initial forever #1.25 hclk = clocks_on & ~hclk;

  // tclk feeds only the shift clock generator, which no register sees in
  // func mode. It is stopped in the long stream runs, where its edges cost
  // about a tenth of the run time, and runs in the others, so that
  // scan_clk_out is still seen to stay low with test_mode low.
  initial begin
    string name;
    bit    stopped;
    stopped = $value$plusargs("test=%s", name) &&
              name inside {"workload", "backpressure", "lbt", "core_reset", "fabric_reset", "ahb", "drain",
                           "config"};
    if (!stopped)
      forever #1.0 tclk = ~tclk;
  end

  // In test mode the AHB slave runs on sclk4, which leaves on scan_clk_out
  assign bus_clk = test_mode ? scan_clk_out : hclk;

  // ==========================================================================
  // Vector memories
  // ==========================================================================
  logic [135:0] in_mem [0:MAX_ELEM-1];
  logic [67:0]  out_mem [0:MAX_ELEM-1];
  logic [79:0]  cfg_mem [0:MAX_CFG-1];
  logic [7:0]   lbt_mem [0:MAX_LBT-1];
  logic [15:0]  sym_mem [0:MAX_ELEM-1];
  logic [31:0]  in_counts [0:7];
  logic [31:0]  out_counts [0:7];
  int           segments = 0;

  function automatic string case_file(input string kind, input int segment);
    return $sformatf("%s/%s/%s_%0d.hex", case_root, case_name, kind, segment);
  endfunction

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit vector_file(input string kind, input int segment, output string name);
    name = case_file(kind, segment);
    if (!file_exists(name)) begin
      fail($sformatf("missing vector file %s", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================
  int  cycle = 0;
  int  progress_cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // ingress
  bit  in_go = 1'b0;
  int  in_segment = 0;
  int  in_count = 0;
  int  in_index = 0;
  int  in_end = 0;
  int  in_reset_element = -1;
  bit  in_trigger = 1'b0;
  int  trigger_writes = 0;
  bit  lost_offer = 1'b0;
  int  in_global = 0;
  int  in_lost = 0;
  int  accept_cycle [0:RING-1];
  bit  drive_s_valid = 1'b0;
  logic [135:0] drive_s_word = '0;
  bit  drive_s_dummy = 1'b0;

  // period model
  int  outstanding = 0;
  int  period_pos = 0;
  int  period_len = PILOT_LEN;
  bit  period_pilot = 1'b0;
  int  period_count = 0;
  int  period_first [0:MAX_PERIODS-1];
  int  period_last [0:MAX_PERIODS-1];
  bit  period_kind [0:MAX_PERIODS-1];
  int  data_done_in = 0;
  int  data_done_out = 0;
  int  data_end_global [0:MAX_PERIODS-1];
  int  data_end_wr = 0;
  int  data_end_rd = 0;

  // expected STATUS events
  int   event_global [0:MAX_EVENTS-1];
  logic [2:0] event_bits [0:MAX_EVENTS-1];
  bit   event_sure [0:MAX_EVENTS-1];
  int   event_count = 0;
  logic [2:0] status_unknown = '0;

  // configuration writes from the vectors
  int   cfg_count = 0;
  int   cfg_pointer = 0;
  logic [15:0] cfg_queue_addr [0:MAX_CFG-1];
  logic [31:0] cfg_queue_data [0:MAX_CFG-1];
  int   cfg_queue_wr = 0;
  int   cfg_queue_rd = 0;

  // LBT outcomes
  bit  lbt_go = 1'b0;
  int  lbt_count = 0;
  int  lbt_index = 0;
  int  lbt_taken = 0;
  int  pilots_started = 0;
  logic [1:0] outcome_sector [0:255];
  logic [1:0] pilot_sector [0:255];
  int  pilot_global [0:255];
  bit  drive_l_valid = 1'b0;
  logic [7:0] drive_l_word = '0;

  // egress
  int  out_segment = 0;
  int  out_count = 0;
  int  out_index = 0;
  int  out_end = 0;
  int  out_global = 0;
  int  results = 0;
  int  mismatches = 0;
  logic [65:0] mismatch_bits = '0;
  int  latency_max = 0;
  int  latency_all [0:MAX_ELEM-1];
  bit  element_waited [0:MAX_ELEM-1];
  int  stall_run = 0;
  bit  ready_always = 1'b1;
  bit  ready_random = 1'b0;
  int  ready_phase = 0;
  bit  drive_m_ready = 1'b0;
  bit  hold_pending = 1'b0;
  int  credit_gap = 0;
  int  credit_stops = 0;
  logic [65:0] hold_word = '0;

  // reset tracking
  int  reset_edges = 0;
  int  release_edges = 1000;
  bit  core_reset_seen = 1'b0;
  int  last_reset_cycle = 0;
  bit  ready_seen = 1'b0;
  bit  tready_seen = 1'b0;
  bit  reset_acted = 1'b0;
  int  release_cycle = 0;
  int  first_take_cycle = -1;
  real reset_fall = 0.0;
  bit  reset_late = 1'b0;
  bit  reset_from_test = 1'b0;
  int  test_clock_rises = 0;
  int  ready_low_edge = 3;
  int  valid_low_edge = 4;
  int  thru_edges = 0;
  logic [255:0] thru_history [0:1];
  logic [255:0] drive_thru = '0;

  // ==========================================================================
  // Segment loading
  // ==========================================================================
  function automatic bit load_input(input int segment);
    string name;
    name = case_file("counts", segment);
    if (!file_exists(name)) begin
      fail($sformatf("missing vector file %s", name));
      return 1'b0;
    end
    for (int i = 0; i < 8; i++)
      in_counts[i] = '0;
    $readmemh(name, in_counts);
    in_count = int'(in_counts[0]);
    lbt_count = int'(in_counts[1]);
    cfg_count = int'(in_counts[2]);
    in_end = int'(in_counts[4]);
    in_reset_element = (in_end != 0) ? int'(in_counts[5]) : -1;
    if (in_count > MAX_ELEM || lbt_count > MAX_LBT || cfg_count > MAX_CFG) begin
      fail($sformatf("segment %0d is larger than the testbench memories", segment));
      return 1'b0;
    end
    if (in_counts[3] != in_counts[0])
      fail($sformatf("segment %0d lists %0d results for %0d elements", segment, in_counts[3], in_counts[0]));
    if (in_count > 0) begin
      if (!vector_file("in", segment, name))
        return 1'b0;
      $readmemh(name, in_mem, 0, in_count - 1);
    end
    if (lbt_count > 0) begin
      if (!vector_file("lbt", segment, name))
        return 1'b0;
      $readmemh(name, lbt_mem, 0, lbt_count - 1);
    end
    if (cfg_count > 0) begin
      if (!vector_file("cfg", segment, name))
        return 1'b0;
      $readmemh(name, cfg_mem, 0, cfg_count - 1);
    end
    in_segment = segment;
    in_index = 0;
    in_trigger = 1'b0;
    lbt_index = 0;
    cfg_pointer = 0;
    return 1'b1;
  endfunction

  function automatic bit load_output(input int segment);
    string name;
    name = case_file("counts", segment);
    if (!file_exists(name)) begin
      fail($sformatf("missing vector file %s", name));
      return 1'b0;
    end
    for (int i = 0; i < 8; i++)
      out_counts[i] = '0;
    $readmemh(name, out_counts);
    out_count = int'(out_counts[3]);
    out_end = int'(out_counts[4]);
    if (out_count > MAX_ELEM) begin
      fail($sformatf("segment %0d is larger than the testbench memories", segment));
      return 1'b0;
    end
    if (out_count > 0) begin
      name = case_file("out", segment);
      if (!file_exists(name)) begin
        fail($sformatf("missing vector file %s", name));
        return 1'b0;
      end
      $readmemh(name, out_mem, 0, out_count - 1);
    end
    out_segment = segment;
    out_index = 0;
    judge_start(segment);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Slots judged against the symbols sent
  // ==========================================================================
  // Segments 1 to 5 of the drain run each carry one slot of QPSK over a flat
  // channel of 3000 LSB with antenna gains of 0.4 to 1.0. Noise of sigma LSB
  // per axis gives a PRB an EVM of sigma / (3000 |g|), at most sigma / 2400:
  // 0.6% in the clean slot and 4.3% in the unsmoothed one, its channel
  // estimate included. Nulling the aligned slot's interferer, which lies
  // within a tenth of the user's direction, multiplies the noise by about
  // |g| / |g_perp| = 10, to 4.2%. The EVM limits leave room for the spread
  // over 156 elements and for the interferer's share, and a wrong solve gives
  // tens of percent. The noisy slot is judged on its mean SINR offset alone.
  localparam int  JUDGED          = 5;
  localparam real OFFSET_LIMIT_DB = 2.0;

  int  judged = -1;
  int  judged_done = 0;
  real prb_error [0:4*PRBS-1];
  int  prb_count [0:4*PRBS-1];
  logic [11:0] prb_code [0:4*PRBS-1];

  function automatic int judged_slot(input int segment);
    if (test_name == "drain" && segment >= 1 && segment <= JUDGED)
      return segment - 1;
    return -1;
  endfunction

  function automatic string judged_name(input int slot);
    case (slot)
      0: return "clean";
      1: return "interferer";
      2: return "unsmoothed";
      3: return "noisy";
      default: return "aligned";
    endcase
  endfunction

  // EVM limit of every PRB, or 0 where the SINR offset is judged
  function automatic real judged_evm(input int slot);
    case (slot)
      0: return 0.02;
      1: return 0.02;
      2: return 0.05;
      4: return 0.10;
      default: return 0.0;
    endcase
  endfunction

  function automatic void judge_start(input int segment);
    string name;
    judged = judged_slot(segment);
    if (judged < 0)
      return;
    for (int k = 0; k < 4 * PRBS; k++) begin
      prb_error[k] = 0.0;
      prb_count[k] = 0;
      prb_code[k] = '0;
    end
    name = case_file("sym", segment);
    if (!file_exists(name)) begin
      fail($sformatf("missing symbol file %s", name));
      judged = -1;
      return;
    end

    // 16'hFFFF is no legal line, so a short file leaves it at the end
    for (int n = 0; n < out_count; n++)
      sym_mem[n] = 16'hFFFF;
    if (out_count > 0)
      $readmemh(name, sym_mem, 0, out_count - 1);
    if (out_count == 0 || sym_mem[out_count - 1] == 16'hFFFF) begin
      fail($sformatf("symbol file %s holds fewer than %0d lines", name, out_count));
      judged = -1;
    end
  endfunction

  function automatic void judge_result(input logic [65:0] word, input logic [15:0] sent);
    int  slot;
    real error_i;
    real error_q;
    if (sent == 16'hFFFF || sent[13:8] >= PRBS) begin
      fail($sformatf("%s slot: symbol line %0d is %04h", judged_name(judged), out_index, sent));
      return;
    end
    if (!sent[4])
      return;
    if (word[62] || word[63]) begin
      fail($sformatf("%s slot: data element %0d left as a reference or erasure", judged_name(judged), out_index));
      return;
    end
    slot = PRBS * int'(sent[7:6]) + int'(sent[13:8]);
    error_i = real'($signed(word[15:0])) - (sent[0] ? -4096.0 : 4096.0);
    error_q = real'($signed(word[31:16])) - (sent[1] ? -4096.0 : 4096.0);
    prb_error[slot] = prb_error[slot] + error_i * error_i + error_q * error_q;
    if (prb_count[slot] == 0)
      prb_code[slot] = word[43:32];
    else if (prb_code[slot] != word[43:32])
      fail($sformatf("%s slot: SINR changes within PRB %0d of subband %0d", judged_name(judged), sent[13:8],
                     sent[7:6]));
    prb_count[slot] = prb_count[slot] + 1;
  endfunction

  // V in sixteenths from the 12-bit code
  function automatic real sinr_value(input logic [11:0] code);
    if (code < 12'd256)
      return real'(code);
    return real'(32'(code[7:0]) << code[11:8]);
  endfunction

  // Judges the slot once every result of its segment has been taken.
  function automatic void judge_finish();
    real evm;
    real sinr;
    real worst;
    real evm_sum;
    real offset;
    real offset_sum;
    real limit;
    int  worst_slot;
    int  prbs;
    int  over;
    if (judged < 0)
      return;
    worst = 0.0;
    evm_sum = 0.0;
    offset_sum = 0.0;
    worst_slot = 0;
    prbs = 0;
    over = 0;
    limit = judged_evm(judged);
    for (int k = 0; k < 4 * PRBS; k++) begin
      if (prb_count[k] != PRB_DATA) begin
        fail($sformatf("%s slot: PRB %0d of subband %0d has %0d equalized results, not %0d", judged_name(judged),
                       k % PRBS, k / PRBS, prb_count[k], PRB_DATA));
        if (prb_count[k] == 0)
          continue;
      end
      evm = $sqrt(prb_error[k] / (real'(prb_count[k]) * 2.0 * 4096.0 * 4096.0));
      if (evm < 1.0e-6)
        evm = 1.0e-6;
      sinr = sinr_value(prb_code[k]);
      if (sinr < 1.0)
        sinr = 1.0;
      offset = 10.0 * $log10(sinr / 16.0) + 20.0 * $log10(evm);
      if (evm > worst) begin
        worst = evm;
        worst_slot = k;
      end
      if (limit > 0.0 && evm >= limit)
        over = over + 1;
      evm_sum = evm_sum + evm;
      offset_sum = offset_sum + offset;
      prbs = prbs + 1;
    end
    if (prbs == 0) begin
      fail($sformatf("%s slot: no PRB was equalized", judged_name(judged)));
      judged = -1;
      return;
    end
    offset = offset_sum / prbs;
    $display("%s slot: %0d PRBs, worst EVM %0.2f%% at PRB %0d of subband %0d, mean EVM %0.2f%%, mean SINR offset %0.2f dB",
             judged_name(judged), prbs, 100.0 * worst, worst_slot % PRBS, worst_slot / PRBS, 100.0 * evm_sum / prbs,
             offset);
    if (limit > 0.0 && over > 0)
      fail($sformatf("%s slot: %0d PRBs with an EVM of %0.0f%% or more, worst %0.2f%%", judged_name(judged), over,
                     100.0 * limit, 100.0 * worst));
    if (limit == 0.0 && (offset > OFFSET_LIMIT_DB || offset < -OFFSET_LIMIT_DB))
      fail($sformatf("%s slot: mean SINR offset %0.2f dB is outside +-%0.1f dB", judged_name(judged), offset,
                     OFFSET_LIMIT_DB));
    judged_done = judged_done + 1;
    judged = -1;
  endfunction

  // ==========================================================================
  // Expected STATUS
  // ==========================================================================
  function automatic void status_event(input logic [2:0] bits, input bit sure, input int element = -1);
    if (event_count < MAX_EVENTS) begin
      event_global[event_count] = (element < 0) ? in_global - 1 : element;
      event_bits[event_count] = bits;
      event_sure[event_count] = sure;
      event_count = event_count + 1;
    end
  endfunction

  // bits that must be set once the results before index left, and bits that may be set
  function automatic logic [2:0] status_must(input int left);
    logic [2:0] bits;
    bits = '0;
    for (int i = 0; i < event_count; i++)
      if (event_sure[i] && event_global[i] < left)
        bits = bits | event_bits[i];
    return bits & ~status_unknown;
  endfunction

  function automatic logic [2:0] status_may();
    logic [2:0] bits;
    bits = status_unknown;
    for (int i = 0; i < event_count; i++)
      bits = bits | event_bits[i];
    return bits;
  endfunction

  // The k-th outcome since the core reset belongs to the k-th PILOT period.
  function automatic void lbt_pair(input int k);
    if (outcome_sector[k % 256] != pilot_sector[k % 256])
      status_event(3'(STATUS_LBT), 1'b1, pilot_global[k % 256]);
  endfunction

  function automatic void status_forget();
    status_unknown = status_may();
    event_count = 0;
  endfunction

  // ==========================================================================
  // Result decoding
  // ==========================================================================
  function automatic string result_text(input logic [65:0] word);
    return $sformatf("{last %0d first %0d erased %0d ref %0d symbol %0d user %0d sector %0d band %0d sinr %0d q %0d i %0d raw %016h}",
                     word[65], word[64], word[63], word[62], word[59:56], word[55:48], word[47:46],
                     word[45:44], word[43:32], $signed(word[31:16]), $signed(word[15:0]), word[63:0]);
  endfunction

  // ==========================================================================
  // Ingress acceptance
  // ==========================================================================
  function automatic void accept_element(input logic [135:0] word, input bit dummy);
    bit kind_bit;
    bit pilot;
    bit last;
    int pushed;
    accept_cycle[in_global % RING] = cycle;
    if (in_global < MAX_ELEM)
      element_waited[in_global] = 1'b0;
    in_global = in_global + 1;
    if (dummy || (in_end == END_CORE && in_trigger)) begin
      in_lost = in_lost + 1;
      if (!dummy)
        in_index = in_index + 1;
      return;
    end

    // period start
    if (period_pos == 0) begin
      kind_bit = word[130];
      if (outstanding == 0)
        pilot = 1'b1;
      else if (outstanding >= 2)
        pilot = 1'b0;
      else
        pilot = kind_bit;
      if (outstanding != 1 && kind_bit != pilot)
        status_event(3'(STATUS_SEQ), 1'b1);
      period_pilot = pilot;
      period_len = pilot ? PILOT_LEN : DATA_LEN;
      if (pilot) begin
        outstanding = outstanding + 1;
        pilot_sector[pilots_started % 256] = word[133:132];
        pilot_global[pilots_started % 256] = in_global - 1;
        if (pilots_started < lbt_taken)
          lbt_pair(pilots_started);
        pilots_started = pilots_started + 1;
      end else begin
        outstanding = outstanding - 1;
      end
      if (period_count < MAX_PERIODS) begin
        period_first[period_count] = cycle;
        period_kind[period_count] = pilot;
      end
    end

    // period end
    last = (period_pos == period_len - 1);
    if (word[135] && !last)
      status_event(3'(STATUS_FRAME), 1'b1);
    if (!word[135] && last)
      status_event(3'(STATUS_FRAME), 1'b0);
    period_pos = period_pos + 1;
    if (last) begin
      if (period_count < MAX_PERIODS)
        period_last[period_count] = cycle;
      if (!period_pilot) begin
        data_done_in = data_done_in + 1;
        data_end_global[data_end_wr % MAX_PERIODS] = in_global - 1;
        data_end_wr = data_end_wr + 1;
      end
      period_count = period_count + 1;
      period_pos = 0;
    end

    // configuration writes tied to this element
    pushed = 0;
    while (cfg_pointer < cfg_count && cfg_mem[cfg_pointer][79:48] != 32'hFFFF_FFFF &&
           int'(cfg_mem[cfg_pointer][79:48]) <= in_index) begin
      cfg_queue_addr[cfg_queue_wr % MAX_CFG] = cfg_mem[cfg_pointer][47:32];
      cfg_queue_data[cfg_queue_wr % MAX_CFG] = cfg_mem[cfg_pointer][31:0];
      cfg_queue_wr = cfg_queue_wr + 1;
      cfg_pointer = cfg_pointer + 1;
      pushed = pushed + 1;
    end

    if (in_end != 0 && in_index == in_reset_element) begin
      in_trigger = 1'b1;
      trigger_writes = pushed;
    end
    in_index = in_index + 1;
  endfunction

  // ==========================================================================
  // Egress result
  // ==========================================================================
  function automatic void take_result(input logic [65:0] word);
    logic [65:0] expect_word;
    int latency;
    results = results + 1;
    if (out_global >= in_global)
      fail($sformatf("result %0d of segment %0d leaves before its element was taken", out_index, out_segment));
    else begin
      latency = cycle - accept_cycle[out_global % RING];
      if (out_global < MAX_ELEM)
        latency_all[out_global] = latency;
    end
    if (out_index >= out_count) begin
      mismatches = mismatches + 1;
      fail($sformatf("extra result %0d of segment %0d: %s", out_index, out_segment, result_text(word)));
    end else begin
      expect_word = out_mem[out_index][65:0];
      if (judged >= 0)
        judge_result(word, sym_mem[out_index]);
      if (word !== expect_word) begin
        mismatches = mismatches + 1;
        mismatch_bits = mismatch_bits | (word ^ expect_word);
        if (mismatches <= 10) begin
          $display("MISMATCH segment %0d result %0d", out_segment, out_index);
          $display("  expected %s", result_text(expect_word));
          $display("  got      %s", result_text(word));
        end
      end
    end
    if (data_end_rd < data_end_wr && data_end_global[data_end_rd % MAX_PERIODS] == out_global) begin
      data_done_out = data_done_out + 1;
      data_end_rd = data_end_rd + 1;
    end
    out_index = out_index + 1;
    out_global = out_global + 1;
    if (out_index == out_count && out_end == END_FABRIC)
      void'(load_output(out_segment + 1));
  endfunction

  // ==========================================================================
  // Clock-edge monitor and stream engine
  // ==========================================================================
  // Every input of the block is computed at the rising edge of its clock and
  // applied at the falling edge, so no input moves at the edge that samples it.
  always @(posedge clk) begin
    bit s_take;
    bit m_take;
    bit l_take;
    int held;
    logic [65:0] m_word;
    cycle = cycle + 1;
    held = in_global - out_global;
    random_state = xorshift(random_state);

    // reset tracking
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      last_reset_cycle = cycle;
      core_reset_seen = 1'b1;
      ready_seen = 1'b0;
      tready_seen = 1'b0;
      if (reset_edges >= 6)
        reset_acted = 1'b1;
      thru_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000)
        release_edges = release_edges + 1;
      thru_edges = thru_edges + 1;
    end

    s_take = drive_s_valid && s_axis_tready;
    m_take = m_axis_tvalid && drive_m_ready;
    l_take = drive_l_valid && lbt_ready;
    m_word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // reset behaviour of the ready and valid outputs
    if (!rst_n && reset_edges == 1) begin
      reset_late = !reset_from_test && $realtime - reset_fall < RESET_SETUP_NS;
      ready_low_edge = reset_from_test ? 1 : 3 + int'(reset_late);
      valid_low_edge = reset_from_test ? 1 : 4 + int'(reset_late);
    end
    if (!rst_n && reset_edges >= ready_low_edge) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high at edge %0d of a core reset", reset_edges));
      if (lbt_ready)
        fail($sformatf("lbt_ready high at edge %0d of a core reset", reset_edges));
    end
    if (!rst_n && reset_edges >= valid_low_edge && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid high at edge %0d of a core reset", reset_edges));
    if (rst_n && core_reset_seen && release_edges <= 4) begin
      if (s_axis_tready)
        fail("s_axis_tready high before the core reset synchronizer released");
      if (lbt_ready)
        fail("lbt_ready high before the core reset synchronizer released");
    end

    if (rst_n && release_edges > 4 && lbt_ready)
      ready_seen = 1'b1;
    if (rst_n && release_edges > 4 && s_axis_tready)
      tready_seen = 1'b1;

    // egress hold rule
    if (hold_pending && rst_n && release_edges > 4) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid dropped without a transfer at result %0d", out_index));
      else if (m_word !== hold_word)
        fail($sformatf("m_axis data changed without a transfer at result %0d", out_index));
    end
    hold_pending = m_axis_tvalid && !drive_m_ready;
    hold_word = m_word;

    // LBT port
    // An outcome is pending until an accepted PILOT period start claims it.
    if (lbt_ready && lbt_taken > pilots_started)
      fail("lbt_ready high while an outcome is pending");
    if (l_take) begin
      if (lbt_taken > pilots_started)
        fail("LBT outcome taken while another one is pending");
      outcome_sector[lbt_taken % 256] = drive_l_word[5:4];
      if (lbt_taken < pilots_started)
        lbt_pair(lbt_taken);
      lbt_taken = lbt_taken + 1;
      lbt_index = lbt_index + 1;
      progress_cycle = cycle;
    end

    // The three elements taken just before an ingress wait can be held with
    // the waiting one, so they are left out of the latency figure.
    if (drive_s_valid && !s_axis_tready && rst_n)
      stall_run = stall_run + 1;
    else
      stall_run = 0;
    if (stall_run == 1)
      for (int k = 1; k <= 3; k++)
        if (in_global - k >= 0 && in_global - k < MAX_ELEM)
          element_waited[in_global - k] = 1'b1;

    // ingress
    if (s_take) begin
      if (first_take_cycle < 0 && rst_n)
        first_take_cycle = cycle;
      accept_element(drive_s_word, drive_s_dummy);
      progress_cycle = cycle;
    end

    // egress
    if (m_take) begin
      take_result(m_word);
      progress_cycle = cycle;
    end

    // credit bound
    if (rst_n && release_edges > 8 && in_global - out_global > CREDITS)
      fail($sformatf("%0d elements inside the block", in_global - out_global));
    if (rst_n && release_edges > 8 && held >= CREDITS && s_axis_tready && !m_take)
      fail($sformatf("s_axis_tready high with %0d elements inside the block", held));
    if (held == CREDITS && drive_s_valid && !s_axis_tready)
      credit_stops = credit_stops + 1;

    // The stream pauses one element short of the credit limit while the
    // egress is stalled. The last credit must still be granted afterwards.
    if (ready_random && s_take && !drive_m_ready && in_global - out_global == CREDITS - 1)
      credit_gap = 3;

    // scan outputs stay quiet outside test mode
    if (reset_acted && !test_mode && (scan_out !== 16'h0 || scan_clk_out !== 1'b0))
      fail("scan_out or scan_clk_out not 0 with test_mode low");

    // through-bus
    if (thru_edges > 8 && thru_out !== thru_history[1])
      fail("thru_out differs from thru_in two cycles earlier");
    thru_history[1] = thru_history[0];
    thru_history[0] = drive_thru;

    // next ingress word
    if (!(drive_s_valid && !s_take) || !in_go) begin
      drive_s_valid = 1'b0;
      drive_s_dummy = 1'b0;
      if (credit_gap > 0)
        credit_gap = credit_gap - 1;
      else if (in_go && in_index < in_count && (in_end != END_CORE || !in_trigger)) begin
        if (!(period_pos == 0 && cfg_queue_rd != cfg_queue_wr)) begin
          drive_s_valid = 1'b1;
          drive_s_word = in_mem[in_index];
        end
      end else if (in_go && in_end == END_CORE && in_trigger && lost_offer) begin
        drive_s_valid = 1'b1;
        if (in_index < in_count)
          drive_s_word = in_mem[in_index];
        else begin
          drive_s_word = {1'b0, in_mem[in_count - 1][134:0]};
          drive_s_dummy = 1'b1;
        end
      end
    end

    // next LBT word
    if (!(drive_l_valid && !l_take) || !lbt_go) begin
      drive_l_valid = 1'b0;
      if (lbt_go && lbt_index < lbt_count) begin
        drive_l_valid = 1'b1;
        drive_l_word = lbt_mem[lbt_index];
      end
    end

    // next egress ready
    if (!reset_acted)
      drive_m_ready = 1'b0;
    else if (ready_random) begin
      if (cycle % 1500 == 0)
        ready_phase = (ready_phase + 1) % 5;
      case (ready_phase)
        0: drive_m_ready = random_state[0] | random_state[1];
        1: drive_m_ready = random_state[0];
        2: drive_m_ready = random_state[2:0] == 3'b000;
        3: drive_m_ready = (cycle % 200) > 120;
        default: drive_m_ready = random_state[2:0] != 3'b000;
      endcase
      if (!drive_m_ready)
        ready_always = 1'b0;
    end else
      drive_m_ready = 1'b1;

    // next through-bus word
    drive_thru = {drive_thru[223:0], random_state};
  end

  always @(negedge clk) begin
    s_axis_tvalid = drive_s_valid;
    s_axis_tdata = drive_s_word[127:0];
    s_axis_tuser = drive_s_word[133:128];
    s_axis_tlast = drive_s_word[135];
    lbt_valid = drive_l_valid;
    lbt_sector = drive_l_word[5:4];
    lbt_fail = drive_l_word[3:0];
    m_axis_tready = drive_m_ready;
    thru_in = drive_thru;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  bit          ahb_lock = 1'b0;
  bit          ahb_ours = 1'b0;
  bit          foreign_active = 1'b0;
  bit          foreign_ready = 1'b1;
  int          foreign_left = 0;
  int          ahb_transfers = 0;
  bit          seq_write [0:15];
  logic [15:0] seq_addr [0:15];
  logic [2:0]  seq_size [0:15];
  logic [31:0] seq_wdata [0:15];
  bit          seq_foreign [0:15];
  int          seq_foreign_wait [0:15];
  logic [31:0] seq_rdata [0:15];
  int          seq_resp [0:15];
  int          seq_waits [0:15];

  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

  task automatic ahb_acquire();
    while (ahb_lock || !ahb_hresetn)
      @(negedge bus_clk);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_drive_address(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else begin
      ahb_hsel = !seq_foreign[index];
      ahb_htrans = 2'b10;
      ahb_haddr = seq_addr[index];
      ahb_hwrite = seq_write[index];
      ahb_hsize = seq_size[index];
    end
  endtask

  // Runs seq_* entries 0 to count-1 back to back. With at_release the first
  // address phase is driven at once, in the same half cycle as the caller's
  // reset release.
  task automatic ahb_run(input int count, input bit at_release);
    int data_index;
    int address_index;
    int next_index;
    int guard;
    bit advance;
    for (int i = 0; i < count; i++) begin
      seq_resp[i] = RESP_ABORT;
      seq_waits[i] = 0;
      seq_rdata[i] = '0;
    end
    if (!at_release)
      @(negedge bus_clk);
    ahb_drive_address(0);
    data_index = -1;
    address_index = 0;
    next_index = 1;
    guard = 0;
    forever begin
      @(posedge bus_clk);
      if (!ahb_hresetn) begin
        @(negedge bus_clk);
        ahb_drive_address(-1);
        ahb_ours = 1'b0;
        foreign_active = 1'b0;
        break;
      end
      advance = ahb_hready;
      if (advance) begin
        if (data_index >= 0 && !seq_foreign[data_index]) begin
          seq_resp[data_index] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          seq_rdata[data_index] = ahb_hrdata;
          ahb_transfers = ahb_transfers + 1;
          progress_cycle = cycle;
          tclk_progress = tclk_edges;
        end
        data_index = address_index;
        address_index = (next_index < count) ? next_index : -1;
        next_index = next_index + 1;
      end else begin
        if (data_index >= 0)
          seq_waits[data_index] = seq_waits[data_index] + 1;
        guard = guard + 1;
        if (guard > 20000) begin
          if (data_index >= 0)
            seq_resp[data_index] = RESP_TIMEOUT;
          fail($sformatf("AHB transfer to %04h never completed", seq_addr[data_index < 0 ? 0 : data_index]));
          @(negedge bus_clk);
          ahb_drive_address(-1);
          ahb_ours = 1'b0;
          foreign_active = 1'b0;
          break;
        end
      end
      @(negedge bus_clk);
      if (advance) begin
        if (data_index < 0) begin
          ahb_drive_address(-1);
          ahb_ours = 1'b0;
          foreign_active = 1'b0;
          break;
        end
        ahb_hwdata = seq_wdata[data_index];
        ahb_ours = !seq_foreign[data_index];
        foreign_active = seq_foreign[data_index];
        foreign_left = seq_foreign_wait[data_index];
        foreign_ready = (foreign_left == 0);
        ahb_drive_address(address_index);
      end else if (foreign_active && foreign_left > 0) begin
        foreign_left = foreign_left - 1;
        foreign_ready = (foreign_left == 0);
      end
    end
  endtask

  task automatic seq_set(input int index, input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    seq_write[index] = write;
    seq_addr[index] = addr;
    seq_size[index] = 3'd2;
    seq_wdata[index] = wdata;
    seq_foreign[index] = 1'b0;
    seq_foreign_wait[index] = 0;
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp, output int waits,
                            input logic [2:0] size = 3'd2);
    ahb_acquire();
    seq_set(0, write, addr, wdata);
    seq_size[0] = size;
    ahb_run(1, 1'b0);
    rdata = seq_rdata[0];
    resp = seq_resp[0];
    waits = seq_waits[0];
    ahb_release();
  endtask

  function automatic string resp_text(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "abandoned";
      default:    return "timeout";
    endcase
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit is_fabric(input logic [15:0] addr);
    return addr < 16'h0010;
  endfunction

  // ==========================================================================
  // Register and table shadows
  // ==========================================================================
  logic [31:0] shadow_profile = '0;
  logic [31:0] shadow_slot = SLOT_RESET;
  logic [31:0] wiener_shadow [0:1023];
  bit          wiener_known [0:1023];
  logic [31:0] user_shadow [0:255];
  bit          user_known [0:255];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      wiener_shadow[i] = '0;
      wiener_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      user_shadow[i] = '0;
      user_known[i] = 1'b0;
    end
    for (int i = 0; i < RING; i++)
      accept_cycle[i] = 0;
    thru_history[0] = '0;
    thru_history[1] = '0;
  end

  function automatic bit is_table(input logic [15:0] addr);
    return (addr >= 16'h1000 && addr < 16'h2000) || (addr >= 16'h2000 && addr < 16'h2400);
  endfunction

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == ADDR_PROFILE)
      shadow_profile = data & PROFILE_MASK;
    else if (addr == ADDR_SLOT)
      shadow_slot = data & SLOT_MASK;
    else if (addr >= 16'h1000 && addr < 16'h2000) begin
      wiener_shadow[(addr - 16'h1000) >> 2] = data;
      wiener_known[(addr - 16'h1000) >> 2] = 1'b1;
    end else if (addr >= 16'h2000 && addr < 16'h2400) begin
      user_shadow[(addr - 16'h2000) >> 2] = data;
      user_known[(addr - 16'h2000) >> 2] = 1'b1;
    end
  endfunction

  function automatic void shadow_forget(input logic [15:0] addr);
    if (addr >= 16'h1000 && addr < 16'h2000)
      wiener_known[(addr - 16'h1000) >> 2] = 1'b0;
    else if (addr >= 16'h2000 && addr < 16'h2400)
      user_known[(addr - 16'h2000) >> 2] = 1'b0;
  endfunction

  function automatic bit shadow_known(input logic [15:0] addr, output logic [31:0] value);
    value = '0;
    if (addr >= 16'h1000 && addr < 16'h2000) begin
      value = wiener_shadow[(addr - 16'h1000) >> 2];
      return wiener_known[(addr - 16'h1000) >> 2];
    end
    if (addr >= 16'h2000 && addr < 16'h2400) begin
      value = user_shadow[(addr - 16'h2000) >> 2];
      return user_known[(addr - 16'h2000) >> 2];
    end
    return 1'b0;
  endfunction

  // Table words that no datapath read reaches: Wiener positions 6 to 31 of a
  // profile and user interlaces 5 to 7 of a sector and subband.
  function automatic logic [15:0] unused_table_word(input logic [31:0] pick);
    int entry;
    if (pick[31]) begin
      entry = 32 * int'(pick[2:0]) + 6 + int'(pick[12:8]) % 26;
      return ADDR_WIENER + 16'(16 * entry) + 16'(4 * int'(pick[17:16]));
    end
    entry = 8 * int'(pick[5:2]) + 5 + int'(pick[13:12]) % 3;
    return ADDR_USER + 16'(8 * entry) + 16'(4 * int'(pick[16]));
  endfunction

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    int resp;
    int waits;
    ahb_access(1'b0, addr, '0, rdata, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read of %04h ended %s", what, addr, resp_text(resp)));
    else if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", what, addr, rdata, value, mask));
    else if (is_fabric(addr) && waits != 0)
      fail($sformatf("%s: fabric register %04h answered with %0d wait states", what, addr, waits));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    int resp;
    int waits;
    ahb_access(1'b1, addr, value, rdata, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of %08h to %04h ended %s", what, value, addr, resp_text(resp)));
    else begin
      shadow_write(addr, value);
      if (is_fabric(addr) && waits != 0)
        fail($sformatf("%s: fabric register %04h answered with %0d wait states", what, addr, waits));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    int resp;
    int waits;
    ahb_access(write, addr, 32'hFFFF_FFFF, rdata, resp, waits, size);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s of %04h size %0d ended %s, expected ERROR", what, access_name(write),
                     addr, size, resp_text(resp)));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value, output bit ok);
    int resp;
    int waits;
    ahb_access(1'b0, addr, '0, value, resp, waits);
    ok = (resp == RESP_OKAY);
    if (!ok)
      fail($sformatf("read of %04h ended %s", addr, resp_text(resp)));
  endtask

  // Waits for the fabric to have no configuration transfer pending and the
  // core copy loaded.
  task automatic wait_config_loaded(input string what);
    logic [31:0] value;
    bit ok;
    for (int i = 0; i < 400; i++) begin
      read_value(ADDR_STATE, value, ok);
      if (ok && value[1:0] == 2'b10)
        return;
      repeat (8) @(posedge bus_clk);
    end
    fail($sformatf("%s: CFG_STATE never showed the copy loaded with no transfer pending", what));
  endtask

  task automatic wait_transfer_done(input string what);
    logic [31:0] value;
    bit ok;
    for (int i = 0; i < 400; i++) begin
      read_value(ADDR_STATE, value, ok);
      if (ok && !value[0])
        return;
      repeat (4) @(posedge bus_clk);
    end
    fail($sformatf("%s: CFG_STATE shows a transfer pending for ever", what));
  endtask

  task automatic check_status(input string what, input logic [2:0] must, input logic [2:0] may);
    logic [31:0] value;
    bit ok;
    read_value(ADDR_STATUS, value, ok);
    if (ok) begin
      if ((value[2:0] & must) != must)
        fail($sformatf("%s: STATUS %03b lacks bits %03b", what, value[2:0], must));
      if ((value[2:0] & ~may) != 3'b000)
        fail($sformatf("%s: STATUS %03b has bits outside %03b", what, value[2:0], may));
      if (value[31:3] != '0)
        fail($sformatf("%s: STATUS reserved bits set (%08h)", what, value));
    end
  endtask

  task automatic check_status_now(input string what);
    logic [2:0] must;
    logic [2:0] may;
    must = status_must(out_global);
    may = status_may();
    check_status(what, must, may);
  endtask

  task automatic check_slot_count(input string what);
    logic [31:0] value;
    int low;
    int high;
    bit ok;
    low = data_done_out;
    read_value(ADDR_SLOT_COUNT, value, ok);
    high = data_done_in;
    if (ok && (int'(value[15:0]) < (low % 65536) || int'(value[15:0]) > (high % 65536)))
      fail($sformatf("%s: SLOT_COUNT %0d outside %0d to %0d", what, value[15:0], low, high));
  endtask

  task automatic check_table_word(input logic [15:0] addr, input string what);
    logic [31:0] expect_value;
    if (shadow_known(addr, expect_value))
      expect_read(addr, expect_value, 32'hFFFF_FFFF, what);
  endtask

  // Reads back every known table word, or one in stride of them.
  task automatic check_tables(input int stride, input string what);
    int n;
    n = 0;
    for (int i = 0; i < 1024; i++)
      if (wiener_known[i]) begin
        if (n % stride == 0)
          check_table_word(ADDR_WIENER + 16'(4 * i), what);
        n = n + 1;
      end
    for (int i = 0; i < 256; i++)
      if (user_known[i]) begin
        if (n % stride == 0)
          check_table_word(ADDR_USER + 16'(4 * i), what);
        n = n + 1;
      end
  endtask

  // ==========================================================================
  // AHB protocol monitor
  // ==========================================================================
  bit monitor_error_first = 1'b0;
  bit scan_scrambled = 1'b0;
  int monitor_quiet = 0;

  always @(posedge bus_clk) begin
    if (!ahb_hresetn || scan_scrambled) begin
      monitor_error_first = 1'b0;
      monitor_quiet = 2;
    end else if (monitor_quiet > 0) begin
      monitor_quiet = monitor_quiet - 1;
      monitor_error_first = ahb_hresp && !ahb_hreadyout;
    end else begin
      if (monitor_error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response did not end in its second cycle with HREADYOUT high");
      if (!monitor_error_first && ahb_hresp && ahb_hreadyout)
        fail("one-cycle ERROR response");
      if (!ahb_ours && !(ahb_hreadyout && !ahb_hresp))
        fail("slave not ready with OKAY outside its own data phase");
      monitor_error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  // ==========================================================================
  // Configuration writes from the vectors
  // ==========================================================================
  initial begin
    logic [31:0] rdata;
    logic [15:0] addr;
    logic [31:0] data;
    int resp;
    int waits;
    int start;
    forever begin
      wait (cfg_queue_rd != cfg_queue_wr);
      addr = cfg_queue_addr[cfg_queue_rd % MAX_CFG];
      data = cfg_queue_data[cfg_queue_rd % MAX_CFG];
      start = cycle;
      ahb_access(1'b1, addr, data, rdata, resp, waits);
      if (resp == RESP_OKAY)
        shadow_write(addr, data);
      else if (resp == RESP_ERROR && !is_fabric(addr) && (!rst_n || last_reset_cycle + 40 >= start)) begin
        $display("configuration write of %08h to %04h caught by a core reset ended ERROR", data, addr);
        shadow_forget(addr);
      end else
        fail($sformatf("configuration write of %08h to %04h ended %s", data, addr, resp_text(resp)));
      if (addr == ADDR_PROFILE || addr == ADDR_SLOT)
        wait_transfer_done("configuration write");
      cfg_queue_rd = cfg_queue_rd + 1;
    end
  end

  // Issues the writes listed before the first element of the input segment.
  task automatic early_writes(input bit fabric_only, output bit core_left);
    bit config_written;
    config_written = 1'b0;
    core_left = 1'b0;
    while (cfg_pointer < cfg_count && cfg_mem[cfg_pointer][79:48] == 32'hFFFF_FFFF) begin
      if (fabric_only && !is_fabric(cfg_mem[cfg_pointer][47:32])) begin
        core_left = 1'b1;
        return;
      end
      expect_write(cfg_mem[cfg_pointer][47:32], cfg_mem[cfg_pointer][31:0], "configuration before the stream");
      if (is_fabric(cfg_mem[cfg_pointer][47:32]))
        config_written = 1'b1;
      cfg_pointer = cfg_pointer + 1;
    end
    if (config_written && !fabric_only)
      wait_transfer_done("configuration before the stream");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Edge 1 of a core reset is the first rising clk edge with rst_n low, or
  // after test_mode falls with rst_n low. A fall this close ahead of edge 1
  // may be taken an edge later.
  localparam real RESET_SETUP_NS = 0.05;

  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(posedge rst_n)
    reset_from_test = 1'b0;

  always @(posedge test_mode)
    test_clock_rises = 0;

  always @(posedge scan_clk_out)
    test_clock_rises = test_clock_rises + 1;

  // Leaving test mode in reset holds all three outputs low at once
  always @(negedge test_mode)
    if (!rst_n) begin
      reset_from_test = 1'b1;
      if (test_clock_rises < 3)
        fail($sformatf("bench error: test_mode fell after %0d rising edges of scan_clk_out", test_clock_rises));
      #0.001;
      if (m_axis_tvalid || s_axis_tready || lbt_ready)
        fail($sformatf("tvalid %b, tready %b, lbt_ready %b just after test_mode fell with rst_n low",
                       m_axis_tvalid, s_axis_tready, lbt_ready));
    end

  task automatic power_on();
    logic [31:0] rdata;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (12) @(negedge bus_clk);
    scan_scrambled = 1'b0;

    // first access in the cycle the fabric leaves reset
    ahb_lock = 1'b1;
    ahb_hresetn = 1'b1;
    seq_set(0, 1'b0, ADDR_ID, '0);
    ahb_run(1, 1'b1);
    if (seq_resp[0] != RESP_OKAY || seq_rdata[0] !== ID_VALUE)
      fail($sformatf("first access after ahb_hresetn: ID read ended %s with %08h", resp_text(seq_resp[0]),
                     seq_rdata[0]));
    ahb_release();

    while (reset_edges < 32)
      @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
  endtask

  // Asserts rst_n 200 ps before a clk edge, the worst case for the ready
  // outputs, and returns once the ready outputs must be low.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns - 0.2) rst_n = 1'b0;
    while (reset_edges < 5)
      @(posedge clk);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.6) rst_n = 1'b1;
  endtask

  // Waits until the core is out of reset and has its configuration.
  task automatic wait_core_ready(input string what);
    int guard;
    guard = 0;
    while (!(ready_seen && tready_seen) && guard < 20000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (!ready_seen)
      fail($sformatf("%s: lbt_ready never rose after the core reset", what));
    if (!tready_seen)
      fail($sformatf("%s: s_axis_tready never rose after the core reset", what));
  endtask

  // ==========================================================================
  // Stream sequencing
  // ==========================================================================
  task automatic clear_input();
    in_go = 1'b0;
    lbt_go = 1'b0;
    lost_offer = 1'b0;
    status_forget();
    outstanding = 0;
    period_pos = 0;
    period_count = 0;
    data_done_in = 0;
    data_end_wr = 0;
    data_end_rd = 0;
    pilots_started = 0;
    lbt_taken = 0;
    in_global = 0;
    in_lost = 0;
    in_count = 0;
    in_index = 0;
    lbt_count = 0;
    lbt_index = 0;
  endtask

  task automatic clear_output();
    data_done_out = 0;
    out_global = 0;
    out_count = 0;
    out_index = 0;
  endtask

  task automatic core_reset_in_stream(input int segment);
    bit core_left;
    bit idle;
    int reset_cycles;
    reset_cycles = int'(in_counts[6]);
    idle = (in_end == END_IDLE);
    traffic_pause = 1'b1;
    wait (!traffic_busy);

    // earlier writes finish first, and a write tied to the last element is in flight
    wait (cfg_queue_wr - cfg_queue_rd <= trigger_writes);
    if (cfg_queue_wr != cfg_queue_rd) begin
      wait (ahb_ours || cfg_queue_wr == cfg_queue_rd);
      if (ahb_ours)
        $display("core reset with the write to %04h in flight", cfg_queue_addr[cfg_queue_rd % MAX_CFG]);
    end

    // an idle reset waits for every result and checks the segment's end
    if (idle) begin
      wait (cfg_queue_wr == cfg_queue_rd && out_index >= out_count);
      judge_finish();
      check_status("STATUS before an idle core reset", status_must(out_global), status_may());
      expect_read(ADDR_SLOT_COUNT, 32'(data_done_in), 32'h0000_FFFF, "SLOT_COUNT before an idle core reset");
    end
    lost_offer = !idle;
    core_reset_assert();

    // next segment, its LBT outcome offered while the reset lasts
    clear_input();
    void'(load_input(segment + 1));
    lbt_go = 1'b1;
    early_writes(1'b1, core_left);

    // core-side access while the reset lasts
    if (reset_cycles >= 100) begin
      while (reset_edges < 20)
        @(posedge clk);
      expect_error(1'b0, ADDR_STATUS, 3'd2, "STATUS read during a core reset");
    end

    while (reset_edges < reset_cycles)
      @(posedge clk);
    core_reset_release();
    release_cycle = cycle;
    first_take_cycle = -1;
    clear_output();
    void'(load_output(segment + 1));
    if (core_left) begin
      wait_core_ready("core reset in the stream");
      early_writes(1'b0, core_left);
    end
    if (idle) begin
      wait_core_ready("idle core reset");
      wait_config_loaded("after an idle core reset");
    end
    in_go = 1'b1;
    fork
      begin
        wait_core_ready("core reset in the stream");
        traffic_pause = 1'b0;
        wait (first_take_cycle >= 0);
        $display("segment %0d: first element taken %0d cycles after rst_n rose", segment + 1,
                 first_take_cycle - release_cycle);
      end
    join_none
  endtask

  task automatic fabric_reset_in_stream(input int segment);
    int reset_cycles;
    bit core_left;
    reset_cycles = int'(in_counts[6]);
    if (reset_cycles < 1)
      reset_cycles = 1;
    ahb_acquire();

    // a core-side read in flight when the fabric reset arrives
    seq_set(0, 1'b0, ADDR_STATUS, '0);
    fork
      ahb_run(1, 1'b0);
    join_none
    wait (ahb_ours);
    @(negedge bus_clk);
    ahb_hresetn = 1'b0;
    wait (!ahb_ours);
    shadow_profile = '0;
    shadow_slot = SLOT_RESET;
    repeat (reset_cycles) @(negedge bus_clk);

    // first access in the cycle the fabric leaves reset
    ahb_hresetn = 1'b1;
    seq_set(0, 1'b0, ADDR_PROFILE, '0);
    seq_set(1, 1'b0, ADDR_SLOT, '0);
    seq_set(2, 1'b0, ADDR_ID, '0);
    ahb_run(3, 1'b1);
    if (seq_resp[0] != RESP_OKAY || seq_rdata[0] !== 32'h0)
      fail($sformatf("first access after a fabric reset: CFG_PROFILE ended %s with %08h",
                     resp_text(seq_resp[0]), seq_rdata[0]));
    if (seq_resp[1] != RESP_OKAY || (seq_rdata[1] & SLOT_MASK) !== SLOT_RESET)
      fail($sformatf("after a fabric reset: CFG_SLOT ended %s with %08h", resp_text(seq_resp[1]),
                     seq_rdata[1]));
    if (seq_resp[2] != RESP_OKAY || seq_rdata[2] !== ID_VALUE)
      fail($sformatf("after a fabric reset: ID ended %s with %08h", resp_text(seq_resp[2]), seq_rdata[2]));
    if (seq_waits[0] != 0 || seq_waits[1] != 0 || seq_waits[2] != 0)
      fail("after a fabric reset: fabric registers answered with wait states");
    ahb_release();

    // rest of the segment, then the next one, while the tables are read back
    wait (in_index >= in_count);
    @(posedge clk);
    in_go = 1'b0;
    void'(load_input(segment + 1));
    early_writes(1'b0, core_left);
    in_go = 1'b1;
    check_status_now("first core access after a fabric reset");
    check_tables(16, "table read after a fabric reset");
  endtask

  task automatic run_stream();
    bit core_left;
    int segment;
    int guard;
    early_writes(1'b0, core_left);
    in_go = 1'b1;
    segment = 0;
    forever begin
      if (in_end == END_NONE) begin
        wait (in_index >= in_count);
        break;
      end
      if (!(in_end inside {END_CORE, END_FABRIC, END_IDLE})) begin
        fail($sformatf("segment %0d has an unknown end %0d", segment, in_end));
        return;
      end
      if (in_reset_element < 0 || in_reset_element >= in_count) begin
        fail($sformatf("segment %0d resets after element %0d of %0d", segment, in_reset_element, in_count));
        return;
      end
      wait (in_trigger);
      if (in_end == END_FABRIC)
        fabric_reset_in_stream(segment);
      else
        core_reset_in_stream(segment);
      segment = segment + 1;
    end
    segments = segment + 1;

    // every result of the last segment
    guard = 0;
    while (out_segment != in_segment || out_index < out_count) begin
      @(posedge clk);
      guard = guard + 1;
      if (guard > 400000) begin
        fail($sformatf("only %0d of %0d results of segment %0d arrived", out_index, out_count, out_segment));
        break;
      end
    end
    judge_finish();
    in_go = 1'b0;
    repeat (300) @(posedge clk);
    if (lbt_index != lbt_count)
      fail($sformatf("only %0d of %0d LBT outcomes were taken", lbt_index, lbt_count));
  endtask

  // ==========================================================================
  // Checks after the stream
  // ==========================================================================
  function automatic void latency_summary();
    int waited;
    waited = 0;
    latency_max = 0;
    for (int g = 0; g < out_global && g < MAX_ELEM; g++)
      if (element_waited[g])
        waited = waited + 1;
      else if (latency_all[g] > latency_max)
        latency_max = latency_all[g];
    $display("latency: longest %0d cycles over %0d results, %0d results left out as taken just before a wait", latency_max,
             out_global - waited, waited);
  endfunction

  task automatic final_checks(input int table_stride);
    check_status("STATUS after the stream", status_must(out_global), status_may());
    expect_read(ADDR_SLOT_COUNT, 32'(data_done_in), 32'h0000_FFFF, "SLOT_COUNT after the stream");
    expect_read(ADDR_PROFILE, shadow_profile, PROFILE_MASK, "CFG_PROFILE after the stream");
    expect_read(ADDR_SLOT, shadow_slot, SLOT_MASK, "CFG_SLOT after the stream");
    wait_config_loaded("after the stream");
    check_tables(table_stride, "table word after the stream");
    if (!lbt_ready && lbt_taken <= pilots_started)
      fail("lbt_ready low after the stream with no outcome pending");

    // BIST start is ignored outside mbist mode
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS before a start in func mode");
    expect_write(ADDR_BIST_CTRL, 32'h1, "BIST start in func mode");
    repeat (20) @(posedge bus_clk);
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS after a start in func mode");
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic register_reset_values();
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_PROFILE, 32'h0, PROFILE_MASK, "CFG_PROFILE reset value");
    expect_read(ADDR_SLOT, SLOT_RESET, SLOT_MASK, "CFG_SLOT reset value");
    wait_config_loaded("after reset");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_read(ADDR_SLOT_COUNT, 32'h0, 32'h0000_FFFF, "SLOT_COUNT reset value");
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS reset value");
  endtask

  task automatic register_map_checks();
    logic [31:0] rdata;
    int resp;
    int waits;

    // read-only registers
    expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
    expect_error(1'b1, ADDR_STATE, 3'd2, "write to CFG_STATE");
    expect_error(1'b1, ADDR_BIST_STATUS, 3'd2, "write to BIST_STATUS");
    expect_error(1'b1, ADDR_SLOT_COUNT, 3'd2, "write to SLOT_COUNT");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDR_SLOT_COUNT, 32'h0, 32'h0000_FFFF, "SLOT_COUNT after a write");

    // unmapped addresses
    expect_error(1'b0, 16'h0010, 3'd2, "unmapped");
    expect_error(1'b1, 16'h0010, 3'd2, "unmapped");
    expect_error(1'b0, 16'h00FC, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0110, 3'd2, "unmapped");
    expect_error(1'b1, 16'h0200, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0FFC, 3'd2, "unmapped");
    expect_error(1'b0, 16'h2400, 3'd2, "unmapped");
    expect_error(1'b1, 16'h3000, 3'd2, "unmapped");
    expect_error(1'b0, 16'h8004, 3'd2, "unmapped");
    expect_error(1'b0, 16'hFFFC, 3'd2, "unmapped");

    // sizes other than 32 bits
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b0, ADDR_ID, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_PROFILE, 3'd0, "byte write");
    expect_error(1'b1, ADDR_SLOT, 3'd1, "halfword write");
    expect_error(1'b0, ADDR_STATUS, 3'd3, "doubleword read");
    expect_error(1'b1, ADDR_WIENER, 3'd1, "halfword table write");
    expect_read(ADDR_PROFILE, 32'h0, PROFILE_MASK, "CFG_PROFILE after a refused write");
    expect_read(ADDR_SLOT, SLOT_RESET, SLOT_MASK, "CFG_SLOT after a refused write");

    // read-write fields
    expect_write(ADDR_PROFILE, 32'hFFFF_FFFF, "CFG_PROFILE");
    expect_read(ADDR_PROFILE, PROFILE_MASK, PROFILE_MASK, "CFG_PROFILE all ones");
    expect_write(ADDR_PROFILE, 32'h0A15_0C13, "CFG_PROFILE");
    expect_read(ADDR_PROFILE, 32'h0A15_0C13, PROFILE_MASK, "CFG_PROFILE pattern");
    expect_write(ADDR_SLOT, 32'hFFFF_FFFF, "CFG_SLOT");
    expect_read(ADDR_SLOT, SLOT_MASK, SLOT_MASK, "CFG_SLOT all ones");
    expect_write(ADDR_SLOT, 32'h0000_0A5C, "CFG_SLOT");
    expect_read(ADDR_SLOT, 32'h0000_0A5C, SLOT_MASK, "CFG_SLOT pattern");
    wait_transfer_done("configuration pattern");
    expect_write(ADDR_PROFILE, 32'h0, "CFG_PROFILE restore");
    expect_write(ADDR_SLOT, SLOT_RESET, "CFG_SLOT restore");
    wait_transfer_done("configuration restore");
    expect_read(ADDR_STATE, 32'h2, 32'h3, "CFG_STATE after the transfers");

    // STATUS ignores zeros and clears nothing that is not set
    expect_write(ADDR_STATUS, 32'h0, "STATUS write of zero");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write of ones");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes");

    // pipelined fabric reads and a foreign transfer ahead of a table read
    ahb_acquire();
    seq_set(0, 1'b0, ADDR_ID, '0);
    seq_set(1, 1'b0, ADDR_SLOT, '0);
    seq_set(2, 1'b0, 16'h0010, '0);
    seq_set(3, 1'b0, ADDR_ID, '0);
    seq_set(4, 1'b0, 16'h4000, '0);
    seq_foreign[4] = 1'b1;
    seq_foreign_wait[4] = 3;
    seq_set(5, 1'b1, ADDR_USER + 16'h0028, 32'hC0DE_0005);
    seq_set(6, 1'b0, ADDR_USER + 16'h0028, '0);
    seq_set(7, 1'b0, ADDR_ID, '0);
    ahb_run(8, 1'b0);
    ahb_release();
    if (seq_resp[0] != RESP_OKAY || seq_rdata[0] !== ID_VALUE || seq_waits[0] != 0)
      fail($sformatf("pipelined ID read: %s %08h", resp_text(seq_resp[0]), seq_rdata[0]));
    if (seq_resp[1] != RESP_OKAY || (seq_rdata[1] & SLOT_MASK) !== SLOT_RESET || seq_waits[1] != 0)
      fail($sformatf("pipelined CFG_SLOT read: %s %08h", resp_text(seq_resp[1]), seq_rdata[1]));
    if (seq_resp[2] != RESP_ERROR)
      fail($sformatf("pipelined unmapped read: %s", resp_text(seq_resp[2])));
    if (seq_resp[3] != RESP_OKAY || seq_rdata[3] !== ID_VALUE)
      fail($sformatf("ID read after a pipelined ERROR: %s %08h", resp_text(seq_resp[3]), seq_rdata[3]));
    if (seq_resp[5] != RESP_OKAY)
      fail($sformatf("user table write after a foreign transfer: %s", resp_text(seq_resp[5])));
    else
      shadow_write(ADDR_USER + 16'h0028, 32'hC0DE_0005);
    if (seq_resp[6] != RESP_OKAY || seq_rdata[6] !== 32'hC0DE_0005)
      fail($sformatf("user table read right after its write: %s %08h", resp_text(seq_resp[6]), seq_rdata[6]));
    if (seq_resp[7] != RESP_OKAY || seq_rdata[7] !== ID_VALUE)
      fail($sformatf("ID read after a table read: %s %08h", resp_text(seq_resp[7]), seq_rdata[7]));

    // table words, merged 32 bits at a time
    for (int e = 6; e < 10; e++)
      for (int w = 0; w < 4; w++)
        expect_write(ADDR_WIENER + 16'(16 * e + 4 * w), 32'hA000_0000 | 32'(e << 8) | 32'(w), "Wiener word");
    for (int e = 6; e < 10; e++)
      for (int w = 0; w < 4; w++)
        check_table_word(ADDR_WIENER + 16'(16 * e + 4 * w), "Wiener word merge");
    expect_write(ADDR_WIENER + 16'(16 * 7 + 4), 32'h5555_AAAA, "Wiener word rewrite");
    for (int w = 0; w < 4; w++)
      check_table_word(ADDR_WIENER + 16'(16 * 7 + 4 * w), "Wiener word rewrite");
    for (int e = 5; e < 8; e++)
      for (int w = 0; w < 2; w++)
        expect_write(ADDR_USER + 16'(8 * e + 4 * w), 32'hB000_0000 | 32'(e << 8) | 32'(w), "user word");
    expect_write(ADDR_USER + 16'(8 * 6), 32'h0123_4567, "user word rewrite");
    for (int e = 5; e < 8; e++)
      for (int w = 0; w < 2; w++)
        check_table_word(ADDR_USER + 16'(8 * e + 4 * w), "user word merge");
    expect_write(ADDR_WIENER + 16'hFF0, 32'h1111_2222, "last Wiener word");
    expect_write(ADDR_WIENER + 16'hFFC, 32'h3333_4444, "last Wiener word");
    expect_write(ADDR_USER + 16'h3F8, 32'h5555_6666, "last user word");
    expect_write(ADDR_USER + 16'h3FC, 32'h7777_8888, "last user word");
    check_table_word(ADDR_WIENER + 16'hFF0, "last Wiener word");
    check_table_word(ADDR_WIENER + 16'hFFC, "last Wiener word");
    check_table_word(ADDR_USER + 16'h3F8, "last user word");
    check_table_word(ADDR_USER + 16'h3FC, "last user word");
  endtask

  // ==========================================================================
  // Table and register traffic during the stream
  // ==========================================================================
  bit traffic_on = 1'b0;
  bit traffic_pause = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_ops = 0;
  logic [31:0] traffic_state = 32'h0BAD_CAFE;

  task automatic traffic_step();
    logic [31:0] pick;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [15:0] addr;
    int resp;
    int waits;
    int known_count;
    traffic_state = xorshift(traffic_state);
    pick = traffic_state;
    traffic_state = xorshift(traffic_state);
    value = traffic_state;
    traffic_ops = traffic_ops + 1;
    case (pick[27:24] % 8)
      0, 1: expect_write(unused_table_word(pick), value, "unused table word during traffic");
      2: check_table_word(unused_table_word(pick), "unused table word during traffic");
      3: begin
        addr = unused_table_word(pick);
        ahb_acquire();
        seq_set(0, 1'b1, addr, value);
        seq_set(1, 1'b0, addr, '0);
        ahb_run(2, 1'b0);
        ahb_release();
        if (seq_resp[0] != RESP_OKAY)
          fail($sformatf("table write during traffic ended %s", resp_text(seq_resp[0])));
        else
          shadow_write(addr, value);
        if (seq_resp[1] != RESP_OKAY || seq_rdata[1] !== value)
          fail($sformatf("table read right after its write during traffic: %s %08h, expected %08h",
                         resp_text(seq_resp[1]), seq_rdata[1], value));
      end
      4: begin
        known_count = 0;
        for (int tries = 0; tries < 64 && known_count == 0; tries++) begin
          traffic_state = xorshift(traffic_state);
          addr = traffic_state[0] ? ADDR_WIENER + 16'(4 * (traffic_state[17:8] % 1024))
                                  : ADDR_USER + 16'(4 * (traffic_state[17:8] % 256));
          if (shadow_known(addr, rdata))
            known_count = 1;
        end
        if (known_count != 0)
          check_table_word(addr, "table word used by the datapath during traffic");
      end
      5: begin
        check_status_now("STATUS during traffic");
        check_slot_count("SLOT_COUNT during traffic");
      end
      6: begin
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
        expect_read(ADDR_PROFILE, shadow_profile, PROFILE_MASK, "CFG_PROFILE during traffic");
        expect_read(ADDR_SLOT, shadow_slot, SLOT_MASK, "CFG_SLOT during traffic");
        expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS during traffic");
      end
      default: begin
        ahb_access(1'b0, ADDR_STATE, '0, rdata, resp, waits);
        if (resp != RESP_OKAY)
          fail($sformatf("CFG_STATE during traffic: %s", resp_text(resp)));
      end
    endcase
    repeat (int'(pick[3:0])) @(posedge bus_clk);
  endtask

  initial begin
    forever begin
      wait (traffic_on);
      while (traffic_on) begin
        if (traffic_pause)
          @(posedge bus_clk);
        else begin
          traffic_busy = 1'b1;
          traffic_step();
          traffic_busy = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Accesses in flight at a core reset
  // ==========================================================================
  task automatic core_reset_with_access(input bit write, input int delay, input logic [15:0] addr,
                                        input logic [15:0] neighbour);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] got;
    logic [31:0] neighbour_value;
    bit ok;
    int resp;
    int waits;
    string what;
    what = $sformatf("table %s in flight at a core reset, %0d cycles in", access_name(write), delay);
    void'(shadow_known(addr, old_value));
    void'(shadow_known(neighbour, neighbour_value));
    new_value = old_value ^ 32'h5A5A_F00F ^ 32'(delay);

    ahb_acquire();
    seq_set(0, write, addr, new_value);
    fork
      ahb_run(1, 1'b0);
    join_none
    wait (ahb_ours);
    repeat (delay) @(posedge bus_clk);
    #(period_ns * 0.37) rst_n = 1'b0;
    wait (!ahb_ours);
    resp = seq_resp[0];
    got = seq_rdata[0];
    ahb_release();
    $display("%s: ended %s", what, resp_text(resp));
    if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("%s: ended %s", what, resp_text(resp)));
    if (!write && resp == RESP_OKAY && got !== old_value)
      fail($sformatf("%s: OKAY with %08h, expected %08h", what, got, old_value));

    // accesses while the reset lasts
    while (reset_edges < 20)
      @(posedge clk);
    expect_error(1'b0, ADDR_SLOT_COUNT, 3'd2, "SLOT_COUNT read during a core reset");
    ahb_access(1'b1, addr, ~old_value, got, resp, waits);
    if (resp != RESP_ERROR)
      fail($sformatf("table write during a core reset ended %s", resp_text(resp)));
    while (reset_edges < 80)
      @(posedge clk);
    core_reset_release();
    clear_input();
    clear_output();
    wait_core_ready(what);

    // the next accesses are taken normally
    read_value(neighbour, got, ok);
    if (ok && got !== neighbour_value)
      fail($sformatf("%s: neighbour word %04h reads %08h, expected %08h", what, neighbour, got, neighbour_value));
    read_value(addr, got, ok);
    if (ok && got === ~old_value)
      fail($sformatf("%s: the table write refused during the reset took effect", what));
    else if (ok && got !== old_value && !(write && got === new_value))
      fail($sformatf("%s: word %04h reads %08h, expected %08h%s", what, addr, got, old_value,
                     write ? $sformatf(" or %08h", new_value) : ""));
    if (ok)
      shadow_write(addr, got);
    expect_write(addr, old_value ^ 32'hFFFF_0000, what);
    check_table_word(addr, what);
    check_table_word(neighbour, what);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // ==========================================================================
  // Accesses in flight at a fabric reset
  // ==========================================================================
  task automatic fabric_reset_with_access(input bit write, input int delay);
    logic [15:0] addr;
    string what;
    addr = ADDR_WIENER + 16'h01D0;
    what = $sformatf("table %s in flight at a fabric reset, %0d cycles in", access_name(write), delay);
    ahb_acquire();
    seq_set(0, write, addr, 32'h7777_0000 + 32'(delay));
    fork
      ahb_run(1, 1'b0);
    join_none
    wait (ahb_ours);
    repeat (delay) @(posedge bus_clk);
    @(negedge bus_clk);
    ahb_hresetn = 1'b0;
    wait (!ahb_ours);
    shadow_forget(addr);
    shadow_profile = '0;
    shadow_slot = SLOT_RESET;
    repeat (3) @(negedge bus_clk);

    // the next access is taken normally
    ahb_hresetn = 1'b1;
    seq_set(0, 1'b0, ADDR_ID, '0);
    ahb_run(1, 1'b1);
    if (seq_resp[0] != RESP_OKAY || seq_rdata[0] !== ID_VALUE)
      fail($sformatf("%s: first access ended %s with %08h", what, resp_text(seq_resp[0]), seq_rdata[0]));
    ahb_release();
    check_status_now(what);
    expect_write(addr, 32'h1234_0000 + 32'(delay), what);
    check_table_word(addr, what);
    expect_read(ADDR_PROFILE, 32'h0, PROFILE_MASK, what);
    expect_read(ADDR_SLOT, SLOT_RESET, SLOT_MASK, what);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  localparam int BIST_WORDS = 28;

  // Wiener entries 0, 1, 37, 128 and 255, then user entries 0, 1, 64 and 127
  function automatic logic [15:0] bist_word(input int k);
    int wiener_entry [0:4] = '{0, 1, 37, 128, 255};
    int user_entry [0:3] = '{0, 1, 64, 127};
    if (k < 20)
      return ADDR_WIENER + 16'(16 * wiener_entry[k / 4] + 4 * (k % 4));
    return ADDR_USER + 16'(8 * user_entry[(k - 20) / 2] + 4 * (k % 2));
  endfunction

  // Static inputs change only while the core is held in reset
  task automatic mode_change(input bit bist, input string what);
    core_reset_assert();
    mbist_mode = bist;
    while (reset_edges < 16)
      @(posedge clk);
    core_reset_release();
    wait_config_loaded(what);
  endtask

  // BIST must leave the memories alone until it is started. The tables then
  // hold a pattern other than the first background, so lost writes fail.
  task automatic bist_prepare();
    for (int k = 0; k < BIST_WORDS; k++)
      expect_write(bist_word(k), {bist_word(k), ~bist_word(k)} ^ 32'(k << 8), "table word before BIST");
    mode_change(1'b1, "mbist mode without a start");
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS without a start");
    repeat (300) @(posedge clk);
    mode_change(1'b0, "func mode before BIST");
    for (int k = 0; k < BIST_WORDS; k++)
      check_table_word(bist_word(k), "table word after mbist mode without a start");
    mode_change(1'b1, "mbist mode for BIST");
  endtask

  // March C- ends with every cell at 0
  task automatic bist_after();
    mode_change(1'b0, "func mode after BIST");
    for (int k = 0; k < BIST_WORDS; k++)
      expect_read(bist_word(k), 32'h0, 32'hFFFF_FFFF, "table word after BIST");
    for (int i = 0; i < 1024; i += 24)
      expect_read(ADDR_WIENER + 16'(4 * i), 32'h0, 32'hFFFF_FFFF, "Wiener word after BIST");
    for (int i = 0; i < 256; i += 10)
      expect_read(ADDR_USER + 16'(4 * i), 32'h0, 32'hFFFF_FFFF, "user word after BIST");
  endtask

  task automatic bist_run(input bit fault);
    logic [31:0] value;
    bit ok;
    int polls;
    int start;
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'h0000_07F7, "BIST_STATUS before the start");
    expect_error(1'b0, ADDR_WIENER, 3'd2, "Wiener read in mbist mode");
    expect_error(1'b1, ADDR_WIENER + 16'h0044, 3'd2, "Wiener write in mbist mode");
    expect_error(1'b0, ADDR_USER + 16'h0010, 3'd2, "user read in mbist mode");
    expect_error(1'b1, ADDR_USER + 16'h0004, 3'd2, "user write in mbist mode");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in mbist mode");

    start = cycle;
    expect_write(ADDR_BIST_CTRL, 32'h1, "BIST start");
    read_value(ADDR_BIST_STATUS, value, ok);
    if (ok && !(value[0] && !value[1]))
      fail($sformatf("BIST_STATUS %08h just after the start, expected busy", value));
    polls = 0;
    do begin
      repeat (100) @(posedge bus_clk);
      read_value(ADDR_BIST_STATUS, value, ok);
      polls = polls + 1;
    end while (ok && !value[1] && polls < 400);
    $display("BIST done within %0d clk cycles of the start", cycle - start);
    if (!value[1])
      fail($sformatf("BIST never finished, BIST_STATUS %08h", value));
    else if (fault) begin
      if (value[10:0] !== 11'b000_1111_0110)
        fail($sformatf("BIST_STATUS %08h with stuck bits in the 64x256 memories, expected %08h", value,
                       32'h0000_00F6));
    end else begin
      if (value[10:0] !== 11'b000_0000_0010)
        fail($sformatf("BIST_STATUS %08h, expected a pass (%08h)", value, 32'h0000_0002));
    end
    if (value[31:11] != '0 || value[3])
      fail($sformatf("BIST_STATUS reserved bits set (%08h)", value));
    expect_error(1'b1, ADDR_BIST_STATUS, 3'd2, "write to BIST_STATUS");
  endtask

  // ==========================================================================
  // Errors run
  // ==========================================================================
  task automatic status_clear_checks();
    logic [31:0] value;
    logic [2:0] bits;
    bit ok;
    read_value(ADDR_STATUS, value, ok);
    bits = value[2:0];
    if (!bits[0])
      fail("errors run: SEQ_ERR not set");
    if (!bits[1])
      fail("errors run: FRAME_ERR not set");
    expect_write(ADDR_STATUS, 32'h0, "STATUS write of zero");
    expect_read(ADDR_STATUS, 32'(bits), 32'h7, "STATUS after a write of zero");
    for (int b = 0; b < 3; b++) begin
      expect_write(ADDR_STATUS, 32'(1 << b), "STATUS clear of one bit");
      bits[b] = 1'b0;
      expect_read(ADDR_STATUS, 32'(bits), 32'h7, $sformatf("STATUS after clearing bit %0d", b));
    end
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing");
  endtask

  // ==========================================================================
  // Scan test mode
  // ==========================================================================
  // With clk and hclk stopped every register runs on the shift clocks. The
  // partition clocks rise 2n ns ahead of sclk4, so a partition output reaches
  // the top in the same period and results and latencies differ from func
  // mode. The framing still holds: one result per element, in order.
  localparam logic [1:0] SCAN_SECTOR = 2'd1;
  localparam logic [15:0] SCAN_USER_WORD = ADDR_USER + 16'h0158;

  bit   scan_stream = 1'b0;
  int   scan_in_count = 0;
  int   scan_out_count = 0;
  bit   scan_lbt_taken = 1'b0;
  bit   scan_drive_valid = 1'b0;
  logic [135:0] scan_drive_word = '0;
  bit   scan_drive_lbt = 1'b0;
  logic [31:0] scan_random = 32'h2545_F491;
  int   tclk_edges = 0;
  int   tclk_progress = 0;

  function automatic logic [135:0] scan_element(input int n);
    logic [135:0] word;
    for (int k = 0; k < 4; k++) begin
      scan_random = xorshift(scan_random);
      word[32*k +: 32] = scan_random;
    end
    scan_random = xorshift(scan_random);
    word[135] = (n == PILOT_LEN - 1);
    word[134] = 1'b0;
    word[133:128] = {SCAN_SECTOR, 2'b01, scan_random[1:0]};
    return word;
  endfunction

  function automatic void scan_result(input logic [65:0] word);
    string what;
    what = $sformatf("test mode result %0d", scan_out_count);
    if (scan_out_count >= scan_in_count)
      fail($sformatf("%s leaves before its element was taken", what));
    if (scan_out_count >= PILOT_LEN)
      fail($sformatf("%s is one too many: %s", what, result_text(word)));
    else begin
      if (word[63:62] !== 2'b01 || word[43:0] !== '0)
        fail($sformatf("%s is not a reference element: %s", what, result_text(word)));
      if (word[64] !== (scan_out_count == 0) || word[65] !== (scan_out_count == PILOT_LEN - 1))
        fail($sformatf("%s has the wrong first or last flag: %s", what, result_text(word)));
    end
    scan_out_count = scan_out_count + 1;
  endfunction

  always @(posedge tclk)
    tclk_edges = tclk_edges + 1;

  // PILOT stream on sclk4, inputs applied 4 ns after its rising edge
  always @(posedge scan_clk_out) begin
    if (scan_stream) begin
      if (lbt_valid && lbt_ready) begin
        scan_lbt_taken = 1'b1;
        scan_drive_lbt = 1'b0;
        tclk_progress = tclk_edges;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        scan_result({m_axis_tlast, m_axis_tuser, m_axis_tdata});
        tclk_progress = tclk_edges;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        scan_in_count = scan_in_count + 1;
        scan_drive_valid = 1'b0;
        tclk_progress = tclk_edges;
      end
      if (!scan_drive_valid && scan_in_count < PILOT_LEN && scan_lbt_taken) begin
        scan_drive_valid = 1'b1;
        scan_drive_word = scan_element(scan_in_count);
      end
    end
  end

  always @(negedge scan_clk_out)
    if (scan_stream) begin
      s_axis_tvalid = scan_drive_valid;
      s_axis_tdata = scan_drive_word[127:0];
      s_axis_tuser = scan_drive_word[133:128];
      s_axis_tlast = scan_drive_word[135];
      lbt_valid = scan_drive_lbt;
      lbt_sector = SCAN_SECTOR;
      lbt_fail = 4'h0;
      m_axis_tready = 1'b1;
    end

  // The first edge can come from test_mode itself, so it is skipped
  task automatic scan_clock_check();
    realtime rise [0:4];
    realtime fall;
    @(posedge scan_clk_out);
    for (int k = 0; k < 5; k++) begin
      @(posedge scan_clk_out);
      rise[k] = $realtime;
      if (k == 0) begin
        @(negedge scan_clk_out);
        fall = $realtime;
      end
    end
    for (int k = 1; k < 5; k++)
      if (rise[k] - rise[k - 1] < 9.99 || rise[k] - rise[k - 1] > 10.01)
        fail($sformatf("scan_clk_out period %0.3f ns, expected 10 ns", rise[k] - rise[k - 1]));
    if (fall - rise[0] < 3.99 || fall - rise[0] > 4.01)
      fail($sformatf("scan_clk_out high for %0.3f ns, expected 4 ns", fall - rise[0]));
  endtask

  // Scan flip-flops shift in a netlist, so the write is offered without
  // protocol checks and need not complete.
  task automatic shift_write(input logic [15:0] addr, input logic [31:0] data);
    int guard;
    ahb_acquire();
    @(negedge bus_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    guard = 0;
    do begin
      @(posedge bus_clk);
      guard = guard + 1;
    end while (!ahb_hready && guard < 200);
    @(negedge bus_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    guard = 0;
    do begin
      @(posedge bus_clk);
      guard = guard + 1;
    end while (!ahb_hready && guard < 200);
    if (ahb_hready)
      $display("test mode: user table write in shift ended after %0d cycles", guard);
    else
      $display("test mode: user table write in shift still waiting after %0d cycles", guard);
    @(negedge bus_clk);
    ahb_release();
  endtask

  task automatic scan_test();
    logic [31:0] word0;
    logic [31:0] word1;
    int guard;

    // functional mode: a user table entry that the shift write must not reach
    word0 = 32'h0000_5A00 | 32'(SCAN_USER_WORD);
    word1 = 32'hC3C3_0000 | 32'(SCAN_USER_WORD);
    expect_write(SCAN_USER_WORD, word0, "user word before test mode");
    expect_write(SCAN_USER_WORD + 16'h4, word1, "user word before test mode");

    // stop clk and hclk, then select the shift clocks
    @(negedge clk);
    clocks_on = 1'b0;
    repeat (4) #(period_ns);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_check();
    tclk_progress = tclk_edges;

    // capture: both resets, taken directly in test mode
    @(negedge scan_clk_out);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8) @(negedge scan_clk_out);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    expect_write(ADDR_PROFILE, 32'h0000_0200, "CFG_PROFILE in test mode");
    wait_config_loaded("test mode");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in test mode");

    // one PILOT period with its LBT outcome
    scan_drive_lbt = 1'b1;
    scan_stream = 1'b1;
    guard = 0;
    while (scan_out_count < PILOT_LEN && guard < 20 * PILOT_LEN) begin
      @(posedge scan_clk_out);
      guard = guard + 1;
    end
    repeat (200) @(posedge scan_clk_out);
    if (!scan_lbt_taken)
      fail("test mode: the LBT outcome was never taken");
    if (scan_in_count != PILOT_LEN || scan_out_count != PILOT_LEN)
      fail($sformatf("test mode: %0d elements taken and %0d results of %0d", scan_in_count, scan_out_count,
                     PILOT_LEN));
    else
      $display("test mode: %0d results in %0d sclk4 periods", scan_out_count, guard);
    scan_stream = 1'b0;
    @(negedge scan_clk_out);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;

    // shift: the user table keeps its word, because every SRAM wrapper holds
    // chip enable low while the retimed scan enable is high
    scan_scrambled = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge scan_clk_out);
    shift_write(SCAN_USER_WORD, ~word0);
    repeat (16) @(negedge scan_clk_out);
    scan_en = 1'b0;
    repeat (4) @(negedge scan_clk_out);

    // back to functional mode, through both resets
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    test_mode = 1'b0;
    clocks_on = 1'b1;
    power_on();
    wait_config_loaded("after test mode");
    expect_read(SCAN_USER_WORD, word0, 32'hFFFF_FFFF, "user word written in scan shift");
    expect_read(SCAN_USER_WORD + 16'h4, word1, 32'hFFFF_FFFF, "user word next to the shift write");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // clk stops in test mode, so tclk keeps time there
  always @(posedge tclk) begin
    if (!finished && test_mode && tclk_edges - tclk_progress > 20000) begin
      $display("FAIL %0.1f ns: test mode watchdog, no progress for %0d tclk cycles (%0d elements taken, %0d results)",
               $realtime, tclk_edges - tclk_progress, scan_in_count, scan_out_count);
      fail_summary();
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge clk) begin
    if (!finished && (cycle - progress_cycle > 250000 || cycle > 4000000)) begin
      $display("FAIL %0.1f ns: watchdog at cycle %0d, no progress since cycle %0d (%0d elements taken, %0d results in segment %0d)",
               $realtime, cycle, progress_cycle, in_index, out_index, out_segment);
      fail_summary();
      $display("%0d cycles, %0d results, %0d mismatches, %0d AHB transfers, %0d failures", cycle, results, mismatches,
               ahb_transfers, errors + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    bit mbist_run;
    bit vector_run;
    int start_cycle;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    random_state = xorshift(32'(seed) ^ 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;

    mbist_run = (test_name == "mbist" || test_name == "mbist_fault");
    vector_run = !mbist_run && test_name != "testmode";
    if (!(test_name inside {"workload", "backpressure", "lbt", "core_reset", "fabric_reset", "ahb", "mbist",
                            "mbist_fault", "drain", "config", "errors", "testmode"})) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    mbist_mode = 1'b0;
    ready_random = (test_name == "backpressure");
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (vector_run && !(load_input(0) && load_output(0))) begin
      $display("BENCH FAIL");
      $finish;
    end

    // reset and the LBT outcome offered while it lasts
    fork
      begin
        while (reset_edges < 8)
          @(posedge clk);
        lbt_go = vector_run;
      end
    join_none
    power_on();
    register_reset_values();
    start_cycle = cycle;

    if (mbist_run) begin
      bist_prepare();
      bist_run(test_name == "mbist_fault");
      bist_after();
    end else if (test_name == "testmode")
      scan_test();
    else begin
      if (test_name == "ahb")
        register_map_checks();
      if (test_name == "ahb")
        traffic_on = 1'b1;
      run_stream();
      traffic_on = 1'b0;
      latency_summary();
      if (mismatches != 0)
        $display("mismatching bits over all results: %s", result_text(mismatch_bits));
      $display("stream done: %0d results checked in %0d segments, %0d mismatches, %0d cycles", results, segments,
               mismatches, cycle - start_cycle);
      final_checks(test_name == "ahb" ? 1 : 8);

      if (test_name == "errors")
        status_clear_checks();

      if (test_name == "backpressure") begin
        $display("egress stalls held the ingress with every credit in use for %0d cycles", credit_stops);
        if (credit_stops == 0)
          fail("the ingress never stopped with 32 elements up to the egress FIFO output");
      end

      if (test_name == "workload") begin
        if (segments == 1 && ready_always && period_count == 11 && period_kind[3] && !period_kind[10]) begin
          $display("FIGURE slot_cycles %0d", period_last[10] - period_first[3] + 1);
          $display("FIGURE latency_cycles %0d", latency_max);
        end else
          fail($sformatf("workload has %0d periods in %0d segments; no figures", period_count, segments));
      end

      if (test_name == "ahb") begin
        for (int e = 0; e < 4; e++)
          expect_write(ADDR_WIENER + 16'h01C0 + 16'(4 * e), 32'h0F0F_0000 + 32'(e), "word for the reset tests");
        for (int d = 0; d < 7; d++) begin
          core_reset_with_access(1'b1, d, ADDR_WIENER + 16'h01C4, ADDR_WIENER + 16'h01C0);
          core_reset_with_access(1'b0, d, ADDR_WIENER + 16'h01C8, ADDR_WIENER + 16'h01CC);
        end
      end

      if (test_name == "fabric_reset")
        for (int d = 0; d < 4; d++)
          fabric_reset_with_access(d[0], 2 * d);

      if (test_name == "drain" && judged_done != JUDGED)
        fail($sformatf("%0d of %0d slots were judged against the symbols sent", judged_done, JUDGED));
    end

    finished = 1'b1;
    repeat (20) @(posedge clk);
    fail_summary();
    $display("%0d cycles, %0d results, %0d mismatches, %0d AHB transfers, %0d failures", cycle, results, mismatches,
             ahb_transfers, errors);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
