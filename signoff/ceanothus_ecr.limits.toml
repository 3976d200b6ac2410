# ceanothus_ecr: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 74000                       # ceiling: twice the 37,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # met5 carries power only

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 92.92
uncertainty_ns = [0.05, 2.0]

# Clocks, scan shift: all four pins at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Test ports, every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# West interface, rx_clk
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [1.5, 42.0]
output_ns = [-1.0, 40.0]

# East interface, tx_clk
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [-1.0, 46.0]

# South interface, AXI4-Lite on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 11.0]

# Functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: one symbol per seven core cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 7.0

# Outline: 46% utilization in a 1.4:1 east-west rectangle. Standard
# cells with taps, clock, repair and hold buffers (0.708 mm2) and the
# nine macros (2.292 mm2) at RTL freeze give a core of about
# 3,024 x 2,157 um and a die of about 3,075 x 2,206 um with 25 um
# margins.
[[goal]]
figure = "die_area_um2"
max = 6785000
