// Sizes shared by the lane partition and the top.
package willow_pkg;

  localparam int OFFSET_LANES = 4;      // offsets scored at once per lane
  localparam int LANES        = 8;      // subcarriers, one lane each
  localparam int SCORE_W      = 22;     // correlator accumulator
  localparam int HYP_W        = 3;      // {swap, rotation[1:0]}
  localparam int HIST_W       = 12;     // one history entry
  localparam int TAP_W        = 96;     // four symbols of four 6-bit dimensions
  localparam int CHAINS       = 8;      // scan chains per level

endpackage
