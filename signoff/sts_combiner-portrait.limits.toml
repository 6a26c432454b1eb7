# sts_combiner portrait derivative: the 99.84 MHz grade's limits in the tall slot of the second receiver

kind = "block"
kit = "sky130hd"

# About 38,000 placed cells are planned; this bound is twice that
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 and 2 mW while active at 83.2 MHz, scaled by the clock
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.8
sky130_sram_1kbyte_1rw1r_32x256_8 = 2.4

# Clocks, functional mode
[[timing.clock]]
name = ["clk_cir"]
modes = ["func"]
period_ns = 10.0160
uncertainty_ns = [0.05, 0.3005]

[[timing.clock]]
name = ["clk_rot"]
modes = ["func"]
period_ns = 20.0321
uncertainty_ns = [0.05, 0.6010]

[[timing.clock]]
name = ["clk_trk"]
modes = ["func"]
period_ns = 40.0641
uncertainty_ns = [0.05, 1.2019]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 26.0417
uncertainty_ns = [0.05, 0.7813]

# Clocks, scan shift at 20 MHz with the dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Correlator stream, north edge: the neighbours keep their 83.2 MHz delays
[[timing.port]]
name = ["cir_*"]
modes = ["func"]
input_ns = [0.0, 5.4]

# Result stream, south edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 4.8]

# AHB-Lite, west edge: hclk is 38.4 MHz in both grades
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# Scan ports in every mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["clk_cir", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput: 4,096 taps per 64-block packet, one per lane per clk_rot cycle
[[goal]]
figure = "combine_tap_rate"
value = "bench_combine_cycles * bench_lanes"
max = 4096

# The slot: the landscape die turned through 90 degrees, 2,167.84 x 3,023.58 um, the same area,
# 1.4:1 and 48% utilization; the bounds leave a few um for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 6554700

[[goal]]
figure = "die_width_um"
min = 2160.0
max = 2168.0

[[goal]]
figure = "die_height_um"
min = 3016.0
max = 3024.0
