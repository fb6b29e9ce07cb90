// Sync pulse detection with fractional timing of the leading edge.
module sync_separator
  import bonham_llr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [SAMPLE_BITS-1:0] in_luma,
  input  logic [SAMPLE_BITS-1:0] in_chroma,
  input  logic [SAMPLE_BITS-1:0] threshold,
  output logic stream_valid,
  output logic [INDEX_BITS-1:0] stream_index,
  output logic [SAMPLE_BITS-1:0] stream_luma,
  output logic [SAMPLE_BITS-1:0] stream_chroma,
  output logic candidate_valid,
  output logic [31:0] candidate_edge,
  output logic broad_valid,
  output logic [31:0] broad_edge
);

  localparam logic [8:0] CONFIRM_SAMPLES = 9'd16;
  localparam logic [8:0] BROAD_SAMPLES = 9'd400;

  // SAMPLE STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_index <= '1;                         // first sample becomes index 0
      stream_luma <= '0;
      stream_chroma <= '0;
    end else begin
      stream_valid <= in_valid;
      if (in_valid) begin
        stream_index <= stream_index + 1'b1;
        stream_luma <= in_luma;
        stream_chroma <= in_chroma;
      end
    end
  end

  // THRESHOLD CROSSING
  logic pulse_active;
  logic current_below;
  logic previous_above;
  logic falling_crossing;

  assign current_below = in_luma < threshold;
  assign previous_above = stream_luma >= threshold;
  assign falling_crossing = in_valid && !pulse_active && previous_above && current_below;

  // PULSE WIDTH
  logic [8:0] low_count;                          // saturates at BROAD_SAMPLES
  logic [INDEX_BITS-1:0] edge_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_active <= 1'b0;
      low_count <= '0;
      edge_index <= '0;
      candidate_valid <= 1'b0;
      broad_valid <= 1'b0;
    end else begin
      candidate_valid <= 1'b0;
      broad_valid <= 1'b0;
      if (falling_crossing) begin
        pulse_active <= 1'b1;
        low_count <= 9'd1;
        edge_index <= stream_index;
      end else if (in_valid && pulse_active) begin
        if (current_below) begin
          if (low_count != BROAD_SAMPLES) begin
            low_count <= low_count + 1'b1;
          end
          if (low_count == CONFIRM_SAMPLES - 1'b1) begin
            candidate_valid <= 1'b1;
          end
        end else begin
          pulse_active <= 1'b0;
          if (low_count == BROAD_SAMPLES) begin
            broad_valid <= 1'b1;
          end
        end
      end
    end
  end

  // EDGE FRACTION
  // Restoring division, one quotient bit per cycle. It ends long before the
  // candidate can be confirmed, which takes fifteen more samples.
  logic [SAMPLE_BITS-1:0] remainder;
  logic [SAMPLE_BITS-1:0] divisor;
  logic [15:0] fraction;
  logic [4:0] divide_steps;
  logic [SAMPLE_BITS:0] trial;

  assign trial = {remainder, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      fraction <= '0;
      divide_steps <= '0;
    end else begin
      if (falling_crossing) begin
        remainder <= stream_luma - threshold;
        divisor <= stream_luma - in_luma;
        divide_steps <= 5'd16;
      end else if (divide_steps != 5'd0) begin
        divide_steps <= divide_steps - 1'b1;
        if (trial >= {1'b0, divisor}) begin
          remainder <= SAMPLE_BITS'(trial - {1'b0, divisor});
          fraction <= {fraction[14:0], 1'b1};
        end else begin
          remainder <= trial[SAMPLE_BITS-1:0];
          fraction <= {fraction[14:0], 1'b0};
        end
      end
    end
  end

  // EDGE EVENTS
  // A broad pulse is always a confirmed one, so both events share the edge register.
  assign candidate_edge = {edge_index, fraction};
  assign broad_edge = {edge_index, fraction};

endmodule
