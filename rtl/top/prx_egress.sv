// ============================================================================
// prx_egress.sv : result merge, egress FIFO and stream master
// ============================================================================
module prx_egress
  import prx_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    // Tags in ingress order
    input  logic                  tag_valid,
    input  logic [19:0]           tag_data,

    // Partition results
    input  logic [3:0]            out_valid,
    input  logic [4*OUT_BITS-1:0] out_data,

    // Credit return to the ingress
    output logic                  pop,

    // Egress stream
    output logic [63:0]           m_axis_tdata,
    output logic                  m_axis_tuser,
    output logic                  m_axis_tlast,
    output logic                  m_axis_tvalid,
    input  logic                  m_axis_tready
);

  // Tag fields: band [1:0], sector [3:2], user [11:4], symbol [15:12],
  // ref [16], erased [17], first [18], last [19]

  // An entry is allocated with its tag when the element goes to the
  // partitions, and completed when the result comes back a fixed time later

  logic [4:0]          tag_write_q;
  logic [4:0]          result_write_q;
  logic [31:0]         read_select_q;
  logic [5:0]          waiting_q;
  logic [5:0]          complete_q;
  logic [19:0]         tag_mem [32];
  logic [OUT_BITS-1:0] result_mem [32];
  logic                result_valid;
  logic [OUT_BITS-1:0] result;
  logic                merge_valid_q;
  logic [OUT_BITS-1:0] merge_result_q;
  logic                load;
  logic                out_enable;
  (* keep *)
  logic [19:0]         head_tag;
  (* keep *)
  logic [OUT_BITS-1:0] head_result;
  (* keep *)
  logic [5:0]          complete_hold;
  (* keep *)
  logic [5:0]          complete_take;
  logic                out_valid_q;
  logic [63:0]         out_data_q;
  (* keep *)
  logic [63:0]         out_next;
  logic                out_user_q;
  logic                out_last_q;
  logic                pop_q;

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Results come back in issue order; one with no entry waiting for it
  // (after a core reset) is dropped
  assign result_valid = |out_valid & (waiting_q != 6'd0);

  always_comb begin
    result = '0;
    for (int p = 0; p < 4; p++)
      result = result | (out_data[p*OUT_BITS +: OUT_BITS] & {OUT_BITS{out_valid[p]}});
  end

  always_ff @(posedge clk)
    if (!rst_n)
      merge_valid_q <= 1'b0;
    else
      merge_valid_q <= result_valid;

  always_ff @(posedge clk)
    merge_result_q <= result;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  // The ingress credit keeps the FIFO from overflowing. Each half entry has
  // its own clock gate, which saves an enable multiplexer on every bit.
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        tag_clk;
    logic        result_clk;
    logic [19:0] tag_q;
    logic [OUT_BITS-1:0] result_q;

    prx_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_valid && tag_write_q == 5'(e)),
        .test_enable (test_enable),
        .gclk        (tag_clk)
    );

    prx_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (merge_valid_q && result_write_q == 5'(e)),
        .test_enable (test_enable),
        .gclk        (result_clk)
    );

    always_ff @(posedge tag_clk)
      tag_q <= tag_data;

    always_ff @(posedge result_clk)
      result_q <= merge_result_q;

    assign tag_mem[e]    = tag_q;
    assign result_mem[e] = result_q;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      tag_write_q    <= 5'd0;
      result_write_q <= 5'd0;
      read_select_q  <= 32'd1;
      waiting_q      <= 6'd0;
      complete_q     <= 6'd0;
    end else begin
      tag_write_q    <= tag_write_q + {4'd0, tag_valid};
      result_write_q <= result_write_q + {4'd0, merge_valid_q};
      read_select_q  <= load ? {read_select_q[30:0], read_select_q[31]} : read_select_q;
      waiting_q      <= waiting_q + {5'd0, tag_valid} - {5'd0, result_valid};
      complete_q     <= load ? complete_take : complete_hold;
    end

  // The count with and without a word taken, so that load, which follows
  // m_axis_tready, only selects between them
  assign complete_hold = complete_q + {5'd0, merge_valid_q};
  assign complete_take = complete_hold - 6'd1;

  // ==========================================================================
  // Output register
  // ==========================================================================

  // One-hot read select, an AND-OR tree rather than a binary multiplexer.
  // Its outputs are kept nets, so that synthesis does not merge the enables
  // that follow m_axis_tready into the tree's leaves.
  always_comb begin
    head_tag    = '0;
    head_result = '0;
    for (int e = 0; e < 32; e++) begin
      head_tag    = head_tag | (tag_mem[e] & {20{read_select_q[e]}});
      head_result = head_result | (result_mem[e] & {OUT_BITS{read_select_q[e]}});
    end
  end
  assign load        = (complete_q != 6'd0) & (~out_valid_q | m_axis_tready);

  always_ff @(posedge clk)
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (load)
      out_valid_q <= 1'b1;
    else if (m_axis_tready)
      out_valid_q <= 1'b0;

  // The output register takes its enable on the data pins, not through a
  // clock gate. The gate's clock pin came about 200 ps ahead of the
  // registers, and m_axis_tready, shared with load's logic in the spine,
  // missed its enable by 132.7 ps after the tree (R33).
  assign out_enable = ~out_valid_q | m_axis_tready;

  // Reference and erased results leave with I, Q and SINR zero. The next
  // word is a kept net and its zeroing a mask, so that synthesis keeps the
  // enable multiplexer at the register: m_axis_tready arrives 380 ps into
  // the cycle at the east edge, and folded into the read tree as a
  // synchronous reset and an enable term it started a chain of six gates.
  assign out_next = {head_tag[17:16], 2'd0, head_tag[15:0],
                     head_result & {OUT_BITS{~(head_tag[17] | head_tag[16])}}};

  always_ff @(posedge clk)
    if (out_enable)
      out_data_q <= out_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_user_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (load) begin
      out_user_q <= head_tag[18];
      out_last_q <= head_tag[19];
    end

  always_ff @(posedge clk)
    if (!rst_n)
      pop_q <= 1'b0;
    else
      pop_q <= load;

  assign pop           = pop_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tuser  = out_user_q;
  assign m_axis_tlast  = out_last_q;

  // Gated with the core reset, because after a scan test the valid register
  // holds shifted data until the first clk edge of the reset
  assign m_axis_tvalid = out_valid_q & rst_n;

endmodule
