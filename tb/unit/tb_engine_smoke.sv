// Engine integration smoke test

module tb_engine_smoke;

  import kspace_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #4 ring_clk = ~ring_clk;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = '0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [55:0]  scan_out;

  kspace_engine u_engine (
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
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
  );

  // One weight of 32767 per target coil picks a single window sample, so
  // each filled sample is that sample scaled by 32767/32768 and rounded.
  function automatic int source_channel(input int tc);
    return (tc % 2 == 0) ? tc : 16 + tc;
  endfunction

  function automatic int source_row(input int tc);
    return (tc / 2) % 2;
  endfunction

  function automatic int source_kernel(input int tc);
    return (3 * tc) % 5;
  endfunction

  logic [31:0] image [16][4][256];

  function automatic logic [15:0] scaled(input logic [15:0] value);
    longint product;
    product = longint'($signed(value)) * 32767 + 16384;
    return 16'(product >>> 15);
  endfunction

  function automatic logic [31:0] window_sample(input int row, input int channel, input int x);
    logic [31:0] value;
    if (x < 0 || x > 255) begin
      return 32'd0;
    end
    if (channel < 16) begin
      return image[channel][row][x];
    end
    if (x == 0) begin
      return 32'd0;
    end
    value = image[channel - 16][row + 2][256 - x];
    if (value[31:16] == 16'h8000) begin
      return {16'h7fff, value[15:0]};
    end
    return {16'(-value[31:16]), value[15:0]};
  endfunction

  function automatic logic [31:0] filled_sample(input int tc, input int x);
    logic [31:0] value;
    value = window_sample(source_row(tc), source_channel(tc), x + source_kernel(tc) - 2);
    return {scaled(value[31:16]), scaled(value[15:0])};
  endfunction

  // send one beat
  task automatic send(input logic [255:0] data, input logic header, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= header;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_weights();
    logic [255:0] beat;
    send({248'd0, 8'h01} | (256'(8'd3) << 8), 1'b1, 1'b0);
    for (int n = 0; n < WEIGHT_BEATS; n++) begin
      beat = '0;
      for (int s = 0; s < 8; s++) begin
        int w;
        int tc;
        w = 8 * n + s;
        tc = w / 320;
        if ((w / 160) % 2 == source_row(tc) && (w / 5) % 32 == source_channel(tc) && w % 5 == source_kernel(tc)) begin
          beat[32 * s +: 32] = 32'h0000_7fff;
        end
      end
      send(beat, 1'b0, n == WEIGHT_BEATS - 1);
    end
  endtask

  task automatic send_rowset();
    logic [255:0] beat;
    send(256'h02 | (256'(8'd250) << 8) | (256'(8'd77) << 16), 1'b1, 1'b0);
    for (int n = 0; n < ROWSET_BEATS; n++) begin
      for (int s = 0; s < 8; s++) begin
        beat[32 * s +: 32] = image[n % 16][n / 512][8 * ((n / 16) % 32) + s];
      end
      send(beat, 1'b0, n == ROWSET_BEATS - 1);
    end
  endtask

  // check the filled-row block on the egress
  int beats = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (beats == 0) begin
        if (!m_axis_tuser[0] || m_axis_tdata[3:0] != 4'd4 || m_axis_tdata[15:8] != 8'd253 || m_axis_tdata[23:16] != 8'd77) begin
          errors++;
          $display("ERROR header %h", m_axis_tdata[63:0]);
        end
      end else begin
        int g;
        int t;
        int p;
        int tc;
        g = (beats - 1) / 16;
        t = ((beats - 1) / 4) % 4;
        p = (beats - 1) % 4;
        tc = 4 * p + t;
        for (int j = 0; j < 8; j++) begin
          logic [31:0] expected;
          int x;
          x = g * LANES + j;
          expected = (j < LANES && x < 256) ? filled_sample(tc, x) : 32'd0;
          if (m_axis_tdata[32 * j +: 32] !== expected) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR group %0d coil %0d column %0d: %h, expected %h", g, tc, x, m_axis_tdata[32 * j +: 32], expected);
            end
          end
        end
        if (m_axis_tlast != (beats == 16 * GROUPS)) begin
          errors++;
          $display("ERROR tlast %0d on beat %0d", m_axis_tlast, beats);
        end
      end
      beats++;
    end
  end

  initial begin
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
    repeat (80) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    $display("tb_engine_smoke: weight block");
    send_weights();
    $display("tb_engine_smoke: row set");
    send_rowset();
    $display("tb_engine_smoke: computing");
    while (beats < 1 + 16 * GROUPS) begin
      @(posedge clk);
    end
    $display("tb_engine_smoke: %0d egress beats checked", beats);
    if (errors == 0) begin
      $display("tb_engine_smoke PASS");
    end else begin
      $display("tb_engine_smoke FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("tb_engine_smoke FAIL: timeout after %0d egress beats", beats);
    $finish;
  end

endmodule
