// Half-band decimation by two of one AFE channel.
module halfband_decimator
  import bonham_llr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SAMPLE_BITS-1:0] sample,
  output logic out_valid,
  output logic [SAMPLE_BITS-1:0] out_sample
);

  // INPUT REGISTER
  logic [SAMPLE_BITS-1:0] input_sample;
  logic input_even;                               // input_sample holds x[2m]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sample <= '0;
      input_even <= 1'b0;
    end else begin
      input_sample <= sample;
      input_even <= !input_even;
    end
  end

  // HALF-RATE CLOCKS
  logic even_clock;
  logic odd_clock;

  clock_gate u_gate_even (
    .clock       (clk),
    .enable      (input_even),
    .test_enable (scan_en),
    .gated_clock (even_clock)
  );

  clock_gate u_gate_odd (
    .clock       (clk),
    .enable      (!input_even),
    .test_enable (scan_en),
    .gated_clock (odd_clock)
  );

  // PIPELINE REGISTERS
  logic [SAMPLE_BITS-1:0] even_taps [9];          // x[2m-2] to x[2m-18]
  logic [SAMPLE_BITS-1:0] odd_taps [5];           // x[2m-1] to x[2m-9]
  logic [SAMPLE_BITS:0] pair_sum [5];             // taps 0+18, 2+16, 4+14, 6+12, 8+10
  logic [SAMPLE_BITS-1:0] center_sample;
  logic sum_valid;
  logic [15:0] product_21;
  logic [18:0] product_150;
  logic [19:0] product_496;
  logic [21:0] product_1348;
  logic [23:0] product_5077;
  logic [SAMPLE_BITS-1:0] center_product;         // weight 8192 applied in the sum
  logic product_valid;
  logic signed [25:0] outer_sum;                  // taps 0 to 4 and 14 to 18
  logic signed [25:0] inner_sum;                  // taps 6 to 12 and rounding
  logic partial_valid;
  logic [11:0] rounded;                           // signed

  // EVEN BANK
  always_ff @(posedge even_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 9; tap++) begin
        even_taps[tap] <= '0;
      end
      for (int pair = 0; pair < 5; pair++) begin
        pair_sum[pair] <= '0;
      end
      center_sample <= '0;
      sum_valid <= 1'b0;
      outer_sum <= '0;
      inner_sum <= '0;
      partial_valid <= 1'b0;
    end else begin
      even_taps[0] <= input_sample;
      for (int tap = 1; tap < 9; tap++) begin
        even_taps[tap] <= even_taps[tap-1];
      end

      pair_sum[0] <= input_sample + even_taps[8];
      pair_sum[1] <= even_taps[0] + even_taps[7];
      pair_sum[2] <= even_taps[1] + even_taps[6];
      pair_sum[3] <= even_taps[2] + even_taps[5];
      pair_sum[4] <= even_taps[3] + even_taps[4];
      center_sample <= odd_taps[4];
      sum_valid <= 1'b1;

      outer_sum <= 26'(product_21) - 26'(product_150) + 26'(product_496);
      inner_sum <= 26'(product_5077) - 26'(product_1348) + (26'(center_product) << 13) + 26'd8192;
      partial_valid <= product_valid;
    end
  end

  // ODD BANK
  always_ff @(posedge odd_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 5; tap++) begin
        odd_taps[tap] <= '0;
      end
      product_21 <= '0;
      product_150 <= '0;
      product_496 <= '0;
      product_1348 <= '0;
      product_5077 <= '0;
      center_product <= '0;
      product_valid <= 1'b0;
      out_sample <= '0;
    end else begin
      odd_taps[0] <= input_sample;
      for (int tap = 1; tap < 5; tap++) begin
        odd_taps[tap] <= odd_taps[tap-1];
      end

      // Signed-digit forms
      product_21 <= (16'(pair_sum[0]) << 4) + (16'(pair_sum[0]) << 2) + 16'(pair_sum[0]);
      product_150 <= (19'(pair_sum[1]) << 7) + (19'(pair_sum[1]) << 5) - (19'(pair_sum[1]) << 3) - (19'(pair_sum[1]) << 1);
      product_496 <= (20'(pair_sum[2]) << 9) - (20'(pair_sum[2]) << 4);
      product_1348 <= (22'(pair_sum[3]) << 10) + (22'(pair_sum[3]) << 8) + (22'(pair_sum[3]) << 6) + (22'(pair_sum[3]) << 2);
      product_5077 <= (24'(pair_sum[4]) << 12) + (24'(pair_sum[4]) << 10) - (24'(pair_sum[4]) << 6) + (24'(pair_sum[4]) << 4) + (24'(pair_sum[4]) << 2) + 24'(pair_sum[4]);
      center_product <= center_sample;
      product_valid <= sum_valid;

      if (rounded[11]) begin
        out_sample <= '0;
      end else if (rounded[10]) begin
        out_sample <= '1;
      end else begin
        out_sample <= rounded[9:0];
      end
    end
  end

  // FINAL SUM
  assign rounded = 12'((outer_sum + inner_sum) >>> 14);

  // OUTPUT STROBE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= !input_even && partial_valid;
    end
  end

endmodule
