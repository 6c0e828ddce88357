// ============================================================================
// prx_pkg.sv : constants shared by the top and the partitions
// ============================================================================
package prx_pkg;

  // Interpolator
  localparam int TAPS        = 3;
  localparam int COEF_BITS   = 24;

  // Slot geometry
  localparam int PRBS        = 51;
  localparam int PILOTS      = 306;
  localparam int SUBCARRIERS = 612;
  localparam int SYMBOLS     = 14;
  localparam int PILOT_LEN   = 2448;
  localparam int DATA_LEN    = 31824;

  // Partition tag
  localparam int TAG_BITS    = 24;
  localparam int OUT_BITS    = 44;

endpackage
