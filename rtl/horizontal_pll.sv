// Line timing recovered from confirmed sync edges.
module horizontal_pll
  import bonham_llr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stream_valid,
  input  logic [INDEX_BITS-1:0] stream_index,
  input  logic candidate_valid,
  input  logic [31:0] candidate_edge,
  input  logic broad_valid,
  input  logic [31:0] broad_edge,
  input  logic standard,
  output logic edge_valid,
  output logic [31:0] edge_position,
  output logic edge_predicted,
  output logic edge_locked,
  output logic edge_field,
  output logic [9:0] edge_line_number,
  output logic edge_vertical,
  output logic locked,
  output logic field,
  output logic [11:0] line_length
);

  // Positions and lengths in 16.16 samples
  localparam logic [31:0] PAL_LINE = 32'h0ACC_CCCD;
  localparam logic [31:0] NTSC_LINE = 32'h0AB9_999A;
  localparam logic [31:0] SEARCH_SPACING = 32'h0800_0000;
  localparam logic signed [31:0] LOCK_TOLERANCE = 32'sh0008_0000;
  localparam logic [15:0] WINDOW_BEFORE = 16'd8;
  localparam logic [15:0] WINDOW_WIDTH = 16'd16;
  localparam logic [15:0] PREDICT_DELAY = 16'd23;
  localparam logic [3:0] LOCK_COUNT = 4'd8;
  localparam logic [3:0] QUIET_LINES = 4'd8;

  // LOCK STATE
  logic [3:0] hit_count;
  logic [3:0] miss_count;
  logic previous_valid;
  logic previous_measured;
  logic [31:0] previous_edge;
  logic [31:0] line_estimate;                     // held as 16.16, so no update can overflow
  logic standard_seen;
  logic estimate_update;
  logic signed [29:0] estimate_step;

  // LINE NUMBERING
  logic [9:0] line_number;
  logic restart_pending;
  logic restart_field;
  logic vertical_seen;
  logic [3:0] quiet_count;                        // accepted edges since a broad pulse

  // DERIVED POSITIONS
  logic [31:0] predicted_edge;
  logic [INDEX_BITS-1:0] window_start;
  logic [INDEX_BITS-1:0] deadline;
  logic [15:0] quarter_line;
  logic [15:0] three_quarter_line;
  logic predicted_fresh;
  logic bounds_fresh;

  // SAMPLE CYCLE: WINDOW AND DEADLINE
  // A confirmed edge inside the window is decided one cycle later, but it
  // already suppresses the prediction due at the same sample.
  logic [INDEX_BITS-1:0] window_offset;
  logic in_window;
  logic accept_predicted;

  assign window_offset = candidate_edge[31:16] - window_start;
  assign in_window = window_offset < WINDOW_WIDTH;
  assign accept_predicted = stream_valid && locked && bounds_fresh && stream_index == deadline && !(candidate_valid && in_window);

  // SAMPLE CYCLE: EVENT CAPTURE
  // The offset from the prediction gives the lock test and, with the sign of
  // distance less length, the exact length error. A broad pulse is measured
  // from both candidates for the previous edge, since a prediction due at the
  // same sample is taken first.
  logic measure_pending;
  logic [31:0] measure_edge;
  logic [31:0] measure_distance;
  logic [31:0] measure_offset;
  logic measure_in_window;
  logic measure_locked;
  logic broad_pending;
  logic predicted_taken;
  logic [15:0] broad_from_previous;               // integer parts
  logic [15:0] broad_from_predicted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= 1'b0;
      measure_edge <= '0;
      measure_distance <= '0;
      measure_offset <= '0;
      measure_in_window <= 1'b0;
      measure_locked <= 1'b0;
      broad_pending <= 1'b0;
      predicted_taken <= 1'b0;
      broad_from_previous <= '0;
      broad_from_predicted <= '0;
    end else begin
      measure_pending <= candidate_valid;
      if (candidate_valid) begin
        measure_edge <= candidate_edge;
        measure_distance <= candidate_edge - previous_edge;
        measure_offset <= candidate_edge - predicted_edge;
        measure_in_window <= in_window;
        measure_locked <= locked;
      end

      broad_pending <= broad_valid;
      predicted_taken <= accept_predicted;
      if (broad_valid) begin
        broad_from_previous <= 16'((broad_edge - previous_edge) >> 16);
        broad_from_predicted <= 16'((broad_edge - predicted_edge) >> 16);
      end
    end
  end

  // DECISION CYCLE
  logic within_tolerance;
  logic search_accept;
  logic accept_measured;
  logic accept;
  logic [3:0] hits_next;
  logic locked_next;
  logic [9:0] line_next;
  logic field_next;
  logic signed [32:0] deviation;
  logic [15:0] broad_distance;
  logic broad_middle;

  assign within_tolerance = $signed(measure_offset) >= -LOCK_TOLERANCE && $signed(measure_offset) <= LOCK_TOLERANCE;
  assign search_accept = !previous_valid || measure_distance >= SEARCH_SPACING;
  assign accept_measured = measure_pending && (measure_locked ? measure_in_window : search_accept);
  assign accept = accept_predicted || accept_measured;
  assign hits_next = (previous_valid && within_tolerance) ? hit_count + 1'b1 : 4'd1;
  assign deviation = {measure_distance < line_estimate, measure_offset};

  always_comb begin
    if (accept_measured) begin
      locked_next = measure_locked || hits_next == LOCK_COUNT;
    end else begin
      locked_next = miss_count != LOCK_COUNT - 1'b1;
    end
  end

  assign line_next = restart_pending ? 10'd1 : line_number + 1'b1;
  assign field_next = restart_pending ? restart_field : field;

  // Field parity from where the first broad pulse starts within its line
  assign broad_distance = predicted_taken ? broad_from_predicted : broad_from_previous;
  assign broad_middle = broad_distance >= quarter_line && broad_distance < three_quarter_line;

  // LOCK AND LENGTH TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      hit_count <= '0;
      miss_count <= '0;
      previous_valid <= 1'b0;
      previous_measured <= 1'b0;
      previous_edge <= '0;
      line_estimate <= PAL_LINE;
      standard_seen <= 1'b0;
      estimate_update <= 1'b0;
      estimate_step <= '0;
    end else begin
      if (accept_predicted) begin
        previous_edge <= predicted_edge;
        previous_measured <= 1'b0;
        if (miss_count == LOCK_COUNT - 1'b1) begin
          locked <= 1'b0;
          hit_count <= '0;
          miss_count <= '0;
        end else begin
          miss_count <= miss_count + 1'b1;
        end
      end

      if (accept_measured) begin
        previous_edge <= measure_edge;
        previous_valid <= 1'b1;
        previous_measured <= 1'b1;
        miss_count <= '0;
        if (!measure_locked) begin
          hit_count <= hits_next;
          locked <= hits_next == LOCK_COUNT;
        end
      end

      // Length update one cycle after a measured edge that follows another
      // within the lock tolerance, so a gap while searching leaves it alone
      estimate_update <= accept_measured && previous_valid && previous_measured && within_tolerance;
      estimate_step <= 30'(deviation >>> 4);
      if (standard != standard_seen) begin
        standard_seen <= standard;
        line_estimate <= standard ? NTSC_LINE : PAL_LINE;
      end else if (estimate_update) begin
        line_estimate <= line_estimate + 32'(estimate_step);
      end
    end
  end

  // LINE NUMBER, FIELD AND VERTICAL FLAG
  // A broad pulse taken in the same cycle as an accepted edge counts after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
      field <= 1'b0;
      restart_pending <= 1'b0;
      restart_field <= 1'b0;
      vertical_seen <= 1'b0;
      quiet_count <= QUIET_LINES;
    end else begin
      if (accept) begin
        line_number <= line_next;
        field <= field_next;
        restart_pending <= 1'b0;
        vertical_seen <= 1'b0;
        if (quiet_count != QUIET_LINES) begin
          quiet_count <= quiet_count + 1'b1;
        end
      end

      if (broad_pending) begin
        quiet_count <= '0;
        vertical_seen <= 1'b1;
        if (quiet_count == QUIET_LINES) begin
          restart_pending <= 1'b1;
          restart_field <= broad_middle;
        end
      end
    end
  end

  // EDGE EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_position <= '0;
      edge_predicted <= 1'b0;
      edge_locked <= 1'b0;
      edge_field <= 1'b0;
      edge_line_number <= '0;
      edge_vertical <= 1'b0;
    end else begin
      edge_valid <= accept;
      if (accept) begin
        edge_position <= accept_measured ? measure_edge : predicted_edge;
        edge_predicted <= !accept_measured;
        edge_locked <= locked_next;
        edge_field <= field_next;
        edge_line_number <= line_next;
        edge_vertical <= vertical_seen;
      end
    end
  end

  // PREDICTION
  // Recomputed every cycle. The fresh flags hold off the deadline until
  // both pipeline stages reflect the latest edge and length.
  logic state_change;
  logic [15:0] three_quarter;

  assign state_change = accept || estimate_update || standard != standard_seen;
  assign three_quarter = 16'(({1'b0, line_estimate, 1'b0} + {2'b0, line_estimate}) >> 18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_edge <= '0;
      window_start <= '0;
      deadline <= '0;
      quarter_line <= '0;
      three_quarter_line <= '0;
      predicted_fresh <= 1'b0;
      bounds_fresh <= 1'b0;
    end else begin
      predicted_edge <= previous_edge + line_estimate;
      window_start <= predicted_edge[31:16] - WINDOW_BEFORE;
      deadline <= predicted_edge[31:16] + PREDICT_DELAY;
      quarter_line <= {2'b0, line_estimate[31:18]};
      three_quarter_line <= three_quarter;
      predicted_fresh <= !state_change;
      bounds_fresh <= predicted_fresh && !state_change;
    end
  end

  // STATUS
  assign line_length = line_estimate[27:16];

endmodule
