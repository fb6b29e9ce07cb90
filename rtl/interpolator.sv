// Polyphase multiply-accumulate shared by luma and chroma on alternate cycles.
module interpolator #(
  parameter int TAPS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic tap_valid,
  input  logic tap_chroma,
  input  logic tap_line_start,
  input  logic [TAPS-1:0][9:0] tap_sample,
  input  logic [TAPS-1:0][11:0] coefficient,
  output logic result_valid,
  output logic result_chroma,
  output logic result_line_start,
  output logic [9:0] result_sample
);

  localparam int PAIRS = TAPS / 2;

  logic signed [10:0] operand [TAPS];
  logic signed [11:0] weight [TAPS];
  logic signed [23:0] pair_next [PAIRS];
  logic signed [23:0] pair_sum [PAIRS];
  logic pair_valid;
  logic pair_chroma;
  logic pair_line_start;
  logic signed [26:0] total;
  logic [9:0] clamped;

  // PAIR PRODUCTS
  // The first adder level shares the multiplier stage. Two products and their
  // sum form one carry-save tree of about seven full-adder levels ahead of a
  // 24-bit carry-propagate adder.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operand[t] = {1'b0, tap_sample[t]};
      weight[t] = coefficient[t];
    end
    for (int k = 0; k < PAIRS; k++) begin
      pair_next[k] = operand[2*k] * weight[2*k] + operand[2*k+1] * weight[2*k+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_sum[k] <= pair_next[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_chroma <= 1'b0;
      pair_line_start <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
      pair_line_start <= 1'b0;
    end else begin
      pair_valid <= tap_valid;
      pair_chroma <= tap_chroma;
      pair_line_start <= tap_line_start;
    end
  end

  // SUM, ROUNDING AND SATURATION
  always_comb begin
    total = 27'sd1024;
    for (int k = 0; k < PAIRS; k++) begin
      total = total + 27'(pair_sum[k]);
    end
  end

  assign clamped = total[26] ? 10'd0 : total[25:21] != 5'd0 ? 10'd1023 : total[20:11];

  always_ff @(posedge clk) begin
    result_sample <= clamped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_chroma <= 1'b0;
      result_line_start <= 1'b0;
    end else if (clear) begin
      result_valid <= 1'b0;
      result_line_start <= 1'b0;
    end else begin
      result_valid <= pair_valid;
      result_chroma <= pair_chroma;
      result_line_start <= pair_line_start;
    end
  end

endmodule
