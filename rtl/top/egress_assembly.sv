// Result beat assembly for one partition

module egress_assembly
  import kspace_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  result_valid,
  input  logic [15:0]           result_data,

  // sample j in bits 32j+31:32j, I low
  output logic [32*LANES-1:0]   samples
);

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (result_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  // values arrive lane 0 I first, so shift in from the top
  always_ff @(posedge shift_clk) begin
    samples <= {result_data, samples[32*LANES-1:16]};
  end

endmodule
