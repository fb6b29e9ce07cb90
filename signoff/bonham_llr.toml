include = "signoff/bonham_llr.limits.toml"
design = "design.json"

# One flat level of 51,827 placed cells (run R24) and eight SRAMs on a 6.3 mm2 die. Below 16
# the equivalence proofs of two mutants (sync separator, interpolator clamp)
# stop at their time limit and count as survivors.
patience = 16

# The flow's results; another folder is named with -D results=PATH
[vars]
results = "build/flow/results/sky130hd/bonham_llr/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

# PORT BUDGETS NOT IN THE LIMITS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM ADDRESS PINS
[[timing.macro_pin]]
name = ["u_line_buffer.u_macro_r*_*/u_sram/addr0*", "u_line_buffer.u_macro_r*_*/u_sram/addr1*"]
reason = "the SRAM view limits address transition to 0.04 ns, which no kit cell meets at ss; each pin group has its own driver beside the macro and the SDC sets the limit the macro's other pins carry"

# TEST-MODE CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "rst_adc_n", "rst_pix_n", "rst_cfg_n"]
reason = "while the chains shift and through a capture pattern the tester holds the register port idle and every reset high, and changes them only between patterns"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_line_handoff.read_gray", "u_line_handoff.release_gray", "u_line_handoff.write_gray", "u_line_handoff.write_pointer[2]", "u_register_file.adc_return", "u_register_file.domain_request", "u_register_file.pix_return"]
reason = "Gray-coded hand-off pointers (Asynchronous FIFO design: Gray-code almost_full/empty generation and verification, section 2) and the register port's request and return toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n", "rst_pix_n", "rst_cfg_n", "u_reset_sync_adc.u_stage2", "u_reset_sync_cfg.u_stage2", "u_reset_sync_pix.u_stage2"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, and reaches another domain as a synchronous clear through that domain's two-flop synchronizer. Where a reset clears a handshake toggle or a hand-off pointer or count at once, that change also crosses as data and is never used: the register port's return toggles pass a third clk_cfg flop and its request toggles a third flop in their target, so each arrives with or after the clear of the same reset, and an access completes only while its target is seen running; the hand-off's pointers and release count reach the other side only through its descriptor valid flag, write pointer and release count registers, which that side's clear also resets, and the reader takes no line and the writer changes no state while the clear is active, from one edge later at most. A cfg reset leaves the bundles that the targets sample unchanged, since they have no reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.sent_hold", "u_register_file.sent_threshold", "u_register_file.sent_standard", "u_register_file.sent_mode", "u_register_file.adc_backlog_snapshot", "u_register_file.adc_blanking_drop_count_snapshot", "u_register_file.adc_burst_phase_snapshot", "u_register_file.adc_field_snapshot", "u_register_file.adc_line_length_snapshot", "u_register_file.adc_locked_snapshot", "u_register_file.adc_overrun_count_snapshot", "u_register_file.pix_hold_active_snapshot", "u_register_file.pix_last_line_number_snapshot", "u_register_file.pix_last_predicted_snapshot", "u_register_file.pix_line_active_snapshot", "u_register_file.pix_lines_out_snapshot", "u_line_handoff.entry"]
reason = "register bundles, status snapshots and descriptor entries are held stable and taken only on an enable that follows a synchronized request, return or Gray pointer; a bundle loads only on its request toggle and has no reset"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["scan_trigger_adc", "scan_trigger_pix"]
reason = "capture triggers come from the test controller, asynchronous to both functional clocks"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode changes only with scan_en low and the register port in reset, and the controllers close their functional legs through their own synchronizers"

[power]
workload = "test=pal_workload,case=pal_long"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "a dlxtn lockup latch holds the last bit of a chain segment for half a cycle where the chain passes from one clock domain to the next"
