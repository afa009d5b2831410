// K-space engine top level

module kspace_engine
  import kspace_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ingress from the DMA
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  // egress to the FFT
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // resets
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

  // partition reset, one edge behind the core reset
  logic group_rst_n;

  always_ff @(posedge clk) begin
    group_rst_n <= ~reset;
  end

  // ingress
  logic         write_a_valid;
  logic [3:0]   write_a_coil;
  logic [7:0]   write_a_address;
  logic [127:0] write_a_data;
  logic         write_b_valid;
  logic [3:0]   write_b_coil;
  logic [7:0]   write_b_address;
  logic [127:0] write_b_data;
  logic [3:0]   weight_write;
  logic [2:0]   weight_bank;
  logic [7:0]   weight_addr;
  logic [31:0]  weight_data;
  logic         rowset_ready;
  logic [7:0]   rowset_exponent;
  logic [7:0]   rowset_target_row;
  logic         weights_valid;
  logic [7:0]   weight_exponent;
  logic         rowset_loaded;
  logic         computing;
  logic         filled_open;
  logic         copy_valid;
  logic [255:0] copy_data;
  logic         copy_tuser;
  logic         copy_tlast;
  logic         copy_room;
  logic         set_block_error;
  logic         set_rowset_dropped;
  logic         beat_taken;

  stream_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .write_a_valid     (write_a_valid),
    .write_a_coil      (write_a_coil),
    .write_a_address   (write_a_address),
    .write_a_data      (write_a_data),
    .write_b_valid     (write_b_valid),
    .write_b_coil      (write_b_coil),
    .write_b_address   (write_b_address),
    .write_b_data      (write_b_data),
    .weight_write      (weight_write),
    .weight_bank       (weight_bank),
    .weight_addr       (weight_addr),
    .weight_data       (weight_data),
    .rowset_ready      (rowset_ready),
    .rowset_exponent   (rowset_exponent),
    .rowset_target_row (rowset_target_row),
    .weights_valid     (weights_valid),
    .weight_exponent   (weight_exponent),
    .rowset_loaded     (rowset_loaded),
    .computing         (computing),
    .filled_open       (filled_open),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_tuser        (copy_tuser),
    .copy_tlast        (copy_tlast),
    .copy_room         (copy_room),
    .set_block_error   (set_block_error),
    .set_rowset_dropped(set_rowset_dropped),
    .beat_taken        (beat_taken)
  );

  // sequencer
  logic                lanes_waiting;
  logic                filled_start;
  logic [7:0]          filled_exponent;
  logic [7:0]          filled_row;
  logic                phase_issue;
  logic                phase_room;
  logic                step_valid;
  logic                step_first;
  logic                step_last;
  logic [2:0]          step_bank;
  logic [7:0]          step_addr;
  logic [15:0]         read_enable;
  logic [7:0]          read_address;
  logic [1:0]          read_word;
  logic                window_valid;
  logic                window_virtual;
  logic [1:0]          window_offset;
  logic [WINDOW-1:0]   window_mask;

  sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rowset_ready     (rowset_ready),
    .rowset_loaded    (rowset_loaded),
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

  // Consecutive beats go to consecutive coils, so the two write ports
  // always name coils of opposite parity. Each memory then takes its write
  // word from the bus of its own parity, which saves a 128-bit choice in
  // front of every memory.
  logic              swap;
  logic [1:0][127:0] bus_data;

  assign swap = write_a_valid ? write_a_coil[0] : ~write_b_coil[0];
  assign bus_data[0] = swap ? write_b_data : write_a_data;
  assign bus_data[1] = swap ? write_a_data : write_b_data;

  always_ff @(posedge clk) begin
    if (!reset && write_a_valid && write_b_valid) begin
      assert (write_a_coil[0] != write_b_coil[0])
      else $error("coil writes of equal parity in one cycle");
    end
  end

  // coil memories: the ingress writes during a load and the sequencer reads
  // during compute, never in the same cycle
  logic [15:0][127:0] read_data;

  for (genvar m = 0; m < 16; m++) begin : g_coil
    logic       hit_a;
    logic       hit_b;
    logic       write;
    logic       enable;
    logic [7:0] address;

    assign hit_a = write_a_valid & (write_a_coil == 4'(m));
    assign hit_b = write_b_valid & (write_b_coil == 4'(m));
    assign write = hit_a | hit_b;
    assign enable = write | read_enable[m];

    // choose the address by and-or, so that the decode runs beside the
    // parity choice and not behind it
    assign address = ({8{hit_a}} & write_a_address) | ({8{hit_b}} & write_b_address) | ({8{read_enable[m]}} & read_address);

    coil_memory u_coil_memory (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(bus_data[m % 2]),
      .read_data (read_data[m])
    );
  end

  // window broadcast
  logic                 window_load;
  logic [32*WINDOW-1:0] window_data;

  reflection_unit u_reflection (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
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

  // partitions
  logic [3:0]       result_valid;
  logic [3:0][15:0] result_data;

  coil_group u_group0 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .window_load (window_load),
    .window_data (window_data),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .weight_write(weight_write[0]),
    .weight_bank (weight_bank),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .result_valid(result_valid[0]),
    .result_data (result_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 12]),
    .scan_out    (scan_out[8 +: 12])
  );

  coil_group u_group1 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .window_load (window_load),
    .window_data (window_data),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .weight_write(weight_write[1]),
    .weight_bank (weight_bank),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .result_valid(result_valid[1]),
    .result_data (result_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20 +: 12]),
    .scan_out    (scan_out[20 +: 12])
  );

  coil_group u_group2 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .window_load (window_load),
    .window_data (window_data),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .weight_write(weight_write[2]),
    .weight_bank (weight_bank),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .result_valid(result_valid[2]),
    .result_data (result_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32 +: 12]),
    .scan_out    (scan_out[32 +: 12])
  );

  coil_group u_group3 (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .window_load (window_load),
    .window_data (window_data),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .weight_write(weight_write[3]),
    .weight_bank (weight_bank),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .result_valid(result_valid[3]),
    .result_data (result_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[44 +: 12]),
    .scan_out    (scan_out[44 +: 12])
  );

  // egress
  merge_egress u_egress (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .copy_valid     (copy_valid),
    .copy_data      (copy_data),
    .copy_tuser     (copy_tuser),
    .copy_tlast     (copy_tlast),
    .copy_room      (copy_room),
    .filled_start   (filled_start),
    .filled_exponent(filled_exponent),
    .filled_row     (filled_row),
    .phase_issue    (phase_issue),
    .phase_room     (phase_room),
    .filled_open    (filled_open),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  // register ring
  ring_node u_ring (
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

  // The top's own chains are stitched after placement, so their outputs
  // are held low here. Chain inputs 7:0 and test_mode have no reader in
  // RTL: every reset is synchronous and every clock gate opens on scan_en,
  // so no test bypass is needed.
  assign scan_out[7:0] = '0;

  logic unused_test;

  assign unused_test = ^{test_mode, scan_in[7:0]};

endmodule
