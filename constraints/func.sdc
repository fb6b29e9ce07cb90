set sdc_folder [file dirname [info script]]
source [file join $sdc_folder common.sdc]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each controller passes its functional clock, so the scan leg gates are cut.
set_case_analysis 0 [get_pins {u_clock_controller_adc*u_gate_scan*u_cell/GATE}]
set_case_analysis 0 [get_pins {u_clock_controller_pix*u_gate_scan*u_cell/GATE}]

source /opt/signoff/sdc.tcl
source [file join $sdc_folder video_ports.sdc]

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set register_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$register_clock -max 18.5 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 18.5 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# TEST PORTS
# Chain data on scan_in and scan_out matters only in shift, and the tester ignores it here,
# so these ports are bounded by the scan_clk period and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# clk_adc, clk_pix and clk_cfg are asynchronous. Every path between them ends in a two-flop synchronizer or in data
# held stable until a synchronized Gray pointer or toggle qualifies it, so each pair is bounded by the shorter period
# and has no hold check. The same bounds cover the scan data pins behind the lockup latches of the two chains that
# change domain: scan_en is low in this mode, so their flops load functional data and the scan data pin is unread.
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_adc] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_pix] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency 11.574 -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
set_max_delay -ignore_clock_latency 18.518 -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency 18.518 -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks {clk_pix clk_cfg}]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_adc clk_cfg}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_adc clk_pix}]
