# Model-order selector block, derivative with 1 KB banks: limits from the block implementation specification
# for the 75 MHz grade, with six 32 x 256 SRAM macros and an outline of its own.
kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0   # the specification's 8 mW per SRAM macro

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 carries only the top-level grid's straps

# CLOCKS
[[timing.clock]]
name = "clk"                       # core clock, 75 MHz
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"                   # AXI4-Lite clock, core clock divided by two
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk"                       # scan shift, 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "axi_clk"                   # the AXI4-Lite clock gate is held open in shift
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = ["snap_*"]                  # snapshot stream, north
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["res_*"]                   # result stream, south
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["s_axi_*"]                 # AXI4-Lite, west, on axi_clk
modes = ["func"]
input_ns = [0.0, 14.7]
output_ns = [0.0, 14.7]

[[timing.port]]
name = ["frame_sync", "irq", "axi_clk_en"]   # east control pins; AXI4-Lite clock phase
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_detection_cycles"  # sustained cycles per detection, workload run
max = 7600

[[goal]]
figure = "bench_max_latency_cycles"   # last snapshot beat to result header, no contention
max = 7800

[[goal]]
figure = "bench_max_rotation_cycles"  # pivot read to last element written back
max = 44

[[goal]]
figure = "die_area_um2"               # its own outline, fixed at its first placement: 2,750 x 951.2 um, 41% utilisation
max = 2615800
