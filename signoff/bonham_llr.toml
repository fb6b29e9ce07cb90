include = "signoff/bonham_llr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/bonham_llr/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/bonham_llr/base/6_final.odb"
gds = "build/flow/results/sky130hd/bonham_llr/base/6_final.gds"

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
