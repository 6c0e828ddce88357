// ============================================================================
// prx_solver_scale.sv : arithmetic right shift and saturation
// ============================================================================
module prx_solver_scale (
    input  logic signed [45:0] value,
    input  logic        [4:0]  shift,
    input  logic        [2:0]  width,
    output logic signed [25:0] result
);

  localparam logic [2:0] W14 = 3'd0;
  localparam logic [2:0] W16 = 3'd1;
  localparam logic [2:0] W20 = 3'd2;
  localparam logic [2:0] W24 = 3'd3;

  logic signed [45:0] shifted;
  logic               negative;
  logic               fits14;
  logic               fits16;
  logic               fits20;
  logic               fits24;
  logic               fits26;
  logic               fits;
  logic signed [25:0] limit;

  always_comb begin
    shifted  = value >>> shift;
    negative = shifted[45];
    fits14   = (shifted[45:13] == {33{negative}});
    fits16   = (shifted[45:15] == {31{negative}});
    fits20   = (shifted[45:19] == {27{negative}});
    fits24   = (shifted[45:23] == {23{negative}});
    fits26   = (shifted[45:25] == {21{negative}});

    case (width)
      W14: begin
        fits  = fits14;
        limit = negative ? -26'sd8192 : 26'sd8191;
      end
      W16: begin
        fits  = fits16;
        limit = negative ? -26'sd32768 : 26'sd32767;
      end
      W20: begin
        fits  = fits20;
        limit = negative ? -26'sd524288 : 26'sd524287;
      end
      W24: begin
        fits  = fits24;
        limit = negative ? -26'sd8388608 : 26'sd8388607;
      end
      default: begin
        fits  = fits26;
        limit = negative ? -26'sd33554432 : 26'sd33554431;
      end
    endcase

    result = fits ? shifted[25:0] : limit;
  end

endmodule
