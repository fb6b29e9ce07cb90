// Captures line-buffer words beside the macros and aligns each tap window.
module sample_window #(
  parameter int TAPS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic read_enable,
  input  logic read_slot,
  input  logic [2:0] read_entry,
  input  logic [7:0][31:0] read_data,
  input  logic window_valid,
  input  logic window_chroma,
  input  logic window_line_start,
  input  logic window_slot,
  input  logic [2:0] window_entry,
  input  logic [1:0] window_lane,
  output logic tap_valid,
  output logic tap_chroma,
  output logic tap_line_start,
  output logic [TAPS-1:0][9:0] tap_sample
);

  localparam int RING_WORDS = 8;
  localparam int WINDOW_WORDS = (TAPS + 1) / 3 + 1;

  logic macro_valid;
  logic macro_slot;
  logic [2:0] macro_entry;
  logic access_valid;
  logic access_slot;
  logic [2:0] access_entry;
  logic captured_valid;
  logic captured_slot;
  logic [2:0] captured_entry;
  logic [29:0] captured_word [4];                 // slot * 2 + column
  logic [RING_WORDS-1:0][29:0] ring [4];          // slot * 2 + column, word modulo 8

  logic [RING_WORDS-1:0][29:0] selected;
  logic [WINDOW_WORDS-1:0][29:0] window_words;
  logic [3*WINDOW_WORDS-1:0][9:0] window_samples;
  logic [TAPS-1:0][9:0] aligned;

  // READ TAGS
  // The tags follow the line buffer's input register and the macro access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_slot <= 1'b0;
      macro_entry <= '0;
      access_valid <= 1'b0;
      access_slot <= 1'b0;
      access_entry <= '0;
      captured_valid <= 1'b0;
      captured_slot <= 1'b0;
      captured_entry <= '0;
    end else if (clear) begin
      macro_valid <= 1'b0;
      access_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      macro_valid <= read_enable;
      macro_slot <= read_slot;
      macro_entry <= read_entry;
      access_valid <= macro_valid;
      access_slot <= macro_slot;
      access_entry <= macro_entry;
      captured_valid <= access_valid;
      captured_slot <= access_slot;
      captured_entry <= access_entry;
    end
  end

  // READ-DATA REGISTERS
  // dout1 settles after the falling edge, so only the even/odd select sits in
  // this half-cycle path. Bits 31:30 are always written as zero.
  for (genvar g = 0; g < 4; g++) begin : g_capture
    always_ff @(posedge clk) begin
      if (access_entry[0]) begin
        captured_word[g] <= read_data[g + 2*(g/2) + 2][29:0];
      end else begin
        captured_word[g] <= read_data[g + 2*(g/2)][29:0];
      end
    end
  end

  // WINDOW RING
  for (genvar g = 0; g < 4; g++) begin : g_ring
    for (genvar e = 0; e < RING_WORDS; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (captured_valid && captured_slot == 1'(g / 2) && captured_entry == 3'(e)) begin
          ring[g][e] <= captured_word[g];
        end
      end
    end
  end

  // TAP ALIGNMENT
  always_comb begin
    selected = ring[{window_slot, window_chroma}];
    for (int m = 0; m < WINDOW_WORDS; m++) begin
      window_words[m] = selected[3'(window_entry + 3'(m))];
    end
    window_samples = window_words;
    for (int t = 0; t < TAPS; t++) begin
      aligned[t] = window_samples[32'(window_lane) + t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_chroma <= 1'b0;
      tap_line_start <= 1'b0;
    end else if (clear) begin
      tap_valid <= 1'b0;
      tap_line_start <= 1'b0;
    end else begin
      tap_valid <= window_valid;
      tap_chroma <= window_chroma;
      tap_line_start <= window_valid & window_line_start;
    end
  end

  always_ff @(posedge clk) begin
    tap_sample <= aligned;
  end

endmodule
