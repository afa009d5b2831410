// Ring node unit check

module tb_ring;

  import kspace_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SCRATCH = 8'h02;
  localparam logic [15:0] ID_VALUE = {8'h4b, 4'(LANES), 4'd1};
  localparam int CLK_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   failures = 0;

  always #355 clk = ~clk;

  initial begin
    #1234;
    forever #4000 ring_clk = ~ring_clk;
  end

  logic port_reset;
  logic reset;
  logic ring_port_reset;
  logic ring_reset;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_async(ring_rst_n),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        weights_valid = 1'b0;
  logic        lanes_waiting = 1'b0;
  logic        set_block_error = 1'b0;
  logic        set_rowset_dropped = 1'b0;

  ring_node dut (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .reset             (reset),
    .weights_valid     (weights_valid),
    .lanes_waiting     (lanes_waiting),
    .set_block_error   (set_block_error),
    .set_rowset_dropped(set_rowset_dropped)
  );

  task automatic fail(string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
    if (failures > 20) begin
      $fatal(1, "too many failures");
    end
  endtask

  function automatic logic [31:0] request(logic [3:0] hops, logic write, logic [7:0] address, logic [15:0] data);
    return {hops, 1'b0, write, 2'd0, address, data};
  endfunction

  function automatic logic [31:0] answer(logic write, logic [1:0] status, logic [7:0] address, logic [15:0] data);
    return {4'd0, 1'b1, write, status, address, data};
  endfunction

  // send one word and return what leaves one ring cycle later
  task automatic ring_word(input logic [31:0] word, output logic valid, output logic [31:0] out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
    valid = ring_out_valid;
    out = ring_out_data;
  endtask

  task automatic expect_word(string name, logic [31:0] word, logic [31:0] expected);
    logic        valid;
    logic [31:0] out;
    ring_word(word, valid, out);
    if (!valid || out !== expected) begin
      fail($sformatf("%s: got valid %b word %h, expected %h", name, valid, out, expected));
    end
  endtask

  // two requests in consecutive slots
  task automatic word_pair(input logic [31:0] first, input logic [31:0] second,
                           output logic [31:0] first_out, output logic [31:0] second_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = first;
    @(negedge ring_clk);
    ring_in_data = second;
    first_out = ring_out_valid ? ring_out_data : 'x;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    second_out = ring_out_valid ? ring_out_data : 'x;
  endtask

  task automatic read_status(output logic [1:0] status, output logic [15:0] data);
    logic        valid;
    logic [31:0] out;
    ring_word(request(4'd0, 1'b0, STATUS, 16'h0), valid, out);
    if (!valid || out[31:26] != 6'b000010 || out[23:16] != STATUS) begin
      fail($sformatf("STATUS read: bad answer %h", out));
    end
    status = out[25:24];
    data = out[15:0];
  endtask

  task automatic expect_status(string name, logic [15:0] expected);
    logic [1:0]  status;
    logic [15:0] data;
    read_status(status, data);
    if (status != 2'd0 || data != expected) begin
      fail($sformatf("%s: STATUS status %0d data %h, expected done %h", name, status, data, expected));
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic pulse(int which);
    @(negedge clk);
    if (which == 2) begin
      set_block_error = 1'b1;
    end else begin
      set_rowset_dropped = 1'b1;
    end
    @(negedge clk);
    set_block_error = 1'b0;
    set_rowset_dropped = 1'b0;
  endtask

  // The clk side must never leave reset with the request still seen high,
  // or the write in flight would be applied a second time.
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    reset_before <= reset;
    if (reset_before && !reset && dut.u_status.request_synced) begin
      fail("clk side left reset with the request still high");
    end
  end

  // the ring pins stay low through a ring reset
  always @(negedge ring_clk) begin
    if (ring_reset && ring_out_valid) begin
      fail("ring_out_valid high during a ring reset");
    end
  end

  // the held mask must not change until the handshake has ended
  logic [4:2] mask_before;
  logic       busy_before = 1'b0;

  always @(posedge ring_clk) begin
    if (busy_before && dut.clear_mask !== mask_before) begin
      fail("STATUS write mask changed during a handshake");
    end
    busy_before <= dut.busy && !ring_reset;
    mask_before <= dut.clear_mask;
  end

  // a set in the cycle of the clear strobe
  bit set_on_clear = 1'b0;

  always @(negedge clk) begin
    if (set_on_clear && dut.u_status.clear_strobe) begin
      set_block_error = 1'b1;
    end else if (set_on_clear) begin
      set_block_error = 1'b0;
    end
  end

  // clk reset of minimum length, started a given number of clk cycles after
  // the write's slot
  task automatic clk_reset_after(int delay);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [1:0]  status;
    logic [15:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic        valid;
    logic [31:0] out;

    $display("ring check: LANES %0d", LANES);
    #100000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(8);

    // registers
    expect_word("ID read", request(4'd0, 1'b0, ID, 16'h1234), answer(1'b0, 2'd0, ID, ID_VALUE));
    expect_word("SCRATCH write", request(4'd0, 1'b1, SCRATCH, 16'hbeef), answer(1'b1, 2'd0, SCRATCH, 16'hbeef));
    expect_word("SCRATCH read", request(4'd0, 1'b0, SCRATCH, 16'h0), answer(1'b0, 2'd0, SCRATCH, 16'hbeef));
    expect_word("unknown read", request(4'd0, 1'b0, 8'h07, 16'h5555), answer(1'b0, 2'd3, 8'h07, 16'h0));
    expect_word("unknown write", request(4'd0, 1'b1, 8'h80, 16'h5555), answer(1'b1, 2'd3, 8'h80, 16'h0));
    expect_word("ID write", request(4'd0, 1'b1, ID, 16'h5555), answer(1'b1, 2'd3, ID, 16'h0));
    expect_word("ID after write", request(4'd0, 1'b0, ID, 16'h0), answer(1'b0, 2'd0, ID, ID_VALUE));
    expect_word("SCRATCH kept", request(4'd0, 1'b0, SCRATCH, 16'h0), answer(1'b0, 2'd0, SCRATCH, 16'hbeef));
    $display("%0t: registers done", $time);

    // forwarding
    expect_word("forward request", request(4'd3, 1'b1, SCRATCH, 16'h0bad), request(4'd2, 1'b1, SCRATCH, 16'h0bad));
    expect_word("forward response", 32'h5b01_4321, 32'h5b01_4321);
    expect_word("SCRATCH untouched by forward", request(4'd0, 1'b0, SCRATCH, 16'h0), answer(1'b0, 2'd0, SCRATCH, 16'hbeef));
    ring_word(request(4'd0, 1'b0, ID, 16'h0), valid, out);
    @(negedge ring_clk);
    if (ring_out_valid) begin
      fail("ring_out_valid without a word");
    end
    word_pair(request(4'd0, 1'b0, ID, 16'h0), request(4'd0, 1'b0, SCRATCH, 16'h0), first, second);
    if (first !== answer(1'b0, 2'd0, ID, ID_VALUE) || second !== answer(1'b0, 2'd0, SCRATCH, 16'hbeef)) begin
      fail($sformatf("consecutive requests: %h %h", first, second));
    end
    $display("%0t: forwarding done", $time);

    // live bits and sticky bits, seen two to three ring cycles late
    weights_valid = 1'b1;
    lanes_waiting = 1'b1;
    pulse(2);
    pulse(3);
    ring_cycles(3);
    expect_status("after sets", 16'h000f);
    weights_valid = 1'b0;
    lanes_waiting = 1'b0;
    ring_cycles(3);
    expect_status("sticky bits stay", 16'h000c);

    // clear bit 2, a second write right behind it is busy and has no effect
    word_pair(request(4'd0, 1'b1, STATUS, 16'h0004), request(4'd0, 1'b1, STATUS, 16'h0008), first, second);
    if (first !== answer(1'b1, 2'd0, STATUS, 16'h0004)) begin
      fail($sformatf("first STATUS write: %h", first));
    end
    if (second !== answer(1'b1, 2'd1, STATUS, 16'h0008)) begin
      fail($sformatf("second STATUS write not busy: %h", second));
    end
    ring_cycles(8);
    expect_status("bit 2 cleared, bit 3 kept", 16'h0008);
    expect_word("STATUS write after 8 cycles", request(4'd0, 1'b1, STATUS, 16'h0008), answer(1'b1, 2'd0, STATUS, 16'h0008));
    ring_cycles(8);
    expect_status("bit 3 cleared", 16'h0000);

    // reserved bits of a write clear nothing
    pulse(2);
    ring_cycles(8);
    expect_word("STATUS write of reserved bits", request(4'd0, 1'b1, STATUS, 16'hfff3), answer(1'b1, 2'd0, STATUS, 16'hfff3));
    ring_cycles(8);
    expect_status("reserved write", 16'h0004);

    // a set in the cycle of the clear wins
    set_on_clear = 1'b1;
    expect_word("STATUS write against a set", request(4'd0, 1'b1, STATUS, 16'h0004), answer(1'b1, 2'd0, STATUS, 16'h0004));
    ring_cycles(8);
    set_on_clear = 1'b0;
    set_block_error = 1'b0;
    expect_status("set wins over clear", 16'h0004);

    // busy answers until the handshake ends, a write in every ring cycle
    begin
      int busy_cycles;
      busy_cycles = 0;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request(4'd0, 1'b1, STATUS, 16'h0000);
      @(negedge ring_clk);
      if (ring_out_data != answer(1'b1, 2'd0, STATUS, 16'h0000)) begin
        fail($sformatf("STATUS write to time: %h", ring_out_data));
      end
      do begin
        @(negedge ring_clk);
        busy_cycles++;
      end while (ring_out_data == answer(1'b1, 2'd1, STATUS, 16'h0000) && busy_cycles < 20);
      ring_in_valid = 1'b0;
      busy_cycles--;
      $display("%0t: a STATUS write answers busy to the %0d ring cycles after it", $time, busy_cycles);
      if (busy_cycles < 5 || busy_cycles > 8 || ring_out_data != answer(1'b1, 2'd0, STATUS, 16'h0000)) begin
        fail($sformatf("STATUS write busy for %0d cycles, last answer %h", busy_cycles, ring_out_data));
      end
      ring_cycles(8);
    end
    $display("%0t: status handshake done", $time);

    // clk reset in each phase of a STATUS write handshake, with a live bit
    // high, so a read in reset that returned data would show
    lanes_waiting = 1'b1;
    for (int delay = 0; delay < 90; delay += 3) begin
      pulse(2);
      pulse(3);
      ring_cycles(10);
      fork
        clk_reset_after(delay);
      join_none
      expect_word("STATUS write before clk reset", request(4'd0, 1'b1, STATUS, 16'h0004), answer(1'b1, 2'd0, STATUS, 16'h0004));

      // one access to STATUS while the ring side sees the clk reset
      wait (dut.clk_in_reset);
      @(negedge ring_clk);
      if (delay % 2 == 0) begin
        expect_word("STATUS read in clk reset", request(4'd0, 1'b0, STATUS, 16'h0), answer(1'b0, 2'd2, STATUS, 16'h0));
      end else begin
        expect_word("STATUS write in clk reset", request(4'd0, 1'b1, STATUS, 16'h0008), answer(1'b1, 2'd2, STATUS, 16'h0008));
      end
      expect_word("ID in clk reset", request(4'd0, 1'b0, ID, 16'h0), answer(1'b0, 2'd0, ID, ID_VALUE));
      wait (rst_n && !dut.clk_in_reset);
      ring_cycles(1);

      // the reset cleared the sticky bits, and the write is not repeated
      expect_status("after clk reset", 16'h0002);
      pulse(2);
      pulse(3);
      ring_cycles(10);
      expect_status("no repeated clear after clk reset", 16'h000e);
      expect_word("STATUS write after clk reset", request(4'd0, 1'b1, STATUS, 16'h000c), answer(1'b1, 2'd0, STATUS, 16'h000c));
      ring_cycles(8);
      expect_status("clear after clk reset", 16'h0002);
    end
    lanes_waiting = 1'b0;
    $display("%0t: clk reset in each phase of a handshake done", $time);

    // ring reset in each phase of a STATUS write handshake
    for (int delay = 0; delay < 10; delay++) begin
      pulse(2);
      pulse(3);
      ring_cycles(4);
      ring_word(request(4'd0, 1'b1, STATUS, 16'h000c), valid, out);
      if (out !== answer(1'b1, 2'd0, STATUS, 16'h000c)) begin
        fail($sformatf("STATUS write before ring reset: %h", out));
      end
      repeat (delay) @(negedge ring_clk);
      repeat (delay % 4) @(negedge clk);
      ring_rst_n = 1'b0;
      for (int n = 0; n < RING_RESET_CYCLES; n++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = request(4'd0, 1'b0, ID, 16'h0);
      end
      ring_rst_n = 1'b1;

      // the first access after the reset ends is answered
      valid = 1'b0;
      for (int n = 0; n < 8 && !valid; n++) begin
        @(negedge ring_clk);
        valid = ring_out_valid;
        out = ring_out_data;
      end
      ring_in_valid = 1'b0;
      if (!valid || out !== answer(1'b0, 2'd0, ID, ID_VALUE)) begin
        fail($sformatf("first access after ring reset: valid %b word %h", valid, out));
      end
      expect_word("SCRATCH cleared by ring reset", request(4'd0, 1'b0, SCRATCH, 16'h0), answer(1'b0, 2'd0, SCRATCH, 16'h0));

      // the write took effect once or not at all
      ring_cycles(8);
      read_status(status, data);
      if (status != 2'd0 || (data != 16'h000c && data != 16'h0000)) begin
        fail($sformatf("STATUS after ring reset: status %0d data %h", status, data));
      end
      pulse(2);
      pulse(3);
      ring_cycles(10);
      expect_status("no repeated clear after ring reset", 16'h000c);
      expect_word("STATUS write after ring reset", request(4'd0, 1'b1, STATUS, 16'h000c), answer(1'b1, 2'd0, STATUS, 16'h000c));
      ring_cycles(8);
      expect_status("clear after ring reset", 16'h0000);
      expect_word("SCRATCH write after ring reset", request(4'd0, 1'b1, SCRATCH, 16'hbeef), answer(1'b1, 2'd0, SCRATCH, 16'hbeef));
    end
    $display("%0t: ring reset in each phase of a handshake done", $time);

    // both resets together, then the first access
    pulse(2);
    fork
      begin
        rst_n = 1'b0;
        repeat (CLK_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(6);
    expect_status("after both resets", 16'h0000);
    expect_word("SCRATCH after both resets", request(4'd0, 1'b0, SCRATCH, 16'h0), answer(1'b0, 2'd0, SCRATCH, 16'h0));
    $display("%0t: both resets done", $time);

    if (failures == 0) begin
      $display("PASS ring");
    end else begin
      $display("FAIL ring: %0d failures", failures);
    end
    $finish;
  end

endmodule
