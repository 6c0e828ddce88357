// ============================================================================
// fakeram7_64x256.v : behavioural model of the fakeram7_64x256 macro
// ============================================================================
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

  reg [255:0] mem [0:63];
  reg         stuck;

  // Bit 0 of word 5 stuck at 1 under +sram_stuck, to show that BIST finds a fault
  initial stuck = $test$plusargs("sram_stuck");

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= (stuck && addr_in == 6'd5) ? (wd_in | 256'd1) : wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
