// Takes line descriptors, steps the resampling phase and fetches each tap window.
module line_reader
  import bonham_llr_pkg::*;
#(
  parameter int TAPS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic descriptor_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  line_descriptor_t descriptor,            // input mode is not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hold,
  output logic descriptor_pop,
  output logic [COUNT_BITS-1:0] release_count,
  output logic read_enable,
  output logic read_slot,
  output logic [9:0] read_word,
  output logic read_first,                        // first read of a line, for the latency check
  output logic window_valid,
  output logic window_chroma,
  output logic window_line_start,
  output logic window_slot,
  output logic [2:0] window_entry,
  output logic [1:0] window_lane,
  output logic [5:0] window_phase,
  output logic line_field,
  output logic line_locked,
  output logic [15:0] line_burst_phase,
  output logic [9:0] line_number,
  output logic line_predicted,
  output logic line_active,
  output logic hold_active,
  output logic line_boundary,
  output logic idle
);

  localparam int TAP_OFFSET = TAPS / 2 - 1;       // first tap sits this far before the position
  localparam int COMPUTE_DELAY = 4;               // beats from accumulator to window alignment
  localparam int WINDOW_WORDS = (TAPS + 1) / 3 + 1;

  // A five-word window cannot be read in the four cycles ahead of its first
  // alignment, so such a line makes its first read in the take cycle.
  localparam bit EARLY_FETCH = WINDOW_WORDS > 4;

  typedef struct packed {
    logic valid;
    logic line_start;
    logic slot;
    logic [2:0] entry;
    logic [1:0] lane;
    logic [5:0] phase;
  } beat_record_t;

  logic beat_second;
  logic active;
  logic beat_first;
  logic [10:0] beats_left;
  logic [21:0] increment;                         // step >> 2, 2.20
  logic line_slot;
  logic [COUNT_BITS-1:0] line_start_count;
  logic [9:0] position_word;
  logic [1:0] position_lane;
  logic [19:0] position_fraction;
  logic [9:0] fetch_word;
  logic [COUNT_BITS-1:0] release_target;
  logic [COUNT_BITS-1:0] release_ready;
  beat_record_t record [COMPUTE_DELAY];
  beat_record_t accumulator_record;
  beat_record_t window_record;

  logic last_beat;
  logic take;
  logic [4:0] start_index;
  logic [9:0] start_word;
  logic [1:0] start_lane;
  logic [20:0] fraction_sum;
  logic [2:0] advance;
  logic [2:0] lane_sum;
  logic [1:0] word_step;
  logic [1:0] lane_next;
  logic [2:0] last_offset;
  logic [10:0] fetch_limit;
  logic fetch_request;
  logic early_request;
  logic line_unread;

  // DESCRIPTOR TAKE
  assign last_beat = beats_left == '0;
  assign take = beat_second & (~active | last_beat) & descriptor_valid & ~hold & ~clear;
  assign descriptor_pop = take;

  // FIRST TAP POSITION
  assign start_index = 5'(descriptor.edge_word) * 5'd3 + 5'(descriptor.edge_lane) - 5'(TAP_OFFSET);
  assign start_word = 10'(start_index / 5'd3);
  assign start_lane = 2'(start_index % 5'd3);

  // ACCUMULATOR STEP
  // The integer part is held as word and lane, so the window select needs no
  // division by three in the accumulator loop.
  assign fraction_sum = {1'b0, position_fraction} + {1'b0, increment[19:0]};
  assign advance = {1'b0, increment[21:20]} + {2'b0, fraction_sum[20]};
  assign lane_sum = {1'b0, position_lane} + advance;

  always_comb begin
    if (lane_sum >= 3'd6) begin
      word_step = 2'd2;
      lane_next = 2'(lane_sum - 3'd6);
    end else if (lane_sum >= 3'd3) begin
      word_step = 2'd1;
      lane_next = 2'(lane_sum - 3'd3);
    end else begin
      word_step = 2'd0;
      lane_next = 2'(lane_sum);
    end
  end

  // BEAT TIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_second <= 1'b0;
    end else if (clear) begin
      beat_second <= 1'b0;
    end else begin
      beat_second <= ~beat_second;
    end
  end

  // LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_first <= 1'b0;
      beats_left <= '0;
      increment <= '0;
      line_slot <= 1'b0;
      line_start_count <= '0;
      position_word <= '0;
      position_lane <= '0;
      position_fraction <= '0;
    end else if (clear) begin
      active <= 1'b0;
      beat_first <= 1'b0;
      line_slot <= 1'b0;
      line_start_count <= '0;
    end else if (take) begin
      active <= 1'b1;
      beat_first <= 1'b1;
      beats_left <= descriptor.standard ? 11'(NTSC_BEATS - 1) : 11'(PAL_BEATS - 1);
      increment <= descriptor.step[23:2];
      line_slot <= descriptor.slot;
      line_start_count <= descriptor.start_count;
      position_word <= start_word;
      position_lane <= start_lane;
      position_fraction <= {descriptor.edge_fraction, 4'b0};
    end else if (beat_second & active) begin
      active <= ~last_beat;
      beat_first <= 1'b0;
      beats_left <= beats_left - 11'd1;
      position_word <= position_word + 10'(word_step);
      position_lane <= lane_next;
      position_fraction <= fraction_sum[19:0];
    end
  end

  // LINE FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_field <= 1'b0;
      line_locked <= 1'b0;
      line_burst_phase <= '0;
      line_number <= '0;
      line_predicted <= 1'b0;
    end else if (take) begin
      line_field <= descriptor.field;
      line_locked <= descriptor.locked;
      line_burst_phase <= descriptor.burst_phase;
      line_number <= descriptor.line_number;
      line_predicted <= descriptor.predicted;
    end
  end

  // WORD FETCH
  // Words are read in order up to the last word of the accumulator's window.
  // A new line reads its first window at one word a cycle and catches up
  // within three beats, which the four-beat compute delay covers.
  assign last_offset = 3'((32'(position_lane) + TAPS - 1) / 3);
  assign fetch_limit = {1'b0, position_word} + 11'(last_offset);
  assign fetch_request = active & ({1'b0, fetch_word} <= fetch_limit);
  assign early_request = EARLY_FETCH & take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
      line_unread <= 1'b0;
      read_enable <= 1'b0;
      read_slot <= 1'b0;
      read_word <= '0;
      read_first <= 1'b0;
    end else if (clear) begin
      fetch_word <= '0;
      line_unread <= 1'b0;
      read_enable <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_enable <= fetch_request | early_request;
      read_slot <= early_request ? descriptor.slot : line_slot;
      read_word <= early_request ? start_word : fetch_word;
      read_first <= early_request | (fetch_request & line_unread);
      if (take) begin
        fetch_word <= start_word + 10'(EARLY_FETCH);
        line_unread <= ~EARLY_FETCH;
      end else if (fetch_request) begin
        fetch_word <= fetch_word + 10'd1;
        line_unread <= 1'b0;
      end
    end
  end

  // RELEASE COUNT
  // The target trails the fetch by two registers, so the count never covers a
  // word before the macro edge that reads it. An idle reader releases the
  // tail of its last line as soon as the next descriptor is queued, even
  // while hold keeps that line from starting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_target <= '0;
      release_ready <= '0;
      release_count <= '0;
    end else if (clear) begin
      release_target <= '0;
      release_ready <= '0;
      release_count <= '0;
    end else begin
      if (~active & descriptor_valid) begin
        release_target <= descriptor.start_count;
      end else begin
        release_target <= line_start_count + COUNT_BITS'(fetch_word);
      end
      release_ready <= release_target;
      if (release_count != release_ready) begin
        release_count <= release_count + 1'b1;
      end
    end
  end

  // COMPUTE DELAY
  assign accumulator_record.valid = active;
  assign accumulator_record.line_start = beat_first;
  assign accumulator_record.slot = line_slot;
  assign accumulator_record.entry = position_word[2:0];
  assign accumulator_record.lane = position_lane;
  assign accumulator_record.phase = position_fraction[19:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COMPUTE_DELAY; k++) begin
        record[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < COMPUTE_DELAY; k++) begin
        record[k] <= '0;
      end
    end else if (beat_second) begin
      record[0] <= accumulator_record;
      for (int k = 1; k < COMPUTE_DELAY; k++) begin
        record[k] <= record[k-1];
      end
    end
  end

  assign window_record = record[COMPUTE_DELAY-1];
  assign window_valid = window_record.valid;
  assign window_chroma = beat_second;
  assign window_line_start = window_record.line_start;
  assign window_slot = window_record.slot;
  assign window_entry = window_record.entry;
  assign window_lane = window_record.lane;
  assign window_phase = window_record.phase;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_boundary <= 1'b0;
    end else begin
      line_boundary <= take;
    end
  end

  assign line_active = active;
  assign idle = ~active;
  assign hold_active = hold & ~active;

  // LINE CHECKS
  always @(posedge clk) begin
    if (take) begin
      assert (descriptor.edge_lane < 2'd3 && 5'(descriptor.edge_word) * 5'd3 + 5'(descriptor.edge_lane) >= 5'(TAP_OFFSET))
        else $error("line_reader: edge offset outside the stored head");
      assert (descriptor.step[23:22] != 2'b11)
        else $error("line_reader: step of three samples or more");
    end
    if (take & active) begin
      assert ({1'b0, fetch_word} + 11'(fetch_request && !EARLY_FETCH) > fetch_limit)
        else $error("line_reader: line ended with words still unread");
      assert (descriptor.slot != line_slot)
        else $error("line_reader: back-to-back lines in slot %0d", line_slot);
    end
    if (active) begin
      assert (fetch_limit < 11'd1024)
        else $error("line_reader: window runs past the end of slot %0d", line_slot);
    end
  end

endmodule
