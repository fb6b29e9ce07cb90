kind = "block"
kit = "sky130hd"
cells = 70000

[[timing.clock]]
name = "clk_adc"
modes = ["func", "capture", "shift"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.348]

[[timing.clock]]
name = "clk_pix"
modes = ["func", "capture", "shift"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "capture", "shift"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "afe_*"
modes = ["func", "capture"]
input_ns = [0.8, 4.6]

[[timing.port]]
name = "vid_*"
modes = ["func", "capture"]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.5]
output_ns = [0.0, 18.5]

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_pal_line_cycles"
max = 3456

[[goal]]
figure = "bench_ntsc_line_cycles"
max = 3432

[[goal]]
figure = "die_area_um2"
max = 6291000
