// Engine port rules

module port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         m_axis_tlast,
  input  logic [0:0]   m_axis_tuser,
  input  logic         ring_out_valid,
  input  logic [31:0]  ring_out_data,
  input  logic [55:0]  scan_out,
  output int           failures
);

  // Every rule samples the pins at the rising edge, as the neighbours do.
  longint cycle = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit pins_cleared = 1'b0;
  bit reset_seen = 1'b0;
  bit started = 1'b0;
  bit waiting = 1'b0;
  logic [257:0] waiting_beat = '0;
  int ring_low_edges = 0;

  // ingress and egress blocks, for the ready rule
  localparam logic [3:0] KIND_ROWSET = 4'd2;
  localparam logic [3:0] KIND_FILLED = 4'd4;
  localparam int GROUP_BEATS = 16;
  bit ingress_discarding = 1'b1;
  bit ingress_header_next = 1'b1;
  bit ingress_rowset = 1'b0;
  bit rowset_ended = 1'b0;
  bit ready_rose = 1'b0;
  int ready_rose_taken = 0;
  bit filled_open = 1'b0;
  int filled_taken = 0;
  int filled_judged = 0;
  int ring_high_edges = 0;
  bit ring_started = 1'b0;

  initial failures = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH ERROR port rule at clk cycle %0d (%0t): %s", cycle, $time, message);
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    // count edges in and after a clk reset
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) begin
        pins_cleared = 1'b1;
        reset_seen = 1'b1;
      end
    end else begin
      high_edges++;
      low_edges = 0;
    end

    // pins low from the fourth edge of a reset to the fourth edge after it
    if (!rst_n && low_edges >= 4) begin
      if (s_axis_tready) begin
        report($sformatf("s_axis_tready high at reset edge %0d", low_edges));
      end
      if (m_axis_tvalid) begin
        report($sformatf("m_axis_tvalid high at reset edge %0d", low_edges));
      end
    end
    if (rst_n && pins_cleared && high_edges <= 4) begin
      if (s_axis_tready) begin
        report($sformatf("s_axis_tready high at edge %0d after the reset", high_edges));
      end
      if (m_axis_tvalid) begin
        report($sformatf("m_axis_tvalid high at edge %0d after the reset", high_edges));
      end
    end
    if (rst_n && high_edges > 4) begin
      pins_cleared = 1'b0;
    end

    // a waiting egress beat stays as it is until taken, except through a reset
    if (waiting && started && (rst_n || low_edges < 4)) begin
      if (!m_axis_tvalid) begin
        report("m_axis_tvalid dropped while a beat waited");
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != waiting_beat) begin
        report($sformatf("m_axis beat changed while it waited: tlast %b tuser %b data %h became tlast %b tuser %b data %h",
                         waiting_beat[257], waiting_beat[256], waiting_beat[255:0],
                         m_axis_tlast, m_axis_tuser, m_axis_tdata));
      end
    end
    waiting = m_axis_tvalid && !m_axis_tready;
    waiting_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // no unknown values once the first reset has acted
    if (started) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata})) begin
        report("unknown value on an AXI output");
      end
      if ($isunknown(scan_out)) begin
        report("unknown value on scan_out");
      end
    end
    if (rst_n && high_edges > 4 && reset_seen) begin
      started = 1'b1;
    end

    // The ingress holds s_axis_tready low in every cycle in which the lanes
    // compute or a loaded row set waits. The pins show neither, so the rule
    // is judged at the end of each filled-row block: ready must have stayed
    // low from the last beat of the row set before it until the first beat of
    // the block's last group was taken, which is before the computation ends.
    if (!rst_n || !started) begin
      ingress_discarding = 1'b1;
      ingress_header_next = 1'b1;
      ingress_rowset = 1'b0;
      rowset_ended = 1'b0;
      ready_rose = 1'b0;
      filled_open = 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser[0]) begin
          filled_open = m_axis_tdata[3:0] == KIND_FILLED && !m_axis_tlast;
          filled_taken = 0;
        end else if (filled_open) begin
          filled_taken++;
          if (m_axis_tlast) begin
            filled_open = 1'b0;
            judge_ready(filled_taken);
          end
        end
      end
      if (rowset_ended && !ready_rose && s_axis_tready) begin
        ready_rose = 1'b1;
        ready_rose_taken = filled_open ? filled_taken : 0;
      end
      if (s_axis_tvalid && s_axis_tready && !(ingress_discarding && !s_axis_tuser[0])) begin
        ingress_discarding = 1'b0;
        if (ingress_header_next) begin
          ingress_rowset = s_axis_tuser[0] && s_axis_tdata[3:0] == KIND_ROWSET && !s_axis_tlast;
        end else if (s_axis_tlast && ingress_rowset) begin
          rowset_ended = 1'b1;
          ready_rose = 1'b0;
          ingress_rowset = 1'b0;
        end
        ingress_header_next = s_axis_tlast;
      end
    end
  end

  // judge ready at the end of a filled-row block of the given result beats
  task automatic judge_ready(input int beats);
    int last_group;
    if (!rowset_ended || beats < GROUP_BEATS) begin
      return;
    end
    last_group = beats - GROUP_BEATS;
    filled_judged++;
    if (ready_rose && ready_rose_taken <= last_group) begin
      report($sformatf("s_axis_tready high while the lanes computed or a loaded row set waited: it rose after %0d of %0d result beats, before the first beat of the last group",
                       ready_rose_taken, beats));
    end else begin
      $display("port rule: filled-row block %0d, s_axis_tready low from the row set's last beat until %0s",
               filled_judged, ready_rose ? $sformatf("%0d of %0d result beats were taken", ready_rose_taken, beats)
                                         : "the block's end");
    end
    rowset_ended = 1'b0;
    ready_rose = 1'b0;
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      if (ring_high_edges > 4 && ring_low_edges >= 3) begin
        ring_started = 1'b1;
      end
    end

    // no unknown ring output once the ring node has been reset
    if (ring_started && $isunknown({ring_out_valid, ring_out_data})) begin
      report("unknown value on a ring output");
    end
  end

endmodule
