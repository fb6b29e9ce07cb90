set sdc_folder [file dirname [info script]]
source [file join $sdc_folder common.sdc]

# MODE
# Capture mode holds scan_en low with scan_mode raised.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each controller passes functional pulse pairs, so the scan leg gates are cut.
set_case_analysis 0 [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE}]
set_case_analysis 0 [get_pins {u_clock_controller_pix*u_gate_scan*u_cell/GATE}]

source /opt/signoff/sdc.tcl
source [file join $sdc_folder video_ports.sdc]

# REGISTER PORT
# The register port is idle during capture and its domain runs on scan_clk,
# so its ports are bounded by the scan_clk period and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {cfg_ack cfg_rdata[*]}]
set_false_path -hold -from [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_false_path -hold -to [get_ports {cfg_ack cfg_rdata[*]}]

# TEST PORTS
# Chain data on scan_in and scan_out matters only in shift, and the tester ignores it here,
# so these ports are bounded by the scan_clk period and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# The test program pulses the adc and pix controllers in separate windows, and the cfg domain takes only slow scan_clk
# edges, so no at-speed capture spans two domains. Each crossing keeps its functional-mode bound, by the shorter period,
# and has no hold check. The same bounds cover the scan data pins behind the lockup latches of the two chains that
# change domain: scan_en is low during capture, so their flops load functional data and the scan data pin is unread.
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_adc] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_pix] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_adc] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks scan_clk] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency 18.518 -from [get_clocks clk_pix] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 18.518 -from [get_clocks scan_clk] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks {clk_pix scan_clk}]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_adc scan_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_adc clk_pix}]
