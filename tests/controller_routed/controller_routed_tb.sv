// Pulse-level test of the two clock controllers as routed, with annotated delays, through every mode change.
`timescale 1ns/1ps
module controller_routed_tb;

  localparam real ADC_PERIOD = 11.574;
  localparam real PIX_PERIOD = 18.518;
  localparam real CFG_PERIOD = 37.037;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SCAN_EN_DELAY = 150.0;
  localparam real RESET_MINIMUM = 296.3;  // port minimum, eight clk_cfg periods
  localparam real SETTLE = 40.0;
  localparam real LATENCY_TOLERANCE = 0.005;
  localparam real PAIR_TOLERANCE = 0.002;

  localparam int FUNCTIONAL = 0;
  localparam int SCAN = 1;
  localparam int RUNT = 2;
  localparam int MERGED = 3;

  int offset = 0;
  int duty = 50;
  real distortion = -1.0;
  int errors = 0;
  bit verbose = 1'b0;
  bit monitoring = 1'b0;

  logic clk_adc = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic adc_running = 1'b1;
  logic pix_running = 1'b1;
  logic scan_running = 1'b1;

  logic rst_adc_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_trigger_adc = 1'b0;
  logic scan_trigger_pix = 1'b0;

  // counts of what was checked
  int func_to_shift = 0;
  int shift_to_capture = 0;
  int capture_to_shift = 0;
  int shift_to_func = 0;
  int pairs_checked = 0;
  int pulses_checked = 0;

  // DESIGN AS ROUTED
  logic cfg_ack;
  logic vid_field;
  logic vid_line_start;
  logic vid_locked;
  logic vid_valid;
  logic [15:0] cfg_rdata;
  logic [7:0] scan_out;
  logic [15:0] vid_burst_phase;
  logic [9:0] vid_chroma;
  logic [9:0] vid_luma;

  bonham_llr dut (
    .clk_adc          (clk_adc),
    .clk_pix          (clk_pix),
    .clk_cfg          (clk_cfg),
    .scan_clk         (scan_clk),
    .rst_adc_n        (rst_adc_n),
    .rst_pix_n        (rst_pix_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_trigger_adc (scan_trigger_adc),
    .scan_trigger_pix (scan_trigger_pix),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .afe_luma         (10'd0),
    .afe_chroma       (10'd0),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (8'd0),
    .cfg_wdata        (16'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .vid_valid        (vid_valid),
    .vid_luma         (vid_luma),
    .vid_chroma       (vid_chroma),
    .vid_line_start   (vid_line_start),
    .vid_field        (vid_field),
    .vid_locked       (vid_locked),
    .vid_burst_phase  (vid_burst_phase)
  );

  `include "probes.svh"

  // CLOCK SOURCES
  // Each offset moves scan_clk, clk_pix and clk_cfg against clk_adc, as in the RTL test. Every clock has
  // its high phase at the given percentage of its period, and a stopped clock is held low.
  initial begin
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("duty=%d", duty));
    void'($value$plusargs("distortion=%f", distortion));
    verbose = $test$plusargs("verbose");
    if (duty < 45 || duty > 55 || distortion < 0.0) begin
      $display("FAIL controller_routed: +duty=%0d must lie in 45 to 55 and +distortion must be given", duty);
      $finish;
    end
    $sdf_annotate("cut.sdf", dut);
  end

  initial begin
    #0.0001;
    forever begin
      clk_adc = adc_running;
      #(ADC_PERIOD * duty / 100.0);
      clk_adc = 1'b0;
      #(ADC_PERIOD * (100 - duty) / 100.0);
    end
  end

  initial begin
    #0.0001;
    #(offset * 1.85 + 0.411);
    forever begin
      clk_pix = pix_running;
      #(PIX_PERIOD * duty / 100.0);
      clk_pix = 1'b0;
      #(PIX_PERIOD * (100 - duty) / 100.0);
    end
  end

  initial begin
    #0.0001;
    #(offset * 3.7 + 0.07);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD * duty / 100.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD * (100 - duty) / 100.0);
    end
  end

  initial begin
    #0.0001;
    #(offset * 4.0 + 0.123);
    forever begin
      scan_clk = scan_running;
      #(SCAN_PERIOD * duty / 100.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD * (100 - duty) / 100.0);
    end
  end

  // SOURCE EDGES
  // Every rising edge is kept with its time, and a window counts them afterwards, so that
  // opening a window never races an edge of the same time step.
  realtime adc_rises [$];
  realtime pix_rises [$];
  realtime scan_rises [$];
  realtime window_start = 0.0;
  realtime window_finish = 0.0;

  always @(posedge clk_adc) adc_rises.push_back($realtime);
  always @(posedge clk_pix) pix_rises.push_back($realtime);
  always @(posedge scan_clk) scan_rises.push_back($realtime);

  function automatic int source_edges(input int source);
    int count = 0;
    if (source == 0) begin
      foreach (adc_rises[index]) count += (adc_rises[index] >= window_start && adc_rises[index] < window_finish);
    end else if (source == 1) begin
      foreach (pix_rises[index]) count += (pix_rises[index] >= window_start && pix_rises[index] < window_finish);
    end else begin
      foreach (scan_rises[index]) count += (scan_rises[index] >= window_start && scan_rises[index] < window_finish);
    end
    return count;
  endfunction

  // EXPECTATIONS
  // A check fires check_now with the expected counts per domain (-1 leaves a count unchecked).
  event check_now;
  event report_now;
  string step = "";
  int expected_functional [0:1];
  int expected_scan [0:1];
  bit expected_pair [0:1];

  // PIN MONITORS
  // A pulse is sorted by its high phase. Functional and scan pulses have their own legal range, a
  // shorter high phase is a runt and any other is a merged pulse. A low phase must meet the shortest
  // legal phase of the pulses on both sides, and each pulse must follow its source edge by the
  // same latency as every other pulse of its kind at that pin.
  for (genvar pin = 0; pin < PIN_COUNT; pin++) begin : gen_monitor
    localparam int DOMAIN = pin_domain(pin);
    localparam real PERIOD = DOMAIN == 0 ? ADC_PERIOD : PIX_PERIOD;

    wire functional_clock = DOMAIN == 0 ? clk_adc : clk_pix;
    realtime functional_rise = -1.0;
    realtime scan_rise = -1.0;
    realtime pulse_rise = -1.0;
    realtime pulse_fall = -1.0;
    realtime low_phase = -1.0;
    realtime source_rise = -1.0;
    real shortest [0:3];
    real longest [0:3];
    real reference_latency [0:1];
    real least_high [0:1];
    real least_low [0:1];
    int previous_kind = FUNCTIONAL;
    realtime pulse_times [$];
    realtime pulse_rises [$];
    int pulse_kinds [$];

    initial begin
      #0.00005;
      shortest[FUNCTIONAL] = 0.45 * PERIOD - distortion;
      longest[FUNCTIONAL] = 0.55 * PERIOD + distortion;
      shortest[SCAN] = 0.45 * SCAN_PERIOD - distortion;
      longest[SCAN] = 0.55 * SCAN_PERIOD + distortion;
      shortest[RUNT] = shortest[FUNCTIONAL];
      shortest[MERGED] = shortest[FUNCTIONAL];
      reference_latency = '{-1.0, -1.0};
      least_high = '{1.0e9, 1.0e9};
      least_low = '{1.0e9, 1.0e9};
    end

    always @(posedge functional_clock) functional_rise = $realtime;
    always @(posedge scan_clk) scan_rise = $realtime;

    always @(posedge checked_pin[pin]) begin
      pulse_rise = $realtime;
      low_phase = pulse_fall >= 0.0 ? pulse_rise - pulse_fall : -1.0;
    end

    always @(negedge checked_pin[pin]) begin
      real high_phase;
      real latency;
      int kind;
      pulse_fall = $realtime;
      high_phase = pulse_fall - pulse_rise;
      if (high_phase >= shortest[FUNCTIONAL] && high_phase <= longest[FUNCTIONAL]) begin
        kind = FUNCTIONAL;
      end else if (high_phase >= shortest[SCAN] && high_phase <= longest[SCAN]) begin
        kind = SCAN;
      end else if (high_phase < shortest[FUNCTIONAL]) begin
        kind = RUNT;
      end else begin
        kind = MERGED;
      end
      source_rise = kind == SCAN ? scan_rise : functional_rise;
      latency = pulse_rise - source_rise;
      pulse_times.push_back(source_rise);
      pulse_rises.push_back(pulse_rise);
      pulse_kinds.push_back(kind);

      if (monitoring) begin
        pulses_checked++;
        if (kind == RUNT || kind == MERGED) begin
          string label;
          label = kind == RUNT ? "runt" : "merged";
          errors++;
          $display("FAIL %s: %s pulse, high for %0.3f ns from %0.3f ns (legal %0.3f to %0.3f or %0.3f to %0.3f ns)",
                   pin_name(pin), label, high_phase, pulse_rise,
                   shortest[FUNCTIONAL], longest[FUNCTIONAL], shortest[SCAN], longest[SCAN]);
        end else begin
          if (high_phase < least_high[kind]) least_high[kind] = high_phase;
          if (reference_latency[kind] < 0.0) begin
            reference_latency[kind] = latency;
          end else if (latency > reference_latency[kind] + LATENCY_TOLERANCE || latency < reference_latency[kind] - LATENCY_TOLERANCE) begin
            errors++;
            $display("FAIL %s: %s pulse at %0.3f ns is %0.3f ns after its source edge, other pulses %0.3f ns",
                     pin_name(pin), kind == SCAN ? "scan" : "functional", pulse_rise, latency, reference_latency[kind]);
          end
        end
        if (low_phase >= 0.0) begin
          real needed;
          needed = shortest[kind] > shortest[previous_kind] ? shortest[kind] : shortest[previous_kind];
          if (low_phase < needed) begin
            errors++;
            $display("FAIL %s: runt low phase of %0.3f ns before %0.3f ns (legal from %0.3f ns)",
                     pin_name(pin), low_phase, pulse_rise, needed);
          end
          if (kind == previous_kind && kind <= SCAN && low_phase < least_low[kind]) least_low[kind] = low_phase;
        end
      end
      previous_kind = kind;
    end

    // WINDOW CHECKS
    // A pulse counts in a window by the time of its source edge, like the source edges themselves.
    always @(check_now) begin
      int functional_count;
      int scan_count;
      int other_count;
      realtime first;
      realtime second;
      functional_count = 0;
      scan_count = 0;
      other_count = 0;
      first = -1.0;
      second = -1.0;
      foreach (pulse_times[index]) begin
        if (pulse_times[index] >= window_start && pulse_times[index] < window_finish) begin
          if (pulse_kinds[index] == FUNCTIONAL) begin
            functional_count++;
            if (functional_count == 1) first = pulse_rises[index];
            if (functional_count == 2) second = pulse_rises[index];
          end else if (pulse_kinds[index] == SCAN) begin
            scan_count++;
          end else begin
            other_count++;
          end
        end
      end
      if (verbose) begin
        $display("%0.3f ns %s %s: %0d functional, %0d scan, expected %0d and %0d", $realtime, step, pin_name(pin),
                 functional_count, scan_count, expected_functional[DOMAIN], expected_scan[DOMAIN]);
      end
      if (expected_functional[DOMAIN] >= 0 && functional_count != expected_functional[DOMAIN]) begin
        errors++;
        $display("FAIL %s %s: %0d functional pulses, expected %0d (offset %0d, duty %0d)", step, pin_name(pin),
                 functional_count, expected_functional[DOMAIN], offset, duty);
      end
      if (expected_scan[DOMAIN] >= 0 && scan_count != expected_scan[DOMAIN]) begin
        errors++;
        $display("FAIL %s %s: %0d scan pulses, expected %0d (offset %0d, duty %0d)", step, pin_name(pin),
                 scan_count, expected_scan[DOMAIN], offset, duty);
      end
      if (other_count != 0) begin
        errors++;
        $display("FAIL %s %s: %0d runt or merged pulses", step, pin_name(pin), other_count);
      end
      if (expected_pair[DOMAIN] && functional_count == 2
          && (second - first > PERIOD + PAIR_TOLERANCE || second - first < PERIOD - PAIR_TOLERANCE)) begin
        errors++;
        $display("FAIL %s %s: pair spaced %0.3f ns, expected %0.3f ns", step, pin_name(pin), second - first, PERIOD);
      end
    end

    always @(report_now) begin
      if (reference_latency[FUNCTIONAL] < 0.1 || reference_latency[SCAN] < 0.1) begin
        errors++;
        $display("FAIL %s: latency %0.3f ns functional and %0.3f ns scan, so the delays were not annotated",
                 pin_name(pin), reference_latency[FUNCTIONAL], reference_latency[SCAN]);
      end
      $display("PHASE %s functional high %0.3f low %0.3f scan high %0.3f low %0.3f legal %0.3f %0.3f",
               pin_name(pin), least_high[FUNCTIONAL], least_low[FUNCTIONAL], least_high[SCAN], least_low[SCAN],
               shortest[FUNCTIONAL], shortest[SCAN]);
    end
  end

  // INTERLOCK
  always @(`ADC_LEG_OPEN or `ADC_SCAN_ENABLE) begin
    #0.001;
    if (monitoring && `ADC_LEG_OPEN && `ADC_SCAN_ENABLE) begin
      errors++;
      $display("FAIL adc: both legs enabled at %0.3f ns", $realtime);
    end
  end

  always @(`PIX_LEG_OPEN or `PIX_SCAN_ENABLE) begin
    #0.001;
    if (monitoring && `PIX_LEG_OPEN && `PIX_SCAN_ENABLE) begin
      errors++;
      $display("FAIL pix: both legs enabled at %0.3f ns", $realtime);
    end
  end

  // FAILING INPUTS
  // interlock_adc and interlock_pix hold the interlock input of a scan-leg enable at 0, so the scan leg
  // no longer waits for the functional leg. latch_adc and latch_pix drive a functional gate's AND from
  // its enable directly, as a gate without its latch would.
  initial begin
    string broken;
    if ($value$plusargs("break=%s", broken)) begin
      $display("INFO controller_routed: failing input %s", broken);
      if (broken == "interlock_adc") begin
        force `ADC_INTERLOCK = 1'b0;
      end else if (broken == "interlock_pix") begin
        force `PIX_INTERLOCK = 1'b0;
      end else if (broken == "latch_adc") begin
        force `ADC_FUNCTIONAL_GATE.m0n = `ADC_FUNCTIONAL_GATE.GATE;
      end else if (broken == "latch_pix") begin
        force `PIX_FUNCTIONAL_GATE.m0n = `PIX_FUNCTIONAL_GATE.GATE;
      end else begin
        errors++;
        $display("FAIL controller_routed: +break=%s is not a known failing input", broken);
      end
    end
  end

  // CHECKS
  task automatic open_window();
    window_start = $realtime;
    window_finish = 1.0e12;
  endtask

  task automatic check(input string name, input int adc_functional, input int adc_scan, input int pix_functional,
                       input int pix_scan, input bit adc_pair, input bit pix_pair);
    window_finish = $realtime;
    #(SETTLE);
    step = name;
    expected_functional = '{adc_functional, pix_functional};
    expected_scan = '{adc_scan, pix_scan};
    expected_pair = '{adc_pair, pix_pair};
    -> check_now;
    #0.001;
    if (adc_pair) pairs_checked++;
    if (pix_pair) pairs_checked++;
  endtask

  // TEST PROGRAM STEPS
  // scan_en moves only while scan_clk is low; with scan_clk stopped it is low throughout.
  task automatic at_scan_low();
    if (scan_running) begin
      @(negedge scan_clk);
    end
    #(5.0);
  endtask

  task automatic change_scan_mode(input logic value);
    rst_cfg_n = 1'b0;
    #(50.0 + offset * 1.157);
    scan_mode = value;
    if (value) func_to_shift++;
    else shift_to_func++;
    #(RESET_MINIMUM);
    rst_cfg_n = 1'b1;
    #(40.0);
  endtask

  task automatic shift(input int cycles, input bit from_capture);
    at_scan_low();
    open_window();
    scan_en = 1'b1;
    if (from_capture) capture_to_shift++;
    if (scan_running) begin
      repeat (cycles) @(posedge scan_clk);
    end else begin
      #(cycles * SCAN_PERIOD);
    end
    at_scan_low();
    scan_en = 1'b0;
    shift_to_capture++;
  endtask

  task automatic check_shift(input string name, input bit adc_on, input bit pix_on);
    int edges;
    window_finish = $realtime;
    edges = source_edges(2);
    check(name, 0, adc_on ? edges : 0, 0, pix_on ? edges : 0, 1'b0, 1'b0);
  endtask

  task automatic check_functional(input string name);
    open_window();
    #(600.0);
    window_finish = $realtime;
    check(name, source_edges(0), 0, source_edges(1), 0, 1'b0, 1'b0);
  endtask

  task automatic trigger_adc(input bit bounce);
    #(100.0 + offset * 2.31);
    open_window();
    scan_trigger_adc = 1'b1;
    if (bounce) begin
      #(0.6 * ADC_PERIOD);
      scan_trigger_adc = 1'b0;
      #(0.6 * ADC_PERIOD);
      scan_trigger_adc = 1'b1;
    end
    #(60.0);
    scan_trigger_adc = 1'b0;
    #(SCAN_EN_DELAY);
  endtask

  task automatic trigger_pix();
    #(100.0 + offset * 2.31);
    open_window();
    scan_trigger_pix = 1'b1;
    #(60.0);
    scan_trigger_pix = 1'b0;
    #(SCAN_EN_DELAY);
  endtask

  initial begin
    #0.0001;
    // FUNCTIONAL MODE FROM RESET
    #(300.0);
    rst_adc_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(100.0);
    monitoring = 1'b1;
    check_functional("func");

    // FUNCTIONAL TO SHIFT WITH THE FUNCTIONAL CLOCKS RUNNING
    change_scan_mode(1'b1);
    shift(20, 1'b0);
    check_shift("shift after func", 1'b1, 1'b1);

    // CAPTURE PAIRS
    trigger_adc(1'b0);
    check("capture adc", 2, 0, 0, 0, 1'b1, 1'b0);
    trigger_pix();
    check("capture pix", 0, 0, 2, 0, 1'b0, 1'b1);
    trigger_adc(1'b1);
    check("capture adc bounced trigger", 2, 0, 0, 0, 1'b1, 1'b0);

    // CAPTURE TO SHIFT
    shift(12, 1'b1);
    check_shift("shift after capture", 1'b1, 1'b1);

    // SCAN CLOCK STOPPED
    at_scan_low();
    scan_running = 1'b0;
    shift(6, 1'b1);
    check_shift("shift with scan_clk stopped", 1'b0, 1'b0);
    trigger_adc(1'b0);
    check("capture adc with scan_clk stopped", 2, 0, 0, 0, 1'b1, 1'b0);
    trigger_pix();
    check("capture pix with scan_clk stopped", 0, 0, 2, 0, 1'b0, 1'b1);
    scan_running = 1'b1;
    shift(8, 1'b1);
    check_shift("shift after scan_clk restart", 1'b1, 1'b1);

    // SHIFT TO FUNCTIONAL
    change_scan_mode(1'b0);
    check_functional("func after scan");

    // SCAN ENTRY WITH CLK_PIX STOPPED
    // The pix functional leg cannot close without its clock, so its scan leg must stay shut.
    pix_running = 1'b0;
    change_scan_mode(1'b1);
    shift(10, 1'b0);
    check_shift("shift with clk_pix stopped", 1'b1, 1'b0);
    pix_running = 1'b1;
    #(200.0);
    shift(10, 1'b1);
    check_shift("shift after clk_pix restart", 1'b1, 1'b1);
    change_scan_mode(1'b0);
    check_functional("func after clk_pix restart");

    // SCAN ENTRY WITH CLK_ADC STOPPED
    adc_running = 1'b0;
    change_scan_mode(1'b1);
    shift(10, 1'b0);
    check_shift("shift with clk_adc stopped", 1'b0, 1'b1);
    adc_running = 1'b1;
    #(200.0);
    shift(10, 1'b1);
    check_shift("shift after clk_adc restart", 1'b1, 1'b1);
    change_scan_mode(1'b0);
    check_functional("func at end");

    -> report_now;
    #0.001;
    $display("COUNT offset %0d duty %0d: %0d pulses, %0d capture pairs, mode changes %0d func to shift, %0d shift to capture, %0d capture to shift, %0d shift to func",
             offset, duty, pulses_checked, pairs_checked, func_to_shift, shift_to_capture, capture_to_shift, shift_to_func);
    if (errors == 0) begin
      $display("PASS controller_routed offset %0d duty %0d", offset, duty);
    end else begin
      $display("FAIL controller_routed offset %0d duty %0d: %0d errors", offset, duty, errors);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("FAIL controller_routed offset %0d duty %0d: watchdog", offset, duty);
    $finish;
  end

endmodule
