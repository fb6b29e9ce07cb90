set sdc_folder [file dirname [info script]]
source [file join $sdc_folder common.sdc]

# MODE
# Shift mode raises scan_mode. scan_en stays free, so that its own paths are timed (TEST PORTS).
set_case_analysis 1 [get_ports scan_mode]

# Each controller passes scan_clk, so the functional leg gates are cut.
set_case_analysis 0 [get_pins {u_clock_controller_adc*u_gate_functional*u_cell/GATE}]
set_case_analysis 0 [get_pins {u_clock_controller_pix*u_gate_functional*u_cell/GATE}]

source /opt/signoff/sdc.tcl

# TEST PORTS
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# scan_en moves only while scan_clk is low, and at most 1 ns after the falling edge. Its latest change is therefore
# 21 ns after the rising edge at 50% duty, and its earliest change counts from the falling edge.
set_input_delay {*}$scan_clock -max 21.0 [get_ports scan_en]
set_input_delay {*}$scan_clock -clock_fall -min 0.0 -add_delay [get_ports scan_en]

# FUNCTIONAL PORTS
# The tester holds the functional ports still while the chains shift,
# so they are bounded by the scan_clk period and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {afe_luma[*] afe_chroma[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {vid_* cfg_ack cfg_rdata[*]}]
set_false_path -hold -from [get_ports {afe_luma[*] afe_chroma[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_false_path -hold -to [get_ports {vid_* cfg_ack cfg_rdata[*]}]

# CONTROLLER INTERLOCK
# The functional leg enable closes within three functional periods of scan_mode rising, and scan_en follows at least
# 150 ns later, so its path into the scan leg gate is bounded by one functional period and has no hold check.
# scan_en's own path into that gate is timed from its input delay.
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_adc] -to [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE}]
set_max_delay -ignore_clock_latency 18.518 -from [get_clocks clk_pix] -to [get_pins {u_clock_controller_pix*u_gate_scan*u_cell/GATE}]
set_false_path -hold -from [get_clocks {clk_adc clk_pix}] -to [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE u_clock_controller_pix*u_gate_scan*u_cell/GATE}]

# scan_en also reaches each controller's scan-closed flag, a two-flop synchronizer on the functional clock. The
# crossing must settle by the next scan_clk edge, as every scan-enable pin must, so it is bounded by one scan_clk
# period with the input delay counted, and it has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en] -to [get_clocks {clk_adc clk_pix}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_adc clk_pix}]
