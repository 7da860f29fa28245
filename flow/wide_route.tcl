source [file join [file dirname [info script]] corners.tcl]
read_db $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
read_guides $::env(ROUTE_GUIDES)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# RINGS
# The router can close a ring of wire on a net, which the wiring check fails. Each such net, as the
# tools' hook (ROUTE_RING_TCL) names them, loses its wire and is routed again on its own.
if {[info exists ::env(ROUTE_RING_TCL)]} {
  source $::env(ROUTE_RING_TCL)
  if {[llength $::ring_nets] > 0} {
    global_route -start_incremental
    foreach name $::ring_nets {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_rings_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
}

# FILL
# Every gap in the rows gets a filler cell of its neighbours' threshold voltage; the taps stay.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/drc.rpt
set handle [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/antennas.txt]
set ::wiring_faults 0
if {[info exists ::env(ROUTE_CHECK_TCL)]} {
  source $::env(ROUTE_CHECK_TCL)
}
source [file join [file dirname [info script]] supply_check.tcl]

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] report.tcl]
set summary [open $reports/summary.txt a]
puts $summary [format "drc_markers    %d" $markers]
puts $summary [format "antennas       %d" $antennas]
puts $summary [format "wiring_faults  %d" $::wiring_faults]
close $summary

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

if {$markers > 0 || $antennas > 0 || $::wiring_faults > 0} {
  error "routed design has $markers DRC markers, $antennas antenna violations and $::wiring_faults wiring faults, see $reports"
}
