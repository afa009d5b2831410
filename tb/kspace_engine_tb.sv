// K-space engine testbench

module kspace_engine_tb;

  localparam int RING_PERIOD_PS = 8000;
  localparam int RING_MIN_PERIODS = 4;
  localparam int MAX_BEATS = 16384;
  localparam int QUEUE_SIZE = 32768;
  localparam int RING_SLOTS = 1024;
  localparam int MAX_BLOCKS = 8;
  localparam int WEIGHT_BEATS = 640;
  localparam int ROWSET_BEATS = 2048;
  localparam logic [3:0] KIND_WEIGHTS = 4'd1;
  localparam logic [3:0] KIND_ROWSET = 4'd2;
  localparam logic [3:0] KIND_ACQUIRED = 4'd3;
  localparam logic [3:0] KIND_FILLED = 4'd4;
  localparam logic [15:0] STATUS_MASK = 16'hFFFD;

  // ring word fields
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_BUSY = 2'd1;
  localparam logic [1:0] RING_IN_RESET = 2'd2;
  localparam logic [1:0] RING_NO_REGISTER = 2'd3;

  // random streams
  localparam int INGRESS_RANDOM = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int RING_RANDOM = 2;
  localparam int SEQUENCE_RANDOM = 3;

  // engine ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = '0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;
  int           checker_failures;

  kspace_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  port_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_out      (scan_out),
    .failures      (checker_failures)
  );

  // ------------------------------------------------------------------
  // Run settings, clocks and failures

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.709;
  int clk_period_ps = 709;
  int clk_high_ps = 354;
  int clk_low_ps = 355;
  int clk_min_periods = 64;
  int ring_phase_ps = 0;
  bit clocks_on = 1'b0;
  longint watchdog_cycles = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  bit reset_acted = 1'b0;

  // The engine size comes from its ID register, read after the first reset.
  int lanes = 0;
  int groups = 0;
  logic [15:0] id_value = 16'h4B01;
  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  initial begin : clock_main
    wait (clocks_on);
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock phase moves with the seed, so each seed meets clk differently.
  initial begin : clock_ring
    wait (clocks_on);
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    #((watchdog_cycles * clk_period_ps) * 1ps);
    fail($sformatf("watchdog: run %s did not end within %0d clk cycles", test_name, watchdog_cycles));
    finish_run();
  end

  function automatic int unsigned draw(input int stream, input int unsigned low, input int unsigned high);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return low + value % (high - low + 1);
  endfunction

  function automatic logic [255:0] random_payload(input int stream);
    logic [255:0] data;
    for (int s = 0; s < 8; s++) begin
      data[32*s +: 32] = draw(stream, 0, 32'hFFFFFFFE);
    end
    return data;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR clk cycle %0d, ring cycle %0d (%0t): %s", cycle, ring_cycle, $time, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + checker_failures;
    $display("run %s: %0d clk cycles, %0d ring cycles, %0d bench errors, %0d port rule errors",
             test_name, cycle, ring_cycle, errors, checker_failures);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Cases from the reference model

  logic [263:0] case_ingress [MAX_BEATS];
  logic [263:0] case_egress [MAX_BEATS];
  logic [15:0]  case_status_line [1];
  logic [2:0]   case_flags [MAX_BEATS];
  int case_ingress_beats = 0;
  int case_egress_beats = 0;
  logic [15:0] case_status = '0;
  string case_name = "";
  int header_beat [64];
  logic [3:0] header_kind [64];
  logic [1:0] header_copy [64];
  int header_total = 0;
  int case_computed = 0;
  int filled_in_case = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_ingress[i]) begin
      case_ingress[i] = '0;
      case_egress[i] = '0;
    end
    case_status_line[0] = 16'hFFFF;
    $readmemh({folder, "ingress.hex"}, case_ingress);
    $readmemh(case_file(folder, "egress.hex"), case_egress);
    $readmemh({folder, "status.hex"}, case_status_line);
    case_ingress_beats = -1;
    case_egress_beats = -1;
    for (int i = MAX_BEATS - 1; i >= 0; i--) begin
      if (case_ingress[i][258]) begin
        case_ingress_beats = i;
      end
      if (case_egress[i][258]) begin
        case_egress_beats = i;
      end
    end
    if (case_ingress_beats < 0 || case_egress_beats < 0) begin
      fail($sformatf("case %s: no end marker in ingress.hex or egress.hex", name));
      finish_run();
    end
    case_status = case_status_line[0];
    case_name = name;
    parse_case_ingress();
    filled_in_case = 0;
    for (int i = 0; i < case_egress_beats; i++) begin
      if (case_egress[i][256] && case_egress[i][3:0] == KIND_FILLED) begin
        filled_in_case++;
      end
    end
    for (int i = 0; i < case_egress_beats; i++) begin
      if (case_egress[i][256] && case_egress[i][3:0] == KIND_FILLED) begin
        if (i + 16 * groups >= case_egress_beats || !case_egress[i + 16 * groups][257]) begin
          fail($sformatf("case %s: filled row at egress beat %0d does not end after %0d groups; the case was made for another LANES",
                         name, i, groups));
          finish_run();
        end
      end
    end
    if (filled_in_case != case_computed) begin
      fail($sformatf("case %s: %0d filled rows in egress.hex, but the block rules compute %0d row sets",
                     name, filled_in_case, case_computed));
    end
    $display("case %s: %0d ingress beats, %0d egress beats, %0d headers, %0d row sets computed, STATUS %h",
             name, case_ingress_beats, case_egress_beats, header_total, case_computed, case_status);
  endtask

  // Mark the beats that the engine decodes as headers, the payload of row sets
  // without a copy flag, which the engine never holds, and the last beat of
  // each row set that computes, following the block rules.
  function automatic void parse_case_ingress();
    bit synced;
    bit at_header;
    bit never_held;
    bit weights_valid;
    bit rowset_weights;
    logic [3:0] kind;
    int payload;
    logic [263:0] beat;
    synced = 1'b0;
    at_header = 1'b0;
    never_held = 1'b0;
    weights_valid = 1'b0;
    rowset_weights = 1'b0;
    kind = 4'd0;
    payload = 0;
    header_total = 0;
    case_computed = 0;
    for (int i = 0; i < case_ingress_beats; i++) begin
      beat = case_ingress[i];
      case_flags[i] = 3'b000;
      if (synced ? at_header : beat[256]) begin
        synced = 1'b1;
        kind = beat[256] ? beat[3:0] : 4'd0;
        payload = 0;
        never_held = kind == KIND_ROWSET && beat[5:4] == 2'b00;
        if (kind == KIND_WEIGHTS) begin
          weights_valid = 1'b0;
        end
        rowset_weights = weights_valid;
        case_flags[i] = 3'b001;
        if (header_total < 64) begin
          header_beat[header_total] = i;
          header_kind[header_total] = kind;
          header_copy[header_total] = beat[5:4];
          header_total++;
        end
      end else if (synced) begin
        payload++;
        case_flags[i][1] = never_held;
      end
      if (synced && beat[257]) begin
        if (kind == KIND_WEIGHTS && payload == WEIGHT_BEATS) begin
          weights_valid = 1'b1;
        end
        if (kind == KIND_ROWSET && payload == ROWSET_BEATS && rowset_weights) begin
          case_flags[i][2] = 1'b1;
          case_computed++;
        end
        never_held = 1'b0;
      end
      at_header = beat[257];
    end
  endfunction

  function automatic int find_header(input logic [3:0] kind, input bit with_copy);
    for (int h = 0; h < header_total; h++) begin
      if (header_kind[h] == kind && (!with_copy || header_copy[h] != 2'b00)) begin
        return header_beat[h];
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Ingress driver

  // bits 255:0 tdata, 256 tuser, 257 tlast, 258 decoded as a header, 259 never
  // held, 260 last beat of a row set that computes
  logic [260:0] send_beats [QUEUE_SIZE];
  int send_head = 0;
  int send_tail = 0;
  int ingress_gap = 0;
  int ingress_mode = 0;
  int clk_quiet_edges = 0;
  bit header_guard = 1'b0;
  int computes_loaded = 0;
  longint held_header_cycle = -1;
  int long_ingress_stalls = 0;

  function automatic void queue_beat(input logic [255:0] data, input bit user, input bit last,
                                     input bit header, input bit never_held, input bit computes = 1'b0);
    if (send_tail - send_head >= QUEUE_SIZE - 1) begin
      fail("bench ingress queue overflow");
      return;
    end
    send_beats[send_tail % QUEUE_SIZE] = {computes, never_held, header, last, user, data};
    send_tail++;
  endfunction

  function automatic int ingress_pause();
    int roll;
    roll = draw(INGRESS_RANDOM, 0, 9999);
    if (roll < 6000) begin
      return 0;
    end
    if (roll < 9000) begin
      return draw(INGRESS_RANDOM, 1, 3);
    end
    if (roll < 9985) begin
      return draw(INGRESS_RANDOM, 4, 40);
    end
    long_ingress_stalls++;
    return draw(INGRESS_RANDOM, 300, 2500);
  endfunction

  always @(posedge clk) begin : ingress_driver
    logic [260:0] beat;
    if (!rst_n) begin
      clk_quiet_edges = 0;
      held_header_cycle = -1;
    end else begin
      clk_quiet_edges++;
    end
    beat = send_beats[send_head % QUEUE_SIZE];

    // check the beat that waits or moves at this edge
    if (s_axis_tvalid && !s_axis_tready && beat[259] && rst_n && clk_quiet_edges > 8) begin
      fail($sformatf("ingress beat %0d, row-set payload without a copy flag, held by s_axis_tready", send_head));
    end
    if (s_axis_tvalid && s_axis_tready) begin
      // note the first header that passes before a computation's filled row ends
      if (beat[258] && rst_n && held_header_cycle < 0 && (filled_open || computes_loaded > filled_blocks)) begin
        held_header_cycle = cycle;
      end

      // A header may pass only in the last group of the row set before it.
      // The filled row's last beat then checks how late.
      if (beat[258] && header_guard && rst_n && computes_loaded > filled_blocks) begin
        if (!filled_open || filled_groups < groups - 1) begin
          fail($sformatf("ingress header beat %0d taken while a row set computes (%0d of %0d groups out)",
                         send_head, filled_open ? filled_groups : 0, groups));
        end
      end
      if (beat[260]) begin
        computes_loaded++;
      end
      send_head++;
      if (ingress_mode == 1) begin
        ingress_gap = ingress_pause();
      end
    end

    // offer the next beat
    if (s_axis_tvalid && !s_axis_tready) begin
      s_axis_tvalid <= 1'b1;
    end else if (ingress_gap > 0 || send_head == send_tail) begin
      if (ingress_gap > 0) begin
        ingress_gap--;
      end
      s_axis_tvalid <= 1'b0;
      if (ingress_mode == 1) begin
        s_axis_tdata <= random_payload(INGRESS_RANDOM);
        s_axis_tuser <= 1'(draw(INGRESS_RANDOM, 0, 1));
        s_axis_tlast <= 1'(draw(INGRESS_RANDOM, 0, 1));
      end
    end else begin
      beat = send_beats[send_head % QUEUE_SIZE];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat[255:0];
      s_axis_tuser <= beat[256];
      s_axis_tlast <= beat[257];
    end
  end

  // keep offering the beat that waits, drop everything queued behind it
  function automatic void drop_ingress();
    if (s_axis_tvalid) begin
      send_tail = send_head + 1;
      send_beats[send_head % QUEUE_SIZE][260:258] = 3'b000;
    end else begin
      send_tail = send_head;
    end
    ingress_gap = 0;
  endfunction

  // ------------------------------------------------------------------
  // Egress monitor

  // bits 255:0 tdata, 256 tuser, 257 tlast
  logic [257:0] expect_beats [QUEUE_SIZE];
  int expect_head = 0;
  int expect_tail = 0;
  int egress_mode = 0;
  int egress_ready_percent = 70;
  int egress_stall = 0;
  bit egress_need_header = 1'b1;
  int egress_taken = 0;
  int egress_waits = 0;
  int long_egress_stalls = 0;
  logic [3:0] block_kind = '0;
  int block_beat = 0;
  bit filled_open = 1'b0;
  int filled_groups = 0;
  longint last_group_cycle = 0;
  int filled_blocks = 0;
  longint first_group_end [MAX_BLOCKS];
  longint last_group_end [MAX_BLOCKS];
  longint filled_end [MAX_BLOCKS];
  longint group_interval_min = 0;
  longint group_interval_max = 0;
  int group_intervals = 0;
  realtime filled_start_ns = 0.0;
  realtime filled_stop_ns = 0.0;
  bit egress_held = 1'b0;

  function automatic void expect_beat(input logic [257:0] beat);
    expect_beats[expect_tail % QUEUE_SIZE] = beat;
    expect_tail++;
  endfunction

  // the reset cuts every row set in the engine
  function automatic void drop_egress();
    expect_tail = expect_head;
    block_kind = '0;
    filled_open = 1'b0;
    filled_groups = 0;
    computes_loaded = filled_blocks;
    held_header_cycle = -1;
    egress_held = 1'b0;
  endfunction

  function automatic void track_block(input logic [257:0] expected);
    longint interval;
    string held_note;
    if (expected[256]) begin
      block_kind = expected[3:0];
      block_beat = 0;
      if (block_kind == KIND_FILLED) begin
        filled_open = 1'b1;
        filled_groups = 0;
        if (filled_blocks == 0) begin
          filled_start_ns = $realtime / 1ns;
        end
      end
    end else begin
      block_beat++;
      if (block_kind == KIND_FILLED && block_beat % 16 == 0) begin
        if (filled_groups == 0) begin
          first_group_end[filled_blocks % MAX_BLOCKS] = cycle;
        end else begin
          interval = cycle - last_group_cycle;
          if (group_intervals == 0 || interval < group_interval_min) begin
            group_interval_min = interval;
          end
          if (group_intervals == 0 || interval > group_interval_max) begin
            group_interval_max = interval;
          end
          group_intervals++;
        end
        last_group_cycle = cycle;
        filled_groups++;
      end
    end
    if (expected[257] && block_kind == KIND_FILLED) begin
      // A held header passes at the earliest 2 * LANES + 6 cycles before the
      // last beat, which holds only while m_axis_tready stayed high since the
      // filled row before.
      if (held_header_cycle >= 0) begin
        held_note = egress_held ? " (not judged, the egress was held)" : "";
        $display("filled row %0d: the header held behind it was taken %0d cycles before its last beat, limit %0d%s",
                 filled_blocks, cycle - held_header_cycle, 2 * lanes + 6, held_note);
        if (!egress_held && cycle - held_header_cycle > 2 * lanes + 6) begin
          fail($sformatf("filled row %0d: a header held behind it was taken %0d cycles before its last beat, more than %0d",
                         filled_blocks, cycle - held_header_cycle, 2 * lanes + 6));
        end
        held_header_cycle = -1;
      end
      egress_held = 1'b0;
      last_group_end[filled_blocks % MAX_BLOCKS] = cycle;
      filled_end[filled_blocks % MAX_BLOCKS] = cycle;
      filled_stop_ns = $realtime / 1ns;
      filled_blocks++;
      filled_open = 1'b0;
    end
  endfunction

  function automatic string describe_beat();
    int group;
    int slot;
    if (block_kind == KIND_FILLED && block_beat > 0) begin
      group = (block_beat - 1) / 16;
      slot = (block_beat - 1) % 16;
      return $sformatf("filled row, group %0d (columns %0d to %0d), target coil %0d",
                       group, group * lanes, group * lanes + lanes - 1, 4 * (slot % 4) + slot / 4);
    end
    if (block_kind == KIND_ACQUIRED) begin
      return $sformatf("acquired row, payload beat %0d", block_beat);
    end
    return $sformatf("block kind %0d, beat %0d", block_kind, block_beat);
  endfunction

  function automatic void report_mismatch(input logic [257:0] expected, input logic [257:0] seen);
    int differing;
    int first;
    string sample;
    differing = 0;
    first = -1;
    for (int s = 0; s < 8; s++) begin
      if (expected[32*s +: 32] != seen[32*s +: 32]) begin
        differing++;
        if (first < 0) begin
          first = s;
        end
      end
    end
    sample = "";
    if (first >= 0) begin
      sample = $sformatf("; %0d samples differ, sample %0d expected I %0d Q %0d, seen I %0d Q %0d",
                         differing, first,
                         $signed(expected[32*first +: 16]), $signed(expected[32*first+16 +: 16]),
                         $signed(seen[32*first +: 16]), $signed(seen[32*first+16 +: 16]));
    end
    fail($sformatf("egress beat %0d (%s): expected tuser %b tlast %b, seen tuser %b tlast %b%s",
                   expect_head, describe_beat(), expected[256], expected[257], seen[256], seen[257], sample));
    if (expected[256] || seen[256]) begin
      $display("  expected %h", expected[255:0]);
      $display("  seen     %h", seen[255:0]);
    end
  endfunction

  always @(posedge clk) begin : egress_monitor
    logic [257:0] expected;
    logic [257:0] seen;
    seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // the first beat offered after a reset is a header
    if (!rst_n) begin
      egress_need_header = 1'b1;
    end else if (m_axis_tvalid && egress_need_header) begin
      if (!m_axis_tuser[0]) begin
        fail($sformatf("first egress beat offered after a reset has no tuser: tlast %b data %h",
                       m_axis_tlast, m_axis_tdata));
      end
      egress_need_header = 1'b0;
    end

    // compare every beat taken once the first reset has acted
    if (m_axis_tvalid && !m_axis_tready) begin
      egress_waits++;
    end
    if (!m_axis_tready && reset_acted) begin
      egress_held = 1'b1;
    end
    if (m_axis_tvalid && m_axis_tready && reset_acted) begin
      egress_taken++;
      if (expect_head == expect_tail) begin
        fail($sformatf("egress beat not expected: tuser %b tlast %b data %h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end else begin
        expected = expect_beats[expect_head % QUEUE_SIZE];
        track_block(expected);
        if (seen != expected) begin
          report_mismatch(expected, seen);
        end
        expect_head++;
      end
    end

    // ready for the next edge
    case (egress_mode)
      0: begin
        m_axis_tready <= 1'b1;
      end
      1: begin
        if (egress_stall > 0) begin
          egress_stall--;
          m_axis_tready <= 1'b0;
        end else if (draw(EGRESS_RANDOM, 0, 7999) == 0) begin
          egress_stall = draw(EGRESS_RANDOM, 200, 2500);
          long_egress_stalls++;
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= draw(EGRESS_RANDOM, 0, 99) < egress_ready_percent;
        end
      end
      default: begin
        m_axis_tready <= 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Ring host

  logic [31:0] ring_requests [RING_SLOTS];
  realtime     ring_not_before [RING_SLOTS];
  logic [31:0] ring_answers [RING_SLOTS];
  bit          ring_answered [RING_SLOTS];
  int ring_posted = 0;
  int ring_presented = 0;
  int ring_judged = 0;
  int presented_last = -1;
  int presented_before = -1;
  logic [7:0] ring_low_history = 8'hFF;
  bit ring_armed = 1'b0;
  logic [15:0] scratch_value = '0;
  bit scratch_known = 1'b0;
  bit scratch_cleared = 1'b0;
  int ring_traffic = 0;
  int ring_words_checked = 0;

  function automatic logic [31:0] ring_word(input logic [3:0] hops, input bit response, input bit write,
                                            input logic [1:0] status, input logic [7:0] address,
                                            input logic [15:0] data);
    return {hops, response, write, status, address, data};
  endfunction

  function automatic int ring_post_after(input logic [31:0] word, input realtime not_before);
    int slot;
    if (ring_posted - ring_judged >= RING_SLOTS - 4) begin
      fail("bench ring queue overflow");
      return ring_posted - 1;
    end
    slot = ring_posted % RING_SLOTS;
    ring_requests[slot] = word;
    ring_not_before[slot] = not_before;
    ring_answered[slot] = 1'b0;
    ring_answers[slot] = '0;
    ring_posted++;
    return ring_posted - 1;
  endfunction

  function automatic int ring_post(input logic [31:0] word);
    return ring_post_after(word, 0.0);
  endfunction

  // Judge one word on ring_out against the request that the node took an edge earlier.
  function automatic void judge_ring_word(input int id, input bit lossy);
    logic [31:0] request;
    logic [31:0] word;
    logic [31:0] forwarded;
    logic [1:0] status;
    logic [15:0] data;
    string prefix;
    request = ring_requests[id % RING_SLOTS];
    word = ring_out_data;
    prefix = $sformatf("ring request %h (number %0d)", request, id);
    ring_answered[id % RING_SLOTS] = ring_out_valid;
    ring_answers[id % RING_SLOTS] = word;
    if (!ring_out_valid) begin
      if (!lossy) begin
        fail({prefix, ": no word on ring_out one ring cycle later"});
      end
      return;
    end
    ring_words_checked++;

    // words for other nodes pass through
    if (request[27] || request[31:28] != 4'd0) begin
      forwarded = request;
      if (!request[27]) begin
        forwarded[31:28] = request[31:28] - 4'd1;
      end
      if (word != forwarded) begin
        fail($sformatf("%s: forwarded as %h, expected %h", prefix, word, forwarded));
      end
      return;
    end

    // answers of this node
    status = word[25:24];
    data = word[15:0];
    if (word[31:28] != 4'd0 || !word[27] || word[26] != request[26] || word[23:16] != request[23:16]) begin
      fail($sformatf("%s: answer %h has wrong hops, response, write or address", prefix, word));
      return;
    end
    case (request[23:16])
      ADDRESS_ID: begin
        if (status != RING_DONE || data[15:8] != 8'h4B || data[3:0] != 4'h1 || data[7:4] < 4'd2 || data[7:4] > 4'd6
            || (lanes != 0 && data != id_value)) begin
          fail($sformatf("%s: ID answer status %0d data %h, expected status 0 data %h", prefix, status, data, id_value));
        end
      end
      ADDRESS_SCRATCH: begin
        if (status != RING_DONE) begin
          fail($sformatf("%s: SCRATCH answer status %0d", prefix, status));
        end else if (request[26]) begin
          if (data != request[15:0]) begin
            fail($sformatf("%s: SCRATCH write answer data %h", prefix, data));
          end
          scratch_value = request[15:0];
          scratch_known = !lossy;
        end else if (scratch_known && !lossy && data != scratch_value) begin
          fail($sformatf("%s: SCRATCH read %h, expected %h", prefix, data, scratch_value));
        end
      end
      ADDRESS_STATUS: begin
        if (request[26]) begin
          if (status == RING_NO_REGISTER) begin
            fail($sformatf("%s: STATUS write answered status 3", prefix));
          end else if (data != request[15:0] && !(status == RING_IN_RESET && data == 16'h0000)) begin
            fail($sformatf("%s: STATUS write answer data %h", prefix, data));
          end
        end else begin
          if (status == RING_BUSY || status == RING_NO_REGISTER) begin
            fail($sformatf("%s: STATUS read answered status %0d", prefix, status));
          end else if (status == RING_IN_RESET && data != 16'h0000) begin
            fail($sformatf("%s: STATUS read in clk reset gave data %h", prefix, data));
          end else if ((data & status_reserved()) != 16'h0000) begin
            fail($sformatf("%s: STATUS read %h has reserved bits set", prefix, data));
          end
        end
      end
      default: begin
        if (status != RING_NO_REGISTER || data != 16'h0000) begin
          fail($sformatf("%s: unknown address answered status %0d data %h", prefix, status, data));
        end
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_host
    bit lossy;
    bit node_in_reset;
    int slot;
    ring_cycle++;
    ring_low_history = {ring_low_history[6:0], !ring_rst_n};
    if (!ring_rst_n) begin
      scratch_value = '0;
      scratch_known = 1'b0;
      scratch_cleared = 1'b1;
    end else if (ring_low_history == 8'h00) begin
      ring_armed = 1'b1;
      if (scratch_cleared) begin
        scratch_known = 1'b1;
        scratch_cleared = 1'b0;
      end
    end

    // The word on ring_out left the node at the previous edge, for the request
    // driven two edges ago. Around a ring reset a request may be lost.
    lossy = |ring_low_history[5:0];
    node_in_reset = &ring_low_history[4:1];
    if (ring_armed && node_in_reset && ring_out_valid) begin
      fail($sformatf("ring_out_valid high while the ring node is in reset, word %h", ring_out_data));
    end
    if (presented_before >= 0) begin
      if (ring_armed) begin
        judge_ring_word(presented_before, lossy);
      end else begin
        ring_answered[presented_before % RING_SLOTS] = 1'b0;
      end
      ring_judged = presented_before + 1;
    end else if (ring_armed && ring_out_valid && !node_in_reset) begin
      fail($sformatf("ring word %h on ring_out without a request", ring_out_data));
    end
    presented_before = presented_last;

    // drive the next request, or an idle word with noise on the data
    slot = ring_presented % RING_SLOTS;
    if (ring_presented != ring_posted && $realtime > ring_not_before[slot]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_requests[slot];
      presented_last = ring_presented;
      ring_presented++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= draw(RING_RANDOM, 0, 32'hFFFFFFFE);
      presented_last = -1;
    end
  end

  // Background ring traffic: reads only (1), or any access (2).
  function automatic logic [31:0] random_request(input int mode);
    int kind;
    logic [7:0] unknown_address;
    kind = draw(RING_RANDOM, 0, mode == 2 ? 9 : 5);
    unknown_address = 8'(draw(RING_RANDOM, 3, 255));
    case (kind)
      0: return ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_ID, 16'h0000);
      1: return ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_SCRATCH, 16'h0000);
      2: return ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000);
      3: return ring_word(4'(draw(RING_RANDOM, 1, 15)), 1'b0, 1'(draw(RING_RANDOM, 0, 1)), 2'd0,
                          8'(draw(RING_RANDOM, 0, 255)), 16'(draw(RING_RANDOM, 0, 65535)));
      4: return ring_word(4'(draw(RING_RANDOM, 0, 15)), 1'b1, 1'(draw(RING_RANDOM, 0, 1)),
                          2'(draw(RING_RANDOM, 0, 3)), 8'(draw(RING_RANDOM, 0, 255)), 16'(draw(RING_RANDOM, 0, 65535)));
      5: return ring_word(4'd0, 1'b0, 1'b0, 2'd0, unknown_address, 16'h0000);
      6: return ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_SCRATCH, 16'(draw(RING_RANDOM, 0, 65535)));
      7: return ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'(draw(RING_RANDOM, 0, 65535)));
      8: return ring_word(4'd0, 1'b0, 1'b1, 2'd0, unknown_address, 16'(draw(RING_RANDOM, 0, 65535)));
      default: return ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_SCRATCH, 16'h0000);
    endcase
  endfunction

  always @(negedge ring_clk) begin : ring_traffic_source
    int id;
    if (ring_traffic != 0 && ring_posted - ring_judged < 3 && draw(RING_RANDOM, 0, 3) == 0) begin
      id = ring_post(random_request(ring_traffic));
    end
  end

  task automatic ring_wait(input int id);
    longint deadline;
    deadline = ring_cycle + 256;
    while (ring_judged <= id && ring_cycle < deadline) begin
      @(posedge ring_clk);
    end
    #1ps;
    if (ring_judged <= id) begin
      fail($sformatf("ring request number %0d was never driven", id));
    end
  endtask

  task automatic ring_idle();
    longint deadline;
    deadline = ring_cycle + 256;
    while (ring_judged != ring_posted && ring_cycle < deadline) begin
      @(posedge ring_clk);
    end
    #1ps;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] value, output bit answered);
    int id;
    id = ring_post(ring_word(4'd0, 1'b0, write, 2'd0, address, data));
    ring_wait(id);
    answered = ring_answered[id % RING_SLOTS];
    status = ring_answers[id % RING_SLOTS][25:24];
    value = ring_answers[id % RING_SLOTS][15:0];
  endtask

  // read STATUS and compare it under a mask
  task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string where);
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
    if (!answered) begin
      fail({where, ": STATUS read not answered"});
    end else if (status != RING_DONE) begin
      fail($sformatf("%s: STATUS read answered status %0d", where, status));
    end else if ((value & mask & status_judged()) != (expected & mask & status_judged())) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", where, value, expected, mask));
    end else begin
      $display("%s: STATUS %h", where, value);
    end
  endtask

  // write a register and check the answer status
  task automatic expect_write(input logic [7:0] address, input logic [15:0] data, input logic [1:0] expected,
                              input string where);
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    ring_access(1'b1, address, data, status, value, answered);
    if (!answered) begin
      fail({where, ": write not answered"});
    end else if (status != expected) begin
      fail($sformatf("%s: write answered status %0d, expected %0d", where, status, expected));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input string where);
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    ring_access(1'b0, address, 16'h0000, status, value, answered);
    if (!answered) begin
      fail({where, ": read not answered"});
    end else if (status != RING_DONE || value != expected) begin
      fail($sformatf("%s: read of %h answered status %0d data %h, expected status 0 data %h",
                     where, address, status, value, expected));
    end
  endtask

  // an access near a clk reset may find the clk domain in reset or out of it
  task automatic check_reset_answer(input int id, input string where);
    logic [31:0] word;
    word = ring_answers[id % RING_SLOTS];
    if (!ring_answered[id % RING_SLOTS]) begin
      fail({where, ": ring access in the first ring cycle after the reset not answered"});
    end else if (word[25:24] != RING_DONE && word[25:24] != RING_IN_RESET) begin
      fail($sformatf("%s: access after the reset answered status %0d", where, word[25:24]));
    end else if (!word[26] && word[25:24] == RING_DONE && (word[15:0] & STATUS_MASK & status_judged()) != 16'h0000) begin
      fail($sformatf("%s: STATUS read after the reset gave %h, expected 0", where, word[15:0]));
    end else begin
      $display("%s: first ring access after the reset answered %h", where, word);
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic tasks

  function automatic logic [255:0] header_word(input logic [3:0] kind, input logic [1:0] copy,
                                               input logic [7:0] exponent, input logic [7:0] row);
    logic [255:0] word;
    word = '0;
    word[3:0] = kind;
    word[5:4] = copy;
    word[15:8] = exponent;
    word[23:16] = row;
    return word;
  endfunction

  task automatic start_case();
    for (int i = 0; i < case_ingress_beats; i++) begin
      queue_beat(case_ingress[i][255:0], case_ingress[i][256], case_ingress[i][257],
                 case_flags[i][0], case_flags[i][1], case_flags[i][2]);
    end
    for (int i = 0; i < case_egress_beats; i++) begin
      expect_beat(case_egress[i][257:0]);
    end
  endtask

  task automatic wait_ingress(input longint limit, input string where);
    longint deadline;
    deadline = cycle + limit;
    while ((send_head != send_tail || s_axis_tvalid) && cycle < deadline) begin
      @(negedge clk);
    end
    if (send_head != send_tail || s_axis_tvalid) begin
      fail($sformatf("%s: ingress stopped with %0d beats left, s_axis_tready %b", where,
                     send_tail - send_head, s_axis_tready));
    end
  endtask

  task automatic wait_taken(input int count, input longint limit, input string where);
    longint deadline;
    deadline = cycle + limit;
    while (send_head < count && cycle < deadline) begin
      @(negedge clk);
    end
    if (send_head < count) begin
      fail($sformatf("%s: ingress stopped at beat %0d before beat %0d", where, send_head, count));
    end
  endtask

  task automatic wait_egress(input longint limit, input string where);
    longint deadline;
    deadline = cycle + limit;
    while (expect_head != expect_tail && cycle < deadline) begin
      @(negedge clk);
    end
    if (expect_head != expect_tail) begin
      fail($sformatf("%s: egress stopped with %0d of %0d expected beats taken (next: %s), m_axis_tvalid %b",
                     where, expect_head, expect_tail, describe_beat(), m_axis_tvalid));
    end
  endtask

  task automatic wait_groups(input int count, input longint limit, input string where);
    longint deadline;
    deadline = cycle + limit;
    while (!(filled_open && filled_groups >= count) && cycle < deadline) begin
      @(negedge clk);
    end
    if (!(filled_open && filled_groups >= count)) begin
      fail($sformatf("%s: filled row did not reach group %0d", where, count));
    end
  endtask

  // send the whole case, wait for all of its egress, then compare STATUS
  task automatic finish_case(input longint limit, input string where);
    wait_ingress(limit, where);
    wait_egress(limit, where);
    wait_cycles(200);
    wait_ring_cycles(4);
    expect_status(case_status, STATUS_MASK, $sformatf("%s: end of case %s", where, case_name));
  endtask

  function automatic void queue_random_traffic(input int beats);
    logic [255:0] data;
    bit user;
    for (int i = 0; i < beats; i++) begin
      data = random_payload(SEQUENCE_RANDOM);
      user = draw(SEQUENCE_RANDOM, 0, 9) == 0;
      if (user) begin
        case (draw(SEQUENCE_RANDOM, 0, 4))
          0, 1: data[3:0] = KIND_WEIGHTS;
          2, 3: data[3:0] = KIND_ROWSET;
          default: data[3:0] = 4'(draw(SEQUENCE_RANDOM, 0, 15));
        endcase
      end
      queue_beat(data, user, draw(SEQUENCE_RANDOM, 0, 19) == 0, 1'b0, 1'b0);
    end
  endfunction

  // a header of an unknown kind that is its own last beat sets block_error
  function automatic void queue_bad_block();
    queue_beat(header_word(4'hF, 2'b00, 8'h00, 8'h00), 1'b1, 1'b1, 1'b1, 1'b0);
  endfunction

  function automatic void queue_weight_block(input int payload, input bit last);
    queue_beat(header_word(KIND_WEIGHTS, 2'b00, 8'h01, 8'h00), 1'b1, payload == 0, 1'b1, 1'b0);
    for (int i = 0; i < payload; i++) begin
      queue_beat(random_payload(SEQUENCE_RANDOM), 1'b0, last && i == payload - 1, 1'b0, 1'b0);
    end
  endfunction

  function automatic void queue_rowset(input int payload, input logic [1:0] copy);
    queue_beat(header_word(KIND_ROWSET, copy, 8'h00, 8'h10), 1'b1, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < payload; i++) begin
      queue_beat(random_payload(SEQUENCE_RANDOM), 1'b0, i == payload - 1, 1'b0, copy == 2'b00);
    end
  endfunction

  // ------------------------------------------------------------------
  // Resets

  // Egress beats and the design's own assertions are judged only once the
  // first reset has acted, because the state before it may be random.
  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(clk_min_periods + 36);
    $asserton;
    reset_acted = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!ring_armed) begin
      @(negedge ring_clk);
    end
    wait_cycles(16);
    $display("reset done at clk cycle %0d", cycle);
  endtask

  // Reset clk alone in mid-traffic. The waiting ingress beat and a few more of
  // its block stay offered, so a beat is offered in the first cycle after the
  // reset, and a STATUS access meets the first ring cycle after it.
  task automatic cut_clk_reset(input string where, input bit write_access);
    int low_periods;
    int stray;
    int id;
    bit header_waiting;
    low_periods = clk_min_periods + draw(SEQUENCE_RANDOM, 0, 40);
    @(negedge clk);
    rst_n = 1'b0;
    $display("%s: rst_n low at clk cycle %0d, ingress beat %0d, egress beat %0d, m_axis_tvalid %b m_axis_tready %b",
             where, cycle, send_head, egress_taken, m_axis_tvalid, m_axis_tready);
    wait_cycles(6);
    header_waiting = s_axis_tvalid && s_axis_tuser[0];
    drop_ingress();
    stray = draw(SEQUENCE_RANDOM, 1, 3);
    for (int i = 0; i < stray; i++) begin
      queue_beat(random_payload(SEQUENCE_RANDOM), 1'b0, i == stray - 1, 1'b0, 1'b0);
    end
    drop_egress();
    wait_cycles(low_periods - 6);
    @(negedge ring_clk);
    id = ring_post(ring_word(4'd0, 1'b0, write_access, 2'd0, ADDRESS_STATUS, write_access ? 16'h000C : 16'h0000));
    @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(id);
    check_reset_answer(id, where);
    wait_ingress(20000, {where, ": stray beats after the reset"});
    wait_cycles(32);
    wait_ring_cycles(4);
    expect_status(16'h0000, header_waiting ? 16'hFFF9 : STATUS_MASK, {where, ": after the stray beats"});
  endtask

  // Reset at the minimum length, with a ring access in the first ring cycle
  // after each release.
  task automatic min_reset(input bit clk_domain, input bit ring_domain, input string where);
    realtime clk_release;
    realtime ring_release;
    int clk_id;
    int ring_id;
    clk_id = -1;
    ring_id = -1;
    @(negedge clk);
    clk_release = $realtime + (clk_min_periods * clk_period_ps) * 1ps;
    ring_release = $realtime + (RING_MIN_PERIODS * RING_PERIOD_PS) * 1ps;
    if (ring_domain) begin
      ring_rst_n = 1'b0;
      ring_id = ring_post_after(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_ID, 16'h0000),
                                ring_release - RING_PERIOD_PS * 1ps);
    end
    if (clk_domain) begin
      rst_n = 1'b0;
      clk_id = ring_post_after(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000),
                               clk_release - RING_PERIOD_PS * 1ps);
    end
    $display("%s: reset at clk cycle %0d (clk %0d, ring %0d)", where, cycle, clk_domain, ring_domain);
    fork
      begin
        if (ring_domain) begin
          #(ring_release - $realtime);
          ring_rst_n = 1'b1;
        end
      end
      begin
        if (clk_domain) begin
          wait_cycles(clk_min_periods);
          rst_n = 1'b1;
        end
      end
    join
    if (clk_id >= 0) begin
      ring_wait(clk_id);
      if (ring_domain) begin
        if (ring_answered[clk_id % RING_SLOTS]) begin
          check_reset_answer(clk_id, where);
        end
      end else begin
        check_reset_answer(clk_id, where);
      end
    end
    if (ring_id >= 0) begin
      ring_wait(ring_id);
    end
    if (clk_domain) begin
      probe_after_clk_reset(where);
    end
  endtask

  // After a clk reset no STATUS write is still crossing, so a write answers
  // clk in reset until the ring side sees the release, then done, never busy.
  task automatic probe_after_clk_reset(input string where);
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    for (int probe = 0; probe < 12; probe++) begin
      ring_access(1'b1, ADDRESS_STATUS, 16'h0000, status, value, answered);
      if (answered && status == RING_BUSY) begin
        fail($sformatf("%s: STATUS write %0d after the clk reset answered busy", where, probe));
        return;
      end
      if (answered && status == RING_DONE) begin
        return;
      end
    end
    fail({where, ": STATUS write never answered done after the clk reset"});
  endtask

  // take the engine size from ID
  task automatic read_id();
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    ring_access(1'b0, ADDRESS_ID, 16'h0000, status, value, answered);
    if (!answered || status != RING_DONE || value[15:8] != 8'h4B || value[3:0] != 4'h1) begin
      fail($sformatf("ID read answered %b status %0d data %h", answered, status, value));
      finish_run();
    end
    id_value = value;
    lanes = value[7:4];
    groups = (256 + lanes - 1) / lanes;
    $display("ID %h: LANES %0d, %0d groups per row", value, lanes, groups);
  endtask

  // ------------------------------------------------------------------
  // Runs

  function automatic void print_figure(input string name, input real value);
    if (value == real'(longint'(value))) begin
      $display("FIGURE %s %0d", name, longint'(value));
    end else begin
      $display("FIGURE %s %0.2f", name, value);
    end
  endfunction

  task automatic run_workload();
    real group_cycles;
    real rowset_cycles;
    real nominal;
    int blocks;
    load_case("workload");
    header_guard = 1'b1;
    $display("workload: sending case back to back");
    start_case();
    finish_case(400000, "workload");
    blocks = filled_blocks;
    if (blocks < 2) begin
      fail($sformatf("workload: %0d filled rows seen, need 2 for the figures", blocks));
      return;
    end
    group_cycles = 0.0;
    for (int b = 0; b < blocks; b++) begin
      group_cycles += real'(last_group_end[b] - first_group_end[b]) / real'(groups - 1);
    end
    group_cycles /= real'(blocks);
    rowset_cycles = real'(filled_end[blocks - 1] - filled_end[0]) / real'(blocks - 1);
    nominal = 2048.0 + 1280.0 * groups;
    $display("workload: group intervals from %0d to %0d cycles over %0d groups",
             group_interval_min, group_interval_max, group_intervals);
    print_figure("group_cycles", group_cycles);
    print_figure("rowset_cycles", rowset_cycles);
    print_figure("compute_from_ns", real'(longint'(filled_start_ns)));
    print_figure("compute_to_ns", real'(longint'(filled_stop_ns)));
    if (group_cycles > 1280.0) begin
      fail($sformatf("workload: %0.1f cycles per group, more than 1280", group_cycles));
    end
    if (group_interval_min != 1280 || group_interval_max != 1280) begin
      fail($sformatf("workload: groups took %0d to %0d cycles, expected exactly 1280",
                     group_interval_min, group_interval_max));
    end
    if (rowset_cycles > nominal * 1.01) begin
      fail($sformatf("workload: %0.1f cycles per row set, more than 1%% over %0.0f", rowset_cycles, nominal));
    end
  endtask

  task automatic run_stalls();
    load_case("basic");
    ingress_mode = 1;
    egress_mode = 1;
    egress_ready_percent = int'(draw(EGRESS_RANDOM, 25, 90));
    ring_traffic = 1;
    $display("stalls: ingress with random gaps, egress ready %0d%% with long stalls", egress_ready_percent);
    start_case();
    finish_case(600000, "stalls");
    $display("stalls: %0d long ingress pauses, %0d long egress stalls, %0d cycles with an egress beat waiting",
             long_ingress_stalls, long_egress_stalls, egress_waits);
    if (long_ingress_stalls == 0 || long_egress_stalls == 0) begin
      fail("stalls: the run had no long stall on one of the streams");
    end
  endtask

  task automatic run_plain(input string name);
    load_case(name);
    header_guard = 1'b1;
    ring_traffic = 1;
    $display("%s: sending case back to back, background ring reads", name);
    start_case();
    finish_case(400000, name);
  endtask

  task automatic run_reset_clk();
    int base;
    int weights;
    int rowset;
    load_case("basic");
    weights = find_header(KIND_WEIGHTS, 1'b0);
    rowset = find_header(KIND_ROWSET, 1'b1);
    if (weights < 0 || rowset < 0) begin
      fail("reset_clk: case basic needs a weight block and a row set with copies");
      return;
    end

    // weight block
    base = send_tail;
    start_case();
    wait_taken(base + weights + 1 + draw(SEQUENCE_RANDOM, 40, 600), 20000, "reset_clk weight block");
    cut_clk_reset("reset during a weight block", 1'b0);

    // row-set load with copies
    base = send_tail;
    start_case();
    wait_taken(base + rowset + 1 + draw(SEQUENCE_RANDOM, 100, 900), 40000, "reset_clk row-set load");
    cut_clk_reset("reset during a row-set load", 1'b1);

    // computation
    base = send_tail;
    start_case();
    wait_groups(draw(SEQUENCE_RANDOM, 1, 4), 60000, "reset_clk computation");
    cut_clk_reset("reset during computation", 1'b0);

    // egress held
    base = send_tail;
    start_case();
    wait_taken(base + rowset + 1 + draw(SEQUENCE_RANDOM, 20, 400), 40000, "reset_clk held egress");
    egress_mode = 2;
    wait_cycles(draw(SEQUENCE_RANDOM, 300, 900));
    if (!m_axis_tvalid) begin
      fail("reset_clk: no egress beat waiting before the reset of a held egress");
    end
    cut_clk_reset("reset while the egress is held", 1'b1);
    wait_cycles(draw(SEQUENCE_RANDOM, 0, 10));
    egress_mode = 0;

    // the whole case after the resets
    $display("reset_clk: case basic after the resets");
    start_case();
    finish_case(200000, "reset_clk");
  endtask

  task automatic run_reset_ring();
    logic [15:0] scratch;
    int id;
    int low_periods;
    load_case("basic");
    scratch = 16'(draw(SEQUENCE_RANDOM, 1, 65535));
    expect_write(ADDRESS_SCRATCH, scratch, RING_DONE, "reset_ring SCRATCH write");
    expect_read(ADDRESS_SCRATCH, scratch, "reset_ring SCRATCH read");
    ring_traffic = 1;
    start_case();
    wait_groups(draw(SEQUENCE_RANDOM, 2, 12), 60000, "reset_ring computation");
    expect_status(16'h0001, 16'hFFFF, "reset_ring during computation");

    // ring reset alone; words sent during it get no answer
    ring_traffic = 0;
    ring_idle();
    low_periods = draw(SEQUENCE_RANDOM, RING_MIN_PERIODS, 10);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("reset_ring: ring_rst_n low for %0d ring cycles at clk cycle %0d, group %0d", low_periods, cycle, filled_groups);
    for (int i = 0; i < low_periods - 1; i++) begin
      @(negedge ring_clk);
      if (i >= 3) begin
        id = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_ID, 16'h0000));
      end
    end
    id = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(id);
    $display("reset_ring: access in the first ring cycle after the reset %s",
             ring_answered[id % RING_SLOTS] ? "answered" : "not answered");
    wait_ring_cycles(6);
    expect_read(ADDRESS_SCRATCH, 16'h0000, "reset_ring SCRATCH after the reset");
    expect_read(ADDRESS_ID, id_value, "reset_ring ID after the reset");
    expect_status(16'h0001, STATUS_MASK, "reset_ring STATUS after the reset");
    expect_write(ADDRESS_SCRATCH, ~scratch, RING_DONE, "reset_ring SCRATCH write after the reset");
    expect_read(ADDRESS_SCRATCH, ~scratch, "reset_ring SCRATCH read after the reset");
    if (!filled_open) begin
      fail("reset_ring: the ring reset did not fall inside the computation");
    end
    ring_traffic = 1;
    finish_case(200000, "reset_ring");
  endtask

  // Sweep a reset over a STATUS write that clears block_error: assert it in
  // each half ring cycle of the handshake, then set block_error again and see
  // that no late copy of the write clears it.
  task automatic sweep_write_reset(input bit clk_domain, input bit ring_domain, input string name);
    int id;
    realtime start;
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    string effects;
    effects = "";
    for (int step = 0; step < 16; step++) begin
      queue_bad_block();
      wait_ingress(2000, name);
      wait_ring_cycles(6);
      expect_status(16'h0004, 16'h0004, $sformatf("%s step %0d: block_error before the write", name, step));

      // the node takes the write at the second edge below
      @(negedge ring_clk);
      id = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0004));
      @(posedge ring_clk);
      @(posedge ring_clk);
      start = $realtime;
      #((step * (RING_PERIOD_PS / 2) + 1000) * 1ps);
      if (clk_domain) begin
        @(negedge clk);
      end
      if (clk_domain) begin
        rst_n = 1'b0;
      end
      if (ring_domain) begin
        ring_rst_n = 1'b0;
      end
      fork
        begin
          if (ring_domain) begin
            #((RING_MIN_PERIODS * RING_PERIOD_PS) * 1ps);
            ring_rst_n = 1'b1;
          end
        end
        begin
          if (clk_domain) begin
            wait_cycles(clk_min_periods - 8);
            queue_bad_block();
            wait_cycles(8);
            rst_n = 1'b1;
          end
        end
      join
      if (clk_domain) begin
        probe_after_clk_reset($sformatf("%s step %0d", name, step));
      end
      ring_wait(id);
      if (ring_answered[id % RING_SLOTS] && ring_answers[id % RING_SLOTS][25:24] != RING_DONE) begin
        fail($sformatf("%s step %0d: STATUS write answered status %0d", name, step,
                       ring_answers[id % RING_SLOTS][25:24]));
      end
      if (!clk_domain) begin
        // ring reset alone: STATUS keeps its bits, the write took effect or not
        wait_ring_cycles(6);
        ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
        if (!answered || status != RING_DONE) begin
          fail($sformatf("%s step %0d: STATUS read after the reset answered %0d", name, step, status));
        end
        effects = {effects, value[2] ? "0" : "1"};
        if (step >= 12 && value[2]) begin
          fail($sformatf("%s step %0d: write %0.1f ring cycles before the reset had no effect",
                         name, step, step / 2.0));
        end
        queue_bad_block();
      end
      wait_ingress(2000, name);
      wait_ring_cycles(24);
      expect_status(16'h0004, 16'h0004, $sformatf("%s step %0d: block_error set after the reset stays", name, step));

      // the write path still works
      expect_write(ADDRESS_STATUS, 16'h0004, RING_DONE, $sformatf("%s step %0d: STATUS write", name, step));
      wait_ring_cycles(10);
      expect_status(16'h0000, 16'h0004, $sformatf("%s step %0d: block_error cleared by a write", name, step));
    end
    if (!clk_domain) begin
      $display("%s: write took effect at steps 0 to 15: %s", name, effects);
    end
  endtask

  // A STATUS write taken at each ring_clk edge from the first at which
  // ring_rst_n is low to the fourth after it rises, with block_error set.
  // The node answers the writes at edges 1 and 2 and the fourth after the
  // release, and drops those in between. A dropped write has no effect; an
  // answered one takes effect once or not at all.
  task automatic sweep_reset_write(input string name);
    int id;
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    bit dropped;
    string effects;
    effects = "";
    for (int number = 1; number <= 8; number++) begin
      queue_bad_block();
      wait_ingress(2000, name);
      wait_ring_cycles(6);
      expect_status(16'h0004, 16'h0004, $sformatf("%s edge %0d: block_error before the reset", name, number));
      ring_idle();

      // drive the write at the edge before the one that takes it
      @(negedge ring_clk);
      id = ring_post_after(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0004),
                           $realtime + ((number - 1) * RING_PERIOD_PS) * 1ps);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      #((RING_MIN_PERIODS * RING_PERIOD_PS) * 1ps);
      ring_rst_n = 1'b1;
      ring_wait(id);
      wait_ring_cycles(8);
      answered = ring_answered[id % RING_SLOTS];
      dropped = number >= 3 && number <= 7;
      if (answered == dropped) begin
        fail($sformatf("%s edge %0d: STATUS write %s, expected %s", name, number,
                       answered ? "answered" : "not answered", dropped ? "dropped" : "an answer"));
      end else if (answered && ring_answers[id % RING_SLOTS][25:24] != RING_DONE) begin
        fail($sformatf("%s edge %0d: STATUS write answered status %0d", name, number,
                       ring_answers[id % RING_SLOTS][25:24]));
      end
      ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
      if (!answered || status != RING_DONE) begin
        fail($sformatf("%s edge %0d: STATUS read after the reset answered %0d", name, number, status));
      end
      effects = {effects, value[2] ? "0" : "1"};
      if (dropped && !value[2]) begin
        fail($sformatf("%s edge %0d: a STATUS write that the ring reset dropped cleared block_error", name, number));
      end
    end
    $display("%s: write took effect at edges 1 to 8: %s", name, effects);
  endtask

  task automatic run_reset_min();
    // random start state
    ingress_mode = 1;
    egress_mode = 1;
    egress_ready_percent = 60;
    ring_traffic = 2;
    queue_random_traffic(4000);
    wait_cycles(draw(SEQUENCE_RANDOM, 1500, 5000));
    ring_traffic = 0;
    ring_idle();
    min_reset(1'b1, 1'b0, "reset_min rst_n alone");
    ring_traffic = 2;
    wait_cycles(draw(SEQUENCE_RANDOM, 1000, 4000));
    ring_traffic = 0;
    ring_idle();
    min_reset(1'b0, 1'b1, "reset_min ring_rst_n alone");
    wait_ring_cycles(6);
    expect_read(ADDRESS_SCRATCH, 16'h0000, "reset_min SCRATCH after the ring reset");
    ring_traffic = 2;
    queue_random_traffic(2000);
    wait_cycles(draw(SEQUENCE_RANDOM, 1000, 4000));
    ring_traffic = 0;
    ring_idle();
    fork
      min_reset(1'b1, 1'b1, "reset_min both resets");
      begin
        wait_cycles(8);
        drop_ingress();
        if (s_axis_tvalid && s_axis_tuser[0]) begin
          queue_beat('0, 1'b0, 1'b1, 1'b0, 1'b0);
        end
      end
    join
    ingress_mode = 0;
    egress_mode = 0;
    wait_ingress(20000, "reset_min after the random traffic");
    wait_cycles(64);
    if (m_axis_tvalid) begin
      fail("reset_min: egress beat offered after the resets with no row set");
    end

    // resets over a STATUS write
    sweep_write_reset(1'b1, 1'b0, "reset_min sweep rst_n");
    sweep_write_reset(1'b0, 1'b1, "reset_min sweep ring_rst_n");
    sweep_reset_write("reset_min write in a ring reset");
    sweep_write_reset(1'b1, 1'b1, "reset_min sweep both");

    // the engine works after them
    min_reset(1'b1, 1'b1, "reset_min clean reset");
    wait_cycles(16);
    load_case("weights_only");
    start_case();
    finish_case(40000, "reset_min");
  endtask

  task automatic run_ring();
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    int first;
    int second;
    int id;
    logic [31:0] word;

    // ID and SCRATCH, also in consecutive words
    expect_read(ADDRESS_ID, id_value, "ring ID");
    expect_read(ADDRESS_SCRATCH, 16'h0000, "ring SCRATCH after reset");
    expect_write(ADDRESS_SCRATCH, 16'hA5C3, RING_DONE, "ring SCRATCH write");
    expect_read(ADDRESS_SCRATCH, 16'hA5C3, "ring SCRATCH read");
    first = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_SCRATCH, 16'h3C5A));
    second = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_SCRATCH, 16'h0000));
    id = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_ID, 16'h0000));
    ring_wait(id);
    if (ring_answers[second % RING_SLOTS][15:0] != 16'h3C5A) begin
      fail($sformatf("ring: SCRATCH read right after a write gave %h", ring_answers[second % RING_SLOTS][15:0]));
    end

    // idle engine: lanes waiting, nothing else
    wait_ring_cycles(4);
    expect_status(16'h0002, 16'hFFFF, "ring STATUS of an idle engine");

    // errors from short bad blocks
    queue_rowset(2048, 2'b00);
    queue_weight_block(10, 1'b1);
    wait_ingress(20000, "ring bad blocks");
    wait_ring_cycles(6);
    expect_status(16'h000C, STATUS_MASK, "ring STATUS after a dropped row set and a short weight block");

    // two STATUS writes in consecutive words: the second is busy and has no effect
    first = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0004));
    second = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0008));
    ring_wait(second);
    if (ring_answers[first % RING_SLOTS][25:24] != RING_DONE) begin
      fail($sformatf("ring: first STATUS write answered status %0d", ring_answers[first % RING_SLOTS][25:24]));
    end
    if (ring_answers[second % RING_SLOTS][25:24] != RING_BUSY) begin
      fail($sformatf("ring: second STATUS write in the next word answered status %0d, expected busy",
                     ring_answers[second % RING_SLOTS][25:24]));
    end
    wait_ring_cycles(10);
    expect_status(16'h0008, STATUS_MASK, "ring STATUS after a write and a busy write");
    expect_write(ADDRESS_STATUS, 16'h0000, RING_DONE, "ring STATUS write of zero");
    wait_ring_cycles(10);
    expect_status(16'h0008, STATUS_MASK, "ring STATUS after a write of zero");
    expect_write(ADDRESS_STATUS, 16'h0008, RING_DONE, "ring STATUS write to clear rowset_dropped");
    wait_ring_cycles(10);
    expect_status(16'h0000, STATUS_MASK, "ring STATUS after clearing");

    // weights_valid is not cleared by a write
    queue_weight_block(640, 1'b1);
    wait_ingress(20000, "ring weight block");
    wait_ring_cycles(6);
    expect_status(16'h0001, STATUS_MASK, "ring STATUS after a weight block");
    expect_write(ADDRESS_STATUS, 16'hFFFF, RING_DONE, "ring STATUS write of ones");
    wait_ring_cycles(10);
    expect_status(16'h0001, STATUS_MASK, "ring STATUS after a write of ones");

    // accesses during a clk reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_ring_cycles(6);
    ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
    if (!answered || status != RING_IN_RESET || value != 16'h0000) begin
      fail($sformatf("ring: STATUS read during a clk reset answered %b status %0d data %h", answered, status, value));
    end
    ring_access(1'b1, ADDRESS_STATUS, 16'h000C, status, value, answered);
    if (!answered || status != RING_IN_RESET) begin
      fail($sformatf("ring: STATUS write during a clk reset answered %b status %0d", answered, status));
    end
    expect_read(ADDRESS_ID, id_value, "ring ID during a clk reset");
    expect_read(ADDRESS_SCRATCH, 16'h3C5A, "ring SCRATCH during a clk reset");
    expect_write(ADDRESS_SCRATCH, 16'h1234, RING_DONE, "ring SCRATCH write during a clk reset");
    wait_ring_cycles(2);
    @(negedge ring_clk);
    id = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000));
    @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(id);
    check_reset_answer(id, "ring clk reset");
    queue_bad_block();
    wait_ingress(2000, "ring bad block after the reset");
    wait_ring_cycles(24);
    expect_status(16'h0004, STATUS_MASK, "ring STATUS after the clk reset and a bad block");
    expect_read(ADDRESS_SCRATCH, 16'h1234, "ring SCRATCH after a clk reset");

    // unknown addresses
    ring_access(1'b0, 8'h03, 16'h0000, status, value, answered);
    ring_access(1'b1, 8'h80, 16'hBEEF, status, value, answered);
    ring_access(1'b1, 8'hFF, 16'h5555, status, value, answered);
    if (!answered || status != RING_NO_REGISTER) begin
      fail($sformatf("ring: unknown address answered %b status %0d", answered, status));
    end
    expect_read(ADDRESS_SCRATCH, 16'h1234, "ring SCRATCH after unknown writes");

    // words for other nodes: requests lose a hop, responses pass unchanged
    for (int hops = 1; hops < 16; hops++) begin
      id = ring_post(ring_word(4'(hops), 1'b0, 1'(hops % 2), 2'd0, ADDRESS_SCRATCH, 16'(hops * 16'h1111)));
    end
    id = ring_post(ring_word(4'd0, 1'b1, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000));
    id = ring_post(ring_word(4'd7, 1'b1, 1'b1, 2'd1, ADDRESS_SCRATCH, 16'hCAFE));
    id = ring_post(ring_word(4'd1, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0004));
    ring_wait(id);
    word = ring_answers[id % RING_SLOTS];
    if (word != ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0004)) begin
      fail($sformatf("ring: request with one hop forwarded as %h", word));
    end
    expect_read(ADDRESS_SCRATCH, 16'h1234, "ring SCRATCH after passing writes");
    wait_ring_cycles(10);
    expect_status(16'h0004, STATUS_MASK, "ring STATUS after a passing STATUS write");

    // a STATUS write eight ring cycles after another is taken
    expect_write(ADDRESS_STATUS, 16'h0004, RING_DONE, "ring STATUS write");
    wait_ring_cycles(7);
    expect_write(ADDRESS_STATUS, 16'h0004, RING_DONE, "ring STATUS write eight cycles later");
    wait_ring_cycles(10);
    expect_status(16'h0000, STATUS_MASK, "ring STATUS at the end");
    $display("ring: %0d ring words checked", ring_words_checked);
  endtask

  `include "respin_tests.svh"

  // ------------------------------------------------------------------
  // Main sequence

  initial begin : main
    longint period_ps;
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_revision();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    period_ps = longint'(period_ns * 1000.0);
    clk_period_ps = int'(period_ps);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    clk_min_periods = (5 * RING_PERIOD_PS + clk_period_ps - 1) / clk_period_ps;
    if (clk_min_periods < 64) begin
      clk_min_periods = 64;
    end
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (i + 1);
      if (random_state[i] == 0) begin
        random_state[i] = 1;
      end
      void'(draw(i, 0, 1));
    end
    ring_phase_ps = draw(SEQUENCE_RANDOM, 1, RING_PERIOD_PS - 1);
    $display("run %s, seed %0d, clk period %0d ps, ring clock phase %0d ps",
             test_name, seed, clk_period_ps, ring_phase_ps);
    case (test_name)
      "workload": watchdog_cycles = 300000;
      "stalls": watchdog_cycles = 400000;
      "orders": watchdog_cycles = 300000;
      "reset_clk": watchdog_cycles = 300000;
      "ring": watchdog_cycles = 100000;
      "starved": watchdog_cycles = 300000;
      default: watchdog_cycles = 200000;
    endcase
    clocks_on = 1'b1;

    initial_reset();
    read_id();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "orders": run_plain("orders");
      "malformed": run_plain("malformed");
      "edges": run_plain("edges");
      "basic": run_plain("basic");
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      "ring": run_ring();
      "ties": run_ties();
      "starved": run_starved();
      default: fail({"unknown test ", test_name});
    endcase
    ring_traffic = 0;
    ring_idle();
    wait_cycles(16);
    finish_run();
  end

endmodule
