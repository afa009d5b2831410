// Sequencer window position miter

module miter (
  input        clk,
  input        reset_request,
  input        rowset_ready,
  input        rowset_loaded,
  input  [7:0] rowset_exponent,
  input  [7:0] rowset_target_row,
  input  [7:0] weight_exponent,
  input        beat_taken,
  input        phase_room
);

  // The sequencer's reset comes from the reset synchronizer, which holds it
  // for most of the 64 clk periods of rst_n. Four cycles are taken here, so
  // the proof covers every longer reset too.
  localparam RESET_CYCLES = 4;

  reg [2:0] reset_left = RESET_CYCLES;
  reg       reset = 1'b1;
  reg       checking = 1'b0;

  always @(posedge clk) begin
    if (reset_request) begin
      reset_left <= RESET_CYCLES;
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 1;
    end
    reset <= reset_request | (reset_left > 1);
    if (!reset) begin
      checking <= 1'b1;
    end
  end

  // both designs, every output side by side
  wire [73:0] gold_out;
  wire [73:0] gate_out;

  gold gold (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .rowset_ready(rowset_ready), .rowset_loaded(rowset_loaded), .rowset_exponent(rowset_exponent), .rowset_target_row(rowset_target_row),
    .weight_exponent(weight_exponent), .beat_taken(beat_taken), .phase_room(phase_room),
    .computing(gold_out[0]), .lanes_waiting(gold_out[1]), .filled_start(gold_out[2]),
    .filled_exponent(gold_out[10:3]), .filled_row(gold_out[18:11]), .phase_issue(gold_out[19]),
    .step_valid(gold_out[20]), .step_first(gold_out[21]), .step_last(gold_out[22]),
    .step_bank(gold_out[25:23]), .step_addr(gold_out[33:26]), .read_enable(gold_out[49:34]),
    .read_address(gold_out[57:50]), .read_word(gold_out[59:58]), .window_valid(gold_out[60]),
    .window_virtual(gold_out[61]), .window_offset(gold_out[63:62]), .window_mask(gold_out[73:64])
  );

  gate gate (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .rowset_ready(rowset_ready), .rowset_loaded(rowset_loaded), .rowset_exponent(rowset_exponent), .rowset_target_row(rowset_target_row),
    .weight_exponent(weight_exponent), .beat_taken(beat_taken), .phase_room(phase_room),
    .computing(gate_out[0]), .lanes_waiting(gate_out[1]), .filled_start(gate_out[2]),
    .filled_exponent(gate_out[10:3]), .filled_row(gate_out[18:11]), .phase_issue(gate_out[19]),
    .step_valid(gate_out[20]), .step_first(gate_out[21]), .step_last(gate_out[22]),
    .step_bank(gate_out[25:23]), .step_addr(gate_out[33:26]), .read_enable(gate_out[49:34]),
    .read_address(gate_out[57:50]), .read_word(gate_out[59:58]), .window_valid(gate_out[60]),
    .window_virtual(gate_out[61]), .window_offset(gate_out[63:62]), .window_mask(gate_out[73:64])
  );

  // every output in every cycle after the first reset
  always @* begin
    if (checking) begin
      assert (gold_out == gate_out);
    end
  end

endmodule
