// Engine scan shift test

`timescale 1ns / 1ps

module kspace_engine_scan_tb;

  localparam int CHAINS = 56;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10ns;

  // Both clocks run at the shift period from their ports, in phase, as one tester clock
  // drives them.
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [55:0]   scan_in;
  logic [55:0]   scan_out;
  logic          s_axis_tready;
  logic [255:0]  m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic [0:0]    m_axis_tuser;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  // functional inputs held still, out of reset
  kspace_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  scan_shifter #(
    .CHAINS    (CHAINS),
    .MAX_LENGTH(MAX_LENGTH)
  ) u_shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
