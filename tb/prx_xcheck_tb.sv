// ============================================================================
// prx_xcheck_tb.sv : unknown-value check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module prx_xcheck_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hclk = 1'b0;
  reg          tclk = 1'b0;
  reg  [127:0] s_axis_tdata = 128'h0;
  reg  [5:0]   s_axis_tuser = 6'h0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b1;
  reg  [255:0] thru_in = 256'h0;
  wire [255:0] thru_out;
  reg          lbt_valid = 1'b0;
  wire         lbt_ready;
  reg  [1:0]   lbt_sector = 2'h0;
  reg  [3:0]   lbt_fail = 4'h0;
  reg          ahb_hresetn = 1'b0;
  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'h0;
  reg  [1:0]   ahb_htrans = 2'h0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'h0;
  wire [15:0]  scan_out;
  wire         scan_clk_out;
  reg          test_mode = 1'b0;
  reg          mbist_mode = 1'b0;

  assign ahb_hready = ahb_hreadyout;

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
  // Clocks
  // ==========================================================================
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;
  always #1.0 tclk = ~tclk;

  // ==========================================================================
  // Checks
  // ==========================================================================
  reg [8*24-1:0] unknown_input;
  integer        core_checks = 0;
  integer        fabric_checks = 0;
  integer        unknowns = 0;
  reg            core_armed = 1'b0;
  reg            fabric_armed = 1'b0;

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown at %0.3f ns: %0s = %0b", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (core_armed) begin
      core_checks = core_checks + 1;
      if (^s_axis_tready === 1'bx)
        report_unknown("s_axis_tready", s_axis_tready);
      if (^m_axis_tvalid === 1'bx)
        report_unknown("m_axis_tvalid", m_axis_tvalid);
      if (^m_axis_tuser === 1'bx)
        report_unknown("m_axis_tuser", m_axis_tuser);
      if (^m_axis_tlast === 1'bx)
        report_unknown("m_axis_tlast", m_axis_tlast);
      if (^lbt_ready === 1'bx)
        report_unknown("lbt_ready", lbt_ready);
      if (^scan_out === 1'bx)
        report_unknown("scan_out", scan_out);
      if (^scan_clk_out === 1'bx)
        report_unknown("scan_clk_out", scan_clk_out);
    end
  end

  always @(posedge hclk) begin
    if (fabric_armed) begin
      fabric_checks = fabric_checks + 1;
      if (^ahb_hreadyout === 1'bx)
        report_unknown("ahb_hreadyout", ahb_hreadyout);
      if (^ahb_hresp === 1'bx)
        report_unknown("ahb_hresp", ahb_hresp);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +xinput=NAME leaves that input unknown after reset, to show the check failing.
  initial begin
    unknown_input = "";
    if (!$value$plusargs("xinput=%s", unknown_input))
      unknown_input = "";

    repeat (10) @(negedge hclk);
    ahb_hresetn = 1'b1;
    fabric_armed = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    core_armed = 1'b1;

    @(negedge clk);
    if (unknown_input == "rst_n")
      rst_n = 1'bx;
    else if (unknown_input == "test_mode")
      test_mode = 1'bx;
    else if (unknown_input == "mbist_mode")
      mbist_mode = 1'bx;
    else if (unknown_input == "s_axis_tvalid")
      s_axis_tvalid = 1'bx;
    else if (unknown_input == "m_axis_tready")
      m_axis_tready = 1'bx;
    else if (unknown_input == "lbt_valid")
      lbt_valid = 1'bx;
    else if (unknown_input == "ahb_hsel")
      ahb_hsel = 1'bx;
    else if (unknown_input == "ahb_htrans")
      ahb_htrans = 2'bxx;
    else if (unknown_input == "scan_en")
      scan_en = 1'bx;
    else if (unknown_input != "") begin
      $display("XCHECK FAIL: +xinput=%0s names no input this bench can leave unknown", unknown_input);
      $finish;
    end
    if (unknown_input != "")
      $display("input %0s left unknown from %0.3f ns", unknown_input, $realtime);

    repeat (400) @(negedge clk);
    if (unknowns == 0 && core_checks > 300 && fabric_checks > 100)
      $display("XCHECK PASS: control outputs known over %0d clk and %0d hclk edges after reset", core_checks,
               fabric_checks);
    else
      $display("XCHECK FAIL: %0d unknown control output samples over %0d clk and %0d hclk edges after reset",
               unknowns, core_checks, fabric_checks);
    $finish;
  end

endmodule
