// Root clock controller that passes the functional clock, capture pulse pairs or the scan clock.
module clock_controller (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic trigger,
  input  logic rst_n,
  output logic clock_out
);

  logic scan_mode_sync;
  logic scan_closed;
  logic scan_closed_sync;
  logic trigger_sync;
  logic trigger_previous;
  logic pair_start;
  logic pair_active;
  logic pair_second;
  logic functional_leg_open;
  logic scan_leg_enable;
  logic functional_leg_clock;
  logic scan_leg_clock;

  // MODE AND TRIGGER SYNCHRONIZERS
  assign scan_closed = ~(scan_en & scan_mode);

  sync_cell u_sync_scan_mode (
    .clk   (functional_clock),
    .rst_n (rst_n),
    .d     (scan_mode),
    .q     (scan_mode_sync)
  );

  sync_cell u_sync_scan_closed (
    .clk   (functional_clock),
    .rst_n (rst_n),
    .d     (scan_closed),
    .q     (scan_closed_sync)
  );

  sync_cell u_sync_trigger (
    .clk   (functional_clock),
    .rst_n (rst_n),
    .d     (trigger),
    .q     (trigger_sync)
  );

  // CAPTURE PAIR
  assign pair_start = scan_mode_sync & scan_closed_sync & trigger_sync & ~trigger_previous & ~pair_active;

  always_ff @(posedge functional_clock or negedge rst_n) begin
    if (!rst_n) begin
      trigger_previous <= 1'b0;
      pair_active <= 1'b0;
      pair_second <= 1'b0;
    end else begin
      trigger_previous <= trigger_sync;
      pair_active <= pair_start | (pair_active & ~pair_second);
      pair_second <= pair_active & ~pair_second;
    end
  end

  // FUNCTIONAL LEG ENABLE
  // Resets open so that the domain's own reset synchronizer sees clock edges while its reset is held.
  always_ff @(posedge functional_clock or negedge rst_n) begin
    if (!rst_n) begin
      functional_leg_open <= 1'b1;
    end else begin
      functional_leg_open <= ~scan_mode_sync | pair_start | (pair_active & ~pair_second);
    end
  end

  // SCAN LEG ENABLE
  // Left unsynchronized because scan_en only moves while scan_clk is low, and held shut while the functional leg is open.
  assign scan_leg_enable = scan_en & scan_mode & ~functional_leg_open;

  // GATED LEGS
  clock_gate u_gate_functional (
    .clock       (functional_clock),
    .enable      (functional_leg_open),
    .test_enable (1'b0),
    .gated_clock (functional_leg_clock)
  );

  clock_gate u_gate_scan (
    .clock       (scan_clock),
    .enable      (scan_leg_enable),
    .test_enable (1'b0),
    .gated_clock (scan_leg_clock)
  );

  clock_or u_clock_or (
    .clock0    (functional_leg_clock),
    .clock1    (scan_leg_clock),
    .clock_out (clock_out)
  );

endmodule
