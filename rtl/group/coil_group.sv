// Coil group partition

module coil_group
  import kspace_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // window broadcast
  input  logic                window_load,
  input  logic [32*WINDOW-1:0] window_data,

  // slot control
  input  logic                step_valid,
  input  logic                step_first,
  input  logic                step_last,
  input  logic [2:0]          step_bank,
  input  logic [7:0]          step_addr,

  // weight writes
  input  logic                weight_write,
  input  logic [2:0]          weight_bank,
  input  logic [7:0]          weight_addr,
  input  logic [31:0]         weight_data,

  // rounded results
  output logic                result_valid,
  output logic [15:0]         result_data,

  // scan
  input  logic                scan_en,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out
);

  // control, reset pipeline and gate enables
  logic                   reset;
  logic [4:0]             memory_enable;
  logic [4:0]             memory_write;
  logic [7:0]             memory_address;
  logic [4:0]             bank_select;
  logic                   distribution_enable;
  logic                   lane_enable;
  logic                   window_shift;
  logic [2:0]             product_enable;
  logic                   accumulate_enable;
  logic                   accumulate_clear;
  logic                   drain_enable;
  logic [2*LANES-1:0]     select;

  group_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .step_valid         (step_valid),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_bank          (step_bank),
    .step_addr          (step_addr),
    .weight_write       (weight_write),
    .weight_bank        (weight_bank),
    .weight_addr        (weight_addr),
    .reset              (reset),
    .memory_enable      (memory_enable),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .bank_select        (bank_select),
    .distribution_enable(distribution_enable),
    .lane_enable        (lane_enable),
    .window_shift       (window_shift),
    .product_enable     (product_enable),
    .accumulate_enable  (accumulate_enable),
    .accumulate_clear   (accumulate_clear),
    .drain_enable       (drain_enable),
    .select             (select)
  );

  // weight memories and per-lane weight registers
  logic [LANES-1:0][31:0] lane_weight;

  weight_path u_weights (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .weight_data        (weight_data),
    .memory_enable      (memory_enable),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .bank_select        (bank_select),
    .distribution_enable(distribution_enable),
    .lane_enable        (lane_enable),
    .lane_weight        (lane_weight)
  );

  // window register
  logic [LANES-1:0][31:0] lane_sample;

  window_register u_window (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .window_load (window_load),
    .window_data (window_data),
    .window_shift(window_shift),
    .lane_sample (lane_sample)
  );

  // multiply-accumulate lanes
  logic [LANES-1:0][25:0] drain_i;
  logic [LANES-1:0][25:0] drain_q;
  logic [LANES-1:0]       sticky_i;
  logic [LANES-1:0]       sticky_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .weight           (lane_weight[lane]),
      .sample           (lane_sample[lane]),
      .product_enable   (product_enable),
      .accumulate_enable(accumulate_enable),
      .accumulate_clear (accumulate_clear),
      .drain_enable     (drain_enable),
      .drain_i          (drain_i[lane]),
      .drain_q          (drain_q[lane]),
      .sticky_i         (sticky_i[lane]),
      .sticky_q         (sticky_q[lane])
    );
  end

  // rounding and saturation
  round_saturate u_round (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .select      (select),
    .drain_i     (drain_i),
    .drain_q     (drain_q),
    .sticky_i    (sticky_i),
    .sticky_q    (sticky_q),
    .result_valid(result_valid),
    .result_data (result_data)
  );

  // hold the chain outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
