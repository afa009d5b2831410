// Ingress and egress unit check

module tb_streams;

  import kspace_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PHASES = 4 * GROUPS;
  localparam int LATENCY = 12;
  localparam int RESET_CYCLES = 64;

  typedef struct packed {
    logic         user;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [3:0]   coil;
    logic [7:0]   address;
    logic [127:0] data;
  } coil_write_t;

  typedef struct packed {
    logic [1:0]  partition;
    logic [2:0]  bank;
    logic [7:0]  address;
    logic [31:0] data;
  } weight_write_t;

  typedef struct packed {
    logic [7:0]  exponent;
    logic [7:0]  target_row;
    logic [7:0]  weight_exponent;
    logic [31:0] writes;
  } handoff_t;

  typedef struct packed {
    logic [63:0]                        start;
    logic [3:0][2*LANES-1:0][15:0]      values;
  } phase_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_reset;
  logic reset;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int failures = 0;

  always #355 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  // ingress pins
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = 1'b0;

  // egress pins
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;

  // between the units
  logic         write_a_valid;
  logic [3:0]   write_a_coil;
  logic [7:0]   write_a_address;
  logic [127:0] write_a_data;
  logic         write_b_valid;
  logic [3:0]   write_b_coil;
  logic [7:0]   write_b_address;
  logic [127:0] write_b_data;
  logic [3:0]   weight_write;
  logic [2:0]   weight_bank;
  logic [7:0]   weight_addr;
  logic [31:0]  weight_data;
  logic         rowset_ready;
  logic [7:0]   rowset_exponent;
  logic [7:0]   rowset_target_row;
  logic         weights_valid;
  logic [7:0]   weight_exponent;
  logic         computing = 1'b0;
  logic         copy_valid;
  logic [255:0] copy_data;
  logic         copy_tuser;
  logic         copy_tlast;
  logic         copy_room;
  logic         set_block_error;
  logic         set_rowset_dropped;
  logic         beat_taken;
  logic         filled_start = 1'b0;
  logic [7:0]   filled_exponent = '0;
  logic [7:0]   filled_row = '0;
  logic         phase_issue = 1'b0;
  logic         phase_room;
  logic [3:0]   result_valid = '0;
  logic [3:0][15:0] result_data = '0;

  stream_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .write_a_valid     (write_a_valid),
    .write_a_coil      (write_a_coil),
    .write_a_address   (write_a_address),
    .write_a_data      (write_a_data),
    .write_b_valid     (write_b_valid),
    .write_b_coil      (write_b_coil),
    .write_b_address   (write_b_address),
    .write_b_data      (write_b_data),
    .weight_write      (weight_write),
    .weight_bank       (weight_bank),
    .weight_addr       (weight_addr),
    .weight_data       (weight_data),
    .rowset_ready      (rowset_ready),
    .rowset_exponent   (rowset_exponent),
    .rowset_target_row (rowset_target_row),
    .weights_valid     (weights_valid),
    .weight_exponent   (weight_exponent),
    .computing         (computing),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_tuser        (copy_tuser),
    .copy_tlast        (copy_tlast),
    .copy_room         (copy_room),
    .set_block_error   (set_block_error),
    .set_rowset_dropped(set_rowset_dropped),
    .beat_taken        (beat_taken)
  );

  merge_egress u_egress (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .copy_valid     (copy_valid),
    .copy_data      (copy_data),
    .copy_tuser     (copy_tuser),
    .copy_tlast     (copy_tlast),
    .copy_room      (copy_room),
    .filled_start   (filled_start),
    .filled_exponent(filled_exponent),
    .filled_row     (filled_row),
    .phase_issue    (phase_issue),
    .phase_room     (phase_room),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  task automatic fail(string message);
    failures++;
    $display("FAIL %0d: %s", cycle, message);
    if (failures > 20) begin
      $fatal(1, "too many failures");
    end
  endtask

  // expectations
  beat_t         send_queue[$];
  coil_write_t   expect_a[$];
  coil_write_t   expect_b[$];
  weight_write_t expect_weight[$];
  beat_t         expect_copy[$];
  beat_t         expect_filled[$];
  handoff_t      expect_handoff[$];
  phase_t        schedule[$];

  int model_errors = 0;
  int model_dropped = 0;
  int model_writes = 0;
  int seen_errors = 0;
  int seen_dropped = 0;
  int seen_writes = 0;
  int accepted = 0;

  // reference model of the ingress block rules, fed with every beat that
  // moves on the pins
  typedef enum int {
    M_SYNC,
    M_HEADER,
    M_DRAIN,
    M_WEIGHTS,
    M_ROWSET
  } model_state_t;

  model_state_t m_state = M_SYNC;
  int           m_beat = 0;
  bit           m_weights_valid = 1'b0;
  bit           m_copy_a = 1'b0;
  bit           m_copy_b = 1'b0;
  bit           m_rowset_weights = 1'b0;
  logic [7:0]   m_exponent = '0;
  logic [7:0]   m_target = '0;
  logic [7:0]   m_row_b = '0;
  logic [7:0]   m_weight_exponent = '0;

  function automatic beat_t make_beat(logic user, logic last, logic [255:0] data);
    beat_t b;
    b.user = user;
    b.last = last;
    b.data = data;
    return b;
  endfunction

  function automatic logic [255:0] header_word(logic [3:0] kind, logic [7:0] exponent, logic [7:0] row);
    return {232'd0, row, exponent, 4'd0, kind};
  endfunction

  task automatic model_header(beat_t b);
    logic [3:0] kind;
    kind = b.data[3:0];
    if (!b.user || (kind != KIND_WEIGHTS && kind != KIND_ROWSET)) begin
      model_errors++;
      m_state = b.last ? M_HEADER : M_DRAIN;
    end else if (kind == KIND_WEIGHTS) begin
      m_weights_valid = 1'b0;
      m_weight_exponent = b.data[15:8];
      m_beat = 0;
      if (b.last) begin
        model_errors++;
        m_state = M_HEADER;
      end else begin
        m_state = M_WEIGHTS;
      end
    end else begin
      m_exponent = b.data[15:8];
      m_target = b.data[23:16];
      m_row_b = b.data[39:32];
      m_copy_a = b.data[4] && m_weights_valid && !b.last;
      m_copy_b = b.data[5] && m_weights_valid && !b.last;
      m_rowset_weights = m_weights_valid;
      m_beat = 0;
      if (b.last) begin
        model_errors++;
        m_state = M_HEADER;
      end else begin
        m_state = M_ROWSET;
        if (m_copy_a) begin
          expect_copy.push_back(make_beat(1'b1, 1'b0, header_word(KIND_ACQUIRED, b.data[15:8], b.data[31:24])));
        end
      end
    end
  endtask

  task automatic model_beat(beat_t b);
    case (m_state)
      M_SYNC: begin
        if (b.user) begin
          model_header(b);
        end
      end
      M_HEADER: begin
        model_header(b);
      end
      M_DRAIN: begin
        if (b.last) begin
          m_state = M_HEADER;
        end
      end
      M_WEIGHTS: begin
        for (int s = 0; s < 8; s++) begin
          int w;
          int tc;
          weight_write_t e;
          w = 8 * m_beat + s;
          tc = w / 320;
          e.partition = 2'(tc / 4);
          e.bank = 3'(w % 5);
          e.address = {2'(tc % 4), 1'((w / 160) % 2), 5'((w / 5) % 32)};
          e.data = b.data[32*s +: 32];
          expect_weight.push_back(e);
        end
        if (b.last) begin
          if (m_beat == WEIGHT_BEATS - 1) begin
            m_weights_valid = 1'b1;
          end else begin
            model_errors++;
          end
          m_state = M_HEADER;
        end else if (m_beat == WEIGHT_BEATS - 1) begin
          model_errors++;
          m_state = M_DRAIN;
        end
        m_beat++;
      end
      M_ROWSET: begin
        coil_write_t wa;
        coil_write_t wb;
        int q;
        q = m_beat / 512;
        wa.coil = 4'(m_beat % 16);
        wa.address = {2'(q), 5'((m_beat / 16) % 32), 1'b0};
        wa.data = b.data[127:0];
        wb.coil = wa.coil;
        wb.address = wa.address | 8'd1;
        wb.data = b.data[255:128];
        expect_a.push_back(wa);
        expect_b.push_back(wb);
        model_writes++;
        if ((q == 0 && m_copy_a) || (q == 1 && m_copy_b)) begin
          if (m_beat == 512) begin
            expect_copy.push_back(make_beat(1'b1, 1'b0, header_word(KIND_ACQUIRED, m_exponent, m_row_b)));
          end
          expect_copy.push_back(make_beat(1'b0, b.last || (m_beat % 512 == 511), b.data));
        end
        if (b.last) begin
          if (m_beat == ROWSET_BEATS - 1) begin
            if (m_rowset_weights) begin
              handoff_t h;
              h.exponent = m_exponent;
              h.target_row = m_target;
              h.weight_exponent = m_weight_exponent;
              h.writes = 32'(model_writes);
              expect_handoff.push_back(h);
            end else begin
              model_dropped++;
            end
          end else begin
            model_errors++;
          end
          m_state = M_HEADER;
        end else if (m_beat == ROWSET_BEATS - 1) begin
          model_errors++;
          m_state = M_DRAIN;
        end
        m_beat++;
      end
      default: begin
      end
    endcase
  endtask

  // DMA side: hold a beat until it moves, offer the next one at random
  int valid_percent = 100;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      model_beat(send_queue.pop_front());
      accepted++;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= send_queue[0].data;
        s_axis_tlast <= send_queue[0].last;
        s_axis_tuser <= send_queue[0].user;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {8{$urandom()}};
        s_axis_tlast <= 1'($urandom());
        s_axis_tuser <= 1'($urandom());
      end
    end
  end

  // flush everything that a clk reset cuts
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset && !reset_seen) begin
      expect_a.delete();
      expect_b.delete();
      expect_weight.delete();
      expect_copy.delete();
      expect_filled.delete();
      expect_handoff.delete();
      m_state = M_SYNC;
      m_weights_valid = 1'b0;
      model_writes = 0;
    end
    if (!reset && reset_seen) begin
      model_errors = seen_errors;
      model_dropped = seen_dropped;
    end
  end

  // port b writes so far, read by the row-set handoff check at the same edge
  always @(posedge clk) begin
    if (reset) begin
      seen_writes <= 0;
    end else if (write_b_valid && !port_reset) begin
      seen_writes <= seen_writes + 1;
    end
  end

  // ingress outputs against the model
  always @(posedge clk) begin
    if (!(port_reset || reset)) begin
      if (write_a_valid) begin
        if (expect_a.size() == 0) begin
          fail("unexpected write on port a");
        end else if ({write_a_coil, write_a_address, write_a_data} != expect_a[0]) begin
          fail($sformatf("port a write coil %0d address %0d, expected coil %0d address %0d",
                         write_a_coil, write_a_address, expect_a[0].coil, expect_a[0].address));
          void'(expect_a.pop_front());
        end else begin
          void'(expect_a.pop_front());
        end
      end
      if (write_b_valid) begin
        if (expect_b.size() == 0) begin
          fail("unexpected write on port b");
        end else if ({write_b_coil, write_b_address, write_b_data} != expect_b[0]) begin
          fail($sformatf("port b write coil %0d address %0d, expected coil %0d address %0d",
                         write_b_coil, write_b_address, expect_b[0].coil, expect_b[0].address));
          void'(expect_b.pop_front());
        end else begin
          void'(expect_b.pop_front());
        end
      end
      if (write_a_valid && write_b_valid && write_a_coil == write_b_coil) begin
        fail("ports a and b write the same coil");
      end
      if (weight_write != 4'd0) begin
        if (!$onehot(weight_write)) begin
          fail("weight write to more than one partition");
        end else if (expect_weight.size() == 0) begin
          fail("unexpected weight write");
        end else begin
          weight_write_t e;
          e = expect_weight.pop_front();
          if (weight_write != (4'd1 << e.partition) || weight_bank != e.bank
              || weight_addr != e.address || weight_data != e.data) begin
            fail($sformatf("weight write %b bank %0d address %0d, expected partition %0d bank %0d address %0d",
                           weight_write, weight_bank, weight_addr, e.partition, e.bank, e.address));
          end
        end
      end
      if (set_block_error) begin
        seen_errors++;
      end
      if (set_rowset_dropped) begin
        seen_dropped++;
      end
    end
  end

  // sequencer and partitions stand-in
  int  phase_length = 40;
  bit  active = 1'b0;
  int  start_wait = 0;
  int  phase_index = 0;
  int  phase_cycle = 0;
  longint computing_end = -1;
  int  value_index = 0;
  int  rowsets_computed = 0;

  always @(posedge clk) begin
    phase_issue <= 1'b0;
    if (reset) begin
      filled_start <= 1'b0;
      computing <= 1'b0;
      result_valid <= '0;
      active = 1'b0;
      start_wait = 0;
      computing_end = -1;
      value_index = 0;
      schedule.delete();
    end else begin
      filled_start <= rowset_ready;
      if (rowset_ready) begin
        handoff_t h;
        logic [7:0] exponent;
        if (expect_handoff.size() == 0) begin
          fail("unexpected rowset_ready");
          h = '0;
        end else begin
          h = expect_handoff.pop_front();
        end
        if (rowset_exponent != h.exponent || rowset_target_row != h.target_row || weight_exponent != h.weight_exponent) begin
          fail("row-set handoff fields differ from the header");
        end
        if (seen_writes + int'(write_b_valid) != int'(h.writes)) begin
          fail($sformatf("rowset_ready after %0d port b writes, expected %0d", seen_writes + int'(write_b_valid), h.writes));
        end
        exponent = rowset_exponent + weight_exponent;
        computing <= 1'b1;
        filled_exponent <= exponent;
        filled_row <= rowset_target_row;
        expect_filled.push_back(make_beat(1'b1, 1'b0, header_word(KIND_FILLED, exponent, rowset_target_row)));
        active = 1'b1;
        start_wait = 2;
        phase_index = 0;
        phase_cycle = 0;
      end else if (active) begin
        if (start_wait > 0) begin
          start_wait--;
        end
        if (start_wait == 0) begin
          if (phase_cycle == 0) begin
            if (phase_room) begin
              phase_t ph;
              phase_issue <= 1'b1;
              ph.start = 64'(cycle + phase_length + LATENCY);
              for (int p = 0; p < 4; p++) begin
                logic [255:0] data;
                data = '0;
                for (int v = 0; v < 2 * LANES; v++) begin
                  ph.values[p][v] = 16'($urandom());
                end
                for (int j = 0; j < LANES; j++) begin
                  if ((phase_index / 4) * LANES + j <= 255) begin
                    data[32*j +: 32] = {ph.values[p][2*j+1], ph.values[p][2*j]};
                  end
                end
                expect_filled.push_back(make_beat(1'b0, (phase_index == PHASES - 1) && (p == 3), data));
              end
              schedule.push_back(ph);
              phase_cycle = 1;
            end
          end else begin
            phase_cycle++;
            if (phase_cycle == phase_length) begin
              phase_cycle = 0;
              phase_index++;
              if (phase_index == PHASES) begin
                active = 1'b0;
                computing_end = cycle + 3;
                rowsets_computed++;
              end
            end
          end
        end
      end
      if (cycle == computing_end) begin
        computing <= 1'b0;
      end
      result_valid <= '0;
      if (schedule.size() > 0 && cycle >= longint'(schedule[0].start)) begin
        result_valid <= 4'hf;
        for (int p = 0; p < 4; p++) begin
          result_data[p] <= schedule[0].values[p][value_index];
        end
        value_index++;
        if (value_index == 2 * LANES) begin
          value_index = 0;
          void'(schedule.pop_front());
        end
      end
    end
  end

  // FFT side: random ready with stall bursts, and the stream checks
  int     ready_percent = 100;
  int     stall = 0;
  int     forced_stall = 0;
  bit     in_block = 1'b0;
  bit     from_copy = 1'b0;
  bit     waiting = 1'b0;
  beat_t  waiting_beat;
  int     egress_beats = 0;
  int     filled_beats_seen = 0;

  always @(posedge clk) begin
    if (port_reset || reset) begin
      in_block = 1'b0;
      waiting = 1'b0;
    end else begin
      if (waiting && (!m_axis_tvalid || make_beat(m_axis_tuser[0], m_axis_tlast, m_axis_tdata) != waiting_beat)) begin
        fail("egress beat changed or dropped while it waited");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beat_t b;
        beat_t e;
        b = make_beat(m_axis_tuser[0], m_axis_tlast, m_axis_tdata);
        egress_beats++;
        if (!in_block) begin
          if (!b.user) begin
            fail("egress block does not start with a header");
          end
          from_copy = b.data[3:0] == KIND_ACQUIRED;
        end else if (b.user) begin
          fail("tuser inside an egress block");
        end
        if (from_copy) begin
          if (expect_copy.size() == 0) begin
            fail("unexpected acquired-row beat");
            e = '0;
          end else begin
            e = expect_copy.pop_front();
          end
        end else begin
          filled_beats_seen++;
          if (expect_filled.size() == 0) begin
            fail("unexpected filled-row beat");
            e = '0;
          end else begin
            e = expect_filled.pop_front();
          end
        end
        if (b != e) begin
          fail($sformatf("egress beat %0d differs: got user %b last %b data %h, expected user %b last %b data %h",
                         egress_beats, b.user, b.last, b.data[63:0], e.user, e.last, e.data[63:0]));
        end
        in_block = !b.last;
      end
      waiting = m_axis_tvalid && !m_axis_tready;
      waiting_beat = make_beat(m_axis_tuser[0], m_axis_tlast, m_axis_tdata);
    end
    if (forced_stall > 0) begin
      forced_stall--;
      m_axis_tready <= 1'b0;
    end else if (stall > 0) begin
      stall--;
      m_axis_tready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999) == 0) begin
      stall = $urandom_range(300, 20);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // pins during a clk reset: low from the third edge with rst_n low until
  // the fourth edge after it rises, and no beat moves in that time
  int  low_edges = 0;
  int  high_edges = 100;
  bit  ready_before = 1'b0;
  bit  check_ready_fall = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
    end
  end

  always @(negedge clk) begin
    if ((!rst_n && low_edges >= 3) || (rst_n && high_edges < 4)) begin
      if (s_axis_tready || m_axis_tvalid) begin
        fail("s_axis_tready or m_axis_tvalid high while the clk domain is in reset");
      end
    end
    if (check_ready_fall && !rst_n && low_edges <= 2 && !s_axis_tready) begin
      fail($sformatf("s_axis_tready fell %0d edges after rst_n, before the third", low_edges));
    end
    if (beat_taken !== 1'b0 && beat_taken !== 1'b1) begin
      fail("beat_taken unknown");
    end
  end

  // buffer limits, and how often the credit and lag cases were reached
  int copy_room_low = 0;
  int phase_room_low = 0;
  int lag_cycles = 0;
  int lag_pairs = 0;

  always @(posedge clk) begin
    if (!(port_reset || reset)) begin
      if (u_egress.u_fifo.full && u_egress.push && !u_egress.pop) begin
        fail("egress buffer overflow");
      end
      if (u_ingress.u_skid.count == 2'd2 && u_ingress.u_skid.push && !u_ingress.u_skid.pop) begin
        fail("ingress skid buffer overflow");
      end
      if (u_ingress.copy_open != (u_ingress.state == u_ingress.ROWSET
                                  && ((u_ingress.beat[10:9] == 2'd0 && u_ingress.copy_a)
                                      || (u_ingress.beat[10:9] == 2'd1 && u_ingress.copy_b)))) begin
        fail("copy_open register differs from the beat position");
      end
      if (u_ingress.row_b_start != (u_ingress.state == u_ingress.ROWSET && u_ingress.copy_b && u_ingress.beat == 11'd512)) begin
        fail("row_b_start register differs from the beat position");
      end
      copy_room_low += int'(!copy_room && u_ingress.state == u_ingress.ROWSET);
      phase_room_low += int'(!phase_room && active);
      lag_cycles += int'(u_ingress.lag_valid);
      lag_pairs += int'(u_ingress.row_b_start && u_ingress.lag_valid && u_ingress.head_valid);
    end
  end

  // scenario tasks
  task automatic send_block(logic user, logic [255:0] header, int last_at);
    send_queue.push_back(make_beat(user, last_at == 0, header));
    for (int n = 1; n <= last_at; n++) begin
      send_queue.push_back(make_beat(1'b0, n == last_at, {8{$urandom()}}));
    end
  endtask

  task automatic send_weights(logic [7:0] exponent, int last_at);
    send_block(1'b1, header_word(KIND_WEIGHTS, exponent, 8'($urandom())) | {$urandom(), 40'd0}, last_at);
  endtask

  task automatic send_rowset(logic copy_a, logic copy_b, logic [7:0] exponent, logic [7:0] target, int last_at);
    logic [255:0] header;
    header = {216'd0, target + 8'd1, target - 8'd1, target, exponent, 2'd0, copy_b, copy_a, KIND_ROWSET};
    send_block(1'b1, header, last_at);
  endtask

  task automatic send_garbage(int beats);
    for (int n = 0; n < beats; n++) begin
      send_queue.push_back(make_beat(1'b0, $urandom_range(3) == 0, {8{$urandom()}}));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    low_edges = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    check_ready_fall = 1'b0;
  endtask

  task automatic wait_idle(string name);
    int guard;
    guard = 0;
    while (send_queue.size() > 0 || expect_a.size() > 0 || expect_b.size() > 0 || expect_weight.size() > 0
           || expect_copy.size() > 0 || expect_filled.size() > 0 || expect_handoff.size() > 0
           || active || computing || schedule.size() > 0 || m_axis_tvalid) begin
      @(posedge clk);
      guard++;
      if (guard > 400000) begin
        fail($sformatf("%s: no progress (send %0d, copies %0d, filled %0d, weights %0d, a %0d)", name,
                       send_queue.size(), expect_copy.size(), expect_filled.size(), expect_weight.size(), expect_a.size()));
        $fatal(1, "stuck");
      end
    end
    repeat (20) @(posedge clk);
    if (seen_errors != model_errors) begin
      fail($sformatf("%s: %0d block errors, expected %0d", name, seen_errors, model_errors));
      model_errors = seen_errors;
    end
    if (seen_dropped != model_dropped) begin
      fail($sformatf("%s: %0d dropped row sets, expected %0d", name, seen_dropped, model_dropped));
      model_dropped = seen_dropped;
    end
    if (weights_valid != m_weights_valid) begin
      fail($sformatf("%s: weights_valid %b, expected %b", name, weights_valid, m_weights_valid));
    end
    $display("%0d: %s done (errors %0d, dropped %0d, row sets computed %0d, egress beats %0d)",
             cycle, name, seen_errors, seen_dropped, rowsets_computed, egress_beats);
  endtask

  // wait until the ingress has taken so many beats in all
  task automatic wait_accepted(int count);
    while (accepted < count) begin
      @(posedge clk);
    end
  endtask

  // measure a block sent at full rate
  task automatic measure(string name, int beats, int limit);
    longint first;
    int start;
    start = accepted;
    wait_accepted(start + 1);
    first = cycle;
    wait_accepted(start + beats);
    $display("%0d: %s took %0d cycles for %0d beats", cycle, name, cycle - first, beats);
    if (cycle - first > longint'(limit)) begin
      fail($sformatf("%s took %0d cycles, limit %0d", name, cycle - first, limit));
    end
  endtask

  initial begin
    $display("streams check: LANES %0d, GROUPS %0d", LANES, GROUPS);
    apply_reset();

    // discard until a header, then weights at full rate
    valid_percent = 100;
    ready_percent = 100;
    send_garbage(6);
    send_weights(8'd3, WEIGHT_BEATS);
    measure("weight block", 6 + 1 + WEIGHT_BEATS, 8 * WEIGHT_BEATS + 24);
    wait_idle("resync and weight block");

    // two row sets back to back, the first with both copies
    valid_percent = 80;
    ready_percent = 50;
    send_rowset(1'b1, 1'b1, 8'd10, 8'd77, ROWSET_BEATS);
    send_rowset(1'b0, 1'b0, 8'hfb, 8'd20, ROWSET_BEATS);
    wait_idle("row set with copies, row set without");

    // short weight block, then a row set without valid weights
    valid_percent = 70;
    ready_percent = 60;
    send_weights(8'd5, 100);
    send_rowset(1'b1, 1'b1, 8'd1, 8'd30, ROWSET_BEATS);
    wait_idle("short weight block, row set dropped");

    // malformed headers
    send_block(1'b1, header_word(4'd7, 8'd0, 8'd0), 5);
    send_block(1'b0, header_word(KIND_WEIGHTS, 8'd0, 8'd0), 3);
    send_block(1'b0, header_word(KIND_ROWSET, 8'd0, 8'd0) | 256'h30, 4);
    send_block(1'b1, header_word(4'd0, 8'd0, 8'd0), 0);
    send_rowset(1'b1, 1'b0, 8'd1, 8'd30, 0);
    wait_idle("malformed headers");

    // valid weights, then a short row B copy, an overrun, a header with tlast
    ready_percent = 40;
    send_weights(8'd7, WEIGHT_BEATS);
    send_rowset(1'b0, 1'b1, 8'd2, 8'd40, 700);
    send_rowset(1'b1, 1'b0, 8'd4, 8'd41, ROWSET_BEATS + 2);
    send_rowset(1'b1, 1'b1, 8'd4, 8'd42, 0);
    send_rowset(1'b1, 1'b0, 8'd4, 8'd43, 300);
    wait_idle("short copy, overrun, header with tlast");

    // weight overrun leaves the weights invalid, then a good block
    send_weights(8'd9, WEIGHT_BEATS + 5);
    send_rowset(1'b1, 1'b1, 8'd4, 8'd44, ROWSET_BEATS);
    send_weights(8'hfe, WEIGHT_BEATS);
    wait_idle("weight overrun");

    // full rate with both copies and without
    valid_percent = 100;
    ready_percent = 100;
    stall = 0;
    send_rowset(1'b1, 1'b1, 8'd12, 8'd50, ROWSET_BEATS);
    measure("row set with both copies", ROWSET_BEATS + 1, ROWSET_BEATS + 8);
    wait_idle("full-rate row set with copies");
    send_rowset(1'b0, 1'b0, 8'd12, 8'd51, ROWSET_BEATS);
    measure("row set without copies", ROWSET_BEATS + 1, ROWSET_BEATS + 8);
    wait_idle("full-rate row set without copies");

    // clk reset in the middle of a row set at full rate, the cut block's
    // rest must be discarded without an error
    send_rowset(1'b0, 1'b0, 8'd13, 8'd52, ROWSET_BEATS);
    send_weights(8'd1, WEIGHT_BEATS);
    send_rowset(1'b1, 1'b1, 8'd14, 8'd53, ROWSET_BEATS);
    wait_accepted(accepted + 700);
    check_ready_fall = 1'b1;
    apply_reset();
    wait_idle("reset during a load");

    // reset in the middle of copies with back-pressure
    valid_percent = 90;
    ready_percent = 70;
    send_weights(8'd2, WEIGHT_BEATS);
    send_rowset(1'b1, 1'b1, 8'd15, 8'd54, ROWSET_BEATS);
    wait_accepted(accepted + WEIGHT_BEATS + 1 + 800);
    apply_reset();
    send_weights(8'd2, WEIGHT_BEATS);
    send_rowset(1'b1, 1'b0, 8'd16, 8'd55, ROWSET_BEATS);
    wait_idle("reset during copies");

    // reset while a filled row leaves, then two row sets with copies whose
    // second must wait for the first one's filled row
    ready_percent = 60;
    send_rowset(1'b0, 1'b1, 8'd17, 8'd56, ROWSET_BEATS);
    while (filled_beats_seen < 300) begin
      @(posedge clk);
    end
    filled_beats_seen = 0;
    apply_reset();
    send_weights(8'd3, WEIGHT_BEATS);
    send_rowset(1'b1, 1'b1, 8'd18, 8'd57, ROWSET_BEATS);
    send_rowset(1'b1, 1'b1, 8'd19, 8'd58, ROWSET_BEATS);
    wait_idle("reset during a filled row, copies behind a filled row");

    // copies at full rate against a consumer at half rate, the first
    // stall comes while the copies of row B lag
    valid_percent = 100;
    ready_percent = 50;
    send_rowset(1'b1, 1'b1, 8'd21, 8'd60, ROWSET_BEATS);
    wait_idle("copies against back-pressure");

    // consumer stops while row B's copies lag one beat behind the ingress
    ready_percent = 100;
    send_rowset(1'b1, 1'b1, 8'd24, 8'd63, ROWSET_BEATS);
    wait_accepted(accepted + 700);
    forced_stall = 100;
    wait_idle("consumer stall during lagging copies");

    // A row set cut short in row B leaves the copy queue lagging, and the
    // next header is taken at once since nothing computes. Its row B header
    // must wait for the lag register.
    send_rowset(1'b0, 1'b1, 8'd22, 8'd61, 1500);
    send_rowset(1'b1, 1'b1, 8'd23, 8'd62, ROWSET_BEATS);
    wait_idle("lag into the next row set");

    // slow consumer with short phases to press on the phase credit
    phase_length = 24;
    ready_percent = 15;
    send_rowset(1'b1, 1'b0, 8'd20, 8'd59, ROWSET_BEATS);
    wait_idle("slow consumer");

    if (failures == 0) begin
      $display("coverage: copy_room low %0d cycles, phase_room low %0d cycles, lag %0d cycles, row B header behind lag %0d cycles",
               copy_room_low, phase_room_low, lag_cycles, lag_pairs);
      $display("PASS streams: %0d egress beats, %0d row sets computed", egress_beats, rowsets_computed);
    end else begin
      $display("FAIL streams: %0d failures", failures);
    end
    $finish;
  end

endmodule
