// Weight memories and distribution

module weight_path
  import kspace_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // write data port
  input  logic [31:0]           weight_data,

  // bank accesses, one bank per kernel column
  input  logic [4:0]            memory_enable,
  input  logic [4:0]            memory_write,
  input  logic [7:0]            memory_address,

  // bank read one cycle earlier, one-hot
  input  logic [4:0]            bank_select,

  // register enables
  input  logic                  distribution_enable,
  input  logic                  lane_enable,

  output logic [LANES-1:0][31:0] lane_weight
);

  // register the write data at the port
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= weight_data;
  end

  // read or write the five banks
  logic [4:0][31:0] read_data;

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    weight_memory u_memory (
      .clk       (clk),
      .enable    (memory_enable[bank]),
      .write     (memory_write[bank]),
      .address   (memory_address),
      .write_data(write_data),
      .read_data (read_data[bank])
    );
  end

  // A bank that was not enabled puts out an unknown word, so the select is
  // an AND-OR of the bank that was read and never a plain index.
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 5; bank++) begin
      selected = selected | (read_data[bank] & {32{bank_select[bank]}});
    end
  end

  // register the selected weight in the centre of the partition
  logic distribution_clk;
  logic [31:0] distribution;

  clock_gate u_distribution_gate (
    .clk      (clk),
    .enable   (distribution_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(distribution_clk)
  );

  always_ff @(posedge distribution_clk) begin
    distribution <= selected;
  end

  // copy it into a register beside each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_copy;

    clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (lane_enable),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_copy <= distribution;
    end

    assign lane_weight[lane] = lane_copy;
  end

endmodule
