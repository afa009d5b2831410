// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic port_reset,
  output logic reset
);

  // Assertion and release are both synchronous, so the port pins that
  // port_reset clears never change between clock edges. The logic behind
  // the ports enters reset one edge after port_reset.
  logic synced_n;

  synchronizer #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (synced_n)
  );

  assign port_reset = ~synced_n;

  always_ff @(posedge clk) begin
    reset <= port_reset;
  end

endmodule
