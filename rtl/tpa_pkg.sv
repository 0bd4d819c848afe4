// Parana-TPA sizes

package tpa_pkg;

  // equalizer taps, set from the first synthesis (12 to 18)
  localparam int TAPS = 12;

  localparam int NUNK = TAPS + 3;
  localparam int DELAY = TAPS / 2;

  localparam int NPAIRS = 8192;
  localparam int NWORDS = 1024;

  // matrix and factor store map of solve 1
  localparam int TRI_WORDS = NUNK * (NUNK + 1) / 2;
  localparam int VEC_BASE = TRI_WORDS;
  localparam int MAP_WORDS = TRI_WORDS + NUNK;

  // coefficient port index bases
  localparam logic [7:0] IDX_TARGET = 8'h20;
  localparam logic [7:0] IDX_PREDICTOR = 8'h40;

endpackage
