// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // open the gate during reset so that gated registers take their reset
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
