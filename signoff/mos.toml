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
# The run-time copy of the LEF gives each input pin an antenna gate area, which the kit's LEF lacks.
lef = "build/mos/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM view limits the slew on its address and mask pins to 0.04 ns, which no cell of the kit meets;
# these pins are held to the SDC's 1.5 ns limit instead.
[[timing.macro_pin]]
name = ["g_bank*.u_bank.u_sram.u_macro/addr0*", "g_bank*.u_bank.u_sram.u_macro/addr1*", "g_bank*.u_bank.u_sram.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns pin slew limit is met by no driver in the kit; held to the constraints' 1.5 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORTS OUTSIDE THE LOCKED LIST
# Both resets enter two-stage synchronisers and are timed as data: rst_n on clk with the control pins'
# budget, axi_rst_n on axi_clk with the register port's.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 14.7]

# Scan ports carry nothing in use; they keep the east pins' budget so that no endpoint is unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.7]

# Shift at 25 MHz: the block keeps 16 ns of each scan port path and leaves 24 ns to the neighbour, the
# wiring between them and the uncertainty. Functional ports keep their functional budgets.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["snap_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 14.7]
output_ns = [0.0, 14.7]

[[timing.port]]
name = ["frame_sync", "irq", "axi_clk_en", "rst_n", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
