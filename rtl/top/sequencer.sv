// Slot sequencer

module sequencer
  import kspace_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // row-set handoff
  input  logic                rowset_ready,
  input  logic                rowset_loaded,
  input  logic [7:0]          rowset_exponent,
  input  logic [7:0]          rowset_target_row,
  input  logic [7:0]          weight_exponent,
  input  logic                beat_taken,
  output logic                computing,
  output logic                lanes_waiting,

  // filled-row block and phase credit
  output logic                filled_start,
  output logic [7:0]          filled_exponent,
  output logic [7:0]          filled_row,
  output logic                phase_issue,
  input  logic                phase_room,

  // slot control to the partitions
  output logic                step_valid,
  output logic                step_first,
  output logic                step_last,
  output logic [2:0]          step_bank,
  output logic [7:0]          step_addr,

  // coil memory reads
  output logic [15:0]         read_enable,
  output logic [7:0]          read_address,
  output logic [1:0]          read_word,

  // window controls, valid with the read that completes the window
  output logic                window_valid,
  output logic                window_virtual,
  output logic [1:0]          window_offset,
  output logic [WINDOW-1:0]   window_mask
);

  // A window spans this many coil memory words. The slot counters run
  // LEAD cycles ahead of step_*, so the slot with kernel column k issues the
  // read of word k and the last word is read two edges before the window
  // register loads.
  localparam int WORDS = (WINDOW + 6) / 4;
  localparam int LEAD = WORDS - 1;

  // The final slot is in the accumulators seven edges after its step: three
  // to the window and lane weight registers, three multiply stages and the
  // accumulate. computing falls in the cycle after that edge.
  localparam int LANE_EDGES = 7;
  localparam int DRAIN = LEAD + LANE_EDGES;

  // start one cycle after the handoff
  logic start;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_start <= 1'b0;
    end else begin
      filled_start <= rowset_ready;
    end
  end

  assign start = filled_start;

  // latch exponent and row at the handoff
  logic header_clk;

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (rowset_ready),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    filled_exponent <= rowset_exponent + weight_exponent;
    filled_row <= rowset_target_row;
  end

  // slot counters, with the group held as its column and as the first
  // window column (two's complement, bits 7:2 the word, 1:0 the offset)
  logic       active;
  logic [8:0] column;
  logic [7:0] natural_start;
  logic [7:0] virtual_start;
  logic       last_group;
  logic [1:0] coil;
  logic       row;
  logic [4:0] channel;
  logic [2:0] kernel;

  // last-slot flags, kept as registers to keep the decode off the
  // counters' own paths
  logic phase_start;
  logic last_kernel;
  logic last_channel;
  logic last_coil;
  logic phase_end;
  logic group_end;
  logic final_slot;
  logic issue;

  assign phase_end = row & last_channel & last_kernel;
  assign group_end = phase_end & last_coil;
  assign final_slot = group_end & last_group;

  // hold only at a phase boundary, so no phase is cut by back-pressure
  assign issue = active & (phase_room | ~phase_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue & final_slot) begin
      active <= 1'b0;
    end
  end

  logic counter_clk;

  clock_gate u_counter_gate (
    .clk      (clk),
    .enable   (issue | start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset | start) begin
      column <= '0;
      natural_start <= 8'(-2);
      virtual_start <= 8'(255 - LANES);
      last_group <= GROUPS == 1;
      coil <= '0;
      row <= 1'b0;
      channel <= '0;
      kernel <= '0;
      phase_start <= 1'b1;
      last_kernel <= 1'b0;
      last_channel <= 1'b0;
      last_coil <= 1'b0;
    end else begin
      kernel <= last_kernel ? 3'd0 : kernel + 3'd1;
      if (last_kernel) begin
        channel <= channel + 5'd1;
      end
      if (last_kernel & last_channel) begin
        row <= ~row;
      end
      if (phase_end) begin
        coil <= coil + 2'd1;
      end
      phase_start <= phase_end;
      last_kernel <= kernel == 3'd3;
      if (last_kernel) begin
        last_channel <= channel == 5'd30;
      end
      if (phase_end) begin
        last_coil <= coil == 2'd2;
      end
      if (group_end) begin
        column <= column + 9'(LANES);
        natural_start <= natural_start + 8'(LANES);
        virtual_start <= virtual_start - 8'(LANES);
        last_group <= column == 9'((GROUPS - 2) * LANES);
      end
    end
  end

  // phase credit and status
  logic finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_issue <= 1'b0;
      finished <= 1'b0;
      lanes_waiting <= 1'b0;
    end else begin
      phase_issue <= issue & phase_start;
      finished <= issue & final_slot;
      lanes_waiting <= ~(computing | rowset_ready | rowset_loaded | beat_taken);
    end
  end

  // hold computing until the final slot has left the lanes
  logic [3:0] drain_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      computing <= 1'b0;
      drain_count <= '0;
    end else if (rowset_ready) begin
      computing <= 1'b1;
    end else if (finished) begin
      drain_count <= 4'(DRAIN - 1);
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
      if (drain_count == 4'd1) begin
        computing <= 1'b0;
      end
    end
  end

  // Positions outside the row read zero, and so does position 0 of a
  // virtual channel. The masks follow the column one cycle late, which is
  // safe because a window takes them with its last read, at least two
  // slots into the group.
  logic [9:0]        position [WINDOW];
  logic [WINDOW-1:0] natural_mask;
  logic [WINDOW-1:0] virtual_mask;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      natural_mask[i] <= (position[i] < 10'd2) | (position[i] > 10'd257);
      virtual_mask[i] <= (position[i] < 10'd3) | (position[i] > 10'd257);
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      position[i] = {1'b0, column} + 10'(i);
    end
  end

  // word address, wrapped inside the row slot: words outside the row are
  // read anyway and every position they cover is masked
  logic       read_now;
  logic       window_now;
  logic [5:0] base_word;
  logic [5:0] word;

  assign read_now = issue & (kernel < 3'(WORDS));
  assign window_now = issue & (kernel == 3'(WORDS - 1));
  assign base_word = channel[4] ? virtual_start[7:2] : natural_start[7:2];
  assign word = base_word + {3'd0, kernel};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      window_valid <= 1'b0;
    end else begin
      read_enable <= {15'd0, read_now} << channel[3:0];
      window_valid <= window_now;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_now),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  // a virtual window counts its offset from the reversed end
  always_ff @(posedge read_clk) begin
    read_address <= {channel[4], row, word};
    read_word <= kernel[1:0];
    window_virtual <= channel[4];
    window_offset <= channel[4] ? ~virtual_start[1:0] : natural_start[1:0];
    window_mask <= channel[4] ? virtual_mask : natural_mask;
  end

  // step pipeline, stage LEAD-1 drives the partitions
  logic [LEAD-1:0] pipe_valid;
  logic [LEAD-1:0] pipe_first;
  logic [LEAD-1:0] pipe_last;
  logic [LEAD-1:0] pipe_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LEAD-2:0], issue};
      pipe_first <= {pipe_first[LEAD-2:0], issue & phase_start};
      pipe_last <= {pipe_last[LEAD-2:0], issue & phase_end};
    end
  end

  assign pipe_load = {pipe_valid[LEAD-2:0], issue};

  for (genvar s = 0; s < LEAD; s++) begin : g_pipe
    logic       stage_clk;
    logic [2:0] bank;
    logic [7:0] addr;

    clock_gate u_pipe_gate (
      .clk      (clk),
      .enable   (pipe_load[s]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    if (s == 0) begin : g_load
      always_ff @(posedge stage_clk) begin
        bank <= kernel;
        addr <= {coil, row, channel};
      end
    end else begin : g_move
      always_ff @(posedge stage_clk) begin
        bank <= g_pipe[s-1].bank;
        addr <= g_pipe[s-1].addr;
      end
    end
  end

  assign step_valid = pipe_valid[LEAD-1];
  assign step_first = pipe_first[LEAD-1];
  assign step_last = pipe_last[LEAD-1];
  assign step_bank = g_pipe[LEAD-1].bank;
  assign step_addr = g_pipe[LEAD-1].addr;

endmodule
