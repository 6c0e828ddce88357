// ============================================================================
// prx_user_fetch.sv : user table prefetch, one PRB ahead
// ============================================================================
module prx_user_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  current_key,
    input  logic [4:0]  ahead_key,
    output logic        current_hit,
    output logic [31:0] current_user,
    output logic        user_ce,
    output logic [6:0]  user_addr,
    input  logic [7:0]  user_rdata
);

  // A key is {sector, interlace}; a set holds the users of bands 0 to 3

  logic        now_valid_q;
  logic [4:0]  now_key_q;
  logic [31:0] now_user_q;
  logic [4:0]  next_key_q;
  logic [3:0]  next_filled_q;
  logic [31:0] next_user_q;
  logic [2:0]  fetch_band_q;
  logic        read_valid_q;
  logic [1:0]  read_band_q;
  logic [3:0]  band_select;
  logic        now_match;
  logic        next_match;
  logic        next_complete;
  logic [4:0]  target_key;
  logic        restart;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  assign now_match     = now_valid_q & (now_key_q == current_key);
  assign next_complete = &next_filled_q;
  assign next_match    = next_complete & (next_key_q == current_key);
  assign current_hit   = now_match | next_match;
  assign current_user  = now_match ? now_user_q : next_user_q;

  always_ff @(posedge clk)
    if (!rst_n)
      now_valid_q <= 1'b0;
    else if (!now_match && next_match)
      now_valid_q <= 1'b1;

  always_ff @(posedge clk)
    if (!now_match && next_match) begin
      now_key_q  <= next_key_q;
      now_user_q <= next_user_q;
    end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Fetch the current key until it is held, then the key of the next PRB
  assign target_key = now_match ? ahead_key : current_key;
  assign restart    = target_key != next_key_q;

  // The datapath has priority on the table, so a read is issued every cycle
  // until the set is complete
  assign user_ce   = ~fetch_band_q[2];
  assign user_addr = {next_key_q[4:3], fetch_band_q[1:0], next_key_q[2:0]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      next_key_q    <= 5'd0;
      next_filled_q <= 4'd0;
      fetch_band_q  <= 3'd0;
      read_valid_q  <= 1'b0;
    end else if (restart) begin
      next_key_q    <= target_key;
      next_filled_q <= 4'd0;
      fetch_band_q  <= 3'd0;
      read_valid_q  <= 1'b0;
    end else begin
      fetch_band_q <= fetch_band_q + {2'd0, user_ce};
      read_valid_q <= user_ce;
      if (read_valid_q)
        next_filled_q <= next_filled_q | band_select;
    end

  always_ff @(posedge clk)
    read_band_q <= fetch_band_q[1:0];

  assign band_select = 4'b0001 << read_band_q;

  for (genvar band = 0; band < 4; band++) begin : g_user
    always_ff @(posedge clk)
      if (read_valid_q && band_select[band])
        next_user_q[8*band +: 8] <= user_rdata;
  end

endmodule
