// Delays and packs the decimated stream, stores each line in its slot and describes it for the reader.
module line_writer
  import bonham_llr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             stream_valid,
  input  logic [INDEX_BITS-1:0]            stream_index,
  input  logic [SAMPLE_BITS-1:0]           stream_luma,
  input  logic [SAMPLE_BITS-1:0]           stream_chroma,
  input  logic                             edge_valid,
  input  logic [31:0]                      edge_position,
  input  logic                             edge_predicted,
  input  logic                             edge_locked,
  input  logic                             edge_field,
  input  logic [9:0]                       edge_line_number,
  input  logic                             edge_vertical,
  input  logic                             burst_valid,
  input  logic [15:0]                      burst_phase,
  input  logic                             standard,
  input  logic                             mode,
  input  logic [COUNT_BITS-1:0]            release_count,
  input  logic                             clear,
  output logic [1:0]                       slot_write_enable,
  output logic [1:0][9:0]                  slot_write_word,
  output logic [1:0][WORD_BITS-1:0]        slot_write_luma,
  output logic [1:0][WORD_BITS-1:0]        slot_write_chroma,
  output logic                             descriptor_push,
  output line_descriptor_t                 descriptor,
  output logic                             backlog,
  output logic [15:0]                      overrun_count,
  output logic [15:0]                      blanking_drop_count
);

  localparam int LANE_BITS = 3 * SAMPLE_BITS;
  localparam logic [1:0] FIRST_DELAYED_LANE = 2'd1;          // lane of sample index -32
  localparam logic [31:0] LENGTH_LIMIT = 32'd3054 << 16;      // longest stored line, 16.16
  localparam logic [COUNT_BITS-1:0] AHEAD_LIMIT = 12'd2560;   // release count window
  localparam logic [10:0] BEATS_PAL = 11'(PAL_BEATS);
  localparam logic [10:0] BEATS_NTSC = 11'(NTSC_BEATS);
  localparam logic [4:0] STEP_BITS = 5'd24;
  localparam logic [10:0] DRAIN_WORDS = 11'd5;                // previous line's words a drained reader can still hold

  // DELAY LINE

  logic [2*SAMPLE_BITS-1:0] delay_line [DELAY_SAMPLES];
  logic primed;
  logic [1:0] lane;
  logic delayed_valid;
  logic [INDEX_BITS-1:0] delayed_index;
  logic [1:0] delayed_lane;
  logic [SAMPLE_BITS-1:0] delayed_luma;
  logic [SAMPLE_BITS-1:0] delayed_chroma;

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      delay_line[0] <= {stream_luma, stream_chroma};
      for (int position = 1; position < DELAY_SAMPLES; position++) begin
        delay_line[position] <= delay_line[position-1];
      end
    end
  end

  // Samples before index 0 leave the delay line as zero, because a line's guard can reach back past reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      lane <= FIRST_DELAYED_LANE;
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= stream_valid;
      if (stream_valid && stream_index == INDEX_BITS'(DELAY_SAMPLES - 1)) begin
        primed <= 1'b1;
      end
      if (stream_valid) begin
        lane <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      delayed_index <= stream_index - INDEX_BITS'(DELAY_SAMPLES);
      delayed_lane <= lane;
      delayed_luma <= primed ? delay_line[DELAY_SAMPLES-1][2*SAMPLE_BITS-1:SAMPLE_BITS] : '0;
      delayed_chroma <= primed ? delay_line[DELAY_SAMPLES-1][SAMPLE_BITS-1:0] : '0;
    end
  end

  // EDGE EVENT

  logic boundary_armed;
  logic boundary_opens;
  logic [INDEX_BITS-1:0] boundary_index;
  logic [31:0] event_position;
  logic event_predicted;
  logic event_locked;
  logic event_field;
  logic [9:0] event_line_number;
  logic event_standard;
  logic event_mode;
  logic boundary_match;
  logic blanking_drop;
  logic backlog_flag;

  assign boundary_match = delayed_valid && boundary_armed && delayed_index == boundary_index;
  assign blanking_drop = edge_valid && !clear && edge_vertical && backlog_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_armed <= 1'b0;
      boundary_opens <= 1'b0;
    end else if (clear) begin
      boundary_armed <= 1'b0;
    end else if (edge_valid) begin
      boundary_armed <= 1'b1;
      boundary_opens <= !blanking_drop;
    end else if (boundary_match) begin
      boundary_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      boundary_index <= edge_position[31:16] - INDEX_BITS'(GUARD_SAMPLES);
      event_position <= edge_position;
      event_predicted <= edge_predicted;
      event_locked <= edge_locked;
      event_field <= edge_field;
      event_line_number <= edge_line_number;
      event_standard <= standard;
      event_mode <= mode;
    end
  end

  // The first guard sample must still be inside the delay line when its edge event arrives.
  always_ff @(posedge clk) begin
    if (boundary_armed && $past(edge_valid && !clear)) begin
      assert (16'(boundary_index - delayed_index) <= 16'(DELAY_SAMPLES - GUARD_SAMPLES))
        else $error("edge event arrived after its first guard sample");
    end
  end

  // WORD PACKING

  logic [2*SAMPLE_BITS-1:0] partial_luma;
  logic [2*SAMPLE_BITS-1:0] partial_chroma;
  logic partial_boundary;
  logic [1:0] partial_lane;
  logic [LANE_BITS-1:0] word_luma;
  logic [LANE_BITS-1:0] word_chroma;
  logic word_valid;
  logic word_boundary;
  logic [1:0] word_lane;
  logic [2:0] word_wait;
  logic word_ready;

  always_ff @(posedge clk) begin
    if (delayed_valid && delayed_lane == 2'd0) begin
      partial_luma[SAMPLE_BITS-1:0] <= delayed_luma;
      partial_chroma[SAMPLE_BITS-1:0] <= delayed_chroma;
    end
    if (delayed_valid && delayed_lane == 2'd1) begin
      partial_luma[2*SAMPLE_BITS-1:SAMPLE_BITS] <= delayed_luma;
      partial_chroma[2*SAMPLE_BITS-1:SAMPLE_BITS] <= delayed_chroma;
    end
    if (delayed_valid && delayed_lane == 2'd2) begin
      word_luma <= {delayed_luma, partial_luma};
      word_chroma <= {delayed_chroma, partial_chroma};
      word_lane <= boundary_match ? delayed_lane : partial_lane;
    end
    if (boundary_match) begin
      partial_lane <= delayed_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_boundary <= 1'b0;
      word_boundary <= 1'b0;
      word_valid <= 1'b0;
      word_wait <= '0;
    end else begin
      word_valid <= delayed_valid && delayed_lane == 2'd2;
      word_wait <= {word_wait[1:0], word_valid};
      if (clear) begin
        partial_boundary <= 1'b0;
        word_boundary <= 1'b0;
      end else if (delayed_valid && delayed_lane == 2'd2) begin
        partial_boundary <= 1'b0;
        word_boundary <= partial_boundary || boundary_match;
      end else if (boundary_match) begin
        partial_boundary <= 1'b1;
      end
    end
  end

  // The decision waits three cycles after the word is complete so that the length of the closing line is known.
  assign word_ready = word_wait[2];

  assign slot_write_luma[0] = {2'b00, word_luma};
  assign slot_write_luma[1] = {2'b00, word_luma};
  assign slot_write_chroma[0] = {2'b00, word_chroma};
  assign slot_write_chroma[1] = {2'b00, word_chroma};

  // LINE LENGTH

  logic [31:0] open_edge;
  logic [12:0] length_low;
  logic [12:0] length_middle;
  logic [7:0] length_high;
  logic [31:0] line_length;
  logic length_too_long;

  // Inputs hold for a whole line, so the subtraction is split into three registered pieces.
  always_ff @(posedge clk) begin
    length_low <= {1'b0, event_position[11:0]} - {1'b0, open_edge[11:0]};
    length_middle <= {1'b0, event_position[23:12]} - {1'b0, open_edge[23:12]} - 13'(length_low[12]);
    length_high <= event_position[31:24] - open_edge[31:24] - 8'(length_middle[12]);
    length_too_long <= line_length > LENGTH_LIMIT;
  end

  assign line_length = {length_high, length_middle[11:0], length_low[11:0]};

  // CHASE AGAINST THE RELEASE COUNT

  logic [1:0][COUNT_BITS-1:0] previous_start;
  logic [1:0] previous_none;
  logic [1:0][COUNT_BITS-1:0] chase_difference;
  logic [1:0][COUNT_BITS:0] chase_room;
  logic [1:0] chase_ahead;
  logic [1:0] chase_started;
  logic [1:0] first_word_clear;
  logic [1:0] next_word_clear;
  logic [1:0] tail_clear_short;
  logic [1:0] tail_clear_long;
  logic [1:0] near_full_short;
  logic [1:0] near_full_long;
  logic [1:0][10:0] word_count;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      chase_difference[slot] <= release_count - previous_start[slot];
      chase_room[slot] <= {1'b0, chase_difference[slot]} - 13'(word_count[slot]);
      chase_ahead[slot] <= chase_difference[slot] < AHEAD_LIMIT;
      chase_started[slot] <= chase_difference[slot] != '0;
      first_word_clear[slot] <= previous_none[slot] || (chase_ahead[slot] && chase_started[slot]);
      next_word_clear[slot] <= previous_none[slot] || (chase_ahead[slot] && $signed(chase_room[slot]) > 13'sd0);
      tail_clear_short[slot] <= previous_none[slot] || (chase_ahead[slot] && $signed(chase_room[slot]) > 13'sd5);
      tail_clear_long[slot] <= previous_none[slot] || (chase_ahead[slot] && $signed(chase_room[slot]) > 13'sd6);
      near_full_short[slot] <= word_count[slot] >= 11'd1019;
      near_full_long[slot] <= word_count[slot] >= 11'd1018;
    end
  end

  // LINE DECISIONS

  logic next_slot;
  logic [1:0] line_active;
  logic [1:0] line_ending;
  logic [1:0][9:0] last_word;
  logic [1:0][15:0] line_fraction;
  logic [1:0][1:0] line_lane;
  logic [1:0] line_standard;
  logic [1:0] line_mode;
  logic [1:0][9:0] line_number;
  logic [1:0] line_field;
  logic [1:0] line_locked;
  logic [1:0] line_predicted;

  logic newest_slot;
  logic newest_writing;
  logic boundary_word;
  logic long_tail;
  logic newest_long;
  logic newest_clear;
  logic newest_drop;
  logic newest_write;
  logic newest_closes;
  logic tail_overrun;
  logic body_overrun;
  logic dropped_line;
  logic dropped_blanking;
  logic dropped_long;
  logic dropped_ends;
  logic dropped_counts;
  logic dropped_step;
  logic opening_slot;
  logic opening;
  logic opening_dropped;
  logic [1:0] ending_write;
  logic [1:0] ending_done;
  logic [1:0] write_enable_next;
  logic [1:0][9:0] write_word_next;

  always_comb begin
    newest_slot = !next_slot;
    newest_writing = line_active[newest_slot] && !line_ending[newest_slot];
    boundary_word = word_ready && word_boundary;
    long_tail = word_lane == 2'd2;

    newest_long = word_count[newest_slot][10];
    newest_clear = next_word_clear[newest_slot];
    dropped_long = word_count[next_slot][10];
    if (boundary_word) begin
      newest_long = length_too_long || (long_tail ? near_full_long[newest_slot] : near_full_short[newest_slot]);
      newest_clear = long_tail ? tail_clear_long[newest_slot] : tail_clear_short[newest_slot];
      dropped_long = length_too_long || (long_tail ? near_full_long[next_slot] : near_full_short[next_slot]);
    end
    newest_drop = word_ready && newest_writing && (newest_long || !newest_clear);
    newest_write = word_ready && newest_writing && !newest_long && newest_clear;
    newest_closes = newest_write && boundary_word;
    tail_overrun = boundary_word && newest_writing && !newest_long && !newest_clear;
    body_overrun = word_ready && !boundary_word && newest_writing && !newest_long && !newest_clear;

    dropped_ends = word_ready && dropped_line && (boundary_word || dropped_long);
    dropped_counts = dropped_ends && !dropped_long;
    dropped_step = word_ready && dropped_line && !dropped_ends;

    opening_slot = next_slot ^ newest_drop;
    opening = boundary_word && boundary_opens && first_word_clear[opening_slot];
    opening_dropped = boundary_word && !opening;

    for (int slot = 0; slot < 2; slot++) begin
      ending_write[slot] = word_ready && line_active[slot] && line_ending[slot];
      ending_done[slot] = ending_write[slot] && word_count[slot][9:0] == last_word[slot];
      write_enable_next[slot] = ending_write[slot];
      write_word_next[slot] = word_count[slot][9:0];
    end
    if (newest_write) begin
      write_enable_next[newest_slot] = 1'b1;
    end
    if (opening) begin
      write_enable_next[opening_slot] = 1'b1;
      write_word_next[opening_slot] = '0;
    end
  end

  // LINE STATE

  // A line dropped by an overrun or on purpose keeps counting its words without writing them.
  // Its drop is counted only once its length shows that it would have been stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      line_active <= '0;
      line_ending <= '0;
      word_count <= '0;
      dropped_line <= 1'b0;
      dropped_blanking <= 1'b0;
      slot_write_enable <= '0;
      overrun_count <= '0;
      blanking_drop_count <= '0;
    end else if (clear) begin
      next_slot <= 1'b0;
      line_active <= '0;
      line_ending <= '0;
      word_count <= '0;
      dropped_line <= 1'b0;
      slot_write_enable <= '0;
    end else begin
      slot_write_enable <= write_enable_next;
      overrun_count <= overrun_count + 16'(tail_overrun) + 16'(dropped_counts && !dropped_blanking);
      blanking_drop_count <= blanking_drop_count + 16'(dropped_counts && dropped_blanking);

      if (opening) begin
        next_slot <= !opening_slot;
      end else if (opening_dropped) begin
        next_slot <= opening_slot;
      end else if (newest_drop) begin
        next_slot <= newest_slot;
      end

      if (opening_dropped) begin
        dropped_line <= 1'b1;
        dropped_blanking <= !boundary_opens;
      end else if (body_overrun) begin
        dropped_line <= 1'b1;
        dropped_blanking <= 1'b0;
      end else if (dropped_ends) begin
        dropped_line <= 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (boundary_word && opening_slot == slot[0]) begin
          line_active[slot] <= opening;
          line_ending[slot] <= 1'b0;
          word_count[slot] <= 11'd1;
        end else if (newest_drop && newest_slot == slot[0]) begin
          line_active[slot] <= 1'b0;
          word_count[slot] <= body_overrun ? word_count[slot] + 11'd1 : '0;
        end else if (newest_write && newest_slot == slot[0]) begin
          word_count[slot] <= word_count[slot] + 11'd1;
          if (newest_closes) begin
            line_ending[slot] <= 1'b1;
          end
        end else if (dropped_step && next_slot == slot[0]) begin
          word_count[slot] <= word_count[slot] + 11'd1;
        end else if (dropped_ends && next_slot == slot[0]) begin
          word_count[slot] <= '0;
        end else if (ending_done[slot]) begin
          line_active[slot] <= 1'b0;
          line_ending[slot] <= 1'b0;
          word_count[slot] <= '0;
        end else if (ending_write[slot]) begin
          word_count[slot] <= word_count[slot] + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_write_word <= write_word_next;
    if (newest_closes) begin
      last_word[newest_slot] <= word_count[newest_slot][9:0] + (long_tail ? 10'd6 : 10'd5);
    end
    if (boundary_word) begin
      open_edge <= event_position;
    end
    if (opening) begin
      line_fraction[opening_slot] <= event_position[15:0];
      line_lane[opening_slot] <= word_lane;
      line_standard[opening_slot] <= event_standard;
      line_mode[opening_slot] <= event_mode;
      line_number[opening_slot] <= event_line_number;
      line_field[opening_slot] <= event_field;
      line_locked[opening_slot] <= event_locked;
      line_predicted[opening_slot] <= event_predicted;
    end
  end

  // STEP DIVIDER

  logic divider_busy;
  logic [4:0] divider_count;
  logic [10:0] divider_beats;
  logic [10:0] divider_remainder;
  logic [23:0] divider_quotient;
  logic [11:0] divider_trial;
  logic divider_fits;

  assign divider_trial = {divider_remainder, divider_quotient[23]};
  assign divider_fits = divider_trial >= {1'b0, divider_beats};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_count <= '0;
    end else if (clear) begin
      divider_busy <= 1'b0;
    end else if (newest_closes) begin
      divider_busy <= 1'b1;
      divider_count <= STEP_BITS;
    end else if (divider_busy) begin
      divider_busy <= divider_count != 5'd1;
      divider_count <= divider_count - 5'd1;
    end
  end

  // The quotient shifts in behind the low dividend bits, so one register holds both.
  always_ff @(posedge clk) begin
    if (newest_closes) begin
      divider_beats <= line_standard[newest_slot] ? BEATS_NTSC : BEATS_PAL;
      divider_remainder <= {1'b0, line_length[27:18]};
      divider_quotient <= {line_length[17:0], 6'd0};
    end else if (divider_busy) begin
      divider_remainder <= divider_fits ? 11'(divider_trial - {1'b0, divider_beats}) : divider_trial[10:0];
      divider_quotient <= {divider_quotient[22:0], divider_fits};
    end
  end

  // DESCRIPTOR PUSH

  logic close_pending;
  logic close_slot;
  logic [10:0] close_words;
  logic push_now;
  logic [COUNT_BITS-1:0] write_count;
  logic [15:0] burst_latest;

  assign push_now = close_pending && !divider_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_latest <= '0;
    end else if (burst_valid) begin
      burst_latest <= burst_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      descriptor_push <= 1'b0;
      write_count <= '0;
      previous_none <= '1;
    end else if (clear) begin
      close_pending <= 1'b0;
      descriptor_push <= 1'b0;
      write_count <= '0;
      previous_none <= '1;
    end else begin
      descriptor_push <= push_now;
      if (push_now) begin
        close_pending <= 1'b0;
        write_count <= write_count + COUNT_BITS'(close_words);
        previous_none[close_slot] <= 1'b0;
      end else if (ending_done != '0) begin
        close_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ending_done != '0) begin
      close_slot <= ending_done[1];
      close_words <= {1'b0, last_word[ending_done[1]]} + 11'd1;
    end
    if (push_now) begin
      previous_start[close_slot] <= write_count;
      descriptor.slot <= close_slot;
      descriptor.start_count <= write_count;
      descriptor.edge_word <= (line_lane[close_slot] == 2'd0) ? 2'd2 : 2'd3;
      descriptor.edge_lane <= (line_lane[close_slot] == 2'd0) ? 2'd2 : line_lane[close_slot] - 2'd1;
      descriptor.edge_fraction <= line_fraction[close_slot];
      descriptor.step <= divider_quotient;
      descriptor.standard <= line_standard[close_slot];
      descriptor.mode <= line_mode[close_slot];
      descriptor.burst_phase <= burst_latest;
      descriptor.line_number <= line_number[close_slot];
      descriptor.field <= line_field[close_slot];
      descriptor.locked <= line_locked[close_slot];
      descriptor.predicted <= line_predicted[close_slot];
    end
  end

  // BACKLOG

  logic [1:0] backlog_stage;
  logic [10:0] backlog_high;
  logic [10:0] backlog_low;
  logic [COUNT_BITS-1:0] backlog_words;

  always_ff @(posedge clk) begin
    if (push_now) begin
      backlog_low <= close_words + DRAIN_WORDS;
      backlog_high <= close_words + (close_words >> 1);
    end
    backlog_words <= write_count - release_count;
  end

  // The flag is judged two cycles after the push, once the write count holds the end of the pushed line.
  // A drained reader never releases the last one or two words of the previous line before the next
  // descriptor reaches it, and up to three more can still be crossing, so the clear allows five words.
  // The first push after a blanking drop belongs to the line that was open during the drop, whose
  // backlog does not yet show the dropped line, so it may clear the flag but not set it again.
  logic backlog_rearm_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_stage <= '0;
      backlog_flag <= 1'b0;
      backlog_rearm_blocked <= 1'b0;
    end else if (clear) begin
      backlog_stage <= '0;
      backlog_flag <= 1'b0;
      backlog_rearm_blocked <= 1'b0;
    end else begin
      backlog_stage <= {backlog_stage[0], push_now};
      if (blanking_drop) begin
        backlog_flag <= 1'b0;
        backlog_rearm_blocked <= 1'b1;
      end else if (backlog_stage[1]) begin
        backlog_rearm_blocked <= 1'b0;
        if (backlog_words > 12'(backlog_high) && !backlog_rearm_blocked) begin
          backlog_flag <= 1'b1;
        end else if (backlog_words <= 12'(backlog_low)) begin
          backlog_flag <= 1'b0;
        end
      end
    end
  end

  assign backlog = backlog_flag;

endmodule
