// Engine unknown-value check after reset

`timescale 1ns / 1ps

module kspace_engine_xcheck_tb;

  // clk at 709 ps, ring_clk at 8 ns
  localparam realtime CLK_HIGH = 0.354ns;
  localparam realtime CLK_LOW = 0.355ns;
  localparam realtime RING_HALF = 4ns;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int FILLED_BEATS = 32;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int SAMPLE_LIMIT = 29308;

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

  kspace_engine dut (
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
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      ()
  );

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #RING_HALF ring_clk = ~ring_clk;

  // the partitions' result ports, seen from inside the top
  logic [3:0] result_valid;
  logic [3:0][15:0] result_data;

  assign result_valid = {dut.u_group3.result_valid, dut.u_group2.result_valid,
                         dut.u_group1.result_valid, dut.u_group0.result_valid};
  assign result_data = {dut.u_group3.result_data, dut.u_group2.result_data,
                        dut.u_group1.result_data, dut.u_group0.result_data};

  // check that no control output is unknown, and no data output while it is valid
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;

  function automatic void expect_known(string name, logic [255:0] value, bit unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("xcheck: %t: %s is unknown (%0h)", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      expect_known("s_axis_tready", s_axis_tready, $isunknown(s_axis_tready));
      expect_known("m_axis_tvalid", m_axis_tvalid, $isunknown(m_axis_tvalid));
      expect_known("m_axis_tlast", m_axis_tlast, $isunknown(m_axis_tlast));
      expect_known("m_axis_tuser", m_axis_tuser, $isunknown(m_axis_tuser));
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata, $isunknown(m_axis_tdata));
      end
      for (int group = 0; group < 4; group++) begin
        expect_known($sformatf("u_group%0d.result_valid", group), result_valid[group],
                     $isunknown(result_valid[group]));
        if (result_valid[group] === 1'b1) begin
          expect_known($sformatf("u_group%0d.result_data", group), result_data[group],
                       $isunknown(result_data[group]));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid, $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data, $isunknown(ring_out_data));
      end
    end
  end

  // ingress beats: tuser, tlast and data
  logic [257:0] beats [$];
  bit presenting = 1'b0;
  int taken = 0;

  function automatic logic [31:0] sample();
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = 16'($signed($urandom_range(0, 2 * SAMPLE_LIMIT)) - SAMPLE_LIMIT);
    quadrature = 16'($signed($urandom_range(0, 2 * SAMPLE_LIMIT)) - SAMPLE_LIMIT);
    return {quadrature, in_phase};
  endfunction

  function automatic logic [255:0] payload();
    logic [255:0] data;
    for (int index = 0; index < 8; index++) begin
      data[32*index +: 32] = sample();
    end
    return data;
  endfunction

  function automatic void queue_block(logic [255:0] header, int length);
    beats.push_back({1'b1, 1'b0, header});
    for (int beat = 1; beat <= length; beat++) begin
      beats.push_back({1'b0, beat == length, payload()});
    end
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(beats.pop_front());
      presenting = 1'b0;
      taken++;
    end
  end

  // A beat stays on the pins until it is taken, and a gap comes only between beats.
  always @(negedge clk) begin
    if (!presenting && beats.size() != 0 && $urandom_range(0, 7) != 0) begin
      presenting = 1'b1;
    end
    s_axis_tvalid <= presenting;
    s_axis_tuser <= presenting ? beats[0][257] : 1'b0;
    s_axis_tlast <= presenting ? beats[0][256] : 1'b0;
    s_axis_tdata <= presenting ? beats[0][255:0] : payload();
    m_axis_tready <= $urandom_range(0, 3) != 0;
  end

  // egress beats, and the filled-row beats among them
  int sent = 0;
  int filled = 0;
  bit in_filled = 1'b0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      sent++;
      if (m_axis_tuser[0] === 1'b1) begin
        in_filled = m_axis_tdata[3:0] == 4'd4;
      end else if (in_filled) begin
        filled++;
      end
    end
  end

  // ring reads of ID and STATUS and a write and read of SCRATCH, one word in eight ring cycles
  int ring_words = 0;
  int ring_answers = 0;

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_answers++;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b0;
    ring_in_data <= $urandom();
    if (ring_rst_n && (ring_words++ % 8) == 0) begin
      ring_in_valid <= 1'b1;
      case ((ring_words / 8) % 4)
        0: ring_in_data <= {4'd0, 1'b0, 1'b0, 2'd0, 8'h00, 16'h0000};
        1: ring_in_data <= {4'd0, 1'b0, 1'b0, 2'd0, 8'h01, 16'h0000};
        2: ring_in_data <= {4'd0, 1'b0, 1'b1, 2'd0, 8'h02, 16'(ring_words)};
        default: ring_in_data <= {4'd0, 1'b0, 1'b0, 2'd0, 8'h02, 16'h0000};
      endcase
    end
  end

  initial begin
    logic [255:0] header;
    int cycles;

    $timeformat(-9, 3, " ns", 0);

    // Hold both resets for their minimum length from power-up. Each has acted after the third edge
    // of its clock, when the port registers are cleared, so the check, the count of egress beats
    // and the design's own assertions start there and run to the end. The state before that point
    // may be anything.
    $assertoff;
    $display("xcheck: both resets low from power-up");
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        fork
          repeat (3) @(posedge clk);
          repeat (3) @(posedge ring_clk);
        join
        @(negedge clk);
        checking = 1'b1;
        $asserton;
        $display("xcheck: %t: both resets have acted, checking from here, assertions on", $realtime);
      end
    join
    $display("xcheck: %t: both resets released", $realtime);

    // one weight block, then one row set that forwards row A
    header = '0;
    header[3:0] = 4'd1;
    header[15:8] = 8'd2;
    queue_block(header, 640);
    header = '0;
    header[3:0] = 4'd2;
    header[4] = 1'b1;
    header[15:8] = 8'd3;
    header[23:16] = 8'd100;
    header[31:24] = 8'd99;
    header[39:32] = 8'd101;
    queue_block(header, 2048);
    $display("xcheck: %0d ingress beats queued", beats.size());

    // run until the first groups of the filled row have left
    cycles = 0;
    while (filled < FILLED_BEATS && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (cycles % 5000 == 0) begin
        $display("xcheck: %0d cycles, %0d beats in, %0d out, %0d filled-row beats", cycles, taken, sent,
                 filled);
      end
    end
    if (filled < FILLED_BEATS) begin
      $error("xcheck: only %0d filled-row beats left in %0d cycles, so the results went unchecked", filled,
             cycles);
    end
    $display("xcheck: %0d cycles, %0d beats in, %0d out, %0d filled-row beats", cycles, taken, sent, filled);

    // a clk reset alone, in mid-computation
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
    $display("xcheck: %t: clk reset alone done", $realtime);

    // a ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (32) @(negedge ring_clk);
    $display("xcheck: %t: ring reset alone done", $realtime);

    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d of %0d checks found an unknown value", unknowns, checks);
    end else begin
      $display("XCHECK PASS: %0d checks, no unknown control output, %0d egress beats, %0d ring answers",
               checks, sent, ring_answers);
    end
    $finish;
  end

endmodule
