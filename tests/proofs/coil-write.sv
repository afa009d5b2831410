// Coil memory write miter

module miter (
  input          clk,
  input          ring_rst_n,
  input  [255:0] s_axis_tdata,
  input          s_axis_tvalid,
  input          s_axis_tlast,
  input          s_axis_tuser,
  input          m_axis_tready,
  input          ring_in_valid,
  input  [31:0]  ring_in_data
);

  // rst_n low for eight cycles at the start, as the interface requires 64
  reg [3:0] reset_left = 4'd8;
  reg       rst_n = 1'b0;
  reg       checking = 1'b0;

  always @(posedge clk) begin
    if (reset_left != 0) begin
      reset_left <= reset_left - 4'd1;
    end
    rst_n <= reset_left <= 4'd1;
    if (rst_n) begin
      checking <= 1'b1;
    end
  end

  wire         gold_tready;
  wire         gate_tready;
  wire [258:0] gold_egress;
  wire [258:0] gate_egress;
  wire [55:0]  gold_scan;
  wire [55:0]  gate_scan;

  // The ring domain reaches only the ring node, a box here, so its clock is
  // clk.
  gold gold (
    .clk(clk), .rst_n(rst_n), .ring_clk(clk), .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(gold_tready),
    .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(gold_egress[255:0]), .m_axis_tvalid(gold_egress[256]), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(gold_egress[257]), .m_axis_tuser(gold_egress[258]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(56'd0), .scan_out(gold_scan)
  );

  gate gate (
    .clk(clk), .rst_n(rst_n), .ring_clk(clk), .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(gate_tready),
    .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(gate_egress[255:0]), .m_axis_tvalid(gate_egress[256]), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(gate_egress[257]), .m_axis_tuser(gate_egress[258]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(56'd0), .scan_out(gate_scan)
  );

  // pins of coil memory 2 in both designs
  (* probe = "gold.g_coil[2].u_coil_memory.enable" *)     wire         gold_enable;
  (* probe = "gold.g_coil[2].u_coil_memory.write" *)      wire         gold_write;
  (* probe = "gold.g_coil[2].u_coil_memory.address" *)    wire [7:0]   gold_address;
  (* probe = "gold.g_coil[2].u_coil_memory.write_data" *) wire [127:0] gold_data;
  (* probe = "gate.g_coil[2].u_coil_memory.enable" *)     wire         gate_enable;
  (* probe = "gate.g_coil[2].u_coil_memory.write" *)      wire         gate_write;
  (* probe = "gate.g_coil[2].u_coil_memory.address" *)    wire [7:0]   gate_address;
  (* probe = "gate.g_coil[2].u_coil_memory.write_data" *) wire [127:0] gate_data;

  // Both designs read the same free word from the memory. That holds while
  // every word that the unmutated design reads was last written alike in
  // both, which is checked below for one address of the solver's choice.
  wire [7:0] watched = $anyconst;
  reg diverged = 1'b0;

  wire gold_writes = gold_enable && gold_write && gold_address == watched;
  wire gate_writes = gate_enable && gate_write && gate_address == watched;
  wire gold_reads = gold_enable && !gold_write;

  always @(posedge clk) begin
    if (gold_writes || gate_writes) begin
      diverged <= !(gold_writes && gate_writes && gold_data == gate_data);
    end
  end

  // every output in every cycle after the reset, and each read of memory 2
  always @* begin
    if (checking) begin
      assert (gold_tready == gate_tready);
      assert (gold_egress == gate_egress);
      assert (gold_scan == gate_scan);
      assert (!gold_reads || (gate_enable && !gate_write && gate_address == gold_address));
      assert (!gold_reads || gold_address != watched || !diverged);
    end
  end

endmodule
