`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 8;

  `include "chains.svh"

  // Every chain is loaded once and unloaded once, with a few spare shifts.
  localparam int SHIFTS = 2 * LONGEST + 16;

  // CLOCKS
  logic clk_adc = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  always #5.787 clk_adc = ~clk_adc;
  always #9.259 clk_pix = ~clk_pix;
  always #18.5185 clk_cfg = ~clk_cfg;
  always #20.0 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST
  logic rst_adc_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire vid_valid;
  wire vid_line_start;
  wire vid_field;
  wire vid_locked;
  wire [9:0] vid_luma;
  wire [9:0] vid_chroma;
  wire [15:0] vid_burst_phase;
  wire cfg_ack;
  wire [15:0] cfg_rdata;

  bonham_llr dut (
    .clk_adc          (clk_adc),
    .rst_adc_n        (rst_adc_n),
    .afe_luma         (10'd256),
    .afe_chroma       (10'd512),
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
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (8'h00),
    .cfg_wdata        (16'h0000),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_trigger_adc (1'b0),
    .scan_trigger_pix (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // PATTERNS
  // Each chain takes its own window of one 16-bit maximal-length sequence,
  // 4,096 steps from the next chain's, so no two chains carry the same bits
  // at any small offset.
  logic [SHIFTS-1:0] stream [CHAIN_COUNT];
  logic [SHIFTS:0] observed [CHAIN_COUNT];
  int element_errors = 0;
  int failures = 0;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
  endfunction

  task automatic make_streams;
    logic [15:0] state;
    state = 16'hACE1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        stream[chain][bit_index] = state[0];
        state = lfsr_step(state);
      end
      for (int step = SHIFTS; step < 4096; step++) begin
        state = lfsr_step(state);
      end
    end
  endtask

  // CHECKS
  // After n shifts, the flop at depth k (1 next to scan_in) holds stream bit
  // n - k. A lockup latch has the depth of the flop ahead of it.
  task automatic check_element(input int chain, input int depth, input logic inverted, input logic value,
                               input string name);
    logic expected;
    expected = stream[chain][LONGEST - depth] ^ inverted;
    if (value !== expected) begin
      element_errors++;
      if (element_errors <= 10) begin
        $display("FAIL scan_shift chain %0d: %s at depth %0d holds %b after %0d shifts, expected %b",
                 chain, name, depth, value, LONGEST, expected);
      end
    end
  endtask

  function automatic bit delay_matches(input int chain, input int delay);
    for (int shift = delay; shift <= SHIFTS; shift++) begin
      if (observed[chain][shift] !== (stream[chain][shift - delay] ^ output_inverted(chain))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_unload(input int chain);
    int length;
    int measured;
    int mismatches;
    int first_mismatch;
    length = chain_length(chain);

    measured = -1;
    for (int delay = 1; delay <= SHIFTS - 16 && measured < 0; delay++) begin
      if (delay_matches(chain, delay)) begin
        measured = delay;
      end
    end

    mismatches = 0;
    first_mismatch = -1;
    for (int shift = length; shift <= SHIFTS; shift++) begin
      if (observed[chain][shift] !== (stream[chain][shift - length] ^ output_inverted(chain))) begin
        if (first_mismatch < 0) begin
          first_mismatch = shift;
        end
        mismatches++;
      end
    end

    if (mismatches == 0 && measured == length) begin
      $display("PASS scan_shift chain %0d: scan_out returns all %0d bits from shift %0d on, measured length %0d",
               chain, SHIFTS - length + 1, length, measured);
    end else begin
      failures++;
      if (measured < 0) begin
        $display("FAIL scan_shift chain %0d: scan_out matches scan_in at no delay, traced length %0d", chain, length);
      end else begin
        $display("FAIL scan_shift chain %0d: scan_out follows scan_in after %0d shifts, traced length %0d",
                 chain, measured, length);
      end
      if (mismatches > 0) begin
        $display("FAIL scan_shift chain %0d: %0d of %0d bits wrong at delay %0d, first after shift %0d (%b, expected %b)",
                 chain, mismatches, SHIFTS - length + 1, length, first_mismatch, observed[chain][first_mismatch],
                 stream[chain][first_mismatch - length] ^ output_inverted(chain));
      end
    end
  endtask

  // TEST PROGRAM
  // Inputs move and outputs are read 12 ns after the falling edge of
  // scan_clk, once every skewed domain clock has fallen too.
  initial begin
    make_streams();

    #400.0;
    @(negedge scan_clk);
    #12.0;
    scan_mode = 1'b1;

    #300.0;
    @(negedge scan_clk);
    #12.0;
    rst_adc_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;

    repeat (4) @(negedge scan_clk);
    #12.0;
    scan_en = 1'b1;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = stream[chain][shift];
      end
      if (shift == LONGEST) begin
        check_elements();
      end
      @(negedge scan_clk);
      #12.0;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      observed[chain][SHIFTS] = scan_out[chain];
    end
    scan_en = 1'b0;

    if (element_errors == 0) begin
      $display("PASS scan_shift order: every chain element holds its bit after %0d shifts", LONGEST);
    end else begin
      failures++;
      $display("FAIL scan_shift order: %0d chain elements hold the wrong bit after %0d shifts", element_errors, LONGEST);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_unload(chain);
    end

    if (failures == 0) begin
      $display("PASS scan_shift simulation");
    end else begin
      $display("FAIL scan_shift simulation: %0d failed checks", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL scan_shift simulation: time-out");
    $finish;
  end

endmodule
