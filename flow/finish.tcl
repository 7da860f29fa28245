source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# M8 AND M9
# The platform gives the grid's layers no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# DATABASE AND NETLIST
# The DEF is written ahead of the extraction, which drops the router's patches.
set results $::env(RESULTS_DIR)
write_db $results/$::env(DESIGN_NAME).odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/$::env(DESIGN_NAME).v

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef $results/$::env(DESIGN_NAME)_$corner.spef
}
