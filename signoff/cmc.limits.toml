# Archivolt-CMC: the specification's limits for the flat block
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.5                 # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # APB, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.25]

# WEST: LDPC ENGINE, ADJACENT
[[timing.port]]
name = "prg_in_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_out_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# WEST: APB ON PCLK
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# EAST: PAGE BUFFERS
[[timing.port]]
name = "lvl_out_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_in_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

# NORTH AND SOUTH: BUFFER MANAGER PASS-THROUGH BUS
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 10

# clocks, resets and test pins, all on the west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: every port, a quarter of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT, steady state of the workload run
[[goal]]
figure = "bench_read_cells_per_cycle"
min = 2.85

[[goal]]
figure = "bench_program_cells_per_cycle"
min = 4.0

# OUTLINE, FROZEN WITH THE RTL
# Die of 2766.72 x 1844.48 um, 1.5 to 1, at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5103160
