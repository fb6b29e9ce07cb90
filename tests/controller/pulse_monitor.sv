// Classifies every pulse of a domain clock by its source and flags runt, merged and unaligned pulses.
`timescale 1ns/1ps
module pulse_monitor #(
  parameter string NAME = "domain",
  parameter real FUNCTIONAL_HALF = 5.787,
  parameter real SCAN_HALF = 20.0
) (
  input logic clock_out,
  input logic functional_clock,
  input logic scan_clock,
  input logic checking
);

  localparam real TOLERANCE = 0.002;

  realtime functional_rise = -1.0;
  realtime scan_rise = -1.0;
  realtime pulse_rise = -1.0;
  realtime pulse_fall = -1.0;
  realtime pair_first = -1.0;
  realtime pair_second = -1.0;
  int pulse_source = 0;
  int functional_count = 0;
  int scan_count = 0;
  int errors = 0;

  function automatic void clear_counts();
    functional_count = 0;
    scan_count = 0;
    pair_first = -1.0;
    pair_second = -1.0;
  endfunction

  function automatic bit near(realtime value, realtime target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  always @(posedge functional_clock) functional_rise = $realtime;
  always @(posedge scan_clock) scan_rise = $realtime;

  // SOURCE OF EACH RISING EDGE
  // The check waits a picosecond so that the source edge of the same time step has been recorded.
  always @(posedge clock_out) begin
    pulse_rise = $realtime;
    #0.001;
    if (functional_rise == pulse_rise) begin
      pulse_source = 1;
      functional_count++;
      pair_first = pair_second;
      pair_second = pulse_rise;
    end else if (scan_rise == pulse_rise) begin
      pulse_source = 2;
      scan_count++;
    end else begin
      pulse_source = 0;
      if (checking) begin
        errors++;
        $display("FAIL %s: rising edge at %0.3f ns matches no source edge", NAME, pulse_rise);
      end
    end
    if (checking && pulse_fall >= 0.0) begin
      if (pulse_rise - pulse_fall < FUNCTIONAL_HALF - TOLERANCE) begin
        errors++;
        $display("FAIL %s: low phase of %0.3f ns before %0.3f ns", NAME, pulse_rise - pulse_fall, pulse_rise);
      end
    end
  end

  // PULSE WIDTH
  always @(negedge clock_out) begin
    pulse_fall = $realtime;
    if (checking && pulse_source == 1 && !near(pulse_fall - pulse_rise, FUNCTIONAL_HALF)) begin
      errors++;
      $display("FAIL %s: functional pulse of %0.3f ns at %0.3f ns", NAME, pulse_fall - pulse_rise, pulse_rise);
    end
    if (checking && pulse_source == 2 && !near(pulse_fall - pulse_rise, SCAN_HALF)) begin
      errors++;
      $display("FAIL %s: scan pulse of %0.3f ns at %0.3f ns", NAME, pulse_fall - pulse_rise, pulse_rise);
    end
  end

endmodule
