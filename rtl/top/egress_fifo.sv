// Egress beat buffer and output register

module egress_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // beat in: tuser, tlast, data
  input  logic         push,
  input  logic [257:0] push_beat,

  // AXI4-Stream pins
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,

  // fill state for the credit logic
  output logic         full,
  output logic [$clog2(DEPTH+1)-1:0] level,
  output logic         pop
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   count;
  logic               empty;
  logic               load;

  assign empty = count == '0;
  assign full = count == COUNT'(DEPTH);

  // The ready pin goes straight to the output register's enable and the
  // read side of the buffer, never through a register of its own.
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & ~empty;
  assign level = count + COUNT'(push);

  // storage
  logic [257:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push & (write_pointer == POINTER'(e))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [257:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_beat;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(push);
      read_pointer <= read_pointer + POINTER'(pop);
      count <= level - COUNT'(pop);
    end
  end

  // output register at the pins
  logic         output_clk;
  logic [257:0] head_beat;

  assign head_beat = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= ~empty;
    end
  end

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (pop),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tuser[0] <= head_beat[257];
    m_axis_tlast <= head_beat[256];
    m_axis_tdata <= head_beat[255:0];
  end

endmodule
