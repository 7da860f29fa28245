read_db $::env(TIMING_DB)
set physical [concat $::env(TAP_CELL_NAME) [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : ""}]]
write_verilog -remove_cells $physical $::env(NETLIST)
