// Complex multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // operands, I in bits 15:0 and Q in bits 31:16
  input  logic [31:0] weight,
  input  logic [31:0] sample,

  // stage controls
  input  logic [2:0]  product_enable,
  input  logic        accumulate_enable,
  input  logic        accumulate_clear,
  input  logic        drain_enable,

  // bits 39:14 of each sum and the OR of bits 13:0
  output logic [25:0] drain_i,
  output logic [25:0] drain_q,
  output logic        sticky_i,
  output logic        sticky_q
);

  // Each Booth row reads as its multiple plus 2^16 (the sign bit is
  // inverted), so one constant row per component takes that back for the
  // 16 rows: -2 * (2^16 + 2^18 + ... + 2^30) modulo 2^40.
  localparam logic [39:0] SIGN_CONSTANT = 40'hFF_5556_0000;

  // gate each register bank
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic accumulate_clk;
  logic drain_clk;

  clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (product_enable[0]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (product_enable[1]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk      (clk),
    .enable   (product_enable[2]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  clock_gate u_accumulate_gate (
    .clk      (clk),
    .enable   (accumulate_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(accumulate_clk)
  );

  clock_gate u_drain_gate (
    .clk      (clk),
    .enable   (drain_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(drain_clk)
  );

  // encode both weight parts
  logic [7:0] one_i;
  logic [7:0] two_i;
  logic [7:0] negative_i;
  logic [7:0] one_q;
  logic [7:0] two_q;
  logic [7:0] negative_q;

  booth_encoder u_encoder_i (
    .multiplier(weight[15:0]),
    .one       (one_i),
    .two       (two_i),
    .negative  (negative_i)
  );

  booth_encoder u_encoder_q (
    .multiplier(weight[31:16]),
    .one       (one_q),
    .two       (two_q),
    .negative  (negative_q)
  );

  // stage 1: register the digits and the sample
  logic [7:0]  stage1_one_i;
  logic [7:0]  stage1_two_i;
  logic [7:0]  stage1_negative_i;
  logic [7:0]  stage1_one_q;
  logic [7:0]  stage1_two_q;
  logic [7:0]  stage1_negative_q;
  logic [15:0] stage1_sample_i;
  logic [15:0] stage1_sample_q;

  always_ff @(posedge stage1_clk) begin
    stage1_one_i <= one_i;
    stage1_two_i <= two_i;
    stage1_negative_i <= negative_i;
    stage1_one_q <= one_q;
    stage1_two_q <= two_q;
    stage1_negative_q <= negative_q;
    stage1_sample_i <= sample[15:0];
    stage1_sample_q <= sample[31:16];
  end

  // build the rows of the four products
  logic [7:0][39:0] rows_ii;
  logic [7:0][39:0] rows_qq;
  logic [7:0][39:0] rows_iq;
  logic [7:0][39:0] rows_qi;
  logic             last_negative_ii;
  logic             last_negative_qq;
  logic             last_negative_iq;
  logic             last_negative_qi;

  booth_rows u_rows_ii (
    .multiplicand (stage1_sample_i),
    .one          (stage1_one_i),
    .two          (stage1_two_i),
    .negative     (stage1_negative_i),
    .rows         (rows_ii),
    .last_negative(last_negative_ii)
  );

  // wQ * xQ is subtracted, so its digits are negated
  booth_rows u_rows_qq (
    .multiplicand (stage1_sample_q),
    .one          (stage1_one_q),
    .two          (stage1_two_q),
    .negative     (~stage1_negative_q),
    .rows         (rows_qq),
    .last_negative(last_negative_qq)
  );

  booth_rows u_rows_iq (
    .multiplicand (stage1_sample_q),
    .one          (stage1_one_i),
    .two          (stage1_two_i),
    .negative     (stage1_negative_i),
    .rows         (rows_iq),
    .last_negative(last_negative_iq)
  );

  booth_rows u_rows_qi (
    .multiplicand (stage1_sample_i),
    .one          (stage1_one_q),
    .two          (stage1_two_q),
    .negative     (stage1_negative_q),
    .rows         (rows_qi),
    .last_negative(last_negative_qi)
  );

  // add the two last negate bits of each component into its constant row
  logic [39:0] constant_i;
  logic [39:0] constant_q;

  assign constant_i = SIGN_CONSTANT | {24'b0, last_negative_ii & last_negative_qq, last_negative_ii ^ last_negative_qq, 14'b0};
  assign constant_q = SIGN_CONSTANT | {24'b0, last_negative_iq & last_negative_qi, last_negative_iq ^ last_negative_qi, 14'b0};

  // interleave the rows of the two products of each component
  logic [16:0][39:0] tree_rows_i;
  logic [16:0][39:0] tree_rows_q;

  for (genvar digit = 0; digit < 8; digit++) begin : g_interleave
    assign tree_rows_i[2*digit] = rows_ii[digit];
    assign tree_rows_i[2*digit+1] = rows_qq[digit];
    assign tree_rows_q[2*digit] = rows_iq[digit];
    assign tree_rows_q[2*digit+1] = rows_qi[digit];
  end

  assign tree_rows_i[16] = constant_i;
  assign tree_rows_q[16] = constant_q;

  // compress each component to four rows
  logic [3:0][39:0] reduced_i;
  logic [3:0][39:0] reduced_q;

  partial_product_tree u_tree_i (
    .rows   (tree_rows_i),
    .reduced(reduced_i)
  );

  partial_product_tree u_tree_q (
    .rows   (tree_rows_q),
    .reduced(reduced_q)
  );

  // stage 2: register four rows per component
  logic [3:0][39:0] stage2_i;
  logic [3:0][39:0] stage2_q;

  always_ff @(posedge stage2_clk) begin
    stage2_i <= reduced_i;
    stage2_q <= reduced_q;
  end

  // compress each component to a sum and carry pair
  logic [39:0] partial_sum_i;
  logic [39:0] partial_carry_i;
  logic [39:0] partial_sum_q;
  logic [39:0] partial_carry_q;
  logic [39:0] product_sum_i;
  logic [39:0] product_carry_i;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;

  carry_save_adder #(.WIDTH(40)) u_final_i1 (
    .a    (stage2_i[0]),
    .b    (stage2_i[1]),
    .c    (stage2_i[2]),
    .sum  (partial_sum_i),
    .carry(partial_carry_i)
  );

  carry_save_adder #(.WIDTH(40)) u_final_i2 (
    .a    (partial_sum_i),
    .b    (partial_carry_i),
    .c    (stage2_i[3]),
    .sum  (product_sum_i),
    .carry(product_carry_i)
  );

  carry_save_adder #(.WIDTH(40)) u_final_q1 (
    .a    (stage2_q[0]),
    .b    (stage2_q[1]),
    .c    (stage2_q[2]),
    .sum  (partial_sum_q),
    .carry(partial_carry_q)
  );

  carry_save_adder #(.WIDTH(40)) u_final_q2 (
    .a    (partial_sum_q),
    .b    (partial_carry_q),
    .c    (stage2_q[3]),
    .sum  (product_sum_q),
    .carry(product_carry_q)
  );

  // stage 3: register the product pairs
  logic [39:0] stage3_sum_i;
  logic [39:0] stage3_carry_i;
  logic [39:0] stage3_sum_q;
  logic [39:0] stage3_carry_q;

  always_ff @(posedge stage3_clk) begin
    stage3_sum_i <= product_sum_i;
    stage3_carry_i <= product_carry_i;
    stage3_sum_q <= product_sum_q;
    stage3_carry_q <= product_carry_q;
  end

  // add the product pair to the sum
  logic [39:0] accumulator_i;
  logic [39:0] accumulator_q;
  logic [39:0] total_sum_i;
  logic [39:0] total_carry_i;
  logic [39:0] total_sum_q;
  logic [39:0] total_carry_q;
  logic [39:0] total_i;
  logic [39:0] total_q;

  carry_save_adder #(.WIDTH(40)) u_total_i (
    .a    (accumulator_i),
    .b    (stage3_sum_i),
    .c    (stage3_carry_i),
    .sum  (total_sum_i),
    .carry(total_carry_i)
  );

  carry_save_adder #(.WIDTH(40)) u_total_q (
    .a    (accumulator_q),
    .b    (stage3_sum_q),
    .c    (stage3_carry_q),
    .sum  (total_sum_q),
    .carry(total_carry_q)
  );

  assign total_i = total_sum_i + total_carry_i;
  assign total_q = total_sum_q + total_carry_q;

  // The accumulator restarts by loading zero at the edge before the first
  // slot of a target coil reaches it, so the clear acts at the end of the
  // add and not on its long path.
  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= total_i & {40{~accumulate_clear}};
    accumulator_q <= total_q & {40{~accumulate_clear}};
  end

  // hand the sums of the last slot to the drain register
  always_ff @(posedge drain_clk) begin
    drain_i <= total_i[39:14];
    drain_q <= total_q[39:14];
    sticky_i <= |total_i[13:0];
    sticky_q <= |total_q[13:0];
  end

endmodule
