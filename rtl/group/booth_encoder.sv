// Radix-4 Booth encoder

module booth_encoder (
  input  logic [15:0] multiplier,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  // append the implicit zero below bit 0
  logic [16:0] extended;

  assign extended = {multiplier, 1'b0};

  // encode each overlapping group of three bits
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low = extended[2*digit];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;
  end

endmodule
