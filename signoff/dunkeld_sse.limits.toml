kind = "block"
kit = "sky130hd"

# twice the planned 37,000 placed cells
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static drop assumes 5 mW in each macro
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# incoming swath and overlap band, west; readies take the output figure
[[timing.port]]
name = "swath_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "band_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# stitched swath, east, across a channel
[[timing.port]]
name = "stitch_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 50

# register ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
load_ff = 20

# sustained workload
[[goal]]
figure = "bench_latency_cycles"
max = 2100

[[goal]]
figure = "bench_throughput_ppc"
min = 1.0

# outline fixed at RTL freeze: 45% starting utilization, 2:1, die 2,484.46 x 1,253.92 um
[[goal]]
figure = "die_area_um2"
max = 3115400
