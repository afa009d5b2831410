// Ingress pin registers and skid buffer

module ingress_skid
  import kspace_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // AXI4-Stream pins
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  // oldest beat, consumed by take
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_last,
  output logic         head_user,
  output logic         head_weights,
  output logic         head_rowset,
  input  logic         take,
  input  logic         payload_take,
  input  logic         header_open,

  // a beat moved on the pins at the previous edge
  output logic         beat_taken
);

  // Capture the pins. The header kinds are decoded on the way in, where
  // the input path has time, so the header decode behind the buffer is a
  // single bit.
  localparam int BEAT = 260;

  logic            pin_valid;
  logic [BEAT-1:0] pin_beat;
  logic            pin_clk;
  logic            pin_weights;
  logic            pin_rowset;

  assign pin_weights = s_axis_tuser[0] & (s_axis_tdata[3:0] == KIND_WEIGHTS);
  assign pin_rowset = s_axis_tuser[0] & (s_axis_tdata[3:0] == KIND_ROWSET);

  always_ff @(posedge clk) begin
    pin_valid <= s_axis_tvalid & s_axis_tready & ~reset;
  end

  clock_gate u_pin_gate (
    .clk      (clk),
    .enable   (s_axis_tready),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= {pin_rowset, pin_weights, s_axis_tuser[0], s_axis_tlast, s_axis_tdata};
  end

  assign beat_taken = pin_valid;

  // two-entry buffer behind the pin register
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic       buffer_empty;
  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign push = pin_valid & ~(take & buffer_empty);
  assign pop = take & ~buffer_empty;
  assign count_next = count + 2'(push) - 2'(pop);

  logic [BEAT-1:0] entry [2];

  // The entry at the write pointer is free whenever the pin register holds
  // a beat, so it may load a beat that is also taken straight away. Only
  // payload takes, known from registers, skip the load to save power, and
  // the header decode stays off the gate enable.
  logic entry_load;

  assign entry_load = pin_valid & ~(buffer_empty & payload_take);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load & (write_pointer == 1'(e))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [BEAT-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= pin_beat;
    end

    assign entry[e] = stored;
  end

  // the empty flag selects the head for every bit, so it is a register of
  // its own rather than a decode of the count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      buffer_empty <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      buffer_empty <= count_next == 2'd0;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // present the oldest beat
  logic [BEAT-1:0] head_beat;

  assign head_beat = buffer_empty ? pin_beat : entry[read_pointer];
  assign head_valid = pin_valid | ~buffer_empty;
  assign head_data = head_beat[255:0];
  assign head_last = head_beat[256];
  assign head_user = head_beat[257];
  assign head_weights = head_beat[258];
  assign head_rowset = head_beat[259];

  // Ready is a register, so the beat in the pin register and one more beat
  // can still arrive after it falls. Keep room for both in the buffer. The
  // take is late, so both outcomes are prepared.
  logic [1:0] count_if_take;
  logic [1:0] count_if_hold;
  logic       ready_if_take;
  logic       ready_if_hold;
  logic       ready_next;

  assign count_if_take = buffer_empty ? count : count + 2'(pin_valid) - 2'd1;
  assign count_if_hold = count + 2'(pin_valid);
  assign ready_if_take = (count_if_take == 2'd0) | ((count_if_take == 2'd1) & ~s_axis_tready);
  assign ready_if_hold = (count_if_hold == 2'd0) | ((count_if_hold == 2'd1) & ~s_axis_tready);
  assign ready_next = take ? ready_if_take : ready_if_hold;

  // Keep the next header off the bus after a block's last beat until the
  // block state behind the buffer can take it, so that a header that must
  // wait for a computation waits with s_axis_tready low.
  logic last_moved;
  logic header_gate;
  logic gate_next;

  assign last_moved = s_axis_tvalid & s_axis_tready & s_axis_tlast;
  assign gate_next = (header_gate | last_moved) & ~header_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_gate <= 1'b0;
    end else begin
      header_gate <= gate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & ~gate_next;
    end
  end

endmodule
