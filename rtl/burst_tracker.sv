// Colour-burst phase of each line by quadrature mixing and CORDIC.
module burst_tracker
  import bonham_llr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stream_valid,
  input  logic [SAMPLE_BITS-1:0] stream_luma,
  input  logic [SAMPLE_BITS-1:0] stream_chroma,
  input  logic edge_valid,
  input  logic [31:0] edge_position,
  input  logic standard,
  input  logic mode,
  output logic burst_valid,
  output logic [15:0] burst_phase
);

  // Subcarrier cycles per decimated sample, 0.32 format
  localparam logic [31:0] PAL_INCREMENT = 32'd440792767;
  localparam logic [31:0] NTSC_INCREMENT = 32'd355880339;
  localparam logic [31:0] PAL_MIX_START = 32'd248 * PAL_INCREMENT + 32'h0200_0000;
  localparam logic [31:0] NTSC_MIX_START = 32'd248 * NTSC_INCREMENT + 32'h0200_0000;

  // Window offsets from the edge sample
  localparam logic [8:0] BASELINE_FIRST = 9'd216;
  localparam logic [8:0] BASELINE_LAST = 9'd231;
  localparam logic [8:0] MIX_FIRST = 9'd248;
  localparam logic [8:0] MIX_LAST = 9'd325;
  localparam logic [SAMPLE_BITS-1:0] CHROMA_BASELINE = 10'd512;

  // TABLES
  function automatic logic signed [9:0] cosine(input logic [5:0] index);
    logic [4:0] column;
    logic [8:0] magnitude;
    column = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
    case (column)
      5'd0: magnitude = 9'd511;
      5'd1: magnitude = 9'd509;
      5'd2: magnitude = 9'd501;
      5'd3: magnitude = 9'd489;
      5'd4: magnitude = 9'd472;
      5'd5: magnitude = 9'd451;
      5'd6: magnitude = 9'd425;
      5'd7: magnitude = 9'd395;
      5'd8: magnitude = 9'd361;
      5'd9: magnitude = 9'd324;
      5'd10: magnitude = 9'd284;
      5'd11: magnitude = 9'd241;
      5'd12: magnitude = 9'd196;
      5'd13: magnitude = 9'd148;
      5'd14: magnitude = 9'd100;
      5'd15: magnitude = 9'd50;
      default: magnitude = 9'd0;
    endcase
    if (index[5] ^ index[4]) begin
      cosine = -$signed({1'b0, magnitude});
    end else begin
      cosine = $signed({1'b0, magnitude});
    end
  endfunction

  // Rotation angles in 1/65536 of a turn
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  // SAMPLE POSITION
  // An edge event comes at most 24 samples after its edge, so nine bits of
  // offset cover the whole measurement.
  logic [INDEX_BITS-1:0] next_index;
  logic [8:0] sample_offset;                      // offset of the next sample
  logic measuring;
  logic finishing;
  logic abandon;
  logic take_sample;
  logic in_baseline;
  logic in_mix;

  assign abandon = edge_valid && measuring;
  assign take_sample = stream_valid && measuring && !edge_valid;
  assign in_baseline = sample_offset >= BASELINE_FIRST && sample_offset <= BASELINE_LAST;
  assign in_mix = sample_offset >= MIX_FIRST && sample_offset <= MIX_LAST;

  // LINE SETUP
  logic line_mode;
  logic line_standard;
  logic [31:0] increment;
  logic [31:0] mix_start;
  logic [SAMPLE_BITS-1:0] source;

  assign increment = line_standard ? NTSC_INCREMENT : PAL_INCREMENT;
  assign mix_start = line_standard ? NTSC_MIX_START : PAL_MIX_START;
  assign source = line_mode ? stream_chroma : stream_luma;

  // Start phase: 248 increments less (fraction * increment) >> 16, plus half a
  // table bin so that the table index rounds
  logic [15:0] fraction_bits;
  logic [28:0] fraction_product;
  logic [4:0] multiply_steps;
  logic [29:0] partial_sum;
  logic [31:0] phase;

  assign partial_sum = {1'b0, fraction_product} + (fraction_bits[0] ? increment[29:0] : 30'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      sample_offset <= '0;
      line_mode <= 1'b0;
      line_standard <= 1'b0;
      measuring <= 1'b0;
      fraction_bits <= '0;
      fraction_product <= '0;
      multiply_steps <= '0;
    end else begin
      if (stream_valid) begin
        next_index <= next_index + 1'b1;
      end

      if (edge_valid) begin
        sample_offset <= 9'(next_index - edge_position[31:16]) + 9'(stream_valid);
        line_mode <= mode;
        line_standard <= standard;
        measuring <= 1'b1;
        fraction_bits <= edge_position[15:0];
        fraction_product <= '0;
        multiply_steps <= 5'd17;
      end else begin
        if (take_sample) begin
          sample_offset <= sample_offset + 1'b1;
        end
        if (take_sample && sample_offset == MIX_LAST) begin
          measuring <= 1'b0;
        end
        if (multiply_steps > 5'd1) begin
          fraction_product <= partial_sum[29:1];
          fraction_bits <= {partial_sum[0], fraction_bits[15:1]};
        end
        if (multiply_steps != 5'd0) begin
          multiply_steps <= multiply_steps - 1'b1;
        end
      end
    end
  end

  // BASELINE AND MIXER INPUT
  logic [13:0] baseline_sum;
  logic [SAMPLE_BITS-1:0] baseline;
  logic signed [SAMPLE_BITS:0] mix_sample;
  logic [5:0] mix_index;
  logic mix_strobe;

  assign baseline = line_mode ? CHROMA_BASELINE : baseline_sum[13:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_sum <= '0;
      phase <= '0;
      mix_sample <= '0;
      mix_index <= '0;
      mix_strobe <= 1'b0;
    end else begin
      mix_strobe <= take_sample && in_mix;
      if (edge_valid) begin
        baseline_sum <= '0;
      end else if (take_sample && in_baseline) begin
        baseline_sum <= baseline_sum + 14'(source);
      end

      if (multiply_steps == 5'd1) begin
        phase <= mix_start - {3'b0, fraction_product};
      end else if (take_sample && in_mix) begin
        phase <= phase + increment;
      end

      if (take_sample && in_mix) begin
        mix_sample <= $signed({1'b0, source}) - $signed({1'b0, baseline});
        mix_index <= phase[31:26];
      end
    end
  end

  // PRODUCTS
  // Each sample is multiplied twice, by cosine then by sine, on one multiplier.
  logic mix_strobe_late;
  logic signed [SAMPLE_BITS:0] coefficient_sample;
  logic signed [9:0] coefficient;
  logic coefficient_valid;
  logic coefficient_sine;
  logic signed [20:0] product;
  logic product_valid;
  logic product_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_strobe_late <= 1'b0;
      coefficient_sample <= '0;
      coefficient <= '0;
      coefficient_valid <= 1'b0;
      coefficient_sine <= 1'b0;
      product <= '0;
      product_valid <= 1'b0;
      product_sine <= 1'b0;
    end else begin
      mix_strobe_late <= mix_strobe && !abandon;
      coefficient_valid <= (mix_strobe || mix_strobe_late) && !abandon;
      coefficient_sine <= mix_strobe_late;
      coefficient_sample <= mix_sample;
      coefficient <= cosine(mix_strobe_late ? mix_index - 6'd16 : mix_index);

      product_valid <= coefficient_valid && !abandon;
      product_sine <= coefficient_sine;
      product <= coefficient_sample * coefficient;
    end
  end

  // ACCUMULATORS
  // Cleared after the CORDIC takes them, so a new edge arriving while the
  // last products drain leaves them alone.
  logic drained;
  logic cordic_load;
  logic accumulator_enable;
  logic accumulator_clock;
  logic signed [26:0] in_phase;
  logic signed [26:0] quadrature;
  logic signed [26:0] accumulated;

  assign accumulated = (product_sine ? quadrature : in_phase) + 27'(product);
  assign drained = !mix_strobe && !mix_strobe_late && !coefficient_valid && !product_valid;
  assign cordic_load = finishing && drained;
  assign accumulator_enable = product_valid || cordic_load || abandon;

  clock_gate u_gate_accumulator (
    .clock       (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
    end else begin
      if (cordic_load || abandon) begin
        in_phase <= '0;
        quadrature <= '0;
      end else if (product_valid && product_sine) begin
        quadrature <= accumulated;
      end else if (product_valid) begin
        in_phase <= accumulated;
      end
    end
  end

  // Drain after the last window sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else begin
      if (take_sample && sample_offset == MIX_LAST) begin
        finishing <= 1'b1;
      end else if (cordic_load || abandon) begin
        finishing <= 1'b0;
      end
    end
  end

  // CORDIC VECTORING
  // The operands for step i are shifted one place per cycle, i cycles in all,
  // in place of a barrel shifter. The whole vectoring takes 136 cycles.
  logic cordic_busy;
  logic cordic_enable;
  logic cordic_clock;
  logic [3:0] cordic_step;
  logic [3:0] shifts_left;
  logic signed [22:0] cordic_x;
  logic signed [22:0] cordic_y;
  logic [15:0] cordic_angle;
  logic signed [22:0] shifted_x;
  logic signed [22:0] shifted_y;
  logic signed [26:0] negated_quadrature;
  logic signed [22:0] start_x;
  logic signed [22:0] start_y;
  logic signed [22:0] folded_x;
  logic signed [22:0] folded_y;
  logic signed [22:0] rotated_x;
  logic signed [22:0] rotated_y;
  logic [15:0] rotated_angle;

  assign negated_quadrature = -quadrature;
  assign start_x = 23'(in_phase >>> 6);
  assign start_y = 23'(negated_quadrature >>> 6);
  assign folded_x = start_x < 0 ? -start_x : start_x;
  assign folded_y = start_x < 0 ? -start_y : start_y;
  assign cordic_enable = cordic_load || cordic_busy;

  always_comb begin
    if (cordic_y >= 0) begin
      rotated_x = cordic_x + shifted_y;
      rotated_y = cordic_y - shifted_x;
      rotated_angle = cordic_angle + arctangent(cordic_step);
    end else begin
      rotated_x = cordic_x - shifted_y;
      rotated_y = cordic_y + shifted_x;
      rotated_angle = cordic_angle - arctangent(cordic_step);
    end
  end

  clock_gate u_gate_cordic (
    .clock       (clk),
    .enable      (cordic_enable),
    .test_enable (scan_en),
    .gated_clock (cordic_clock)
  );

  always_ff @(posedge cordic_clock or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy <= 1'b0;
      cordic_step <= '0;
      shifts_left <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_angle <= '0;
      shifted_x <= '0;
      shifted_y <= '0;
      burst_phase <= '0;
    end else begin
      if (cordic_load) begin
        cordic_busy <= 1'b1;
        cordic_step <= '0;
        shifts_left <= '0;
        cordic_x <= folded_x;
        cordic_y <= folded_y;
        shifted_x <= folded_x;
        shifted_y <= folded_y;
        cordic_angle <= start_x < 0 ? 16'h8000 : 16'h0000;
      end else if (cordic_busy && shifts_left != 4'd0) begin
        shifted_x <= shifted_x >>> 1;
        shifted_y <= shifted_y >>> 1;
        shifts_left <= shifts_left - 1'b1;
      end else if (cordic_busy) begin
        cordic_x <= rotated_x;
        cordic_y <= rotated_y;
        cordic_angle <= rotated_angle;
        shifted_x <= rotated_x;
        shifted_y <= rotated_y;
        cordic_step <= cordic_step + 1'b1;
        shifts_left <= cordic_step + 1'b1;
        if (cordic_step == 4'd15) begin
          cordic_busy <= 1'b0;
          burst_phase <= rotated_angle;
        end
      end
    end
  end

  // RESULT STROBE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= cordic_busy && shifts_left == 4'd0 && cordic_step == 4'd15;
    end
  end

endmodule
