// ===========================================================================
// khe_config_pkg.sv : queue and merge depths shared by both levels
// ===========================================================================

package khe_config_pkg;

  localparam int LANE_DEPTH  = 16;
  localparam int MERGE_DEPTH = 4;

endpackage
