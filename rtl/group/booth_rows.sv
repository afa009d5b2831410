// Booth partial-product rows of one product

module booth_rows (
  input  logic [15:0]      multiplicand,
  input  logic [7:0]       one,
  input  logic [7:0]       two,
  input  logic [7:0]       negative,
  output logic [7:0][39:0] rows,
  output logic             last_negative
);

  // multiples of the multiplicand, sign-extended to 17 bits
  logic [16:0] single;
  logic [16:0] double;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Each row holds its multiple with the sign bit inverted, which reads as
  // the signed multiple plus 2^16. The constant row of the tree takes the
  // 2^16 back. The negate bit of a digit rides in the free places of the
  // next row, two columns below its start.
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [16:0] selected;
    logic [16:0] multiple;

    assign selected = ({17{one[digit]}} & single) | ({17{two[digit]}} & double);
    assign multiple = selected ^ {17{negative[digit]}};

    if (digit == 0) begin : g_first
      assign rows[digit] = {23'b0, ~multiple[16], multiple[15:0]};
    end else begin : g_next
      assign rows[digit] = 40'({~multiple[16], multiple[15:0], 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end
  end

  // the last negate bit has no next row and goes to the constant row
  assign last_negative = negative[7];

endmodule
