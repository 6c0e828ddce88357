// ============================================================================
// prx_dot.sv : Booth sum of products in carry-save form
// ============================================================================
module prx_dot #(
    parameter int N     = 2,
    parameter int XW    = 16,
    parameter int YW    = 12,
    parameter int OW    = 32,
    parameter int A     = 1,
    parameter bit CODED = 1'b0,
    parameter int YIN   = CODED ? 3 * (YW / 2) : YW
) (
    input  logic [N*XW-1:0]  x,
    input  logic [N*YIN-1:0] y,
    input  logic [N-1:0]    sub,
    input  logic [A*OW-1:0] addend,
    output logic [OW-1:0]   sum,
    output logic [OW-1:0]   carry
);

  // Radix-4 digits of each multiplier, rows of the tree
  localparam int D = YW / 2;
  localparam int R = N * D + N + 1 + A;

  // Every row is kept unsigned by flipping its sign bit; the constant row
  // takes back the 2^(XW+1) that each flip adds.
  function automatic logic [OW-1:0] sign_fix();
    logic [OW-1:0] value;
    value = '0;
    for (int p = 0; p < N; p++)
      for (int i = 0; i < D; i++)
        value = value - (OW'(1) << (XW + 1 + 2 * i));
    return value;
  endfunction

  localparam logic [OW-1:0] FIX = sign_fix();

  logic [OW-1:0] row [3*R-4] /* verilator split_var */;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < N; p++) begin : g_prod
    logic [XW+1:0] wide;
    logic [D-1:0]  negs;

    assign wide = {{2{x[p*XW+XW-1]}}, x[p*XW +: XW]};

    for (genvar i = 0; i < D; i++) begin : g_digit
      logic          high;
      logic          one;
      logic          two;
      logic [XW+1:0] mag;
      logic [XW+1:0] flip;
      logic [OW-1:0] body;

      // A coded multiplier gives each digit as {high, two, one}
      if (CODED) begin : g_coded
        assign high = y[p*YIN + 3*i + 2];
        assign two  = y[p*YIN + 3*i + 1];
        assign one  = y[p*YIN + 3*i];
      end else begin : g_plain
        logic mid;
        logic low;

        assign high = y[p*YIN + 2*i + 1];
        assign mid  = y[p*YIN + 2*i];
        if (i == 0) begin : g_first
          assign low = 1'b0;
        end else begin : g_next
          assign low = y[p*YIN + 2*i - 1];
        end
        assign one = mid ^ low;
        assign two = (high & ~mid & ~low) | (~high & mid & low);
      end

      assign negs[i] = high ^ sub[p];
      assign mag     = ({(XW+2){one}} & wide) | ({(XW+2){two}} & {wide[XW:0], 1'b0});
      assign flip    = mag ^ {(XW+2){negs[i]}};
      assign body    = OW'({~flip[XW+1], flip[XW:0]}) << (2 * i);

      // Rows of one digit weight are adjacent, so the first tree levels are
      // full adders. The +1 of each negated digit sits in the empty low bits
      // of the next row.
      if (i == 0) begin : g_row_first
        assign row[p] = body;
      end else begin : g_row_next
        assign row[i*N + p] = body | (OW'(negs[i-1]) << (2 * i - 2));
      end
    end

    assign row[N*D + p] = OW'(negs[D-1]) << (2 * D - 2);
  end

  assign row[N*D + N] = FIX;

  for (genvar a = 0; a < A; a++) begin : g_addend
    assign row[N*D + N + 1 + a] = addend[a*OW +: OW];
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < R - 2; k++) begin : g_csa
    assign row[R + 2*k]     = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
    assign row[R + 2*k + 1] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2])
                              | (row[3*k+1] & row[3*k+2])) << 1;
  end

  assign sum   = row[3*R-6];
  assign carry = row[3*R-5];

endmodule
