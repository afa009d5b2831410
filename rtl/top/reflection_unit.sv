// Window reflection and broadcast

module reflection_unit
  import kspace_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // read controls, in the cycle of the memory read
  input  logic [15:0]           read_enable,
  input  logic [1:0]            read_word,
  input  logic                  window_valid,
  input  logic                  window_virtual,
  input  logic [1:0]            window_offset,
  input  logic [WINDOW-1:0]     window_mask,

  // read data of the 16 coil memories, one cycle after the read
  input  logic [15:0][127:0]    read_data,

  // window broadcast, straight into the partition window registers
  output logic                  window_load,
  output logic [32*WINDOW-1:0]  window_data
);

  localparam int WORDS = (WINDOW + 6) / 4;
  localparam int SAMPLES = 4 * WORDS;
  localparam int SPAN = WINDOW + 3;

  // stage a controls
  logic [15:0]       select;
  logic [WORDS-1:0]  hold_load;
  logic              stage_a_valid;
  logic              stage_a_virtual;
  logic [1:0]        stage_a_offset;
  logic [WINDOW-1:0] stage_a_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      hold_load <= '0;
      stage_a_valid <= 1'b0;
    end else begin
      select <= read_enable;
      for (int w = 0; w < WORDS; w++) begin
        hold_load[w] <= (|read_enable) & (read_word == 2'(w));
      end
      stage_a_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_virtual <= window_virtual;
    stage_a_offset <= window_offset;
    stage_a_mask <= window_mask;
  end

  // Every word of a window is read in the WORDS cycles that end with the
  // window's last read, so no word waits more than five edges for the
  // partition window register and the last one waits two.
  logic [2:0] since_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_first <= '0;
    end else if ((|read_enable) & (read_word == 2'd0)) begin
      since_first <= 3'd1;
    end else if (since_first != 3'd0) begin
      since_first <= since_first + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && window_valid) begin
      assert ((|read_enable) && (read_word == 2'(WORDS - 1)) && (since_first == 3'(WORDS - 1)))
      else $error("window words not read in the %0d cycles before the window", WORDS);
    end
  end

  // select the memory that was read
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int m = 0; m < 16; m++) begin
      selected = selected | (read_data[m] & {128{select[m]}});
    end
  end

  // holding registers, one per word of the window
  logic [WORDS-1:0][127:0] held;

  for (genvar w = 0; w < WORDS; w++) begin : g_hold
    logic         hold_clk;
    logic [127:0] word;

    clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (hold_load[w]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= selected;
    end

    assign held[w] = word;
  end

  // stage b controls
  logic              stage_b_virtual;
  logic [1:0]        stage_b_offset;
  logic [WINDOW-1:0] stage_b_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_load <= 1'b0;
    end else begin
      window_load <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_virtual <= stage_a_virtual;
    stage_b_offset <= stage_a_offset;
    stage_b_mask <= stage_a_mask;
  end

  // conjugate the held samples, saturating -32768 to +32767
  logic [31:0] sample [SAMPLES];
  logic [31:0] conjugate [SPAN];

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      sample[s] = held[s / 4][32 * (s % 4) +: 32];
    end
    for (int s = 0; s < SPAN; s++) begin
      conjugate[s][15:0] = sample[s][15:0];
      conjugate[s][31:16] = (sample[s][31:16] == 16'h8000) ? 16'h7fff : 16'(-sample[s][31:16]);
    end
  end

  // Reverse and conjugate a virtual channel before the alignment, so that
  // both kinds of window then read source[offset + i]. For a virtual
  // channel the sequencer counts the offset from the reversed end.
  logic [31:0] source [SPAN];
  logic [31:0] position [WINDOW];

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      source[j] = stage_b_virtual ? conjugate[SPAN - 1 - j] : sample[j];
    end
    for (int i = 0; i < WINDOW; i++) begin
      position[i] = source[int'(stage_b_offset) + i];
      window_data[32 * i +: 32] = stage_b_mask[i] ? 32'd0 : position[i];
    end
  end

endmodule
