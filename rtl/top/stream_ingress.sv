// Ingress stream decoder

module stream_ingress
  import kspace_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // AXI4-Stream ingress
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  // coil memory writes, port b one cycle behind port a
  output logic         write_a_valid,
  output logic [3:0]   write_a_coil,
  output logic [7:0]   write_a_address,
  output logic [127:0] write_a_data,
  output logic         write_b_valid,
  output logic [3:0]   write_b_coil,
  output logic [7:0]   write_b_address,
  output logic [127:0] write_b_data,

  // weight writes
  output logic [3:0]   weight_write,
  output logic [2:0]   weight_bank,
  output logic [7:0]   weight_addr,
  output logic [31:0]  weight_data,

  // row-set handoff
  output logic         rowset_ready,
  output logic [7:0]   rowset_exponent,
  output logic [7:0]   rowset_target_row,
  output logic         weights_valid,
  output logic [7:0]   weight_exponent,
  output logic         rowset_loaded,
  input  logic         computing,
  input  logic         filled_open,

  // copies of acquired rows
  output logic         copy_valid,
  output logic [255:0] copy_data,
  output logic         copy_tuser,
  output logic         copy_tlast,
  input  logic         copy_room,

  // status events
  output logic         set_block_error,
  output logic         set_rowset_dropped,
  output logic         beat_taken
);

  // pins and skid buffer
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         head_user;
  logic         head_weights;
  logic         head_rowset;
  logic         take;
  logic         payload_take;
  logic         header_open;

  ingress_skid u_skid (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_user    (head_user),
    .head_weights (head_weights),
    .head_rowset  (head_rowset),
    .take         (take),
    .payload_take (payload_take),
    .header_open  (header_open),
    .beat_taken   (beat_taken)
  );

  // block state
  typedef enum logic [2:0] {
    SYNC,
    HEADER,
    DRAIN,
    WEIGHTS,
    ROWSET
  } state_t;

  state_t      state;
  logic [10:0] beat;
  logic [2:0]  sample;
  logic        copy_a;
  logic        copy_b;
  logic        rowset_weights;
  logic        handoff_pending;
  logic        lag_valid;

  // copy queue: register C drives the ports, L holds the lagging item
  logic         c_write;
  logic         c_copy;
  logic         c_handoff;
  logic         c_tuser;
  logic         c_tlast;
  logic [3:0]   c_coil;
  logic [6:0]   c_pair;
  logic [255:0] c_data;
  logic         l_write;
  logic         l_copy;
  logic         l_handoff;
  logic         l_tuser;
  logic         l_tlast;
  logic [3:0]   l_coil;
  logic [6:0]   l_pair;
  logic [255:0] l_data;

  // decode the header fields
  logic       is_weights;
  logic       is_rowset;
  logic       header_now;
  logic       copy_a_request;
  logic       copy_b_request;
  logic       hold;
  logic       header_take;

  assign is_weights = head_weights;
  assign is_rowset = head_rowset;
  assign header_now = (state == HEADER) | ((state == SYNC) & head_user);
  assign copy_a_request = is_rowset & head_data[4] & weights_valid & ~head_last;
  assign copy_b_request = is_rowset & head_data[5] & weights_valid & ~head_last;
  assign hold = computing | handoff_pending | rowset_loaded | rowset_ready;

  // the block behind the buffer has ended and a header would be taken now
  assign header_open = ((state == HEADER) | (state == SYNC)) & ~head_valid & ~hold;
  assign header_take = ~hold & (~copy_a_request | copy_room);

  // position in the payload; copy_open and row_b_start are registers that
  // move with the beat counter
  logic last_weight_beat;
  logic last_rowset_beat;
  logic row_end;
  logic copy_open;
  logic row_b_start;

  assign last_weight_beat = beat == 11'(WEIGHT_BEATS - 1);
  assign last_rowset_beat = beat == 11'(ROWSET_BEATS - 1);
  assign row_end = beat[8:0] == 9'h1ff;

  // Payload takes depend on registers only. Row B's header and its first
  // beat both leave in the cycle that takes that beat, so the copy queue
  // must have its lag register free.
  always_comb begin
    case (state)
      DRAIN:   payload_take = head_valid;
      WEIGHTS: payload_take = head_valid & (sample == 3'd7);
      ROWSET:  payload_take = head_valid & (~copy_open | copy_room) & ~(row_b_start & lag_valid);
      default: payload_take = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      SYNC:    take = head_valid & (~head_user | header_take);
      HEADER:  take = head_valid & header_take;
      default: take = payload_take;
    endcase
  end

  // events at a take
  logic header_event;
  logic weights_end;
  logic rowset_end;
  logic block_error;
  logic rowset_good;

  assign header_event = take & header_now;
  assign weights_end = take & (state == WEIGHTS) & (head_last | last_weight_beat);
  assign rowset_end = take & (state == ROWSET) & (head_last | last_rowset_beat);
  assign rowset_good = rowset_end & head_last & last_rowset_beat;

  always_comb begin
    block_error = 1'b0;
    if (header_event) begin
      block_error = ~(is_weights | is_rowset) | head_last;
    end
    if (weights_end) begin
      block_error = ~(head_last & last_weight_beat);
    end
    if (rowset_end) begin
      block_error = ~(head_last & last_rowset_beat);
    end
  end

  // next block state
  state_t state_next;

  always_comb begin
    state_next = state;
    if (take) begin
      case (state)
        SYNC, HEADER: begin
          if (header_now) begin
            if (head_last) begin
              state_next = HEADER;
            end else if (is_weights) begin
              state_next = WEIGHTS;
            end else if (is_rowset) begin
              state_next = ROWSET;
            end else begin
              state_next = DRAIN;
            end
          end
        end
        DRAIN: begin
          if (head_last) begin
            state_next = HEADER;
          end
        end
        WEIGHTS: begin
          if (head_last) begin
            state_next = HEADER;
          end else if (last_weight_beat) begin
            state_next = DRAIN;
          end
        end
        ROWSET: begin
          if (head_last) begin
            state_next = HEADER;
          end else if (last_rowset_beat) begin
            state_next = DRAIN;
          end
        end
        default: state_next = HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SYNC;
      copy_a <= 1'b0;
      copy_b <= 1'b0;
      rowset_weights <= 1'b0;
      weights_valid <= 1'b0;
      handoff_pending <= 1'b0;
      set_block_error <= 1'b0;
      set_rowset_dropped <= 1'b0;
    end else begin
      state <= state_next;
      if (header_event & is_rowset) begin
        copy_a <= copy_a_request;
        copy_b <= copy_b_request;
        rowset_weights <= weights_valid;
      end
      if (header_event & is_weights) begin
        weights_valid <= 1'b0;
      end else if (weights_end & head_last & last_weight_beat) begin
        weights_valid <= 1'b1;
      end
      if (rowset_good & rowset_weights) begin
        handoff_pending <= 1'b1;
      end else if (c_handoff) begin
        handoff_pending <= 1'b0;
      end
      set_block_error <= block_error;
      set_rowset_dropped <= rowset_good & ~rowset_weights;
    end
  end

  // Payload beat counter, cleared by any take outside a payload. The coil
  // part carries into the rest through a register, so no carry runs
  // through all eleven bits.
  logic beat_clk;
  logic coil_last;
  logic in_payload;

  assign in_payload = (state == DRAIN) | (state == WEIGHTS) | (state == ROWSET);

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (take),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset | ~in_payload) begin
      beat <= 11'd0;
      coil_last <= 1'b0;
    end else begin
      beat[3:0] <= beat[3:0] + 4'd1;
      coil_last <= beat[3:0] == 4'd14;
      if (coil_last) begin
        beat[10:4] <= beat[10:4] + 7'd1;
      end
    end
  end

  // The copy state changes only at takes, like the counter, so it is kept
  // in registers and the payload take depends on registers alone.
  logic [1:0] slot_next;

  assign slot_next = beat[10:9] + 2'(row_end);

  always_ff @(posedge beat_clk) begin
    if (reset | (state_next != ROWSET)) begin
      copy_open <= 1'b0;
      row_b_start <= 1'b0;
    end else if (state != ROWSET) begin
      copy_open <= copy_a_request;
      row_b_start <= 1'b0;
    end else begin
      copy_open <= ((slot_next == 2'd0) & copy_a) | ((slot_next == 2'd1) & copy_b);
      row_b_start <= copy_b & (beat == 11'd511);
    end
  end

  // header fields
  logic       rowset_clk;
  logic       weight_header_clk;
  logic [7:0] row_b;

  clock_gate u_rowset_gate (
    .clk      (clk),
    .enable   (header_event & is_rowset),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(rowset_clk)
  );

  always_ff @(posedge rowset_clk) begin
    rowset_exponent <= head_data[15:8];
    rowset_target_row <= head_data[23:16];
    row_b <= head_data[39:32];
  end

  clock_gate u_weight_header_gate (
    .clk      (clk),
    .enable   (header_event & is_weights),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(weight_header_clk)
  );

  always_ff @(posedge weight_header_clk) begin
    weight_exponent <= head_data[15:8];
  end

  // weight position: sample in the beat, kernel column, channel, row, coil.
  // The kernel wrap is a register of its own, so the channel, row and coil
  // steps do not ripple through each other.
  logic       weight_now;
  logic       weight_count_clk;
  logic [2:0] kernel;
  logic       kernel_last;
  logic [4:0] channel;
  logic       channel_last;
  logic       row;
  logic [3:0] target;

  assign weight_now = (state == WEIGHTS) & head_valid;
  assign channel_last = &channel;

  clock_gate u_weight_count_gate (
    .clk      (clk),
    .enable   (weight_now | header_event),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(weight_count_clk)
  );

  always_ff @(posedge weight_count_clk) begin
    if (reset | (state != WEIGHTS)) begin
      sample <= 3'd0;
      kernel <= 3'd0;
      kernel_last <= 1'b0;
      channel <= 5'd0;
      row <= 1'b0;
      target <= 4'd0;
    end else begin
      sample <= sample + 3'd1;
      kernel <= kernel_last ? 3'd0 : kernel + 3'd1;
      kernel_last <= kernel == 3'd3;
      if (kernel_last) begin
        channel <= channel + 5'd1;
      end
      if (kernel_last & channel_last) begin
        row <= ~row;
      end
      if (kernel_last & channel_last & row) begin
        target <= target + 4'd1;
      end
    end
  end

  // one weight a cycle to the partition that holds the target coil
  logic weight_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_write <= 4'd0;
    end else begin
      weight_write <= {3'd0, weight_now} << target[3:2];
    end
  end

  clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (weight_now),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_bank <= kernel;
    weight_addr <= {target[1:0], row, channel};
    weight_data <= head_data[32*sample +: 32];
  end

  // Items for the memory writes and the copy port. Every taken row-set beat
  // is one item; a copy header is one more. Row B's header and beat 512 make
  // two at once: the second waits in the lag register, and the writes and
  // copies then run one cycle behind until a cycle without a new item.
  logic         item_header;
  logic         item_payload;
  logic         item_valid;
  logic         item_copy;
  logic         item_tlast;
  logic         item_handoff;
  logic [7:0]   header_row;
  logic [7:0]   header_exponent;
  logic [255:0] item_data;
  logic         two_items;

  assign item_header = (header_event & copy_a_request) | (take & row_b_start);
  assign item_payload = take & (state == ROWSET);
  assign item_valid = item_header | item_payload;
  assign item_copy = item_header | copy_open;
  assign item_tlast = ~item_header & (head_last | row_end);
  assign item_handoff = rowset_good & rowset_weights;
  assign two_items = take & row_b_start;

  assign header_row = header_now ? head_data[31:24] : row_b;
  assign header_exponent = header_now ? head_data[15:8] : rowset_exponent;
  assign item_data = item_header ? {232'd0, header_row, header_exponent, 4'd0, KIND_ACQUIRED} : head_data;

  assign lag_valid = l_write | l_copy;

  // move the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      c_write <= 1'b0;
      c_copy <= 1'b0;
      c_handoff <= 1'b0;
      l_write <= 1'b0;
      l_copy <= 1'b0;
      l_handoff <= 1'b0;
    end else if (lag_valid) begin
      c_write <= l_write;
      c_copy <= l_copy;
      c_handoff <= l_handoff;
      l_write <= item_payload;
      l_copy <= item_valid & item_copy;
      l_handoff <= item_valid & item_handoff;
    end else begin
      c_write <= item_payload & ~item_header;
      c_copy <= item_valid & item_copy;
      c_handoff <= item_valid & item_handoff;
      l_write <= two_items;
      l_copy <= two_items;
      l_handoff <= 1'b0;
    end
  end

  logic c_clk;
  logic l_clk;
  logic l_load;

  assign l_load = lag_valid ? item_valid : two_items;

  clock_gate u_c_gate (
    .clk      (clk),
    .enable   (lag_valid | item_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (lag_valid) begin
      c_tuser <= l_tuser;
      c_tlast <= l_tlast;
      c_coil <= l_coil;
      c_pair <= l_pair;
      c_data <= l_data;
    end else begin
      c_tuser <= item_header;
      c_tlast <= item_tlast;
      c_coil <= beat[3:0];
      c_pair <= beat[10:4];
      c_data <= item_data;
    end
  end

  clock_gate u_l_gate (
    .clk      (clk),
    .enable   (l_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(l_clk)
  );

  // the second item of a pair is always the payload beat
  always_ff @(posedge l_clk) begin
    if (lag_valid) begin
      l_tuser <= item_header;
      l_tlast <= item_tlast;
      l_data <= item_data;
    end else begin
      l_tuser <= 1'b0;
      l_tlast <= head_last;
      l_data <= head_data;
    end
    l_coil <= beat[3:0];
    l_pair <= beat[10:4];
  end

  assign copy_valid = c_copy;
  assign copy_data = c_data;
  assign copy_tuser = c_tuser;
  assign copy_tlast = c_tlast;

  assign write_a_valid = c_write;
  assign write_a_coil = c_coil;
  assign write_a_address = {c_pair, 1'b0};
  assign write_a_data = c_data[127:0];

  // odd word one cycle later
  logic         w_clk;
  logic [3:0]   w_coil;
  logic [6:0]   w_pair;
  logic [127:0] w_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_b_valid <= 1'b0;
    end else begin
      write_b_valid <= c_write;
    end
  end

  // Hand a loaded row set over only once the egress has queued every beat
  // of the previous filled row. A computation that starts earlier would
  // open its own filled row over the old one's last beats.
  logic handoff_now;

  assign handoff_now = c_handoff | rowset_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      rowset_loaded <= 1'b0;
      rowset_ready <= 1'b0;
    end else begin
      rowset_loaded <= handoff_now & filled_open;
      rowset_ready <= handoff_now & ~filled_open;
    end
  end

  clock_gate u_w_gate (
    .clk      (clk),
    .enable   (c_write),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_coil <= c_coil;
    w_pair <= c_pair;
    w_data <= c_data[255:128];
  end

  assign write_b_coil = w_coil;
  assign write_b_address = {w_pair, 1'b1};
  assign write_b_data = w_data;

endmodule
