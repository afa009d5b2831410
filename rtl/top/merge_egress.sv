// Egress merge of acquired and filled rows

module merge_egress
  import kspace_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,
  input  logic                scan_en,

  // AXI4-Stream egress
  output logic [255:0]        m_axis_tdata,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                m_axis_tlast,
  output logic [0:0]          m_axis_tuser,

  // copies from the ingress
  input  logic                copy_valid,
  input  logic [255:0]        copy_data,
  input  logic                copy_tuser,
  input  logic                copy_tlast,
  output logic                copy_room,

  // filled-row block
  input  logic                filled_start,
  input  logic [7:0]          filled_exponent,
  input  logic [7:0]          filled_row,
  input  logic                phase_issue,
  output logic                phase_room,
  output logic                filled_open,

  // partition results, in lockstep
  input  logic [3:0]          result_valid,
  input  logic [3:0][15:0]    result_data
);

  // Four beats of buffer. The ingress can still deliver three copies after
  // copy_room falls (its output register, its lag register and one take).
  // A phase is four beats, and the assembly registers hold a second phase
  // behind the buffer, so the sequencer can issue the next phase while the
  // results of the one before are still in the lanes.
  localparam int DEPTH = 4;
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int VALUES = 2 * LANES;
  localparam int VALID_LAST = 256 - (GROUPS - 1) * LANES;

  // beat buffer and pins
  logic         push;
  logic [257:0] push_beat;
  logic         full;
  logic [COUNT-1:0] level;
  logic         pop;

  egress_fifo #(
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .push         (push),
    .push_beat    (push_beat),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .full         (full),
    .level        (level),
    .pop          (pop)
  );

  // assemble one beat per partition
  logic [3:0][32*LANES-1:0] samples;

  for (genvar p = 0; p < 4; p++) begin : g_assembly
    egress_assembly u_assembly (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .result_valid(result_valid[p]),
      .result_data (result_data[p]),
      .samples     (samples[p])
    );
  end

  // count values to find the end of a phase; the results come late in
  // the cycle, so the compare is made a value ahead
  logic [3:0] value_count;
  logic       value_last;
  logic       arrival;
  logic       arrived;

  assign arrival = result_valid[0] & value_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_count <= 4'd0;
      value_last <= 1'b0;
      arrived <= 1'b0;
    end else begin
      if (arrival) begin
        value_count <= 4'd0;
        value_last <= 1'b0;
      end else if (result_valid[0]) begin
        value_count <= value_count + 4'd1;
        value_last <= value_count == 4'(VALUES - 2);
      end
      arrived <= arrival;
    end
  end

  // position of the next phase in the block, moved in the cycle after an
  // arrival
  logic [7:0] group;
  logic [1:0] coil;
  logic       last_group;
  logic       final_phase;

  always_ff @(posedge clk) begin
    if (reset | filled_start) begin
      group <= 8'd0;
      coil <= 2'd0;
    end else if (arrived) begin
      coil <= coil + 2'd1;
      if (coil == 2'd3) begin
        group <= group + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_group <= 1'b0;
      final_phase <= 1'b0;
    end else if (arrival) begin
      last_group <= group == 8'(GROUPS - 1);
      final_phase <= (group == 8'(GROUPS - 1)) & (coil == 2'd3);
    end
  end

  // filled-row header
  logic       header_clk;
  logic [7:0] header_exponent;
  logic [7:0] header_row;

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (filled_start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_exponent <= filled_exponent;
    header_row <= filled_row;
  end

  // Choose the beat to push. Copies come only while no filled row is open,
  // because copy_room stays low from filled_start to the block's last beat,
  // so the register filled_open selects the source and copy_valid stays off
  // the wide multiplexer. A pending header or result beat implies an open
  // filled row, which keeps that heavily loaded register out of the credit
  // logic. The header goes before the results of its block.
  logic       header_pending;
  logic [2:0] beats_left;
  logic [1:0] push_partition;
  logic       header_push;
  logic       result_push;
  logic       result_last;

  assign header_push = header_pending & ~full;
  assign result_push = ~header_pending & (beats_left != 3'd0) & ~full;
  assign result_last = final_phase & (push_partition == 2'd3);
  assign push = copy_valid | header_push | result_push;

  // zero the lanes past column 255 and the samples above the lanes
  logic [32*LANES-1:0] result_samples;

  always_comb begin
    result_samples = samples[push_partition];
    for (int j = VALID_LAST; j < LANES; j++) begin
      if (last_group) begin
        result_samples[32*j +: 32] = 32'd0;
      end
    end
  end

  always_comb begin
    if (~filled_open) begin
      push_beat = {copy_tuser, copy_tlast, copy_data};
    end else if (header_pending) begin
      push_beat = {1'b1, 1'b0, 232'd0, header_row, header_exponent, 4'd0, KIND_FILLED};
    end else begin
      push_beat = {1'b0, result_last, (256 - 32 * LANES)'(0), result_samples};
    end
  end

  // Beats reserved for the filled row: four for each issued phase until its
  // beats are pushed. An arrival only moves them into the assembly
  // registers, so the late result inputs stay out of the credit.
  logic [3:0] phase_beats;
  logic [3:0] phase_beats_next;
  logic       filled_open_next;
  logic       header_pending_next;

  assign phase_beats_next = phase_beats + {phase_issue, 2'd0} - 4'(result_push);
  assign filled_open_next = filled_start | (filled_open & ~(result_push & result_last));
  assign header_pending_next = filled_start | (header_pending & ~header_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_open <= 1'b0;
      header_pending <= 1'b0;
      beats_left <= 3'd0;
      push_partition <= 2'd0;
      phase_beats <= 4'd0;
    end else begin
      filled_open <= filled_open_next;
      header_pending <= header_pending_next;
      beats_left <= arrival ? 3'd4 : beats_left - 3'(result_push);
      push_partition <= push_partition + 2'(result_push);
      phase_beats <= phase_beats_next;
    end
  end

  // A new phase needs four beats beyond those in the buffer, the header and
  // the reserved ones. The ready pin is late, so both outcomes of the pop
  // are prepared.
  logic [4:0] reserved;
  logic       phase_room_next;
  logic       copy_room_next;

  assign reserved = 5'(level) + 5'(phase_beats_next) + 5'(header_pending_next);
  assign phase_room_next = pop ? (reserved <= 5'(DEPTH + 1)) : (reserved <= 5'(DEPTH));
  assign copy_room_next = ~filled_open_next & (pop ? (level <= COUNT'(DEPTH - 2)) : (level <= COUNT'(DEPTH - 3)));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_room <= 1'b0;
      copy_room <= 1'b0;
    end else begin
      phase_room <= phase_room_next;
      copy_room <= copy_room_next;
    end
  end

endmodule
