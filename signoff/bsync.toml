include = "signoff/bsync.limits.toml"
design = "design.json"

[files]
synth = "build/bsync/synth/bsync.v"
def = "build/bsync/final/bsync.def"
gds = "build/bsync/final/bsync.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsync_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "AHB-Lite burst and protection attributes are accepted and not used, since every transfer is a single word"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
