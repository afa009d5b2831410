// Partition miter on both clock edges

module miter (
  input          reset_request,
  input          window_load_in,
  input  [319:0] window_data_in,
  input          step_valid_in,
  input          step_first_in,
  input          step_last_in,
  input  [2:0]   step_bank_in,
  input  [7:0]   step_addr_in,
  input          weight_write_in,
  input  [2:0]   weight_bank_in,
  input  [7:0]   weight_addr_in,
  input  [31:0]  weight_data_in
);

  // clk toggles on every step, and the inputs move after its rising edge,
  // as they come from registers of the top
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  reg         window_load;
  reg [319:0] window_data;
  reg         step_valid;
  reg         step_first;
  reg         step_last;
  reg [2:0]   step_bank;
  reg [7:0]   step_addr;
  reg         weight_write;
  reg [2:0]   weight_bank;
  reg [7:0]   weight_addr;
  reg [31:0]  weight_data;

  always @(posedge clk) begin
    window_load <= window_load_in;
    window_data <= window_data_in;
    step_valid <= step_valid_in;
    step_first <= step_first_in;
    step_last <= step_last_in;
    step_bank <= step_bank_in;
    step_addr <= step_addr_in;
    weight_write <= weight_write_in;
    weight_bank <= weight_bank_in;
    weight_addr <= weight_addr_in;
    weight_data <= weight_data_in;
  end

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

  // A target coil takes 320 slots, so two slots with step_last are always
  // more than 2 x LANES cycles apart, and the drained values of one never
  // meet the drain of the next.
  reg [3:0] since_last = 4'd0;

  always @(posedge clk) begin
    if (step_valid && step_last) begin
      since_last <= 4'd0;
    end else if (since_last != 4'd15) begin
      since_last <= since_last + 4'd1;
    end
  end

  always @* begin
    assume (released == 2'd2 || !step_valid);
    assume (!step_valid || stepped || step_first);
    assume (!(step_valid && step_last) || since_last >= 4'd12 || !stepped);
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

endmodule
