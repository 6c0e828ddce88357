// ============================================================================
// prx_sram_256x128.sv : fakeram_256x128 with BIST multiplexer and shift hold
// ============================================================================
module prx_sram_256x128 (
    input  logic         clk,
    input  logic         shift,
    input  logic         bist_sel,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [127:0] bist_wdata
);

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [127:0] port_wdata;

  // Port select
  assign port_ce    = (bist_sel ? bist_ce : ce) & ~shift;
  assign port_we    = bist_sel ? bist_we : we;
  assign port_addr  = bist_sel ? bist_addr : addr;
  assign port_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (port_ce),
      .we_in   (port_we),
      .addr_in (port_addr),
      .wd_in   (port_wdata),
      .rd_out  (rdata)
  );

endmodule
