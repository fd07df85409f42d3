// ----------------------------------------------------------------------------
// skt_pkg.sv : shared sizes and field layouts
// ----------------------------------------------------------------------------
package skt_pkg;

  // Sizing
  parameter int FFT_PATHS     = 2;
  parameter int LANES         = 8;
  parameter int BINS          = 256;

  // Samples and transform
  parameter int SAMPLE_W      = 16;
  parameter int COEF_W        = 16;
  parameter int TWIDDLE_W     = 16;
  parameter int TWIDDLE_FRAC  = 14;
  parameter int FFT_OUT_W     = 25;

  // Power and sums
  parameter int POWER_FULL_W  = 48;
  parameter int POWER_W       = 24;
  parameter int SQUARE_W      = 48;
  parameter int S1_W          = 35;
  parameter int S2_W          = 59;
  parameter int COUNT_W       = 11;
  parameter int PEAK_W        = 18;
  parameter int PEAK_DROP     = POWER_W - PEAK_W;

  // Readout link
  parameter int RD_W          = 132;
  parameter int RD_PEAK_LSB   = 0;
  parameter int RD_S2_LSB     = 18;
  parameter int RD_S1_LSB     = 77;
  parameter int RD_M_LSB      = 112;
  parameter int RD_BIN_LSB    = 123;
  parameter int RD_FLUSH_BIT  = 131;

  // Readout queue, entries besides the output register
  parameter int READOUT_DEPTH   = 14;
  parameter int READOUT_SPACE_W = $clog2(READOUT_DEPTH + 2);

  // Configuration
  parameter int INT_LEN_W     = 10;
  parameter int SHIFT_W       = 5;
  parameter int THRESH_W      = 16;

  // Floor memory entry
  parameter int FLOOR_W       = 26;
  parameter int DUTY_W        = 12;
  parameter int FLOOR_ENTRY_W = 1 + FLOOR_W + DUTY_W;
  parameter int LIMIT_W       = 16;
  parameter logic [LIMIT_W-1:0] NO_LIMIT = '1;

  // Ingest
  parameter int FIFO_DEPTH    = 32;
  parameter int FIFO_START    = 16;
  parameter int DROP_COUNT_W  = 8;
  parameter int LOST_COUNT_W  = 2;

  // Scan
  parameter int LANE_CHAINS   = 4;
  parameter int TOP_CHAINS    = 4;
  parameter int SCAN_CHAINS   = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
