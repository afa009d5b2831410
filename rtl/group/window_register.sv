// Window shift register

module window_register
  import kspace_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // load from the broadcast, or move one position toward lane 0
  input  logic                   window_load,
  input  logic [32*WINDOW-1:0]   window_data,
  input  logic                   window_shift,

  output logic [LANES-1:0][31:0] lane_sample
);

  logic window_clk;

  clock_gate u_window_gate (
    .clk      (clk),
    .enable   (window_load | window_shift),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  // load or shift each position, the last one takes zero on a shift
  logic [WINDOW-1:0][31:0] position;

  for (genvar index = 0; index < WINDOW; index++) begin : g_position
    logic [31:0] next_sample;

    if (index == WINDOW - 1) begin : g_last
      assign next_sample = '0;
    end else begin : g_inner
      assign next_sample = position[index+1];
    end

    always_ff @(posedge window_clk) begin
      position[index] <= window_load ? window_data[32*index+:32] : next_sample;
    end
  end

  // lane j reads position j
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_sample[lane] = position[lane];
  end

endmodule
