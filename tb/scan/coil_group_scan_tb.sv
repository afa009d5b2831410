// Partition scan shift test

`timescale 1ns / 1ps

module coil_group_scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10ns;

  logic          clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [11:0]   scan_in;
  logic [11:0]   scan_out;
  logic          result_valid;
  logic [15:0]   result_data;

  // functional inputs held still, out of reset
  coil_group dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .window_load (1'b0),
    .window_data ('0),
    .step_valid  (1'b0),
    .step_first  (1'b0),
    .step_last   (1'b0),
    .step_bank   (3'd0),
    .step_addr   (8'd0),
    .weight_write(1'b0),
    .weight_bank (3'd0),
    .weight_addr (8'd0),
    .weight_data (32'd0),
    .result_valid(result_valid),
    .result_data (result_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  scan_shifter #(
    .CHAINS    (CHAINS),
    .MAX_LENGTH(MAX_LENGTH)
  ) u_shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
