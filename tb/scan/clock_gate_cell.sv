// Clock gate cell model

module CLOCK_GATE_CELL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // pass the enable while the clock is low
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
