// ============================================================================
// prx_ls.sv : LS channel estimate of a pilot element
// ============================================================================
module prx_ls (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pilot_valid,
    input  logic [127:0] pilot_data,
    input  logic         pilot_symbol,
    input  logic [8:0]   pilot_index,
    input  logic [1:0]   pilot_sign,

    output logic         ls_we,
    output logic [9:0]   ls_addr,
    output logic [127:0] ls_data
);

  // I: sat(floor2(sI yI + sQ yQ), 16), Q: sat(floor2(sI yQ - sQ yI), 16)
  // Only +65536 (both terms -(-32768)) leaves the 16-bit range
  function automatic logic [15:0] half_sat(input logic [16:0] half);
    if (half[16:15] == 2'b01)
      return 16'h7fff;
    return half[15:0];
  endfunction

  // a (+/-) b in one carry-save level and one adder. The inverted terms and
  // their +1s enter the carry-save level.
  function automatic logic [17:0] signed_sum(input logic [15:0] a, input logic negate_a,
                                             input logic [15:0] b, input logic negate_b);
    logic [17:0] term_a;
    logic [17:0] term_b;
    logic [17:0] ones;
    logic [17:0] partial;
    logic [17:0] carries;
    term_a  = {{2{a[15]}}, a} ^ {18{negate_a}};
    term_b  = {{2{b[15]}}, b} ^ {18{negate_b}};
    ones    = 18'(negate_a) + 18'(negate_b);
    partial = term_a ^ term_b ^ ones;
    carries = ((term_a & term_b) | (term_a & ones) | (term_b & ones)) << 1;
    return partial + carries;
  endfunction

  logic [127:0] estimate;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [15:0] y_i;
    logic [15:0] y_q;

    // floor2 drops bit 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] total_i;
    logic [17:0] total_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign y_i = pilot_data[32*a +: 16];
    assign y_q = pilot_data[32*a+16 +: 16];

    assign total_i = signed_sum(y_i, pilot_sign[0], y_q, pilot_sign[1]);
    assign total_q = signed_sum(y_q, pilot_sign[0], y_i, ~pilot_sign[1]);

    assign estimate[32*a +: 16]    = half_sat(total_i[17:1]);
    assign estimate[32*a+16 +: 16] = half_sat(total_q[17:1]);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      ls_we <= 1'b0;
    else
      ls_we <= pilot_valid;

  // Grid address 306 d + j
  always_ff @(posedge clk)
    if (pilot_valid) begin
      ls_addr <= pilot_symbol ? 10'd306 + 10'(pilot_index) : 10'(pilot_index);
      ls_data <= estimate;
    end

endmodule
