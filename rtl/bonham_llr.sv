// Line-locked video resampler from two AFE channels to a fixed-length line stream.
module bonham_llr
  import bonham_llr_pkg::*;
(
  input  logic clk_adc,
  input  logic rst_adc_n,
  input  logic [9:0] afe_luma,
  input  logic [9:0] afe_chroma,

  input  logic clk_pix,
  input  logic rst_pix_n,
  output logic vid_valid,
  output logic vid_line_start,
  output logic vid_field,
  output logic vid_locked,
  output logic [9:0] vid_luma,
  output logic [9:0] vid_chroma,
  output logic [15:0] vid_burst_phase,

  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_trigger_adc,
  input  logic scan_trigger_pix,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // DOMAIN CLOCKS AND RESETS
  logic adc_clock;
  logic pix_clock;
  logic cfg_clock;
  logic adc_rst_n;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic controller_adc_request_n;
  logic controller_pix_request_n;
  logic controller_adc_rst_n;
  logic controller_pix_rst_n;

  // DECIMATED STREAM AND EDGES
  logic decimated_valid;
  logic [9:0] decimated_luma;
  logic [9:0] decimated_chroma;
  logic stream_valid;
  logic [15:0] stream_index;
  logic [9:0] stream_luma;
  logic [9:0] stream_chroma;
  logic candidate_valid;
  logic [31:0] candidate_edge;
  logic broad_valid;
  logic [31:0] broad_edge;
  logic edge_valid;
  logic [31:0] edge_position;
  logic edge_predicted;
  logic edge_locked;
  logic edge_field;
  logic [9:0] edge_line_number;
  logic edge_vertical;
  logic locked;
  logic field;
  logic [11:0] line_length;
  logic burst_valid;
  logic [15:0] burst_phase;

  // LINE WRITER AND HAND-OFF
  logic [1:0] slot_write_enable;
  logic [1:0][9:0] slot_write_word;
  logic [1:0][31:0] slot_write_luma;
  logic [1:0][31:0] slot_write_chroma;
  logic descriptor_push;
  line_descriptor_t descriptor_in;
  logic backlog;
  logic [15:0] overrun_count;
  logic [15:0] blanking_drop_count;
  logic adc_clear;
  logic [11:0] release_count_adc;

  // PIX READ PORT AND STATUS
  logic pix_clear;
  logic descriptor_valid;
  line_descriptor_t descriptor_out;
  logic descriptor_pop;
  logic [11:0] release_count_pix;
  logic read_enable;
  logic read_slot;
  logic [9:0] read_word;
  logic [7:0][31:0] read_data;
  logic pix_line_boundary;
  logic pix_idle;
  logic pix_line_active;
  logic pix_hold_active;
  logic [15:0] pix_lines_out;
  logic [9:0] pix_last_line_number;
  logic pix_last_predicted;

  // CONFIGURATION
  logic adc_standard;
  logic adc_mode;
  logic [9:0] adc_threshold;
  logic pix_hold;

  // CLOCK CONTROLLERS
  // Controller resets are held released in scan mode so that a reset pulse from the tester cannot open a functional leg mid-capture.
  assign controller_adc_request_n = rst_adc_n | scan_mode;
  assign controller_pix_request_n = rst_pix_n | scan_mode;

  reset_sync u_reset_sync_controller_adc (
    .clk        (clk_adc),
    .rst_n      (controller_adc_request_n),
    .bypass     (scan_mode),
    .rst_sync_n (controller_adc_rst_n)
  );

  reset_sync u_reset_sync_controller_pix (
    .clk        (clk_pix),
    .rst_n      (controller_pix_request_n),
    .bypass     (scan_mode),
    .rst_sync_n (controller_pix_rst_n)
  );

  clock_controller u_clock_controller_adc (
    .functional_clock (clk_adc),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .trigger          (scan_trigger_adc),
    .rst_n            (controller_adc_rst_n),
    .clock_out        (adc_clock)
  );

  clock_controller u_clock_controller_pix (
    .functional_clock (clk_pix),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .trigger          (scan_trigger_pix),
    .rst_n            (controller_pix_rst_n),
    .clock_out        (pix_clock)
  );

  clock_mux u_clock_mux_cfg (
    .clock0    (clk_cfg),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (cfg_clock)
  );

  // DOMAIN RESETS
  reset_sync u_reset_sync_adc (
    .clk        (adc_clock),
    .rst_n      (rst_adc_n),
    .bypass     (scan_mode),
    .rst_sync_n (adc_rst_n)
  );

  reset_sync u_reset_sync_pix (
    .clk        (pix_clock),
    .rst_n      (rst_pix_n),
    .bypass     (scan_mode),
    .rst_sync_n (pix_rst_n)
  );

  reset_sync u_reset_sync_cfg (
    .clk        (cfg_clock),
    .rst_n      (rst_cfg_n),
    .bypass     (scan_mode),
    .rst_sync_n (cfg_rst_n)
  );

  // DECIMATORS
  halfband_decimator u_decimator_luma (
    .clk        (adc_clock),
    .rst_n      (adc_rst_n),
    .scan_en    (scan_en),
    .sample     (afe_luma),
    .out_valid  (decimated_valid),
    .out_sample (decimated_luma)
  );

  // Runs in lock-step with the luma decimator, so its valid pulse is left unused.
  halfband_decimator u_decimator_chroma (
    .clk        (adc_clock),
    .rst_n      (adc_rst_n),
    .scan_en    (scan_en),
    .sample     (afe_chroma),
    .out_valid  (),
    .out_sample (decimated_chroma)
  );

  // LINE TIMING
  sync_separator u_sync_separator (
    .clk             (adc_clock),
    .rst_n           (adc_rst_n),
    .in_valid        (decimated_valid),
    .in_luma         (decimated_luma),
    .in_chroma       (decimated_chroma),
    .threshold       (adc_threshold),
    .stream_valid    (stream_valid),
    .stream_index    (stream_index),
    .stream_luma     (stream_luma),
    .stream_chroma   (stream_chroma),
    .candidate_valid (candidate_valid),
    .candidate_edge  (candidate_edge),
    .broad_valid     (broad_valid),
    .broad_edge      (broad_edge)
  );

  horizontal_pll u_horizontal_pll (
    .clk              (adc_clock),
    .rst_n            (adc_rst_n),
    .stream_valid     (stream_valid),
    .stream_index     (stream_index),
    .candidate_valid  (candidate_valid),
    .candidate_edge   (candidate_edge),
    .broad_valid      (broad_valid),
    .broad_edge       (broad_edge),
    .standard         (adc_standard),
    .edge_valid       (edge_valid),
    .edge_position    (edge_position),
    .edge_predicted   (edge_predicted),
    .edge_locked      (edge_locked),
    .edge_field       (edge_field),
    .edge_line_number (edge_line_number),
    .edge_vertical    (edge_vertical),
    .locked           (locked),
    .field            (field),
    .line_length      (line_length)
  );

  burst_tracker u_burst_tracker (
    .clk           (adc_clock),
    .rst_n         (adc_rst_n),
    .scan_en       (scan_en),
    .stream_valid  (stream_valid),
    .stream_luma   (stream_luma),
    .stream_chroma (stream_chroma),
    .edge_valid    (edge_valid),
    .edge_position (edge_position),
    .standard      (adc_standard),
    .mode          (adc_mode),
    .burst_valid   (burst_valid),
    .burst_phase   (burst_phase)
  );

  // LINE WRITER
  line_writer u_line_writer (
    .clk                 (adc_clock),
    .rst_n               (adc_rst_n),
    .stream_valid        (stream_valid),
    .stream_index        (stream_index),
    .stream_luma         (stream_luma),
    .stream_chroma       (stream_chroma),
    .edge_valid          (edge_valid),
    .edge_position       (edge_position),
    .edge_predicted      (edge_predicted),
    .edge_locked         (edge_locked),
    .edge_field          (edge_field),
    .edge_line_number    (edge_line_number),
    .edge_vertical       (edge_vertical),
    .burst_valid         (burst_valid),
    .burst_phase         (burst_phase),
    .standard            (adc_standard),
    .mode                (adc_mode),
    .release_count       (release_count_adc),
    .clear               (adc_clear),
    .slot_write_enable   (slot_write_enable),
    .slot_write_word     (slot_write_word),
    .slot_write_luma     (slot_write_luma),
    .slot_write_chroma   (slot_write_chroma),
    .descriptor_push     (descriptor_push),
    .descriptor          (descriptor_in),
    .backlog             (backlog),
    .overrun_count       (overrun_count),
    .blanking_drop_count (blanking_drop_count)
  );

  // LINE HAND-OFF AND BUFFER
  line_handoff u_line_handoff (
    .clk_adc           (adc_clock),
    .rst_adc_n         (adc_rst_n),
    .clk_pix           (pix_clock),
    .rst_pix_n         (pix_rst_n),
    .descriptor_push   (descriptor_push),
    .descriptor_in     (descriptor_in),
    .descriptor_pop    (descriptor_pop),
    .release_count_pix (release_count_pix),
    .adc_clear         (adc_clear),
    .release_count_adc (release_count_adc),
    .fifo_full         (),
    .pix_clear         (pix_clear),
    .descriptor_valid  (descriptor_valid),
    .descriptor_out    (descriptor_out)
  );

  line_buffer u_line_buffer (
    .clk_adc           (adc_clock),
    .clk_pix           (pix_clock),
    .slot_write_enable (slot_write_enable),
    .slot_write_word   (slot_write_word),
    .slot_write_luma   (slot_write_luma),
    .slot_write_chroma (slot_write_chroma),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .read_data         (read_data)
  );

  // INTERPOLATOR LENGTH
  localparam int TAPS = 8;

  // PIX PIPELINE
  logic read_first;
  logic window_valid;
  logic window_chroma;
  logic window_line_start;
  logic window_slot;
  logic [2:0] window_entry;
  logic [1:0] window_lane;
  logic [5:0] window_phase;
  logic line_field;
  logic line_locked;
  logic [15:0] line_burst_phase;
  logic [9:0] line_number;
  logic line_predicted;
  logic tap_valid;
  logic tap_chroma;
  logic tap_line_start;
  logic [TAPS-1:0][9:0] tap_sample;
  logic [TAPS-1:0][11:0] coefficient;
  logic result_valid;
  logic result_chroma;
  logic result_line_start;
  logic [9:0] result_sample;

  line_reader #(
    .TAPS (TAPS)
  ) u_line_reader (
    .clk               (pix_clock),
    .rst_n             (pix_rst_n),
    .clear             (pix_clear),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor_out),
    .hold              (pix_hold),
    .descriptor_pop    (descriptor_pop),
    .release_count     (release_count_pix),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .read_first        (read_first),
    .window_valid      (window_valid),
    .window_chroma     (window_chroma),
    .window_line_start (window_line_start),
    .window_slot       (window_slot),
    .window_entry      (window_entry),
    .window_lane       (window_lane),
    .window_phase      (window_phase),
    .line_field        (line_field),
    .line_locked       (line_locked),
    .line_burst_phase  (line_burst_phase),
    .line_number       (line_number),
    .line_predicted    (line_predicted),
    .line_active       (pix_line_active),
    .hold_active       (pix_hold_active),
    .line_boundary     (pix_line_boundary),
    .idle              (pix_idle)
  );

  sample_window #(
    .TAPS (TAPS)
  ) u_sample_window (
    .clk               (pix_clock),
    .rst_n             (pix_rst_n),
    .clear             (pix_clear),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_entry        (read_word[2:0]),
    .read_data         (read_data),
    .window_valid      (window_valid),
    .window_chroma     (window_chroma),
    .window_line_start (window_line_start),
    .window_slot       (window_slot),
    .window_entry      (window_entry),
    .window_lane       (window_lane),
    .tap_valid         (tap_valid),
    .tap_chroma        (tap_chroma),
    .tap_line_start    (tap_line_start),
    .tap_sample        (tap_sample)
  );

  coefficient_rom #(
    .TAPS (TAPS)
  ) u_coefficient_rom (
    .clk         (pix_clock),
    .phase       (window_phase),
    .coefficient (coefficient)
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator (
    .clk               (pix_clock),
    .rst_n             (pix_rst_n),
    .clear             (pix_clear),
    .tap_valid         (tap_valid),
    .tap_chroma        (tap_chroma),
    .tap_line_start    (tap_line_start),
    .tap_sample        (tap_sample),
    .coefficient       (coefficient),
    .result_valid      (result_valid),
    .result_chroma     (result_chroma),
    .result_line_start (result_line_start),
    .result_sample     (result_sample)
  );

  output_formatter u_output_formatter (
    .clk               (pix_clock),
    .rst_n             (pix_rst_n),
    .clear             (pix_clear),
    .result_valid      (result_valid),
    .result_chroma     (result_chroma),
    .result_line_start (result_line_start),
    .result_sample     (result_sample),
    .line_field        (line_field),
    .line_locked       (line_locked),
    .line_burst_phase  (line_burst_phase),
    .line_number       (line_number),
    .line_predicted    (line_predicted),
    .read_first        (read_first),
    .vid_valid         (vid_valid),
    .vid_line_start    (vid_line_start),
    .vid_field         (vid_field),
    .vid_locked        (vid_locked),
    .vid_luma          (vid_luma),
    .vid_chroma        (vid_chroma),
    .vid_burst_phase   (vid_burst_phase),
    .lines_out         (pix_lines_out),
    .last_line_number  (pix_last_line_number),
    .last_predicted    (pix_last_predicted)
  );

  // REGISTER PORT
  register_file u_register_file (
    .clk_cfg                 (cfg_clock),
    .rst_cfg_n               (cfg_rst_n),
    .clk_adc                 (adc_clock),
    .rst_adc_n               (adc_rst_n),
    .clk_pix                 (pix_clock),
    .rst_pix_n               (pix_rst_n),
    .cfg_req                 (cfg_req),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_ack                 (cfg_ack),
    .cfg_rdata               (cfg_rdata),
    .adc_line_boundary       (edge_valid),
    .adc_idle                (~locked),
    .adc_locked              (locked),
    .adc_field               (field),
    .adc_backlog             (backlog),
    .adc_line_length         (line_length),
    .adc_overrun_count       (overrun_count),
    .adc_blanking_drop_count (blanking_drop_count),
    .adc_burst_phase         (burst_phase),
    .adc_standard            (adc_standard),
    .adc_mode                (adc_mode),
    .adc_threshold           (adc_threshold),
    .pix_line_boundary       (pix_line_boundary),
    .pix_idle                (pix_idle),
    .pix_line_active         (pix_line_active),
    .pix_hold_active         (pix_hold_active),
    .pix_lines_out           (pix_lines_out),
    .pix_last_line_number    (pix_last_line_number),
    .pix_last_predicted      (pix_last_predicted),
    .pix_hold                (pix_hold)
  );

  // SCAN
  // Chains are stitched after placement, which rewires these ports.
  assign scan_out = 8'h00;

endmodule
