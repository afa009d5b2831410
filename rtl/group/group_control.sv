// Partition control

module group_control
  import kspace_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // slot control from the sequencer
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic [2:0]           step_bank,
  input  logic [7:0]           step_addr,

  // weight writes
  input  logic                 weight_write,
  input  logic [2:0]           weight_bank,
  input  logic [7:0]           weight_addr,

  // internal reset, active high
  output logic                 reset,

  // weight memories and distribution
  output logic [4:0]           memory_enable,
  output logic [4:0]           memory_write,
  output logic [7:0]           memory_address,
  output logic [4:0]           bank_select,
  output logic                 distribution_enable,
  output logic                 lane_enable,

  // window register
  output logic                 window_shift,

  // lanes
  output logic [2:0]           product_enable,
  output logic                 accumulate_enable,
  output logic                 accumulate_clear,
  output logic                 drain_enable,

  // rounding stage, one-hot over the drain values
  output logic [2*LANES-1:0]   select
);

  // Register the reset port twice: the first flop sits at the port, and the
  // second has a full cycle to reach every control register and clock gate.
  logic reset_n_delayed;

  always_ff @(posedge clk) begin
    reset_n_delayed <= rst_n;
    reset <= ~reset_n_delayed;
  end

  // Slot control is kept per edge: slot_valid[e] is the register that loads
  // at edge e of the slot, counting the step input register as edge 1.
  logic [7:1] slot_valid;
  logic [6:1] slot_first;
  logic [7:1] slot_last;
  logic [3:2] slot_shift;
  logic [2:0] slot_bank;
  logic [7:0] slot_address;

  // register the step port
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[1] <= 1'b0;
      slot_first[1] <= 1'b0;
      slot_last[1] <= 1'b0;
    end else begin
      slot_valid[1] <= step_valid;
      slot_first[1] <= step_first;
      slot_last[1] <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_bank <= step_bank;
    slot_address <= step_addr;
  end

  // register the weight write port
  logic       write_valid;
  logic [2:0] write_bank;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= weight_write;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= weight_bank;
    write_address <= weight_addr;
  end

  // decode the bank access; writes and slots never meet in one cycle
  logic [4:0] bank_read;

  always_comb begin
    for (int bank = 0; bank < 5; bank++) begin
      bank_read[bank] = slot_valid[1] & (slot_bank == 3'(bank));
      memory_write[bank] = write_valid & (write_bank == 3'(bank));
      memory_enable[bank] = bank_read[bank] | memory_write[bank];
    end
  end

  assign memory_address = write_valid ? write_address : slot_address;

  // edge 2: bank select, qualified first and last, window shift
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= '0;
      slot_valid[2] <= 1'b0;
      slot_first[2] <= 1'b0;
      slot_last[2] <= 1'b0;
      slot_shift[2] <= 1'b0;
    end else begin
      bank_select <= bank_read;
      slot_valid[2] <= slot_valid[1];
      slot_first[2] <= slot_valid[1] & slot_first[1];
      slot_last[2] <= slot_valid[1] & slot_last[1];
      slot_shift[2] <= slot_valid[1] & (slot_bank != 3'd0);
    end
  end

  // edges 3 to 7: carry the slot down the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[7:3] <= '0;
      slot_first[6:3] <= '0;
      slot_last[7:3] <= '0;
      slot_shift[3] <= 1'b0;
    end else begin
      slot_valid[7:3] <= slot_valid[6:2];
      slot_first[6:3] <= slot_first[5:2];
      slot_last[7:3] <= slot_last[6:2];
      slot_shift[3] <= slot_shift[2];
    end
  end

  // enables of the gated register banks, one edge ahead of their load
  assign distribution_enable = slot_valid[2];
  assign lane_enable = slot_valid[3];
  assign window_shift = slot_shift[3];
  assign product_enable = slot_valid[6:4];
  assign drain_enable = slot_last[7];

  // clear the accumulators at the edge before a first slot reaches them
  assign accumulate_enable = slot_valid[7] | slot_first[6];
  assign accumulate_clear = slot_first[6];

  // walk the drain values from edge 8, one per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
    end else begin
      select <= {select[2*LANES-2:0], slot_last[7]};
    end
  end

endmodule
