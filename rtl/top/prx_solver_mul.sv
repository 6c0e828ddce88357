// ============================================================================
// prx_solver_mul.sv : radix-4 Booth multiplier, carry-save output
// ============================================================================
module prx_solver_mul #(
    parameter int XW = 30,
    parameter int PW = 51
) (
    input  logic signed [XW-1:0] x,
    input  logic signed [19:0]   y,
    output logic        [PW-1:0] sum,
    output logic        [PW-1:0] carry
);

  // The reduction tree below is laid out for the ten Booth rows of y
  localparam int ROWS = 10;

  // Each row is kept as {~sign, low bits}, so the sign extension of all rows
  // collapses into one constant: minus the sum of 2^(XW+2k).
  function automatic logic [PW-1:0] sign_constant();
    logic [PW-1:0] total;
    total = '0;
    for (int k = 0; k < ROWS; k++) begin
      total = total - (PW'(1) << (XW + 2 * k));
    end
    return total;
  endfunction

  localparam logic [PW-1:0] SIGN_CONST = sign_constant();

  logic [PW-1:0] rows [ROWS+1];

  // Booth digits and partial products
  always_comb begin
    logic [PW-1:0] negs;
    negs = '0;
    for (int k = 0; k < ROWS; k++) begin
      logic       b_high;
      logic       b_mid;
      logic       b_low;
      logic       one;
      logic       two;
      logic [XW:0] magnitude;
      logic [XW:0] row;
      b_high = y[2*k+1];
      b_mid  = y[2*k];
      b_low  = (k == 0) ? 1'b0 : y[2*k-1];
      one    = b_mid ^ b_low;
      two    = (b_high & ~b_mid & ~b_low) | (~b_high & b_mid & b_low);
      if (one) begin
        magnitude = {x[XW-1], x};
      end else if (two) begin
        magnitude = {x, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = b_high ? ~magnitude : magnitude;
      rows[k] = PW'({~row[XW], row[XW-1:0]}) << (2 * k);
      negs[2*k] = b_high;
    end
    rows[ROWS] = SIGN_CONST | negs;
  end

  // Carry-save reduction
  function automatic logic [2*PW-1:0] csa(input logic [PW-1:0] a, input logic [PW-1:0] b,
                                          input logic [PW-1:0] c);
    logic [PW-1:0] s;
    logic [PW-1:0] m;
    s = a ^ b ^ c;
    m = (a & b) | (a & c) | (b & c);
    return {s, m << 1};
  endfunction

  logic [PW-1:0] l1 [6];
  logic [PW-1:0] l2 [4];
  logic [PW-1:0] l3 [4];
  logic [PW-1:0] l4 [2];

  always_comb begin
    {l1[0], l1[1]} = csa(rows[0], rows[1], rows[2]);
    {l1[2], l1[3]} = csa(rows[3], rows[4], rows[5]);
    {l1[4], l1[5]} = csa(rows[6], rows[7], rows[8]);

    {l2[0], l2[1]} = csa(l1[0], l1[1], l1[2]);
    {l2[2], l2[3]} = csa(l1[3], l1[4], l1[5]);

    {l3[0], l3[1]} = csa(l2[0], l2[1], l2[2]);
    {l3[2], l3[3]} = csa(l2[3], rows[9], rows[10]);

    {l4[0], l4[1]} = csa(l3[0], l3[1], l3[2]);

    {sum, carry} = csa(l4[0], l4[1], l3[3]);
  end

endmodule
