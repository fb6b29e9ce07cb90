set sdc_folder [file dirname [info script]]
source [file join $sdc_folder common.sdc]

# MODE
# Shift mode raises both test controls.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_max_delay -ignore_clock_latency 11.574 -to [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE}]
set_max_delay -ignore_clock_latency 18.518 -to [get_pins {u_clock_controller_pix*u_gate_scan*u_cell/GATE}]
set_false_path -hold -to [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE u_clock_controller_pix*u_gate_scan*u_cell/GATE}]
