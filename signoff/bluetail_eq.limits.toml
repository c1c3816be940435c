kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "sym_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "sys_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 30

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline at RTL freeze: the 2:1 core that 46% starting utilization gives on
# the trial netlist (2910.42 x 1455.20 um) with its routable edge margins,
# a die of 2930.66 x 1487.84 um = 4,360,353 um2.
[[goal]]
figure = "die_area_um2"
max = 4365000
