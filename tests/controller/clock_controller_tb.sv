// Pulse-level test of the two clock controllers and the cfg clock mux through every mode change.
`timescale 1ns/1ps
module clock_controller_tb;

  localparam real ADC_HALF = 5.787;
  localparam real PIX_HALF = 9.259;
  localparam real CFG_HALF = 18.5185;
  localparam real SCAN_HALF = 20.0;
  localparam real ADC_PERIOD = 2.0 * ADC_HALF;
  localparam real PIX_PERIOD = 2.0 * PIX_HALF;
  localparam real SCAN_EN_DELAY = 150.0;
  localparam real RESET_MINIMUM = 296.3;  // port minimum, eight clk_cfg periods

  int offset = 0;
  int errors = 0;
  bit verbose = 1'b0;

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
  logic monitoring = 1'b0;

  logic controller_adc_rst_n;
  logic controller_pix_rst_n;
  logic adc_clock;
  logic pix_clock;
  logic cfg_clock;

  int scan_edges = 0;
  int adc_edges = 0;
  int pix_edges = 0;
  int cfg_edges = 0;

  // CLOCK SOURCES
  // Each offset moves scan_clk, clk_pix and clk_cfg against clk_adc; a stopped clock is held low.
  initial begin
    void'($value$plusargs("offset=%d", offset));
    verbose = $test$plusargs("verbose");
  end

  initial begin
    forever begin
      clk_adc = adc_running;
      #(ADC_HALF);
      clk_adc = 1'b0;
      #(ADC_HALF);
    end
  end

  initial begin
    #0.0001;
    #(offset * 1.85 + 0.411);
    forever begin
      clk_pix = pix_running;
      #(PIX_HALF);
      clk_pix = 1'b0;
      #(PIX_HALF);
    end
  end

  initial begin
    #0.0001;
    #(offset * 3.7 + 0.07);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF);
      clk_cfg = 1'b0;
      #(CFG_HALF);
    end
  end

  initial begin
    #0.0001;
    #(offset * 4.0 + 0.123);
    forever begin
      scan_clk = scan_running;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  // CLOCK SECTION AS IN THE TOP
  reset_sync u_reset_sync_controller_adc (
    .clk        (clk_adc),
    .rst_n      (rst_adc_n | scan_mode),
    .bypass     (scan_mode),
    .rst_sync_n (controller_adc_rst_n)
  );

  reset_sync u_reset_sync_controller_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n | scan_mode),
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

  // PULSE MONITORS
  // The cfg monitor rests while rst_cfg_n is low, because the static mux may cut a pulse when scan_mode moves.
  pulse_monitor #(.NAME("adc"), .FUNCTIONAL_HALF(ADC_HALF), .SCAN_HALF(SCAN_HALF)) u_monitor_adc (
    .clock_out        (adc_clock),
    .functional_clock (clk_adc),
    .scan_clock       (scan_clk),
    .checking         (monitoring)
  );

  pulse_monitor #(.NAME("pix"), .FUNCTIONAL_HALF(PIX_HALF), .SCAN_HALF(SCAN_HALF)) u_monitor_pix (
    .clock_out        (pix_clock),
    .functional_clock (clk_pix),
    .scan_clock       (scan_clk),
    .checking         (monitoring)
  );

  pulse_monitor #(.NAME("cfg"), .FUNCTIONAL_HALF(CFG_HALF), .SCAN_HALF(SCAN_HALF)) u_monitor_cfg (
    .clock_out        (cfg_clock),
    .functional_clock (clk_cfg),
    .scan_clock       (scan_clk),
    .checking         (monitoring & rst_cfg_n)
  );

  // SOURCE EDGE COUNTS
  always @(posedge scan_clk) scan_edges++;
  always @(posedge clk_adc) adc_edges++;
  always @(posedge clk_pix) pix_edges++;
  always @(posedge clk_cfg) cfg_edges++;

  // INTERLOCK
  always @(u_clock_controller_adc.functional_leg_open or u_clock_controller_adc.scan_leg_enable) begin
    #0.001;
    if (monitoring && u_clock_controller_adc.functional_leg_open && u_clock_controller_adc.scan_leg_enable) begin
      errors++;
      $display("FAIL adc: both legs enabled at %0.3f ns", $realtime);
    end
  end

  always @(u_clock_controller_pix.functional_leg_open or u_clock_controller_pix.scan_leg_enable) begin
    #0.001;
    if (monitoring && u_clock_controller_pix.functional_leg_open && u_clock_controller_pix.scan_leg_enable) begin
      errors++;
      $display("FAIL pix: both legs enabled at %0.3f ns", $realtime);
    end
  end

  // CHECKS
  task automatic expect_count(input string what, input int seen, input int expected);
    if (verbose) begin
      $display("%0.3f ns %s: %0d pulses, expected %0d", $realtime, what, seen, expected);
    end
    if (seen != expected) begin
      errors++;
      $display("FAIL %s: %0d pulses, expected %0d (offset %0d)", what, seen, expected, offset);
    end
  endtask

  task automatic clear_all();
    u_monitor_adc.clear_counts();
    u_monitor_pix.clear_counts();
    u_monitor_cfg.clear_counts();
    scan_edges = 0;
    adc_edges = 0;
    pix_edges = 0;
    cfg_edges = 0;
  endtask

  task automatic expect_pair(input string what, input int count, input real first, input real second, input real period);
    expect_count(what, count, 2);
    if (count == 2 && (second - first > period + 0.002 || second - first < period - 0.002)) begin
      errors++;
      $display("FAIL %s: pair spaced %0.3f ns, expected %0.3f ns", what, second - first, period);
    end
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
    #(RESET_MINIMUM);
    rst_cfg_n = 1'b1;
    #(40.0);
  endtask

  task automatic shift(input int cycles);
    at_scan_low();
    clear_all();
    scan_en = 1'b1;
    if (scan_running) begin
      repeat (cycles) @(posedge scan_clk);
    end else begin
      #(cycles * 2.0 * SCAN_HALF);
    end
    at_scan_low();
    scan_en = 1'b0;
  endtask

  task automatic trigger_adc(input bit bounce);
    #(100.0 + offset * 2.31);
    clear_all();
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
    clear_all();
    scan_trigger_pix = 1'b1;
    #(60.0);
    scan_trigger_pix = 1'b0;
    #(SCAN_EN_DELAY);
  endtask

  task automatic check_functional(input string step);
    clear_all();
    #(600.0);
    expect_count({step, " adc"}, u_monitor_adc.functional_count, adc_edges);
    expect_count({step, " pix"}, u_monitor_pix.functional_count, pix_edges);
    expect_count({step, " cfg"}, u_monitor_cfg.functional_count, cfg_edges);
    expect_count({step, " adc scan"}, u_monitor_adc.scan_count, 0);
    expect_count({step, " pix scan"}, u_monitor_pix.scan_count, 0);
    expect_count({step, " cfg scan"}, u_monitor_cfg.scan_count, 0);
  endtask

  task automatic check_shift(input string step, input int adc_expected, input int pix_expected);
    expect_count({step, " adc"}, u_monitor_adc.scan_count, adc_expected);
    expect_count({step, " pix"}, u_monitor_pix.scan_count, pix_expected);
    expect_count({step, " cfg"}, u_monitor_cfg.scan_count, scan_edges);
    expect_count({step, " adc functional"}, u_monitor_adc.functional_count, 0);
    expect_count({step, " pix functional"}, u_monitor_pix.functional_count, 0);
  endtask

  initial begin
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
    shift(20);
    check_shift("shift after func", scan_edges, scan_edges);

    // CAPTURE PAIRS
    trigger_adc(1'b0);
    expect_pair("capture adc", u_monitor_adc.functional_count, u_monitor_adc.pair_first, u_monitor_adc.pair_second, ADC_PERIOD);
    expect_count("capture adc pix", u_monitor_pix.functional_count + u_monitor_pix.scan_count, 0);
    expect_count("capture adc scan", u_monitor_adc.scan_count, 0);
    expect_count("capture adc cfg", u_monitor_cfg.scan_count, scan_edges);
    trigger_pix();
    expect_pair("capture pix", u_monitor_pix.functional_count, u_monitor_pix.pair_first, u_monitor_pix.pair_second, PIX_PERIOD);
    expect_count("capture pix adc", u_monitor_adc.functional_count + u_monitor_adc.scan_count, 0);
    expect_count("capture pix scan", u_monitor_pix.scan_count, 0);
    trigger_adc(1'b1);
    expect_pair("capture adc bounced trigger", u_monitor_adc.functional_count, u_monitor_adc.pair_first, u_monitor_adc.pair_second, ADC_PERIOD);

    // CAPTURE TO SHIFT
    shift(12);
    check_shift("shift after capture", scan_edges, scan_edges);

    // SCAN CLOCK STOPPED
    at_scan_low();
    scan_running = 1'b0;
    shift(6);
    check_shift("shift with scan_clk stopped", 0, 0);
    trigger_adc(1'b0);
    expect_pair("capture adc with scan_clk stopped", u_monitor_adc.functional_count, u_monitor_adc.pair_first, u_monitor_adc.pair_second, ADC_PERIOD);
    expect_count("capture adc cfg with scan_clk stopped", u_monitor_cfg.scan_count, 0);
    trigger_pix();
    expect_pair("capture pix with scan_clk stopped", u_monitor_pix.functional_count, u_monitor_pix.pair_first, u_monitor_pix.pair_second, PIX_PERIOD);
    scan_running = 1'b1;
    shift(8);
    check_shift("shift after scan_clk restart", scan_edges, scan_edges);

    // SHIFT TO FUNCTIONAL
    change_scan_mode(1'b0);
    check_functional("func after scan");

    // SCAN ENTRY WITH CLK_PIX STOPPED
    // The pix functional leg cannot close without its clock, so its scan leg must stay shut.
    pix_running = 1'b0;
    change_scan_mode(1'b1);
    shift(10);
    check_shift("shift with clk_pix stopped", scan_edges, 0);
    pix_running = 1'b1;
    #(200.0);
    shift(10);
    check_shift("shift after clk_pix restart", scan_edges, scan_edges);
    change_scan_mode(1'b0);
    check_functional("func at end");

    errors += u_monitor_adc.errors + u_monitor_pix.errors + u_monitor_cfg.errors;
    if (errors == 0) begin
      $display("PASS clock controllers, offset %0d", offset);
    end else begin
      $display("FAIL clock controllers, offset %0d: %0d errors", offset, errors);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("FAIL clock controllers, offset %0d: watchdog", offset);
    $finish;
  end

endmodule
