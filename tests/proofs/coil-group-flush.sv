// Partition miter with flush lemmas for induction

module miter (
  input          clk,
  input          reset_request,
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
  input  [31:0]  weight_data
);

  // The partition's rst_n follows the top's reset, which lasts most of the
  // 64 clk periods of rst_n. Eight cycles are taken here, so the proof
  // covers every longer reset too.
  localparam RESET_CYCLES = 8;

  reg [3:0] reset_left = RESET_CYCLES;
  reg       rst_n = 1'b0;
  reg       checking = 1'b0;

  always @(posedge clk) begin
    if (reset_request) begin
      reset_left <= RESET_CYCLES;
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 1;
    end
    rst_n <= !(reset_request | (reset_left > 1));
    if (rst_n) begin
      checking <= 1'b1;
    end
  end

  // The sequencer is reset with the partition, issues nothing until a row
  // set has loaded, and starts every target coil with step_first. So no step
  // comes before the partition's internal reset has ended, two edges after
  // rst_n rises, and the first step after a reset carries step_first.
  reg [1:0] released = 2'd0;
  reg       stepped = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      released <= 2'd0;
      stepped <= 1'b0;
    end else begin
      if (released != 2'd2) begin
        released <= released + 2'd1;
      end
      if (step_valid) begin
        stepped <= 1'b1;
      end
    end
  end

  always @* begin
    assume (released == 2'd2 || !step_valid);
    assume (!step_valid || stepped || step_first);
  end

  wire        gold_valid;
  wire        gate_valid;
  wire [15:0] gold_data;
  wire [15:0] gate_data;
  wire [11:0] gold_scan;
  wire [11:0] gate_scan;

  gold gold (
    .clk(clk), .rst_n(rst_n), .window_load(window_load), .window_data(window_data),
    .step_valid(step_valid), .step_first(step_first), .step_last(step_last), .step_bank(step_bank),
    .step_addr(step_addr), .weight_write(weight_write), .weight_bank(weight_bank),
    .weight_addr(weight_addr), .weight_data(weight_data),
    .result_valid(gold_valid), .result_data(gold_data),
    .scan_en(1'b0), .scan_in(12'd0), .scan_out(gold_scan)
  );

  gate gate (
    .clk(clk), .rst_n(rst_n), .window_load(window_load), .window_data(window_data),
    .step_valid(step_valid), .step_first(step_first), .step_last(step_last), .step_bank(step_bank),
    .step_addr(step_addr), .weight_write(weight_write), .weight_bank(weight_bank),
    .weight_addr(weight_addr), .weight_data(weight_data),
    .result_valid(gate_valid), .result_data(gate_data),
    .scan_en(1'b0), .scan_in(12'd0), .scan_out(gate_scan)
  );

  // Every output in every cycle after the first reset, and result_data while
  // result_valid is high, as the interface specification defines it.
  always @* begin
    if (checking) begin
      assert (gold_valid == gate_valid);
      assert (!gold_valid || gold_data == gate_data);
      assert (gold_scan == gate_scan);
    end
  end

  // registers of both designs, and the unmutated design's gate enables
  (* probe = "gold.u_control.slot_valid" *) wire [6:0] gold_slot_valid;
  (* probe = "gate.u_control.slot_valid" *) wire [6:0] gate_slot_valid;
  (* probe = "gold.u_control.slot_first" *) wire [5:0] gold_slot_first;
  (* probe = "gate.u_control.slot_first" *) wire [5:0] gate_slot_first;
  (* probe = "gold.u_control.slot_last" *) wire [6:0] gold_slot_last;
  (* probe = "gate.u_control.slot_last" *) wire [6:0] gate_slot_last;
  (* probe = "gold.u_control.slot_shift" *) wire [1:0] gold_slot_shift;
  (* probe = "gate.u_control.slot_shift" *) wire [1:0] gate_slot_shift;
  (* probe = "gold.u_control.slot_bank" *) wire [2:0] gold_slot_bank;
  (* probe = "gate.u_control.slot_bank" *) wire [2:0] gate_slot_bank;
  (* probe = "gold.u_control.slot_address" *) wire [7:0] gold_slot_address;
  (* probe = "gate.u_control.slot_address" *) wire [7:0] gate_slot_address;
  (* probe = "gold.u_control.write_valid" *) wire gold_write_valid;
  (* probe = "gate.u_control.write_valid" *) wire gate_write_valid;
  (* probe = "gold.u_control.write_bank" *) wire [2:0] gold_write_bank;
  (* probe = "gate.u_control.write_bank" *) wire [2:0] gate_write_bank;
  (* probe = "gold.u_control.write_address" *) wire [7:0] gold_write_address;
  (* probe = "gate.u_control.write_address" *) wire [7:0] gate_write_address;
  (* probe = "gold.u_control.select" *) wire [11:0] gold_select;
  (* probe = "gate.u_control.select" *) wire [11:0] gate_select;
  (* probe = "gold.u_control.reset" *) wire gold_reset;
  (* probe = "gate.u_control.reset" *) wire gate_reset;
  (* probe = "gold.u_control.reset_n_delayed" *) wire gold_reset_n_delayed;
  (* probe = "gate.u_control.reset_n_delayed" *) wire gate_reset_n_delayed;
  (* probe = "gold.u_weights.write_data" *) wire [31:0] gold_write_data;
  (* probe = "gate.u_weights.write_data" *) wire [31:0] gate_write_data;
  (* probe = "gold.u_window.position" *) wire [319:0] gold_window;
  (* probe = "gate.u_window.position" *) wire [319:0] gate_window;
  (* probe = "gold.u_round.stage1_value" *) wire [24:0] gold_stage1_value;
  (* probe = "gate.u_round.stage1_value" *) wire [24:0] gate_stage1_value;
  (* probe = "gold.u_round.stage1_round" *) wire gold_stage1_round;
  (* probe = "gate.u_round.stage1_round" *) wire gate_stage1_round;
  (* probe = "gold.u_round.stage1_valid" *) wire gold_stage1_valid;
  (* probe = "gate.u_round.stage1_valid" *) wire gate_stage1_valid;
  (* probe = "gold.u_round.result_valid" *) wire gold_result_valid_flop;
  (* probe = "gate.u_round.result_valid" *) wire gate_result_valid_flop;
  (* probe = "gold.u_round.result_data" *) wire [15:0] gold_result_data_flop;
  (* probe = "gate.u_round.result_data" *) wire [15:0] gate_result_data_flop;
  (* probe = "gold.u_control.distribution_enable" *) wire gold_distribution_enable;
  (* probe = "gold.u_control.lane_enable" *) wire gold_lane_enable;
  (* probe = "gold.u_control.product_enable" *) wire [2:0] gold_product_enable;
  (* probe = "gold.u_control.accumulate_enable" *) wire gold_accumulate_enable;
  (* probe = "gold.u_control.accumulate_clear" *) wire gold_accumulate_clear;
  (* probe = "gold.u_control.drain_enable" *) wire gold_drain_enable;
  (* probe = "gold.u_weights.distribution" *) wire [31:0] gold_distribution;
  (* probe = "gate.u_weights.distribution" *) wire [31:0] gate_distribution;
  (* probe = "gold.u_weights.g_lane[0].lane_copy" *) wire [31:0] gold_lane0_copy;
  (* probe = "gate.u_weights.g_lane[0].lane_copy" *) wire [31:0] gate_lane0_copy;
  (* probe = "gold.u_weights.g_lane[1].lane_copy" *) wire [31:0] gold_lane1_copy;
  (* probe = "gate.u_weights.g_lane[1].lane_copy" *) wire [31:0] gate_lane1_copy;
  (* probe = "gold.u_weights.g_lane[2].lane_copy" *) wire [31:0] gold_lane2_copy;
  (* probe = "gate.u_weights.g_lane[2].lane_copy" *) wire [31:0] gate_lane2_copy;
  (* probe = "gold.u_weights.g_lane[3].lane_copy" *) wire [31:0] gold_lane3_copy;
  (* probe = "gate.u_weights.g_lane[3].lane_copy" *) wire [31:0] gate_lane3_copy;
  (* probe = "gold.u_weights.g_lane[4].lane_copy" *) wire [31:0] gold_lane4_copy;
  (* probe = "gate.u_weights.g_lane[4].lane_copy" *) wire [31:0] gate_lane4_copy;
  (* probe = "gold.u_weights.g_lane[5].lane_copy" *) wire [31:0] gold_lane5_copy;
  (* probe = "gate.u_weights.g_lane[5].lane_copy" *) wire [31:0] gate_lane5_copy;
  (* probe = "gold.g_lane[0].u_lane.stage1_one_i" *) wire [7:0] gold_lane0_stage1_one_i;
  (* probe = "gate.g_lane[0].u_lane.stage1_one_i" *) wire [7:0] gate_lane0_stage1_one_i;
  (* probe = "gold.g_lane[0].u_lane.stage1_two_i" *) wire [7:0] gold_lane0_stage1_two_i;
  (* probe = "gate.g_lane[0].u_lane.stage1_two_i" *) wire [7:0] gate_lane0_stage1_two_i;
  (* probe = "gold.g_lane[0].u_lane.stage1_negative_i" *) wire [7:0] gold_lane0_stage1_negative_i;
  (* probe = "gate.g_lane[0].u_lane.stage1_negative_i" *) wire [7:0] gate_lane0_stage1_negative_i;
  (* probe = "gold.g_lane[0].u_lane.stage1_one_q" *) wire [7:0] gold_lane0_stage1_one_q;
  (* probe = "gate.g_lane[0].u_lane.stage1_one_q" *) wire [7:0] gate_lane0_stage1_one_q;
  (* probe = "gold.g_lane[0].u_lane.stage1_two_q" *) wire [7:0] gold_lane0_stage1_two_q;
  (* probe = "gate.g_lane[0].u_lane.stage1_two_q" *) wire [7:0] gate_lane0_stage1_two_q;
  (* probe = "gold.g_lane[0].u_lane.stage1_negative_q" *) wire [7:0] gold_lane0_stage1_negative_q;
  (* probe = "gate.g_lane[0].u_lane.stage1_negative_q" *) wire [7:0] gate_lane0_stage1_negative_q;
  (* probe = "gold.g_lane[0].u_lane.stage1_sample_i" *) wire [15:0] gold_lane0_stage1_sample_i;
  (* probe = "gate.g_lane[0].u_lane.stage1_sample_i" *) wire [15:0] gate_lane0_stage1_sample_i;
  (* probe = "gold.g_lane[0].u_lane.stage1_sample_q" *) wire [15:0] gold_lane0_stage1_sample_q;
  (* probe = "gate.g_lane[0].u_lane.stage1_sample_q" *) wire [15:0] gate_lane0_stage1_sample_q;
  (* probe = "gold.g_lane[1].u_lane.stage1_one_i" *) wire [7:0] gold_lane1_stage1_one_i;
  (* probe = "gate.g_lane[1].u_lane.stage1_one_i" *) wire [7:0] gate_lane1_stage1_one_i;
  (* probe = "gold.g_lane[1].u_lane.stage1_two_i" *) wire [7:0] gold_lane1_stage1_two_i;
  (* probe = "gate.g_lane[1].u_lane.stage1_two_i" *) wire [7:0] gate_lane1_stage1_two_i;
  (* probe = "gold.g_lane[1].u_lane.stage1_negative_i" *) wire [7:0] gold_lane1_stage1_negative_i;
  (* probe = "gate.g_lane[1].u_lane.stage1_negative_i" *) wire [7:0] gate_lane1_stage1_negative_i;
  (* probe = "gold.g_lane[1].u_lane.stage1_one_q" *) wire [7:0] gold_lane1_stage1_one_q;
  (* probe = "gate.g_lane[1].u_lane.stage1_one_q" *) wire [7:0] gate_lane1_stage1_one_q;
  (* probe = "gold.g_lane[1].u_lane.stage1_two_q" *) wire [7:0] gold_lane1_stage1_two_q;
  (* probe = "gate.g_lane[1].u_lane.stage1_two_q" *) wire [7:0] gate_lane1_stage1_two_q;
  (* probe = "gold.g_lane[1].u_lane.stage1_negative_q" *) wire [7:0] gold_lane1_stage1_negative_q;
  (* probe = "gate.g_lane[1].u_lane.stage1_negative_q" *) wire [7:0] gate_lane1_stage1_negative_q;
  (* probe = "gold.g_lane[1].u_lane.stage1_sample_i" *) wire [15:0] gold_lane1_stage1_sample_i;
  (* probe = "gate.g_lane[1].u_lane.stage1_sample_i" *) wire [15:0] gate_lane1_stage1_sample_i;
  (* probe = "gold.g_lane[1].u_lane.stage1_sample_q" *) wire [15:0] gold_lane1_stage1_sample_q;
  (* probe = "gate.g_lane[1].u_lane.stage1_sample_q" *) wire [15:0] gate_lane1_stage1_sample_q;
  (* probe = "gold.g_lane[2].u_lane.stage1_one_i" *) wire [7:0] gold_lane2_stage1_one_i;
  (* probe = "gate.g_lane[2].u_lane.stage1_one_i" *) wire [7:0] gate_lane2_stage1_one_i;
  (* probe = "gold.g_lane[2].u_lane.stage1_two_i" *) wire [7:0] gold_lane2_stage1_two_i;
  (* probe = "gate.g_lane[2].u_lane.stage1_two_i" *) wire [7:0] gate_lane2_stage1_two_i;
  (* probe = "gold.g_lane[2].u_lane.stage1_negative_i" *) wire [7:0] gold_lane2_stage1_negative_i;
  (* probe = "gate.g_lane[2].u_lane.stage1_negative_i" *) wire [7:0] gate_lane2_stage1_negative_i;
  (* probe = "gold.g_lane[2].u_lane.stage1_one_q" *) wire [7:0] gold_lane2_stage1_one_q;
  (* probe = "gate.g_lane[2].u_lane.stage1_one_q" *) wire [7:0] gate_lane2_stage1_one_q;
  (* probe = "gold.g_lane[2].u_lane.stage1_two_q" *) wire [7:0] gold_lane2_stage1_two_q;
  (* probe = "gate.g_lane[2].u_lane.stage1_two_q" *) wire [7:0] gate_lane2_stage1_two_q;
  (* probe = "gold.g_lane[2].u_lane.stage1_negative_q" *) wire [7:0] gold_lane2_stage1_negative_q;
  (* probe = "gate.g_lane[2].u_lane.stage1_negative_q" *) wire [7:0] gate_lane2_stage1_negative_q;
  (* probe = "gold.g_lane[2].u_lane.stage1_sample_i" *) wire [15:0] gold_lane2_stage1_sample_i;
  (* probe = "gate.g_lane[2].u_lane.stage1_sample_i" *) wire [15:0] gate_lane2_stage1_sample_i;
  (* probe = "gold.g_lane[2].u_lane.stage1_sample_q" *) wire [15:0] gold_lane2_stage1_sample_q;
  (* probe = "gate.g_lane[2].u_lane.stage1_sample_q" *) wire [15:0] gate_lane2_stage1_sample_q;
  (* probe = "gold.g_lane[3].u_lane.stage1_one_i" *) wire [7:0] gold_lane3_stage1_one_i;
  (* probe = "gate.g_lane[3].u_lane.stage1_one_i" *) wire [7:0] gate_lane3_stage1_one_i;
  (* probe = "gold.g_lane[3].u_lane.stage1_two_i" *) wire [7:0] gold_lane3_stage1_two_i;
  (* probe = "gate.g_lane[3].u_lane.stage1_two_i" *) wire [7:0] gate_lane3_stage1_two_i;
  (* probe = "gold.g_lane[3].u_lane.stage1_negative_i" *) wire [7:0] gold_lane3_stage1_negative_i;
  (* probe = "gate.g_lane[3].u_lane.stage1_negative_i" *) wire [7:0] gate_lane3_stage1_negative_i;
  (* probe = "gold.g_lane[3].u_lane.stage1_one_q" *) wire [7:0] gold_lane3_stage1_one_q;
  (* probe = "gate.g_lane[3].u_lane.stage1_one_q" *) wire [7:0] gate_lane3_stage1_one_q;
  (* probe = "gold.g_lane[3].u_lane.stage1_two_q" *) wire [7:0] gold_lane3_stage1_two_q;
  (* probe = "gate.g_lane[3].u_lane.stage1_two_q" *) wire [7:0] gate_lane3_stage1_two_q;
  (* probe = "gold.g_lane[3].u_lane.stage1_negative_q" *) wire [7:0] gold_lane3_stage1_negative_q;
  (* probe = "gate.g_lane[3].u_lane.stage1_negative_q" *) wire [7:0] gate_lane3_stage1_negative_q;
  (* probe = "gold.g_lane[3].u_lane.stage1_sample_i" *) wire [15:0] gold_lane3_stage1_sample_i;
  (* probe = "gate.g_lane[3].u_lane.stage1_sample_i" *) wire [15:0] gate_lane3_stage1_sample_i;
  (* probe = "gold.g_lane[3].u_lane.stage1_sample_q" *) wire [15:0] gold_lane3_stage1_sample_q;
  (* probe = "gate.g_lane[3].u_lane.stage1_sample_q" *) wire [15:0] gate_lane3_stage1_sample_q;
  (* probe = "gold.g_lane[4].u_lane.stage1_one_i" *) wire [7:0] gold_lane4_stage1_one_i;
  (* probe = "gate.g_lane[4].u_lane.stage1_one_i" *) wire [7:0] gate_lane4_stage1_one_i;
  (* probe = "gold.g_lane[4].u_lane.stage1_two_i" *) wire [7:0] gold_lane4_stage1_two_i;
  (* probe = "gate.g_lane[4].u_lane.stage1_two_i" *) wire [7:0] gate_lane4_stage1_two_i;
  (* probe = "gold.g_lane[4].u_lane.stage1_negative_i" *) wire [7:0] gold_lane4_stage1_negative_i;
  (* probe = "gate.g_lane[4].u_lane.stage1_negative_i" *) wire [7:0] gate_lane4_stage1_negative_i;
  (* probe = "gold.g_lane[4].u_lane.stage1_one_q" *) wire [7:0] gold_lane4_stage1_one_q;
  (* probe = "gate.g_lane[4].u_lane.stage1_one_q" *) wire [7:0] gate_lane4_stage1_one_q;
  (* probe = "gold.g_lane[4].u_lane.stage1_two_q" *) wire [7:0] gold_lane4_stage1_two_q;
  (* probe = "gate.g_lane[4].u_lane.stage1_two_q" *) wire [7:0] gate_lane4_stage1_two_q;
  (* probe = "gold.g_lane[4].u_lane.stage1_negative_q" *) wire [7:0] gold_lane4_stage1_negative_q;
  (* probe = "gate.g_lane[4].u_lane.stage1_negative_q" *) wire [7:0] gate_lane4_stage1_negative_q;
  (* probe = "gold.g_lane[4].u_lane.stage1_sample_i" *) wire [15:0] gold_lane4_stage1_sample_i;
  (* probe = "gate.g_lane[4].u_lane.stage1_sample_i" *) wire [15:0] gate_lane4_stage1_sample_i;
  (* probe = "gold.g_lane[4].u_lane.stage1_sample_q" *) wire [15:0] gold_lane4_stage1_sample_q;
  (* probe = "gate.g_lane[4].u_lane.stage1_sample_q" *) wire [15:0] gate_lane4_stage1_sample_q;
  (* probe = "gold.g_lane[5].u_lane.stage1_one_i" *) wire [7:0] gold_lane5_stage1_one_i;
  (* probe = "gate.g_lane[5].u_lane.stage1_one_i" *) wire [7:0] gate_lane5_stage1_one_i;
  (* probe = "gold.g_lane[5].u_lane.stage1_two_i" *) wire [7:0] gold_lane5_stage1_two_i;
  (* probe = "gate.g_lane[5].u_lane.stage1_two_i" *) wire [7:0] gate_lane5_stage1_two_i;
  (* probe = "gold.g_lane[5].u_lane.stage1_negative_i" *) wire [7:0] gold_lane5_stage1_negative_i;
  (* probe = "gate.g_lane[5].u_lane.stage1_negative_i" *) wire [7:0] gate_lane5_stage1_negative_i;
  (* probe = "gold.g_lane[5].u_lane.stage1_one_q" *) wire [7:0] gold_lane5_stage1_one_q;
  (* probe = "gate.g_lane[5].u_lane.stage1_one_q" *) wire [7:0] gate_lane5_stage1_one_q;
  (* probe = "gold.g_lane[5].u_lane.stage1_two_q" *) wire [7:0] gold_lane5_stage1_two_q;
  (* probe = "gate.g_lane[5].u_lane.stage1_two_q" *) wire [7:0] gate_lane5_stage1_two_q;
  (* probe = "gold.g_lane[5].u_lane.stage1_negative_q" *) wire [7:0] gold_lane5_stage1_negative_q;
  (* probe = "gate.g_lane[5].u_lane.stage1_negative_q" *) wire [7:0] gate_lane5_stage1_negative_q;
  (* probe = "gold.g_lane[5].u_lane.stage1_sample_i" *) wire [15:0] gold_lane5_stage1_sample_i;
  (* probe = "gate.g_lane[5].u_lane.stage1_sample_i" *) wire [15:0] gate_lane5_stage1_sample_i;
  (* probe = "gold.g_lane[5].u_lane.stage1_sample_q" *) wire [15:0] gold_lane5_stage1_sample_q;
  (* probe = "gate.g_lane[5].u_lane.stage1_sample_q" *) wire [15:0] gate_lane5_stage1_sample_q;
  (* probe = "gold.g_lane[0].u_lane.stage2_i" *) wire [159:0] gold_lane0_stage2_i;
  (* probe = "gate.g_lane[0].u_lane.stage2_i" *) wire [159:0] gate_lane0_stage2_i;
  (* probe = "gold.g_lane[0].u_lane.stage2_q" *) wire [159:0] gold_lane0_stage2_q;
  (* probe = "gate.g_lane[0].u_lane.stage2_q" *) wire [159:0] gate_lane0_stage2_q;
  (* probe = "gold.g_lane[1].u_lane.stage2_i" *) wire [159:0] gold_lane1_stage2_i;
  (* probe = "gate.g_lane[1].u_lane.stage2_i" *) wire [159:0] gate_lane1_stage2_i;
  (* probe = "gold.g_lane[1].u_lane.stage2_q" *) wire [159:0] gold_lane1_stage2_q;
  (* probe = "gate.g_lane[1].u_lane.stage2_q" *) wire [159:0] gate_lane1_stage2_q;
  (* probe = "gold.g_lane[2].u_lane.stage2_i" *) wire [159:0] gold_lane2_stage2_i;
  (* probe = "gate.g_lane[2].u_lane.stage2_i" *) wire [159:0] gate_lane2_stage2_i;
  (* probe = "gold.g_lane[2].u_lane.stage2_q" *) wire [159:0] gold_lane2_stage2_q;
  (* probe = "gate.g_lane[2].u_lane.stage2_q" *) wire [159:0] gate_lane2_stage2_q;
  (* probe = "gold.g_lane[3].u_lane.stage2_i" *) wire [159:0] gold_lane3_stage2_i;
  (* probe = "gate.g_lane[3].u_lane.stage2_i" *) wire [159:0] gate_lane3_stage2_i;
  (* probe = "gold.g_lane[3].u_lane.stage2_q" *) wire [159:0] gold_lane3_stage2_q;
  (* probe = "gate.g_lane[3].u_lane.stage2_q" *) wire [159:0] gate_lane3_stage2_q;
  (* probe = "gold.g_lane[4].u_lane.stage2_i" *) wire [159:0] gold_lane4_stage2_i;
  (* probe = "gate.g_lane[4].u_lane.stage2_i" *) wire [159:0] gate_lane4_stage2_i;
  (* probe = "gold.g_lane[4].u_lane.stage2_q" *) wire [159:0] gold_lane4_stage2_q;
  (* probe = "gate.g_lane[4].u_lane.stage2_q" *) wire [159:0] gate_lane4_stage2_q;
  (* probe = "gold.g_lane[5].u_lane.stage2_i" *) wire [159:0] gold_lane5_stage2_i;
  (* probe = "gate.g_lane[5].u_lane.stage2_i" *) wire [159:0] gate_lane5_stage2_i;
  (* probe = "gold.g_lane[5].u_lane.stage2_q" *) wire [159:0] gold_lane5_stage2_q;
  (* probe = "gate.g_lane[5].u_lane.stage2_q" *) wire [159:0] gate_lane5_stage2_q;
  (* probe = "gold.g_lane[0].u_lane.stage3_sum_i" *) wire [39:0] gold_lane0_stage3_sum_i;
  (* probe = "gate.g_lane[0].u_lane.stage3_sum_i" *) wire [39:0] gate_lane0_stage3_sum_i;
  (* probe = "gold.g_lane[0].u_lane.stage3_carry_i" *) wire [39:0] gold_lane0_stage3_carry_i;
  (* probe = "gate.g_lane[0].u_lane.stage3_carry_i" *) wire [39:0] gate_lane0_stage3_carry_i;
  (* probe = "gold.g_lane[0].u_lane.stage3_sum_q" *) wire [39:0] gold_lane0_stage3_sum_q;
  (* probe = "gate.g_lane[0].u_lane.stage3_sum_q" *) wire [39:0] gate_lane0_stage3_sum_q;
  (* probe = "gold.g_lane[0].u_lane.stage3_carry_q" *) wire [39:0] gold_lane0_stage3_carry_q;
  (* probe = "gate.g_lane[0].u_lane.stage3_carry_q" *) wire [39:0] gate_lane0_stage3_carry_q;
  (* probe = "gold.g_lane[1].u_lane.stage3_sum_i" *) wire [39:0] gold_lane1_stage3_sum_i;
  (* probe = "gate.g_lane[1].u_lane.stage3_sum_i" *) wire [39:0] gate_lane1_stage3_sum_i;
  (* probe = "gold.g_lane[1].u_lane.stage3_carry_i" *) wire [39:0] gold_lane1_stage3_carry_i;
  (* probe = "gate.g_lane[1].u_lane.stage3_carry_i" *) wire [39:0] gate_lane1_stage3_carry_i;
  (* probe = "gold.g_lane[1].u_lane.stage3_sum_q" *) wire [39:0] gold_lane1_stage3_sum_q;
  (* probe = "gate.g_lane[1].u_lane.stage3_sum_q" *) wire [39:0] gate_lane1_stage3_sum_q;
  (* probe = "gold.g_lane[1].u_lane.stage3_carry_q" *) wire [39:0] gold_lane1_stage3_carry_q;
  (* probe = "gate.g_lane[1].u_lane.stage3_carry_q" *) wire [39:0] gate_lane1_stage3_carry_q;
  (* probe = "gold.g_lane[2].u_lane.stage3_sum_i" *) wire [39:0] gold_lane2_stage3_sum_i;
  (* probe = "gate.g_lane[2].u_lane.stage3_sum_i" *) wire [39:0] gate_lane2_stage3_sum_i;
  (* probe = "gold.g_lane[2].u_lane.stage3_carry_i" *) wire [39:0] gold_lane2_stage3_carry_i;
  (* probe = "gate.g_lane[2].u_lane.stage3_carry_i" *) wire [39:0] gate_lane2_stage3_carry_i;
  (* probe = "gold.g_lane[2].u_lane.stage3_sum_q" *) wire [39:0] gold_lane2_stage3_sum_q;
  (* probe = "gate.g_lane[2].u_lane.stage3_sum_q" *) wire [39:0] gate_lane2_stage3_sum_q;
  (* probe = "gold.g_lane[2].u_lane.stage3_carry_q" *) wire [39:0] gold_lane2_stage3_carry_q;
  (* probe = "gate.g_lane[2].u_lane.stage3_carry_q" *) wire [39:0] gate_lane2_stage3_carry_q;
  (* probe = "gold.g_lane[3].u_lane.stage3_sum_i" *) wire [39:0] gold_lane3_stage3_sum_i;
  (* probe = "gate.g_lane[3].u_lane.stage3_sum_i" *) wire [39:0] gate_lane3_stage3_sum_i;
  (* probe = "gold.g_lane[3].u_lane.stage3_carry_i" *) wire [39:0] gold_lane3_stage3_carry_i;
  (* probe = "gate.g_lane[3].u_lane.stage3_carry_i" *) wire [39:0] gate_lane3_stage3_carry_i;
  (* probe = "gold.g_lane[3].u_lane.stage3_sum_q" *) wire [39:0] gold_lane3_stage3_sum_q;
  (* probe = "gate.g_lane[3].u_lane.stage3_sum_q" *) wire [39:0] gate_lane3_stage3_sum_q;
  (* probe = "gold.g_lane[3].u_lane.stage3_carry_q" *) wire [39:0] gold_lane3_stage3_carry_q;
  (* probe = "gate.g_lane[3].u_lane.stage3_carry_q" *) wire [39:0] gate_lane3_stage3_carry_q;
  (* probe = "gold.g_lane[4].u_lane.stage3_sum_i" *) wire [39:0] gold_lane4_stage3_sum_i;
  (* probe = "gate.g_lane[4].u_lane.stage3_sum_i" *) wire [39:0] gate_lane4_stage3_sum_i;
  (* probe = "gold.g_lane[4].u_lane.stage3_carry_i" *) wire [39:0] gold_lane4_stage3_carry_i;
  (* probe = "gate.g_lane[4].u_lane.stage3_carry_i" *) wire [39:0] gate_lane4_stage3_carry_i;
  (* probe = "gold.g_lane[4].u_lane.stage3_sum_q" *) wire [39:0] gold_lane4_stage3_sum_q;
  (* probe = "gate.g_lane[4].u_lane.stage3_sum_q" *) wire [39:0] gate_lane4_stage3_sum_q;
  (* probe = "gold.g_lane[4].u_lane.stage3_carry_q" *) wire [39:0] gold_lane4_stage3_carry_q;
  (* probe = "gate.g_lane[4].u_lane.stage3_carry_q" *) wire [39:0] gate_lane4_stage3_carry_q;
  (* probe = "gold.g_lane[5].u_lane.stage3_sum_i" *) wire [39:0] gold_lane5_stage3_sum_i;
  (* probe = "gate.g_lane[5].u_lane.stage3_sum_i" *) wire [39:0] gate_lane5_stage3_sum_i;
  (* probe = "gold.g_lane[5].u_lane.stage3_carry_i" *) wire [39:0] gold_lane5_stage3_carry_i;
  (* probe = "gate.g_lane[5].u_lane.stage3_carry_i" *) wire [39:0] gate_lane5_stage3_carry_i;
  (* probe = "gold.g_lane[5].u_lane.stage3_sum_q" *) wire [39:0] gold_lane5_stage3_sum_q;
  (* probe = "gate.g_lane[5].u_lane.stage3_sum_q" *) wire [39:0] gate_lane5_stage3_sum_q;
  (* probe = "gold.g_lane[5].u_lane.stage3_carry_q" *) wire [39:0] gold_lane5_stage3_carry_q;
  (* probe = "gate.g_lane[5].u_lane.stage3_carry_q" *) wire [39:0] gate_lane5_stage3_carry_q;
  (* probe = "gold.g_lane[0].u_lane.accumulator_i" *) wire [39:0] gold_lane0_accumulator_i;
  (* probe = "gate.g_lane[0].u_lane.accumulator_i" *) wire [39:0] gate_lane0_accumulator_i;
  (* probe = "gold.g_lane[0].u_lane.accumulator_q" *) wire [39:0] gold_lane0_accumulator_q;
  (* probe = "gate.g_lane[0].u_lane.accumulator_q" *) wire [39:0] gate_lane0_accumulator_q;
  (* probe = "gold.g_lane[1].u_lane.accumulator_i" *) wire [39:0] gold_lane1_accumulator_i;
  (* probe = "gate.g_lane[1].u_lane.accumulator_i" *) wire [39:0] gate_lane1_accumulator_i;
  (* probe = "gold.g_lane[1].u_lane.accumulator_q" *) wire [39:0] gold_lane1_accumulator_q;
  (* probe = "gate.g_lane[1].u_lane.accumulator_q" *) wire [39:0] gate_lane1_accumulator_q;
  (* probe = "gold.g_lane[2].u_lane.accumulator_i" *) wire [39:0] gold_lane2_accumulator_i;
  (* probe = "gate.g_lane[2].u_lane.accumulator_i" *) wire [39:0] gate_lane2_accumulator_i;
  (* probe = "gold.g_lane[2].u_lane.accumulator_q" *) wire [39:0] gold_lane2_accumulator_q;
  (* probe = "gate.g_lane[2].u_lane.accumulator_q" *) wire [39:0] gate_lane2_accumulator_q;
  (* probe = "gold.g_lane[3].u_lane.accumulator_i" *) wire [39:0] gold_lane3_accumulator_i;
  (* probe = "gate.g_lane[3].u_lane.accumulator_i" *) wire [39:0] gate_lane3_accumulator_i;
  (* probe = "gold.g_lane[3].u_lane.accumulator_q" *) wire [39:0] gold_lane3_accumulator_q;
  (* probe = "gate.g_lane[3].u_lane.accumulator_q" *) wire [39:0] gate_lane3_accumulator_q;
  (* probe = "gold.g_lane[4].u_lane.accumulator_i" *) wire [39:0] gold_lane4_accumulator_i;
  (* probe = "gate.g_lane[4].u_lane.accumulator_i" *) wire [39:0] gate_lane4_accumulator_i;
  (* probe = "gold.g_lane[4].u_lane.accumulator_q" *) wire [39:0] gold_lane4_accumulator_q;
  (* probe = "gate.g_lane[4].u_lane.accumulator_q" *) wire [39:0] gate_lane4_accumulator_q;
  (* probe = "gold.g_lane[5].u_lane.accumulator_i" *) wire [39:0] gold_lane5_accumulator_i;
  (* probe = "gate.g_lane[5].u_lane.accumulator_i" *) wire [39:0] gate_lane5_accumulator_i;
  (* probe = "gold.g_lane[5].u_lane.accumulator_q" *) wire [39:0] gold_lane5_accumulator_q;
  (* probe = "gate.g_lane[5].u_lane.accumulator_q" *) wire [39:0] gate_lane5_accumulator_q;
  (* probe = "gold.g_lane[0].u_lane.drain_i" *) wire [25:0] gold_lane0_drain_i;
  (* probe = "gate.g_lane[0].u_lane.drain_i" *) wire [25:0] gate_lane0_drain_i;
  (* probe = "gold.g_lane[0].u_lane.drain_q" *) wire [25:0] gold_lane0_drain_q;
  (* probe = "gate.g_lane[0].u_lane.drain_q" *) wire [25:0] gate_lane0_drain_q;
  (* probe = "gold.g_lane[0].u_lane.sticky_i" *) wire gold_lane0_sticky_i;
  (* probe = "gate.g_lane[0].u_lane.sticky_i" *) wire gate_lane0_sticky_i;
  (* probe = "gold.g_lane[0].u_lane.sticky_q" *) wire gold_lane0_sticky_q;
  (* probe = "gate.g_lane[0].u_lane.sticky_q" *) wire gate_lane0_sticky_q;
  (* probe = "gold.g_lane[1].u_lane.drain_i" *) wire [25:0] gold_lane1_drain_i;
  (* probe = "gate.g_lane[1].u_lane.drain_i" *) wire [25:0] gate_lane1_drain_i;
  (* probe = "gold.g_lane[1].u_lane.drain_q" *) wire [25:0] gold_lane1_drain_q;
  (* probe = "gate.g_lane[1].u_lane.drain_q" *) wire [25:0] gate_lane1_drain_q;
  (* probe = "gold.g_lane[1].u_lane.sticky_i" *) wire gold_lane1_sticky_i;
  (* probe = "gate.g_lane[1].u_lane.sticky_i" *) wire gate_lane1_sticky_i;
  (* probe = "gold.g_lane[1].u_lane.sticky_q" *) wire gold_lane1_sticky_q;
  (* probe = "gate.g_lane[1].u_lane.sticky_q" *) wire gate_lane1_sticky_q;
  (* probe = "gold.g_lane[2].u_lane.drain_i" *) wire [25:0] gold_lane2_drain_i;
  (* probe = "gate.g_lane[2].u_lane.drain_i" *) wire [25:0] gate_lane2_drain_i;
  (* probe = "gold.g_lane[2].u_lane.drain_q" *) wire [25:0] gold_lane2_drain_q;
  (* probe = "gate.g_lane[2].u_lane.drain_q" *) wire [25:0] gate_lane2_drain_q;
  (* probe = "gold.g_lane[2].u_lane.sticky_i" *) wire gold_lane2_sticky_i;
  (* probe = "gate.g_lane[2].u_lane.sticky_i" *) wire gate_lane2_sticky_i;
  (* probe = "gold.g_lane[2].u_lane.sticky_q" *) wire gold_lane2_sticky_q;
  (* probe = "gate.g_lane[2].u_lane.sticky_q" *) wire gate_lane2_sticky_q;
  (* probe = "gold.g_lane[3].u_lane.drain_i" *) wire [25:0] gold_lane3_drain_i;
  (* probe = "gate.g_lane[3].u_lane.drain_i" *) wire [25:0] gate_lane3_drain_i;
  (* probe = "gold.g_lane[3].u_lane.drain_q" *) wire [25:0] gold_lane3_drain_q;
  (* probe = "gate.g_lane[3].u_lane.drain_q" *) wire [25:0] gate_lane3_drain_q;
  (* probe = "gold.g_lane[3].u_lane.sticky_i" *) wire gold_lane3_sticky_i;
  (* probe = "gate.g_lane[3].u_lane.sticky_i" *) wire gate_lane3_sticky_i;
  (* probe = "gold.g_lane[3].u_lane.sticky_q" *) wire gold_lane3_sticky_q;
  (* probe = "gate.g_lane[3].u_lane.sticky_q" *) wire gate_lane3_sticky_q;
  (* probe = "gold.g_lane[4].u_lane.drain_i" *) wire [25:0] gold_lane4_drain_i;
  (* probe = "gate.g_lane[4].u_lane.drain_i" *) wire [25:0] gate_lane4_drain_i;
  (* probe = "gold.g_lane[4].u_lane.drain_q" *) wire [25:0] gold_lane4_drain_q;
  (* probe = "gate.g_lane[4].u_lane.drain_q" *) wire [25:0] gate_lane4_drain_q;
  (* probe = "gold.g_lane[4].u_lane.sticky_i" *) wire gold_lane4_sticky_i;
  (* probe = "gate.g_lane[4].u_lane.sticky_i" *) wire gate_lane4_sticky_i;
  (* probe = "gold.g_lane[4].u_lane.sticky_q" *) wire gold_lane4_sticky_q;
  (* probe = "gate.g_lane[4].u_lane.sticky_q" *) wire gate_lane4_sticky_q;
  (* probe = "gold.g_lane[5].u_lane.drain_i" *) wire [25:0] gold_lane5_drain_i;
  (* probe = "gate.g_lane[5].u_lane.drain_i" *) wire [25:0] gate_lane5_drain_i;
  (* probe = "gold.g_lane[5].u_lane.drain_q" *) wire [25:0] gold_lane5_drain_q;
  (* probe = "gate.g_lane[5].u_lane.drain_q" *) wire [25:0] gate_lane5_drain_q;
  (* probe = "gold.g_lane[5].u_lane.sticky_i" *) wire gold_lane5_sticky_i;
  (* probe = "gate.g_lane[5].u_lane.sticky_i" *) wire gate_lane5_sticky_i;
  (* probe = "gold.g_lane[5].u_lane.sticky_q" *) wire gold_lane5_sticky_q;
  (* probe = "gate.g_lane[5].u_lane.sticky_q" *) wire gate_lane5_sticky_q;

  // A register bank is clean once it has loaded, outside reset, from clean
  // banks; the memory read data and the window are the same in both designs.
  reg clean_distribution = 1'b0;
  reg clean_lane = 1'b0;
  reg clean_stage1 = 1'b0;
  reg clean_stage2 = 1'b0;
  reg clean_stage3 = 1'b0;
  reg clean_accumulator = 1'b0;
  reg clean_drain = 1'b0;
  reg cleared = 1'b0;

  always @(posedge clk) begin
    if (gold_reset) begin
      clean_distribution <= 1'b0;
      clean_lane <= 1'b0;
      clean_stage1 <= 1'b0;
      clean_stage2 <= 1'b0;
      clean_stage3 <= 1'b0;
      clean_accumulator <= 1'b0;
      clean_drain <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if (gold_accumulate_clear) cleared <= 1'b1;
      if (gold_distribution_enable) clean_distribution <= 1'b1;
      if (gold_lane_enable) clean_lane <= clean_distribution;
      if (gold_product_enable[0]) clean_stage1 <= clean_lane;
      if (gold_product_enable[1]) clean_stage2 <= clean_stage1;
      if (gold_product_enable[2]) clean_stage3 <= clean_stage2;
      if (gold_accumulate_enable) clean_accumulator <= gold_accumulate_clear || (clean_accumulator && clean_stage3);
      if (gold_drain_enable) clean_drain <= clean_accumulator && clean_stage3;
    end
  end

  // Lemmas: control, window and rounding stage agree; a clean bank agrees;
  // a slot finds the banks before it clean; the accumulator is clean once
  // the first slot after a reset has cleared it, and every later slot
  // follows that one down the pipeline; the rounding stage walks clean drain
  // registers only.
  wire first_in_flight = (gold_slot_first[0] && gold_slot_valid[0]) || |gold_slot_first[5:1];

  always @* begin
    if (checking) begin
      assert ({gold_slot_valid, gold_slot_first, gold_slot_last, gold_slot_shift, gold_slot_bank, gold_slot_address, gold_write_valid, gold_write_bank, gold_write_address, gold_select, gold_reset, gold_reset_n_delayed, gold_write_data, gold_window, gold_stage1_value, gold_stage1_round, gold_stage1_valid, gold_result_valid_flop, gold_result_data_flop} == {gate_slot_valid, gate_slot_first, gate_slot_last, gate_slot_shift, gate_slot_bank, gate_slot_address, gate_write_valid, gate_write_bank, gate_write_address, gate_select, gate_reset, gate_reset_n_delayed, gate_write_data, gate_window, gate_stage1_value, gate_stage1_round, gate_stage1_valid, gate_result_valid_flop, gate_result_data_flop});
      assert (!clean_distribution || {gold_distribution} == {gate_distribution});
      assert (!clean_lane || {gold_lane0_copy, gold_lane1_copy, gold_lane2_copy, gold_lane3_copy, gold_lane4_copy, gold_lane5_copy} == {gate_lane0_copy, gate_lane1_copy, gate_lane2_copy, gate_lane3_copy, gate_lane4_copy, gate_lane5_copy});
      assert (!clean_stage1 || {gold_lane0_stage1_one_i, gold_lane0_stage1_two_i, gold_lane0_stage1_negative_i, gold_lane0_stage1_one_q, gold_lane0_stage1_two_q, gold_lane0_stage1_negative_q, gold_lane0_stage1_sample_i, gold_lane0_stage1_sample_q, gold_lane1_stage1_one_i, gold_lane1_stage1_two_i, gold_lane1_stage1_negative_i, gold_lane1_stage1_one_q, gold_lane1_stage1_two_q, gold_lane1_stage1_negative_q, gold_lane1_stage1_sample_i, gold_lane1_stage1_sample_q, gold_lane2_stage1_one_i, gold_lane2_stage1_two_i, gold_lane2_stage1_negative_i, gold_lane2_stage1_one_q, gold_lane2_stage1_two_q, gold_lane2_stage1_negative_q, gold_lane2_stage1_sample_i, gold_lane2_stage1_sample_q, gold_lane3_stage1_one_i, gold_lane3_stage1_two_i, gold_lane3_stage1_negative_i, gold_lane3_stage1_one_q, gold_lane3_stage1_two_q, gold_lane3_stage1_negative_q, gold_lane3_stage1_sample_i, gold_lane3_stage1_sample_q, gold_lane4_stage1_one_i, gold_lane4_stage1_two_i, gold_lane4_stage1_negative_i, gold_lane4_stage1_one_q, gold_lane4_stage1_two_q, gold_lane4_stage1_negative_q, gold_lane4_stage1_sample_i, gold_lane4_stage1_sample_q, gold_lane5_stage1_one_i, gold_lane5_stage1_two_i, gold_lane5_stage1_negative_i, gold_lane5_stage1_one_q, gold_lane5_stage1_two_q, gold_lane5_stage1_negative_q, gold_lane5_stage1_sample_i, gold_lane5_stage1_sample_q} == {gate_lane0_stage1_one_i, gate_lane0_stage1_two_i, gate_lane0_stage1_negative_i, gate_lane0_stage1_one_q, gate_lane0_stage1_two_q, gate_lane0_stage1_negative_q, gate_lane0_stage1_sample_i, gate_lane0_stage1_sample_q, gate_lane1_stage1_one_i, gate_lane1_stage1_two_i, gate_lane1_stage1_negative_i, gate_lane1_stage1_one_q, gate_lane1_stage1_two_q, gate_lane1_stage1_negative_q, gate_lane1_stage1_sample_i, gate_lane1_stage1_sample_q, gate_lane2_stage1_one_i, gate_lane2_stage1_two_i, gate_lane2_stage1_negative_i, gate_lane2_stage1_one_q, gate_lane2_stage1_two_q, gate_lane2_stage1_negative_q, gate_lane2_stage1_sample_i, gate_lane2_stage1_sample_q, gate_lane3_stage1_one_i, gate_lane3_stage1_two_i, gate_lane3_stage1_negative_i, gate_lane3_stage1_one_q, gate_lane3_stage1_two_q, gate_lane3_stage1_negative_q, gate_lane3_stage1_sample_i, gate_lane3_stage1_sample_q, gate_lane4_stage1_one_i, gate_lane4_stage1_two_i, gate_lane4_stage1_negative_i, gate_lane4_stage1_one_q, gate_lane4_stage1_two_q, gate_lane4_stage1_negative_q, gate_lane4_stage1_sample_i, gate_lane4_stage1_sample_q, gate_lane5_stage1_one_i, gate_lane5_stage1_two_i, gate_lane5_stage1_negative_i, gate_lane5_stage1_one_q, gate_lane5_stage1_two_q, gate_lane5_stage1_negative_q, gate_lane5_stage1_sample_i, gate_lane5_stage1_sample_q});
      assert (!clean_stage2 || {gold_lane0_stage2_i, gold_lane0_stage2_q, gold_lane1_stage2_i, gold_lane1_stage2_q, gold_lane2_stage2_i, gold_lane2_stage2_q, gold_lane3_stage2_i, gold_lane3_stage2_q, gold_lane4_stage2_i, gold_lane4_stage2_q, gold_lane5_stage2_i, gold_lane5_stage2_q} == {gate_lane0_stage2_i, gate_lane0_stage2_q, gate_lane1_stage2_i, gate_lane1_stage2_q, gate_lane2_stage2_i, gate_lane2_stage2_q, gate_lane3_stage2_i, gate_lane3_stage2_q, gate_lane4_stage2_i, gate_lane4_stage2_q, gate_lane5_stage2_i, gate_lane5_stage2_q});
      assert (!clean_stage3 || {gold_lane0_stage3_sum_i, gold_lane0_stage3_carry_i, gold_lane0_stage3_sum_q, gold_lane0_stage3_carry_q, gold_lane1_stage3_sum_i, gold_lane1_stage3_carry_i, gold_lane1_stage3_sum_q, gold_lane1_stage3_carry_q, gold_lane2_stage3_sum_i, gold_lane2_stage3_carry_i, gold_lane2_stage3_sum_q, gold_lane2_stage3_carry_q, gold_lane3_stage3_sum_i, gold_lane3_stage3_carry_i, gold_lane3_stage3_sum_q, gold_lane3_stage3_carry_q, gold_lane4_stage3_sum_i, gold_lane4_stage3_carry_i, gold_lane4_stage3_sum_q, gold_lane4_stage3_carry_q, gold_lane5_stage3_sum_i, gold_lane5_stage3_carry_i, gold_lane5_stage3_sum_q, gold_lane5_stage3_carry_q} == {gate_lane0_stage3_sum_i, gate_lane0_stage3_carry_i, gate_lane0_stage3_sum_q, gate_lane0_stage3_carry_q, gate_lane1_stage3_sum_i, gate_lane1_stage3_carry_i, gate_lane1_stage3_sum_q, gate_lane1_stage3_carry_q, gate_lane2_stage3_sum_i, gate_lane2_stage3_carry_i, gate_lane2_stage3_sum_q, gate_lane2_stage3_carry_q, gate_lane3_stage3_sum_i, gate_lane3_stage3_carry_i, gate_lane3_stage3_sum_q, gate_lane3_stage3_carry_q, gate_lane4_stage3_sum_i, gate_lane4_stage3_carry_i, gate_lane4_stage3_sum_q, gate_lane4_stage3_carry_q, gate_lane5_stage3_sum_i, gate_lane5_stage3_carry_i, gate_lane5_stage3_sum_q, gate_lane5_stage3_carry_q});
      assert (!clean_accumulator || {gold_lane0_accumulator_i, gold_lane0_accumulator_q, gold_lane1_accumulator_i, gold_lane1_accumulator_q, gold_lane2_accumulator_i, gold_lane2_accumulator_q, gold_lane3_accumulator_i, gold_lane3_accumulator_q, gold_lane4_accumulator_i, gold_lane4_accumulator_q, gold_lane5_accumulator_i, gold_lane5_accumulator_q} == {gate_lane0_accumulator_i, gate_lane0_accumulator_q, gate_lane1_accumulator_i, gate_lane1_accumulator_q, gate_lane2_accumulator_i, gate_lane2_accumulator_q, gate_lane3_accumulator_i, gate_lane3_accumulator_q, gate_lane4_accumulator_i, gate_lane4_accumulator_q, gate_lane5_accumulator_i, gate_lane5_accumulator_q});
      assert (!clean_drain || {gold_lane0_drain_i, gold_lane0_drain_q, gold_lane0_sticky_i, gold_lane0_sticky_q, gold_lane1_drain_i, gold_lane1_drain_q, gold_lane1_sticky_i, gold_lane1_sticky_q, gold_lane2_drain_i, gold_lane2_drain_q, gold_lane2_sticky_i, gold_lane2_sticky_q, gold_lane3_drain_i, gold_lane3_drain_q, gold_lane3_sticky_i, gold_lane3_sticky_q, gold_lane4_drain_i, gold_lane4_drain_q, gold_lane4_sticky_i, gold_lane4_sticky_q, gold_lane5_drain_i, gold_lane5_drain_q, gold_lane5_sticky_i, gold_lane5_sticky_q} == {gate_lane0_drain_i, gate_lane0_drain_q, gate_lane0_sticky_i, gate_lane0_sticky_q, gate_lane1_drain_i, gate_lane1_drain_q, gate_lane1_sticky_i, gate_lane1_sticky_q, gate_lane2_drain_i, gate_lane2_drain_q, gate_lane2_sticky_i, gate_lane2_sticky_q, gate_lane3_drain_i, gate_lane3_drain_q, gate_lane3_sticky_i, gate_lane3_sticky_q, gate_lane4_drain_i, gate_lane4_drain_q, gate_lane4_sticky_i, gate_lane4_sticky_q, gate_lane5_drain_i, gate_lane5_drain_q, gate_lane5_sticky_i, gate_lane5_sticky_q});
      assert (!gold_slot_valid[2] || clean_distribution);
      assert (!gold_slot_valid[3] || clean_lane);
      assert (!gold_slot_valid[4] || clean_stage1);
      assert (!gold_slot_valid[5] || clean_stage2);
      assert (!gold_slot_valid[6] || (clean_stage3 && clean_accumulator));
      assert ((gold_slot_first[5:1] & ~gold_slot_valid[5:1]) == 5'd0);
      assert ((gold_slot_last[6:1] & ~gold_slot_valid[6:1]) == 6'd0);
      assert (!cleared || clean_accumulator);
      assert (!stepped || cleared || first_in_flight);
      assert (!gold_slot_valid[6] || cleared);
      assert (!(gold_slot_valid[5] && !gold_slot_first[5]) || cleared);
      assert (!(gold_slot_valid[4] && !gold_slot_first[4]) || cleared || gold_slot_first[5]);
      assert (!(gold_slot_valid[3] && !gold_slot_first[3]) || cleared || |gold_slot_first[5:4]);
      assert (!(gold_slot_valid[2] && !gold_slot_first[2]) || cleared || |gold_slot_first[5:3]);
      assert (!(gold_slot_valid[1] && !gold_slot_first[1]) || cleared || |gold_slot_first[5:2]);
      assert (!stepped || gold_slot_valid != 7'd0 || (clean_distribution && clean_lane && clean_stage1 && clean_stage2 && clean_stage3));
      assert (gold_select == 12'd0 || clean_drain);
    end
  end

endmodule
