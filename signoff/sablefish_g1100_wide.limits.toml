kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 6 pJ per access of the wide macro, which reads or writes twice the bits of a 256x128 at 3 pJ, at one
# access per cycle of the 1.1 GHz clock
[power]
macro_mw.fakeram7_256x256 = 6.6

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

# POWER ON THE WORKLOAD AT 1.1 GHZ, THREE WIDE MACROS
# Release 2.2 draws 54.80 mW. Three macros fewer remove about 6.16 mW of clock-pin power and leakage,
# and the buses that now cross the band add about 2.2 mW, for about 50.8 mW; 1.7 mW covers the
# estimate's error.
[[goal]]
figure = "power_mw"
max = 52.5

# OUTLINE OF RELEASE 1.0, KEPT FOR THE SAME SLOT IN THE CHIP
[[goal]]
figure = "die_area_um2"
min = 33752
max = 33754

# SLOT OF RELEASE 1.0
# The derivative is a drop-in for the same slot in the chip floorplan; macros and everything inside the core may change.
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
reason = "memory derivative of release 2.2 in the release 1.0 slot: ports, pins, pin order and outline stay those of the release 1.0 final layout"
