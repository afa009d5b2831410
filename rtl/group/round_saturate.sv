// Rounding and saturation

module round_saturate
  import kspace_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // one-hot select: bit 2j is lane j I, bit 2j+1 lane j Q
  input  logic [2*LANES-1:0]     select,

  // drain registers of the lanes, bits 39:14 and the OR of bits 13:0
  input  logic [LANES-1:0][25:0] drain_i,
  input  logic [LANES-1:0][25:0] drain_q,
  input  logic [LANES-1:0]       sticky_i,
  input  logic [LANES-1:0]       sticky_q,

  output logic                   result_valid,
  output logic [15:0]            result_data
);

  // select one drain value
  logic        select_active;
  logic [25:0] selected_value;
  logic        selected_sticky;

  assign select_active = |select;

  always_comb begin
    selected_value = '0;
    selected_sticky = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_value = selected_value | (drain_i[lane] & {26{select[2*lane]}});
      selected_value = selected_value | (drain_q[lane] & {26{select[2*lane+1]}});
      selected_sticky = selected_sticky | (sticky_i[lane] & select[2*lane]);
      selected_sticky = selected_sticky | (sticky_q[lane] & select[2*lane+1]);
    end
  end

  // stage 1: bits 39:15 and the round-up bit (bit 14, round half up)
  logic        stage1_clk;
  logic        stage1_valid;
  logic [24:0] stage1_value;
  logic        stage1_round;

  // Keep this flop although nothing reads it. It holds the sticky bits of
  // the drain registers and their select in the base layout, because round
  // half to even is planned as a metal-only change in this stage:
  // round-up = bit 14 and (bit 15 or sticky).
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic stage1_sticky;
  // verilator lint_on UNUSEDSIGNAL

  clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (select_active),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_value <= selected_value[25:1];
    stage1_round <= selected_value[0];
    stage1_sticky <= selected_sticky;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= select_active;
    end
  end

  // add the round-up bit
  logic [25:0] rounded;

  assign rounded = {stage1_value[24], stage1_value} + 26'(stage1_round);

  // saturate to 16 bits where bits 25:15 are not all equal
  logic        overflow;
  logic [15:0] saturated;

  assign overflow = (rounded[25:15] != {11{rounded[15]}});
  assign saturated = overflow ? {rounded[25], {15{~rounded[25]}}} : rounded[15:0];

  // stage 2: drive the result port from registers
  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (stage1_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    result_data <= saturated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage1_valid;
    end
  end

endmodule
