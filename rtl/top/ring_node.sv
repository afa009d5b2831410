// Register ring node

module ring_node
  import kspace_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_port_reset,
  input  logic        scan_en,

  // ring pins
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // clk side
  input  logic        clk,
  input  logic        reset,
  input  logic        weights_valid,
  input  logic        lanes_waiting,
  input  logic        set_block_error,
  input  logic        set_rowset_dropped
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [15:0] ID_VALUE = {8'h4b, 4'(LANES), 4'd1};

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_CLK_RESET = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  // clk side: sticky bits and the end of the handshake
  logic       request;
  logic [4:2] clear_mask;
  logic       acknowledge;
  logic [3:0] status;

  ring_status u_status (
    .clk               (clk),
    .reset             (reset),
    .request           (request),
    .clear_mask        (clear_mask),
    .acknowledge       (acknowledge),
    .weights_valid     (weights_valid),
    .lanes_waiting     (lanes_waiting),
    .set_block_error   (set_block_error),
    .set_rowset_dropped(set_rowset_dropped),
    .status            (status)
  );

  // crossings into ring_clk
  logic       acknowledge_synced;
  logic [3:0] status_synced;
  logic       clk_in_reset;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  synchronizer #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(ring_clk),
    .d  (status),
    .q  (status_synced)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_clk_reset_sync (
    .clk(ring_clk),
    .d  (reset),
    .q  (clk_in_reset)
  );

  // decode the word on the pins
  logic [3:0]  hops;
  logic        response;
  logic        write;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        for_node;
  logic        id_hit;
  logic        status_hit;
  logic        scratch_hit;
  logic        busy;

  assign hops = ring_in_data[31:28];
  assign response = ring_in_data[27];
  assign write = ring_in_data[26];
  assign address = ring_in_data[23:16];
  assign write_data = ring_in_data[15:0];
  assign for_node = ring_in_valid & ~response & (hops == 4'd0);
  assign id_hit = address == ADDRESS_ID;
  assign status_hit = address == ADDRESS_STATUS;
  assign scratch_hit = address == ADDRESS_SCRATCH;

  // A write is busy until the clk side has dropped its acknowledge, so a
  // handshake cut by a ring reset is finished before the next one starts.
  assign busy = request | acknowledge_synced;

  // STATUS read select, kept as a net for a later status bit
  (* keep *) logic status_read;
  logic status_write;
  logic scratch_write;

  assign status_read = for_node & ~write & status_hit & ~clk_in_reset;
  assign status_write = for_node & write & status_hit & ~clk_in_reset & ~busy & ~ring_port_reset;
  assign scratch_write = for_node & write & scratch_hit;

  // answer
  logic [1:0]  answer_status;
  logic [15:0] read_data;
  logic [15:0] answer_data;
  logic [15:0] scratch;

  always_comb begin
    if (status_hit) begin
      if (clk_in_reset) begin
        answer_status = STATUS_CLK_RESET;
      end else if (write & busy) begin
        answer_status = STATUS_BUSY;
      end else begin
        answer_status = STATUS_DONE;
      end
    end else if (scratch_hit | (id_hit & ~write)) begin
      answer_status = STATUS_DONE;
    end else begin
      answer_status = STATUS_NO_REGISTER;
    end
  end

  always_comb begin
    read_data = 16'd0;
    if (id_hit) begin
      read_data = ID_VALUE;
    end
    if (status_read) begin
      read_data = {12'd0, status_synced};
    end
    if (scratch_hit) begin
      read_data = scratch;
    end
  end

  assign answer_data = write ? ((status_hit | scratch_hit) ? write_data : 16'd0) : read_data;

  // pass the word on one cycle later
  logic [31:0] out_word;

  always_comb begin
    if (for_node) begin
      out_word = {4'd0, 1'b1, write, answer_status, address, answer_data};
    end else if (response) begin
      out_word = ring_in_data;
    end else begin
      out_word = {hops - 4'd1, ring_in_data[27:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_reset | ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk      (ring_clk),
    .enable   (ring_in_valid),
    .reset    (ring_reset),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_word;
  end

  // SCRATCH
  logic scratch_clk;

  clock_gate u_scratch_gate (
    .clk      (ring_clk),
    .enable   (scratch_write),
    .reset    (ring_reset),
    .scan_en  (scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (ring_reset) begin
      scratch <= 16'd0;
    end else begin
      scratch <= write_data;
    end
  end

  // Request of the STATUS write handshake. It falls on the acknowledge, on
  // a reset of either side, and the mask holds until the next accepted write.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (status_write) begin
      request <= 1'b1;
    end else if (acknowledge_synced | clk_in_reset) begin
      request <= 1'b0;
    end
  end

  logic mask_clk;

  clock_gate u_mask_gate (
    .clk      (ring_clk),
    .enable   (status_write),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    clear_mask <= write_data[4:2];
  end

endmodule
