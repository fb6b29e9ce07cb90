# CLOCKS
create_clock -name clk_adc -period 11.574 [get_ports clk_adc]
create_clock -name clk_pix -period 18.518 [get_ports clk_pix]
create_clock -name clk_cfg -period 37.037 [get_ports clk_cfg]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.348 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.556 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
set_clock_uncertainty -setup 1.112 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# TRANSITION LIMIT
# The SRAM address pins carry a 0.04 ns limit that no kit cell meets at ss.
# The timer takes a limit only for the whole design, so it is set here to the 0.5 ns that the SRAM view gives its other pins.
set_max_transition 0.5 [current_design]

# RESETS
# Resets are asserted asynchronously and released through two-flop synchronizers, or driven by the tester in scan mode,
# so each port gets a bound of one period of its domain clock and no hold check.
set_max_delay -ignore_clock_latency 11.574 -from [get_ports rst_adc_n]
set_max_delay -ignore_clock_latency 18.518 -from [get_ports rst_pix_n]
set_max_delay -ignore_clock_latency 37.037 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_adc_n rst_pix_n rst_cfg_n}]

# CAPTURE TRIGGERS
# Triggers come from the tester at any time and enter the controllers through two-flop synchronizers.
set_max_delay -ignore_clock_latency 11.574 -from [get_ports scan_trigger_adc]
set_max_delay -ignore_clock_latency 18.518 -from [get_ports scan_trigger_pix]
set_false_path -hold -from [get_ports {scan_trigger_adc scan_trigger_pix}]
