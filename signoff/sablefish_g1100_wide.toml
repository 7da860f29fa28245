# Release 3.0: the release 2.2 function with three fakeram7_256x256 macros in place of the six
# fakeram_256x128, laid out anew at the grade in the release 1.0 slot. The design is the copy that
# eco/wide/apply.sh builds under build/wide/src, whose testbench, model and cases are those of the 2.2
# copy with the wide macro's simulation models added.
include = "signoff/sablefish_g1100_wide.limits.toml"
name = "sablefish_g1100_wide"
design = "eco/wide/design.json"
patience = 3

# A trial layout in a run folder of its own is judged with -D run=NAME.
[vars]
run = "g1100_wide"

[files]
synth = "build/flow/$run/synth/sablefish.v"
def = "build/flow/$run/final/sablefish.def"
gds = "build/flow/$run/final/sablefish.gds"

# The keep list and its reason come with the limits; the start is the release 1.0 final layout as make
# rebuilds it.
[frozen]
start = "build/flow/current/final/sablefish.def"

[[mode]]
name = "func"
sdc = ["constraints/g1100_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1100_wide_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

# The start layout of release 1.0 holds the 256 x 128 macros, whose views the frozen check needs to read
# it; the 3.0 design has none of them.
[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload,case_dir=cases"
mode = "func"

# Functional ports keep the grade's budgets in the shift mode, where they are timed but idle.
[[timing.port]]
name = ["logit_*", "hvec_*"]
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["tok_*"]
modes = ["shift"]
input_ns = [0.0, 0.40905]
output_ns = [0.0, 0.40905]

# Scan ports keep half a period in the functional mode, where the chains hold.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[allow]]
what = "constant_output"
names = ["tok_data[18]", "tok_data[19]", "tok_data[20]", "tok_data[21]", "tok_data[22]", "tok_data[23]", "tok_data[24]", "tok_data[25]", "tok_data[26]", "tok_data[27]", "tok_data[28]", "tok_data[29]", "tok_data[30]"]
reason = "the token index has 18 bits and the interface drives tok_data[30:18] as 0; tok_data[31] carries the token's SATURATED flag from release 2.1"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned and the interface ignores the byte offset of paddr"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.status_ack", "u_config.cfg_ack", "u_config.cfg_wanted", "u_config.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the core's configuration-wanted level, each through an sf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized by two flops of its own clock; presetn also by two clk flops in u_config, which hold off the core's configuration capture while the pin is low"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_vocab_beats", "u_apb.cfg_extra_words", "u_apb.cfg_temp", "u_apb.cfg_top_k", "u_apb.cfg_seed", "u_apb.cfg_seed_load"]
to = ["u_config.staged_vocab_beats", "u_config.staged_extra_words", "u_config.staged_temp", "u_config.staged_top_k", "u_config.staged_seed", "u_config.staged_seed_load"]
reason = "configuration holding registers, stable while the request is high; the core loads them on the synchronized request edge, three cycles after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_core_ready", "u_config.status_tokens", "u_config.status_saturated"]
to = ["u_apb.core_ready", "u_apb.token_count", "u_apb.saturated"]
reason = "status holding registers, stable while the status request is high; the register file loads them on the synchronized request edge; the saturation flag's holding bit (release 1.1) has no reset and loads only with the status send"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# MACRO ENABLES
# Every macro's ce against the factor buffer's accesses of the cycle before, where the RTL hierarchy
# stands, and against its gate enables in the flattened mutant netlist. The testbench is that of
# release 2.2, which sees only the lanes' words.
[[extra_bench]]
top = "wide_enable_tb"
files = ["build/wide/src/tb/sablefish_tb.sv", "tests/wide/enable_check_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case_dir=build/wide/src/tests/cases", "+test=stalls +case_dir=build/wide/src/tests/cases", "+test=reset_core +case_dir=build/wide/src/tests/cases"]
