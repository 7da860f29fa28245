# Release 1.1 (ECO 1): the release 1.0 layout changed by a functional ECO on its routed database.
# The design and bench are the patched copy that eco/eco1/apply.sh builds under build/eco1/src.
include = "signoff/sablefish_eco1.limits.toml"
name = "sablefish_eco1"
design = "eco/eco1/design.json"
patience = 3

[files]
synth = "build/flow/eco1/synth/sablefish.v"
def = "build/flow/eco1/final/sablefish.def"
gds = "build/flow/eco1/final/sablefish.gds"

# The ECO starts from the release 1.0 final layout as make rebuilds it, and may only add cells.
[frozen]
start = "build/flow/current/final/sablefish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER*"]
reason = "fill cells are taken out only at the sites where the ECO's new cells go, and the rest of each such gap is filled again"

# ECO 1 TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 1000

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.status_ack", "u_config.cfg_ack", "u_config.cfg_wanted", "u_config.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the core's configuration-wanted level, each through an sf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized by two flops of its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_vocab_beats", "u_apb.cfg_extra_words", "u_apb.cfg_temp", "u_apb.cfg_top_k", "u_apb.cfg_seed", "u_apb.cfg_seed_load"]
to = ["u_config.staged_vocab_beats", "u_config.staged_extra_words", "u_config.staged_temp", "u_config.staged_top_k", "u_config.staged_seed", "u_config.staged_seed_load"]
reason = "configuration holding registers, stable while the request is high; the core loads them on the synchronized request edge"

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
