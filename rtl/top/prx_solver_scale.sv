// ============================================================================
// prx_solver_scale.sv : arithmetic right shift and saturation
// ============================================================================
module prx_solver_scale (
    input  logic signed [50:0] value,
    input  logic        [2:0]  coarse,
    input  logic        [3:0]  fine,
    input  logic        [2:0]  width,
    output logic signed [29:0] result
);

  localparam logic [2:0] W14 = 3'd0;
  localparam logic [2:0] W16 = 3'd1;
  localparam logic [2:0] W20 = 3'd2;
  localparam logic [2:0] W26 = 3'd3;

  logic signed [50:0] by16;
  logic signed [50:0] by32;
  logic signed [50:0] coarse_shifted;
  logic signed [50:0] shifted;
  logic               negative;
  logic               fits14;
  logic               fits16;
  logic               fits20;
  logic               fits26;
  logic               fits30;
  logic               fits;
  logic signed [29:0] limit;

  // The coarse step is a one-hot select of 0, 16 or 32 bits, decoded in
  // S3, so shifts up to 47 need a single select level here.
  always_comb begin
    by16           = value >>> 16;
    by32           = value >>> 32;
    coarse_shifted = ({51{coarse[0]}} & value)
                     | ({51{coarse[1]}} & by16)
                     | ({51{coarse[2]}} & by32);
    shifted        = coarse_shifted >>> fine;
    negative       = shifted[50];
    fits14         = (shifted[50:13] == {38{negative}});
    fits16         = (shifted[50:15] == {36{negative}});
    fits20         = (shifted[50:19] == {32{negative}});
    fits26         = (shifted[50:25] == {26{negative}});
    fits30         = (shifted[50:29] == {22{negative}});

    case (width)
      W14: begin
        fits  = fits14;
        limit = negative ? -30'sd8192 : 30'sd8191;
      end
      W16: begin
        fits  = fits16;
        limit = negative ? -30'sd32768 : 30'sd32767;
      end
      W20: begin
        fits  = fits20;
        limit = negative ? -30'sd524288 : 30'sd524287;
      end
      W26: begin
        fits  = fits26;
        limit = negative ? -30'sd33554432 : 30'sd33554431;
      end
      default: begin
        fits  = fits30;
        limit = negative ? -30'sd536870912 : 30'sd536870911;
      end
    endcase

    result = fits ? shifted[29:0] : limit;
  end

endmodule
