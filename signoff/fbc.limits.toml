kind = "block"
kit = "ihp-sg13g2"
cells = 210000                     # twice the planned 105,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 is left to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.843               # one core period on crossings and asynchronous inputs

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.843                  # 127.5 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on every clock port
uncertainty_ns = [0.05, 0.24]

# PORTS

[[timing.port]]
name = ["fail_*"]                  # west edge, capture block adjacent
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["rec_*"]                   # east edge, result DMA across the die
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_*"]                   # south edge
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS

[[goal]]
figure = "macro_area_um2"          # 8 x 1P 512x64, 4 x 2P 256x16, 2 x 2P 256x32
min = 1623000

[[goal]]
figure = "bench_lanes"             # rows labeled per scan cycle
min = 4
max = 8

[[goal]]
figure = "bench_capture_rate"      # fails a cycle over a conflict-free burst
min = 1.95

[[goal]]
figure = "scan_lane_cycles"        # 512 read cycles a tile at 8 lanes
value = "bench_tile_scan_cycles * bench_lanes"
max = 4300

[[goal]]
figure = "bench_max_record_latency"   # last bitmap read of a row group to its first record
max = 10

[[goal]]
figure = "bench_max_record_gap"    # records of one row group with rec_ready high
max = 1

[[goal]]
figure = "die_area_um2"            # 3,003.84 x 2,154.60 um, fixed at RTL freeze: 1.4:1 core at 62% starting utilization
min = 6472000
max = 6472100
