// Rounding stage miter

module miter (
  input          clk,
  input          reset_request,
  input  [11:0]  select,
  input  [155:0] drain_i,
  input  [155:0] drain_q,
  input  [5:0]   sticky_i,
  input  [5:0]   sticky_q
);

  // The top's reset lasts most of the 64 clk periods of rst_n. Eight cycles
  // are taken here, so the proof covers every longer reset too.
  localparam RESET_CYCLES = 8;
  localparam VALUES = 12;

  reg [3:0] reset_left = RESET_CYCLES;
  reg       top_reset = 1'b1;
  reg       checking = 1'b0;

  always @(posedge clk) begin
    if (reset_request) begin
      reset_left <= RESET_CYCLES;
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 1;
    end
    top_reset <= reset_request | (reset_left > 1);
    if (!top_reset) begin
      checking <= 1'b1;
    end
  end

  wire         gold_valid;
  wire         gate_valid;
  wire [15:0]  gold_data;
  wire [15:0]  gate_data;
  wire [191:0] gold_samples;
  wire [191:0] gate_samples;

  gold gold (
    .clk(clk), .top_reset(top_reset), .select(select), .drain_i(drain_i), .drain_q(drain_q),
    .sticky_i(sticky_i), .sticky_q(sticky_q),
    .result_valid(gold_valid), .result_data(gold_data), .samples(gold_samples)
  );

  gate gate (
    .clk(clk), .top_reset(top_reset), .select(select), .drain_i(drain_i), .drain_q(drain_q),
    .sticky_i(sticky_i), .sticky_q(sticky_q),
    .result_valid(gate_valid), .result_data(gate_data), .samples(gate_samples)
  );

  // The egress merge reads the assembly only once a phase of 2 x LANES
  // values has arrived since the top's reset, so count them.
  reg [3:0] arrived = 4'd0;

  always @(posedge clk) begin
    if (top_reset) begin
      arrived <= 4'd0;
    end else if (gold_valid && arrived != VALUES) begin
      arrived <= arrived + 4'd1;
    end
  end

  // result_valid always, result_data while it is valid, the assembly once read
  always @* begin
    if (checking) begin
      assert (gold_valid == gate_valid);
      assert (!gold_valid || gold_data == gate_data);
      assert (arrived != VALUES || gold_samples == gate_samples);
    end
  end

endmodule
