// Four-state run of the whole top through each reset alone, all together and in mid-traffic.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real ADC_HALF = 5.787;
  localparam real PIX_HALF = 9.259;
  localparam real CFG_HALF = 18.5185;
  localparam real SCAN_HALF = 20.0;
  localparam real RESET_LENGTH = 300.0;
  localparam int LINE_SAMPLES = 5530;
  localparam int SYNC_SAMPLES = 406;
  localparam int BLANK_SAMPLES = 1037;

  int errors = 0;
  int accesses = 0;
  int valid_beats = 0;
  int line_starts = 0;
  int sample_count = 0;
  bit checking = 1'b0;

  logic clk_adc = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_adc_n = 1'bx;
  logic rst_pix_n = 1'bx;
  logic rst_cfg_n = 1'bx;
  logic [9:0] afe_luma = 10'd256;
  logic [9:0] afe_chroma = 10'd512;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [15:0] cfg_wdata = 16'h0000;

  logic vid_valid;
  logic vid_line_start;
  logic vid_field;
  logic vid_locked;
  logic [9:0] vid_luma;
  logic [9:0] vid_chroma;
  logic [15:0] vid_burst_phase;
  logic cfg_ack;
  logic [15:0] cfg_rdata;
  logic [7:0] scan_out;

  // CLOCKS
  always #(ADC_HALF) clk_adc = ~clk_adc;
  always #(PIX_HALF) clk_pix = ~clk_pix;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // DESIGN
  bonham_llr dut (
    .clk_adc          (clk_adc),
    .rst_adc_n        (rst_adc_n),
    .afe_luma         (afe_luma),
    .afe_chroma       (afe_chroma),
    .clk_pix          (clk_pix),
    .rst_pix_n        (rst_pix_n),
    .vid_valid        (vid_valid),
    .vid_line_start   (vid_line_start),
    .vid_field        (vid_field),
    .vid_locked       (vid_locked),
    .vid_luma         (vid_luma),
    .vid_chroma       (vid_chroma),
    .vid_burst_phase  (vid_burst_phase),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_trigger_adc (1'b0),
    .scan_trigger_pix (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // The SRAM model reports every access unless told otherwise.
  defparam dut.u_line_buffer.u_macro_r0_luma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r0_chroma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r1_luma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r1_chroma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r2_luma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r2_chroma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r3_luma.u_sram.VERBOSE = 0;
  defparam dut.u_line_buffer.u_macro_r3_chroma.u_sram.VERBOSE = 0;

  // COMPOSITE SOURCE
  // A flat grey line with a sync tip and blanking, close enough to PAL for the line PLL to lock.
  always @(negedge clk_adc) begin
    if (sample_count % LINE_SAMPLES < SYNC_SAMPLES) begin
      afe_luma <= 10'd64;
    end else if (sample_count % LINE_SAMPLES < BLANK_SAMPLES) begin
      afe_luma <= 10'd256;
    end else begin
      afe_luma <= 10'd512;
    end
    sample_count++;
  end

  // UNKNOWN CONTROL
  task automatic expect_known(input string name, input logic value);
    if (checking && ^value === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge clk_pix) begin
    expect_known("vid_valid", vid_valid);
    expect_known("vid_line_start", vid_line_start);
    expect_known("pix functional leg enable", dut.u_clock_controller_pix.functional_leg_open);
    expect_known("pix scan leg enable", dut.u_clock_controller_pix.scan_leg_enable);
    expect_known("pix clock", dut.pix_clock);
    if (vid_valid === 1'b1) begin
      valid_beats++;
    end
    if (vid_valid === 1'b1 && vid_line_start === 1'b1) begin
      line_starts++;
    end
  end

  always @(posedge clk_adc) begin
    expect_known("adc functional leg enable", dut.u_clock_controller_adc.functional_leg_open);
    expect_known("adc scan leg enable", dut.u_clock_controller_adc.scan_leg_enable);
    expect_known("adc clock", dut.adc_clock);
  end

  always @(posedge clk_cfg) begin
    expect_known("cfg_ack", cfg_ack);
    expect_known("cfg clock", dut.cfg_clock);
  end

  // REGISTER ACCESS
  // The request is raised where the caller stands and held until the acknowledge is seen, for at most 500 cycles.
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] value);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    value = 16'hxxxx;
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        value = cfg_rdata;
        break;
      end
    end
    if (cfg_ack !== 1'b1) begin
      errors++;
      $display("FAIL %0.3f ns: no acknowledge for address %h", $realtime, address);
    end
    #(1.0);
    cfg_req = 1'b0;
    accesses++;
    $display("%0.3f ns: %s %h, data %h", $realtime, write ? "write" : "read", address, write ? data : value);
    if (^value === 1'bx) begin
      errors++;
      $display("FAIL %0.3f ns: cfg_rdata is %h for address %h", $realtime, value, address);
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL %0.3f ns: address %h read %h, expected %h", $realtime, address, value, expected);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic read(input logic [7:0] address);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
  endtask

  // RESET SEQUENCE
  task automatic pulse_reset(input bit adc, input bit pix, input bit cfg);
    if (adc) rst_adc_n = 1'b0;
    if (pix) rst_pix_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    #(RESET_LENGTH);
    rst_adc_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  initial begin
    #(1.0);
    rst_adc_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(4.0);
    checking = 1'b1;

    // POWER-UP RESET
    #(RESET_LENGTH);
    rst_adc_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    @(negedge clk_cfg);
    expect_read(8'h00, 16'h4C52);
    write(8'h04, 16'h0000);
    expect_read(8'h05, 16'd160);
    read(8'h10);
    #(900000.0);
    read(8'h10);
    read(8'h19);

    // ADC RESET IN MID-TRAFFIC
    pulse_reset(1'b1, 1'b0, 1'b0);
    @(negedge clk_cfg);
    read(8'h10);
    expect_read(8'h04, 16'h0000);
    #(50000.0);

    // PIX RESET IN MID-TRAFFIC
    pulse_reset(1'b0, 1'b1, 1'b0);
    @(negedge clk_cfg);
    read(8'h18);
    expect_read(8'h08, 16'h0000);
    #(50000.0);

    // CFG RESET IN MID-TRAFFIC
    pulse_reset(1'b0, 1'b0, 1'b1);
    @(negedge clk_cfg);
    expect_read(8'h00, 16'h4C52);
    read(8'h11);
    read(8'h19);
    #(50000.0);

    // ALL RESETS TOGETHER
    pulse_reset(1'b1, 1'b1, 1'b1);
    @(negedge clk_cfg);
    read(8'h10);
    read(8'h18);
    #(100000.0);

    if (errors == 0) begin
      $display("PASS reset_x: %0d accesses, %0d beats, %0d line starts", accesses, valid_beats, line_starts);
    end else begin
      $display("FAIL reset_x: %0d errors, %0d beats, %0d line starts", errors, valid_beats, line_starts);
    end
    $finish;
  end

endmodule
