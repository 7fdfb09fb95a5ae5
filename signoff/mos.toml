include = "signoff/mos.limits.toml"
design = "eco/max_sources/design.json"

[files]
synth = "build/metal/synth/mos.v"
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

# POWER
# The met5 straps are fed at their west and east ends, where the top-level grid continues them; the drop
# in that grid beyond the block's edges is the top level's share.
[power]
sources.VDD = [["met5", 1.0, 65.28], ["met5", 3099.0, 65.28], ["met5", 1.0, 119.68], ["met5", 3099.0, 119.68], ["met5", 1.0, 174.08], ["met5", 3099.0, 174.08], ["met5", 1.0, 228.48], ["met5", 3099.0, 228.48], ["met5", 1.0, 282.88], ["met5", 3099.0, 282.88], ["met5", 1.0, 337.28], ["met5", 3099.0, 337.28], ["met5", 1.0, 391.68], ["met5", 3099.0, 391.68], ["met5", 1.0, 446.08], ["met5", 3099.0, 446.08], ["met5", 1.0, 500.48], ["met5", 3099.0, 500.48], ["met5", 1.0, 554.88], ["met5", 3099.0, 554.88], ["met5", 1.0, 609.28], ["met5", 3099.0, 609.28], ["met5", 1.0, 663.68], ["met5", 3099.0, 663.68], ["met5", 1.0, 718.08], ["met5", 3099.0, 718.08], ["met5", 1.0, 772.48], ["met5", 3099.0, 772.48], ["met5", 1.0, 826.88], ["met5", 3099.0, 826.88], ["met5", 1.0, 881.28], ["met5", 3099.0, 881.28], ["met5", 1.0, 935.68], ["met5", 3099.0, 935.68], ["met5", 1.0, 990.08], ["met5", 3099.0, 990.08]]
sources.VSS = [["met5", 1.0, 38.08], ["met5", 3099.0, 38.08], ["met5", 1.0, 92.48], ["met5", 3099.0, 92.48], ["met5", 1.0, 146.88], ["met5", 3099.0, 146.88], ["met5", 1.0, 201.28], ["met5", 3099.0, 201.28], ["met5", 1.0, 255.68], ["met5", 3099.0, 255.68], ["met5", 1.0, 310.08], ["met5", 3099.0, 310.08], ["met5", 1.0, 364.48], ["met5", 3099.0, 364.48], ["met5", 1.0, 418.88], ["met5", 3099.0, 418.88], ["met5", 1.0, 473.28], ["met5", 3099.0, 473.28], ["met5", 1.0, 527.68], ["met5", 3099.0, 527.68], ["met5", 1.0, 582.08], ["met5", 3099.0, 582.08], ["met5", 1.0, 636.48], ["met5", 3099.0, 636.48], ["met5", 1.0, 690.88], ["met5", 3099.0, 690.88], ["met5", 1.0, 745.28], ["met5", 3099.0, 745.28], ["met5", 1.0, 799.68], ["met5", 3099.0, 799.68], ["met5", 1.0, 854.08], ["met5", 3099.0, 854.08], ["met5", 1.0, 908.48], ["met5", 3099.0, 908.48], ["met5", 1.0, 962.88], ["met5", 3099.0, 962.88]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "register addresses are word aligned: the interface ignores address bits 1:0"
