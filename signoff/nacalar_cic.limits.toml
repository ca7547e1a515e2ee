# Nacalar-CIC specification limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 32,000
cells = 64000

# Setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop is linear in load current, so 2% at 1.25 times the heaviest load is 1.6% at that load.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Clocks by mode, uncertainty 50 ps for hold and 3% of the period for setup
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "half_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Front-end inputs against fe_clk at its pad
[[timing.port]]
name = "fe*_data*"
modes = ["func"]
input_ns = [1.0, 5.6]

# Output link against the forwarded out_clk at its pad
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 6.8]

# Ring pins against ring_clk
[[timing.port]]
name = ["ring_din", "ring_dout"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# TAP pins against TCK
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# tdo, the one tri-state output, drives the next chip's tdi on the module
# hybrid or its test connector: 5 pF. The 10 pF of the specification is the
# output link's. Every tri-state pad of the kit is characterized to 10 pF with
# its own pin capacitance (up to 0.37 pF) in that load, so a board can put at
# most about 9.6 pF on tdo.
[[timing.port]]
name = "tdo"
load_ff = 5000

# Board drivers and 10 pF loads on every other pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Latency from the FIFO read of a block's last crossing to its header's write, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Throughput: core cycles per crossing read from all eight ports while crossings wait
[[goal]]
figure = "bench_crossing_cycles"
max = 3.0

# Outline fixed at RTL freeze: the square core at 53% utilization sits in a
# pad-limited die of 2,680 um square, and the south-east corner takes the rest
[[goal]]
figure = "die_area_um2"
max = 7182400
