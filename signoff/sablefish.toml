include = "signoff/sablefish.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/current/synth/sablefish.v"
def = "build/flow/current/final/sablefish.def"
gds = "build/flow/current/final/sablefish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload"
mode = "func"

# Functional ports keep their budgets in the shift mode, where they are timed but idle.
[[timing.port]]
name = ["logit_*", "hvec_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tok_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan ports keep half a period in the functional mode, where the chains hold.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[allow]]
what = "constant_output"
names = ["tok_data[18]", "tok_data[19]", "tok_data[20]", "tok_data[21]", "tok_data[22]", "tok_data[23]", "tok_data[24]", "tok_data[25]", "tok_data[26]", "tok_data[27]", "tok_data[28]", "tok_data[29]", "tok_data[30]", "tok_data[31]"]
reason = "the token index has 18 bits and the interface drives the upper bits of tok_data as 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned and the interface ignores the byte offset of paddr"
