// Window path unit check

module tb_window_path;

  import kspace_pkg::*;

  localparam int ROWSETS = 2;
  localparam int LEAD_TO_WINDOW = 3;
  localparam int WORDS = (WINDOW + 6) / 4;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // sequencer and reflection unit
  logic                 rowset_ready = 1'b0;
  logic [7:0]           rowset_exponent = '0;
  logic [7:0]           rowset_target_row = '0;
  logic [7:0]           weight_exponent = '0;
  logic                 beat_taken = 1'b0;
  logic                 phase_room = 1'b1;
  logic                 computing;
  logic                 lanes_waiting;
  logic                 filled_start;
  logic [7:0]           filled_exponent;
  logic [7:0]           filled_row;
  logic                 phase_issue;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic [2:0]           step_bank;
  logic [7:0]           step_addr;
  logic [15:0]          read_enable;
  logic [7:0]           read_address;
  logic [1:0]           read_word;
  logic                 window_valid;
  logic                 window_virtual;
  logic [1:0]           window_offset;
  logic [WINDOW-1:0]    window_mask;
  logic [15:0][127:0]   read_data;
  logic                 window_load;
  logic [32*WINDOW-1:0] window_data;

  sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .rowset_ready     (rowset_ready),
    .rowset_exponent  (rowset_exponent),
    .rowset_target_row(rowset_target_row),
    .weight_exponent  (weight_exponent),
    .beat_taken       (beat_taken),
    .computing        (computing),
    .lanes_waiting    (lanes_waiting),
    .filled_start     (filled_start),
    .filled_exponent  (filled_exponent),
    .filled_row       (filled_row),
    .phase_issue      (phase_issue),
    .phase_room       (phase_room),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_bank        (step_bank),
    .step_addr        (step_addr),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_word        (read_word),
    .window_valid     (window_valid),
    .window_virtual   (window_virtual),
    .window_offset    (window_offset),
    .window_mask      (window_mask)
  );

  reflection_unit u_reflection (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .window_valid  (window_valid),
    .window_virtual(window_virtual),
    .window_offset (window_offset),
    .window_mask   (window_mask),
    .read_data     (read_data),
    .window_load   (window_load),
    .window_data   (window_data)
  );

  // coil memories, written by the testbench in place of the ingress
  logic         loading = 1'b0;
  logic [15:0]  load_enable = '0;
  logic [7:0]   load_address = '0;
  logic [127:0] load_data = '0;

  for (genvar m = 0; m < 16; m++) begin : g_coil
    coil_memory u_coil_memory (
      .clk       (clk),
      .enable    (loading ? load_enable[m] : read_enable[m]),
      .write     (loading),
      .address   (loading ? load_address : read_address),
      .write_data(load_data),
      .read_data (read_data[m])
    );
  end

  // image of the 16 coils: rows A, B, A', B'
  logic [31:0] image [16][4][256];

  function automatic logic [31:0] conjugate(input logic [31:0] value);
    logic [15:0] q;
    q = value[31:16];
    if (q == 16'h8000) begin
      return {16'h7fff, value[15:0]};
    end
    return {16'(-q), value[15:0]};
  endfunction

  function automatic logic [31:0] expected_sample(input int column, input int row, input int channel, input int index);
    int x;
    x = column - 2 + index;
    if (x < 0 || x > 255) begin
      return 32'd0;
    end
    if (channel < 16) begin
      return image[channel][row][x];
    end
    if (x == 0) begin
      return 32'd0;
    end
    return conjugate(image[channel - 16][row + 2][256 - x]);
  endfunction

  // fill the image with random samples, with Q = -32768 in some of them
  task automatic make_image(input int seed_offset);
    int unused;
    unused = $urandom(1 + seed_offset);
    for (int m = 0; m < 16; m++) begin
      for (int q = 0; q < 4; q++) begin
        for (int x = 0; x < 256; x++) begin
          image[m][q][x] = $urandom;
          if ($urandom_range(7) == 0) begin
            image[m][q][x][31:16] = 16'h8000;
          end
        end
      end
    end
  endtask

  task automatic load_image();
    @(negedge clk);
    loading = 1'b1;
    for (int m = 0; m < 16; m++) begin
      for (int address = 0; address < 256; address++) begin
        load_enable = 16'd1 << m;
        load_address = 8'(address);
        for (int s = 0; s < 4; s++) begin
          load_data[32 * s +: 32] = image[m][address / 64][4 * (address % 64) + s];
        end
        @(negedge clk);
      end
    end
    loading = 1'b0;
    load_enable = '0;
  endtask

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  int windows_checked = 0;
  int positions_virtual = 0;
  int positions_virtual_zero = 0;
  int positions_below = 0;
  int positions_above = 0;
  int positions_saturated = 0;
  int phases_issued = 0;
  int steps = 0;
  int last_step_cycle = 0;
  int group_index = 0;
  bit expect_more = 1'b0;

  typedef struct {
    int cycle;
    int group;
    int row;
    int channel;
  } window_entry_t;

  window_entry_t pending [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // check the step bus, issue rules and windows
  always @(negedge clk) begin
    if (!reset) begin
      if (step_valid) begin
        window_entry_t entry;
        steps++;
        last_step_cycle = cycle;
        if (step_first && step_addr[7:6] == 2'd0 && steps > 1) begin
          group_index++;
        end
        if (step_first != (step_addr[5:0] == 6'd0 && step_bank == 3'd0)) begin
          fail($sformatf("step_first %0d at addr %0d bank %0d", step_first, step_addr, step_bank));
        end
        if (step_last != (step_addr[5:0] == 6'd63 && step_bank == 3'd4)) begin
          fail($sformatf("step_last %0d at addr %0d bank %0d", step_last, step_addr, step_bank));
        end
        if (step_bank == 3'd0) begin
          entry.cycle = cycle;
          entry.group = group_index;
          entry.row = int'(step_addr[5]);
          entry.channel = int'(step_addr[4:0]);
          pending.push_back(entry);
        end
      end

      // no bubble inside a phase
      if (expect_more && !step_valid) begin
        fail("issue held inside a phase");
      end
      expect_more = step_valid && !step_last;

      if (phase_issue) begin
        phases_issued++;
      end

      if (window_load) begin
        window_entry_t entry;
        if (pending.size() == 0) begin
          fail("window_load without a slot");
        end else begin
          entry = pending.pop_front();
          if (cycle != entry.cycle + LEAD_TO_WINDOW) begin
            fail($sformatf("window %0d cycles after its step", cycle - entry.cycle));
          end
          for (int i = 0; i < WINDOW; i++) begin
            logic [31:0] expected;
            int x;
            x = entry.group * LANES - 2 + i;
            expected = expected_sample(entry.group * LANES, entry.row, entry.channel, i);
            if (window_data[32 * i +: 32] !== expected) begin
              fail($sformatf("group %0d row %0d channel %0d position %0d: %08h, expected %08h",
                             entry.group, entry.row, entry.channel, i, window_data[32 * i +: 32], expected));
            end
            if (entry.channel >= 16) begin
              positions_virtual++;
              if (x == 0) begin
                positions_virtual_zero++;
              end
              if (x > 0 && x < 256 && image[entry.channel - 16][entry.row + 2][256 - x][31:16] == 16'h8000) begin
                positions_saturated++;
              end
            end
            if (x < 0) begin
              positions_below++;
            end
            if (x > 255) begin
              positions_above++;
            end
          end
          windows_checked++;
        end
      end
    end
  end

  // check the order of slots within a group
  int slot_in_group = 0;

  always @(negedge clk) begin
    if (!reset && step_valid) begin
      int t;
      int r;
      int ch;
      int k;
      k = slot_in_group % 5;
      ch = (slot_in_group / 5) % 32;
      r = (slot_in_group / 160) % 2;
      t = slot_in_group / 320;
      if (step_bank != 3'(k) || step_addr != 8'(t * 64 + r * 32 + ch)) begin
        fail($sformatf("slot %0d: bank %0d addr %0d", slot_in_group, step_bank, step_addr));
      end
      slot_in_group = (slot_in_group + 1) % GROUP_SLOTS;
    end
  end

  // egress back-pressure on phase_room
  bit random_room = 1'b1;

  always @(negedge clk) begin
    if (random_room) begin
      phase_room <= ($urandom_range(3) != 0);
    end else begin
      phase_room <= 1'b1;
    end
  end

  // run row sets
  initial begin
    int start_cycle;
    int end_cycle;
    $display("tb_window_path: LANES %0d, WINDOW %0d, GROUPS %0d", LANES, WINDOW, GROUPS);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    if (!lanes_waiting) begin
      fail("lanes_waiting low while idle");
    end

    for (int set = 0; set < ROWSETS; set++) begin
      make_image(set);
      $display("row set %0d: loading the coil memories", set);
      load_image();
      random_room = (set == 0);
      group_index = 0;
      steps = 0;
      phases_issued = 0;
      rowset_exponent = 8'(100 + 60 * set);
      weight_exponent = 8'(90 + 17 * set);
      rowset_target_row = 8'(7 + set);
      rowset_ready = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      rowset_ready = 1'b0;
      if (!computing || !filled_start) begin
        fail("computing or filled_start not high in the cycle after rowset_ready");
      end
      if (filled_exponent != 8'(100 + 60 * set + 90 + 17 * set) || filled_row != 8'(7 + set)) begin
        fail($sformatf("filled_exponent %0d filled_row %0d", filled_exponent, filled_row));
      end
      @(negedge clk);
      if (filled_start) begin
        fail("filled_start longer than one cycle");
      end
      $display("row set %0d: computing from cycle %0d, phase_room %s", set, start_cycle + 1,
               random_room ? "random" : "high");
      while (computing) begin
        @(negedge clk);
      end
      end_cycle = cycle;
      $display("row set %0d: %0d steps, %0d phases issued, computing fell %0d cycles after the last step, %0d cycles in all",
               set, steps, phases_issued, end_cycle - last_step_cycle, end_cycle - start_cycle);
      if (steps != GROUPS * GROUP_SLOTS) begin
        fail($sformatf("%0d steps, expected %0d", steps, GROUPS * GROUP_SLOTS));
      end
      if (phases_issued != 4 * GROUPS) begin
        fail($sformatf("%0d phases issued, expected %0d", phases_issued, 4 * GROUPS));
      end
      if (end_cycle - last_step_cycle != 8) begin
        fail("computing did not fall 8 cycles after the last step");
      end
      if (!random_room && end_cycle - start_cycle != GROUPS * GROUP_SLOTS + 8 + WORDS) begin
        fail("row set without back-pressure took extra cycles");
      end
      if (pending.size() != 0) begin
        fail($sformatf("%0d windows never loaded", pending.size()));
      end
      @(negedge clk);
      if (!lanes_waiting) begin
        fail("lanes_waiting low after the row set");
      end
    end

    $display("windows checked %0d, virtual positions %0d, virtual x=0 %0d, x<0 %0d, x>255 %0d, saturated Q %0d",
             windows_checked, positions_virtual, positions_virtual_zero, positions_below, positions_above,
             positions_saturated);
    if (windows_checked != ROWSETS * GROUPS * 4 * 64) begin
      fail("wrong number of windows");
    end
    if (errors == 0) begin
      $display("tb_window_path PASS");
    end else begin
      $display("tb_window_path FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb_window_path FAIL: timeout");
    $finish;
  end

endmodule
