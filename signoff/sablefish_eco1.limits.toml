kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 1.0

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# HEAD ENGINE: LOGIT STREAM AND HIDDEN VECTOR (SOUTH)
[[timing.port]]
name = ["logit_*", "hvec_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# NETWORK INTERFACE: FACTOR AND EXTRA-ROW WRITE PORT (NORTH)
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# TOKEN OUTPUT (NORTH)
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# APB (NORTH)
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN (WEST)
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_token"
max = 33500

# OUTLINE, FIXED AT RTL FREEZE
# 372.06 x 90.72 um die (aspect 4.10), from 53% starting utilization at SORT_DEPTH 96.
[[goal]]
figure = "die_area_um2"
min = 33752
max = 33754
