include = "signoff/mos.limits.toml"
design = "design.json"

[files]
synth = "build/mos/synth/mos.v"
def = "build/mos/final/mos.def"
gds = "build/mos/final/mos.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mos_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mos_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
