kind = "block"
kit = "sky130hd"
cells = 76000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.8]

[[timing.port]]
name = "rx_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "sb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "bench_burst_interval_cycles"
max = 1600

# Outline at RTL freeze: 1.5:1, 45% utilization (1794.9 x 2692.4 um)
[[goal]]
figure = "die_area_um2"
min = 4820000
max = 4845000
