// Partition unit testbench

module coil_group_unit_tb;
  import kspace_pkg::*;

  // cycles from the last slot of a target coil to its first result
  localparam int RESULT_LATENCY = 10;

  // value sets for weights and samples
  typedef enum int {
    VALUES_RANDOM,
    VALUES_EXTREME,
    VALUES_MODERATE,
    VALUES_SPARSE
  } values_t;

  // port values of one cycle
  typedef struct {
    bit                  rst_n;
    bit                  step_valid;
    bit                  step_first;
    bit                  step_last;
    bit [2:0]            step_bank;
    bit [7:0]            step_addr;
    bit                  weight_write;
    bit [2:0]            weight_bank;
    bit [7:0]            weight_addr;
    bit [31:0]           weight_data;
    bit                  window_load;
    bit [32*WINDOW-1:0]  window_data;
  } cycle_t;

  typedef struct {
    int        cycle;
    bit [15:0] value;
  } result_t;

  // device under test
  logic                clk;
  logic                rst_n;
  logic                window_load;
  logic [32*WINDOW-1:0] window_data;
  logic                step_valid;
  logic                step_first;
  logic                step_last;
  logic [2:0]          step_bank;
  logic [7:0]          step_addr;
  logic                weight_write;
  logic [2:0]          weight_bank;
  logic [7:0]          weight_addr;
  logic [31:0]         weight_data;
  logic                result_valid;
  logic [15:0]         result_data;
  logic                scan_en;
  logic [11:0]         scan_in;
  logic [11:0]         scan_out;

  coil_group u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .window_load (window_load),
    .window_data (window_data),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .weight_write(weight_write),
    .weight_bank (weight_bank),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .result_valid(result_valid),
    .result_data (result_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // stimulus by cycle, and results by the cycle in which they must show
  cycle_t  stimulus[$];
  result_t expected[$];
  int      now;
  int      check_from;

  // weights as written: [local coil][row][channel][kernel column]
  shortint weight_i[4][2][32][5];
  shortint weight_q[4][2][32][5];

  // extend the stimulus with idle cycles that carry random data
  function automatic void extend(int last);
    cycle_t idle;
    while (stimulus.size() <= last) begin
      idle.rst_n = 1'b1;
      idle.step_valid = 1'b0;
      idle.step_first = 1'($urandom);
      idle.step_last = 1'($urandom);
      idle.step_bank = 3'($urandom);
      idle.step_addr = 8'($urandom);
      idle.weight_write = 1'b0;
      idle.weight_bank = 3'($urandom);
      idle.weight_addr = 8'($urandom);
      idle.weight_data = $urandom;
      idle.window_load = 1'b0;
      for (int word = 0; word < WINDOW; word++) begin
        idle.window_data[32*word+:32] = $urandom;
      end
      stimulus.push_back(idle);
    end
  endfunction

  // draw one 16-bit value of a set
  function automatic shortint draw(values_t values, bit is_weight);
    shortint extremes[6] = '{-32768, -32767, -1, 0, 1, 32767};
    shortint sparse_weights[6] = '{16384, -16384, 8192, -8192, -32768, 24576};
    case (values)
      VALUES_EXTREME: return extremes[$urandom_range(5)];
      VALUES_MODERATE: return shortint'($urandom_range(2047)) - shortint'(1024);
      VALUES_SPARSE: begin
        if (!is_weight) begin
          return shortint'($urandom_range(16)) - shortint'(8);
        end
        if ($urandom_range(9) == 0) begin
          return sparse_weights[$urandom_range(5)];
        end
        return 0;
      end
      default: begin
        if ($urandom_range(9) == 0) begin
          return extremes[$urandom_range(5)];
        end
        return shortint'($urandom);
      end
    endcase
  endfunction

  // leave idle cycles with the given chance, in percent
  function automatic void gap(int percent);
    if ($urandom_range(99) < percent) begin
      now += $urandom_range(3, 1);
    end
  endfunction

  // write a full weight set in random order
  function automatic void write_weights(values_t values, int gap_percent);
    int order[1280];
    for (int index = 0; index < 1280; index++) begin
      order[index] = index;
    end
    order.shuffle();
    $display("unit: weight set, values %s", values.name());
    foreach (order[position]) begin
      int index;
      int coil;
      int row;
      int channel;
      bit [2:0] column;
      index = order[position];
      coil = index / 320;
      row = (index / 160) % 2;
      channel = (index / 5) % 32;
      column = 3'(index % 5);
      weight_i[coil][row][channel][column] = draw(values, 1'b1);
      weight_q[coil][row][channel][column] = draw(values, 1'b1);
      gap(gap_percent);
      extend(now);
      stimulus[now].weight_write = 1'b1;
      stimulus[now].weight_bank = column;
      stimulus[now].weight_addr = 8'(coil * 64 + row * 32 + channel);
      stimulus[now].weight_data = {weight_q[coil][row][channel][column], weight_i[coil][row][channel][column]};
      now++;
    end
  endfunction

  // wrap to 40 bits, round half up and saturate as the specification does
  function automatic bit [15:0] round_value(longint sum);
    longint wrapped;
    longint rounded;
    wrapped = (sum <<< 24) >>> 24;
    rounded = (wrapped >>> 15) + ((wrapped >>> 14) & 1);
    if (rounded > 32767) begin
      return 16'h7FFF;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  // issue the 320 slots of one target coil; a cut phase stops early and
  // gives no results
  function automatic void run_phase(int coil, values_t values, int gap_percent, int cut);
    shortint sample_i[2][32][WINDOW];
    shortint sample_q[2][32][WINDOW];
    longint  sum_i[LANES];
    longint  sum_q[LANES];
    int      slot;
    int      last_cycle;

    $display("unit: target coil %0d, values %s, gaps %0d%%%s", coil, values.name(), gap_percent, (cut >= 0) ? ", cut" : "");
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i[lane] = 0;
      sum_q[lane] = 0;
    end

    slot = 0;
    for (int row = 0; row < 2; row++) begin
      for (int channel = 0; channel < 32; channel++) begin
        for (int position = 0; position < WINDOW; position++) begin
          sample_i[row][channel][position] = draw(values, 1'b0);
          sample_q[row][channel][position] = draw(values, 1'b0);
        end
        for (int column = 0; column < 5; column++) begin
          if (slot == cut) begin
            return;
          end
          if (slot != 0) begin
            gap(gap_percent);
          end
          extend(now + 3);
          stimulus[now].step_valid = 1'b1;
          stimulus[now].step_first = (slot == 0);
          stimulus[now].step_last = (slot == 319);
          stimulus[now].step_bank = 3'(column);
          stimulus[now].step_addr = 8'(coil * 64 + row * 32 + channel);

          // the window comes three cycles after the slot of column 0
          if (column == 0) begin
            stimulus[now+3].window_load = 1'b1;
            for (int position = 0; position < WINDOW; position++) begin
              stimulus[now+3].window_data[32*position+:32] = {sample_q[row][channel][position], sample_i[row][channel][position]};
            end
          end

          // accumulate the golden sums, lane j at column c + j
          for (int lane = 0; lane < LANES; lane++) begin
            longint w_i;
            longint w_q;
            longint x_i;
            longint x_q;
            w_i = longint'(weight_i[coil][row][channel][column]);
            w_q = longint'(weight_q[coil][row][channel][column]);
            x_i = longint'(sample_i[row][channel][lane+column]);
            x_q = longint'(sample_q[row][channel][lane+column]);
            sum_i[lane] += w_i * x_i - w_q * x_q;
            sum_q[lane] += w_i * x_q + w_q * x_i;
          end

          last_cycle = now;
          now++;
          slot++;
        end
      end
    end

    // results leave lane by lane, I before Q
    for (int lane = 0; lane < LANES; lane++) begin
      result_t result;
      result.cycle = last_cycle + RESULT_LATENCY + 2 * lane;
      result.value = round_value(sum_i[lane]);
      expected.push_back(result);
      result.cycle = last_cycle + RESULT_LATENCY + 2 * lane + 1;
      result.value = round_value(sum_q[lane]);
      expected.push_back(result);
    end
  endfunction

  // hold rst_n low at the cursor; results due from the third edge on are lost
  function automatic void add_reset(int length);
    result_t kept[$];
    int      start;
    start = now;
    $display("unit: reset for %0d cycles at cycle %0d", length, start);
    extend(now + length);
    for (int offset = 0; offset < length; offset++) begin
      stimulus[now+offset].rst_n = 1'b0;
    end
    foreach (expected[index]) begin
      if (expected[index].cycle < start + 3) begin
        kept.push_back(expected[index]);
      end
    end
    expected = kept;

    // the first access may come two cycles after rst_n rises
    now += length + 2;
  endfunction

  // test plan, one action per entry
  typedef enum int {
    DO_RESET,
    DO_WEIGHTS,
    DO_PHASE,
    DO_WAIT
  } action_kind_t;

  typedef struct {
    action_kind_t kind;
    int           coil;
    values_t      values;
    int           gap_percent;
    int           count;
  } action_t;

  localparam int ACTIONS = 31;

  // The count is the reset length, the slot at which a phase is cut (-1
  // for none), or the idle cycles to wait.
  function automatic action_t plan(int index);
    action_t action;
    case (index)
      0: action = '{DO_RESET, 0, VALUES_RANDOM, 0, 4};
      1: action = '{DO_WEIGHTS, 0, VALUES_RANDOM, 30, 0};
      2: action = '{DO_PHASE, 0, VALUES_RANDOM, 0, -1};
      3: action = '{DO_PHASE, 1, VALUES_RANDOM, 0, -1};
      4: action = '{DO_PHASE, 2, VALUES_RANDOM, 0, -1};
      5: action = '{DO_PHASE, 3, VALUES_RANDOM, 0, -1};
      6: action = '{DO_PHASE, 2, VALUES_MODERATE, 20, -1};
      7: action = '{DO_PHASE, 0, VALUES_EXTREME, 5, -1};
      8: action = '{DO_WAIT, 0, VALUES_RANDOM, 0, 5};
      9: action = '{DO_WEIGHTS, 0, VALUES_MODERATE, 0, 0};
      10: action = '{DO_PHASE, 1, VALUES_MODERATE, 10, -1};
      11: action = '{DO_PHASE, 3, VALUES_MODERATE, 0, -1};
      12: action = '{DO_WAIT, 0, VALUES_RANDOM, 0, 1};
      13: action = '{DO_WEIGHTS, 0, VALUES_EXTREME, 10, 0};
      14: action = '{DO_PHASE, 0, VALUES_EXTREME, 0, -1};
      15: action = '{DO_PHASE, 1, VALUES_EXTREME, 0, -1};
      16: action = '{DO_PHASE, 2, VALUES_EXTREME, 0, -1};
      17: action = '{DO_PHASE, 3, VALUES_EXTREME, 0, -1};
      18: action = '{DO_WEIGHTS, 0, VALUES_SPARSE, 0, 0};
      19: action = '{DO_PHASE, 0, VALUES_SPARSE, 0, -1};
      20: action = '{DO_PHASE, 1, VALUES_SPARSE, 15, -1};
      // reset inside a target coil, then a slot in the first cycle allowed
      21: action = '{DO_PHASE, 2, VALUES_RANDOM, 0, 150};
      22: action = '{DO_RESET, 0, VALUES_RANDOM, 0, 3};
      23: action = '{DO_WEIGHTS, 0, VALUES_RANDOM, 0, 0};
      24: action = '{DO_PHASE, 3, VALUES_RANDOM, 0, -1};
      // reset at the minimum rst_n length while the results drain
      25: action = '{DO_WAIT, 0, VALUES_RANDOM, 0, RESULT_LATENCY + 3};
      26: action = '{DO_RESET, 0, VALUES_RANDOM, 0, 64};
      27: action = '{DO_PHASE, 1, VALUES_RANDOM, 25, -1};
      // a single cycle of reset while the results drain
      28: action = '{DO_WAIT, 0, VALUES_RANDOM, 0, RESULT_LATENCY};
      29: action = '{DO_RESET, 0, VALUES_RANDOM, 0, 1};
      default: action = '{DO_PHASE, 2, VALUES_EXTREME, 0, -1};
    endcase
    return action;
  endfunction

  // build the stimulus from the plan
  function automatic void build();
    now = 0;
    check_from = 3;
    for (int index = 0; index < ACTIONS; index++) begin
      action_t action;
      action = plan(index);
      case (action.kind)
        DO_RESET: add_reset(action.count);
        DO_WEIGHTS: write_weights(action.values, action.gap_percent);
        DO_PHASE: run_phase(action.coil, action.values, action.gap_percent, action.count);
        default: now += action.count;
      endcase
    end
    extend(now + RESULT_LATENCY + 2 * LANES + 5);
  endfunction

  // drive each cycle and check the results
  int checked;
  int errors;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    checked = 0;
    errors = 0;
    build();
    $display("unit: LANES %0d, %0d cycles, %0d results to check", LANES, stimulus.size(), expected.size());

    // Inputs change and outputs are read at the falling edge inside each
    // cycle, so the design samples them at the next rising edge.
    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      @(negedge clk);
      if (cycle >= check_from) begin
        if (scan_out !== '0) begin
          $display("unit: ERROR cycle %0d: scan_out is %h", cycle, scan_out);
          errors++;
        end
        if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
          $display("unit: ERROR cycle %0d: result_valid unknown", cycle);
          errors++;
        end else if (result_valid) begin
          if (expected.size() == 0 || expected[0].cycle != cycle) begin
            $display("unit: ERROR cycle %0d: result %h not expected (next due in cycle %0d)", cycle, result_data, (expected.size() != 0) ? expected[0].cycle : -1);
            errors++;
          end else begin
            if (result_data !== expected[0].value) begin
              $display("unit: ERROR cycle %0d: result %h, expected %h", cycle, result_data, expected[0].value);
              errors++;
            end
            checked++;
            void'(expected.pop_front());
          end
        end else if (expected.size() != 0 && expected[0].cycle == cycle) begin
          $display("unit: ERROR cycle %0d: result %h missing", cycle, expected[0].value);
          errors++;
          void'(expected.pop_front());
        end
      end

      rst_n = stimulus[cycle].rst_n;
      step_valid = stimulus[cycle].step_valid;
      step_first = stimulus[cycle].step_first;
      step_last = stimulus[cycle].step_last;
      step_bank = stimulus[cycle].step_bank;
      step_addr = stimulus[cycle].step_addr;
      weight_write = stimulus[cycle].weight_write;
      weight_bank = stimulus[cycle].weight_bank;
      weight_addr = stimulus[cycle].weight_addr;
      weight_data = stimulus[cycle].weight_data;
      window_load = stimulus[cycle].window_load;
      window_data = stimulus[cycle].window_data;
    end

    if (expected.size() != 0) begin
      $display("unit: ERROR %0d results never came", expected.size());
      errors += expected.size();
    end
    $display("unit: %0d results checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "unit: FAIL");
    end
    $display("unit: PASS");
    $finish;
  end

endmodule
