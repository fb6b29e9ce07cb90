# AFE INPUTS
set afe_inputs [get_ports {afe_luma[*] afe_chroma[*]}]
set afe_clock [at_mean_arrival clk_adc]
set_input_delay {*}$afe_clock -max 4.6 $afe_inputs
set_input_delay {*}$afe_clock -min 0.8 $afe_inputs

# OUTPUT STREAM
set stream_outputs [get_ports {vid_valid vid_line_start vid_field vid_locked vid_luma[*] vid_chroma[*] vid_burst_phase[*]}]
set stream_clock [at_mean_arrival clk_pix]
set_output_delay {*}$stream_clock -max 8.3 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs
