// Partial-product tree of one component

module partial_product_tree (
  input  logic [16:0][39:0] rows,
  output logic [3:0][39:0]  reduced
);

  logic [11:0][39:0] level1;
  logic [7:0][39:0]  level2;
  logic [5:0][39:0]  level3;

  // reduce 17 rows to 12
  for (genvar group = 0; group < 5; group++) begin : g_level1
    carry_save_adder #(.WIDTH(40)) u_adder (
      .a    (rows[3*group]),
      .b    (rows[3*group+1]),
      .c    (rows[3*group+2]),
      .sum  (level1[2*group]),
      .carry(level1[2*group+1])
    );
  end

  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  // reduce 12 rows to 8
  for (genvar group = 0; group < 4; group++) begin : g_level2
    carry_save_adder #(.WIDTH(40)) u_adder (
      .a    (level1[3*group]),
      .b    (level1[3*group+1]),
      .c    (level1[3*group+2]),
      .sum  (level2[2*group]),
      .carry(level2[2*group+1])
    );
  end

  // reduce 8 rows to 6
  for (genvar group = 0; group < 2; group++) begin : g_level3
    carry_save_adder #(.WIDTH(40)) u_adder (
      .a    (level2[3*group]),
      .b    (level2[3*group+1]),
      .c    (level2[3*group+2]),
      .sum  (level3[2*group]),
      .carry(level3[2*group+1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // reduce 6 rows to 4
  for (genvar group = 0; group < 2; group++) begin : g_level4
    carry_save_adder #(.WIDTH(40)) u_adder (
      .a    (level3[3*group]),
      .b    (level3[3*group+1]),
      .c    (level3[3*group+2]),
      .sum  (reduced[2*group]),
      .carry(reduced[2*group+1])
    );
  end

endmodule
