source [file join [file dirname [info script]] corners.tcl]
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
set reports $::env(REPORTS_DIR)
set log [open $reports/eco2_routed.txt w]

# CHECKS
drt::check_drc -output_file $reports/drc.rpt
set handle [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/antennas.txt]
set ::wiring_faults 0
source $::env(ROUTE_CHECK_TCL)
source [file join [file dirname [info script]] supply_check.tcl]
puts $log [format "drc_markers %d, antennas %d, wiring_faults %d" $markers $antennas $::wiring_faults]

# PATHS AFTER THE CHANGE
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/routed.spef
}
source [file join [file dirname [info script]] eco2_slack.tcl]
set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] "\n"]
close $handle
report_net_slacks $log "paths through the changed nets, routed" $touched
foreach {scene kind} {slow max fast min} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -to [get_ports tok_data[31]] \
    -fields {slew cap} -digits 1}
  puts $log "port path, $scene corner, $kind:\n$text"
}
puts $log [format "worst: setup %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max] [sta::worst_slack -min]]
close $log

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
if {$markers > 0 || $antennas > 0 || $::wiring_faults > 0} {
  error "ECO layout has $markers DRC markers, $antennas antenna violations and $::wiring_faults wiring faults, see $reports"
}
