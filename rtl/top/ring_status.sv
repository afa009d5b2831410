// Status register, clk side

module ring_status (
  input  logic       clk,
  input  logic       reset,

  // write-1-to-clear handshake from the ring side
  input  logic       request,
  input  logic [4:2] clear_mask,
  output logic       acknowledge,

  // status sources
  input  logic       weights_valid,
  input  logic       lanes_waiting,
  input  logic       set_block_error,
  input  logic       set_rowset_dropped,
  output logic [3:0] status
);

  // follow the request one edge behind, so its rise is a one-cycle strobe
  logic request_synced;
  logic clear_strobe;

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign clear_strobe = request_synced & ~acknowledge;

  // The mask has been stable since the request rose on the ring side, two
  // synchronizer edges before the strobe. Bit 4 has no sticky bit yet, but
  // its clear stays a net for a later status bit.
  (* keep *) logic [4:2] status_clear;

  assign status_clear = {3{clear_strobe}} & clear_mask;

  // sticky bits, a set wins over a clear in the same cycle
  logic block_error;
  logic rowset_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_error <= 1'b0;
      rowset_dropped <= 1'b0;
    end else begin
      block_error <= set_block_error | (block_error & ~status_clear[2]);
      rowset_dropped <= set_rowset_dropped | (rowset_dropped & ~status_clear[3]);
    end
  end

  assign status = {rowset_dropped, block_error, lanes_waiting, weights_valid};

  logic unused_clear;

  assign unused_clear = status_clear[4];

endmodule
