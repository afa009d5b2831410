// Rounding stage and its result assembly

module round_unit
  import kspace_pkg::*;
(
  input  logic                   clk,
  input  logic                   top_reset,
  input  logic [2*LANES-1:0]     select,
  input  logic [LANES-1:0][25:0] drain_i,
  input  logic [LANES-1:0][25:0] drain_q,
  input  logic [LANES-1:0]       sticky_i,
  input  logic [LANES-1:0]       sticky_q,
  output logic                   result_valid,
  output logic [15:0]            result_data,
  output logic [32*LANES-1:0]    samples
);

  // partition reset, three edges behind the top's: group_rst_n in the top,
  // then the two reset flops of group_control
  logic group_rst_n;
  logic reset_n_delayed;
  logic group_reset;

  always_ff @(posedge clk) begin
    group_rst_n <= ~top_reset;
    reset_n_delayed <= group_rst_n;
    group_reset <= ~reset_n_delayed;
  end

  round_saturate u_round (
    .clk         (clk),
    .reset       (group_reset),
    .scan_en     (1'b0),
    .select      (select),
    .drain_i     (drain_i),
    .drain_q     (drain_q),
    .sticky_i    (sticky_i),
    .sticky_q    (sticky_q),
    .result_valid(result_valid),
    .result_data (result_data)
  );

  egress_assembly u_assembly (
    .clk         (clk),
    .reset       (top_reset),
    .scan_en     (1'b0),
    .result_valid(result_valid),
    .result_data (result_data),
    .samples     (samples)
  );

endmodule
