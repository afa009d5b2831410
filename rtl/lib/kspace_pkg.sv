// Engine sizes

package kspace_pkg;

  // lanes per partition
  localparam int LANES = 6;

  // window length, groups per row
  localparam int WINDOW = LANES + 4;
  localparam int GROUPS = (256 + LANES - 1) / LANES;

  // slots per target coil and per group
  localparam int COIL_SLOTS = 2 * 32 * 5;
  localparam int GROUP_SLOTS = 4 * COIL_SLOTS;

  // block kinds
  localparam logic [3:0] KIND_WEIGHTS = 4'd1;
  localparam logic [3:0] KIND_ROWSET = 4'd2;
  localparam logic [3:0] KIND_ACQUIRED = 4'd3;
  localparam logic [3:0] KIND_FILLED = 4'd4;

  // payload beats
  localparam int WEIGHT_BEATS = 640;
  localparam int ROWSET_BEATS = 2048;

endpackage
