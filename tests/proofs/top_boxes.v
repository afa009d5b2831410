// Partition and ring node as boxes

(* blackbox *)
module coil_group (
  input          clk,
  input          rst_n,
  input          window_load,
  input  [319:0] window_data,
  input          step_valid,
  input          step_first,
  input          step_last,
  input  [2:0]   step_bank,
  input  [7:0]   step_addr,
  input          weight_write,
  input  [2:0]   weight_bank,
  input  [7:0]   weight_addr,
  input  [31:0]  weight_data,
  output         result_valid,
  output [15:0]  result_data,
  input          scan_en,
  input  [11:0]  scan_in,
  output [11:0]  scan_out
);
endmodule

(* blackbox *)
module ring_node (
  input         ring_clk,
  input         ring_reset,
  input         ring_port_reset,
  input         scan_en,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,
  input         clk,
  input         reset,
  input         weights_valid,
  input         lanes_waiting,
  input         set_block_error,
  input         set_rowset_dropped
);
endmodule
