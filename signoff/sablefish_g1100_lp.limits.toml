kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 pJ per access at one access per cycle of the 1.1 GHz clock
[power]
macro_mw.fakeram_256x128 = 3.3

[timing]
max_delay_ns = 0.909

# CORE CLOCK, 1,100 MHZ GRADE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# HEAD ENGINE: LOGIT STREAM AND HIDDEN VECTOR (SOUTH), 40% OF THE PERIOD
[[timing.port]]
name = ["logit_*", "hvec_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# NETWORK INTERFACE: FACTOR AND EXTRA-ROW WRITE PORT (NORTH), 50% OF THE PERIOD
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# TOKEN OUTPUT (NORTH), 45% OF THE PERIOD
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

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

# POWER ON THE WORKLOAD AT 1.1 GHZ, RECOVERED
# Release 2.1 draws 59.9 mW. Gating the clocks of the extra-row macros, idle for about 98% of the
# workload, saves about 5.8 mW of their 2.96 mW clock-pin power each; 0.9 mW covers the gates.
[[goal]]
figure = "power_mw"
max = 55.0

# OUTLINE OF RELEASE 1.0, KEPT FOR THE SAME SLOT IN THE CHIP
[[goal]]
figure = "die_area_um2"
min = 33752
max = 33754

# SLOT OF RELEASE 1.0
# The recovered layout is a drop-in for the same slot in the chip floorplan; everything inside the core may change.
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
reason = "power recovery of release 2.1 in the release 1.0 slot: ports, pins, pin order and outline stay those of the release 1.0 final layout"
