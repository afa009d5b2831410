// Engine port rules

module port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         s_axis_tready,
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
  end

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
