// Respin runs and revision checks

  // ------------------------------------------------------------------
  // Revision under test

  string revision = "base";
  bit respin = 1'b0;

  task automatic read_revision();
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision == "respin") begin
      respin = 1'b1;
    end else if (revision != "base") begin
      fail({"unknown revision ", revision, ", expected base or respin"});
      finish_run();
    end
    $display("revision %s: %s, STATUS bit 4 %s", revision,
             respin ? "round half to even" : "round half up",
             respin ? "lanes_starved, judged at every STATUS read" : "reserved, reads 0");
  endtask

  // Bits that a STATUS comparison judges. Bit 4 of the respin depends on the
  // host's timing, so the port model below judges it instead.
  function automatic logic [15:0] status_judged();
    return respin ? 16'hFFEF : 16'hFFFF;
  endfunction

  function automatic logic [15:0] status_reserved();
    return respin ? 16'hFFE0 : 16'hFFF0;
  endfunction

  // the respin's expected file of a case, where the case has one
  function automatic string case_file(input string folder, input string name);
    int file;
    if (respin) begin
      file = $fopen({folder, "respin/", name}, "r");
      if (file != 0) begin
        $fclose(file);
        return {folder, "respin/", name};
      end
    end
    return {folder, name};
  endfunction

  // ------------------------------------------------------------------
  // Port model of STATUS bit 4 in the respin
  //
  // A host gap is a clk edge at which s_axis_tready is high and
  // s_axis_tvalid low. It sets the bit at the next edge, because the ready
  // pin is low whenever the lanes have a row set. An accepted STATUS write
  // with bit 4 clears it at the third clk edge after the ring_clk edge that
  // takes the write, and a set at that edge wins. A read taken at ring edge
  // R shows the bit as it was just before ring edge R - 2. Times are in ps.

  localparam int SET_HISTORY = 256;
  localparam int CLEAR_HISTORY = 64;

  longint starved_set_edge [SET_HISTORY];
  int starved_sets = 0;
  longint starved_clear_edge [CLEAR_HISTORY];
  bit starved_clear_certain [CLEAR_HISTORY];
  int starved_clears = 0;
  longint starved_unknown_from = 0;
  longint starved_unknown_to = -1;
  longint last_clk_edge = 0;
  longint last_gap_edge = -1;
  int starved_reads_judged = 0;
  int starved_reads_set = 0;
  int starved_reads_skipped = 0;
  bit starved_first_reset = 1'b0;
  longint clk_fall_time = -1;
  bit write_taken = 1'b0;
  longint write_taken_edge = 0;
  bit write_taken_clear = 1'b0;
  bit read_taken = 1'b0;
  longint read_taken_edge = 0;
  longint last_clear_edge = 0;

  // The simulator rounds $realtime to whole units inside a cast, so it goes
  // through a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void starved_unknown(input longint from, input longint to);
    if (from > starved_unknown_to) begin
      starved_unknown_from = from;
    end
    if (to > starved_unknown_to) begin
      starved_unknown_to = to;
    end
  endfunction

  // 0 or 1, or 2 where the model cannot tell. A clear whose write met a clk
  // edge may act one edge earlier or later.
  function automatic int starved_value(input longint at);
    longint set_edge;
    longint clear_edge;
    longint earliest;
    bit clear_certain;
    bit found;
    if (!starved_first_reset || (at >= starved_unknown_from && at <= starved_unknown_to)) begin
      return 2;
    end
    set_edge = -1;
    for (int i = 1; i <= SET_HISTORY && i <= starved_sets; i++) begin
      if (starved_set_edge[(starved_sets - i) % SET_HISTORY] <= at) begin
        set_edge = starved_set_edge[(starved_sets - i) % SET_HISTORY];
        break;
      end
    end
    clear_edge = -1;
    clear_certain = 1'b1;
    found = 1'b0;
    for (int i = 1; i <= CLEAR_HISTORY && i <= starved_clears; i++) begin
      earliest = starved_clear_edge[(starved_clears - i) % CLEAR_HISTORY]
                 - (starved_clear_certain[(starved_clears - i) % CLEAR_HISTORY] ? 0 : clk_period_ps);
      if (earliest <= at && starved_clear_edge[(starved_clears - i) % CLEAR_HISTORY] > clear_edge) begin
        clear_edge = starved_clear_edge[(starved_clears - i) % CLEAR_HISTORY];
        clear_certain = starved_clear_certain[(starved_clears - i) % CLEAR_HISTORY];
        found = 1'b1;
      end
    end
    if (!found) begin
      return set_edge >= 0 ? 1 : 0;
    end
    if (clear_certain) begin
      return set_edge >= clear_edge ? 1 : 0;
    end
    if (at <= clear_edge + clk_period_ps) begin
      return 2;
    end
    if (set_edge > clear_edge + clk_period_ps) begin
      return 1;
    end
    return set_edge >= clear_edge - clk_period_ps ? 2 : 0;
  endfunction

  // the first clk edge after a time, from the last edge seen
  function automatic longint first_clk_edge_after(input longint at);
    longint found;
    found = last_clk_edge;
    while (found > at) begin
      found -= clk_period_ps;
    end
    while (found <= at) begin
      found += clk_period_ps;
    end
    return found;
  endfunction

  function automatic void starved_clear(input longint edge_time, input bit certain);
    starved_clear_edge[starved_clears % CLEAR_HISTORY] = edge_time;
    starved_clear_certain[starved_clears % CLEAR_HISTORY] = certain;
    starved_clears++;
  endfunction

  // host gaps and clk resets
  always @(posedge clk) begin : starved_pins
    longint edge_time;
    edge_time = now_ps();
    last_clk_edge = edge_time;
    if (s_axis_tready && !s_axis_tvalid) begin
      last_gap_edge = edge_time;
      starved_set_edge[starved_sets % SET_HISTORY] = edge_time + clk_period_ps;
      starved_sets++;
    end
  end

  // A clk reset clears the bit from its fourth edge on. The model does not
  // judge the edges in between, nor the first edges after the reset.
  always @(negedge rst_n) begin : starved_reset_start
    clk_fall_time = now_ps();
    starved_unknown(clk_fall_time, clk_fall_time + 6 * clk_period_ps);
  end

  // rst_n starts low, so the first reset has no falling edge
  always @(posedge rst_n) begin : starved_reset_end
    if (clk_fall_time < 0) begin
      clk_fall_time = 0;
    end
    starved_clear(clk_fall_time + 5 * clk_period_ps, 1'b1);
    starved_unknown(clk_fall_time, now_ps() + 2 * clk_period_ps);
    starved_first_reset = 1'b1;
  end

  // STATUS accesses taken by the node, and the bit 4 that reads return
  always @(posedge ring_clk) begin : starved_ring
    longint edge_time;
    longint first_edge;
    longint clear_edge;
    bit certain;
    int expected;
    edge_time = now_ps();

    // the answer on ring_out left the node at the previous ring edge
    if (write_taken && ring_out_valid && ring_out_data[27] && ring_out_data[25:24] == RING_DONE) begin
      if (write_taken_clear) begin
        first_edge = first_clk_edge_after(write_taken_edge);
        clear_edge = first_edge + 2 * clk_period_ps;
        certain = first_edge - write_taken_edge > 1 && write_taken_edge - (first_edge - clk_period_ps) > 1
                  && ring_low_history == 8'h00;
        starved_clear(clear_edge, certain);
        last_clear_edge = clear_edge;
      end
    end
    if (read_taken && respin && ring_out_valid && ring_out_data[27] && ring_out_data[25:24] == RING_DONE) begin
      expected = starved_value(read_taken_edge - 2 * RING_PERIOD_PS - 1);
      if (expected != starved_value(read_taken_edge - 2 * RING_PERIOD_PS + 1)) begin
        expected = 2;
      end
      if (expected == 2) begin
        starved_reads_skipped++;
      end else begin
        starved_reads_judged++;
        starved_reads_set += expected;
        if (ring_out_data[4] != 1'(expected)) begin
          fail($sformatf("STATUS read taken at %0d ps: lanes_starved %0d, the port model expects %0d (last host gap at %0d ps, last clear at %0d ps)",
                         read_taken_edge, ring_out_data[4], expected, last_gap_edge, last_clear_edge));
        end
      end
    end

    // the request that the node takes at this edge
    write_taken = ring_in_valid && !ring_in_data[27] && ring_in_data[31:28] == 4'd0
                  && ring_in_data[23:16] == ADDRESS_STATUS && ring_in_data[26];
    write_taken_clear = ring_in_data[4];
    write_taken_edge = edge_time;
    read_taken = ring_in_valid && !ring_in_data[27] && ring_in_data[31:28] == 4'd0
                 && ring_in_data[23:16] == ADDRESS_STATUS && !ring_in_data[26];
    read_taken_edge = edge_time;
  end

  // ------------------------------------------------------------------
  // Helpers of the starved run

  bit keep_streaming = 1'b0;
  int stream_first = 0;

  // keep row sets without copies flowing, so that s_axis_tvalid stays high
  initial begin : stream_keeper
    forever begin
      @(negedge clk);
      if (keep_streaming && send_tail - send_head < 600) begin
        queue_rowset(2048, 2'b00);
      end
    end
  end

  // keep a planned gap away from the ends of a row set, where ready falls
  task automatic wait_mid_rowset();
    while ((send_head - stream_first) % (ROWSET_BEATS + 1) < 64
           || (send_head - stream_first) % (ROWSET_BEATS + 1) > ROWSET_BEATS - 150) begin
      @(negedge clk);
    end
  endtask

  // read STATUS bit 4, which the respin sets and the base reads as 0
  task automatic expect_starved(input bit expected, input string where);
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    bit wanted;
    wanted = respin ? expected : 1'b0;
    ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
    if (!answered || status != RING_DONE) begin
      fail($sformatf("%s: STATUS read answered %b status %0d", where, answered, status));
    end else if (value[4] != wanted) begin
      fail($sformatf("%s: STATUS %h, bit 4 expected %0d", where, value, wanted));
    end else begin
      $display("%s: STATUS %h", where, value);
    end
  endtask

  // One cycle without a beat on s_axis_tvalid, while ready stays high. The
  // driver lowers tvalid at the edge after the call, so the gap is sampled
  // at the edge after that.
  task automatic host_gap(input string where);
    longint earlier_gap;
    wait_mid_rowset();
    @(negedge clk);
    earlier_gap = last_gap_edge;
    ingress_gap = 1;
    wait_cycles(3);
    if (last_gap_edge == earlier_gap) begin
      fail({where, ": no host gap seen at the pins"});
    end
  endtask

  // the STATUS write to clear bit 4, answered done
  task automatic clear_starved(input string where);
    expect_write(ADDRESS_STATUS, 16'h0010, RING_DONE, where);
    wait_ring_cycles(8);
  endtask

  task automatic wait_streaming(input string where);
    longint deadline;
    deadline = cycle + 20000;
    while (!(s_axis_tvalid && send_tail - send_head > 100) && cycle < deadline) begin
      @(negedge clk);
    end
    wait_cycles(64);
    if (!s_axis_tvalid) begin
      fail({where, ": the ingress stream did not start"});
    end
  endtask

  // Clear bit 4 with a write whose clear edge is known, with a host gap
  // placed so that its set lands offset clk edges after the clear.
  task automatic clear_meets_gap(input int offset, input string where);
    longint take_edge;
    longint first_edge;
    longint clear_edge;
    longint lower_edge;
    longint planned_gap;
    int id;
    logic [1:0] status;
    bit judged;
    host_gap({where, ": gap before the clear"});
    wait_ring_cycles(6);
    expect_starved(1'b1, {where, ": set before the clear"});

    // the node takes a request posted now at the second ring edge from here
    ring_idle();
    wait_mid_rowset();
    @(negedge ring_clk);
    take_edge = now_ps() + 3 * RING_PERIOD_PS / 2;
    first_edge = first_clk_edge_after(take_edge);
    clear_edge = first_edge + 2 * clk_period_ps;
    judged = first_edge - take_edge > 1 && take_edge - (first_edge - clk_period_ps) > 1;
    planned_gap = clear_edge + (offset - 1) * clk_period_ps;
    lower_edge = planned_gap - clk_period_ps;
    id = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0010));

    // ask the driver for the gap half a clk cycle before the edge that lowers tvalid
    #((lower_edge - clk_period_ps / 2 - now_ps()) * 1ps);
    ingress_gap = 1;
    ring_wait(id);
    wait_cycles(8);
    status = ring_answers[id % RING_SLOTS][25:24];
    if (status != RING_DONE) begin
      fail($sformatf("%s: STATUS write answered status %0d", where, status));
    end
    if (last_gap_edge != planned_gap) begin
      fail($sformatf("%s: host gap at %0d ps, planned at %0d ps", where, last_gap_edge, planned_gap));
    end
    wait_ring_cycles(6);
    if (judged) begin
      expect_starved(offset >= 0, $sformatf("%s: set %0d clk edges after the clear", where, offset));
    end else begin
      $display("%s: a clk edge meets the ring edge that takes the write, not judged", where);
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Exact ties through the data path. The case's expected rows differ
  // between the revisions, so the run also shows how many samples it tells
  // apart.
  logic [263:0] other_egress [MAX_BEATS];

  task automatic run_ties();
    int differing;
    string other;
    int rowset;
    longint deadline;
    load_case("ties");
    other = respin ? "tests/cases/ties/egress.hex" : "tests/cases/ties/respin/egress.hex";
    foreach (other_egress[i]) begin
      other_egress[i] = '0;
    end
    $readmemh(other, other_egress);
    differing = 0;
    for (int i = 0; i < case_egress_beats; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (case_egress[i][32*s +: 16] != other_egress[i][32*s +: 16]) begin
          differing++;
        end
        if (case_egress[i][32*s+16 +: 16] != other_egress[i][32*s+16 +: 16]) begin
          differing++;
        end
      end
    end
    $display("ties: %0d filled values differ between the revisions, this run expects the %s ones",
             differing, revision);
    if (differing == 0) begin
      fail("ties: the case does not tell the revisions apart");
    end
    header_guard = 1'b1;
    ring_traffic = 1;
    start_case();

    // Send the row set once more and hold the egress from the last group of
    // the first filled row until the second row set has loaded and waited
    // 1,000 cycles, so that it is ready to start while the first row's last
    // beats still wait. Both filled rows must come out whole and in order.
    rowset = find_header(KIND_ROWSET, 1'b0);
    for (int i = rowset; i < case_ingress_beats; i++) begin
      queue_beat(case_ingress[i][255:0], case_ingress[i][256], case_ingress[i][257],
                 case_flags[i][0], case_flags[i][1], case_flags[i][2]);
    end
    for (int i = 0; i < case_egress_beats; i++) begin
      expect_beat(case_egress[i][257:0]);
    end
    deadline = cycle + 100000;
    while (!(filled_open && block_beat >= 16 * groups - 8) && cycle < deadline) begin
      @(negedge clk);
    end
    if (!(filled_open && block_beat >= 16 * groups - 8)) begin
      fail("ties: the first filled row did not reach its last group");
    end
    egress_mode = 2;
    $display("ties: egress held at beat %0d of the first filled row, clk cycle %0d", block_beat, cycle);
    wait_ingress(20000, "ties: second row set with the egress held");
    wait_cycles(1000);
    egress_mode = 0;
    $display("ties: egress released at clk cycle %0d", cycle);
    finish_case(200000, "ties");
  endtask

  task automatic run_starved();
    int first;
    int second;
    int polls;
    int waiting_polls;
    logic [1:0] status;
    logic [15:0] value;
    bit answered;
    int base;

    // an idle engine sets the bit, and a clear cannot hold it down
    wait_ring_cycles(4);
    expect_starved(1'b1, "starved: idle after reset");
    clear_starved("starved: clear while the host offers nothing");
    expect_starved(1'b1, "starved: idle after a clear");

    // row sets without weights flow with s_axis_tvalid high
    stream_first = send_tail;
    keep_streaming = 1'b1;
    wait_streaming("starved: stream");
    clear_starved("starved: clear during the stream");
    expect_starved(1'b0, "starved: stream without a gap");
    wait_ring_cycles(40);
    expect_starved(1'b0, "starved: stream still without a gap");

    // one cycle without a beat, then reads in consecutive ring words
    host_gap("starved: one-cycle gap");
    for (int i = 0; i < 6; i++) begin
      first = ring_post(ring_word(4'd0, 1'b0, 1'b0, 2'd0, ADDRESS_STATUS, 16'h0000));
    end
    ring_wait(first);
    wait_ring_cycles(2);
    expect_starved(1'b1, "starved: after a one-cycle gap");

    // a clear that meets a new gap: the set wins at the clear's own edge
    for (int offset = -2; offset <= 2; offset++) begin
      clear_meets_gap(offset, $sformatf("starved: gap set %0d clk edges from the clear", offset));
    end

    // two writes back to back: the second is busy and clears nothing
    host_gap("starved: gap before two writes");
    wait_ring_cycles(6);
    expect_starved(1'b1, "starved: set before two writes");
    first = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0008));
    second = ring_post(ring_word(4'd0, 1'b0, 1'b1, 2'd0, ADDRESS_STATUS, 16'h0010));
    ring_wait(second);
    if (ring_answers[first % RING_SLOTS][25:24] != RING_DONE || ring_answers[second % RING_SLOTS][25:24] != RING_BUSY) begin
      fail($sformatf("starved: two STATUS writes answered status %0d and %0d, expected done and busy",
                     ring_answers[first % RING_SLOTS][25:24], ring_answers[second % RING_SLOTS][25:24]));
    end
    wait_ring_cycles(10);
    expect_starved(1'b1, "starved: after a clear of bit 3 and a busy clear of bit 4");
    clear_starved("starved: clear after the busy write");
    expect_starved(1'b0, "starved: cleared after the busy write");

    // a ring reset alone keeps the bit
    host_gap("starved: gap before the ring reset");
    ring_idle();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(RING_MIN_PERIODS);
    ring_rst_n = 1'b1;
    wait_ring_cycles(6);
    expect_starved(1'b1, "starved: first read after the ring reset");

    // a clk reset alone clears it, and the stream goes on without a gap
    @(negedge clk);
    rst_n = 1'b0;
    wait_ring_cycles(2);
    ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
    if (!answered || status != RING_IN_RESET || value != 16'h0000) begin
      fail($sformatf("starved: STATUS read during the clk reset answered %b status %0d data %h", answered, status, value));
    end
    wait_cycles(clk_min_periods);
    rst_n = 1'b1;
    wait_cycles(64);
    wait_ring_cycles(6);
    expect_starved(1'b0, "starved: after the clk reset");

    // the stream ends, and the idle host sets the bit
    keep_streaming = 1'b0;
    wait_ingress(20000, "starved: end of the stream");
    wait_cycles(32);
    wait_ring_cycles(6);
    expect_starved(1'b1, "starved: after the stream");

    // weight blocks and computing row sets back to back never set it,
    // although lanes_waiting rises in every one of them
    load_case("basic");
    header_guard = 1'b1;
    base = send_tail;
    start_case();
    start_case();
    wait_taken(base + 8, 2000, "starved: back to back");
    clear_starved("starved: clear at the start of back-to-back traffic");
    polls = 0;
    waiting_polls = 0;
    while (send_tail - send_head > 4) begin
      wait_ring_cycles(40);
      ring_access(1'b0, ADDRESS_STATUS, 16'h0000, status, value, answered);
      if (answered && status == RING_DONE && send_tail - send_head > 4) begin
        polls++;
        waiting_polls += value[1];
        if (value[4]) begin
          fail($sformatf("starved: STATUS %h during back-to-back traffic, ingress beat %0d", value, send_head));
        end
      end
    end
    $display("starved: %0d polls during back-to-back traffic, lanes_waiting in %0d, lanes_starved in none",
             polls, waiting_polls);
    if (waiting_polls == 0) begin
      fail("starved: lanes_waiting never read 1, so the traffic had no hand-over bubble");
    end
    wait_ingress(200000, "starved: back to back");
    wait_egress(200000, "starved: back to back");
    wait_cycles(64);
    wait_ring_cycles(6);
    expect_starved(1'b1, "starved: idle after back-to-back traffic");
    $display("starved: the port model judged bit 4 in %0d reads (%0d set), %0d reads near an edge not judged",
             starved_reads_judged, starved_reads_set, starved_reads_skipped);
    if (respin && starved_reads_judged < 20) begin
      fail("starved: the port model judged too few reads");
    end
  endtask
