source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
source [file join [file dirname [info script]] g1100_spares.tcl]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
