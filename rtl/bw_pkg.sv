// ============================================================================
// bw_pkg.sv
// Shared constants of Basswood-FHD
// ============================================================================

package bw_pkg;

  // IFFT engine size
  localparam int BUTTERFLIES      = 2;
  localparam int FFT_POINTS       = 4096;
  localparam int FFT_PASSES       = 12;
  localparam int WORDS            = 1024;
  localparam int BANKS            = 4;
  localparam int BUFFERS          = 3;

  // Carrier
  localparam int PRBS             = 273;
  localparam int BIN_OFFSET       = 1638;

  // Symbol tags
  localparam int TAG_BITS         = 17;
  localparam int TAG_MODULUS      = 71680;
  localparam int TAG_HALF         = 35840;

  // Symbol timing in core_clk cycles
  localparam int PERIOD_SHORT     = 40137;
  localparam int PERIOD_LONG      = 40723;
  localparam int CUT_LEAD         = 13000;
  localparam int STROBE_WINDOW    = 64;
  localparam int FILL_DRAIN       = 16;

  // Lane timing in smp_clk cycles
  localparam int SYMBOL_SHORT     = 4384;
  localparam int SYMBOL_LONG      = 4448;
  localparam int CP_SHORT         = 288;
  localparam int CP_LONG          = 352;
  localparam int DFE_DELAY        = 8;
  localparam int SAMPLE_FIFO_DEPTH = 16;

  // Block scaling thresholds
  localparam int PEAK_SHIFT0      = 11585;
  localparam int PEAK_SHIFT1      = 23170;
  localparam int TWIDDLE_DIAGONAL = 23170;

  // Scan chains: four on core_clk and one on smp_clk in each partition, so
  // that no chain holds more than 2,500 flops
  localparam int CHANNEL_CHAINS   = 5;
  // The top has two core_clk chains, one on fh_clk and cfg_clk each, and
  // one for each lane's reset pipeline on smp_clk<n>
  localparam int TOP_CHAINS       = 8;
  localparam int SCAN_CHAINS      = TOP_CHAINS + 4 * CHANNEL_CHAINS;

endpackage
